# rpu_slice ECO stages: shared procedures

# Database names escape the brackets of Verilog names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the frozen database"
  }
  return $inst
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# Slew, capacitance and fanout violators, as the functional SDC gives them and again with scan_en free, since the
# SDC holds scan_en at 0 and so hides the scan enable nets, which sign-off checks. Returns the count of slew
# violators with scan_en free.
proc electrical_report {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  unset_case_analysis [get_ports scan_en]
  set channel [open $file a]
  puts $channel "\nWith scan_en free"
  close $channel
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}
