# ============================================================================
# clock.sdc
# Top clocks, crossings, resets and derates for every mode
# ============================================================================

# The mode file sets core_period and apb_period before it sources this file.
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Crossings between clk and apb_pclk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. The bridge passes a request and an
# acknowledge through two-flop synchronizers and holds the address, data
# and response stable while they cross, so every crossing is bounded to
# one core period from launch to capture, and hold is not checked across.
set crossing_bound 8.695
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Asynchronous clocks, so hold across them has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Asynchronous clocks, so hold across them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Outside test mode both resets assert asynchronously and are released
# through two-flop synchronizers, so their pins are bounded like a crossing
# and hold is not checked. In scan_shift the mode file holds them high.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# Asynchronous assertion, released through synchronizers.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
