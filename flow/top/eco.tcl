# rpu_top post-route repair on extracted parasitics
#
# The stage runs in passes: from the routed database (5_3_eco) and then each from the one before (5_4_eco,
# 5_5_eco), since a pass judges its repairs on new nets without extracted parasitics. ECO_INPUT names the
# database that a pass starts from, ECO_STAGE the pass, and ECO_HOLD_MARGIN and ECO_DELAY_CELLS its hold repair.
#
# Global routing repairs hold with a 20 ps margin on estimated wires, and the routed, extracted top still
# missed hold by up to 29.5 ps at BC (run T8), with sign-off's figures the same. This stage times the routed
# database with its extracted parasitics, repairs hold and then setup where they miss, places the new and
# resized cells with every other cell locked, and routes again only the nets whose pins changed or moved.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set input_stage $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
load_stage $input_stage.odb

# The router's result depends on the thread count, so this stage routes with the same count as routing
set thread_count 8
set_thread_count $thread_count
set block [ord::get_db_block]

# Extract in a session of its own, since extraction drops the router's patches from the database that it runs
# on, and this session writes its database later. The SDC is read again afterwards, because its port budgets
# count from the register nearest the mean clock arrival, which the wires move.
proc time_extracted {odb_name} {
  global build_dir platform thread_count
  set spef $build_dir/[file rootname $odb_name].spef
  set script $build_dir/[file rootname $odb_name].extract.tcl
  set file [open $script w]
  puts $file "read_db $build_dir/$odb_name"
  puts $file "read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
  puts $file "source $platform/setRC.tcl"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $file "write_spef $spef"
  close $file
  exec openroad -exit -no_init -no_splash -threads $thread_count $script >@ stdout 2>@ stderr
  read_spef -corner WC $spef
  read_spef -corner BC $spef
  read_constraints
}

proc slack_line {label} {
  format "%s: setup WNS %.1f ps at WC, %.1f ps at BC; hold WNS %.1f ps at WC, %.1f ps at BC" $label \
    [sta::worst_slack -max -corner WC] [sta::worst_slack -max -corner BC] \
    [sta::worst_slack -min -corner WC] [sta::worst_slack -min -corner BC]
}

proc cell_count {} {
  llength [lsearch -all -inline -not -regexp [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] \
    {^(FILLER|DECAP)}]
}

# Timed as routed and extracted
time_extracted $input_stage.odb
set before_repair [slack_line "routed, extracted"]
puts "$stage: $before_repair"
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_before_repair.rpt
report_checks -path_delay max -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.setup_before_repair.rpt

# Every cell and the pin count of every net, to find afterwards what the repair touched. The fill then goes,
# so that the gaps are free for new cells, and incremental global routing starts.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
set cells_at_start [cell_count]
remove_fillers
global_route -start_incremental

# Hold first, then setup where the hold buffers or the wires broke it. New nets have no extracted parasitics,
# so the final stage's extraction judges the result: with 8 ps of hold margin, run T8's database came out of
# that extraction at +10.0 ps setup at WC and -0.4 ps hold at BC, on one endpoint.
# ECO_HOLD_MARGIN gives a pass's hold margin. With ECO_DELAY_CELLS at 1 the pass may use the kit's delay cells,
# whose delay lies in the cell rather than in the estimated wires: a BUFx2 hold buffer of the second pass in
# run T19 came out of extraction about 24 ps short of its estimate.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin 5
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {$::env(ECO_DELAY_CELLS)} {
  unset_dont_use $delay_cells
}
lift_scan_case
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 20
restore_scan_case
set_dont_use $delay_cells
set hold_cells [expr {[cell_count] - $cells_at_start}]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 0 -max_passes 20

