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
set boundary_file [setting FLAT_BOUNDARY build/checks/flat_timing_boundary.tsv]
set constraints [setting FLAT_CONSTRAINTS constraints]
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

# Lines of a Tcl file with their continuations joined
proc joined_lines {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [split [string map [list "\\\n" " "] $text] \n]
}

# Exceptions of an SDC, each with the comment above it in its paragraph as its reason
proc sdc_exceptions {file} {
  set found {}
  set comment {}
  set after_command 0
  foreach line [joined_lines $file] {
    set line [string trim $line]
    if {$line eq ""} {
      set comment {}
      set after_command 0
    } elseif {[string index $line 0] eq "#"} {
      if {$after_command} {
        set comment {}
        set after_command 0
      }
      lappend comment [string trim [string range $line 1 end]]
    } else {
      if {[regexp {^(set_case_analysis|set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups|set_data_check|set_clock_latency|set_clock_gating_check|create_generated_clock)\M} $line]} {
        lappend found [list [regsub -all {\s+} $line " "] [join $comment " "]]
      }
      set after_command 1
    }
  }
  return $found
}

# Commands that an SDC gives, with their arguments, read without a design
# Object queries return their patterns, and the port budgets' reference is the clock alone.
proc sdc_calls {file} {
  set reader [interp create -safe]
  foreach kind {ports pins clocks cells nets lib_cells} {
    $reader eval [list proc get_$kind {args} [string map [list KIND $kind] {
      set names {}
      foreach argument $args {
        if {[string index $argument 0] ne "-"} {
          foreach name $argument {
            lappend names KIND:$name
          }
        }
      }
      return $names
    }]]
  }
  foreach name {all_inputs all_outputs all_clocks} {
    $reader eval [list proc $name {} "return $name"]
  }
  $reader eval {proc at_mean_arrival {clock} { return [list -clock $clock] }}
  set ::sdc_calls {}
  $reader alias unknown record_sdc_call
  if {[catch {$reader invokehidden source $file} message]} {
    interp delete $reader
    stop "$file cannot be read without a design: $message"
  }
  interp delete $reader
  return $::sdc_calls
}
proc record_sdc_call {args} {
  lappend ::sdc_calls $args
  return ""
}

# The value of an option in a call, or the default
proc option {arguments name {default ""}} {
  set at [lsearch -exact $arguments $name]
  return [expr {$at < 0 ? $default : [lindex $arguments $at+1]}]
}

# What an SDC sets for the clocks, margins, derates and cases, in one form for both levels
proc sdc_settings {file} {
  set settings [dict create clocks {} uncertainty {} derates {} cases {} budgets 0 other {}]
  foreach call [sdc_calls $file] {
    set arguments [lrange $call 1 end]
    switch -- [lindex $call 0] {
      create_clock {
        dict set settings clocks [option $arguments -name] [expr {double([option $arguments -period])}]
      }
      set_clock_uncertainty {
        set pair [expr {"-from" in $arguments ? [list [option $arguments -from] [option $arguments -to]] : {}}]
        foreach side {setup hold} {
          if {"-$side" in $arguments} {
            dict set settings uncertainty [list $side {*}$pair] [expr {double([option $arguments -$side])}]
          }
        }
      }
      set_timing_derate {
        set value [lindex [lmap argument $arguments { if {[string is double -strict $argument]} { set argument } else continue }] 0]
        set objects [concat {*}[lmap argument $arguments { if {[string match lib_cells:* $argument]} { set argument } else continue }]]
        if {![llength $objects]} {
          set objects design
        }
        set kinds [lmap kind {cell_delay net_delay} { if {"-$kind" in $arguments} { set kind } else continue }]
        if {![llength $kinds]} {
          set kinds {cell_delay net_delay}
        }
        foreach side {early late} {
          if {"-$side" ni $arguments} continue
          foreach kind $kinds {
            foreach object $objects {
              dict set settings derates "$side $kind $object" [expr {double($value)}]
            }
          }
        }
      }
      set_case_analysis {
        foreach object [lindex $arguments 1] {
          dict set settings cases [regsub {^ports:} $object {}] [lindex $arguments 0]
        }
      }
      set_driving_cell - set_load - set_input_delay - set_output_delay {
        dict incr settings budgets
      }
      source {
        if {[file tail [lindex $arguments 0]] ne "sdc.tcl"} {
          dict lappend settings other source
        }
      }
      default {
        dict lappend settings other [lindex $call 0]
      }
    }
  }
  return $settings
}

