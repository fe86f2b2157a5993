# rpu_slice repair and detailed placement

source $::env(FLOW_DIR)/load.tcl
load_stage 3_1_global_place.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Buffer the data inputs at their pins, then repair slew, capacitance and fanout. The scan inputs wait for the
# chains, and cfg_tick_size has no load, so both are held by case analysis, which buffer_ports skips.
set unbuffered [get_ports {scan_in[*] cfg_tick_size[*]}]
set_case_analysis 0 $unbuffered
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
unset_case_analysis $unbuffered

# Give each port buffer's register loads a branch of their own. The FIFO entries capture straight from the port
# behind late entry gates and need hold delay, while the S0 register reads the same bit through logic on an early
# branch. With one net, hold repair put 215 ps of delay ahead of the port buffer and S0 missed setup by 29 ps.
set branches 0
foreach port [get_ports {ord_valid ord_data[*] bq_valid bq_data[*] evt_credit rst_n}] {
  set port_net [[ord::get_db_block] findNet [get_full_name $port]]
  foreach port_iterm [$port_net getITerms] {
    set buffer [$port_iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set register_pins {}
    set logic_loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend register_pins [get_pins [[$iterm getInst] getName]/D]
      } else {
        incr logic_loads
      }
    }
    if {[llength $register_pins] && $logic_loads} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $register_pins -buffer_name port_branch \
        -net_name port_branch
      incr branches
    }
  }
}
puts "port nets split into register and logic branches: $branches"
repair_design

# Let the legalizer use the partly blocked bands and regions, which it would otherwise treat as full
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
detailed_placement
estimate_parasitics -placement

# Setup repair on the legal placement; hold waits for the clock tree
repair_timing -setup -skip_last_gasp -max_utilization 60
detailed_placement
optimize_mirroring
check_placement -verbose

# Put the repair's new cells on the supplies
global_connect

write_db $build_dir/3_2_detail_place.odb
