# ============================================================================
# candidate.tcl
# Unit RTL as plain gates for the equivalence check
# ============================================================================

set top     $::env(GATING_TOP)
set library $::env(GATING_LIB)
set out     $::env(GATING_OUT)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# The clock gate cell stays a box of the library, so that the checker can
# read it as the enable of its flops.
yosys read_liberty -lib $library
yosys read_slang --no-implicit-memories {*}$::env(GATING_SOURCES) --top $top
yosys hierarchy -check -top $top
yosys proc
yosys flatten

# ----------------------------------------------------------------------------
# Ports of one release only
# ----------------------------------------------------------------------------
set held {}
foreach port $::env(GATING_HELD_PORTS) {
  set found [yosys tee -q -s result.string select -count w:$port]
  if {[string match "1 *" $found]} {
    yosys delete -port w:$port
    yosys connect -set $port 1'b0
    lappend held $port
  }
}
yosys log "held at 0: [expr {[llength $held] ? [join $held { }] : {none}}]"

# ----------------------------------------------------------------------------
# Gates without optimization
# ----------------------------------------------------------------------------
# The x of a full case and the async load of a constant are what the reader
# makes of the reset branches, so they are folded before the gates are mapped.
yosys opt_expr -mux_undef
yosys opt_dff -nodffe -nosdff
yosys opt_clean
yosys techmap
yosys opt_expr -mux_undef
yosys opt_clean
yosys dfflibmap -liberty $library
yosys opt_clean
yosys check -assert
yosys write_verilog -noexpr -noattr $out
