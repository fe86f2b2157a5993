# rpu_top clock trees and repair

source $::env(FLOW_DIR)/corners.tcl
load_stage 3_3_scan_stitch.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

# Spine between the slice rows, and the rows in it
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set half_height [expr {$spine_high / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $half_height} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set row_bottoms {}
foreach row [$block getRows] {
  set bottom [[$row getBBox] yMin]
  if {$bottom > $spine_low && $bottom < $spine_high} {
    lappend row_bottoms $bottom
  }
}
set row_bottoms [lsort -integer -unique $row_bottoms]

# Add a clock buffer that drives a new net of the given name, at a place in the spine, legalized later
proc add_buffer {name master_name input_net x y} {
  global block row_bottoms
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  set row_y [lindex $row_bottoms 0]
  foreach bottom $row_bottoms {
    if {abs($bottom - $y) < abs($row_y - $y)} {
      set row_y $bottom
    }
  }
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] $row_y
  $inst setPlacementStatus PLACED
  return $output
}

# Put a delay buffer in front of some pins of one net, beside their driver's net
proc delay_pins {iterms name x y {master ""}} {
  global delay_buffer
  set input_net [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set output [add_buffer $name [expr {$master eq "" ? $delay_buffer : $master}] $input_net $x $y]
  foreach iterm $iterms {
    $iterm connect $output
  }
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Column taps at the slices' clock pins
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lassign [[[$block findInst u_slice_$column] findITerm clk] getAvgXY] found x y
  lappend column_x $x
}
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
puts [format "cts: column taps at %s um, centre at %.2f um, spine middle at %.2f um" \
  [join [lmap x $column_x {format %.2f [expr {$x / double($dbu)}]}] ", "] [expr {$centre_x / double($dbu)}] \
  [expr {$spine_middle / double($dbu)}]]

# Take every sink off the clock ports
set clock_net [[$block findBTerm clk] getNet]
set core_sinks [net_loads $clock_net]
set axi_net [[$block findBTerm axi_aclk] getNet]
set axi_sinks [net_loads $axi_net]
foreach iterm [concat $core_sinks $axi_sinks] {
  $iterm disconnect
}

# Trunk from the south centre up the centre channel to the spine, then a balanced tree to the four taps
# No rows lie in the channel, so the trunk's first buffer stands in the spine's lowest row. The halves run 190 um
# each, so each has a repeater halfway.
proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set trunk [add_buffer clock_trunk $clock_buffer $clock_net [port_x clk] [lindex $row_bottoms 0]]
set centre [add_buffer clock_centre $clock_buffer $trunk $centre_x $spine_middle]
set west_repeater [add_buffer clock_west_repeater $clock_buffer $centre [expr {($centre_x + $west_x) / 2}] $spine_middle]
set east_repeater [add_buffer clock_east_repeater $clock_buffer $centre [expr {($centre_x + $east_x) / 2}] $spine_middle]
set west [add_buffer clock_west $clock_buffer $west_repeater $west_x $spine_middle]
set east [add_buffer clock_east $clock_buffer $east_repeater $east_x $spine_middle]

# Each tap drives its column's two slices and the column's spine registers, each through a buffer of its own
# The slice's clock pin is the input of its own tree, or of its unbuffered clock net in an abstract of a slice
# without a tree, so its buffer stands in the spine row next to the pin.
set slice_buffer BUFx16f_ASAP7_75t_L
set row_height [expr {[lindex $row_bottoms 1] - [lindex $row_bottoms 0]}]
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  set tap [add_buffer column_clock_$column $clock_buffer [expr {$column < 2 ? $west : $east}] $x $spine_middle]
  foreach slice [list $column [expr {$column + 4}]] {
    set pin [[$block findInst u_slice_$slice] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    $pin connect [add_buffer slice_clock_$slice $slice_buffer $tap $x $pin_y]
  }
  set spine_root [add_buffer spine_clock_$column $clock_buffer $tap $x [expr {$spine_middle + $row_height}]]
}

# Spine sinks to the nearest column
set column_sinks {0 0 0 0}
foreach iterm $core_sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  $iterm connect [$block findNet spine_clock_$nearest]
  lset column_sinks $nearest [expr {[lindex $column_sinks $nearest] + 1}]
}
puts "cts: spine clock sinks by column $column_sinks"

