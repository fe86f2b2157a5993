# SLVT share of each level

# Limit of the specification, in percent of the cells of each level
set slvt_limit_pct 28.0

# Cells that are left out of the count: taps, fill, decap, end caps and antenna diodes, which have no
# function. Macros and the slice instances of the top are no standard cells.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# Databases
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set levels [list \
  rpu_slice [setting SLVT_SLICE_ODB build/slice/6_final.odb] \
  rpu_top [setting SLVT_TOP_ODB build/top/6_final.odb]]
set output [setting SLVT_OUT build/checks/slvt_share.txt]

proc stop {message} {
  puts "slvt_share: FAIL cannot run: $message"
  exit 1
}

set lines {}
lappend lines "SLVT share of the standard cells of each level, against at most $slvt_limit_pct%"
lappend lines "Counted: every standard cell with a function (logic, flops, clock gates, buffers, tie cells)."
lappend lines "Left out: taps, fill, decap, end caps, antenna diodes, macros and the top's slice instances."
foreach {level path} $levels {
  lappend lines "$level: $path"
}
lappend lines ""
lappend lines [format "%-10s %8s %8s %8s %8s %8s %11s %10s  %s" level cells SLVT LVT RVT share left_out share_all result]
set failures {}
foreach {level path} $levels {
  puts "slvt_share: reading $path"
  if {![file exists $path]} {
    stop "no database at $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    stop "$path cannot be read: $message"
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    stop "$path holds [$block getName], not $level"
  }

  # Count by flavour, from the master's name suffix
  set counts [dict create SL 0 L 0 R 0]
  set left_out [dict create SL 0 L 0 R 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      stop "cell [$inst getName] has master $name, whose threshold flavour is unknown"
    }
    if {[$master getType] in $physical_types} {
      dict incr left_out $flavour
    } else {
      dict incr counts $flavour
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set physical [tcl::mathop::+ {*}[dict values $left_out]]
  if {$cells == 0} {
    stop "$level has no standard cells"
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set share_all [expr {100.0 * ([dict get $counts SL] + [dict get $left_out SL]) / ($cells + $physical)}]
  set result [expr {$share > $slvt_limit_pct ? "FAIL" : "pass"}]
  puts [format "slvt_share: %s %.2f%% SLVT (%d of %d cells; %d taps, fill and decap left out, %.2f%% with them)" \
    $level $share [dict get $counts SL] $cells $physical $share_all]
  lappend lines [format "%-10s %8d %8d %8d %8d %7.2f%% %11d %9.2f%%  %s" $level $cells [dict get $counts SL] \
    [dict get $counts L] [dict get $counts R] $share $physical $share_all $result]
  if {$result eq "FAIL"} {
    set message [format "%s SLVT share %.2f%% (%d of %d cells), over %.1f%%" $level $share [dict get $counts SL] \
      $cells $slvt_limit_pct]
    puts "slvt_share: FAIL $message"
    lappend failures $message
  }
  odb::dbDatabase_destroy $db
}

# Table and verdict
lappend lines ""
foreach message $failures {
  lappend lines "FAIL $message"
}
if {![llength $failures]} {
  lappend lines "PASS every level within $slvt_limit_pct% SLVT"
}
file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "slvt_share: wrote $output"
if {[llength $failures]} {
  exit 1
}
puts "slvt_share: passed"