# The script's own changes to the design as read, with their reasons
set own_changes {
  {disconnect every ICG pin SE or ENA that is held at 1}
  {OpenSTA disables the CLK to GCLK arc of an ICG cell whose SE or ENA is at a constant 1, although the gate then passes every clock pulse, so the registers behind it would go untimed. A disconnected pin is unknown, which lets the clock through.}
  {disable the ENA gating check of each ICG whose SE was disconnected}
  {By the cell's state table the latch holds 1 whenever CLK is low and SE is high, whatever ENA is, so in a mode that holds SE at 1 the ENA check guards nothing.}
}

# Summary table and boundary table of every mode and corner that has a result so far
proc write_summary {} {
  global out_dir summary_file boundary_file modes corners estimated own_changes constraints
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
  set references {}
  set boundary {}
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
      foreach reference [dict get $result references] {
        lappend references [list $mode $corner {*}$reference]
      }
      foreach row [dict get $result boundary] {
        lassign $row slice direction check slack port start
        dict set boundary $slice $direction $mode $check $corner [list $slack $port $start]
      }
      foreach message [dict get $result failures] {
        lappend failed "$mode $corner: $message"
      }
    }
  }

  # Port references of the top's budgets
  lappend lines ""
  lappend lines "Reference registers of the top's port budgets, from sign-off's constraints of the top"
  lappend lines [format "%-6s %-5s %-8s %9s  %s" mode corner clock latency register]
  foreach reference $references {
    lassign $reference mode corner clock pin latency
    lappend lines [format "%-6s %-5s %-8s %9s  %s" $mode $corner $clock $latency $pin]
  }

  # Worst slack at each slice's boundary, by direction, mode, check and corner
  lappend lines ""
  lappend lines "Worst slack at the slice boundary: into the slice's inputs, out of its outputs"
  set columns {}
  foreach mode $modes {
    foreach check {setup hold} {
      foreach corner $corners {
        lappend columns [list $mode $check $corner]
      }
    }
  }
  set header [format "%-10s %-5s" instance dir]
  foreach column $columns {
    lassign $column mode check corner
    append header [format " %13s" "$mode $check [dict get {slow SS fast FF} $corner]"]
  }
  lappend lines $header
  set tsv [list [join {instance direction mode corner check slack_ps port startpoint} \t]]
  foreach slice [lsort -dictionary [dict keys $boundary]] {
    foreach direction {into out} {
      set line [format "%-10s %-5s" $slice $direction]
      foreach column $columns {
        lassign $column mode check corner
        set slack -
        if {[dict exists $boundary $slice $direction $mode $check $corner]} {
          lassign [dict get $boundary $slice $direction $mode $check $corner] slack port start
          lappend tsv [join [list $slice $direction $mode [dict get {slow SS fast FF} $corner] $check $slack $port $start] \t]
        }
        append line [format " %13s" $slack]
      }
      lappend lines $line
    }
  }
  file mkdir [file dirname $boundary_file]
  set handle [open $boundary_file w]
  puts $handle [join $tsv \n]
  close $handle

  # Exceptions of both levels and the script's own changes
  lappend lines ""
  lappend lines "Exceptions as read, each with its written reason"
  foreach mode $modes {
    foreach level {rpu_top rpu_slice} {
      foreach exception [sdc_exceptions $constraints/$level.$mode.sdc] {
        lassign $exception command reason
        lappend lines "  $level.$mode.sdc: $command"
        lappend lines "    [expr {$reason eq "" ? "no written reason" : $reason}]"
      }
    }
  }
  foreach {change reason} $own_changes {
    lappend lines "  flat_timing.tcl: $change"
    lappend lines "    $reason"
  }

  # Worst paths and the verdict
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
  note "wrote $summary_file and $boundary_file"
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
set sdc $constraints/rpu_top.$mode.sdc
set slice_sdc $constraints/rpu_slice.$mode.sdc
set top_netlist $top_dir/layout/final.v
set slice_netlist $slice_dir/layout/final.v

