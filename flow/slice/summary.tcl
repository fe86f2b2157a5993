# rpu_slice stage summary figures

# Cells by kind, without fill and taps, and utilization of the core with taps and macros
proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set hold_cells 0
  set fill_cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      incr fill_cells
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match hold* [$inst getName]]} {
        incr hold_cells
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  return [format "cells %d (hold buffers %d), fill and decap %d, area cells %.1f um2, utilization %.1f%%" \
    $cells $hold_cells $fill_cells $cell_area $utilization]
}

# Write the summary lines to the log and the stage's summary file
proc write_summary {stage lines} {
  global report_dir
  set summary [open $report_dir/$stage.summary.txt w]
  foreach line [linsert $lines 0 "stage $stage"] {
    puts $line
    puts $summary $line
  }
  close $summary
}

# Mean clock arrival at the registers and their spread, at each corner; clock gates and macros are left out
proc clock_summary {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict for {corner time} $corners {
      dict lappend arrivals $corner [expr {$time * 1e12}]
    }
  }
  set lines {}
  foreach corner {WC BC} {
    set times [dict get $arrivals $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [format "insertion delay %.1f ps at %s, registers from %.1f to %.1f ps (skew %.1f ps)" \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $corner $low $high [expr {$high - $low}]]
  }
  return $lines
}
