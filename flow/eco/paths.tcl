# rpu_slice ECO: the worst paths through the new logic at both corners, from the final database and its parasitics

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_thread_count 2
load_stage 6_final.odb
read_spef -corner WC $build_dir/6_final.spef
read_spef -corner BC $build_dir/6_final.spef

# The new logic's cells carry the eco_tick prefix; paths through any of their pins
set eco_pins [get_pins -quiet -of_objects [get_cells -quiet eco_tick_*]]
if {![llength $eco_pins]} {
  error "eco-paths: FAIL no eco_tick cell in $build_dir/6_final.odb"
}
set lines {}
foreach {corner name} {WC SS BC FF} {
  set file $report_dir/6_final.eco_paths_$name.rpt
  report_checks -path_delay max -corner $corner -through $eco_pins -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $file
  report_checks -path_delay min -corner $corner -through $eco_pins -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $file
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $eco_pins -group_path_count 1] 0]
    if {$path eq ""} {
      error "eco-paths: FAIL no $delay path through the new logic at $corner"
    }
    lappend lines [format "%s %s (%s): slack %.1f ps, %s to %s" $name [expr {$delay eq "max" ? "setup" : "hold"}] \
      $corner [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
set channel [open $report_dir/6_final.eco_paths.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
