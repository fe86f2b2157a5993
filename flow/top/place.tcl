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

# Place in the spine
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
