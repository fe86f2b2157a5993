# rpu_slice functional mode

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and the register file have a typical view only, so they are derated by 10% both ways
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Scan shift is off in functional mode, so the scan multiplexers and clock gates pass functional data only
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of the top
set data_inputs [get_ports {rst_n scan_in[*] ord_valid ord_data[*] bq_valid bq_data[*] evt_credit cfg_tick_size[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# Clock driver. The slice's timing views are written without it, because a view counts it into every arc.
if {![info exists ::env(SLICE_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# Budgets count from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Reset
set_input_delay {*}$outside -max 700 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Orders in, credits out
set_input_delay {*}$outside -max 700 [get_ports {ord_valid ord_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ord_valid ord_data[*]}]
set_output_delay {*}$outside -max 750 [get_ports ord_credit]
set_output_delay {*}$outside -min 0 [get_ports ord_credit]

# Band and quote updates in
set_input_delay {*}$outside -max 700 [get_ports {bq_valid bq_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bq_valid bq_data[*]}]

# Events out, credits in
set_output_delay {*}$outside -max 750 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$outside -max 700 [get_ports evt_credit]
set_input_delay {*}$outside -min 0 [get_ports evt_credit]

# Configuration in, status out
set_input_delay {*}$outside -max 700 [get_ports {cfg_tick_size[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_tick_size[*]}]
set_output_delay {*}$outside -max 750 [get_ports {stat_resting[*] stat_busy stat_update_drop}]
set_output_delay {*}$outside -min 0 [get_ports {stat_resting[*] stat_busy stat_update_drop}]

# Scan chains, which carry the last flop of each chain in functional mode too
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
