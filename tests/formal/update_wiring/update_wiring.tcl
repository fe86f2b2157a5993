# Update port wiring of slice 6
package require json

lassign $argv task rtl_root work
if {$task ni {slice6 slice6_bad} || $rtl_root eq "" || $work eq ""} {
  puts "update_wiring: usage: update_wiring.tcl slice6|slice6_bad RTL_FOLDER WORK_FOLDER"
  exit 1
}
set rtl_root [file normalize $rtl_root]
set work [file normalize $work]
set models [file normalize [file join [file dirname [info script]] ../../../models]]
file mkdir $work
puts "update_wiring: $task on $rtl_root"

# Collect the RTL, package first
set files [list [file join $rtl_root common rpu_pkg.sv]]
foreach folder {common slice top} {
  foreach file [lsort [glob -directory [file join $rtl_root $folder] *.sv]] {
    if {[file tail $file] ne "rpu_pkg.sv"} {
      lappend files $file
    }
  }
}
foreach file [lsort [glob -directory $models *.v]] {
  lappend files $file
}

# Wire column 3 into slice 6 for the negative control, in a copy of the committed top
if {$task eq "slice6_bad"} {
  set top_file [file join $rtl_root top rpu_top.sv]
  set handle [open $top_file]
  set text [read $handle]
  close $handle
  if {![regexp -indices {rpu_slice u_slice_6 \([^;]*\);} $text instance]} {
    puts "update_wiring: cannot make the bad input, no u_slice_6 in $top_file"
    exit 1
  }
  set block [string range $text {*}$instance]
  set changed [regsub -all {column_bq_data\[2\]} $block {column_bq_data[3]} block]
  if {$changed != 1} {
    puts "update_wiring: cannot make the bad input, u_slice_6 names column_bq_data\[2\] $changed times"
    exit 1
  }
  set copy [file join $work rpu_top.sv]
  set handle [open $copy w]
  puts -nonewline $handle [string replace $text {*}$instance $block]
  close $handle
  set files [lmap file $files {expr {$file eq $top_file ? $copy : $file}}]
  puts "update_wiring: slice 6 given column 3 in $copy"
}

# Elaborate the top with its hierarchy and write the top and slice 6 as JSON
set script [file join $work elaborate.ys]
set handle [open $script w]
puts $handle "read_slang --keep-hierarchy --top rpu_top [join $files]"
puts $handle "hierarchy -top rpu_top"
puts $handle "select rpu_top rpu_slice*.u_slice_6"
puts $handle "write_json -selected [file join $work netlist.json]"
close $handle
puts "update_wiring: elaborating rpu_top"
if {[catch {exec yosys -q -l [file join $work yosys.log] -s $script} message]} {
  puts "update_wiring: yosys failed: $message"
  exit 1
}
set handle [open [file join $work netlist.json]]
set netlist [json::json2dict [read $handle]]
close $handle
set modules [dict get $netlist modules]

set mismatches 0

proc mismatch {text} {
  global mismatches
  puts "mismatch: $text"
  incr mismatches
}

proc pin {module cell port} {
  if {![dict exists $module cells $cell connections $port]} {
    mismatch "no port $port on $cell"
    return {}
  }
  return [dict get $module cells $cell connections $port]
}

# Count the drivers of each net: output pins of cells and input ports of the module
proc drivers {module} {
  set count [dict create]
  dict for {name cell} [dict get $module cells] {
    dict for {port bits} [dict get $cell connections] {
      if {[dict exists $cell port_directions $port] && [dict get $cell port_directions $port] ne "input"} {
        foreach bit $bits {
          dict lappend count $bit "$name.$port"
        }
      }
    }
  }
  dict for {name port} [dict get $module ports] {
    if {[dict get $port direction] ne "output"} {
      foreach bit [dict get $port bits] {
        dict lappend count $bit "port $name"
      }
    }
  }
  return $count
}

# Check that a sink's bits are the source's nets, each driven by the source alone
proc same_nets {what module sink source source_driver} {
  set driven [drivers $module]
  if {[llength $sink] == 0 || [llength $sink] != [llength $source]} {
    mismatch "$what: [llength $sink] bits against [llength $source]"
    return
  }
  set wrong 0
  foreach sink_bit $sink source_bit $source {
    if {![string is integer -strict $sink_bit] || $sink_bit != $source_bit} {
      incr wrong
      continue
    }
    set list [expr {[dict exists $driven $sink_bit] ? [dict get $driven $sink_bit] : {}}]
    if {$list ne [list $source_driver]} {
      mismatch "$what: net $sink_bit driven by {$list}"
      return
    }
  }
  if {$wrong > 0} {
    mismatch "$what: $wrong of [llength $sink] bits are not the source's nets"
    return
  }
  puts "update_wiring: $what matches, [llength $sink] bits"
}

if {![dict exists $modules rpu_top cells u_slice_6] || ![dict exists $modules rpu_top cells u_bq_bcast]} {
  puts "update_wiring: rpu_top has no u_slice_6 or no u_bq_bcast"
  exit 1
}
set top [dict get $modules rpu_top]
set slice_type [dict get $top cells u_slice_6 type]
if {![dict exists $modules $slice_type]} {
  puts "update_wiring: no module $slice_type in the netlist"
  exit 1
}
set slice [dict get $modules $slice_type]

# Compare slice 6's update port with the broadcast's column 2 and valid 6
set data [pin $top u_slice_6 bq_data]
set width [llength $data]
set column [lrange [pin $top u_bq_bcast column_data] [expr {2 * $width}] [expr {3 * $width - 1}]]
same_nets "u_slice_6.bq_data from u_bq_bcast.column_data\[2\]" $top $data $column u_bq_bcast.column_data
set valid [lindex [pin $top u_bq_bcast slice_valid] 6]
same_nets "u_slice_6.bq_valid from u_bq_bcast.slice_valid\[6\]" $top [pin $top u_slice_6 bq_valid] [list $valid] \
  u_bq_bcast.slice_valid

# Compare the slice ingress's update port with the slice's own
foreach port {bq_data bq_valid} {
  same_nets "u_slice_6.u_ingress.$port from port $port" $slice [pin $slice u_ingress $port] \
    [dict get $slice ports $port bits] "port $port"
}

set handle [open [file join $work status] w]
if {$mismatches == 0} {
  puts $handle PASS
  close $handle
  puts "update_wiring: $task PASS"
  exit 0
}
puts $handle FAIL
close $handle
puts "update_wiring: $task FAIL, $mismatches mismatches"
exit 2
