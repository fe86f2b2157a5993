# rpu_top session setup, slow and fast corners

set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(TOP_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

source $::env(FLOW_DIR)/../common/scan_stitch.tcl

# Kit and slice views of both corners
source $platform/liberty_suppressions.tcl
define_corners WC BC
foreach {corner process} {WC SS BC FF} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
  }
}
read_liberty -corner WC $::env(SLICE_LIB)
read_liberty -corner BC $::env(SLICE_FAST_LIB)

# Cells kept out of repair, as in placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Repair hold with the kit's delay cells as well
# The weak cells are kept out of repair for their slew, which also kept out the HB delay cells, so hold repair
# chained BUFx2 cells, about 13 ps each at BC, up to seven on one input port. A delay cell drives only the
# short wire to its register.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent 50
  set_dont_use $delay_cells
}

# Functional constraints and the flow's margin on the slices' outputs
# A slice's timing view has one clock-to-output arc for early and late paths. Flat timing of run T11 read the
# hold of u_slice_7's evt_data[75] into the egress 16.7 ps worse than the top's sign-off on the views did. The
# flow times the slice arcs early at 0.90 in place of the SDC's 0.95, about 20 ps of a 390 ps arc at SS, so
# that hold repair leaves that margin on each path out of a slice. Sign-off reads the SDC alone.
proc read_constraints {{margins 1}} {
  read_sdc $::env(TOP_SDC)
  if {$margins} {
    set slices [get_lib_cells */rpu_slice]
    if {[llength $slices] != 2} {
      error "read_constraints: found [llength $slices] rpu_slice views, expected one a corner"
    }
    set_timing_derate -early -cell_delay 0.90 $slices
  }
}

# Shift mode's checks in a functional session
# The functional SDC holds scan_en at 0, which hides the scan enable tree from slew repair, and drops hold from
# scan_in. Lifted, scan_en is free and scan_in keeps its hold check, as in the shift mode. Neither mode times
# scan_en itself, since both hold it constant, so its paths are false while lifted.
proc lift_scan_case {} {
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
  set_false_path -from [get_ports scan_en]
}

proc restore_scan_case {} {
  unset_path_exceptions -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -hold -from [get_ports {scan_in[*]}]
}

# Load a stage with its constraints, parasitic settings and routing layers
# Clock wires are timed on M5, where the platform's average of 51 ohm/um is far too high.
proc load_stage {odb_name {margins 1}} {
  global build_dir platform dont_use_cells
  read_db $build_dir/$odb_name
  read_constraints $margins
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Worst slacks of both corners, in ps
proc slack_summary {} {
  return [list \
    [format "setup WNS %.1f ps, TNS %.1f ps at WC" [sta::worst_slack -max -corner WC] [sta::total_negative_slack -max -corner WC]] \
    [format "setup WNS %.1f ps, TNS %.1f ps at BC" [sta::worst_slack -max -corner BC] [sta::total_negative_slack -max -corner BC]] \
    [format "hold WNS %.1f ps, TNS %.1f ps at BC" [sta::worst_slack -min -corner BC] [sta::total_negative_slack -min -corner BC]] \
    [format "hold WNS %.1f ps, TNS %.1f ps at WC" [sta::worst_slack -min -corner WC] [sta::total_negative_slack -min -corner WC]]]
}

# Top's own cells, their area and SLVT share, without slices, taps and fill
proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [format "own cells %d, %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}

# Write a stage's summary lines to the log and to its report
proc write_summary {stage lines} {
  global report_dir
  set channel [open $report_dir/$stage.summary.txt w]
  foreach line [concat [list "stage $stage"] $lines] {
    puts "$stage: $line"
    puts $channel $line
  }
  close $channel
}

# Register clock pins below a clock net, through buffers, inverters and clock gates
proc registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Mean rising arrival at pins, late at WC (max) or early at BC (min), in ps
proc mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$sum / max([llength $pins], 1)}]
}

# Slice insertion delay from its timing view, in ps
# The abstract gives the latency from the slice's clock pin to its registers as the clock tree path of the pin.
proc slice_insertion {lib_file side} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.e\]+)\"\\)"
  if {![regexp $pattern $text -> value]} {
    error "no ${side}_clock_tree_path in $lib_file"
  }
  return $value
}

