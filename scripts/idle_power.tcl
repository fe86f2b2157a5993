# Standard-cell power of one activity window
set threads $::env(POWER_THREADS)
set top $::env(POWER_TOP)
set out $::env(POWER_OUT)

# Liberty warnings about timing groups on output pins, which the kit has by the hundred
suppress_msg 1212
sta::set_thread_count $threads

# Corner Liberty, macros included, and the netlists of both levels
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $top
puts "power: linked $top, [llength [get_cells -hierarchical *]] instances"

# Functional SDC for drivers and loads. Its clocks are then deleted, because the timer gives every pin of an ungated
# clock network the clock's own rate in place of the simulated one, which would hide the clock gates.
read_sdc $::env(POWER_SDC)
delete_clock [all_clocks]
puts "power: read $::env(POWER_SDC), clocks deleted"

# Parasitics of each level, a slice's under each of its instances
proc read_parasitics {spef {path ""}} {
  set header [exec head -c 4096 $spef]
  set divider "/"
  regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
}

# Count every driver first, so that the share of each level that its SPEF reaches can be judged
report_parasitic_annotation -report_unannotated > $out/parasitics_before.txt

set spef_count 0
puts "power: SPEF top $::env(POWER_TOP_SPEF)"
puts "power: SPEF block $::env(POWER_BLOCK_SPEF)"
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_parasitics $::env(POWER_TOP_SPEF)
  incr spef_count
}
set block_instances [get_cells -quiet -filter "ref_name == $::env(POWER_BLOCK)" *]
if {$::env(POWER_BLOCK_SPEF) ne ""} {
  foreach instance $block_instances {
    read_parasitics $::env(POWER_BLOCK_SPEF) [get_full_name $instance]
    incr spef_count
  }
}
puts "power: $spef_count parasitics files read, [llength $block_instances] instances of $::env(POWER_BLOCK)"
set block_names {}
foreach instance $block_instances {
  lappend block_names [get_full_name $instance]
}
puts "power: BLOCKS $block_names"
report_parasitic_annotation -report_unannotated > $out/parasitics.txt

# Activity of every pin from the simulation
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

# Sort leaf instances into standard cells, macros and cells without Liberty
set standard {}
set macro {}
set physical 0
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set cell [get_property $instance ref_name]
  if {![info exists known($cell)]} {
    set known($cell) [expr {[get_lib_cells -quiet */$cell] ne ""}]
  }
  if {!$known($cell)} {
    if {[llength [get_pins -quiet -of_objects $instance]] != 0} {
      puts "power: NO LIBERTY $cell [get_full_name $instance]"
      exit 1
    }
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $cell]} {
    lappend standard $instance
  } else {
    lappend macro $instance
  }
}
puts "power: [llength $standard] standard cells, [llength $macro] macros, $physical cells without pins"

# Power of each instance, and of the whole design for reference
report_power -instances $standard -digits 9 > $out/standard.txt
if {[llength $macro] != 0} {
  report_power -instances $macro -digits 9 > $out/macros.txt
} else {
  close [open $out/macros.txt w]
}
report_power -digits 6 > $out/design.txt
puts "power: COUNTS standard [llength $standard] macro [llength $macro] physical $physical spef $spef_count"