# Slew on the extracted wires, in both modes
# repair_design stops here on the routes that the incremental router has not rebuilt yet (RSZ-0074, trial run
# T12). A driver of a pin over 95% of the limit takes the next larger cell of its kind, up to BUFx8. A larger
# driver, a flop or a clock gate drives a wire whose own resistance sets the slew, which upsizing did not
# mend in run T13 (BUFx5 to BUFx12 in four passes on the tick size's wires), so a buffer a third of the way
# to its far loads splits the wire where a pin is still over the limit. The split nets keep the extracted
# parasitics of the whole wire until the final stage extracts again, so the split comes once, after the last
# upsizing.
proc repair_slew_drivers {fraction action} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pattern {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$}
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp $pattern [$master getName] -> kind drive fast flavour]} {
        dict lappend sizes $kind/$flavour [list [expr {$drive + ($fast eq "f" ? 0.5 : 0)}] [$master getName]]
      }
    }
  }

  # Pins over the fraction of the limit, at either corner
  set_max_transition [expr {320.0 * $fraction}] [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition 320 [current_design]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    # The database keeps the netlist's escaped brackets in hierarchical names
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "repair_slew_drivers: no cell $inst_name in the line: $line"
    }
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] $net
      }
    }
  }

  set resized 0
  set split 0
  dict for {name net} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]

    # A buffer at either end of a span keeps its cell: a changed cell routes its span again with this stage's
    # router, which took four spans of run T14 around through the channels, up to 844.5 ps
    set on_span 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        set on_span 1
      }
    }
    if {$on_span} {
      puts "repair_slew_drivers: $name ($master) ends a span and keeps its cell"
      continue
    }
    set next ""
    if {[regexp $pattern $master -> kind drive fast flavour] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} $kind]} {
      set current [expr {$drive + ($fast eq "f" ? 0.5 : 0)}]
      foreach entry [lsort -real -index 0 [dict get $sizes $kind/$flavour]] {
        if {[lindex $entry 0] > $current && [lindex $entry 0] <= 8} {
          set next [lindex $entry 1]
          break
        }
      }
    }
    if {$next ne ""} {
      if {$action eq "upsize"} {
        $inst swapMaster [[ord::get_db] findMaster $next]
        puts "repair_slew_drivers: $name $master to $next"
        incr resized
      }
      continue
    }
    if {$action ne "split"} continue

    # Split the wire to the loads more than 15 um away
    if {[$net isDoNotTouch]} {
      puts "repair_slew_drivers: $name ($master) drives [$net getName], which is kept from repair"
      continue
    }
    lassign [$inst getLocation] x0 y0
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) > 15 * $dbu} {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
          error "repair_slew_drivers: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend far $pin
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $far]} {
      puts "repair_slew_drivers: $name ($master) has no load beyond 15 um"
      continue
    }
    set x [expr {($x0 + ($sum_x / double([llength $far]) - $x0) / 3.0) / $dbu}]
    set y [expr {($y0 + ($sum_y / double([llength $far]) - $y0) / 3.0) / $dbu}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $far -location [list $x $y] \
      -buffer_name slew_split_$split -net_name slew_split_net_$split
    puts "repair_slew_drivers: $name ($master), buffer at [format {%.1f %.1f} $x $y] um for [llength $far] loads"
    incr split
  }
  return [list $resized $split]
}
lift_scan_case
set slew_resized 0
for {set pass 1} {$pass <= 4} {incr pass} {
  lassign [repair_slew_drivers 0.95 upsize] resized
  puts "$stage: slew pass $pass, $resized drivers upsized"
  if {$resized == 0} break
  incr slew_resized $resized
}
lassign [repair_slew_drivers 1.0 split] -> slew_split
puts "$stage: slew, $slew_split wires split"
restore_scan_case
set repaired [slack_line "repaired, new nets unextracted"]
puts "$stage: $repaired, $slew_resized drivers upsized and $slew_split wires split for slew"

# Place the new and resized cells with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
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

# Nets on a new, resized or moved cell, and nets whose pin count changed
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
puts "$stage: [dict size $touched] nets to route again"

# Fill again as the routing stage does, then route the touched nets afresh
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
# Nets that an earlier session of this stage found on a pin without access points (below) are routed afresh too
set retry_file $build_dir/$stage.retry_nets
set retry_nets {}
if {[file exists $retry_file]} {
  set file [open $retry_file]
  set retry_nets [split [string trim [read $file]] \n]
  close $file
}
foreach name $retry_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$stage: no net $name, named in $retry_file"
  }
  dict set touched $name $net
}
puts "$stage: [llength $retry_nets] of them named by an earlier session"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The router can stop on a pin that has no access point where its net's old wires reach it (DRT-1231). Its
# messages are taken as a string while it runs, since the log file may not hold the message yet when the error
# returns. That pin's net is added to the retry list and the session ends with status 3; the make rule then
# runs the stage again in a new session, since a second detailed_route in the same session held markers that
# its iterations no longer worked on.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/$stage.drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter 64 -verbose 1} message]
set router_log [utl::teeStringEnd]
if {$failed} {
  if {$message ne "DRT-1231"} {
    error $message
  }
  if {![regexp {.*DRT-1231\] Pin (\S+) does not have access point} $router_log -> pin_name]} {
    error "$stage: the router stopped with DRT-1231 and its messages do not name the pin"
  }
  # The message escapes the name's brackets; the database may hold the name either way
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "$stage: no instance for $pin_name after: $message"
  }
  set net_name [[[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet] getName]
  if {$net_name in $retry_nets} {
    error "$stage: $pin_name still has no access point with its net $net_name routed afresh"
  }
  set file [open $retry_file a]
  puts $file $net_name
  close $file
  puts "$stage: $pin_name has no access point; its net $net_name is added to $retry_file for the next session"
  exit 3
}

set antenna_violations [check_antennas -report_file $report_dir/$stage.antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations"
}

write_db $build_dir/$stage.odb

# Marker count from the router's own report; the stage fails on any
set drc_count 0
if {[file exists $report_dir/$stage.drc.rpt]} {
  set report [open $report_dir/$stage.drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
write_summary $stage [list \
  $before_repair \
  $repaired \
  "hold repair added $hold_cells cells, cells added [expr {[cell_count] - $cells_at_start}] in all" \
  "drivers upsized for slew $slew_resized, wires split $slew_split" \
  "nets routed again [dict size $touched], [llength $retry_nets] of them on a pin that lost its access point" \
  "router DRC markers $drc_count" \
  "antenna violations $antenna_violations" \
  [cell_summary]]
if {$drc_count > 0} {
  error "$drc_count router DRC markers"
}
