# rpu_slice stage checks: constraints, macros and supplies

source $::env(FLOW_DIR)/load.tcl
set mode $::env(CHECK_MODE)
set failures {}

# Record every pattern in the SDC that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::original_COMMAND {*}$args]
    if {[lsearch -exact $args -of_objects] < 0 && [lsearch -exact $args -filter] < 0} {
      foreach pattern [lindex $args end] {
        if {[llength [::original_COMMAND -quiet $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return $found
  }]
}
puts "reading $::env(SDC_FILE) on $::env(REPORT_STAGE)"
load_stage $::env(REPORT_STAGE).odb
foreach entry $unmatched {
  lappend failures "constraint matches nothing: $entry"
}

# OpenSTA passes no clock edge through a gate whose test enable is held at 1, so in shift mode every register
# behind a gate would look unclocked. Hold the scan flops' own enables instead, which leaves the gates open.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend scan_enables [get_pins [$inst getName]/SE]
    }
  }
  set_case_analysis 1 $scan_enables
}

# Every endpoint constrained. In shift mode scan_en holds every scan flop on SI, so their D pins have no check,
# and it holds the gates' test enables, which the line above left free.
set listing $report_dir/unconstrained_$mode.txt
check_setup -verbose -unconstrained_endpoints > $listing
set held_pins [dict create]
if {$mode eq "shift"} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[string match SDF* $master_name]} {
      dict set held_pins "$inst_name/D" 1
    } elseif {[string match ICG* $master_name]} {
      dict set held_pins "$inst_name/SE" 1
    }
  }
}
set unconstrained 0
set file [open $listing]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name] || [dict exists $held_pins [string map {\\ {}} $name]]} continue
  if {$unconstrained < 20} {
    puts "  unconstrained endpoint $name"
  }
  incr unconstrained
}
close $file
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints in $mode mode"
}
if {![check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock]} {
  lappend failures "check_setup found clock problems in $mode mode"
}

# Macros placed, fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 11} {
  lappend failures "[llength $macros] macros, not 11"
}

# Every supply pin on a net of its kind, and the grid whole once the cells are legal
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend failures "$net_name has no block pins"
  }
}
if {$mode eq "func"} {
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
      $blockage setSoft
    }
  }
  detailed_placement
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      lappend failures "$net_name grid: $message"
    }
  }

  # Keep the legal copy for the floorplan check
  write_db $build_dir/3_1_legalized.odb
}

# Verdict
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] stage checks failed in $mode mode"
}
puts "stage checks passed in $mode mode"
