# Flat timing of the top and its slices

# Settings from the environment, with the sign-off outputs as inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set slice_dir [setting FLAT_SLICE_DIR build/signoff/rpu_slice]
set top_dir [setting FLAT_TOP_DIR build/signoff/rpu_top]
set out_dir [setting FLAT_OUT build/checks/flat_timing]
set summary_file [setting FLAT_SUMMARY build/checks/flat_timing.txt]
set estimated [setting FLAT_ESTIMATED 0]
set threads [setting FLAT_THREADS 4]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set path_count [setting FLAT_PATHS 3]
set modes {func shift}
set corners {slow fast}
set slice_count 8

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "flat_timing: FAIL $message"
}
proc note {message} {
  puts "flat_timing: $message"
}

# Stop with a clear message when the run itself cannot go on
proc stop {message} {
  puts "flat_timing: FAIL cannot run: $message"
  exit 1
}

# Time in ps from the timer's seconds
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Run a command and keep what it prints
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $text
}

# Summary table of every mode and corner that has a result so far
proc write_summary {} {
  global out_dir summary_file modes corners estimated
  set lines {}
  lappend lines "Flat timing of rpu_top with its eight rpu_slice instances, slack in ps"
  if {$estimated} {
    lappend lines "Parasitics estimated from placement, clocks ideal: a development run, not the flat timing of the design"
  }
  lappend lines ""
  lappend lines [format "%-6s %-5s %9s %12s %9s %12s %11s %11s %s" mode corner setup_wns setup_tns hold_wns hold_tns \
    unannotated check_setup result]
  set groups {}
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set result_file $out_dir/${mode}_$corner.result
      if {![file exists $result_file]} {
        lappend lines [format "%-6s %-5s %9s %12s %9s %12s %11s %11s %s" $mode $corner - - - - - - "FAIL not run"]
        lappend failed "$mode $corner has no result"
        continue
      }
      set handle [open $result_file]
      set result [read $handle]
      close $handle
      lappend lines [format "%-6s %-5s %9s %12s %9s %12s %11s %11s %s" $mode $corner \
        [dict get $result setup_wns] [dict get $result setup_tns] [dict get $result hold_wns] [dict get $result hold_tns] \
        [dict get $result unannotated] [dict get $result check_setup] \
        [expr {[llength [dict get $result failures]] ? "FAIL" : "pass"}]]
      foreach group [dict get $result groups] {
        lappend groups [list $mode $corner {*}$group]
      }
      foreach message [dict get $result failures] {
        lappend failed "$mode $corner: $message"
      }
    }
  }
  lappend lines ""
  lappend lines "Worst path of each group"
  lappend lines [format "%-6s %-5s %-18s %-5s %9s  %s" mode corner group check slack "startpoint -> endpoint"]
  foreach group $groups {
    lassign $group mode corner name check slack start end
    lappend lines [format "%-6s %-5s %-18s %-5s %9s  %s -> %s" $mode $corner $name $check $slack $start $end]
  }
  lappend lines ""
  foreach message $failed {
    lappend lines "FAIL $message"
  }
  if {![llength $failed]} {
    lappend lines "PASS flat timing met in every mode and corner"
  }
  file mkdir [file dirname $summary_file]
  set handle [open $summary_file w]
  puts $handle [join $lines \n]
  close $handle
  return [llength $failed]
}

# Table only, once every session has run
if {[setting FLAT_TABLE 0]} {
  set failed [write_summary]
  set handle [open $summary_file]
  puts [read $handle]
  close $handle
  if {$failed} {
    exit 1
  }
  exit 0
}

# Inputs
if {$mode ni $modes} {
  stop "mode $mode is not one of $modes"
}
if {$corner ni $corners} {
  stop "corner $corner is not one of $corners"
}
set process [dict get {slow SS fast FF} $corner]
set sdc constraints/rpu_top.$mode.sdc
set top_netlist $top_dir/layout/final.v
set slice_netlist $slice_dir/layout/final.v

