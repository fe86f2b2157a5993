# Bad slice and top layouts for slvt_share and layout_figures

# Kit views
set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(BAD_LAYOUT_DIR)
file mkdir $out_dir
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
proc um {value} {
  return [expr {round($value * 1000)}]
}

# Place a cell at a point of a block
proc cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A port with its pin on the top edge
proc port {block name direction x} {
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  set bpin [odb::dbBPin_create $bterm]
  set top [[$block getDieArea] yMax]
  odb::dbBox_create $bpin [[[$block getDb] getTech] findLayer M5] [um $x] [expr {$top - 192}] [expr {[um $x] + 24}] $top
  $bpin setPlacementStatus FIRM
  return $net
}

# Join a row of scan flops from one net to another, with a buffer after the first flop
proc chain {block flop_master buffer_master prefix count from to x y} {
  set previous $from
  for {set index 0} {$index < $count} {incr index} {
    set flop [cell $block $flop_master $prefix$index [expr {$x + 1.404 * ($index % 60)}] [expr {$y + 0.27 * ($index / 60)}]]
    [$flop findITerm SI] connect $previous
    set previous [odb::dbNet_create $block ${prefix}q$index]
    [$flop findITerm QN] connect $previous
    if {$index == 0} {
      set buffer [cell $block $buffer_master ${prefix}buffer [expr {$x - 1.0}] $y]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block ${prefix}buffered]
      [$buffer findITerm Y] connect $previous
    }
  }
  if {$to ne ""} {
    foreach iterm [$previous getITerms] {
      $iterm disconnect
    }
    set last [$block findInst $prefix[expr {$count - 1}]]
    [$last findITerm QN] connect $to
  }
}

# Slice at the planned outline
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set db [ord::get_db]
set chip [odb::dbChip_create $db [ord::get_db_tech]]
set slice [odb::dbBlock_create $chip rpu_slice]
$slice setDefUnits 1000
$slice setDieArea [odb::Rect x 0 0 [um 183.6] [um 153.36]]
$slice setCoreArea [odb::Rect x [um 0.432] [um 2.16] [um 183.168] [um 151.2]]
set flop_r [$db findMaster SDFHx1_ASAP7_75t_R]
set buffer_r [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_sl [$db findMaster BUFx2_ASAP7_75t_SL]

# Fault: a chain of 501 flops, over the limit of 500
set slice_in0 [port $slice scan_in\[0\] INPUT 60.0]
set slice_out0 [port $slice scan_out\[0\] OUTPUT 61.0]
chain $slice $flop_r $buffer_r long 501 $slice_in0 $slice_out0 20.0 20.0

# Fault: a chain that stops, so that its scan output ends no chain
set slice_in1 [port $slice scan_in\[1\] INPUT 62.0]
port $slice scan_out\[1\] OUTPUT 63.0
chain $slice $flop_r $buffer_r stop 2 $slice_in1 "" 20.0 60.0

# Fault: a scan flop on no chain, its scan input tied to its own output
set loose [cell $slice $flop_r loose 20.0 80.0]
set loose_q [odb::dbNet_create $slice loose_q]
[$loose findITerm QN] connect $loose_q
[$loose findITerm SI] connect $loose_q

# Fault: 300 SLVT buffers, over 28% of the slice's cells; taps are not counted
for {set index 0} {$index < 300} {incr index} {
  cell $slice $buffer_sl fast$index [expr {100.0 + 0.27 * ($index % 100)}] [expr {100.0 + 0.27 * ($index / 100)}]
}
for {set index 0} {$index < 1000} {incr index} {
  cell $slice [$db findMaster TAPCELL_ASAP7_75t_SL] tap$index [expr {1.0 + 0.54 * ($index % 300)}] [expr {140.0 + 0.27 * ($index / 300)}]
}
write_db $out_dir/rpu_slice.odb
puts "wrote $out_dir/rpu_slice.odb"

# Abstract of the bad slice, with its four scan pins
set lef_file $out_dir/rpu_slice.lef
set handle [open $lef_file w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $handle "MACRO rpu_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 183.6 BY 153.36 ;"
foreach {name direction x} {scan_in[0] INPUT 60.0 scan_out[0] OUTPUT 61.0 scan_in[1] INPUT 62.0 scan_out[1] OUTPUT 63.0} {
  puts $handle "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;"
  puts $handle "        RECT $x 153.168 [expr {$x + 0.024}] 153.36 ;\n    END\n  END $name"
}
puts $handle "END rpu_slice\n\nEND LIBRARY"
close $handle

# Top with eight slices in two rows, in a database of its own
set top_db [odb::dbDatabase_create]
odb::read_lef $top_db $tech_lef
foreach lef [concat $cell_lefs [list $lef_file]] {
  odb::read_lef $top_db $lef
}
set top_chip [odb::dbChip_create $top_db [$top_db getTech]]
set top [odb::dbBlock_create $top_chip rpu_top]
$top setDefUnits 1000
$top setDieArea [odb::Rect x 0 0 [um 790.0] [um 376.72]]
$top setCoreArea [odb::Rect x 0 0 [um 790.0] [um 376.72]]

# Fault: a channel of 15 um between u_slice_1 and u_slice_2
set slice_master [$top_db findMaster rpu_slice]
foreach {index x} {0 10.0 1 203.6 2 402.2 3 595.8} {
  foreach {row y orient} {0 10.0 R0 4 216.72 MX} {
    set inst [odb::dbInst_create $top $slice_master u_slice_[expr {$index + $row}]]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
  }
}

# Fault: the top's chain through u_slice_0 takes its 501 flops; and SLVT flops in the top
set top_in0 [port $top scan_in\[0\] INPUT 300.0]
set top_out0 [port $top scan_out\[0\] OUTPUT 301.0]
set u_slice_0 [$top findInst u_slice_0]
[$u_slice_0 findITerm scan_in\[0\]] connect $top_in0
[$u_slice_0 findITerm scan_out\[0\]] connect $top_out0
set top_in1 [port $top scan_in\[1\] INPUT 302.0]
set top_out1 [port $top scan_out\[1\] OUTPUT 303.0]
chain $top [$top_db findMaster SDFHx1_ASAP7_75t_SL] [$top_db findMaster BUFx2_ASAP7_75t_R] own 3 $top_in1 $top_out1 300.0 180.0
odb::write_db $top_db $out_dir/rpu_top.odb
puts "wrote $out_dir/rpu_top.odb"
