# Scan chain stitching

# Find the clock port behind a clock net, through clock gates, buffers and inverters
proc scan_clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Centre of an instance or a port, in database units
proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut flops into groups of equal size, halving each group across its longer side
proc scan_split {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $flops]) * $first_count / $count)}]
  return [concat \
    [scan_split [lrange $sorted 0 $cut-1] $first_count] \
    [scan_split [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Order flops by nearest neighbour, from the one nearest to a start point. A step onto another clock net costs
# a penalty in database units, because a link between two gated branches keeps both branches' derates and needs
# a hold buffer, where a link on one leaf net has about 15 ps of hold slack.
proc scan_order {flops x y {clock_penalty 0}} {
  set order {}
  set clock ""
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$clock ne "" && [lindex $flop 3] ne $clock} {
        set distance [expr {$distance + $clock_penalty}]
      }
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign $flop inst x y clock
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Follow a chain from its scan input port to its scan output port through buffers and inverters.
# Returns the flops in order and the number of inverters between them.
proc scan_trace {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  set inverters 0
  while {1} {
    set next {}
    set port {}
    set pending [list $net 0]
    while {[llength $pending]} {
      set pending [lassign $pending branch inverted]
      if {$branch eq $out_net} {
        lappend port $inverted
      }
      foreach iterm [$branch getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst $inverted
        } elseif {[regexp {^(BUF|HB|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
        }
      }
    }
    if {[llength $next] == 2 && [llength $port] == 0} {
      lassign $next inst inverted
      incr inverters $inverted
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "chain $index breaks at [$inst getName], whose QN is open"
      }
    } elseif {[llength $next] == 0 && [llength $port] == 1 && [llength $flops] > 0} {
      return [list $flops [expr {$inverters + $port}]]
    } else {
      error "chain $index forks or breaks after [llength $flops] flops, at net [$net getName]"
    }
  }
}

# Stitch the scan flops into chains on the scan ports whose inputs nothing reads yet.
# Each chain keeps to one clock domain. The chains are shared among the domains by flop count.
proc stitch_scan_chains {block chain_count max_length {clock_penalty_um 20}} {
  set dbu [$block getDbUnitsPerMicron]
  set clock_penalty [expr {round($clock_penalty_um * $dbu)}]

  # Chain ports: the unread scan inputs
  set chain_ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [llength [[$bterm getNet] getITerms]] == 0} {
      if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
        error "scan_in\[$index\] has no scan_out\[$index\]"
      }
      lappend chain_ports $index
    }
  }
  if {[llength $chain_ports] != $chain_count} {
    error "[llength $chain_ports] unread scan inputs, $chain_count chains expected"
  }

  # Scan flops by clock domain
  set clock_ports {}
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_ports $clock_net]} {
      dict set clock_ports $clock_net [scan_clock_port $clock_net]
    }
    dict lappend domains [dict get $clock_ports $clock_net] [list $inst {*}[scan_centre $inst] [$clock_net getName]]
  }

  # Chains for each domain: enough for the length limit, then one at a time to the domain with the longest chains
  set chains {}
  dict for {domain flops} $domains {
    dict set chains $domain [expr {([llength $flops] + $max_length - 1) / $max_length}]
  }
  while {[tcl::mathop::+ {*}[dict values $chains]] < $chain_count} {
    set longest ""
    set longest_length 0
    dict for {domain count} $chains {
      set length [expr {double([llength [dict get $domains $domain]]) / $count}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr chains $longest
  }
  if {[tcl::mathop::+ {*}[dict values $chains]] > $chain_count} {
    error "the domains need [tcl::mathop::+ {*}[dict values $chains]] chains of at most $max_length flops"
  }
  dict for {domain count} $chains {
    puts [format "domain %s: %d scan flops in %d chains" $domain [llength [dict get $domains $domain]] $count]
  }

  # Compact groups, one for each chain
  set groups {}
  dict for {domain count} $chains {
    foreach group [scan_split [dict get $domains $domain] $count] {
      set x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / [llength $group]}]
      lappend groups [list $x $domain $group]
    }
  }

  # Give the groups to the ports from west to east
  set ports_by_x [lsort -integer -index 1 [lmap index $chain_ports {
    list $index [lindex [scan_centre [$block findBTerm "scan_in\[$index\]"]] 0]
  }]]
  set groups [lsort -integer -index 0 $groups]
  set chain_domains {}
  foreach port $ports_by_x group $groups {
    lassign $port index
    lassign $group x domain flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    dict set chain_domains $index $domain

    # Order from the scan input, and run it backwards when that brings both ends nearer their ports
    lassign [scan_centre $scan_in] in_x in_y
    lassign [scan_centre $scan_out] out_x out_y
    set order [scan_order $flops $in_x $in_y $clock_penalty]
    lassign [lindex $order 0] inst first_x first_y
    lassign [lindex $order end] inst last_x last_y
    set forward [expr {abs($first_x - $in_x) + abs($first_y - $in_y) + abs($last_x - $out_x) + abs($last_y - $out_y)}]
    set backward [expr {abs($last_x - $in_x) + abs($last_y - $in_y) + abs($first_x - $out_x) + abs($first_y - $out_y)}]
    if {$backward < $forward} {
      set order [lreverse $order]
    }

    # Scan input to the first SI, each QN to the next SI, the last QN to the scan output
    set previous [$scan_in getNet]
    foreach flop $order {
      set inst [lindex $flop 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Free the scan output from its tie cell, which still holds other constant pins
    set tie [$scan_out getNet]
    $scan_out disconnect
    if {$tie ne "NULL" && [$tie getName] eq [$scan_out getName]} {
      set name tie_low
      for {set suffix 1} {[$block findNet $name] ne "NULL"} {incr suffix} {
        set name tie_low_$suffix
      }
      $tie rename $name
    }
    $scan_out connect $previous
  }
  return $chain_domains
}

# Check every chain from its ports and write its report. Every scan flop must be on exactly one chain.
# The report is tab separated, one line a chain: chain, domain, flops, first and last flop,
# inverted (1 when scan_out carries the complement of scan_in), and wire length in um.
proc report_scan_chains {block chain_domains max_length report_file} {
  set dbu [$block getDbUnitsPerMicron]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  set seen {}
  set longest 0
  set total_wire 0.0
  set report [open $report_file w]
  puts $report [join {chain domain flops first last inverted wire_um} \t]
  foreach index [lsort -integer [dict keys $chain_domains]] {
    lassign [scan_trace $block $index] flops inverters
    set points [list [scan_centre [$block findBTerm "scan_in\[$index\]"]]]
    foreach inst $flops {
      if {[dict exists $seen $inst]} {
        error "[$inst getName] is on chains [dict get $seen $inst] and $index"
      }
      dict set seen $inst $index
      lappend points [scan_centre $inst]
    }
    lappend points [scan_centre [$block findBTerm "scan_out\[$index\]"]]
    set wire 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      incr wire [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [llength $flops]
    set inverted [expr {($count + $inverters) % 2}]
    set wire_um [expr {double($wire) / $dbu}]
    puts $report [join [list $index [dict get $chain_domains $index] $count [[lindex $flops 0] getName] \
      [[lindex $flops end] getName] $inverted [format %.1f $wire_um]] \t]
    set longest [expr {max($longest, $count)}]
    set total_wire [expr {$total_wire + $wire_um}]
    if {$count > $max_length} {
      error "chain $index has $count flops, more than $max_length"
    }
  }
  close $report

  if {[dict size $seen] != $scan_flops} {
    error "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are on no chain"
  }
  puts [format "%d chains, %d scan flops, longest chain %d, wire %.0f um in all" \
    [dict size $chain_domains] $scan_flops $longest $total_wire]
}

# Check that scan_en reaches, through buffers alone, every scan enable pin of flops, clock gates and blocks,
# and nothing else
proc check_scan_enable {block} {
  set expected 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(SDFH|ICG)} [$master getName]] || ([$master isBlock] && [$inst findITerm scan_en] ne "NULL")} {
      incr expected
    }
  }

  set reached 0
  set buffers 0
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
        incr buffers
      } elseif {([regexp {^(SDFH|ICG)} $master] && $pin eq "SE") || $pin eq "scan_en"} {
        incr reached
      } else {
        error "scan_en reaches [$inst getName]/$pin ($master)"
      }
    }
  }
  if {$reached != $expected} {
    error "scan_en reaches $reached scan enable pins, $expected expected"
  }
  puts "scan_en reaches all $reached scan enable pins through $buffers buffers"
}
