# rpu_slice hold margins of the repair stages

# Add hold uncertainty at the macros and at the input ports' first registers, in the flow's sessions only. Routing
# took 13 ps of hold from these paths in run S8 (macro write data with a 50 ps hold time, bq_data with no minimum
# delay), and flat timing at the top reads a slice's hold 4 to 6 ps worse. The port registers are over 2,000 FIFO
# entry bits, so they take a smaller margin than the 35 or so macro inputs.
set clock_hold_uncertainty 8
set macro_hold_margin 10
set port_hold_margin 6
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins {*}[get_pins [$inst getName]/*clk]
  }
}
set port_clock_pins {}
set port_inputs [get_ports -quiet {rst_n ord_valid ord_data[*] bq_valid bq_data[*] evt_credit cfg_tick_size[*]}]
foreach pin [get_fanout -from $port_inputs -flat -endpoints_only] {
  set inst [get_property $pin full_name]
  set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
  set clock_pin [get_pins -quiet $inst/CLK]
  if {[llength $clock_pin]} {
    lappend port_clock_pins $clock_pin
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $port_hold_margin}] $port_clock_pins
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $macro_hold_margin}] $macro_clock_pins
puts "hold margin $macro_hold_margin ps more at [llength $macro_clock_pins] macro clock pins, $port_hold_margin ps more at [llength $port_clock_pins] port registers"