# Slice registers against the spine registers of each column, and the AXI registers against the register block
# Slice registers are taken as the clock pin's arrival plus the slice's insertion delay.
proc clock_table {} {
  set block [ord::get_db_block]
  set insertion(max) [slice_insertion $::env(SLICE_LIB) max]
  set insertion(min) [slice_insertion $::env(SLICE_FAST_LIB) min]
  set lines [list [format "slice insertion delay %.1f ps at WC, %.1f ps at BC, from the abstract" \
    $insertion(max) $insertion(min)]]
  set spine_pins {}
  for {set column 0} {$column < 4} {incr column} {
    set pins [registers_below [$block findNet spine_clock_$column]]
    set spine_pins [concat $spine_pins $pins]
    foreach {side corner} {max WC min BC} {
      set spine [mean_arrival $pins $side]
      set slice_pins [get_pins [list u_slice_$column/clk u_slice_[expr {$column + 4}]/clk]]
      set pin_arrivals [lmap pin $slice_pins {get_property $pin arrival_${side}_rise}]
      set slice [expr {[mean_arrival $slice_pins $side] + $insertion($side)}]
      lappend lines [format "column %d at %s: slice clock pins %s ps, slice registers %.1f ps, %d spine registers %.1f ps, difference %.1f ps" \
        $column $corner [join [lmap time $pin_arrivals {format %.1f $time}] " and "] $slice [llength $pins] $spine [expr {$spine - $slice}]]
    }
  }
  set axi_pins [registers_below [$block findNet axi_clock_root]]
  set block_pins [lsearch -all -inline -glob [lmap pin $spine_pins {get_full_name $pin}] u_regs.*]
  foreach {side corner} {max WC min BC} {
    set axi [mean_arrival $axi_pins $side]
    set core [mean_arrival [get_pins $block_pins] $side]
    lappend lines [format "register block at %s: %d axi_clk registers %.1f ps, %d core_clk registers %.1f ps, difference %.1f ps" \
      $corner [llength $axi_pins] $axi [llength $block_pins] $core [expr {$axi - $core}]]
  }
  foreach clock {core_clk axi_clk} {
    lappend lines [format "%s insertion delay %.1f ps at WC, %.1f ps at BC" $clock \
      [mean_clock_arrival $clock WC] [mean_clock_arrival $clock BC]]
  }
  return $lines
}

# Register clock pins of the top by clock port, and the registers at each interface's ports
proc register_clock_pins {} {
  set pins {}
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      if {![dict exists $ports $net]} {
        dict set ports $net [scan_clock_port $net]
      }
      dict lappend pins [dict get $ports $net] [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc port_registers {pattern} {
  set block [ord::get_db_block]
  set registers {}
  foreach port [get_ports -quiet $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
          dict set registers [get_full_name $cell] 1
        }
      }
      continue
    }
    # Output registers, through buffers and inverters
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        dict set registers [$driver getName] 1
        break
      }
      if {![regexp {^(BUF|HB|INV)} $master]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return [dict keys $registers]
}

# Clock arrival of each interface's port registers against the mean of their clock's registers, late at WC and
# early at BC
proc port_register_table {} {
  set all [register_clock_pins]
  set lines {}
  foreach {pattern port} {ord_* clk bq_* clk evt_* clk rst_n clk copy_id* clk axi_* axi_aclk} {
    set registers [port_registers $pattern]
    if {![llength $registers]} continue
    set pins [lmap register $registers {get_pins $register/CLK}]
    foreach {side corner} {max WC min BC} {
      set mean [mean_arrival [dict get $all $port] $side]
      set offsets [lmap pin $pins {expr {[get_property $pin arrival_${side}_rise] - $mean}}]
      lappend lines [format "port registers %s: %d at %s, %.1f to %.1f ps from the mean of %s's registers" \
        $pattern [llength $pins] $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $port]
    }
  }
  return $lines
}

