# ============================================================================
# kittiwake_mfe.upf
# Power domains of the top and its switched banks
# ============================================================================

upf_version 2.1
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
# The clamps already stand in the always-on top as four groups of AND gates
# (u_clamp0_west, u_clamp0_east, u_clamp1_west, u_clamp1_east), each gate
# one sg13g2_and2_1 of mfe_iso_and. Each strategy lists its gates with
# -instance so that a tool takes them as the isolation and inserts no cell.
# A group's enable is scan_mode | ~isolate_q from its own isolation flop, so
# it is low while the group isolates.
set_isolation iso_bank0_west -domain PD_SW -applies_to outputs \
    -elements {u_bank0/crd_return} \
    -isolation_signal u_clamp0_west/enable -isolation_sense low \
    -clamp_value 0 -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -instance {{u_clamp0_west/g_bit[0]/u_clamp/u_clamp u_bank0/crd_return}}

set_isolation iso_bank0_east -domain PD_SW -applies_to outputs \
    -elements {
        u_bank0/bist_busy u_bank0/bist_done u_bank0/bist_fail
        u_bank0/bist_fail_macro u_bank0/bist_fail_addr u_bank0/ret_valid
        u_bank0/ret_rob u_bank0/ret_write u_bank0/ret_status u_bank0/ret_data
        u_bank0/evt_valid u_bank0/evt_kind u_bank0/evt_row u_bank0/evt_macro
        u_bank0/evt_half u_bank0/evt_syndrome u_bank0/saf_decoder_mismatch
        u_bank0/scan_out
    } \
    -isolation_signal u_clamp0_east/enable -isolation_sense low \
    -clamp_value 0 -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -instance {
        {u_clamp0_east/g_bit[115]/u_clamp/u_clamp u_bank0/bist_busy}
        {u_clamp0_east/g_bit[114]/u_clamp/u_clamp u_bank0/bist_done}
        {u_clamp0_east/g_bit[113]/u_clamp/u_clamp u_bank0/bist_fail}
        {u_clamp0_east/g_bit[112]/u_clamp/u_clamp u_bank0/bist_fail_macro[2]}
        {u_clamp0_east/g_bit[111]/u_clamp/u_clamp u_bank0/bist_fail_macro[1]}
        {u_clamp0_east/g_bit[110]/u_clamp/u_clamp u_bank0/bist_fail_macro[0]}
        {u_clamp0_east/g_bit[109]/u_clamp/u_clamp u_bank0/bist_fail_addr[8]}
        {u_clamp0_east/g_bit[108]/u_clamp/u_clamp u_bank0/bist_fail_addr[7]}
        {u_clamp0_east/g_bit[107]/u_clamp/u_clamp u_bank0/bist_fail_addr[6]}
        {u_clamp0_east/g_bit[106]/u_clamp/u_clamp u_bank0/bist_fail_addr[5]}
        {u_clamp0_east/g_bit[105]/u_clamp/u_clamp u_bank0/bist_fail_addr[4]}
        {u_clamp0_east/g_bit[104]/u_clamp/u_clamp u_bank0/bist_fail_addr[3]}
        {u_clamp0_east/g_bit[103]/u_clamp/u_clamp u_bank0/bist_fail_addr[2]}
        {u_clamp0_east/g_bit[102]/u_clamp/u_clamp u_bank0/bist_fail_addr[1]}
        {u_clamp0_east/g_bit[101]/u_clamp/u_clamp u_bank0/bist_fail_addr[0]}
        {u_clamp0_east/g_bit[100]/u_clamp/u_clamp u_bank0/ret_valid}
        {u_clamp0_east/g_bit[99]/u_clamp/u_clamp u_bank0/ret_rob[3]}
        {u_clamp0_east/g_bit[98]/u_clamp/u_clamp u_bank0/ret_rob[2]}
        {u_clamp0_east/g_bit[97]/u_clamp/u_clamp u_bank0/ret_rob[1]}
        {u_clamp0_east/g_bit[96]/u_clamp/u_clamp u_bank0/ret_rob[0]}
        {u_clamp0_east/g_bit[95]/u_clamp/u_clamp u_bank0/ret_write}
        {u_clamp0_east/g_bit[94]/u_clamp/u_clamp u_bank0/ret_status[1]}
        {u_clamp0_east/g_bit[93]/u_clamp/u_clamp u_bank0/ret_status[0]}
        {u_clamp0_east/g_bit[92]/u_clamp/u_clamp u_bank0/ret_data[63]}
        {u_clamp0_east/g_bit[91]/u_clamp/u_clamp u_bank0/ret_data[62]}
        {u_clamp0_east/g_bit[90]/u_clamp/u_clamp u_bank0/ret_data[61]}
        {u_clamp0_east/g_bit[89]/u_clamp/u_clamp u_bank0/ret_data[60]}
        {u_clamp0_east/g_bit[88]/u_clamp/u_clamp u_bank0/ret_data[59]}
        {u_clamp0_east/g_bit[87]/u_clamp/u_clamp u_bank0/ret_data[58]}
        {u_clamp0_east/g_bit[86]/u_clamp/u_clamp u_bank0/ret_data[57]}
        {u_clamp0_east/g_bit[85]/u_clamp/u_clamp u_bank0/ret_data[56]}
        {u_clamp0_east/g_bit[84]/u_clamp/u_clamp u_bank0/ret_data[55]}
        {u_clamp0_east/g_bit[83]/u_clamp/u_clamp u_bank0/ret_data[54]}
        {u_clamp0_east/g_bit[82]/u_clamp/u_clamp u_bank0/ret_data[53]}
        {u_clamp0_east/g_bit[81]/u_clamp/u_clamp u_bank0/ret_data[52]}
        {u_clamp0_east/g_bit[80]/u_clamp/u_clamp u_bank0/ret_data[51]}
        {u_clamp0_east/g_bit[79]/u_clamp/u_clamp u_bank0/ret_data[50]}
        {u_clamp0_east/g_bit[78]/u_clamp/u_clamp u_bank0/ret_data[49]}
        {u_clamp0_east/g_bit[77]/u_clamp/u_clamp u_bank0/ret_data[48]}
        {u_clamp0_east/g_bit[76]/u_clamp/u_clamp u_bank0/ret_data[47]}
        {u_clamp0_east/g_bit[75]/u_clamp/u_clamp u_bank0/ret_data[46]}
        {u_clamp0_east/g_bit[74]/u_clamp/u_clamp u_bank0/ret_data[45]}
        {u_clamp0_east/g_bit[73]/u_clamp/u_clamp u_bank0/ret_data[44]}
        {u_clamp0_east/g_bit[72]/u_clamp/u_clamp u_bank0/ret_data[43]}
        {u_clamp0_east/g_bit[71]/u_clamp/u_clamp u_bank0/ret_data[42]}
        {u_clamp0_east/g_bit[70]/u_clamp/u_clamp u_bank0/ret_data[41]}
        {u_clamp0_east/g_bit[69]/u_clamp/u_clamp u_bank0/ret_data[40]}
        {u_clamp0_east/g_bit[68]/u_clamp/u_clamp u_bank0/ret_data[39]}
        {u_clamp0_east/g_bit[67]/u_clamp/u_clamp u_bank0/ret_data[38]}
        {u_clamp0_east/g_bit[66]/u_clamp/u_clamp u_bank0/ret_data[37]}
        {u_clamp0_east/g_bit[65]/u_clamp/u_clamp u_bank0/ret_data[36]}
        {u_clamp0_east/g_bit[64]/u_clamp/u_clamp u_bank0/ret_data[35]}
        {u_clamp0_east/g_bit[63]/u_clamp/u_clamp u_bank0/ret_data[34]}
        {u_clamp0_east/g_bit[62]/u_clamp/u_clamp u_bank0/ret_data[33]}
        {u_clamp0_east/g_bit[61]/u_clamp/u_clamp u_bank0/ret_data[32]}
        {u_clamp0_east/g_bit[60]/u_clamp/u_clamp u_bank0/ret_data[31]}
        {u_clamp0_east/g_bit[59]/u_clamp/u_clamp u_bank0/ret_data[30]}
        {u_clamp0_east/g_bit[58]/u_clamp/u_clamp u_bank0/ret_data[29]}
        {u_clamp0_east/g_bit[57]/u_clamp/u_clamp u_bank0/ret_data[28]}
        {u_clamp0_east/g_bit[56]/u_clamp/u_clamp u_bank0/ret_data[27]}
        {u_clamp0_east/g_bit[55]/u_clamp/u_clamp u_bank0/ret_data[26]}
        {u_clamp0_east/g_bit[54]/u_clamp/u_clamp u_bank0/ret_data[25]}
        {u_clamp0_east/g_bit[53]/u_clamp/u_clamp u_bank0/ret_data[24]}
        {u_clamp0_east/g_bit[52]/u_clamp/u_clamp u_bank0/ret_data[23]}
        {u_clamp0_east/g_bit[51]/u_clamp/u_clamp u_bank0/ret_data[22]}
        {u_clamp0_east/g_bit[50]/u_clamp/u_clamp u_bank0/ret_data[21]}
        {u_clamp0_east/g_bit[49]/u_clamp/u_clamp u_bank0/ret_data[20]}
        {u_clamp0_east/g_bit[48]/u_clamp/u_clamp u_bank0/ret_data[19]}
        {u_clamp0_east/g_bit[47]/u_clamp/u_clamp u_bank0/ret_data[18]}
        {u_clamp0_east/g_bit[46]/u_clamp/u_clamp u_bank0/ret_data[17]}
        {u_clamp0_east/g_bit[45]/u_clamp/u_clamp u_bank0/ret_data[16]}
        {u_clamp0_east/g_bit[44]/u_clamp/u_clamp u_bank0/ret_data[15]}
        {u_clamp0_east/g_bit[43]/u_clamp/u_clamp u_bank0/ret_data[14]}
        {u_clamp0_east/g_bit[42]/u_clamp/u_clamp u_bank0/ret_data[13]}
        {u_clamp0_east/g_bit[41]/u_clamp/u_clamp u_bank0/ret_data[12]}
        {u_clamp0_east/g_bit[40]/u_clamp/u_clamp u_bank0/ret_data[11]}
        {u_clamp0_east/g_bit[39]/u_clamp/u_clamp u_bank0/ret_data[10]}
        {u_clamp0_east/g_bit[38]/u_clamp/u_clamp u_bank0/ret_data[9]}
        {u_clamp0_east/g_bit[37]/u_clamp/u_clamp u_bank0/ret_data[8]}
        {u_clamp0_east/g_bit[36]/u_clamp/u_clamp u_bank0/ret_data[7]}
        {u_clamp0_east/g_bit[35]/u_clamp/u_clamp u_bank0/ret_data[6]}
        {u_clamp0_east/g_bit[34]/u_clamp/u_clamp u_bank0/ret_data[5]}
        {u_clamp0_east/g_bit[33]/u_clamp/u_clamp u_bank0/ret_data[4]}
        {u_clamp0_east/g_bit[32]/u_clamp/u_clamp u_bank0/ret_data[3]}
        {u_clamp0_east/g_bit[31]/u_clamp/u_clamp u_bank0/ret_data[2]}
        {u_clamp0_east/g_bit[30]/u_clamp/u_clamp u_bank0/ret_data[1]}
        {u_clamp0_east/g_bit[29]/u_clamp/u_clamp u_bank0/ret_data[0]}
        {u_clamp0_east/g_bit[28]/u_clamp/u_clamp u_bank0/evt_valid}
        {u_clamp0_east/g_bit[27]/u_clamp/u_clamp u_bank0/evt_kind[1]}
        {u_clamp0_east/g_bit[26]/u_clamp/u_clamp u_bank0/evt_kind[0]}
        {u_clamp0_east/g_bit[25]/u_clamp/u_clamp u_bank0/evt_row[8]}
        {u_clamp0_east/g_bit[24]/u_clamp/u_clamp u_bank0/evt_row[7]}
        {u_clamp0_east/g_bit[23]/u_clamp/u_clamp u_bank0/evt_row[6]}
        {u_clamp0_east/g_bit[22]/u_clamp/u_clamp u_bank0/evt_row[5]}
        {u_clamp0_east/g_bit[21]/u_clamp/u_clamp u_bank0/evt_row[4]}
        {u_clamp0_east/g_bit[20]/u_clamp/u_clamp u_bank0/evt_row[3]}
        {u_clamp0_east/g_bit[19]/u_clamp/u_clamp u_bank0/evt_row[2]}
        {u_clamp0_east/g_bit[18]/u_clamp/u_clamp u_bank0/evt_row[1]}
        {u_clamp0_east/g_bit[17]/u_clamp/u_clamp u_bank0/evt_row[0]}
        {u_clamp0_east/g_bit[16]/u_clamp/u_clamp u_bank0/evt_macro}
        {u_clamp0_east/g_bit[15]/u_clamp/u_clamp u_bank0/evt_half}
        {u_clamp0_east/g_bit[14]/u_clamp/u_clamp u_bank0/evt_syndrome[7]}
        {u_clamp0_east/g_bit[13]/u_clamp/u_clamp u_bank0/evt_syndrome[6]}
        {u_clamp0_east/g_bit[12]/u_clamp/u_clamp u_bank0/evt_syndrome[5]}
        {u_clamp0_east/g_bit[11]/u_clamp/u_clamp u_bank0/evt_syndrome[4]}
        {u_clamp0_east/g_bit[10]/u_clamp/u_clamp u_bank0/evt_syndrome[3]}
        {u_clamp0_east/g_bit[9]/u_clamp/u_clamp u_bank0/evt_syndrome[2]}
        {u_clamp0_east/g_bit[8]/u_clamp/u_clamp u_bank0/evt_syndrome[1]}
        {u_clamp0_east/g_bit[7]/u_clamp/u_clamp u_bank0/evt_syndrome[0]}
        {u_clamp0_east/g_bit[6]/u_clamp/u_clamp u_bank0/saf_decoder_mismatch}
        {u_clamp0_east/g_bit[5]/u_clamp/u_clamp u_bank0/scan_out[5]}
        {u_clamp0_east/g_bit[4]/u_clamp/u_clamp u_bank0/scan_out[4]}
        {u_clamp0_east/g_bit[3]/u_clamp/u_clamp u_bank0/scan_out[3]}
        {u_clamp0_east/g_bit[2]/u_clamp/u_clamp u_bank0/scan_out[2]}
        {u_clamp0_east/g_bit[1]/u_clamp/u_clamp u_bank0/scan_out[1]}
        {u_clamp0_east/g_bit[0]/u_clamp/u_clamp u_bank0/scan_out[0]}
    }

