# ============================================================================
# settings.tcl
# Top settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set top_west_column  180.0
set top_east_column  300.0
set top_south_band   160.0
set top_channel      24.0
set top_row_height   3.78
set top_site_width   0.48

# Banks north to south, all R0 so their pins face west and east
set top_banks {u_bank0 u_bank1 u_bank2 u_bank3}
set top_switched_banks {u_bank0 u_bank1}
set top_bank_halo    5.0

# The north margin holds the VDD_SW bar and the south strip the VDD and VSS
# bars. Neither has rows.
set top_north_margin_min 16.0
set top_south_strip      52.92

# Pins by edge
set top_west_ports   {req_*}
set top_east_ports   {rsp_*}
set top_south_ports  {apb_* saf_* pwr_* scan_* clk rst_n}
set top_pin_layer_h  Metal3
set top_pin_layer_v  Metal2

# Units kept as modules, by region
set top_region_units {
    west  {u_skid u_decode_a u_decode_b u_compare u_dispatch}
    east  {u_rob}
    south {u_apb u_regs u_bist u_power u_rst_core u_rst_apb}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The top's straps share the banks' lattice of TopMetal1 straps, VSS first.
set pdn_rail_width     0.44
set pdn_lattice_pitch  75.6
set pdn_lattice_vss    13.46
set pdn_tm1_width      2.2
# TopMetal2 straps cover about a quarter of the area over the banks, which
# meets the layer's minimum density without fill.
set pdn_tm2_width      10.0
set pdn_trunk_width    10.0
set pdn_tap_length     2.0
set pdn_tap_width      10.0
set pdn_north_bar      15.0
set pdn_south_bar      23.5
set pdn_bar_gap        2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.45
# Units of the south band are held to a stretch of it at this density.
set place_region_density 0.3
set place_signal_layers Metal2-TopMetal1
set place_layer_adjust  {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3 TopMetal1 0.15}
# Nets longer than this run on the upper layers. Metal4 takes part of their
# vertical runs, since TopMetal1 alone left the east column short of tracks.
set place_long_net_um     800.0
set place_long_net_layers Metal4-TopMetal1
# Longer wires get repeaters. Unrepeated wires of 1 to 2 mm between the
# columns took up to 0.8 ns each under the crosstalk bound (every coupling
# doubled), where the flow's own timing saw half of it.
set place_max_wire_um     1000.0

# Spare cells. Each region's clusters spread over the cells of its units
# (top_region_units), about one cluster for 1,200 cells and at least three
# a region, with four in the west column for its length. A cluster's tie
# pair drives its 16 inputs, eight each, the kit's fanout limit.
set spare_clusters {
    west   4
    east   7
    south  3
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

# Clamps stand this far outside their bank's pins, and the registers at the
# pins twice as far and 2 um more. On the east edge the clamps then stand
# beyond the TopMetal1 strap beside the banks, whose via stacks down to the
# rails leave 13 of the 21 vertical tracks in its gcell column.
set clamp_offset_um     11.0

# Keep-outs. The band beside each bank's return pins is kept clear of other
# cells while placement runs and opened before repair, so that the buffers
# and hold cells on the clamps' and status registers' nets stand beside
# them. The channels take cells only within the window about the clock pin
# of the bank above them.
set place_return_band_width    100.0
set place_return_band_margin   20.0
set place_channel_window       300.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The kit's Liberty allows a fanout of 8, which binds the trees too.
set cts_fanout_limit      8
set cts_cluster_size      8
set cts_cluster_diameter  60.0
set cts_buffer_distance   300.0
# The tree builder keeps back 0.3 to 0.4 ns for what legalizing and routing
# may add, more than a bound of 0.15 ns, and on the Release 1.3
# placement it then balanced the bank pins at 1.68 to 1.92 ns through detours.
# At 0.25 ns, within the register skew target of 0.55 ns, the pins came at
# 1.45 to 1.52 ns and the register mean at 2.59 ns, and 0.40 ns gave the same.
set cts_max_skew          0.25
# The tree leaves the 1.5 to 2 mm wires across the channels to the banks'
# clock pins without repeaters. A buf_2 on one of them made that pin 0.5 ns
# late, and buf_4 on two of them 0.3 ns late, which the whole tree then
# waited for.
set cts_buffers           {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer       sg13g2_buf_16
# Targets of Kittiwake-MFE Specification, section 4.4, at the slow corner,
# held on the placement's estimates, which routing moved by -0.13 to +0.1 ns
set cts_bank_pin_limit    1.75
set cts_latency_limit     3.1
set repair_setup_margin   0.05
set repair_hold_margin    0.05

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# The first stage of the APB reset's synchronizer in the core domain reads
# apb_presetn, which only its set_max_delay bounds.
set gate_async_endpoints {u_apb*u_presetn_sync*stage1*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals run up to TopMetal1. TopMetal2 carries the supply alone. The
# detailed router takes the same layer reserve as the global routes.
set route_signal_layers   Metal2-TopMetal1
set route_bottom_layer    Metal1
set route_top_layer       TopMetal1
set route_layer_adjust    $place_layer_adjust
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
# ECO on the routed top
# ----------------------------------------------------------------------------
# The flat timing takes the port delays from the mean arrival at every
# register, the banks' included, which lay 0.3 ns earlier than the top's own
# mean at the slow corner. Setup keeps that in hand on top of 0.1 ns.
set eco_setup_margin      0.40
# The core inputs are timed from the flat timing's reference, which lay
# 0.37 ns later than the top's own at the slow corner on the Release 1.2
# layouts (crosstalk bound of the ECO trials). The margin above covers what
# is left.
set eco_core_input_lead   0.40
set eco_hold_margin       0.05
# At the fast corner the flat timing's reference lay 0.09 ns later than the
# top's own on the Release 1.3 layouts, and the response outputs read 0.034 ns
# under the crosstalk bound's hold there after an ECO that held them at
# +0.10 ns against the top's own reference. Hold at the core outputs keeps
# that much in hand.
set eco_core_output_hold_lead 0.12
# Routed rounds of repair (eco.tcl): under the crosstalk bound, on the flow's
# own extraction, and a last one of setup alone under the bound. Two bound
# rounds left the BIST start into u_bank2 0.21 ns short of the bound after
# routing, so there are three.
set eco_round_kinds       {bound bound bound flow setup}
# Repair against the bound in Release 1.2 stopped short of its margin at
# every round, on its default price of area against period, with 270% of the
# cells' area still free, and the routed top read 0.18 ns under the bound.
# Area counts for little at the top, so speed is priced higher.
set eco_area_per_period   20
# Sign-off extracts with 12% more resistance and capacitance than the flow,
# so the ECO keeps that much of each slew and load limit in hand.
set eco_slew_margin       15
# Under the bound, repair kept slews of 1 to 1.5 ns from weak drivers on
# long wires, which the library's limits allow.
set eco_bound_max_slew    0.8
# Nets that a repair under the bound changes are timed from estimates. Their
# capacitance takes the bound's share: couplings were 61% of the top's
# capacitance on the Release 1.2 layouts (crosstalk bound), so the slow
# corner counts 1.61 times the nominal, and 1.12 on top as sign-off does,
# and the fast corner 0.39 times, and 0.88 on top.
set eco_bound_estimate_scale {slow 1.80 fast 0.34}
# The last round takes the repeaters off every path within this much of
# the bound: a path at the bound before that round's routing missed it by
# 0.15 ns after, through a chain of eight repeaters out and back on 1.7 mm
# of Metal5.
set eco_rebuffer_slack    0.2
set eco_cap_margin        15
# Every port that switches meets a buffer of its own, which repairs may not
# take out.
set eco_port_input_buffer  sg13g2_buf_4
set eco_port_output_buffer sg13g2_buf_2
set eco_clock_ports        {clk apb_pclk}
# After the ECO, an input whose one cell stands over this far from its pin
# gets a repeater at the pin (port_eco.tcl). On the Release 1.2 layouts
# scan_in[8] and scan_in[10] ran 745 um to their first cell, and the
# block's models read them up to 16 ps off the netlist; the next input lay
# 140 um from its cell.
set port_eco_reach_um      400
set port_eco_input_buffer  sg13g2_buf_8
# The functional repairs leave the reset port's path in scan shift, which
# the synchronizer bypass opens, so that mode is repaired first. The BIST
# start and status paths are timed in bist alone, which the crosstalk bound
# found 0.27 ns short when only func was repaired.
set eco_modes              {scan_shift func bist}
