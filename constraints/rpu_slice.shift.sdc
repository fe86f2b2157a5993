# rpu_slice scan shift mode

# Shift clock on the core clock port
create_clock -name core_clk -period 10000 [get_ports clk]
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

# Shift mode holds scan enable high, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Every other port stays timed at the shift clock
set other_inputs [get_ports {rst_n ord_valid ord_data[*] bq_valid bq_data[*] evt_credit cfg_tick_size[*]}]
set other_outputs [get_ports {ord_credit evt_valid evt_data[*] stat_resting[*] stat_busy stat_update_drop}]
set_input_delay {*}$outside -max 5000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 5000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