# Sign-off names the ASAP7 corners SS and FF, or WC and BC
set corner_names [dict get {slow {SS WC} fast {FF BC}} $corner]
proc signoff_file {dir pattern what} {
  foreach name $::corner_names {
    set path [string map [list CORNER $name] $dir/$pattern]
    if {[file exists $path]} {
      return $path
    }
  }
  stop "no $what in $dir ([join [lmap name $::corner_names { string map [list CORNER $name] $pattern }] { or }])"
}
set top_spef [signoff_file $top_dir parasitics/CORNER.spef parasitics]
set slice_spef [signoff_file $slice_dir parasitics/CORNER.spef parasitics]
set record {}
if {!$estimated} {
  set record [signoff_file $top_dir timing/$mode/CORNER/effective.sdc "constraints of the top as sign-off read them"]
}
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
foreach input [concat $libraries [list $sdc $slice_sdc $top_netlist $slice_netlist $top_spef $slice_spef] $record] {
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

# Slice constraints that flat timing must carry
# Flat, the slice's port budgets, drivers and loads give way to the real paths of the top. Its clock,
# margins and derates must equal the top's, which then cover the slice's cells too, and its cases are
# checked at every instance once the design is read. Anything else in the slice's SDC stops the run.
set slice_settings [sdc_settings $slice_sdc]
set top_settings [sdc_settings $sdc]
if {[llength [dict get $slice_settings other]]} {
  stop "$slice_sdc sets [join [lsort -unique [dict get $slice_settings other]] {, }], which flat timing does not carry"
}
dict for {clock period} [dict get $slice_settings clocks] {
  if {![dict exists $top_settings clocks $clock] || [dict get $top_settings clocks $clock] != $period} {
    stop "$slice_sdc creates $clock at $period ps, which $sdc does not"
  }
}
foreach kind {uncertainty derates} {
  dict for {key value} [dict get $slice_settings $kind] {
    if {![dict exists $top_settings $kind $key] || [dict get $top_settings $kind $key] != $value} {
      stop "$slice_sdc sets the $kind $key to $value, which $sdc does not"
    }
  }
}
note "$slice_sdc: clocks, margins and derates equal those of $sdc; [dict get $slice_settings budgets] port budgets, drivers and loads give way to the real paths"

# Kit and macro views of this corner alone
# The macros have one typical view, which the SDC derates by 10% at both corners. Warning 1212 is the
# kit's own (timing groups from output ports) and is silenced as in the platform's scripts.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
note "read [llength $libraries] Liberty files ([elapsed])"

# Both netlists, with the slice as a module and no black box
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes rpu_top} linked] || $linked ne "1"} {
  stop "rpu_top could not be linked from $top_netlist and $slice_netlist without black boxes"
}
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

# Whether a pin lies inside one of the slices
proc slice_of {name} {
  foreach slice $::slices {
    if {[string first $slice/ $name] == 0} {
      return $slice
    }
  }
  return ""
}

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

# Reference registers of the top's port budgets, as sign-off's constraints of the top have them
# Sign-off times the top with the slices as views, so its mean clock arrival is taken over the top's
# own registers. Read flat, the SDC would take it over the slices' registers too, so each clock's
# reference is taken from sign-off's record of the top instead, and must be a register of the top.
set signoff_references {}
if {!$estimated} {
  set delays 0
  foreach line [joined_lines $record] {
    if {![regexp {^set_(input|output)_delay\M} $line]} {
      continue
    }
    incr delays
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
      stop "unparsed port delay in $record: $line"
    }
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      stop "a port delay of $clock in $record has no reference register, so sign-off timed it before the clock tree: $line"
    }
    dict set signoff_references $clock $pin 1
  }
  if {!$delays} {
    stop "$record has no port delay"
  }
  dict for {clock pins} $signoff_references {
    if {[dict size $pins] != 1} {
      stop "$record gives $clock the reference registers [join [dict keys $pins] {, }], not one"
    }
    dict set signoff_references $clock [dict keys $pins]
  }
}