# AXI clock enters beside clk and stands in the same lowest row
set axi_root [add_buffer axi_clock_root $clock_buffer $axi_net [port_x axi_aclk] [lindex $row_bottoms 0]]
foreach iterm $axi_sinks {
  $iterm connect $axi_root
}

# Clock gates at four times the drive of synthesis's ICGx1, in SLVT
# An ICGx1 that heads a unit's subtree spread over 140 um gave 540 ps of slew and 240 ps of delay at its output.
# A gate is clocked ahead of the registers that the port budgets count from, so its enable from a port (ord_valid
# at the ingress port gate, -110 ps at global routing in RVT) gains its own setup time and delay back in SLVT.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICGx\d+_ASAP7_75t_\w+$} $master] && $master ne "ICGx4_ASAP7_75t_SL"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }
}

# Trees below the spine roots, the AXI root and every clock gate
# With -clk_nets the tree builder keeps the trunk as placed and builds only the listed nets. A gated net gets a
# tree only when it is listed, so every clock gate's output is listed.
set tree_nets {}
for {set column 0} {$column < 4} {incr column} {
  lappend tree_nets spine_clock_$column
}
lappend tree_nets axi_clock_root
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
puts "cts: trees for [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# Nearest clock gate or root above a clock net
proc clock_node {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clone_\d+_)?(spine_clock_\d|axi_clock_root)_buffer$} [$inst getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Give a clock input to each gate or buffer that the tree builder cloned without one
# The builder clones a gate whose loads lie far apart, and the clone of a gate below another cloned gate lost its
# clock input. The clone hangs on the output of the clone of that gate above, which stands beside it, or else
# takes the clock of the cell that it copies.
foreach inst [$block getInsts] {
  if {![regexp {^clone_(\d+)_(.+)$} [$inst getName] -> number original]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm A]
  }
  if {[$clock_pin getNet] ne "NULL"} continue
  set source_net [[[$block findInst $original] findITerm [[$clock_pin getMTerm] getName]] getNet]
  set above [$block findInst clone_${number}_[clock_node $source_net]]
  if {$above ne "NULL" && [string match ICG* [[$above getMaster] getName]]} {
    set source_net [[$above findITerm GCLK] getNet]
  }
  $clock_pin connect $source_net
  puts "cts: [$inst getName] takes its clock from [$source_net getName]"
}
estimate_parasitics -placement

# Split the clock nets whose slew is over the limit
# The builder builds no tree below a gate that it cloned, so each clone drives its hundred or so registers
# alone, with about 400 ps of slew. Every such net is cut into groups of at most 16 loads, each with a clock
# buffer at its centre. The limit at WC keeps the 60 ps of sign-off at TT, where slews are about 0.7 of
# those at WC, with room for the routed wires.
set clock_slew_limit 70.0
set group_size 16

# Halve a list of {iterm x y} across its longer side until each part holds at most the group size
proc split_loads {loads} {
  global group_size
  if {[llength $loads] <= $group_size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1]] [split_loads [lrange $sorted $half end]]]
}

proc clock_pin_slew {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
}

set split_count 0
proc split_slow_clock_nets {label} {
  global block clock_buffer clock_slew_limit split_count
  foreach round {1 2} {
    set clock_nets {}
    foreach inst [$block getInsts] {
      if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
          dict set clock_nets [$net getName] $net
        }
      }
    }
    set split_nets 0
    dict for {name net} $clock_nets {
      set loads [net_loads $net]
      if {[llength $loads] < 2 || [tcl::mathfunc::max {*}[lmap iterm $loads {clock_pin_slew $iterm}]] <= $clock_slew_limit} {
        continue
      }
      set placed {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend placed [list $iterm $x $y]
      }
      foreach group [split_loads $placed] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        foreach load $group {
          [lindex $load 0] disconnect
        }
        set output [add_buffer clock_split_$split_count $clock_buffer $net $x $y]
        foreach load $group {
          [lindex $load 0] connect $output
        }
        incr split_count
      }
      incr split_nets
    }
    estimate_parasitics -placement
    puts "cts: $label split round $round, $split_nets clock nets over $clock_slew_limit ps of slew, $split_count buffers so far"
    if {$split_nets == 0} {
      break
    }
  }
}
split_slow_clock_nets "after the builder,"

