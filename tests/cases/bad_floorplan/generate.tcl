# Bad slice floorplan for check_floorplan

# Kit views
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
set db [ord::get_db]
set tech [ord::get_db_tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip rpu_slice]
$block setDefUnits 1000
proc um {value} {
  return [expr {round($value * 1000)}]
}

# The planned outline, so that only the faults below are found
$block setDieArea [odb::Rect x [um 0] [um 0] [um 155.52] [um 125.28]]
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
for {set row 0} {$row < 448} {incr row} {
  set y [um [expr {2.16 + 0.27 * $row}]]
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block row_$row $site [um 0.432] $y $orient HORIZONTAL 2864 54
}
$block setCoreArea [odb::Rect x [um 0.432] [um 2.16] [um 155.088] [um 123.12]]

# Fault: a register file turned by 90 degrees, with a buffer in its halo
set macro [odb::dbInst_create $block [$db findMaster fakeregfile_128x64] u_link_0]
$macro setOrient R90
$macro setLocation [um 40.0] [um 60.0]
$macro setPlacementStatus FIRM
set intruder [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] intruder]
$intruder setLocation [um 39.96] [um 59.94]
$intruder setPlacementStatus PLACED

# Fault: a signal pin on the left edge on M4
proc signal_port {name direction layer x1 y1 x2 y2} {
  global block tech
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [um $x1] [um $y1] [um $x2] [um $y2]
  $bpin setPlacementStatus FIRM
  return $net
}
signal_port ord_valid INPUT M4 0 50.0 0.192 50.024

# Fault: a supply strap on M7
set vdd [odb::dbNet_create $block VDD]
$vdd setSigType POWER
$vdd setSpecial
set strap [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $strap [$tech findLayer M7] [um 10.0] [um 2.16] [um 10.4] [um 123.12] STRIPE

# Fault: one chain of 451 scan flops, over the 450 limit, and one plain flop
set scan_input [signal_port scan_in\[0\] INPUT M5 60.0 125.088 60.024 125.28]
set scan_output [signal_port scan_out\[0\] OUTPUT M5 61.0 125.088 61.024 125.28]
set scan_enable [signal_port scan_en INPUT M5 62.0 125.088 62.024 125.28]
set clock [signal_port clk INPUT M5 63.0 125.088 63.024 125.28]
set previous $scan_input
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
for {set index 0} {$index < 451} {incr index} {
  set flop [odb::dbInst_create $block $flop_master f$index]
  $flop setLocation [um [expr {60.0 + 1.404 * ($index % 60)}]] [um [expr {70.2 + 0.27 * ($index / 60)}]]
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $previous
  if {$index == 450} {
    set previous $scan_output
  } else {
    set previous [odb::dbNet_create $block q$index]
  }
  [$flop findITerm QN] connect $previous
}
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] plain]
$plain setLocation [um 60.0] [um 100.0]
$plain setPlacementStatus PLACED

set case_dir [file dirname [info script]]
write_def $case_dir/bad_floorplan.def
puts "wrote $case_dir/bad_floorplan.def"