# Hold endpoints under a margin at both corners, by the kind of their start and end
proc hold_need_table {margin} {
  set block [ord::get_db_block]
  set lines {}
  foreach corner {BC WC} {
    set classes {}
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin]
    foreach path_end $ends {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set key "[pin_kind $start $block] to [pin_kind $end $block]"
      if {$key eq "register to scan input"} {
        set launch [[[sta::sta_to_db_inst [get_cells -of_objects $start]] findITerm CLK] getNet]
        set capture [[[sta::sta_to_db_inst [get_cells -of_objects $end]] findITerm CLK] getNet]
        set key "scan link [expr {$launch eq $capture ? {on one leaf} : {across leaves}}]"
      }
      dict lappend classes $key [expr {$margin - [get_property $path_end slack]}]
    }
    lappend lines [format "hold endpoints under %.0f ps at %s: %d" $margin $corner [llength $ends]]
    foreach {key needs} [lsort -stride 2 -index 0 $classes] {
      lappend lines [format "  %s: %d endpoints, %.0f ps short in all, %.1f ps at worst" $key [llength $needs] \
        [tcl::mathop::+ {*}$needs] [tcl::mathfunc::max {*}$needs]]
    }
  }
  return $lines
}

proc pin_kind {pin block} {
  if {[get_property $pin is_port]} {
    return [expr {[get_property $pin direction] eq "input" ? "input port" : "output port"}]
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "rpu_slice"} {
    return slice
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return "scan input"
  }
  return register
}

# Hold cells added since a list of instance names, by what they sit between, traced through buffers
proc hold_cell_table {names_before} {
  set block [ord::get_db_block]
  set before {}
  foreach name $names_before {
    dict set before $name 1
  }
  set classes {}
  set total 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} continue
    incr total
    set sinks {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        } else {
          lappend sinks [expr {[$load isBlock] ? "slice" : [[$iterm getMTerm] getName] eq "SI" ? "scan" : "data"}]
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend sinks port
      }
    }
    set net [[$inst findITerm A] getNet]
    set source data
    while {1} {
      if {[llength [$net getBTerms]]} {
        set source port
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      if {[$driver isBlock]} {
        set source slice
        break
      }
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$source eq "port" || "port" in $sinks} {
      set class "port paths"
    } elseif {$source eq "slice" || "slice" in $sinks} {
      set class "slice pin paths"
    } elseif {[lsort -unique $sinks] eq "scan"} {
      set class "scan links"
    } else {
      set class "register paths"
    }
    dict incr classes $class
  }
  set parts [lmap {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {format "%d on %s" $count $class}]
  return [format "hold cells %d: %s" $total [join $parts ", "]]
}

# Slew at WC of the loads of every net that crosses a slice row, against the library's 320 ps limit or another
# Nothing can stand over a slice, so such a net's driver takes its whole span. A net crosses a row when it has
# pins on both sides of it. Gives the summary line and the count of loads over the limit, listed in a report.
proc crossing_slew_check {report_file {slew_limit 320.0}} {
  set block [ord::get_db_block]
  set slice_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set slice_rows [list [$box yMin] [$box yMax]] 1
    }
  }
  set margin [expr {[$block getDbUnitsPerMicron] * 1}]
  set crossing_nets 0
  set slow_loads {}
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend ys $y
      }
    }
    if {[llength $ys] < 2} continue
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set crosses 0
    foreach row [dict keys $slice_rows] {
      if {$low < [lindex $row 0] + $margin && $high > [lindex $row 1] - $margin} {
        set crosses 1
      }
    }
    if {!$crosses} continue
    incr crossing_nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} continue
      set pin_slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $pin_slew)}]
      if {$pin_slew > $slew_limit} {
        lappend slow_loads [format "%s/%s %.1f ps on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          $pin_slew [$net getName]]
      }
    }
  }
  set channel [open $report_file w]
  puts $channel [join $slow_loads \n]
  close $channel
  set line [format "nets across a slice row %d, worst load slew %.1f ps at WC, %d loads over %.0f ps" \
    $crossing_nets $worst [llength $slow_loads] $slew_limit]
  return [list $line [llength $slow_loads]]
}
