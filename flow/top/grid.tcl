# rpu_top taps and power grid

source $::env(FLOW_DIR)/setup.tcl
read_stage $::env(TOP_BUILD)/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps in the spine rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bands for the M8 straps, from the rows in the spine and in each margin
set die_height [[$block getDieArea] yMax]
set spine_low 0
set spine_high $die_height
set south_edge $die_height
set north_edge 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $die_height / 2} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
  set south_edge [expr {min($south_edge, [$box yMin])}]
  set north_edge [expr {max($north_edge, [$box yMax])}]
}
foreach band {spine south north} {
  set band_low($band) $die_height
  set band_high($band) 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $south_edge} {
    set band south
  } elseif {[$box yMin] >= $north_edge} {
    set band north
  } elseif {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
    set band spine
  } else {
    error "grid: row at [expr {[$box yMin] / double($dbu)}] um lies over a slice"
  }
  set band_low($band) [expr {min($band_low($band), [$box yMin])}]
  set band_high($band) [expr {max($band_high($band), [$box yMax])}]
}
foreach band {spine south north} {
  if {$band_high($band) <= $band_low($band)} {
    error "grid: no rows in the $band band"
  }
}
set row_low $band_low(spine)
set row_high $band_high(spine)

# Landing columns of the placed slices, as x centres of their supply pins
proc landing_centres {sig_type} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rpu_slice"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne $sig_type} continue
      foreach shape [$iterm getGeometries] {
        set box [lindex $shape 1]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}
set vdd_columns [landing_centres POWER]
set vss_columns [landing_centres GROUND]

# M9 pitch and offsets from the first slice's columns, checked against every slice
set m9_width [expr {round(1.6 * $dbu)}]
set m9_pitch [expr {[lindex $vdd_columns 1] - [lindex $vdd_columns 0]}]
set tolerance [expr {round(0.05 * $dbu)}]
foreach net {VDD VSS} columns [list $vdd_columns $vss_columns] {
  # pdngen takes a strap's offset at its centre line
  set offset [expr {[lindex $columns 0] % $m9_pitch}]
  foreach centre $columns {
    set miss [expr {($centre - $offset) % $m9_pitch}]
    set miss [expr {min($miss, $m9_pitch - $miss)}]
    if {$miss > $tolerance} {
      error "$net landing column at [expr {$centre / double($dbu)}] um is [expr {$miss / double($dbu)}] um off the M9 grid"
    }
  }
  set m9_offset($net) [expr {$offset / double($dbu)}]
  puts "grid: $net M9 straps every [expr {$m9_pitch / double($dbu)}] um from $m9_offset($net) um over [llength $columns] landing columns"
}
set m9_pitch [expr {$m9_pitch / double($dbu)}]
set m9_width [expr {$m9_width / double($dbu)}]

# Grid of the spine and the die
# Rails on M1 and M2 feed the cells of the spine and margins, and rise by M5 straps to M8 straps
# along each band.
# M9 straps cross the whole die over the slices' landing columns. No M6 strap runs in the spine,
# which leaves M6 to the buses.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

set m8_pitch 10.0
set m8_width 1.6
set m8_offset [expr {$row_low / double($dbu) + 2.0}]
set m8_count [expr {int((($row_high - $row_low) / double($dbu) - 4.0) / $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset -number_of_straps $m8_count

# One pair of M8 straps over each margin's rows
foreach band {south north} {
  set band_centre [expr {($band_low($band) + $band_high($band)) / 2.0 / $dbu}]
  add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing 1.6 \
    -pitch $m8_pitch -offset [expr {$band_centre - $m8_width - 0.8}] -number_of_straps 1
}

foreach net {VDD VSS} {
  add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $m9_pitch -offset $m9_offset($net) \
    -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Keep each via array within four cuts a side, since a larger one leaves M6 and M7 pads wider than
# the 640 nm that those layers allow
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 4 -max_columns 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Landing on the slices
# Each M9 strap joins the slice's M6 supply straps of its net by a stack of vias where it crosses them.
# The vias are spaced out for the V6 and V8 spacing rules, which the default arrays break.
define_pdn_grid -name slice_landing -macro -cells rpu_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slice_landing -layers {M6 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

pdngen

# Check that an M9 strap of its net covers every landing pin, within the slices' track snap
set uncovered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rpu_slice"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set straps {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
    foreach shape [$iterm getGeometries] {
      set pin [lindex $shape 1]
      set covered 0
      foreach strap $straps {
        if {[lindex $strap 0] <= [$pin xMin] + $tolerance && [lindex $strap 1] >= [$pin xMax] - $tolerance} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr uncovered
      }
    }
  }
}
if {$uncovered} {
  error "grid: $uncovered landing pins are not under an M9 strap of their net"
}
puts "grid: every landing pin lies under an M9 strap of its net"

write_db $::env(TOP_BUILD)/2_2_grid.odb
