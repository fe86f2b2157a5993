# Scan chain list and flop order

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc stop {message} {
  puts "scan_order: FAIL $message"
  exit 1
}

set odb_path [setting SCAN_ODB]
set report_path [setting SCAN_CHAINS]
set chains_out [setting SCAN_OUT_CHAINS]
set order_out [setting SCAN_OUT_ORDER]
foreach {name value} [list SCAN_ODB $odb_path SCAN_CHAINS $report_path SCAN_OUT_CHAINS $chains_out SCAN_OUT_ORDER $order_out] {
  if {$value eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $odb_path $report_path] {
  if {![file isfile $path]} {
    stop "missing input $path"
  }
}

# Database and the flow's chain report
puts "scan_order: reading $odb_path"
if {[catch {read_db $odb_path} message]} {
  stop "$odb_path cannot be read: $message"
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow common scan_stitch.tcl]

proc read_table {path columns} {
  set channel [open $path]
  set header [split [gets $channel] \t]
  if {[lrange $header 0 [expr {[llength $columns] - 1}]] ne $columns} {
    close $channel
    stop "$path does not start with the columns $columns"
  }
  set rows {}
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    lappend rows [split $line \t]
  }
  close $channel
  return $rows
}
set report {}
foreach row [read_table $report_path {chain domain flops first last inverted wire_um}] {
  dict set report [lindex $row 0] $row
}
puts "scan_order: [dict size $report] chains in $report_path"

# Chains of a hardened block, for chains of this level that pass through one
set block_chains {}
set block_order {}
if {[setting SCAN_BLOCK_CHAINS] ne ""} {
  foreach path [list [setting SCAN_BLOCK_CHAINS] [setting SCAN_BLOCK_ORDER]] {
    if {![file isfile $path]} {
      stop "missing input $path"
    }
  }
  foreach row [read_table [setting SCAN_BLOCK_CHAINS] {chain domain flops scan_in scan_out first last inverted}] {
    dict set block_chains [lindex $row 0] $row
  }
  foreach row [read_table [setting SCAN_BLOCK_ORDER] {chain position flop}] {
    dict lappend block_order [lindex $row 0] [lindex $row 2]
  }
}

# Follow a net through buffers and inverters to the input pins that it feeds
proc buffered_loads {net} {
  set loads {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output [expr {$inverted ^ [string match INV* [$master getName]]}]
        }
      } else {
        lappend loads $iterm $inverted
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm $inverted
      }
    }
  }
  return $loads
}

# Trace a chain that runs through a hardened block from its scan_in to its scan_out port
proc block_trace {block index} {
  set loads [buffered_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
  if {[llength $loads] != 2} {
    error "scan_in\[$index\] reaches [expr {[llength $loads] / 2}] loads, not one block pin"
  }
  lassign $loads iterm inverted
  if {[catch {$iterm getInst} inst] || ![[$inst getMaster] isBlock]} {
    error "scan_in\[$index\] reaches no block"
  }
  set pin [[$iterm getMTerm] getName]
  if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> inner]} {
    error "scan_in\[$index\] reaches [$inst getName]/$pin, not a scan input"
  }
  set output [$inst findITerm "scan_out\[$inner\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "[$inst getName]/scan_out\[$inner\] is open"
  }
  set loads [buffered_loads [$output getNet]]
  if {[llength $loads] != 2 || [[lindex $loads 0] getName] ne "scan_out\[$index\]"} {
    error "[$inst getName]/scan_out\[$inner\] does not reach scan_out\[$index\] alone"
  }
  return [list [$inst getName] $inner [expr {$inverted + [lindex $loads 1]}]]
}

# Trace every chain from its ports
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend indices $index
  }
}
set indices [lsort -integer $indices]
if {[llength $indices] == 0} {
  stop "$odb_path has no scan_in port"
}

set failures 0
set chain_rows {}
set order_rows {}
set total 0
foreach index $indices {
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"
  if {[dict exists $report $index]} {
    if {[catch {scan_trace $block $index} result]} {
      puts "scan_order: FAIL $result"
      incr failures
      continue
    }
    lassign $result flops inverters
    set names [lmap inst $flops {$inst getName}]
    lassign [dict get $report $index] - domain count first last inverted
    set traced_inverted [expr {([llength $names] + $inverters) % 2}]
    if {[llength $names] != $count || [lindex $names 0] ne $first || [lindex $names end] ne $last
        || $traced_inverted != $inverted} {
      puts "scan_order: FAIL chain $index traces to [llength $names] flops from [lindex $names 0] to\
        [lindex $names end], inverted $traced_inverted, and the chain report gives $count from $first to $last,\
        inverted $inverted"
      incr failures
      continue
    }
    set names [lmap name $names {string map {\\ {}} $name}]
  } else {
    if {[dict size $block_chains] == 0} {
      puts "scan_order: FAIL chain $index is not in the chain report, and no block chains are given"
      incr failures
      continue
    }
    if {[catch {block_trace $block $index} result]} {
      puts "scan_order: FAIL chain $index: $result"
      incr failures
      continue
    }
    lassign $result inst inner inverters
    if {![dict exists $block_chains $inner] || ![dict exists $block_order $inner]} {
      puts "scan_order: FAIL chain $index enters $inst at scan_in\[$inner\], which the block's chain list lacks"
      incr failures
      continue
    }
    lassign [dict get $block_chains $inner] - domain count - - - - block_inverted
    set names [lmap name [dict get $block_order $inner] {string cat [string map {\\ {}} $inst] / $name}]
    if {[llength $names] != $count} {
      puts "scan_order: FAIL chain $index: the block's order of chain $inner holds [llength $names] flops, its list $count"
      incr failures
      continue
    }
    set inverted [expr {($block_inverted + $inverters) % 2}]
  }
  lappend chain_rows [list $index $domain [llength $names] $in_port $out_port [lindex $names 0] [lindex $names end] $inverted]
  set position 0
  foreach name $names {
    lappend order_rows [list $index $position $name]
    incr position
  }
  incr total [llength $names]
}

# Every chain of the report must be on the database
foreach index [dict keys $report] {
  if {$index ni $indices} {
    puts "scan_order: FAIL chain $index of the chain report has no scan_in port"
    incr failures
  }
}
if {$failures} {
  stop "$failures chains do not match"
}

# Write the chain list and the order
set channel [open $chains_out w]
puts $channel [join {chain domain flops scan_in scan_out first last inverted} \t]
foreach row $chain_rows {
  puts $channel [join $row \t]
}
close $channel
set channel [open $order_out w]
puts $channel [join {chain position flop} \t]
foreach row $order_rows {
  puts $channel [join $row \t]
}
close $channel
puts "scan_order: [llength $chain_rows] chains, $total flops, written to $chains_out and $order_out"