# Sign-off names the ASAP7 corners SS and FF, or WC and BC
proc parasitics_file {dir names} {
  foreach name $names {
    if {[file exists $dir/parasitics/$name.spef]} {
      return $dir/parasitics/$name.spef
    }
  }
  stop "no parasitics in $dir/parasitics ([join [lmap name $names { string cat $name.spef }] { or }])"
}
set spef_names [dict get {slow {SS WC} fast {FF BC}} $corner]
set top_spef [parasitics_file $top_dir $spef_names]
set slice_spef [parasitics_file $slice_dir $spef_names]
set lib_dir $platform/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_211120.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
foreach input [concat $libraries [list $sdc $top_netlist $slice_netlist $top_spef $slice_spef]] {
  if {![file exists $input]} {
    stop "no file $input"
  }
}
file mkdir $out_dir
set report_file $out_dir/${mode}_$corner.rpt
set result_file $out_dir/${mode}_$corner.result
file delete -force $result_file
note "mode $mode, corner $corner ($process), $threads threads"
if {$estimated} {
  note "note: development run on parasitics estimated from placement ($top_dir, $slice_dir) with ideal clocks; its figures are not the design's flat timing"
}
sta::set_thread_count $threads
set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Kit and macro views of this corner alone
# The macros have one typical view, which the SDC derates by 10% at both corners. Warning 1212 is the
# kit's own (timing groups from output ports) and is silenced as in the platform's scripts.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
note "read [llength $libraries] Liberty files ([elapsed])"

# Both netlists, with the slice as a module
read_verilog $slice_netlist
read_verilog $top_netlist
link_design rpu_top
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rpu_slice" *] { get_full_name $cell }]]
if {[llength $slices] != $slice_count} {
  stop "the top has [llength $slices] rpu_slice instances, not $slice_count"
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    stop "$slice is linked to a timing view, not to the slice's netlist"
  }
}
note "linked rpu_top with [join $slices {, }] ([elapsed])"

# Parasitics of the top, then of each slice at its instance
set spef_text [captured {read_spef $top_spef}]
foreach slice $slices {
  append spef_text [captured {read_spef -path $slice $slice_spef}]
}
set spef_warnings [regexp -all -line {^(Warning|Error)} $spef_text]
if {$spef_warnings} {
  puts $spef_text
  fail "$spef_warnings warnings while reading the parasitics"
}
note "read parasitics $top_spef, and $slice_spef for each of the $slice_count slices ([elapsed])"

set report [open $report_file w]
puts $report "Flat timing, mode $mode, corner $corner\n"

# Nets without parasitics
# Every driver with a load must be annotated. Drivers of nets without loads (unused macro outputs and
# ports) are listed by the timer too and are left out.
set text [captured {report_parasitic_annotation -report_unannotated}]
puts $report "==== parasitic annotation\n\n$text"
set section ""
set unannotated {}
set partial {}
foreach line [split $text \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section full
    set full_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated $name
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
    continue
  } else {
    stop "unparsed line in the annotation report: $line"
  }
}
if {![info exists full_count] || ![info exists partial_count]} {
  stop "the annotation report has no count of unannotated drivers"
}
if {$full_count != [llength $unannotated] || $partial_count != [llength $partial]} {
  stop "the annotation report lists [llength $unannotated] and [llength $partial] drivers for $full_count and $partial_count"
}
set missing {}
foreach name [concat $unannotated $partial] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "driver $name of the annotation report is not in the design"
  }
  set loads 0
  set net [$pin net]
  if {$net ne "NULL" && $net ne ""} {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
  }
  if {$loads} {
    lappend missing "$name ($loads loads)"
  }
}
note "parasitics: $full_count drivers unannotated, $partial_count partly; [llength $missing] of them drive loads"
if {[llength $missing]} {
  fail "[llength $missing] loaded nets lack parasitics, such as [join [lrange $missing 0 4] {, }]"
}

# Constraints of the top's mode
# The top's SDC names only top ports and library cells, so it reads flat as it stands. Its budgets count
# from the register nearest the mean clock arrival, which flat is taken over the slices' registers too.
# A development run on placed databases has no clock tree, so its clocks stay ideal, as in placement.
set ::clock_tree_built [expr {!$estimated}]
set sdc_text [captured {read_sdc $sdc}]
set sdc_warnings [regexp -all -line {^(Warning|Error)} $sdc_text]
if {$sdc_warnings} {
  puts $sdc_text
  fail "$sdc_warnings warnings while reading $sdc flat"
}
if {!$estimated} {
  set_propagated_clock [all_clocks]
}
set references {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    lappend references "$clock at $pin"
  }
}
note "read $sdc, port budgets from [expr {[llength $references] ? [join $references {; }] : {ideal clocks}}] ([elapsed])"