# Answer the SDC's at_mean_arrival with sign-off's reference, once the SDC has sourced sign-off's file
proc flat_source_done {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::at_mean_arrival] eq ""} {
    return
  }
  rename ::at_mean_arrival ::flat_mean_arrival
  proc ::at_mean_arrival {clock} {
    if {![catch {::flat_mean_arrival $clock} words] && [llength [lindex $words 3]]} {
      dict set ::flat_references $clock [get_full_name [lindex $words 3]]
    }
    if {![dict exists $::signoff_references $clock]} {
      error "sign-off's record of the top gives $clock no reference register"
    }
    set name [dict get $::signoff_references $clock]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "the reference register $name of $clock is not in the flat design"
    }
    dict set ::used_references $clock $name
    return [list -clock $clock -reference_pin $pin]
  }
  proc ::mean_clock_arrival {args} {
    error "flat timing takes each reference from sign-off's record, and has no mean clock arrival to give"
  }
}

# Constraints of the top's mode
# The top's SDC names only top ports and library cells, so it reads flat as it stands, and its derates
# reach the slices' cells and macros. A development run on placed databases has no clock tree, so its
# clocks stay ideal, as in placement, and its budgets count from the clock's edge.
set ::clock_tree_built [expr {!$estimated}]
set used_references {}
set flat_references {}
if {!$estimated} {
  trace add execution source leave flat_source_done
}
set status [catch {captured {read_sdc $sdc}} sdc_text]
if {!$estimated} {
  trace remove execution source leave flat_source_done
}
if {$status} {
  stop "reading $sdc flat: $sdc_text"
}
set sdc_warnings [regexp -all -line {^(Warning|Error)} $sdc_text]
if {$sdc_warnings} {
  puts $sdc_text
  fail "$sdc_warnings warnings while reading $sdc flat"
}
if {!$estimated} {
  set_propagated_clock [all_clocks]
}

# Check that every reference is a register of the top and report its latency
set references {}
set register_clock_pins [lmap pin [all_registers -clock_pins] { get_full_name $pin }]
dict for {clock name} $used_references {
  set pin [get_pins $name]
  set full_name [get_full_name $pin]
  if {[slice_of $full_name] ne ""} {
    stop "the reference register $full_name of $clock lies inside a slice"
  }
  if {$full_name ni $register_clock_pins} {
    stop "the reference $full_name of $clock is not a register's clock pin"
  }
  set latency [format %.1f [get_property $pin arrival_max_rise]]
  lappend references [list $clock $full_name $latency]
  if {[dict exists $flat_references $clock]} {
    set flat_name [dict get $flat_references $clock]
    note "$clock: sign-off's reference $full_name ($latency ps); the SDC alone would take $flat_name\
      ([format %.1f [get_property [get_pins $flat_name] arrival_max_rise]] ps) over both levels' registers"
  }
}
if {!$estimated} {
  dict for {clock name} $signoff_references {
    if {![dict exists $used_references $clock]} {
      stop "$sdc times no port against $clock, which sign-off's record references to $name"
    }
  }
}
note "read $sdc, port budgets from [expr {[llength $references] ? [join [lmap reference $references { lassign $reference clock pin latency; string cat "$clock at $pin ($latency ps)" }] {; }] : {ideal clocks}}] ([elapsed])"

# Cases of the slice's SDC, checked at each instance
# Every load of the port's net inside the slice must hold the value that the slice's own timing assumed.
set case_misses {}
dict for {port value} [dict get $slice_settings cases] {
  foreach slice $slices {
    set boundary_pin [sta::find_pin $slice/$port]
    if {$boundary_pin eq "NULL" || $boundary_pin eq ""} {
      stop "$slice has no port $port, which $slice_sdc holds at $value"
    }
    set connected [[$boundary_pin net] connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load] && [slice_of [get_full_name $other]] eq $slice} {
        if {[sta::pin_sim_logic_value $other] ne $value} {
          lappend case_misses "[get_full_name $other] is [sta::pin_sim_logic_value $other], not $value"
        }
      }
    }
    $connected finish
  }
}
if {[llength $case_misses]} {
  fail "[llength $case_misses] loads inside the slices miss the cases of $slice_sdc, such as [lindex $case_misses 0]"
}
note "cases of $slice_sdc hold at every instance: [expr {[llength $case_misses] ? "no" : "yes"}]"

