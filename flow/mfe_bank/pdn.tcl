# ============================================================================
# pdn.tcl
# Bank power grid on Metal5 and TopMetal1
# ============================================================================

source flow/lib/setup.tcl
source flow/mfe_bank/settings.tcl

set out_dir $::env(FLOW_OUT)
flow_open $out_dir/1_floorplan.odb $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------
# TopMetal1 straps run the full height and are the bank's supply pins.
define_pdn_grid -name bank_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid bank_grid -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid bank_grid -layer TopMetal1 -width $pdn_top_width \
    -pitch $pdn_top_pitch -offset $pdn_top_offset -extend_to_boundary
# The rails climb straight to TopMetal1, so Metal5 stays free for signals
# outside the macros.
add_pdn_connect -grid bank_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $sram_masters] \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $pdn_macro_m5_width \
    -pitch $pdn_macro_m5_pitch -offset $pdn_macro_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

flow_save $out_dir 2_pdn
