# ============================================================================
# layout_hooks.tcl
# Layout tool's own commands behind the flow's names
# ============================================================================

# Extraction handed straight to the timer, which otherwise keeps its
# estimates until a SPEF is read back
proc hook_extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Router's checker alone, writing its report
proc hook_route_check {report bottom_layer top_layer} {
    detailed_route -check_only -output_drc $report \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

# Opens, dead ends and rings by metal alone
proc hook_wiring_faults {} {
    return [check_wiring]
}

# The same faults listed, one a line with its net second
proc hook_wiring_report {} {
    with_output_to_variable text {check_wiring -verbose}
    return $text
}

# Without a bound the tree builder spends skew on the data paths.
proc hook_tree_options {max_skew} {
    return [list -max_skew $max_skew]
}

# Repair buffers no net against crosstalk from its neighbours, which no
# limit asks for. The setting is kept in the database for later stages.
proc hook_no_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

# Speed priced higher against area than the default, under which repair
# stops short of its margin once a step costs more area than its share of
# the period is worth
proc hook_repair_closing {area_per_period} {
    set_opt_config -area_per_period $area_per_period
}
