# Small two-level design for the flat timing check

# Run by sta, with CASE_OUT for the folder, laid out as sign-off writes its own, and CASE_KIND good or
# bad. Nothing that it writes is committed. The bad design carries three faults: a loaded net of the
# slice without parasitics, a long path into u_slice_5's bq_data[1], and a late clock at the top
# registers that take u_slice_2's outputs.
set out_dir $::env(CASE_OUT)
set kind $::env(CASE_KIND)
if {$kind ni {good bad}} {
  puts "generate: FAIL CASE_KIND is $kind, not good or bad"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set slice_count 8
set chains 2

# Netlist of one module: ports, cells and the nets that join them
# Each net keeps its driver first, then its loads, as {instance pin} pairs; a port has the instance "".
proc module_begin {name} {
  set ::module $name
  set ::ports {}
  set ::cells {}
  array unset ::net_pins
  array unset ::net_driver
}
proc port {direction name} {
  lappend ::ports [list $direction $name]
  if {$direction eq "input"} {
    set ::net_driver($name) [list "" $name]
  } else {
    lappend ::net_pins($name) [list "" $name]
  }
}
proc cell {master name connections {outputs {Y QN GCLK H L}}} {
  lappend ::cells [list $master $name $connections]
  foreach {pin net} $connections {
    if {$pin in $outputs || [regsub {\[\d+\]$} $pin {}] in $outputs} {
      set ::net_driver($net) [list $name $pin]
    } else {
      lappend ::net_pins($net) [list $name $pin]
    }
  }
}

# Verilog of the module, with buses declared from their bits
proc write_verilog_module {file} {
  set buses {}
  foreach port $::ports {
    lassign $port direction name
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict set buses $base direction $direction
      dict lappend buses $base bits $bit
    } else {
      dict set buses $name direction $direction
      dict set buses $name bits {}
    }
  }
  set handle [open $file a]
  puts $handle "module $::module ([join [dict keys $buses] {, }]);"
  dict for {name bus} $buses {
    set bits [dict get $bus bits]
    if {[llength $bits]} {
      puts $handle "  [dict get $bus direction] \[[tcl::mathfunc::max {*}$bits]:0\] $name;"
    } else {
      puts $handle "  [dict get $bus direction] $name;"
    }
  }
  foreach net [lsort [array names ::net_driver]] {
    if {![regexp {\[} $net] && ![dict exists $buses $net]} {
      puts $handle "  wire $net;"
    }
  }
  foreach entry $::cells {
    lassign $entry master name connections
    set pins [lmap {pin net} $connections { string cat ".$pin\($net\)" }]
    puts $handle "  $master $name ([join $pins {, }]);"
  }
  puts $handle "endmodule\n"
  close $handle
}

# Star parasitics of every net: one node, a resistor to each pin and the wire's capacitance on the node
# Nets named in skip are left out. Long nets get a longer wire.
proc write_spef_module {file {skip {}} {long {}}} {
  set handle [open $file w]
  puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$::module\"\n*DATE \"\"\n*VENDOR \"Maladra-RPU\""
  puts $handle "*PROGRAM \"tests/cases/flat_timing/generate.tcl\"\n*VERSION \"1.0\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $handle "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $handle "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  puts $handle "*PORTS"
  foreach port $::ports {
    lassign $port direction name
    puts $handle "$name [expr {$direction eq "input" ? "I" : "O"}]"
  }
  puts $handle ""
  foreach net [lsort [array names ::net_driver]] {
    if {$net in $skip || ![info exists ::net_pins($net)]} {
      continue
    }
    set scale [expr {$net in $long ? 8.0 : 1.0}]
    set pins [concat [list $::net_driver($net)] $::net_pins($net)]
    set capacitance [expr {$scale * (0.4 + 0.3 * [llength $pins])}]
    puts $handle "*D_NET $net $capacitance\n*CONN"
    set nodes {}
    foreach pin $pins role [concat O [lrepeat [llength $::net_pins($net)] I]] {
      lassign $pin instance name
      if {$instance eq ""} {
        puts $handle "*P $name [expr {[lsearch -exact $::ports [list input $name]] >= 0 ? "I" : "O"}]"
        lappend nodes $name
      } else {
        puts $handle "*I $instance:$name $role"
        lappend nodes $instance:$name
      }
    }
    puts $handle "*CAP\n1 $net:1 $capacitance\n*RES"
    set index 0
    foreach node $nodes {
      puts $handle "[incr index] $node $net:1 [expr {$scale * 0.02}]"
    }
    puts $handle "*END\n"
  }
  close $handle
}

# Sign-off's record of the top, for one mode and corner
# The top is linked with its slices as black boxes, as sign-off times it with the slice's views, and
# the top's SDC picks its reference registers among the top's own registers.
if {[info exists ::env(CASE_RECORD)]} {
  lassign [split $::env(CASE_RECORD) ,] mode process
  set lib_dir $platform/lib/NLDM
  suppress_msg 1212
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_RVT_${process}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
  read_verilog $out_dir/rpu_top/layout/final.v
  link_design rpu_top
  read_spef $out_dir/rpu_top/parasitics/$process.spef
  set ::clock_tree_built 1
  read_sdc constraints/rpu_top.$mode.sdc
  set folder $out_dir/rpu_top/timing/$mode/$process
  file mkdir $folder
  write_sdc -no_timestamp $folder/effective.sdc
  exit 0
}

# Slice: a buffer and a first register on every input, a register and a buffer on every output
# Both chains run through the input registers, then the output registers, to scan_out.
set slice_inputs {rst_n ord_valid ord_data[0] ord_data[1] bq_valid bq_data[0] bq_data[1] evt_credit
  cfg_tick_size[0] cfg_tick_size[1]}
set slice_outputs {ord_credit evt_valid evt_data[0] evt_data[1] stat_resting[0] stat_resting[1] stat_busy
  stat_update_drop}
module_begin rpu_slice
foreach name {clk scan_en scan_in[0] scan_in[1]} {
  port input $name
}
foreach name $slice_inputs {
  port input $name
}
foreach name [concat {scan_out[0] scan_out[1]} $slice_outputs] {
  port output $name
}
cell BUFx4_ASAP7_75t_R u_clock_buffer {A clk Y clock_leaf}
set link(0) scan_in[0]
set link(1) scan_in[1]
set index -1
foreach name $slice_inputs {
  incr index
  set chain [expr {$index % $chains}]
  cell BUFx2_ASAP7_75t_R u_input_$index [list A $name Y input_$index]
  cell SDFHx1_ASAP7_75t_R r_input_$index [list D input_$index SI $link($chain) SE scan_en CLK clock_leaf QN held_$index]
  set link($chain) held_$index
}

# Core registers, more than the top has, so that the mean clock arrival over both levels lies in the slices
for {set index 0} {$index < 24} {incr index} {
  set chain [expr {$index % $chains}]
  set source held_[expr {$index % [llength $slice_inputs]}]
  cell SDFHx1_ASAP7_75t_R r_core_$index [list D $source SI $link($chain) SE scan_en CLK clock_leaf QN core_$index]
  set link($chain) core_$index
}

# Status registers behind a clock gate opened by the order valid register
cell ICGx1_ASAP7_75t_R u_status_gate {CLK clock_leaf ENA held_2 SE scan_en GCLK status_clock}
set index -1
foreach name $slice_outputs {
  incr index
  set chain [expr {$index % $chains}]
  set clock [expr {[string match stat_* $name] ? "status_clock" : "clock_leaf"}]
  set scan $link($chain)
  if {$clock eq "status_clock"} {
    cell HB1xp67_ASAP7_75t_R u_scan_delay_$index [list A $scan Y scan_delay_$index]
    set scan scan_delay_$index
  }
  cell SDFHx1_ASAP7_75t_R r_output_$index [list D held_$index SI $scan SE scan_en CLK $clock QN sent_$index]
  cell BUFx2_ASAP7_75t_R u_output_$index [list A sent_$index Y $name]
  set link($chain) sent_$index
}
for {set chain 0} {$chain < $chains} {incr chain} {
  cell BUFx2_ASAP7_75t_R u_scan_out_$chain [list A $link($chain) Y scan_out\[$chain\]]
}
file mkdir $out_dir/rpu_slice/layout $out_dir/rpu_slice/parasitics $out_dir/rpu_top/layout $out_dir/rpu_top/parasitics
file delete $out_dir/rpu_slice/layout/final.v
write_verilog_module $out_dir/rpu_slice/layout/final.v
set skip [expr {$kind eq "bad" ? {input_3} : {}}]
foreach process {SS FF} {
  write_spef_module $out_dir/rpu_slice/parasitics/$process.spef $skip
}
puts "generate: wrote rpu_slice ($kind) to $out_dir/rpu_slice"

# Top: port registers, a column stage for each pair of slices and a merge register for each slice output
set core_inputs {rst_n copy_id[0] copy_id[1] ord_valid ord_data[0] ord_data[1] bq_valid bq_data[0] bq_data[1]
  evt_credit}
set axi_inputs {axi_aresetn axi_awvalid axi_awaddr[0] axi_awaddr[1] axi_wvalid axi_wdata[0] axi_wdata[1]
  axi_wstrb[0] axi_wstrb[1] axi_bready axi_arvalid axi_araddr[0] axi_araddr[1] axi_rready}
set axi_outputs {axi_awready axi_wready axi_bvalid axi_bresp[0] axi_bresp[1] axi_arready axi_rvalid
  axi_rdata[0] axi_rdata[1] axi_rresp[0] axi_rresp[1]}
set core_outputs {ord_ready evt_valid evt_data[0] evt_data[1]}
set scan_ports [expr {$slice_count * $chains}]
module_begin rpu_top
foreach name [concat {clk axi_aclk scan_en} $core_inputs $axi_inputs] {
  port input $name
}
for {set bit 0} {$bit < $scan_ports} {incr bit} {
  port input scan_in\[$bit\]
}
foreach name [concat $core_outputs $axi_outputs] {
  port output $name
}
for {set bit 0} {$bit < $scan_ports} {incr bit} {
  port output scan_out\[$bit\]
}

# Clock root, the top's own branch and one tap for each column
cell BUFx4_ASAP7_75t_R u_clock_root {A clk Y clock_root}
cell BUFx4_ASAP7_75t_R u_clock_top {A clock_root Y clock_top}
for {set column 0} {$column < 4} {incr column} {
  cell BUFx4_ASAP7_75t_R u_clock_column_$column [list A clock_root Y clock_column_$column]
}
cell BUFx4_ASAP7_75t_R u_axi_clock {A axi_aclk Y axi_clock}

# Port registers
set index -1
foreach name $core_inputs {
  incr index
  cell BUFx2_ASAP7_75t_R u_pin_$index [list A $name Y pin_$index]
  cell HB1xp67_ASAP7_75t_R u_pin_delay_$index [list A pin_$index Y pin_delayed_$index]
  cell DFFHQNx1_ASAP7_75t_R r_port_$index [list D pin_delayed_$index CLK clock_top QN port_$index]
  set port_register($name) port_$index
}
set port_register(cfg_tick_size[0]) $port_register(copy_id[0])
set port_register(cfg_tick_size[1]) $port_register(copy_id[1])

# Column stages, each driving the same input of both slices of its column
for {set column 0} {$column < 4} {incr column} {
  set index -1
  foreach name $slice_inputs {
    incr index
    cell DFFHQNx1_ASAP7_75t_R r_stage_${column}_$index [list D $port_register($name) CLK clock_column_$column \
      QN stage_${column}_$index]
    cell BUFx4_ASAP7_75t_R u_stage_${column}_$index [list A stage_${column}_$index Y spine_${column}_$index]
  }
}

# Slices, with a long path into u_slice_5's bq_data[1] in the bad design
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set column [expr {$slice % 4}]
  set connections [list clk clock_column_$column scan_en scan_enable]
  set index -1
  foreach name $slice_inputs {
    incr index
    set net spine_${column}_$index
    if {$kind eq "bad" && $slice == 5 && $name eq "bq_data[1]"} {
      for {set step 0} {$step < 40} {incr step} {
        cell BUFx2_ASAP7_75t_R u_long_$step [list A $net Y long_$step]
        set net long_$step
      }
    }
    lappend connections $name $net
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$slice * $chains + $chain}]
    cell BUFx2_ASAP7_75t_R u_scan_in_$bit [list A scan_in\[$bit\] Y scan_input_$bit]
    set net scan_input_$bit
    for {set step 0} {$step < 5} {incr step} {
      cell HB1xp67_ASAP7_75t_R u_scan_in_delay_${bit}_$step [list A $net Y scan_delayed_${bit}_$step]
      set net scan_delayed_${bit}_$step
    }
    lappend connections scan_in\[$chain\] $net scan_out\[$chain\] scan_output_$bit
    cell BUFx2_ASAP7_75t_R u_scan_out_$bit [list A scan_output_$bit Y scan_out\[$bit\]]
  }
  set index -1
  foreach name $slice_outputs {
    incr index
    lappend connections $name slice_${slice}_$index
  }
  cell rpu_slice u_slice_$slice $connections [concat scan_out $slice_outputs]
}
cell BUFx4_ASAP7_75t_R u_scan_enable {A scan_en Y scan_enable}

