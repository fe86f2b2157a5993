# rpu_slice flow settings

# Outline, derived in the budgets document
set slice_width 183.6
set slice_height 153.36
set core_margin_x 0.432
set core_margin_y 2.16
set site_name asap7sc7p5t

# Utilization: the routed target, and the most that placement may reach before tree, repair and hold buffers
set routed_utilization_pct 53.0
set placed_utilization_max_pct 51.0

# Macros
set macro_halo_x 1.08
set macro_halo_y 0.54
set hold_band_width 4.32
set hold_band_density 40
set macro_grid_x 0.054
set macro_grid_y 2.16

# Regions beside the symbol table, kept for late fixes
set spare_region_size {12.96 8.64}
set spare_region_density 20
set low_density_size {12.96 25.92}
set low_density_density 45

# Signal pins: all on the spine edge, which is the top edge of the slice as placed in the south row
set pin_layer M5
set pin_edge top
set pin_pitch 0.336
set pin_size {0.024 0.192}
set pin_order {
  rst_n scan_en scan_in* cfg_tick_size*
  ord_data* ord_credit
  bq_valid bq_data*
  ord_valid clk
  evt_credit evt_valid evt_data*
  stat_resting* stat_busy stat_update_drop scan_out*
}

# Power grid: M1 and M2 rails, M5 and M6 straps, ending on M6
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# Landing columns of the top's stacked vias on the M6 straps, from the slice's left edge
set landing_pitch 9.68
set landing_width 1.6
set landing_offset_vdd 2.5
set landing_offset_vss 7.34

# Routing layers
set min_routing_layer M2
set max_routing_layer M6
set top_supply_layer M6

# Placement
set placement_density 0.5
set tap_distance 25

# Scan
set max_chain_length 450

# Cells that neither synthesis nor repair may use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
