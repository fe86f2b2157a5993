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
