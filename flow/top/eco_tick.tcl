# rpu_top on the ECO slice: repeaters on the tick size's wires
#
# The frozen slice leaves cfg_tick_size unread, and the ECO slice reads it. The signed-off top drives each bit
# of the tick size to the eight slices over one wire along the spine, and with its extracted parasitics the
# slice pins see up to 957 ps of slew, against the library's 320 ps. The slices' views give their input pins no
# slew limit, so neither the flow nor sign-off held these wires to one. This stage puts that limit on the tick
# size pins, lets repair add repeaters on the tick size's nets alone, places them with every other cell
# locked, removing only the fill under them, routes the changed nets again and extracts. The reassembly then
# times the result on the ECO slice's views.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set frozen_dir $::env(FROZEN_TOP)
set layout_dir $::env(ECO_LAYOUT_DIR)
set stage 5_4_tick_size
file mkdir $layout_dir

# The router's result depends on the thread count, so the count is pinned as in the routing stages
set thread_count 8
set_thread_count $thread_count
set block [ord::get_db_block]

# The signed-off database, with the SDC alone as sign-off reads it, and its extracted parasitics
read_db $frozen_dir/6_final.odb
read_constraints 0
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef -corner WC $frozen_dir/6_final.spef
read_spef -corner BC $frozen_dir/6_final.spef

# Slew at the tick size pins: the worst of both corners, in ps
set slew_limit 320.0
set tick_pins [get_pins -quiet u_slice_*/cfg_tick_size*]
if {[llength $tick_pins] != 192} {
  error "$stage: FAIL cannot run: [llength $tick_pins] cfg_tick_size pins on the slices, 192 expected"
}
proc tick_slew_line {label} {
  global tick_pins slew_limit
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $tick_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  format "%s: tick size pins over %.0f ps %d of %d, worst %.1f ps at %s" $label $slew_limit $over [llength $tick_pins] \
    $worst $worst_pin
}
set before [tick_slew_line "signed-off top, extracted"]
puts "$stage: $before"

# Cells and pin counts before the change
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
global_route -start_incremental

# Repair on the tick size's nets alone: every other net is kept from it, and the slice pins take the
# library's limit. Repair estimates the wires from placement; the margin covers the difference from extraction.
set tick_nets {}
foreach pin $tick_pins {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set tick_nets [$net getName] $net
}
set kept {}
foreach net [$block getNets] {
  if {![dict exists $tick_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
# Their cells keep their size, since a larger cell would move its neighbours
set kept_cells {}
dict for {name net} $tick_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
    }
  }
}
puts "$stage: [dict size $tick_nets] tick size nets open to repair, [llength $kept] other nets and [llength $kept_cells] cells on them kept from it"
# The timer takes the design's limit at the slice pins, which have none of their own; it is the library's limit
set_max_transition $slew_limit [current_design]
estimate_parasitics -placement
repair_design -slew_margin 25 -max_wire_length 200
foreach net $kept {
  $net setDoNotTouch 0
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}

# The new cells, and the fill that they overlap within a site row's height
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells $inst
  }
}
if {![llength $new_cells]} {
  error "$stage: FAIL repair added no repeater"
}
set window [expr {3 * $dbu}]
set fill_removed 0
foreach inst $new_cells {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $window}]
  set x1 [expr {[$box xMax] + $window}]
  set y0 [expr {[$box yMin] - $window}]
  set y1 [expr {[$box yMax] + $window}]
  foreach other [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
      odb::dbInst_destroy $other
      incr fill_removed
    }
  }
}

# Place the new cells with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lrange [dict get $cells_before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 3] ne \
      [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "$stage: FAIL [llength $moved] frozen cells moved, the first [lindex $moved 0]"
}

# Nets on a new or resized cell, and nets whose pin count changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] in {SIGNAL CLOCK} && \
      (![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins)} {
    dict set touched $name $net
  }
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "$stage: [llength $new_cells] cells added, $resized resized, $fill_removed fill cells removed, [dict size $touched] nets to route again"

# Fill the gaps as the routing stage does, then route the touched nets afresh
set fill_masters {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_masters FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file delete -force $report_dir/$stage.drc.rpt
detailed_route -output_drc $report_dir/$stage.drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

set antenna_violations [check_antennas -report_file $report_dir/$stage.antenna.rpt]
set drc_count 0
if {[file exists $report_dir/$stage.drc.rpt]} {
  set report [open $report_dir/$stage.drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$drc_count > 0 || $antenna_violations > 0} {
  error "$stage: FAIL $drc_count router DRC markers, $antenna_violations antenna violations"
}
global_connect
check_placement -verbose

# The layout as the final stage writes it, then extraction
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog $layout_dir/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
read_spef -corner WC $layout_dir/6_final.spef
read_spef -corner BC $layout_dir/6_final.spef
file mkdir $layout_dir/reports
# The copy takes the time of writing, since a copy keeps its source's date and make would take it as stale
file copy -force $frozen_dir/reports/3_3_scan_stitch.chains.tsv $layout_dir/reports/3_3_scan_stitch.chains.tsv
file mtime $layout_dir/reports/3_3_scan_stitch.chains.tsv [clock seconds]
set after [tick_slew_line "repeaters added, extracted"]

set new_names [lsort [lmap inst $new_cells {$inst getName}]]
set channel [open $report_dir/$stage.cells.txt w]
puts $channel "cell\tmaster\tx_um\ty_um"
foreach name $new_names {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $channel [format "%s\t%s\t%.3f\t%.3f" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}
close $channel
report_checks -to $tick_pins -path_delay max -corner WC -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/$stage.tick_size.rpt

write_summary $stage [concat [list \
  $before \
  "repair: [llength $new_cells] cells added (reports/$stage.cells.txt), $resized resized, $fill_removed fill cells removed, no frozen cell moved" \
  "nets routed again [dict size $touched]" \
  "router DRC markers $drc_count" \
  "antenna violations $antenna_violations" \
  $after] \
  [slack_summary] [list [cell_summary]]]
