# ============================================================================
# handoff_upf_release_1_4.upf
# Release 1.4 power intent, with clamp_enable
# ============================================================================

upf_version 2.0
set_design_top kittiwake_mfe

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
create_power_domain PD_AON -include_scope
create_power_domain PD_SW  -elements {u_bank0 u_bank1}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD    -domain PD_AON
create_supply_net VSS    -domain PD_AON
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS    -domain PD_SW -reuse

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_SW  -primary_power_net VDD_SW -primary_ground_net VSS

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------
# The clamps are AND gates that the RTL instantiates in the always-on top
# (u_clamp0 and u_clamp1), so this strategy describes them and no tool adds
# cells. Their enable is low while the power controller isolates.
set_isolation iso_switched_banks -domain PD_SW -applies_to outputs \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -clamp_value 0 -location parent
set_isolation_control iso_switched_banks -domain PD_SW \
    -isolation_signal clamp_enable -isolation_sense low -location parent

# ----------------------------------------------------------------------------
# States
# ----------------------------------------------------------------------------
add_port_state VDD    -state {on 1.2}
add_port_state VDD_SW -state {on 1.2} -state {off off}
add_port_state VSS    -state {ground 0.0}

create_pst kittiwake_pst -supplies {VDD VDD_SW VSS}
add_pst_state func        -pst kittiwake_pst -state {on on ground}
add_pst_state func_sw_off -pst kittiwake_pst -state {on off ground}
