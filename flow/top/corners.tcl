# rpu_top session setup, slow and fast corners

set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(TOP_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# Kit and slice views of both corners
source $platform/liberty_suppressions.tcl
define_corners WC BC
foreach {corner process} {WC SS BC FF} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
  }
}
read_liberty -corner WC $::env(SLICE_LIB)
read_liberty -corner BC $::env(SLICE_FAST_LIB)

# Cells kept out of repair, as in placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Load a stage with its constraints, parasitic settings and routing layers
# Clock wires are timed on M5, where the platform's average of 51 ohm/um is far too high.
proc load_stage {odb_name} {
  global build_dir platform dont_use_cells
  read_db $build_dir/$odb_name
  read_sdc $::env(TOP_SDC)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Worst slacks of both corners, in ps
proc slack_summary {} {
  return [list \
    [format "setup WNS %.1f ps, TNS %.1f ps at WC" [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC]] \
    [format "setup WNS %.1f ps, TNS %.1f ps at BC" [sta::worst_slack -max -corner BC] [sta::total_negative_slack -max -corner BC]] \
    [format "hold WNS %.1f ps, TNS %.1f ps at BC" [sta::worst_slack -min -corner BC] [sta::total_negative_slack -min -corner BC]] \
    [format "hold WNS %.1f ps, TNS %.1f ps at WC" [sta::worst_slack -min -corner WC] [sta::total_negative_slack -min -corner WC]]]
}

# Top's own cells, their area and SLVT share, without slices, taps and fill
proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [format "own cells %d, %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}

# Write a stage's summary lines to the log and to its report
proc write_summary {stage lines} {
  global report_dir
  set channel [open $report_dir/$stage.summary.txt w]
  foreach line [concat [list "stage $stage"] $lines] {
    puts "$stage: $line"
    puts $channel $line
  }
  close $channel
}

# Register clock pins below a clock net, through buffers, inverters and clock gates
proc registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Mean rising arrival at pins, late at WC (max) or early at BC (min), in ps
proc mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$sum / max([llength $pins], 1)}]
}

# Slice insertion delay from its timing view, in ps
# The abstract gives the latency from the slice's clock pin to its registers as the clock tree path of the pin.
proc slice_insertion {lib_file side} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.e\]+)\"\\)"
  if {![regexp $pattern $text -> value]} {
    error "no ${side}_clock_tree_path in $lib_file"
  }
  return $value
}

# Slice registers against the spine registers of each column, and the AXI registers against the register block
# Slice registers are taken as the clock pin's arrival plus the slice's insertion delay.
proc clock_table {} {
  set block [ord::get_db_block]
  set insertion(max) [slice_insertion $::env(SLICE_LIB) max]
  set insertion(min) [slice_insertion $::env(SLICE_FAST_LIB) min]
  set lines [list [format "slice insertion delay %.1f ps at WC, %.1f ps at BC, from the abstract" \
    $insertion(max) $insertion(min)]]
  set spine_pins {}
  for {set column 0} {$column < 4} {incr column} {
    set pins [registers_below [$block findNet spine_clock_$column]]
    set spine_pins [concat $spine_pins $pins]
    foreach {side corner} {max WC min BC} {
      set spine [mean_arrival $pins $side]
      set slice_pins [get_pins [list u_slice_$column/clk u_slice_[expr {$column + 4}]/clk]]
      set pin_arrivals [lmap pin $slice_pins {get_property $pin arrival_${side}_rise}]
      set slice [expr {[mean_arrival $slice_pins $side] + $insertion($side)}]
      lappend lines [format "column %d at %s: slice clock pins %s ps, slice registers %.1f ps, %d spine registers %.1f ps, difference %.1f ps" \
        $column $corner [join [lmap time $pin_arrivals {format %.1f $time}] " and "] $slice [llength $pins] $spine [expr {$spine - $slice}]]
    }
  }
  set axi_pins [registers_below [$block findNet axi_clock_root]]
  set block_pins [lsearch -all -inline -glob [lmap pin $spine_pins {get_full_name $pin}] u_regs.*]
  foreach {side corner} {max WC min BC} {
    set axi [mean_arrival $axi_pins $side]
    set core [mean_arrival [get_pins $block_pins] $side]
    lappend lines [format "register block at %s: %d axi_clk registers %.1f ps, %d core_clk registers %.1f ps, difference %.1f ps" \
      $corner [llength $axi_pins] $axi [llength $block_pins] $core [expr {$axi - $core}]]
  }
  foreach clock {core_clk axi_clk} {
    lappend lines [format "%s insertion delay %.1f ps at WC, %.1f ps at BC" $clock \
      [mean_clock_arrival $clock WC] [mean_clock_arrival $clock BC]]
  }
  return $lines
}