# Free clock gate enables that are held at 1
# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1, so every register behind it
# would go untimed, in shift mode all gated registers. Such a pin is disconnected, which lets the clock
# through and times the gate's other enable as a gating check. With SE freed, ENA guards nothing, so
# its check is disabled. The freed pins are left out of check_setup.
set freed {}
set disabled 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set cell_name [get_full_name $cell]
  foreach name {SE ENA} {
    set pin [sta::find_pin $cell_name/$name]
    if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] eq "1"} {
      disconnect_pin [get_nets -of_objects $pin] $pin
      lappend freed [get_full_name $pin]
      if {$name eq "SE"} {
        set_disable_timing -from CLK -to ENA $cell
        incr disabled
      }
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
note "$freed_count clock gate enables held at 1 disconnected, $disabled ENA checks disabled behind a freed SE ([elapsed])"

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

# Worst slack at each slice's boundary
# A path into a slice passes a load of an input's net inside the slice, and a path out of it a load of
# an output's net outside, so the worst slack at those loads is the worst over the paths across that
# boundary. The clock port is left out, so that clock paths do not count as crossings.
set boundary {}
foreach slice $slices {
  set worst {}
  foreach boundary_pin [get_pins $slice/*] {
    set port [string range [get_full_name $boundary_pin] [string length $slice/] end]
    if {$port eq "clk"} {
      continue
    }
    set direction [dict get {input into output out} [get_property $boundary_pin direction]]
    set net [$boundary_pin net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {!([$other is_load] && ([$other is_leaf] || [$other is_top_level_port]))} {
        continue
      }
      set inside [expr {[slice_of [get_full_name $other]] eq $slice}]
      if {$inside != ($direction eq "into")} {
        continue
      }
      foreach {check delay} {setup max hold min} {
        set slack [get_property $other slack_$delay]
        if {![string is double -strict $slack]} {
          continue
        }
        if {![dict exists $worst $direction $check] || $slack < [lindex [dict get $worst $direction $check] 0]} {
          dict set worst $direction $check [list $slack $port $other $delay]
        }
      }
    }
    $connected finish
  }
  foreach direction {into out} {
    foreach check {setup hold} {
      if {![dict exists $worst $direction $check]} {
        lappend boundary [list $slice $direction $check - - -]
        continue
      }
      lassign [dict get $worst $direction $check] slack port pin delay
      set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $delay]
      set start [get_full_name [[$path start_path] pin]]
      set slack [format %.1f $slack]
      lappend boundary [list $slice $direction $check $slack $port $start]
      if {$slack < 0} {
        fail "boundary $slice $direction $check slack $slack ps at $port from $start"
      }
    }
  }
}
puts $report "==== slice boundary\n"
foreach row $boundary {
  puts $report [format "%-10s %-5s %-5s %9s  %s from %s" {*}$row]
}
puts $report ""
set worst_row {}
foreach row $boundary {
  if {[string is double -strict [lindex $row 3]] && (![llength $worst_row] || [lindex $row 3] < [lindex $worst_row 3])} {
    set worst_row $row
  }
}
note "slice boundary: [llength $boundary] figures, worst [expr {[llength $worst_row] ? [format "%s %s %s %s ps at %s" {*}[lrange $worst_row 0 4]] : {none constrained}}] ([elapsed])"
if {![llength $worst_row]} {
  stop "no constrained path crosses a slice boundary"
}

# Path groups: all paths, across the slice boundary both ways, and between the two clocks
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

# Result of this session, for the tables
set handle [open $result_file w]
puts $handle [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns \
  unannotated [llength $missing] check_setup [llength $issues] groups $group_results references $references \
  boundary $boundary failures $failures]
close $handle
note "wrote $result_file ([elapsed])"
if {[llength $failures]} {
  note "$mode $corner: [llength $failures] failures"
  exit 1
}
note "$mode $corner: passed"
