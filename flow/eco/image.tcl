# rpu_slice ECO region picture and report

# Record the frozen slice's cells, without macros, fill and taps
proc is_physical {master} {
  expr {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(FROZEN_ODB)
set frozen_cells {}
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
  if {[is_physical [$inst getMaster]]} continue
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
odb::dbDatabase_destroy $frozen_db
if {[dict size $frozen_cells] == 0} {
  error "eco-picture: no cells in the frozen slice $::env(FROZEN_ODB)"
}
puts "eco-picture: [dict size $frozen_cells] frozen cells"

read_db $::env(ECO_ODB)
gui::fit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(ECO_ODB)]]

# Sort the cells into new, changed and kept ones, and the new ones by kind
proc cell_kind {name master_name} {
  switch -regexp -- $master_name {
    {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} {return flops}
    {^ICG} {return "clock gates"}
    {^HB} {return "hold cells"}
  }
  if {[regexp {^(eco_tick_)?hold} $name]} {
    return "hold cells"
  }
  if {[regexp {^(BUF|INV)} $master_name]} {
    return "buffers and inverters"
  }
  return logic
}
set kinds {flops "clock gates" "buffers and inverters" logic "hold cells"}
set new_cells {}
set changed_cells {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} continue
  set name [$inst getName]
  set master_name [$master getName]
  if {![dict exists $frozen_cells $name]} {
    lappend new_cells [list $inst [cell_kind $name $master_name]]
  } elseif {[dict get $frozen_cells $name] ne [list $master_name {*}[$inst getLocation]]} {
    lappend changed_cells $inst
  } else {
    incr kept
  }
}
set removed [expr {[dict size $frozen_cells] - $kept - [llength $changed_cells]}]
if {[llength $new_cells] == 0} {
  error "eco-picture: no cell of $::env(ECO_ODB) is new against the frozen slice"
}
puts "eco-picture: [llength $new_cells] new cells, [llength $changed_cells] frozen cells resized or moved, $removed removed"

# Count cells, area and extent by kind
proc micron {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[micron [$master getWidth]] * [micron [$master getHeight]]}
}
proc grow {box inst} {
  set cell [$inst getBBox]
  if {$box eq {}} {
    return [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  lassign $box x_min y_min x_max y_max
  list [expr {min($x_min, [$cell xMin])}] [expr {min($y_min, [$cell yMin])}] \
    [expr {max($x_max, [$cell xMax])}] [expr {max($y_max, [$cell yMax])}]
}
proc box_text {box} {
  join [lmap value $box {format %.2f [micron $value]}] " | "
}
foreach kind [concat $kinds total] {
  dict set count $kind 0
  dict set area $kind 0.0
  dict set extent $kind {}
}
foreach entry $new_cells {
  lassign $entry inst kind
  foreach key [list $kind total] {
    dict incr count $key
    dict set area $key [expr {[dict get $area $key] + [cell_area $inst]}]
    dict set extent $key [grow [dict get $extent $key] $inst]
  }
}

# Count new cells on a 10 x 10 grid over the core, by cell centre
set grid_size 10
set core [$block getCoreArea]
set bin_width [expr {double([$core dx]) / $grid_size}]
set bin_height [expr {double([$core dy]) / $grid_size}]
set bins {}
foreach entry $new_cells {
  set cell [[lindex $entry 0] getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2.0 - [$core xMin]}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2.0 - [$core yMin]}]
  set column [expr {min($grid_size - 1, max(0, int($x / $bin_width)))}]
  set row [expr {min($grid_size - 1, max(0, int($y / $bin_height)))}]
  dict lappend bins "$column $row" $entry
}

# Join neighbouring bins that hold at least 1% of the new cells into clusters
set dense_count [expr {max(1, int(ceil(0.01 * [llength $new_cells])))}]
set dense {}
dict for {bin entries} $bins {
  if {[llength $entries] >= $dense_count} {
    dict set dense $bin 1
  }
}
set clusters {}
set seen {}
foreach bin [lsort -dictionary [dict keys $dense]] {
  if {[dict exists $seen $bin]} continue
  dict set seen $bin 1
  set members {}
  set pending [list $bin]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend members $current
    lassign $current column row
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set next "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {[dict exists $dense $next] && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend pending $next
        }
      }
    }
  }
  set cells 0
  set cluster_area 0.0
  set box {}
  foreach member $members {
    foreach entry [dict get $bins $member] {
      incr cells
      set cluster_area [expr {$cluster_area + [cell_area [lindex $entry 0]]}]
      set box [grow $box [lindex $entry 0]]
    }
  }
  lappend clusters [list $cells $cluster_area $box [llength $members]]
}
set clusters [lsort -integer -decreasing -index 0 $clusters]

# Write the report
set here [pwd]/
set lines {}
lappend lines "New cells of rpu_slice in [string map [list $here {}] $::env(ECO_ODB)], against the frozen slice in" \
  "[string map [list $here {}] $::env(FROZEN_ODB)]." ""
