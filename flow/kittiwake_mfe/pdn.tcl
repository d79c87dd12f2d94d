# ============================================================================
# pdn.tcl
# Top power grid on TopMetal1 and TopMetal2 over the banks
# ============================================================================

source flow/lib/setup.tcl
source flow/kittiwake_mfe/settings.tcl

set out_dir $::env(FLOW_OUT)
flow_open $out_dir/1_floorplan.odb $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The switched banks take VDD_SW on their own supply pins, so no bank's grid
# carries another domain's current.
set switched_pattern "^([join $top_switched_banks |])\$"
add_global_connection -net VDD    -inst_pattern "^(?!([join $top_switched_banks |])\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern $switched_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# ----------------------------------------------------------------------------
# Cell grid of the top
# ----------------------------------------------------------------------------
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top_grid -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $pdn_tm1_width \
    -pitch $pdn_tm1_pitch -offset $pdn_tm1_offset
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $pdn_tm2_width \
    -pitch $pdn_tm2_pitch -offset $pdn_tm2_offset -extend_to_boundary -nets {VDD VSS VDD_SW}
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# The TopMetal2 straps of the top cross every bank, and a macro grid with
# connections alone joins them to the banks' TopMetal1 supply straps. The
# VDD_SW straps join only the switched banks, whose straps carry VDD_SW.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mfe_bank"} {
        lappend banks [$inst getName]
    }
}
define_pdn_grid -name bank_grid -macro -instances $banks -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid bank_grid -layers {TopMetal1 TopMetal2}

pdngen

flow_save $out_dir 2_pdn
