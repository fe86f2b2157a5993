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

# Slice database and its functional constraints
# The slice's SDC sets no driving cell on clk. A driving cell there would be counted into
# every arc of the view.
read_db $::env(SLICE_ODB)
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire parasitics from placement, where the cells are placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced == 0} {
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
# The flow numbers its databases by stage, and the tree is built in stage 4.
if {![regexp {^([0-9])_} [file tail $::env(SLICE_ODB)] -> stage]} {
  error "abstract: [file tail $::env(SLICE_ODB)] does not start with its stage number"
}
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

# Outline, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/rpu_slice.lef
  puts "abstract: wrote $out_dir/rpu_slice.lef"
}
