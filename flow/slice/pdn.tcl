# rpu_slice taps and power grid

source $::env(FLOW_DIR)/load.tcl
load_stage 2_2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps and end caps, with rows cut around the macros
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name slice_grid -voltage_domains CORE
add_pdn_stripe -grid slice_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid slice_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid slice_grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid slice_grid -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid slice_grid -layers {M1 M2}
add_pdn_connect -grid slice_grid -layers {M2 M5}
add_pdn_connect -grid slice_grid -layers {M5 M6}

# Double the M5 straps over each register file. At the core pitch only one pair crosses its 8.36 um, which gave
# 1.03% of static drop at the south edge. The extra pairs stand halfway between the core pairs, so that the two
# grids' straps either coincide or keep the strap spacing.
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set regfile_pitch [expr {$m5_strap_pitch / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set macro_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set offset [expr {fmod($core_x + $m5_strap_offset - $macro_x, $regfile_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $regfile_pitch}]
  }
  set grid regfile_[$inst getName]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
  add_pdn_stripe -grid $grid -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $regfile_pitch -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# Macros join the M5 straps from their M4 supply pins
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# Supply pins only where the top lands its stacked vias on the M6 straps, so that the drop is computed from that feed
proc landing_pins {net_name offset} {
  global block dbu landing_pitch landing_width slice_width m6_strap_width top_supply_layer
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set layer [[$block getTech] findLayer $top_supply_layer]
  set half [expr {round($landing_width * $dbu / 2)}]
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      if {[$wire getDY] != round($m6_strap_width * $dbu)} continue
      for {set x $offset} {$x + $landing_width / 2 < $slice_width} {set x [expr {$x + $landing_pitch}]} {
        set center [expr {round($x * $dbu)}]
        if {$center - $half < [$wire xMin] || $center + $half > [$wire xMax]} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$center - $half}] [$wire yMin] [expr {$center + $half}] [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "$net_name: $count landing pins on $top_supply_layer"
  if {$count == 0} {
    error "no landing pins for $net_name"
  }
}
landing_pins VDD $landing_offset_vdd
landing_pins VSS $landing_offset_vss

write_db $build_dir/2_3_pdn.odb