# Clock tree nodes at which delay can be added: the spine and AXI roots, every clock gate, every leaf net and
# every slice. A leaf net's registers belong to it, a leaf and a gate to the nearest gate or root above.
set parents {}
set registers {}
set leaf_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict set parents [$inst getName] [clock_node [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^(clone_\d+_)?(spine_clock_\d|axi_clock_root)_buffer$} [$inst getName]]} {
    dict set parents [$inst getName] ""
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set clock_pin [$inst findITerm CLK]
    set leaf "leaf [[$clock_pin getNet] getName]"
    dict set parents $leaf [clock_node [$clock_pin getNet]]
    dict lappend leaf_pins $leaf $clock_pin
    dict lappend registers $leaf [get_pins [$inst getName]/CLK]
  }
}
for {set slice 0} {$slice < 8} {incr slice} {
  dict set parents u_slice_$slice ""
}

# Root of a node, by its parents
proc node_root {node} {
  global parents
  while {[dict get $parents $node] ne ""} {
    set node [dict get $parents $node]
  }
  return $node
}

# Mean late arrival at WC of a node's own registers; for a slice, its clock pin's arrival plus its insertion delay
set insertion [slice_insertion $::env(SLICE_LIB) max]
proc node_arrival {node} {
  global registers insertion
  if {[string match u_slice_* $node]} {
    return [expr {[get_property [get_pins $node/clk] arrival_max_rise] + $insertion}]
  }
  return [mean_arrival [dict get $registers $node] max]
}

# Registers of a node, with about 9,000 for each slice
proc node_weight {node} {
  global registers
  if {[string match u_slice_* $node]} {
    return 9000
  }
  return [llength [dict get $registers $node]]
}

# Driver of a net and its clock input pin
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc clock_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

# Put delay buffers ahead of a node, beside it
# The delay goes in front of the one clock input that feeds the node: the leaf's driver, the gate, or the
# root or slice buffer. A delay buffer in front of a leaf's registers themselves drives them all over the
# leaf's span, which gave up to 220 ps of clock slew.
set delay_count 0
proc delay_node {node count} {
  global block delay_count leaf_pins clock_buffer
  for {set stage 0} {$stage < $count} {incr stage} {
    set master ""
    if {[string match "leaf *" $node]} {
      # A split leaf spans several nets, each delayed at its own driver
      set by_net {}
      foreach pin [dict get $leaf_pins $node] {
        dict lappend by_net [[$pin getNet] getName] $pin
      }
      foreach {name pins} $by_net {
        set net [[lindex $pins 0] getNet]
        set driver [net_driver $net]
        if {[llength [net_loads $net]] == [llength $pins]} {
          set pins [list [clock_input $driver]]
          set master ""
        } else {
          set master $clock_buffer
        }
        lassign [$driver getLocation] x y
        delay_pins $pins clock_delay_$delay_count $x $y $master
        incr delay_count
      }
      continue
    } elseif {[string match u_slice_* $node]} {
      set driver [$block findInst slice_clock_[string range $node 8 end]_buffer]
      set pins [list [$driver findITerm A]]
    } elseif {[string match *_buffer $node]} {
      set driver [$block findInst $node]
      set pins [list [$driver findITerm A]]
    } else {
      set driver [$block findInst $node]
      set pins [list [$driver findITerm CLK]]
    }
    lassign [$driver getLocation] x y
    delay_pins $pins clock_delay_$delay_count $x $y $master
    incr delay_count
  }
}

# Bring every group of registers to a target arrival by delay buffers, for half of each gap in a round.
# A node is delayed by the smallest gap below it, and a node whose ancestor moves in this round waits for the
# next, so that no group overshoots.
set delay_step 20.0

# Target arrival below the latest 1% of the registers, each slice counted as its registers
# A few registers placed far from their group arrive up to 80 ps after all others, and would otherwise set the
# target for the whole tree. The target is kept through the rounds, since new buffers load the tree a little.
proc latest_target {nodes} {
  set total 0
  set arrivals {}
  foreach node $nodes {
    incr total [node_weight $node]
    lappend arrivals $node [node_arrival $node]
  }
  set later 0
  foreach {node arrival} [lsort -real -decreasing -stride 2 -index 1 $arrivals] {
    incr later [node_weight $node]
    if {$later > 0.01 * $total} {
      return $arrival
    }
  }
}