set_isolation iso_bank1_west -domain PD_SW -applies_to outputs \
    -elements {u_bank1/crd_return} \
    -isolation_signal u_clamp1_west/enable -isolation_sense low \
    -clamp_value 0 -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -instance {{u_clamp1_west/g_bit[0]/u_clamp/u_clamp u_bank1/crd_return}}

set_isolation iso_bank1_east -domain PD_SW -applies_to outputs \
    -elements {
        u_bank1/bist_busy u_bank1/bist_done u_bank1/bist_fail
        u_bank1/bist_fail_macro u_bank1/bist_fail_addr u_bank1/ret_valid
        u_bank1/ret_rob u_bank1/ret_write u_bank1/ret_status u_bank1/ret_data
        u_bank1/evt_valid u_bank1/evt_kind u_bank1/evt_row u_bank1/evt_macro
        u_bank1/evt_half u_bank1/evt_syndrome u_bank1/saf_decoder_mismatch
        u_bank1/scan_out
    } \
    -isolation_signal u_clamp1_east/enable -isolation_sense low \
    -clamp_value 0 -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -instance {
        {u_clamp1_east/g_bit[115]/u_clamp/u_clamp u_bank1/bist_busy}
        {u_clamp1_east/g_bit[114]/u_clamp/u_clamp u_bank1/bist_done}
        {u_clamp1_east/g_bit[113]/u_clamp/u_clamp u_bank1/bist_fail}
        {u_clamp1_east/g_bit[112]/u_clamp/u_clamp u_bank1/bist_fail_macro[2]}
        {u_clamp1_east/g_bit[111]/u_clamp/u_clamp u_bank1/bist_fail_macro[1]}
        {u_clamp1_east/g_bit[110]/u_clamp/u_clamp u_bank1/bist_fail_macro[0]}
        {u_clamp1_east/g_bit[109]/u_clamp/u_clamp u_bank1/bist_fail_addr[8]}
        {u_clamp1_east/g_bit[108]/u_clamp/u_clamp u_bank1/bist_fail_addr[7]}
        {u_clamp1_east/g_bit[107]/u_clamp/u_clamp u_bank1/bist_fail_addr[6]}
        {u_clamp1_east/g_bit[106]/u_clamp/u_clamp u_bank1/bist_fail_addr[5]}
        {u_clamp1_east/g_bit[105]/u_clamp/u_clamp u_bank1/bist_fail_addr[4]}
        {u_clamp1_east/g_bit[104]/u_clamp/u_clamp u_bank1/bist_fail_addr[3]}
        {u_clamp1_east/g_bit[103]/u_clamp/u_clamp u_bank1/bist_fail_addr[2]}
        {u_clamp1_east/g_bit[102]/u_clamp/u_clamp u_bank1/bist_fail_addr[1]}
        {u_clamp1_east/g_bit[101]/u_clamp/u_clamp u_bank1/bist_fail_addr[0]}
        {u_clamp1_east/g_bit[100]/u_clamp/u_clamp u_bank1/ret_valid}
        {u_clamp1_east/g_bit[99]/u_clamp/u_clamp u_bank1/ret_rob[3]}
        {u_clamp1_east/g_bit[98]/u_clamp/u_clamp u_bank1/ret_rob[2]}
        {u_clamp1_east/g_bit[97]/u_clamp/u_clamp u_bank1/ret_rob[1]}
        {u_clamp1_east/g_bit[96]/u_clamp/u_clamp u_bank1/ret_rob[0]}
        {u_clamp1_east/g_bit[95]/u_clamp/u_clamp u_bank1/ret_write}
        {u_clamp1_east/g_bit[94]/u_clamp/u_clamp u_bank1/ret_status[1]}
        {u_clamp1_east/g_bit[93]/u_clamp/u_clamp u_bank1/ret_status[0]}
        {u_clamp1_east/g_bit[92]/u_clamp/u_clamp u_bank1/ret_data[63]}
        {u_clamp1_east/g_bit[91]/u_clamp/u_clamp u_bank1/ret_data[62]}
        {u_clamp1_east/g_bit[90]/u_clamp/u_clamp u_bank1/ret_data[61]}
        {u_clamp1_east/g_bit[89]/u_clamp/u_clamp u_bank1/ret_data[60]}
        {u_clamp1_east/g_bit[88]/u_clamp/u_clamp u_bank1/ret_data[59]}
        {u_clamp1_east/g_bit[87]/u_clamp/u_clamp u_bank1/ret_data[58]}
        {u_clamp1_east/g_bit[86]/u_clamp/u_clamp u_bank1/ret_data[57]}
        {u_clamp1_east/g_bit[85]/u_clamp/u_clamp u_bank1/ret_data[56]}
        {u_clamp1_east/g_bit[84]/u_clamp/u_clamp u_bank1/ret_data[55]}
        {u_clamp1_east/g_bit[83]/u_clamp/u_clamp u_bank1/ret_data[54]}
        {u_clamp1_east/g_bit[82]/u_clamp/u_clamp u_bank1/ret_data[53]}
        {u_clamp1_east/g_bit[81]/u_clamp/u_clamp u_bank1/ret_data[52]}
        {u_clamp1_east/g_bit[80]/u_clamp/u_clamp u_bank1/ret_data[51]}
        {u_clamp1_east/g_bit[79]/u_clamp/u_clamp u_bank1/ret_data[50]}
        {u_clamp1_east/g_bit[78]/u_clamp/u_clamp u_bank1/ret_data[49]}
        {u_clamp1_east/g_bit[77]/u_clamp/u_clamp u_bank1/ret_data[48]}
        {u_clamp1_east/g_bit[76]/u_clamp/u_clamp u_bank1/ret_data[47]}
        {u_clamp1_east/g_bit[75]/u_clamp/u_clamp u_bank1/ret_data[46]}
        {u_clamp1_east/g_bit[74]/u_clamp/u_clamp u_bank1/ret_data[45]}
        {u_clamp1_east/g_bit[73]/u_clamp/u_clamp u_bank1/ret_data[44]}
        {u_clamp1_east/g_bit[72]/u_clamp/u_clamp u_bank1/ret_data[43]}
        {u_clamp1_east/g_bit[71]/u_clamp/u_clamp u_bank1/ret_data[42]}
        {u_clamp1_east/g_bit[70]/u_clamp/u_clamp u_bank1/ret_data[41]}
        {u_clamp1_east/g_bit[69]/u_clamp/u_clamp u_bank1/ret_data[40]}
        {u_clamp1_east/g_bit[68]/u_clamp/u_clamp u_bank1/ret_data[39]}
        {u_clamp1_east/g_bit[67]/u_clamp/u_clamp u_bank1/ret_data[38]}
        {u_clamp1_east/g_bit[66]/u_clamp/u_clamp u_bank1/ret_data[37]}
        {u_clamp1_east/g_bit[65]/u_clamp/u_clamp u_bank1/ret_data[36]}
        {u_clamp1_east/g_bit[64]/u_clamp/u_clamp u_bank1/ret_data[35]}
        {u_clamp1_east/g_bit[63]/u_clamp/u_clamp u_bank1/ret_data[34]}
        {u_clamp1_east/g_bit[62]/u_clamp/u_clamp u_bank1/ret_data[33]}
        {u_clamp1_east/g_bit[61]/u_clamp/u_clamp u_bank1/ret_data[32]}
        {u_clamp1_east/g_bit[60]/u_clamp/u_clamp u_bank1/ret_data[31]}
        {u_clamp1_east/g_bit[59]/u_clamp/u_clamp u_bank1/ret_data[30]}
        {u_clamp1_east/g_bit[58]/u_clamp/u_clamp u_bank1/ret_data[29]}
        {u_clamp1_east/g_bit[57]/u_clamp/u_clamp u_bank1/ret_data[28]}
        {u_clamp1_east/g_bit[56]/u_clamp/u_clamp u_bank1/ret_data[27]}
        {u_clamp1_east/g_bit[55]/u_clamp/u_clamp u_bank1/ret_data[26]}
        {u_clamp1_east/g_bit[54]/u_clamp/u_clamp u_bank1/ret_data[25]}
        {u_clamp1_east/g_bit[53]/u_clamp/u_clamp u_bank1/ret_data[24]}
        {u_clamp1_east/g_bit[52]/u_clamp/u_clamp u_bank1/ret_data[23]}
        {u_clamp1_east/g_bit[51]/u_clamp/u_clamp u_bank1/ret_data[22]}
        {u_clamp1_east/g_bit[50]/u_clamp/u_clamp u_bank1/ret_data[21]}
        {u_clamp1_east/g_bit[49]/u_clamp/u_clamp u_bank1/ret_data[20]}
        {u_clamp1_east/g_bit[48]/u_clamp/u_clamp u_bank1/ret_data[19]}
        {u_clamp1_east/g_bit[47]/u_clamp/u_clamp u_bank1/ret_data[18]}
        {u_clamp1_east/g_bit[46]/u_clamp/u_clamp u_bank1/ret_data[17]}
        {u_clamp1_east/g_bit[45]/u_clamp/u_clamp u_bank1/ret_data[16]}
        {u_clamp1_east/g_bit[44]/u_clamp/u_clamp u_bank1/ret_data[15]}
        {u_clamp1_east/g_bit[43]/u_clamp/u_clamp u_bank1/ret_data[14]}
        {u_clamp1_east/g_bit[42]/u_clamp/u_clamp u_bank1/ret_data[13]}
        {u_clamp1_east/g_bit[41]/u_clamp/u_clamp u_bank1/ret_data[12]}
        {u_clamp1_east/g_bit[40]/u_clamp/u_clamp u_bank1/ret_data[11]}
        {u_clamp1_east/g_bit[39]/u_clamp/u_clamp u_bank1/ret_data[10]}
        {u_clamp1_east/g_bit[38]/u_clamp/u_clamp u_bank1/ret_data[9]}
        {u_clamp1_east/g_bit[37]/u_clamp/u_clamp u_bank1/ret_data[8]}
        {u_clamp1_east/g_bit[36]/u_clamp/u_clamp u_bank1/ret_data[7]}
        {u_clamp1_east/g_bit[35]/u_clamp/u_clamp u_bank1/ret_data[6]}
        {u_clamp1_east/g_bit[34]/u_clamp/u_clamp u_bank1/ret_data[5]}
        {u_clamp1_east/g_bit[33]/u_clamp/u_clamp u_bank1/ret_data[4]}
        {u_clamp1_east/g_bit[32]/u_clamp/u_clamp u_bank1/ret_data[3]}
        {u_clamp1_east/g_bit[31]/u_clamp/u_clamp u_bank1/ret_data[2]}
        {u_clamp1_east/g_bit[30]/u_clamp/u_clamp u_bank1/ret_data[1]}
        {u_clamp1_east/g_bit[29]/u_clamp/u_clamp u_bank1/ret_data[0]}
        {u_clamp1_east/g_bit[28]/u_clamp/u_clamp u_bank1/evt_valid}
        {u_clamp1_east/g_bit[27]/u_clamp/u_clamp u_bank1/evt_kind[1]}
        {u_clamp1_east/g_bit[26]/u_clamp/u_clamp u_bank1/evt_kind[0]}
        {u_clamp1_east/g_bit[25]/u_clamp/u_clamp u_bank1/evt_row[8]}
        {u_clamp1_east/g_bit[24]/u_clamp/u_clamp u_bank1/evt_row[7]}
        {u_clamp1_east/g_bit[23]/u_clamp/u_clamp u_bank1/evt_row[6]}
        {u_clamp1_east/g_bit[22]/u_clamp/u_clamp u_bank1/evt_row[5]}
        {u_clamp1_east/g_bit[21]/u_clamp/u_clamp u_bank1/evt_row[4]}
        {u_clamp1_east/g_bit[20]/u_clamp/u_clamp u_bank1/evt_row[3]}
        {u_clamp1_east/g_bit[19]/u_clamp/u_clamp u_bank1/evt_row[2]}
        {u_clamp1_east/g_bit[18]/u_clamp/u_clamp u_bank1/evt_row[1]}
        {u_clamp1_east/g_bit[17]/u_clamp/u_clamp u_bank1/evt_row[0]}
        {u_clamp1_east/g_bit[16]/u_clamp/u_clamp u_bank1/evt_macro}
        {u_clamp1_east/g_bit[15]/u_clamp/u_clamp u_bank1/evt_half}
        {u_clamp1_east/g_bit[14]/u_clamp/u_clamp u_bank1/evt_syndrome[7]}
        {u_clamp1_east/g_bit[13]/u_clamp/u_clamp u_bank1/evt_syndrome[6]}
        {u_clamp1_east/g_bit[12]/u_clamp/u_clamp u_bank1/evt_syndrome[5]}
        {u_clamp1_east/g_bit[11]/u_clamp/u_clamp u_bank1/evt_syndrome[4]}
        {u_clamp1_east/g_bit[10]/u_clamp/u_clamp u_bank1/evt_syndrome[3]}
        {u_clamp1_east/g_bit[9]/u_clamp/u_clamp u_bank1/evt_syndrome[2]}
        {u_clamp1_east/g_bit[8]/u_clamp/u_clamp u_bank1/evt_syndrome[1]}
        {u_clamp1_east/g_bit[7]/u_clamp/u_clamp u_bank1/evt_syndrome[0]}
        {u_clamp1_east/g_bit[6]/u_clamp/u_clamp u_bank1/saf_decoder_mismatch}
        {u_clamp1_east/g_bit[5]/u_clamp/u_clamp u_bank1/scan_out[5]}
        {u_clamp1_east/g_bit[4]/u_clamp/u_clamp u_bank1/scan_out[4]}
        {u_clamp1_east/g_bit[3]/u_clamp/u_clamp u_bank1/scan_out[3]}
        {u_clamp1_east/g_bit[2]/u_clamp/u_clamp u_bank1/scan_out[2]}
        {u_clamp1_east/g_bit[1]/u_clamp/u_clamp u_bank1/scan_out[1]}
        {u_clamp1_east/g_bit[0]/u_clamp/u_clamp u_bank1/scan_out[0]}
    }

# ----------------------------------------------------------------------------
# States
# ----------------------------------------------------------------------------
add_port_state VDD    -state {on 1.2}
add_port_state VDD_SW -state {on 1.2} -state {off off}
add_port_state VSS    -state {ground 0.0}

create_pst kittiwake_pst -supplies {VDD VDD_SW VSS}
add_pst_state func        -pst kittiwake_pst -state {on on ground}
add_pst_state func_sw_off -pst kittiwake_pst -state {on off ground}
