# rpu_top functional mode

# Core clock
create_clock -name core_clk -period 1250 -waveform {0 625} [get_ports clk]

# AXI clock
# The chip's clock generator divides axi_aclk by two from the source of clk, so every rising edge of
# axi_aclk falls on a rising edge of clk at the pins. It is created on its own port with its rising
# edge at 0, like core_clk, and both clocks are timed together. No clock groups are set, because
# every crossing between them is a synchronous transfer.
create_clock -name axi_clk -period 2500 -waveform {0 1250} [get_ports axi_aclk]

# Clock margins
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew between the clocks at the pins
# The chip divides axi_aclk from the source of clk, and its divider and networks can put an axi_aclk edge up to
# 100 ps before or after the clk edge that it stands for. Transfers between the domains take that skew on top
# of the margins above, in both directions, so that the block tolerates it.
set pin_skew 100
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from $from -to $to -setup [expr {40 + $pin_skew}]
  set_clock_uncertainty -from $from -to $to -hold [expr {8 + $pin_skew}]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAM macros by 10%, because they have a typical view only. They sit inside the slices,
# so they are seen only when both levels are timed flat.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set lib_cells [get_lib_cells -quiet */$macro]
  if {[llength $lib_cells]} {
    set_timing_derate -early -cell_delay 0.90 $lib_cells
    set_timing_derate -late -cell_delay 1.10 $lib_cells
  }
}

# Functional mode
# The tester holds scan_en low outside scan shift, so the scan multiplexers and the clock gates'
# test enables stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set axi_arrival [at_mean_arrival axi_clk]

# Orders in, west edge
set order_inputs [get_ports {ord_valid ord_data[*]}]
set_input_delay {*}$core_arrival -max 560 $order_inputs
set_input_delay {*}$core_arrival -min 0 $order_inputs
set_output_delay {*}$core_arrival -max 560 [get_ports ord_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports ord_ready]

# Band and quote updates in, north edge
set update_inputs [get_ports {bq_valid bq_data[*]}]
set_input_delay {*}$core_arrival -max 625 $update_inputs
set_input_delay {*}$core_arrival -min 0 $update_inputs

# Events out, east edge
set event_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_arrival -max 500 $event_outputs
set_output_delay {*}$core_arrival -min 0 $event_outputs
set_input_delay {*}$core_arrival -max 500 [get_ports evt_credit]
set_input_delay {*}$core_arrival -min 0 [get_ports evt_credit]

# AXI4-Lite, south edge, against axi_clk
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_arrival -max 1250 $axi_inputs
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_output_delay {*}$axi_arrival -max 1250 $axi_outputs
set_output_delay {*}$axi_arrival -min 0 $axi_outputs

# Core reset, copy and scan, south edge
set other_inputs [get_ports {rst_n copy_id[*] scan_en scan_in[*]}]
set_input_delay {*}$core_arrival -max 625 $other_inputs
set_input_delay {*}$core_arrival -min 0 $other_inputs
set_output_delay {*}$core_arrival -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

# Scan ports
# With scan_en held at 0 no scan input reaches a register, which the equivalence check of each level
# proves, since it holds scan_en at 0 and finds the netlist equal to the RTL. The tester reads scan_out
# only while it shifts. Both are timed in the shift mode. Here they keep a bound of two core periods on
# their wires, and scan_out keeps its hold check.
set_max_delay 2500 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 2500 -ignore_clock_latency -to [get_ports {scan_out[*]}]