proc balance_groups {nodes label target} {
  global parents delay_step
  for {set round 1} {$round <= 20} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach node $nodes {
      dict set arrivals $node [node_arrival $node]
    }
    set goal $target
    set gaps {}
    dict for {node arrival} $arrivals {
      for {set above $node} {$above ne ""} {set above [dict get $parents $above]} {
        set gap [expr {$goal - $arrival}]
        if {![dict exists $gaps $above] || $gap < [dict get $gaps $above]} {
          dict set gaps $above $gap
        }
      }
    }
    set moved {}
    set added 0
    foreach node [lsort -command {apply {{a b} {
      global parents
      set depth_a 0
      for {set n $a} {[dict get $parents $n] ne ""} {set n [dict get $parents $n]} {incr depth_a}
      set depth_b 0
      for {set n $b} {[dict get $parents $n] ne ""} {set n [dict get $parents $n]} {incr depth_b}
      expr {$depth_a - $depth_b}
    }}} [dict keys $gaps]] {
      set waiting 0
      for {set above [dict get $parents $node]} {$above ne ""} {set above [dict get $parents $above]} {
        if {[dict exists $moved $above]} {
          set waiting 1
        }
      }
      set gap [dict get $gaps $node]
      if {$waiting || $gap < $delay_step / 2} continue
      set count [expr {max(1, int($gap / $delay_step / 2))}]
      delay_node $node $count
      dict set moved $node 1
      incr added $count
    }
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    puts [format "cts: %s round %d, target %.1f ps, groups from %.1f ps (%s) to %.1f ps (%s), %d delay buffers" \
      $label $round $goal [lindex $sorted 1] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted end-1] $added]
    if {$added == 0} {
      break
    }
  }
}

