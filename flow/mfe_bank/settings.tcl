# ============================================================================
# settings.tcl
# Bank partition settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set bank_utilization   0.53
# Clock tree and hold repair still to come after placement
set bank_later_growth  1.05
set bank_row_height    3.78
set bank_site_width    0.48
set bank_core_inset    0.96

# The top is twice as wide as tall with four banks stacked between its
# columns, so a bank of height H is 8 H + 20 um wide (see the outline below).
set top_west_column    180.0
set top_east_column    300.0
set top_south_band     160.0
set top_channel        30.0

# Macro row along the north edge, west to east, all R0
set bank_macro_row {
    RM_IHPSG13_2P_256x32_c2_bm_bist 0
    RM_IHPSG13_2P_256x32_c2_bm_bist 1
    RM_IHPSG13_1P_512x64_c2_bm_bist 0
    RM_IHPSG13_1P_512x32_c2_bm_bist 0
    RM_IHPSG13_1P_512x64_c2_bm_bist 1
}
set bank_macro_gap     30.0
# Keep-outs: pin side for the escape of about 200 pins a macro, other sides
set bank_halo_south    10.0
set bank_halo_side     10.0
# Room for port logic beside the row, and no row pieces in the gaps
set bank_row_margin    60.0
set bank_row_min_width 20.0

# Pins by edge
set bank_west_ports  {dsp_* crd_* cfg_* bist_enable bist_start rst_n scan_mode scan_en scan_in*}
set bank_east_ports  {ret_* evt_* saf_* bist_busy bist_done bist_fail* scan_out*}
set bank_clock_port  clk
set bank_pin_layer_h Metal3
set bank_pin_layer_v Metal2
# East pins one cell row apart on the Metal3 tracks
set bank_east_pin_step 3.78
set bank_east_pin_size {0.72 0.2}
set bank_track_step    0.42

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn_rail_width      0.44
set pdn_top_width       2.2
set pdn_top_pitch       75.6
set pdn_top_offset      13.6
# Macro straps cross the Metal4 supply pins in the lowest 38 um of each macro.
set pdn_macro_m5_width  2.0
set pdn_macro_m5_pitch  12.0
set pdn_macro_m5_offset 4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.62
set place_signal_layers Metal2-Metal5
set place_layer_adjust  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Spare cells. Each region gets its clusters spread over the registers
# whose names match. A cluster's tie pair drives its 16 inputs, eight each,
# the kit's fanout limit.
set spare_regions {
    scheduler {u_header_queue.* u_scheduler.*}  6
    datapath  {u_datapath.* u_bist.*}           6
}
set spare_mix {
    sg13g2_inv_2    2
    sg13g2_nand2_1  2
    sg13g2_nor2_1   1
    sg13g2_mux2_1   1
    sg13g2_xor2_1   1
    sg13g2_buf_2    1
    sg13g2_dfrbpq_1 1
}
set spare_clock_port   clk
set spare_tie_limit    8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count  6
set scan_chain_limit  800
set scan_column_um    40.0
set scan_avoid_ends   {*stage1* *sync*stage1*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too. The header queue's
# entries are gated, and their flops lie spread along the head read's
# columns, so wide clusters keep each gated branch to two levels (diameter
# 60 gave a bank insertion of 1.71 ns and 1,540 buffers, 200 gave 1.50 ns
# and 620 at the tree stage).
set cts_fanout_limit      8
set cts_cluster_size      8
set cts_cluster_diameter  200.0
set cts_buffer_distance   300.0
set cts_max_skew          0.15
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer       sg13g2_buf_16
set cts_macro_clock_pins  *CLK

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
# The macros' data and mask inputs need about 1 ns of hold at the slow
# corner, and a smaller margin left nothing at sign-off.
set repair_setup_margin   0.05
set repair_hold_margin    0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals stay on Metal2 to Metal5. TopMetal1 carries the supply alone.
set route_signal_layers   Metal2-Metal5
set route_bottom_layer    Metal1
set route_top_layer       Metal5
# Metal2 takes the macros' pin escapes and the rails' vias, so it is left
# the most room. Both copies of the decoder under the check macro draw 128
# capture bits from east and west, so the horizontal layers keep less back.
set route_layer_adjust    {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.05}
set route_antenna_cell    sg13g2_antennanp
set route_antenna_margin  30
# Detailed routing starts only where the global routes left setup this near.
set route_setup_floor     -0.10
set route_iterations      64

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells fill the rows first, because plain fill cells leave the
# active area under the kit's global density minimum of 35 %. Placed after
# routing, they left Metal1 clean in the kit's deck.
set fill_cells            {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# ECO on the routed bank
# ----------------------------------------------------------------------------
# Margins under the crosstalk bound (eco.tcl). Routing each round's changes
# moved the bound of the ECC decode paths by up to 0.27 ns after a repair to
# 0.02 ns, and with the gated queue the read-modify-write forward path ended
# 0.05 ns under the bound at a margin of 0.25 ns, so setup keeps 0.40 ns in
# hand, as at the top.
set eco_setup_margin      0.40
set eco_hold_margin       0.05
# Rounds of repair against the crosstalk bound, each routed (eco.tcl)
set eco_bound_rounds      4
# Nets that a round changes are timed from estimates, which count no
# coupling. Couplings were 60% of the bank's capacitance on the gated
# layout, as at the top, so the estimates take the same shares: 1.60 times
# the nominal and 1.12 on top at the slow corner, 0.40 and 0.88 at the fast.
set eco_bound_estimate_scale {slow 1.80 fast 0.35}
# Repair on routed wires only sizes cells, and xor2_1 and a22oi_1 have no
# larger size. Under the bound they drove the forward path's long nets with
# slews of 0.7 to 0.84 ns, 2.2 ns of its 8 ns. A slew limit of 0.5 ns makes
# repair buffer those nets: the bound went from -0.34 ns to +0.38 ns.
set eco_bound_max_slew    0.5
# Every port meets a buffer of its own, which repairs may not take out.
set eco_port_input_buffer  sg13g2_buf_4
set eco_port_output_buffer sg13g2_buf_2
# The functional repairs leave paths that only BIST mode enables, so the
# ECO repairs that mode first and the functional one last.
set eco_modes             {bist func}
