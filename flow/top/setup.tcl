# rpu_top session setup

# Threads
set_thread_count 4

# Slow corner libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $::env(SLICE_LIB)

# Load the design of a stage
proc read_stage {odb} {
  read_db $odb
  read_sdc $::env(TOP_SDC)
  source $::platform/setRC.tcl
}

# Drive each north and south port's span across a slice row from both of its ends
# No cell can stand over a slice, so a port's wire across a slice row has one driver for its whole length.
# A strong buffer at the pin in the margin row and another at the facing edge of the spine bound that span to
# the row's height. The span's net is kept from repair, which would put buffers over the slice that
# legalization then moves far from their places. The two buffers stay free for sizing.
proc drive_crossings {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_height [[$block getDieArea] yMax]
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set receiver [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

  # Spine edge rows
  set spine_low $die_height
  set spine_high 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $die_height / 4 && [$box yMax] < 3 * $die_height / 4} {
      set spine_low [expr {min($spine_low, [$box yMin])}]
      set spine_high [expr {max($spine_high, [$box yMin])}]
    }
  }

  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_aclk}} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found || ($pin_y > $die_height / 4 && $pin_y < 3 * $die_height / 4)} continue
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]

    # Skip unread inputs and tied outputs, and ports already driven across
    set others {}
    foreach iterm [$port_net getITerms] {
      lappend others $iterm
    }
    if {![llength $others]} continue
    set edge_buffer NULL
    foreach iterm $others {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set edge_buffer $inst
      }
    }
    if {$edge_buffer ne "NULL" && [[$edge_buffer findITerm [expr {$input ? "Y" : "A"}]] getNet] ne "NULL" &&
        [[[$edge_buffer findITerm [expr {$input ? "Y" : "A"}]] getNet] isDoNotTouch]} continue
    set tied 0
    foreach iterm $others {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue

    # Buffer at the pin, added where the port has none
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    if {$edge_buffer eq "NULL" || [llength $others] > 1} {
      set edge_buffer [odb::dbInst_create $block [expr {$input ? $strong : $receiver}] port_edge_$name]
      set inner [odb::dbNet_create $block port_inner_$name]
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $inner
      }
      [$edge_buffer findITerm [expr {$input ? "A" : "Y"}]] connect $port_net
      [$edge_buffer findITerm [expr {$input ? "Y" : "A"}]] connect $inner
    } elseif {$input} {
      $edge_buffer swapMaster $strong
    } else {
      $edge_buffer swapMaster $receiver
    }
    $edge_buffer setLocation [expr {$pin_x - [[$edge_buffer getMaster] getWidth] / 2}] \
      [expr {$pin_y < $die_height / 2 ? $pin_y : $pin_y - 1}]
    $edge_buffer setPlacementStatus PLACED

    # Buffer at the spine edge across the row, and the span between the two kept from repair
    set inner_pin [$edge_buffer findITerm [expr {$input ? "Y" : "A"}]]
    set inner [$inner_pin getNet]
    set spine_buffer [odb::dbInst_create $block [expr {$input ? $receiver : $strong}] port_spine_$name]
    set span [odb::dbNet_create $block port_span_$name]
    $inner_pin disconnect
    $inner_pin connect $span
    [$spine_buffer findITerm [expr {$input ? "A" : "Y"}]] connect $span
    [$spine_buffer findITerm [expr {$input ? "Y" : "A"}]] connect $inner
    $spine_buffer setLocation [expr {$pin_x - [[$spine_buffer getMaster] getWidth] / 2}] \
      [expr {$pin_y < $die_height / 2 ? $spine_low : $spine_high}]
    $spine_buffer setPlacementStatus PLACED
    $span setDoNotTouch 1
    incr added
  }
  puts "crossings: $added north and south ports driven across their slice row from both ends"
  return $added
}
