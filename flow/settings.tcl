# Physical flow settings for zdec, by stage

# Libraries
set site asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}

# Floorplan
set core_utilization 0.47
set core_aspect 1.5
set core_margin 2.16
set height_step 2.16
set width_step 0.054

# Macro columns, in um from the core's lower-left corner
set macro_halo 2.0
set macro_edge_clearance 14.0
set macro_x_step 0.054
set macro_y_step 0.048
set cache_column_a_x 24.0
set cache_column_b_x_share [expr {108.0 / 175.0}]
set cache_column_bottom 20.0
# Between stacked cache macros: M4 spacing to the lowest read pin needs about 0.1 um; 1.44 um leaves room
# for the router's access to the pins on both edges.
set cache_macro_gap 1.44

# Orientations: fakeram pins sit on the macro's west edge, so MY faces them east.
set macro_orientations {
  u_reorder.g_buffer*          MY
  {g_tile_cache\[[0246]\]*}    MY
  {g_tile_cache\[[1357]\]*}    R0
  u_request.u_metadata.u_macro MY
  u_request.u_tags.u_macro     R0
}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 10.0
set pin_edges {
  west  {mem_req_* mem_rsp_*}
  east  {smp_*}
  north {tex_req_* ring_* clk rst_n ring_clk ring_rst_n}
  south {scan_* test_mode}
}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: bumps at 50 um pitch, the first half a pitch from the core's lower-left corner
set bump_pitch 50.0
set upper_strap_width 1.6
set upper_strap_pitch 10.0
set grid_macro_halo 1.0
set bump_footprint 20.0

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set layer_adjustment 0.25

# Scan
set scan_flop_swaps {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_chains 16

# Placement
set place_density 0.55
set place_routability 0
set repair_setup_after_place 1
set slvt_share_limit 0.32