# Pull late groups up the tree
# A group below two gates, such as the event output registers, ended 100 ps after the target, and delay buffers
# can only make a group later. The leaf's driver, or else the nearest gate above it, takes its clock from the
# input of the tree buffer that feeds it, one round at a time, until the group ends before the target, where
# the balance can pad it. The port registers of each interface then stay near the mean arrival.
proc tree_buffer {inst} {
  expr {$inst ne "NULL" && [regexp {^(clkbuf_|clock_split_)} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc pull_up {pin} {
  set driver [net_driver [$pin getNet]]
  if {![tree_buffer $driver]} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  $pin disconnect
  $pin connect $upper
  return 1
}

proc pull_late_groups {nodes target label} {
  global parents leaf_pins block
  for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    set late 0
    set pulled 0
    set moved {}
    foreach node $nodes {
      if {![string match "leaf *" $node] || [node_arrival $node] <= $target} continue
      incr late
      set pins [dict get $leaf_pins $node]
      set net [[lindex $pins 0] getNet]
      set candidates {}
      if {[llength [net_loads $net]] == [llength $pins]} {
        lappend candidates [clock_input [net_driver $net]]
      }
      for {set above [dict get $parents $node]} {$above ne ""} {set above [dict get $parents $above]} {
        set inst [$block findInst $above]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          lappend candidates [$inst findITerm CLK]
        }
      }
      foreach pin $candidates {
        if {[dict exists $moved [[$pin getInst] getName]]} break
        if {[pull_up $pin]} {
          dict set moved [[$pin getInst] getName] 1
          incr pulled
          break
        }
      }
    }
    puts [format "cts: %s pull round %d, %d groups after %.1f ps, %d clock inputs taken one buffer higher" \
      $label $round $late $target $pulled]
    if {$pulled == 0} {
      break
    }
  }
}

# Balance every core_clk group, spine and slices alike, at WC
set core_nodes {}
set axi_nodes {}
dict for {node parent} $parents {
  if {[string match "leaf *" $node] && $parent eq ""} {
    error "the registers of [string range $node 5 end] are below no clock root"
  }
}
dict for {node pins} $registers {
  if {[string match *axi_clock_root_buffer [node_root $node]]} {
    lappend axi_nodes $node
  } else {
    lappend core_nodes $node
  }
}
for {set slice 0} {$slice < 8} {incr slice} {
  lappend core_nodes u_slice_$slice
}
foreach name {clock_trunk clock_centre clock_west_repeater clock_west column_clock_0 spine_clock_0 slice_clock_0} {
  puts [format "cts: %s buffer output at %.1f ps at WC" $name [get_property [get_pins ${name}_buffer/Y] arrival_max_rise]]
}
estimate_parasitics -placement
set core_target [latest_target $core_nodes]
pull_late_groups $core_nodes $core_target core_clk
split_slow_clock_nets "after the pull,"
balance_groups $core_nodes core_clk $core_target

# Balance the AXI registers to the core registers of the register block at WC
# The SDC gives the transfers between the two clocks the pin skew in both directions, which hold repair pads
# once the two trees end together.
set block_registers {}
dict for {node pins} $registers {
  foreach pin $pins {
    if {[string match u_regs.* [get_full_name $pin]] && $node in $core_nodes} {
      lappend block_registers $pin
    }
  }
}
estimate_parasitics -placement
set block_arrival [mean_arrival $block_registers max]
puts [format "cts: %d core_clk registers of the register block at %.1f ps at WC" [llength $block_registers] $block_arrival]

# Aim the AXI tree no later than the core tree's target
# In run T16 the block's core registers read 137 ps over the core target here and came to 22 to 47 ps over it
# once the tree was legalized and repaired, which left the AXI registers 140 ps late at WC.
set axi_target [expr {min($block_arrival, $core_target)}]
puts [format "cts: AXI target %.1f ps at WC" $axi_target]
pull_late_groups $axi_nodes $axi_target axi_clk
split_slow_clock_nets "after the AXI pull,"
balance_groups $axi_nodes axi_clk $axi_target

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Legalize the trunk, the tree and the delay buffers before repair
detailed_placement
estimate_parasitics -placement
set tree_lines [clock_table]
foreach line $tree_lines {
  puts "cts: $line"
}
report_checks -path_delay max -corner WC -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/4_cts.setup_before_repair.rpt
report_checks -path_delay min -corner BC -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/4_cts.hold_before_repair.rpt
foreach line [slack_summary] {
  puts "cts: before repair, $line"
}
set hold_need [hold_need_table 10]
set channel [open $report_dir/4_cts.hold_classes.rpt w]
puts $channel [join $hold_need \n]
close $channel
foreach line $hold_need {
  puts "cts: before repair, $line"
}

# Slew and load of the enables and data that the tree and the gates' new sizes moved, scan_en included, which
# the functional SDC holds at 0
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Give rst_n's loads in the AXI slave a branch of their own on each net of the port's buffer tree
# Those loads take the pin skew as 108 ps of hold, and in run T16 their delay cells went on the trunk, where they
# cost the core's enables from rst_n 150 ps of setup.
set reset_branches 0
set pending [list [[ord::get_db_block] findNet rst_n]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set axi_pins {}
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match u_regs.u_axi_slave.* [$inst getName]]} {
      lappend axi_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } else {
      incr other_loads
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $axi_pins] && $other_loads} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $axi_pins -buffer_name reset_axi_buffer \
      -net_name reset_axi_branch
    incr reset_branches
  }
}
puts "cts: rst_n nets split for the AXI slave's loads: $reset_branches"
estimate_parasitics -placement

# Setup, then hold with margin for the flat timing across both levels and for the final slice views
repair_timing -setup -skip_last_gasp -repair_tns 0 -max_passes 50
set names_before_hold [lmap inst [$block getInsts] {$inst getName}]
repair_hold 10

detailed_placement
check_placement -verbose

# Put the tree and the repair's cells on the supplies
global_connect

write_db $build_dir/4_cts.odb

# Reports
estimate_parasitics -placement
set stage 4_cts
report_cts -out_file $report_dir/$stage.cts.rpt
report_clock_skew -setup -corner WC -digits 1 > $report_dir/$stage.skew.rpt
report_clock_skew -hold -corner BC -digits 1 >> $report_dir/$stage.skew.rpt
report_checks -path_delay max -corner WC -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_bc.rpt
report_checks -path_delay min -corner WC -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $report_dir/$stage.hold_wc.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt

set clock_slew 0.0
set slow_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  set pin_slew [get_property $pin slew_max]
  set clock_slew [expr {max($clock_slew, $pin_slew)}]
  if {$pin_slew > $clock_slew_limit} {
    incr slow_pins
  }
}
write_summary $stage [concat [clock_table] [slack_summary] [list \
  [format "clock pin slew at most %.1f ps at WC, %d register clock pins over %.0f ps" $clock_slew $slow_pins $clock_slew_limit] \
  [hold_cell_table $names_before_hold] \
  [cell_summary]] [port_register_table]]
