# rpu_top floorplan

source $::env(FLOW_DIR)/setup.tcl

# Read the netlist with the slice abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design rpu_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slice outline from its abstract
set slices {}
foreach cell [get_cells -filter "ref_name == rpu_slice" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  error "expected 8 rpu_slice instances, found [llength $slices]"
}
set slice_master [[ord::get_db] findMaster rpu_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
puts "floorplan: slice outline $slice_width x $slice_height um"

# Landing columns of the top's M9 straps, from the slice's supply pins
# The slice has supply pins only where the top lands on its M6 straps, in columns at one pitch.
set landing_columns {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ne "POWER"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend landing_columns [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set landing_columns [lsort -integer -unique $landing_columns]
if {[llength $landing_columns] < 2} {
  error "the slice abstract has [llength $landing_columns] landing columns for VDD"
}
set landing_pitch [expr {([lindex $landing_columns end] - [lindex $landing_columns 0]) / double($dbu) / ([llength $landing_columns] - 1)}]
puts "floorplan: [llength $landing_columns] landing columns at $landing_pitch um"

# Channel between slices
# The slice pitch is a whole number of landing pitches, so that one M9 grid lands on every slice.
# Take the widest such channel within 12 um.
set channel_limit 12.0
set columns_per_slice [expr {int(($slice_width + $channel_limit) / $landing_pitch)}]
set channel [expr {$columns_per_slice * $landing_pitch - $slice_width}]
if {$channel < 8.0} {
  error "a channel of $channel um between slices is too narrow"
}
puts [format "floorplan: channel %.3f um, slice pitch %d landing pitches" $channel $columns_per_slice]

# Die around the two rows and the spine
# A 10 um margin at every edge keeps the pins and their first wires clear of the slices.
# The built 183.6 x 153.36 um slice gives a die of 784.4 x 376.72 um.
set spine 50.0
set margin 10.0
set die_width [expr {4 * $slice_width + 3 * $channel + 2 * $margin}]
set die_height [expr {2 * $slice_height + $spine + 2 * $margin}]
set edge_x $margin
set edge_y $margin
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Place the slices in two rows of four, west to east
# The north row is mirrored about the x axis, so that the pin edge of every slice faces the spine.
# place_macro moves each slice by less than a track so that its M5 pins lie on the top's tracks.
set south_y $edge_y
set north_y [expr {$edge_y + $slice_height + $spine}]
foreach name $slices {
  if {![regexp {^u_slice_([0-7])$} $name -> index]} {
    error "unexpected slice instance $name"
  }
  set column [expr {$index % 4}]
  set x [expr {$edge_x + $column * ($slice_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX
  }
}

# Report where the slices landed
foreach slice $slices {
  set inst [$block findInst $slice]
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Spine between the rows, from the slice boxes as placed
set spine_low 0
set spine_high [$block getDieArea]
set spine_high [$spine_high yMax]
foreach slice $slices {
  set box [[$block findInst $slice] getBBox]
  if {[$box yMin] < $die_height * $dbu / 2} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
puts [format "floorplan: spine from %.3f to %.3f um" [expr {$spine_low / double($dbu)}] [expr {$spine_high / double($dbu)}]]

# Keep rows in the spine, clear of the slices' pin edges, and in the north and south margins
# The top's own cells live in the spine, and no rows lie in the channels. The margin rows take the
# buffers of the north and south ports, so that a strong buffer drives each port's wire across a slice.
# Placement keeps every other cell out of them.
set pin_clearance [expr {round(2.0 * $dbu)}]
set edge_clearance [expr {round(1.0 * $dbu)}]
set south_edge [expr {round($die_height * $dbu)}]
set north_edge 0
foreach slice $slices {
  set box [[$block findInst $slice] getBBox]
  set south_edge [expr {min($south_edge, [$box yMin])}]
  set north_edge [expr {max($north_edge, [$box yMax])}]
}
set spine_rows 0
set margin_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_low + $pin_clearance && [$box yMax] <= $spine_high - $pin_clearance} {
    incr spine_rows
  } elseif {([$box yMin] >= $edge_clearance && [$box yMax] <= $south_edge - $edge_clearance) ||
            ([$box yMin] >= $north_edge + $edge_clearance && [$box yMax] <= $die_height * $dbu - $edge_clearance)} {
    incr margin_rows
  } else {
    odb::dbRow_destroy $row
  }
}
puts "floorplan: $spine_rows rows in the spine, $margin_rows in the north and south margins"

# Block the layers below M7 over the slices
# Only M7 may cross a slice. The slice abstract obstructs M1 to M6 too, but this keeps the rule
# independent of how the abstract was written. The strip along the pin edge stays open.
set pin_strip [expr {round(1.0 * $dbu)}]
set tech [ord::get_db_tech]
foreach slice $slices {
  set inst [$block findInst $slice]
  set box [$inst getBBox]
  set x_low [$box xMin]
  set x_high [$box xMax]
  if {[$inst getOrient] eq "R0"} {
    set y_low [$box yMin]
    set y_high [expr {[$box yMax] - $pin_strip}]
  } else {
    set y_low [expr {[$box yMin] + $pin_strip}]
    set y_high [$box yMax]
  }
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x_low $y_low $x_high $y_high
  }
}

# Clock pins at the south centre, in the channel between the middle slices
# The clk trunk runs up this channel to the spine, and axi_aclk enters beside it. The other pins are placed
# with the cells, in placement.
set centre_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer M7 -location [list $centre_x 0] -pin_size {0.064 1.0} -force_to_die_boundary
place_pin -pin_name axi_aclk -layer M7 -location [list [expr {$centre_x + 2.0}] 0] -pin_size {0.064 1.0} \
  -force_to_die_boundary

write_db $::env(TOP_BUILD)/2_1_floorplan.odb
