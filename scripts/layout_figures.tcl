# Routed slice utilization, channels and scan chains

# Limits of the specification
set utilization_target_pct 53.0
set channel_max_um 12.0
set chain_max_flops 500
set chain_planned_flops 450

# The requirement states the utilization as a whole percent, so a figure that rounds to it is met.
set utilization_tolerance_pct 0.5

# Cells that are not counted in the utilization: fill and decap, which only fill the rows
set filler_types {CORE_SPACER}

# Databases
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set slice_path [setting FIGURES_SLICE_ODB build/slice/6_final.odb]
set top_path [setting FIGURES_TOP_ODB build/top/6_final.odb]
set output [setting FIGURES_OUT build/checks/layout_figures.txt]

proc stop {message} {
  puts "layout_figures: FAIL cannot run: $message"
  exit 1
}
set lines {}
set failures {}
proc figure {text} {
  lappend ::lines $text
  puts "layout_figures: $text"
}
proc fail {message} {
  lappend ::failures $message
  puts "layout_figures: FAIL $message"
}

proc read_level {path name} {
  puts "layout_figures: reading $path"
  if {![file exists $path]} {
    stop "no database at $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    stop "$path cannot be read: $message"
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $name} {
    stop "$path holds [$block getName], not $name"
  }
  return $block
}
set slice [read_level $slice_path rpu_slice]
set top [read_level $top_path rpu_top]
figure "rpu_slice: $slice_path"
figure "rpu_top: $top_path"
proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}
proc area {block box} {
  return [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]
}

# Slice utilization: standard cells with taps, and macros, over the core
set cell_area 0.0
set macro_area 0.0
set filler_area 0.0
foreach inst [$slice getInsts] {
  set master [$inst getMaster]
  set cell [expr {[microns $slice [$master getWidth]] * [microns $slice [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell}]
  } elseif {[$master getType] in $filler_types} {
    set filler_area [expr {$filler_area + $cell}]
  } else {
    set cell_area [expr {$cell_area + $cell}]
  }
}
set core_area [area $slice [$slice getCoreArea]]
if {$core_area <= 0} {
  stop "the slice has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure [format "slice utilization %.2f%%: cells and taps %.1f um2, macros %.1f um2, core %.1f um2 (fill and decap %.1f um2 left out)" \
  $utilization $cell_area $macro_area $core_area $filler_area]
if {abs($utilization - $utilization_target_pct) >= $utilization_tolerance_pct} {
  fail [format "slice utilization %.2f%%, not %.0f%%" $utilization $utilization_target_pct]
}

# Channels between neighbouring slices in each row
set slice_insts {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq [$slice getName]} {
    lappend slice_insts $inst
  }
}
if {[llength $slice_insts] != 8} {
  fail "the top holds [llength $slice_insts] slices, not 8"
}
set rows {}
foreach inst $slice_insts {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set widest 0.0
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} [dict get $rows $y]]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}]]
    set east [lindex $row $index]
    set width [microns $top [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set widest [expr {max($widest, $width)}]
    figure [format "channel %s to %s: %.3f um" [$west getName] [$east getName] $width]
    if {$width > $channel_max_um} {
      fail [format "channel %s to %s is %.3f um, over %.1f um" [$west getName] [$east getName] $width $channel_max_um]
    } elseif {$width < 0} {
      fail [format "%s overlaps %s by %.3f um" [$west getName] [$east getName] [expr {-$width}]]
    }
  }
}
if {[dict size $rows] != 2} {
  fail "the slices stand in [dict size $rows] rows, not 2"
}

