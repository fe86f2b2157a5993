# rpu_top reassembled on the ECO slice's views: the tick size stage's layout timed in one mode

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set mode $::env(REASSEMBLY_MODE)
set layout_dir $::env(ECO_LAYOUT_DIR)
set stage [expr {$mode eq "func" ? "6_final" : "6_final.$mode"}]
set failures {}

# Canonical shapes of a hardened block's master: outline, pins and obstructions
# A pin's use is compared as supply or signal alone, because the clock tree builder marks the placed slice's
# clk pin as a clock where the abstract calls it a signal.
proc master_shapes {master} {
  set lines [list "outline [$master getWidth] [$master getHeight]"]
  foreach mterm [$master getMTerms] {
    set use [expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getSigType] : "SIGNAL"}]
    set pin "pin [$mterm getName] [$mterm getIoType] $use"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lines "$pin [box_text $box]"
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend lines "obstruction [box_text $box]"
  }
  return [lsort $lines]
}

proc box_text {box} {
  set layer [$box getTechLayer]
  set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# The layout to time: the signed-off top with the tick size stage's repeaters, its constraints and parasitic
# settings, as the final stage loads them
read_db $layout_dir/6_final.odb
read_constraints 0
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Compare the ECO slice's abstract with the slice that the top was placed and routed with
# The top keeps its layout only if the new abstract has the same outline, pins and obstructions, so the
# abstract is read into a database of its own and compared shape by shape.
set placed_master [[ord::get_db] findMaster rpu_slice]
set abstract_db [odb::dbDatabase_create]
odb::read_lef $abstract_db $platform/lef/asap7_tech_1x_201209.lef
odb::read_lef $abstract_db $::env(SLICE_LEF)
set eco_master [$abstract_db findMaster rpu_slice]
if {$placed_master eq "NULL" || $eco_master eq "NULL"} {
  error "reassemble: FAIL cannot run: no rpu_slice in the top's database or in $::env(SLICE_LEF)"
}
set placed_shapes [master_shapes $placed_master]
set eco_shapes [master_shapes $eco_master]
odb::dbDatabase_destroy $abstract_db
set only_placed {}
set only_eco {}
foreach line $placed_shapes {
  if {[lsearch -sorted -exact $eco_shapes $line] < 0} {
    lappend only_placed $line
  }
}
foreach line $eco_shapes {
  if {[lsearch -sorted -exact $placed_shapes $line] < 0} {
    lappend only_eco $line
  }
}
set abstract_line [format "slice abstract: %d shapes, %d only in the top's database, %d only in the ECO slice's abstract" \
  [llength $eco_shapes] [llength $only_placed] [llength $only_eco]]
if {[llength $only_placed] || [llength $only_eco]} {
  foreach line [lrange $only_placed 0 9] {
    puts "reassemble: only in the top's database: $line"
  }
  foreach line [lrange $only_eco 0 9] {
    puts "reassemble: only in the ECO slice's abstract: $line"
  }
  lappend failures "the ECO slice's abstract differs from the slice in the top's database"
}

# Extracted parasitics of that layout, one read for each corner
read_spef -corner WC $layout_dir/6_final.spef
read_spef -corner BC $layout_dir/6_final.spef
# The port budgets count from the mean clock arrival, which the SDC measures when it is read, so it is read
# again on the extracted wires, as sign-off reads it
read_constraints 0

# Reports of the final stage
if {$mode eq "func"} {
  report_clock_skew -setup -corner WC -digits 1 > $report_dir/$stage.skew.rpt
  report_clock_skew -hold -corner BC -digits 1 >> $report_dir/$stage.skew.rpt
}
report_checks -path_delay max -corner WC -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_bc.rpt
report_checks -path_delay min -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_wc.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt

# Pins of the tick size that a view gives a setup or hold check, from its Liberty text
proc checked_tick_pins {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set pin ""
  set checked {setup_rising {} hold_rising {}}
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type\s*:\s*(setup_rising|hold_rising)} $line -> kind] && [string match cfg_tick_size* $pin]} {
      dict set checked $kind [lsort -unique [concat [dict get $checked $kind] [list $pin]]]
    }
  }
  return $checked
}

# Worst path into each checked pin, by slack: gives the endpoint count and the worst slack
proc tick_paths {pins delay corner} {
  set ends {}
  set worst ""
  foreach path_end [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path_end endpoint]] 1
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list [dict size $ends] $worst]
}

