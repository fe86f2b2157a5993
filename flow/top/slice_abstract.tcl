# rpu_slice abstract for the top

# One corner per session, because a session with several corners loaded writes the slow
# clock-to-output into every view.
set corner $::env(ABSTRACT_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir
set_thread_count 4

# Libraries of this corner
source $platform/liberty_suppressions.tcl
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
}
foreach lib $::env(SLICE_MACRO_LIBS) {
  read_liberty $lib
}

# The flow numbers its databases by stage, and the tree is built in stage 4
if {![regexp {^([0-9])_} [file tail $::env(SLICE_ODB)] -> stage]} {
  error "abstract: [file tail $::env(SLICE_ODB)] does not start with its stage number"
}

# Slice database and its functional constraints, with the clock propagated once the tree is built
# The slice's SDC sets no driving cell on clk. A driving cell there would be counted into
# every arc of the view.
read_db $::env(SLICE_ODB)
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire parasitics: extracted when the routed slice has them, else from placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
  puts "abstract: parasitics from $::env(SLICE_SPEF)"
} elseif {$unplaced == 0} {
  estimate_parasitics -placement
} else {
  puts "abstract: $unplaced cells are not placed, so the view leaves out wire parasitics"
}

# Check the outline before writing
# The top routes only on M7 over a slice, so no shape of the slice may lie above M6, and every
# signal pin must touch the pin edge, the top edge of the unrotated slice.
set height [[$block getDieArea] yMax]
set faults 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set on_edge 0
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        puts "abstract: pin [$term getName] has a shape on [[$box getTechLayer] getName]"
        incr faults
      }
      if {[$box yMax] == $height} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    puts "abstract: pin [$term getName] does not reach the pin edge"
    incr faults
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} {
        puts "abstract: net [$net getName] has a wire on [[$box getTechLayer] getName]"
        incr faults
      }
    }
  }
}
if {$faults} {
  error "abstract: $faults faults in the slice outline"
}

# Timing view of this corner
set_clock_latency -source 0 [all_clocks]
set lib_file $out_dir/rpu_slice_$corner.lib
write_timing_model -library_name rpu_slice_$corner -cell_name rpu_slice $lib_file

# Zero the clock tree path of a slice that has no tree yet
# write_timing_model gives the unbuffered clock network's delay, over a nanosecond, as the slice's
# insertion delay, and the top would then shift every slice arc by it. Until both trees are built
# the top times with ideal clocks, so the slice's registers get the same ideal latency as its own.
if {$stage < 4} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\(")[-0-9.]+("\);\s*.\s*cell_fall\(scalar\) .\s*values\(")[-0-9.]+}
  set count [regsub -all $pattern $text {\10.0\20.0} text]
  if {$count != 2} {
    error "abstract: found $count clock tree paths in $lib_file, expected 2"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: stage $stage has no clock tree, so the clock tree path is written as 0"
}
puts "abstract: wrote $lib_file"

# Rectangles of one box less a list of holes, in horizontal bands
proc cut_holes {outer holes} {
  lassign $outer left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend edges [expr {max($bottom, min($top, $y0))}] [expr {max($bottom, min($top, $y1))}]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high && $x1 > $left && $x0 < $right} {
        lappend spans [list [expr {max($left, $x0)}] [expr {min($right, $x1)}]]
      }
    }
    set x $left
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend rects [list $x $low $x0 $high]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} {
      lappend rects [list $x $low $right $high]
    }
  }
  return $rects
}

# Outline, once
if {$corner eq "slow"} {
  set lef_file $out_dir/rpu_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Cut the pins out of the obstructions
  # The bloated obstruction covers each occupied layer whole, the pins on it too, and the top's router
  # finds no access to a pin inside an obstruction. The end-of-line keep-out of M5 reaches 0.048 um past
  # a line end, so the cut goes that far plus the spacing below each signal pin. At its sides the router
  # found no access point with cuts of 0.024 and 0.048 um and needs 0.072 um. The last one opens the
  # neighbouring tracks for 0.26 um at the edge, where the merged layout is checked for spacing.
  set line_end_side [expr {round(0.072 * $dbu)}]
  set line_end_keepout [expr {round(0.048 * $dbu)}]
  set pin_boxes {}
  foreach term [$block getBTerms] {
    set signal [expr {[$term getSigType] ni {POWER GROUND}}]
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        set side [expr {$signal ? max($space, $line_end_side) : $space}]
        set below [expr {$signal ? $space + $line_end_keepout : $space}]
        dict lappend pin_boxes [$layer getName] [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $below}] \
          [expr {[$box xMax] + $side}] [expr {[$box yMax] + $space}]]
      }
    }
  }

  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  set cut_count 0
  dict for {layer_name holes} $pin_boxes {
    set pattern [format {(\n\s*LAYER %s ;\n)\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n} $layer_name]
    set obs_start [string first "\n  OBS\n" $text]
    if {$obs_start < 0 || ![regexp -start $obs_start -indices $pattern $text match]} {
      continue
    }
    regexp -start $obs_start $pattern $text -> header x0 y0 x1 y1
    set outer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    set lines $header
    foreach rect [cut_holes $outer $holes] {
      append lines "     RECT  [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}] { }] ;\n"
    }
    set text [string replace $text [lindex $match 0] [lindex $match 1] $lines]
    incr cut_count [llength $holes]
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: wrote $lef_file, $cut_count pin shapes cut out of the obstructions"
}
