# rpu_slice floorplan

source $::env(FLOW_DIR)/load.tcl

# Read the synthesized netlist
read_views 1
read_verilog $::env(SYNTH_NETLIST)
link_design rpu_slice
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Outline and rows
set core_ux [expr {$slice_width - $core_margin_x}]
set core_uy [expr {$slice_height - $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list $core_margin_x $core_margin_y $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a macro by the name of its wrapper instance
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place one macro with its lower left corner on the macro grid
proc put_macro {wrapper x y orientation} {
  global macro_grid_x macro_grid_y
  set inst [find_macro $wrapper]
  set x [expr {round($x / $macro_grid_x) * $macro_grid_x}]
  set y [expr {round($y / $macro_grid_y) * $macro_grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  return $inst
}

# Report a macro's outline in microns
proc macro_box {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set ram_width [expr {[[[find_macro u_symtab] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[find_macro u_symtab] getMaster] getHeight] / double($dbu)}]
set rf_width [expr {[[[find_macro u_link_0] getMaster] getWidth] / double($dbu)}]
set rf_height [expr {[[[find_macro u_link_0] getMaster] getHeight] / double($dbu)}]

# Record banks at the sides, pins facing inward; the unflipped macro has its pins on the left edge
set record_left [put_macro u_record_0 $core_margin_x $core_margin_y MY]
set record_right_x [expr {floor(($core_ux - $ram_width) / $macro_grid_x) * $macro_grid_x}]
set record_right [put_macro u_record_1 $record_right_x $core_margin_y R0]

# Link and queue banks along the outer edge, in back-to-back pairs with their pins facing the channels
set bank_pairs {{u_queue_0 u_queue_1} {u_link_0 u_link_1} {u_link_2 u_link_3} {u_queue_2 u_queue_3}}
set row_left [lindex [macro_box $record_left] 2]
set row_right [lindex [macro_box $record_right] 0]
set channel [expr {($row_right - $row_left - 8 * $rf_width) / 5.0}]
set pair_x [expr {$row_left + $channel}]
foreach pair $bank_pairs {
  set first [put_macro [lindex $pair 0] $pair_x $core_margin_y R0]
  set back [expr {ceil([lindex [macro_box $first] 2] / $macro_grid_x) * $macro_grid_x}]
  put_macro [lindex $pair 1] $back $core_margin_y MY
  set pair_x [expr {$pair_x + 2 * $rf_width + $channel}]
}

# Symbol table against the pin edge, pins facing the price check on its left
set symtab_x [expr {0.55 * $slice_width}]
set symtab_y [expr {floor(($core_uy - $ram_height) / $macro_grid_y) * $macro_grid_y}]
set symtab [put_macro u_symtab $symtab_x $symtab_y R0]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-4s %s" [$inst getName] [$inst getOrient] [macro_box $inst]]
  }
}

# Keep part of each macro's pin side free for hold buffers on its inputs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [macro_box $inst] x1 y1 x2 y2
  if {[$inst getOrient] eq "R0"} {
    set band [list [expr {$x1 - $macro_halo_x - $hold_band_width}] $y1 [expr {$x1 - $macro_halo_x}] $y2]
  } else {
    set band [list [expr {$x2 + $macro_halo_x}] $y1 [expr {$x2 + $macro_halo_x + $hold_band_width}] $y2]
  }
  create_blockage -region $band -max_density $hold_band_density
}

# Lower density and spare cell regions beside the price check, left of the symbol table's hold band
lassign [macro_box $symtab] symtab_x1 symtab_y1 symtab_x2 symtab_y2
set fix_x2 [expr {$symtab_x1 - $macro_halo_x - $hold_band_width}]
set fix_x1 [expr {$fix_x2 - [lindex $low_density_size 0]}]
set low_y2 $symtab_y2
set low_y1 [expr {$low_y2 - [lindex $low_density_size 1]}]
create_blockage -region [list $fix_x1 $low_y1 $fix_x2 $low_y2] -max_density $low_density_density
set spare_y2 $low_y1
set spare_y1 [expr {$spare_y2 - [lindex $spare_region_size 1]}]
set spare_x1 [expr {$fix_x2 - [lindex $spare_region_size 0]}]
create_blockage -region [list $spare_x1 $spare_y1 $fix_x2 $spare_y2] -max_density $spare_region_density
puts "low density region [list $fix_x1 $low_y1 $fix_x2 $low_y2], spare region [list $spare_x1 $spare_y1 $fix_x2 $spare_y2]"

# M5 strap columns, which signal pins must not share
set strap_columns {}
for {set x [expr {$core_margin_x + $m5_strap_offset}]} {$x < $core_ux} {set x [expr {$x + $m5_strap_pitch}]} {
  lappend strap_columns [list [expr {$x - 0.06}] [expr {$x + 2 * $m5_strap_width + $m5_strap_spacing + 0.06}]]
}
proc clear_of_straps {x} {
  global strap_columns
  foreach column $strap_columns {
    if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
      return 0
    }
  }
  return 1
}

# Order the ports of one pattern by bus index
proc ports_in_order {pattern} {
  set named {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    if {![string match $pattern $name]} continue
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend named [list $index $name]
  }
  return [lmap entry [lsort -integer -index 0 $named] {lindex $entry 1}]
}

# Signal pins on the spine edge, centred, in data flow order, on M5 tracks clear of the straps
set pin_names {}
foreach pattern $pin_order {
  lappend pin_names {*}[ports_in_order $pattern]
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    incr signal_count
  }
}
if {[llength [lsort -unique $pin_names]] != $signal_count} {
  error "pin order names [llength [lsort -unique $pin_names]] of $signal_count signal ports"
}

set track_pitch 0.048
set track_offset 0.012
set span [expr {[llength $pin_names] * $pin_pitch * 1.1}]
set x [expr {($slice_width - $span) / 2.0}]
foreach name $pin_names {
  set x [expr {$track_offset + ceil(($x - $track_offset) / $track_pitch) * $track_pitch}]
  while {![clear_of_straps $x]} {
    set x [expr {$x + $track_pitch}]
  }
  place_pin -pin_name $name -layer $pin_layer -location [list $x $slice_height] \
    -pin_size $pin_size -force_to_die_boundary -placed_status
  set x [expr {$x + $pin_pitch}]
}
puts "placed [llength $pin_names] signal pins on $pin_layer, last at x $x"

write_db $build_dir/2_1_floorplan.odb