# Free clock gate enables that are held at 1
# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1, so every register behind it
# would go untimed, in shift mode all gated registers. Such a pin is disconnected, which lets the clock
# through and times the gate's other enable as a gating check. The freed pins are left out of check_setup.
set freed {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach name {SE ENA} {
    set pin [sta::find_pin [get_full_name $cell]/$name]
    if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] eq "1"} {
      disconnect_pin [get_nets -of_objects $pin] $pin
      lappend freed [get_full_name $pin]
    }
  }
}

# Apply the ports' cases again, because constants found before the change are otherwise kept
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]]
  if {$value in {0 1}} {
    set_case_analysis $value $port
  }
}
set freed_count [llength $freed]
set freed [lsort $freed]
note "$freed_count clock gate enables held at 1 disconnected ([elapsed])"

# Worst slack and total negative slack
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
note "setup WNS $setup_wns ps, TNS $setup_tns ps; hold WNS $hold_wns ps, TNS $hold_tns ps ([elapsed])"
if {$setup_wns < 0} {
  fail "setup slack $setup_wns ps, TNS $setup_tns ps"
}
if {$hold_wns < 0} {
  fail "hold slack $hold_wns ps, TNS $hold_tns ps"
}

# Path groups: all paths, across the slice boundary both ways, and between the two clocks
# The clock pins are left out of the boundary, so that clock paths do not count as crossings.
set slice_inputs {}
set slice_outputs {}
foreach pin [get_pins [lmap slice $slices { string cat $slice /* }]] {
  set direction [get_property $pin direction]
  if {$direction eq "input" && ![regexp {/clk$} [get_full_name $pin]]} {
    lappend slice_inputs $pin
  } elseif {$direction eq "output"} {
    lappend slice_outputs $pin
  }
}
if {![llength $slice_inputs] || ![llength $slice_outputs]} {
  stop "no slice pins found"
}
set groups [list \
  all {} \
  into_slices [list -through $slice_inputs] \
  out_of_slices [list -through $slice_outputs] \
  axi_to_core [list -from [get_clocks axi_clk] -to [get_clocks core_clk]] \
  core_to_axi [list -from [get_clocks core_clk] -to [get_clocks axi_clk]]]
set group_results {}
foreach {name options} $groups {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      note [format "%-14s %-5s no constrained path" $name $check]
      lappend group_results [list $name $check - - -]
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    set start [get_full_name [[[$worst path] start_path] pin]]
    set endpoint [get_full_name [$worst pin]]
    set slack [ps [$worst slack]]
    note [format "%-14s %-5s %9s ps  %s -> %s" $name $check $slack $start $endpoint]
    lappend group_results [list $name $check $slack $start $endpoint]
    puts $report "==== $name, $check\n"
    puts $report [captured {report_checks -path_delay $delay {*}$options -group_path_count $path_count \
      -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1}]
  }
}
note "path groups reported to $report_file ([elapsed])"

# Constraint coverage
set text [captured {check_setup -verbose}]
puts $report "==== check_setup\n\n$text"
set findings {}
foreach line [split $text \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    lappend findings $message {}
  } elseif {[llength $findings] && [regexp {^ +(\S+)$} $line -> name]} {
    lset findings end [concat [lindex $findings end] [list $name]]
  } else {
    stop "unparsed line from check_setup: $line"
  }
}
set issues {}
foreach {message names} $findings {
  if {[regexp {unconstrained endpoints?\.$} $message]} {
    set names [lmap name $names {
      if {[lsearch -sorted -exact $freed $name] >= 0} continue
      set name
    }]
    if {![llength $names]} {
      continue
    }
    set message "[llength $names] unconstrained endpoints besides the freed clock gate enables, such as [lindex $names 0]"
  }
  lappend issues $message
}
note "check_setup: [expr {[llength $issues] ? [join $issues {; }] : {clean}}]"
if {[llength $issues]} {
  fail "check_setup: [join $issues {; }]"
}
close $report

# Result of this session, for the table
set handle [open $result_file w]
puts $handle [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns \
  unannotated [llength $missing] check_setup [llength $issues] groups $group_results failures $failures]
close $handle
note "wrote $result_file ([elapsed])"
if {[llength $failures]} {
  note "$mode $corner: [llength $failures] failures"
  exit 1
}
note "$mode $corner: passed"
