# rpu_top placement

source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(TOP_BUILD)/2_2_grid.odb

# Scan flops in place of plain flops, before placement sizes anything
source $::env(FLOW_DIR)/../common/scan_flops.tcl
set block [ord::get_db_block]
swap_to_scan_flops $block [[$block findBTerm scan_en] getNet]

# Cells kept out of repair, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Routing layers; over a slice only M7 is free
set_routing_layers -signal M2-M7 -clock M4-M7

# Drop the synthesis buffers, which repair rebuilds from placed wire lengths
remove_buffers

# Block the margin rows, which are kept for the buffers of the north and south ports
# The placer pulls port logic toward the edges, and legalization would then drop it into the margins.
set die [$block getDieArea]
proc in_margin {y_low y_high} {
  set height [[[ord::get_db_block] getDieArea] yMax]
  return [expr {$y_high < $height / 4 || $y_low > 3 * $height / 4}]
}
set margin_blockages {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_margin [$box yMin] [$box yMax]]} {
    lappend margin_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Place the cells without the pins, so that each pin can then be set beside its logic
global_placement -skip_io -density 0.5 -pad_left 1 -pad_right 1

# Slice rows, spine and the clock pins' place, from the floorplan
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set spine_low 0
set spine_high [$die yMax]
foreach name {u_slice_1 u_slice_2 u_slice_5} {
  set box [[$block findInst $name] getBBox]
  set slice_box($name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if {[$box yMin] < [$die yMax] / 2} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set centre_x [expr {$die_width / 2}]

# Port groups by edge
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}
set west_ports [port_names {ord_*}]
set east_ports [port_names {evt_*}]
set north_ports [port_names {bq_*}]
set south_ports [lsearch -all -inline -not -regexp [port_names {rst_n axi_* copy_id* scan_*}] {^axi_aclk$}]

# Orders on the west edge and events on the east edge, both at the spine
set spine_low_um [expr {$spine_low / double($dbu) + 2.0}]
set spine_high_um [expr {$spine_high / double($dbu) - 2.0}]
set_io_pin_constraint -pin_names $west_ports -region left:$spine_low_um-$spine_high_um
set_io_pin_constraint -pin_names $east_ports -region right:$spine_low_um-$spine_high_um

# Band and quote on the north edge above the centre
set_io_pin_constraint -pin_names $north_ports -region top:[expr {$centre_x - 60.0}]-[expr {$centre_x + 60.0}]

# AXI, resets, copy and scan along the south edge under the two middle slices
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[lindex $slice_box(u_slice_1) 0]-[lindex $slice_box(u_slice_2) 1]

# M4 on the side edges, M7 on the north and south edges, which run over the slices
# Keep the other pins 2 um clear of the two clock pins, which place_pins does not see as taken, and set the
# clock pins again where the floorplan put them. Pins four tracks apart leave M7 over the slices room for the
# spans, which the router took around through a channel where pins stood two tracks apart.
#
# Keep pins off the slices' landing columns too. The top's via stacks to each M6 strap block M7 there, and a span
# from a pin in or beside a column went around through a channel (four scan_out spans at 348 to 365 ps, with
# pins within 2 um of a VDD column, and one at 0.4 um from a VSS column's edge).
set landing_half_width 1.4
set pin_excludes [list -exclude bottom:[expr {$centre_x - 2.0}]-[expr {$centre_x + 4.0}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$inst getOrient] ni {R0 MX}} {
    error "[$inst getName] stands at [$inst getOrient], which mirrors its landing columns in x"
  }
  set edge [expr {[[$inst getBBox] yMin] < [$die yMax] / 2 ? "bottom" : "top"}]
  set columns {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend columns [expr {([[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
      }
    }
  }
  foreach column [lsort -real -unique $columns] {
    lappend pin_excludes -exclude $edge:[expr {$column - $landing_half_width}]-[expr {$column + $landing_half_width}]
  }
}
puts "place: [expr {[llength $pin_excludes] / 2}] pin exclusions"
place_pins -hor_layers M4 -ver_layers M7 -corner_avoidance 0 -min_distance 4 -min_distance_in_tracks {*}$pin_excludes
place_pin -pin_name clk -layer M7 -location [list $centre_x 0] -pin_size {0.064 1.0} -force_to_die_boundary
place_pin -pin_name axi_aclk -layer M7 -location [list [expr {$centre_x + 2.0}] 0] -pin_size {0.064 1.0} \
  -force_to_die_boundary

# Place in the spine with the pins
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1

# Buffer the ports and repair long wires, slew and load
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repair setup with the placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_passes 50 -verbose

# Legalise in the spine
detailed_placement

# Move the buffers of the north and south ports to their pins, in the margin rows
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found || ![in_margin $pin_y $pin_y]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $pin_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
foreach blockage $margin_blockages {
  odb::dbBlockage_destroy $blockage
}
drive_crossings
detailed_placement
puts "place: moved $moved port buffers into the margin rows"

# Repair again, now that the port buffers drive or take the wires across the slices
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_passes 50
detailed_placement
optimize_mirroring
check_placement -verbose

# Count the cells in the margin rows, which should hold buffers alone
set margin_cells 0
set margin_logic 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master_name]} continue
  if {[in_margin [$box yMin] [$box yMax]]} {
    incr margin_cells
    if {![string match BUF* $master_name]} {
      incr margin_logic
    }
  }
}
puts "place: $margin_cells cells in the margin rows, $margin_logic of them not buffers"

write_db $::env(TOP_BUILD)/3_place.odb