lappend lines "| kind | cells | area (um2) | x min | y min | x max | y max (um) |"
lappend lines "|---|---:|---:|---:|---:|---:|---:|"
foreach kind [concat $kinds total] {
  set box [dict get $extent $kind]
  set box_line [expr {$box eq {} ? "- | - | - | -" : [box_text $box]}]
  lappend lines [format "| %s | %d | %.2f | %s |" $kind [dict get $count $kind] [dict get $area $kind] $box_line]
}
lappend lines "" "Of the frozen cells, $kept are unchanged, [llength $changed_cells] resized or moved and $removed removed." ""

lappend lines [format "New cells per bin of %.2f x %.2f um over the core, north row first. A bin is named by its" \
  [micron $bin_width] [micron $bin_height]] "south-west corner." ""
set header "| y (um) |"
set rule "|---:|"
for {set column 0} {$column < $grid_size} {incr column} {
  append header [format " x %.1f |" [micron [expr {[$core xMin] + $column * $bin_width}]]]
  append rule "---:|"
}
lappend lines $header $rule
for {set row [expr {$grid_size - 1}]} {$row >= 0} {incr row -1} {
  set line [format "| %.1f |" [micron [expr {[$core yMin] + $row * $bin_height}]]]
  for {set column 0} {$column < $grid_size} {incr column} {
    set cells [expr {[dict exists $bins "$column $row"] ? [llength [dict get $bins "$column $row"]] : 0}]
    append line " $cells |"
  }
  lappend lines $line
}

lappend lines "" "Clusters of neighbouring bins with at least $dense_count new cells each:" ""
lappend lines "| cluster | bins | cells | area (um2) | x min | y min | x max | y max (um) |"
lappend lines "|---:|---:|---:|---:|---:|---:|---:|---:|"
set clustered 0
set index 1
foreach cluster $clusters {
  lassign $cluster cells cluster_area box bin_count
  lappend lines [format "| %d | %d | %d | %.2f | %s |" $index $bin_count $cells $cluster_area [box_text $box]]
  incr clustered $cells
  incr index
}
lappend lines "" "[expr {[llength $new_cells] - $clustered}] new cells lie outside the clusters."

set report [open $::env(ECO_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "eco-picture: $::env(ECO_REPORT) written"

# Show cell outlines and macros alone, with the scale bar
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# Highlight the new cells, the new flops and the frozen cells that repair changed
set new_group 0
set changed_group 1
set flop_group 4
foreach entry $new_cells {
  lassign $entry inst kind
  gui::highlight_inst [$inst getName] [expr {$kind eq "flops" ? $flop_group : $new_group}]
}
foreach inst $changed_cells {
  gui::highlight_inst [$inst getName] $changed_group
}

# Name each macro by its unit. Mirrored macros take their name lower, so that two in a pair don't overlap.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  regsub {^u_} [lindex [split [$inst getName] .] 0] {} unit
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set height [expr {[$inst getOrient] eq "MY" ? 0.4 : 0.6}]
  set y [micron [expr {[$box yMin] + $height * ([$box yMax] - [$box yMin])}]]
  add_label -position [list $x $y] -anchor center -color "#80a0ff" -size 10 [string map {_ " "} $unit]
}

# Caption and legend in a strip above the die, in the highlight colours
set die [$block getDieArea]
set die_width [micron [$die xMax]]
set die_height [micron [$die yMax]]
set strip 16.0
set title_y [expr {$die_height + 0.72 * $strip}]
set legend_y [expr {$die_height + 0.32 * $strip}]
add_label -position [list 1.0 $title_y] -anchor "left center" -color "#e0e0e0" -size 13 \
  "rpu_slice one-tick-inside ECO at $stage, [dict get $count total] new cells of [format %.1f [dict get $area total]] um2"
set legend [list \
  "#00ff00" "new cells ([expr {[dict get $count total] - [dict get $count flops]}])" \
  "#ff0000" "new flops ([dict get $count flops])" \
  "#ffff00" "frozen cells resized or moved ([llength $changed_cells])" \
  "#808080" "frozen cells ($kept)"]
set legend_x 1.0
foreach {colour text} $legend {
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color $colour -size 12 $text
  set legend_x [expr {$legend_x + 1.7 * [string length $text] + 5.0}]
}

# Save the picture, then dim the frozen cells' grey outlines inside the die, since the gui draws every outline in one
# grey. The highlights and labels keep their colours.
set width 1000
set scale [expr {$width / $die_width}]
set raw_image $::env(ECO_SCRATCH)/eco_region_raw.png
save_image -area [list 0 0 $die_width [expr {$die_height + $strip}]] -width $width $raw_image
if {![file exists $raw_image]} {
  error "eco-picture: the gui wrote no picture"
}
set die_region [format "%dx%d+0+%d" $width [expr {int(ceil($die_height * $scale))}] [expr {int(floor($strip * $scale))}]]
exec convert $raw_image -alpha off -region $die_region -fx {saturation < 0.15 ? u * 0.45 : u} +region -colors 32 \
  -set comment "Generated by flow/eco/image.tcl" $::env(ECO_IMAGE)
puts "eco-picture: $::env(ECO_IMAGE) written"
