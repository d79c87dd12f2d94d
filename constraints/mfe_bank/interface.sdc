# ============================================================================
# interface.sdc
# Bank drivers, loads and port budgets by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every bank port has a register at its own edge of the bank, and the top
# places the logic on the other side of each port next to the bank. The
# period of 8.695 ns is therefore split in half at every functional port.
#
#   Input side (dsp_, cfg_, bist_ inputs, rst_n)
#     Top     dispatch or configuration register in the west column, about
#             0.55 ns clock to output at the slow corner and up to 0.6 ns of
#             wire and buffers to the pin, 1.2 ns with the 5% derate
#     Bank    4.09 ns after 0.26 ns uncertainty for the pin to its first
#             register, the longest being the injection mask to the macro
#             input registers about 1.5 mm east
#
#   Output side (crd_, ret_, evt_, saf_, bist_ outputs)
#     Bank    register at the east edge (crd_return at the west edge), about
#             0.9 ns clock to output and port buffer of its 4.09 ns
#     Top     isolation clamp 0.25 ns, up to 2.2 mm of wire from u_bank0 to
#             the register file in the south band, about 2.0 ns, and 1.2 ns
#             of capture logic and setup, 3.45 ns of the 4.35 ns
#
#   Scan (scan_in, scan_out)
#     In scan_shift the top's own scan budget of 12 ns at 40 ns applies
#     unchanged, since the bank's chains hang straight on the top's scan
#     tree. In the other modes the chain still times from port to first flop
#     and from last flop to port, and takes the functional budget there.
#
# Minimum delays are 0.0 ns, so the bank holds data against its own mean
# clock arrival whatever the top's early paths are.

# The mode file sets bank_scan_budget.
set functional_budget 4.35

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The block's timing views are written without the driver, because the top
# times its own drivers into the bank's pins.
if {![info exists ::bank_views] || !$::bank_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Ports against the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The mode file lists its ports under case analysis in bank_held_ports.
proc bank_free_ports {patterns} {
    set ports {}
    foreach port [get_ports $patterns] {
        if {[get_full_name $port] ni $::bank_held_ports} {
            lappend ports $port
        }
    }
    return $ports
}

# Dispatch, configuration, BIST control and reset from the west column
set west_inputs [bank_free_ports {dsp_* cfg_* bist_enable bist_start rst_n}]
set_input_delay {*}$outside -max $functional_budget $west_inputs
set_input_delay {*}$outside -min 0.0                $west_inputs

# Credit return to the west column
set_output_delay {*}$outside -max $functional_budget [get_ports crd_return]
set_output_delay {*}$outside -min 0.0                [get_ports crd_return]

# Return, events, safety and BIST status to the east column and south band
set east_outputs [get_ports {ret_* evt_* saf_* bist_busy bist_done bist_fail*}]
set_output_delay {*}$outside -max $functional_budget $east_outputs
set_output_delay {*}$outside -min 0.0                $east_outputs

# Scan chains and their controls from the top's scan tree
set scan_inputs [bank_free_ports {scan_in* scan_en scan_mode}]
if {[llength $scan_inputs]} {
    set_input_delay {*}$outside -max $bank_scan_budget $scan_inputs
    set_input_delay {*}$outside -min 0.0          $scan_inputs
}
set_output_delay {*}$outside -max $bank_scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out*]
