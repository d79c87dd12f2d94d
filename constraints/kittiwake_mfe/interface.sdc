# ============================================================================
# interface.sdc
# Top drivers, loads and port budgets by interface
# ============================================================================

# The block's timing views are written without the driver, because the chip
# times its own drivers into the block's pins.
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_pclk]

# The mode file lists its ports under case analysis in top_held_ports, and
# sets top_scan_budget.
proc top_free_ports {patterns} {
    set ports {}
    foreach port [get_ports $patterns] {
        if {[get_full_name $port] ni $::top_held_ports} {
            lappend ports $port
        }
    }
    return $ports
}

# The layout's last repair times the core inputs from the reference of the
# flat timing (top_core_input_lead), whose mean arrival the banks' registers
# put later than the top's own.
set core_input_lead [expr {[info exists ::top_core_input_lead] ? $::top_core_input_lead : 0.0}]

# The same reference lies later at the fast corner too, which shortens the
# hold of the core outputs against it (top_core_output_hold_lead).
set core_output_hold_lead [expr {[info exists ::top_core_output_hold_lead] ? $::top_core_output_hold_lead : 0.0}]

proc top_budget {outside budget inputs outputs {lead 0.0} {hold_lead 0.0}} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max [expr {$budget + $lead}] $inputs
        set_input_delay {*}$outside -min 0.0     $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min [expr {-$hold_lead}] $outputs
    }
}

# Request channel, west edge
top_budget $core_outside 3.9 [get_ports {req_valid req_addr* req_write req_len* req_tag* req_strb* req_wdata* req_last}] \
    [get_ports req_ready] $core_input_lead $core_output_hold_lead

# Response channel, east edge
top_budget $core_outside 4.35 [get_ports rsp_ready] \
    [get_ports {rsp_valid rsp_data* rsp_tag* rsp_status* rsp_last rsp_write}] $core_input_lead \
    $core_output_hold_lead

# APB slave on its own clock, south edge
top_budget $apb_outside 12.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] \
    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Safety and power controls, south edge
top_budget $core_outside 4.35 [get_ports {pwr_sw_off_req pwr_sw_good}] \
    [get_ports {saf_* pwr_sw_off_ack}] $core_input_lead $core_output_hold_lead

# Scan, south edge
# The APB domain's chain runs from scan_in[10] to scan_out[28], so those two
# ports count from apb_pclk and the rest from clk.
set apb_chain_ports {scan_in[10] scan_out[28]}
set core_scan_inputs {}
foreach port [top_free_ports {scan_in* scan_en scan_mode}] {
    if {[get_full_name $port] ni $apb_chain_ports} {
        lappend core_scan_inputs $port
    }
}
set core_scan_outputs {}
foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ni $apb_chain_ports} {
        lappend core_scan_outputs $port
    }
}
top_budget $core_outside $top_scan_budget $core_scan_inputs $core_scan_outputs $core_input_lead \
    $core_output_hold_lead
top_budget $apb_outside $top_scan_budget [get_ports {scan_in[10]}] [get_ports {scan_out[28]}]
