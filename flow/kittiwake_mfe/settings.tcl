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
set top_channel      30.0
set top_row_height   3.78
set top_site_width   0.48

# Banks north to south, all R0 so their pins face west and east
set top_banks {u_bank0 u_bank1 u_bank2 u_bank3}
set top_switched_banks {u_bank0 u_bank1}
set top_bank_halo    5.0

# Pins by edge
set top_west_ports   {req_*}
set top_east_ports   {rsp_*}
set top_south_ports  {apb_* saf_* pwr_* scan_* clk rst_n}
set top_pin_layer_h  Metal3
set top_pin_layer_v  Metal2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn_rail_width   0.44
set pdn_tm1_width    2.2
set pdn_tm1_pitch    75.6
set pdn_tm1_offset   13.6
set pdn_tm2_width    4.0
set pdn_tm2_pitch    60.0
set pdn_tm2_offset   20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.45
set place_signal_layers Metal2-TopMetal1
set place_layer_adjust  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# Clamps stand this far outside their bank's pins
set clamp_offset_um     6.0

# The first stage of the APB reset's synchronizer in the core domain reads
# apb_presetn, which only its set_max_delay bounds.
set gate_async_endpoints {u_apb.u_presetn_sync.stage1*}
