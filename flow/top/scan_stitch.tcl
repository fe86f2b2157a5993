# rpu_top scan chains

source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(TOP_BUILD)/3_place.odb
set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir

# The top's own chains, on the scan ports above the slices' bits, shared between clk and axi_aclk
set block [ord::get_db_block]
set chain_count 18
# The top's 8,143 flops no longer fit 18 chains of the planned 450, and another chain would add scan ports, so the
# top's chains go up to the limit of 500
set max_chain_length 500
source $::env(FLOW_DIR)/../common/scan_stitch.tcl

# Keep each chain on one gated clock net where it can
# A link onto another gated net needs hold buffers. On the placed top, 5,281 of 7,259 links changed net
# without a penalty, 262 with 20 um and 242 with 100 um, for 12,984, 22,973 and 23,509 um of flop to flop
# wire, so 20 um takes nearly all of the gain.
set clock_penalty 20
set chain_domains [stitch_scan_chains $block $chain_count $max_chain_length $clock_penalty]

# Drive the new chains' ports across the south row, as placement did for the others
drive_crossings

# Buffer scan_en and repair the long scan wires. The functional SDC holds scan_en at 0, which would hide the
# net from repair, so the case is lifted in this session only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Legalize the new buffers. Buffers that repair puts over the slices are moved into the spine, far from where
# repair wanted them, so the repair runs once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_scan_enable $block
report_scan_chains $block $chain_domains $max_chain_length $report_dir/3_3_scan_stitch.chains.tsv

# Check that each slice chain runs from its own scan ports, through buffers alone
proc buffered_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [$bterm getName]
      }
    }
  }
  return $sinks
}
set chains_per_slice 22
set slice_chains 0
foreach inst [$block getInsts] {
  if {![regexp {^u_slice_(\d+)$} [$inst getName] -> slice]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
    set port [expr {$slice * $chains_per_slice + $chain}]
    set sinks [buffered_sinks [[$block findBTerm "scan_in\[$port\]"] getNet]]
    if {$sinks ne [list "[$inst getName]/scan_in\[$chain\]"]} {
      error "scan_in\[$port\] reaches $sinks, not [$inst getName]/scan_in\[$chain\]"
    }
    set sinks [buffered_sinks [[$inst findITerm "scan_out\[$chain\]"] getNet]]
    if {$sinks ne [list "scan_out\[$port\]"]} {
      error "[$inst getName]/scan_out\[$chain\] reaches $sinks, not scan_out\[$port\]"
    }
    incr slice_chains
  }
}
if {$slice_chains != 8 * $chains_per_slice} {
  error "found $slice_chains slice chains, expected [expr {8 * $chains_per_slice}]"
}
puts "every one of $slice_chains slice chains runs from its own scan_in port to its own scan_out port"

write_db $::env(TOP_BUILD)/3_3_scan_stitch.odb

# Slew, capacitance and fanout after the repair, and the stage's figures in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_3_scan_stitch.electrical.rpt
set lengths {}
set chain_report [open $report_dir/3_3_scan_stitch.chains.tsv]
gets $chain_report
while {[gets $chain_report line] >= 0} {
  lassign [split $line \t] chain domain flops
  dict lappend lengths $domain $flops
}
close $chain_report
set summary [open $report_dir/3_3_scan_stitch.summary.txt w]
puts $summary "stage 3_3_scan_stitch"
dict for {domain counts} $lengths {
  puts $summary [format "%s: %d chains of %d to %d flops" $domain [llength $counts] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
}
puts $summary "slice chains brought to the top's scan ports: $slice_chains"
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner, ideal clocks" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary
