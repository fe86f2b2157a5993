# rpu_top scan shift mode

# Shift clocks
# Both clocks are driven at the scan shift rate during shift. axi_aclk keeps its rising edges aligned
# with clk, as in functional mode, and both clocks are timed together.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_aclk]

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

# Shift mode
# The tester holds scan_en high for the whole shift, so every scan flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set axi_arrival [at_mean_arrival axi_clk]

# AXI4-Lite ports, against axi_clk
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_arrival -max 5000 $axi_inputs
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_output_delay {*}$axi_arrival -max 5000 $axi_outputs
set_output_delay {*}$axi_arrival -min 0 $axi_outputs

# Every other port, against core_clk
set core_inputs [get_ports {rst_n copy_id[*] scan_en ord_valid ord_data[*] bq_valid bq_data[*] evt_credit scan_in[*]}]
set core_outputs [get_ports {ord_ready evt_valid evt_data[*] scan_out[*]}]
set_input_delay {*}$core_arrival -max 5000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 5000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