# Scan chains, traced from each scan input through SI and QN to a scan output
# A chain may pass buffers, inverters and delay cells. At the top it passes a slice from the scan
# input pin to the scan output that the slice's own trace found.
proc pass_through {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The chain elements that a net feeds: scan inputs of flops, scan ports, and scan inputs of slices
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block $iterm]
      }
    } elseif {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[pass_through $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Trace every chain of a block; inner gives each block pin's chain as {flops scan_out}
proc trace_chains {block inner} {
  set chains {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
  }]]
  set visited [dict create]
  set ends [dict create]
  foreach input $inputs {
    set net [[$block findBTerm $input] getNet]
    set own 0
    set inside 0
    set end ""
    set fault ""
    while {$fault eq "" && $end eq ""} {
      set next [expr {$net eq "NULL" ? {} : [chain_loads $net]}]
      if {[llength $next] != 1} {
        set fault [expr {[llength $next] ? "branches to [llength $next] loads" : "stops"}]
        break
      }
      lassign [lindex $next 0] kind object
      switch $kind {
        port {
          set end [$object getName]
        }
        flop {
          if {[dict exists $visited [$object getName]]} {
            set fault "meets [$object getName] a second time"
            break
          }
          dict set visited [$object getName] $input
          incr own
          set output [$object findITerm QN]
          if {$output eq "NULL"} {
            set output [$object findITerm Q]
          }
          set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        }
        block {
          set pin [[$object getMTerm] getName]
          set inst [$object getInst]
          if {![dict exists $inner $pin] || [lindex [dict get $inner $pin] 1] eq ""} {
            set fault "enters [$inst getName] at $pin, where the slice's own chain is broken"
            break
          }
          lassign [dict get $inner $pin] flops out_pin
          incr inside $flops
          set net [[$inst findITerm $out_pin] getNet]
        }
      }
    }
    if {$end ne ""} {
      dict lappend ends $end $input
    }
    lappend chains [list $input $end [expr {$own + $inside}] $own $inside $fault]
  }
  return [list $chains $scan_flops [dict size $visited] $ends]
}

# Report one level's chains and their faults
proc report_chains {level block chains scan_flops chained ends} {
  global chain_max_flops chain_planned_flops
  set longest 0
  set broken 0
  foreach chain $chains {
    lassign $chain input end length own inside fault
    set longest [expr {max($longest, $length)}]
    set where [expr {$inside ? " ($own in the top, $inside in slices)" : ""}]
    if {$fault ne ""} {
      incr broken
      fail "$level chain from $input $fault after $length flops"
      continue
    }
    figure "$level chain $input -> $end: $length flops$where"
    if {[regsub {^scan_in} $input scan_out] ne $end} {
      figure "note: $level chain $input ends at $end, a scan output of another bit"
    }
    if {$length > $chain_max_flops} {
      fail "$level chain $input -> $end has $length flops, over $chain_max_flops"
    } elseif {$length > $chain_planned_flops} {
      figure "note: $level chain $input -> $end is over the planned $chain_planned_flops flops"
    }
  }
  dict for {end inputs} $ends {
    if {[llength $inputs] > 1} {
      fail "$level scan output $end ends the chains from [join $inputs {, }]"
    }
  }
  set outputs 0
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      incr outputs
      if {![dict exists $ends [$bterm getName]]} {
        fail "$level scan output [$bterm getName] ends no chain"
      }
    }
  }
  figure "$level: [llength $chains] scan inputs, $outputs scan outputs, longest chain $longest flops, $broken broken"
  figure "$level: $chained of $scan_flops scan flops on a chain"
  if {$chained != $scan_flops} {
    fail "$level has [expr {$scan_flops - $chained}] of its $scan_flops scan flops on no chain"
  }
}

lassign [trace_chains $slice {}] slice_chains slice_flops slice_chained slice_ends
if {![llength $slice_chains]} {
  stop "the slice has no scan input"
}
report_chains rpu_slice $slice $slice_chains $slice_flops $slice_chained $slice_ends
set inner {}
foreach chain $slice_chains {
  lassign $chain input end length
  dict set inner $input [list $length $end]
}
lassign [trace_chains $top $inner] top_chains top_flops top_chained top_ends
if {![llength $top_chains]} {
  stop "the top has no scan input"
}
report_chains rpu_top $top $top_chains $top_flops $top_chained $top_ends

# Figures and verdict
lappend lines ""
foreach message $failures {
  lappend lines "FAIL $message"
}
if {![llength $failures]} {
  lappend lines "PASS utilization, channels and chains within their limits"
}
file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "layout_figures: wrote $output"
if {[llength $failures]} {
  puts "layout_figures: [llength $failures] failures"
  exit 1
}
puts "layout_figures: passed"