# Paths into the slices' tick size inputs
# The ECO slice reads cfg_tick_size, which the frozen slice leaves unread, so its views bring checks on
# these pins and the top's paths to them are timed for the first time. They must meet setup, hold and the
# library's slew limit of 320 ps with the top's layout as it stands.
set tick_pins [get_pins -quiet u_slice_*/cfg_tick_size*]
if {![llength $tick_pins]} {
  error "reassemble: FAIL cannot run: no cfg_tick_size pin on any slice"
}
set slew_limit 320.0
set tick_lines {}
foreach {corner lib_file} [list WC $::env(SLICE_LIB) BC $::env(SLICE_FAST_LIB)] {
  set checked($corner) [checked_tick_pins $lib_file]
}
foreach {kind delay corner} {setup_rising max WC setup_rising max BC hold_rising min BC hold_rising min WC} {
  set checked_pins [lmap pin $tick_pins {
    if {[get_property $pin lib_pin_name] in [dict get $checked($corner) $kind]} {set pin} else continue
  }]
  set label [expr {$delay eq "max" ? "setup" : "hold"}]
  if {![llength $checked_pins]} {
    lappend tick_lines [format "cfg_tick_size %s at %s: the view checks none of its pins, so no path is timed" \
      $label $corner]
    continue
  }
  lassign [tick_paths $checked_pins $delay $corner] timed worst
  # The tick size registers sit behind a clock gate, and OpenSTA passes no rising edge through an ICG whose SE is
  # held at 1, so the shift mode times none of these paths here. The count is judged in the functional mode only.
  if {$timed < [llength $checked_pins] && $mode eq "func"} {
    lappend failures [format "%d of %d checked cfg_tick_size pins have no %s path at %s" \
      [expr {[llength $checked_pins] - $timed}] [llength $checked_pins] $label $corner]
  }
  if {$worst ne "" && $worst < 0} {
    lappend failures [format "cfg_tick_size %s slack %.1f ps at %s" $label $worst $corner]
  }
  lappend tick_lines [format "cfg_tick_size %s at %s: %d of %d pins timed, WNS %s" $label $corner $timed \
    [llength $checked_pins] [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]]
}

# Slew at the tick size pins, against the limit where a view checks the pin
# The slice's views give its input pins no slew limit, so sign-off does not judge these pins. A pin that the
# ECO slice reads feeds its logic, and its slew counts. Unread pins are listed for the record.
set checked_names [lsort -unique [concat {*}[dict values $checked(WC)] {*}[dict values $checked(BC)]]]
set slews [lsort -real -decreasing -index 1 [lmap pin $tick_pins {
  list [get_full_name $pin] [get_property $pin slew_max] [expr {[get_property $pin lib_pin_name] in $checked_names}]
}]]
foreach {label read} {read 1 unread 0} {
  set group [lmap entry $slews {if {[lindex $entry 2] == $read} {set entry} else continue}]
  if {![llength $group]} continue
  set over [lmap entry $group {if {[lindex $entry 1] > $slew_limit} {set entry} else continue}]
  lassign [lindex $group 0] worst_pin worst_slew
  lappend tick_lines [format "cfg_tick_size slew at %s pins: worst %.1f ps at %s, %d of %d over %.0f ps" \
    $label $worst_slew $worst_pin [llength $over] [llength $group] $slew_limit]
  if {$read && [llength $over]} {
    lappend failures [format "%d read cfg_tick_size pins over the %.0f ps slew limit, worst %.1f ps at %s" \
      [llength $over] $slew_limit $worst_slew $worst_pin]
  }
}

# Worst paths and slews into the tick size
set channel [open $report_dir/$stage.tick_size.rpt w]
puts $channel [join [concat [list $abstract_line] $tick_lines] \n]
close $channel
report_checks -to $tick_pins -path_delay max -corner WC -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report_dir/$stage.tick_size.rpt
report_checks -to $tick_pins -path_delay min -corner BC -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report_dir/$stage.tick_size.rpt
report_checks -to $tick_pins -path_delay min -corner WC -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report_dir/$stage.tick_size.rpt
set channel [open $report_dir/$stage.tick_size.rpt a]
puts $channel "\nSlew at the tick size pins, worst first, in ps, and whether the slice reads the pin"
foreach entry $slews {
  puts $channel [format "%-36s %7.1f  %s" [lindex $entry 0] [lindex $entry 1] [expr {[lindex $entry 2] ? "read" : "unread"}]]
}
close $channel

# Summary as the final stage writes it, then the tick size and the verdict
set lines [slack_summary]
if {$mode eq "func"} {
  set lines [concat [clock_table] $lines [list [cell_summary]]]
}
lappend lines $abstract_line {*}$tick_lines
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_summary $stage $lines
if {[llength $failures]} {
  error "reassemble: FAIL in the $mode mode: [join $failures {; }]; nothing final is written"
}
if {$mode ne "func"} {
  exit
}

# The layout passes: its database, DEF, netlist, parasitics and scan chains are copied, since timing changed
# nothing in them. The copies take the time of writing, since a copy keeps its source's date and make would take
# it as stale.
foreach {source copy} [list $layout_dir/6_final.odb $build_dir/6_final.odb $layout_dir/6_final.def $build_dir/6_final.def \
    $layout_dir/6_final.v $build_dir/6_final.v $layout_dir/6_final.spef $build_dir/6_final.spef \
    $layout_dir/reports/3_3_scan_stitch.chains.tsv $report_dir/3_3_scan_stitch.chains.tsv] {
  file copy -force $source $copy
  file mtime $copy [clock seconds]
}
puts "reassemble: copied the tick size stage's 6_final.odb, .def, .v and .spef into $build_dir"
