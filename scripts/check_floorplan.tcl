# rpu_slice floorplan and scan check

# Targets of the specification
set target_routed_utilization_pct 53.0
set target_pin_layer M5
set target_pin_edge top
set target_top_layer M6
set target_chain_length 450
set target_macro_count 11
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_R

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "  FAIL $message"
}

# Flow settings
set settings $::env(FLOW_DIR)/settings.tcl
puts "reading flow settings $settings"
source $settings

# Design, from a database or from a DEF with the kit's LEF
set design $::env(CHECK_DESIGN)
puts "reading $design"
if {![file exists $design]} {
  error "no design at $design"
}
if {[file extension $design] eq ".def"} {
  set platform_dir $::env(PLATFORM_DIR)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc routing_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set top_level [routing_level $target_top_layer]

# Settings against the targets
puts "checking flow settings"
if {$routed_utilization_pct != $target_routed_utilization_pct} {
  fail "routed utilization setting $routed_utilization_pct% is not the target $target_routed_utilization_pct%"
}
if {$placed_utilization_max_pct >= $target_routed_utilization_pct} {
  fail "placement may reach $placed_utilization_max_pct%, leaving nothing for tree, repair and hold buffers"
}
if {$pin_layer ne $target_pin_layer || $pin_edge ne $target_pin_edge} {
  fail "pins set on $pin_layer at the $pin_edge edge, not $target_pin_layer at the $target_pin_edge edge"
}
if {[routing_level $max_routing_layer] > $top_level || [routing_level $top_supply_layer] != $top_level} {
  fail "routing up to $max_routing_layer and grid up to $top_supply_layer, not $target_top_layer"
}
if {$max_chain_length > $target_chain_length} {
  fail "chain length setting $max_chain_length exceeds $target_chain_length"
}

# Outline
puts "checking outline and utilization"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {abs($die_width - $slice_width) > 0.001 || abs($die_height - $slice_height) > 0.001} {
  fail "outline $die_width x $die_height um, not the planned $slice_width x $slice_height um"
}

# Utilization of cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$utilization > $placed_utilization_max_pct} {
  fail [format "placed utilization %.1f%% exceeds %.1f%%, which leaves room to reach %.1f%% routed" \
    $utilization $placed_utilization_max_pct $target_routed_utilization_pct]
}

# Macros: count, halos, orientation, pins facing room, and room for hold buffers
puts "checking [llength $macros] macros"
if {[llength $macros] != $target_macro_count} {
  fail "[llength $macros] macros, not $target_macro_count"
}
set buffer_master [[ord::get_db] findMaster $hold_buffer_master]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set band [expr {round(($macro_halo_x + $hold_band_width) * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  set box [$macro getBBox]

  # Halo kept clear
  set halo_x1 [expr {[$box xMin] - $halo_x}]
  set halo_x2 [expr {[$box xMax] + $halo_x}]
  set halo_y1 [expr {[$box yMin] - $halo_y}]
  set halo_y2 [expr {[$box yMax] + $halo_y}]
  set in_halo 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $halo_x2 && $halo_x1 < [$cell xMax] && [$cell yMin] < $halo_y2 && $halo_y1 < [$cell yMax]} {
      incr in_halo
    }
  }
  if {$in_halo > 0} {
    fail "$name has $in_halo cells inside its halo"
  }

  # The unflipped macro has every pin on its left edge, on a horizontal layer, so it must not be turned
  if {$orient ni {R0 MX MY R180}} {
    fail "$name is turned ($orient), so its pins lie on a horizontal edge"
    continue
  }
  if {$orient in {R0 MX}} {
    set pin_side [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set pin_side [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]
  }
  lassign $pin_side band_x1 band_y1 band_x2 band_y2
  if {$band_x1 < [$core xMin] || $band_x2 > [$core xMax]} {
    fail "$name faces its pins to the core edge ($orient)"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {$band_x1 < [$other_box xMax] && [$other_box xMin] < $band_x2 && $band_y1 < [$other_box yMax] && [$other_box yMin] < $band_y2} {
      fail "$name faces its pins to [$other getName]"
    }
  }

  # Room for hold buffers beside the pins
  set band_used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    set overlap_x [expr {min([$cell xMax], $band_x2) - max([$cell xMin], $band_x1)}]
    set overlap_y [expr {min([$cell yMax], $band_y2) - max([$cell yMin], $band_y1)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set band_used [expr {$band_used + [microns $overlap_x] * [microns $overlap_y]}]
    }
  }
  set inputs 0
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr inputs
    }
  }
  set band_area [expr {[microns [expr {$band_x2 - $band_x1}]] * [microns [expr {$band_y2 - $band_y1}]]}]
  set free [expr {$band_area - $band_used}]
  set needed [expr {$hold_buffers_per_input * $inputs * $buffer_area}]
  puts [format "  %-28s %-4s inputs %3d, free beside its pins %.1f um2 of %.1f needed" $name $orient $inputs $free $needed]
  if {$free < $needed} {
    fail [format "%s leaves %.1f um2 beside its pins, %.1f needed for hold buffers" $name $free $needed]
  }
}

# Pins: signals on the spine edge and pin layer, supplies only on the grid's top layer
puts "checking pins"
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        if {$layer ne $top_supply_layer} {
          fail "supply pin $name on $layer"
        }
        continue
      }
      incr signal_pins
      if {$layer ne $target_pin_layer} {
        fail "pin $name on $layer, not $target_pin_layer"
      }
      if {[$box yMax] != [$die yMax]} {
        fail "pin $name is not on the $target_pin_edge edge"
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
  }
}
puts "  $signal_pins signal pins"

# Routing layers: nothing above the top layer
puts "checking layers"
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if {[routing_level $layer] > $top_level} {
        fail "supply wire of [$net getName] on $layer"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [routing_level [[$shape getTechLayer] getName]] > $top_level} {
        fail "net [$net getName] routed above $target_top_layer"
        break
      }
    }
  }
}

# Scan: every flop a scan flop; chains, once stitched, within the length limit
puts "checking scan"
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    fail "[$inst getName] is a plain flop ($master_name)"
  } elseif {[string match SDF* $master_name]} {
    lappend scan_flops $inst
  }
}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} {
    lappend scan_inputs $bterm
  }
}
puts "  [llength $scan_flops] scan flops, [llength $scan_inputs] scan inputs in use"
if {[llength $scan_inputs] > 0} {
  # Follow each chain from its scan input, through buffers and inverters, to a scan output
  proc next_in_chain {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found {*}[next_in_chain [$out getNet]]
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
  set chained 0
  foreach bterm $scan_inputs {
    set length 0
    set net [$bterm getNet]
    set end ""
    while {1} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        fail "chain from [$bterm getName] branches or stops after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      incr length
      if {$length > [llength $scan_flops]} {
        fail "chain from [$bterm getName] loops"
        break
      }
      set net [[$object findITerm QN] getNet]
    }
    puts "  chain [$bterm getName] -> $end: $length flops"
    incr chained $length
    if {$length > $target_chain_length} {
      fail "chain from [$bterm getName] has $length flops, over $target_chain_length"
    }
  }
  if {$chained != [llength $scan_flops]} {
    fail "$chained of [llength $scan_flops] scan flops are on a chain"
  }
} else {
  puts "  chains not stitched yet; their lengths are not judged"
}

# Verdict
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