# Merge registers on the column taps, late on u_slice_2's outputs in the bad design
if {$kind eq "bad"} {
  set clock clock_column_2
  for {set step 0} {$step < 6} {incr step} {
    cell HB1xp67_ASAP7_75t_R u_late_$step [list A $clock Y late_$step]
    set clock late_$step
  }
  set merge_clock(2) $clock
}
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set clock [expr {[info exists merge_clock($slice)] ? $merge_clock($slice) : "clock_column_[expr {$slice % 4}]"}]
  set index -1
  foreach name $slice_outputs {
    incr index
    cell DFFHQNx1_ASAP7_75t_R r_merge_${slice}_$index [list D slice_${slice}_$index CLK $clock QN merged_${slice}_$index]
  }
}

# Output registers from slice 0's merge registers and the AXI registers
set index -1
foreach name $core_outputs {
  incr index
  cell DFFHQNx1_ASAP7_75t_R r_out_$index [list D merged_0_$index CLK clock_top QN out_$index]
  cell BUFx2_ASAP7_75t_R u_out_$index [list A out_$index Y $name]
}
set index -1
foreach name $axi_inputs {
  incr index
  cell BUFx2_ASAP7_75t_R u_axi_pin_$index [list A $name Y axi_pin_$index]
  cell HB1xp67_ASAP7_75t_R u_axi_pin_delay_$index [list A axi_pin_$index Y axi_delayed_$index]
  cell DFFHQNx1_ASAP7_75t_R r_axi_in_$index [list D axi_delayed_$index CLK axi_clock QN axi_in_$index]
}
set index -1
foreach name $axi_outputs {
  incr index
  cell DFFHQNx1_ASAP7_75t_R r_axi_out_$index [list D axi_in_$index CLK axi_clock QN axi_out_$index]
  cell BUFx2_ASAP7_75t_R u_axi_out_$index [list A axi_out_$index Y $name]
}
file delete $out_dir/rpu_top/layout/final.v
write_verilog_module $out_dir/rpu_top/layout/final.v
set spine {}
for {set column 0} {$column < 4} {incr column} {
  for {set index 0} {$index < [llength $slice_inputs]} {incr index} {
    lappend spine spine_${column}_$index
  }
}
foreach process {SS FF} {
  write_spef_module $out_dir/rpu_top/parasitics/$process.spef {} $spine
}
puts "generate: wrote rpu_top ($kind) to $out_dir/rpu_top"

# Sign-off's record of the top for each mode and corner, each in a session of its own
foreach mode {func shift} {
  foreach process {SS FF} {
    set ::env(CASE_RECORD) $mode,$process
    if {[catch {exec sta -exit -no_init -no_splash [info script] >& $out_dir/record_${mode}_$process.log} message]} {
      puts "generate: FAIL the record of $mode $process stopped: $message (see $out_dir/record_${mode}_$process.log)"
      exit 1
    }
    puts "generate: wrote $out_dir/rpu_top/timing/$mode/$process/effective.sdc"
  }
}
