# ============================================================================
# handoff_spef.tcl
# Hand-off parasitics of one level at every corner
# ============================================================================

source flow/lib/routing.tcl

set level    $::env(HANDOFF_LEVEL)
set out_dir  $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $out_dir $work_dir

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# The layout database keeps the via resistances of the kit's estimate
# file, a tenth of the technology LEF's, and the layout tool's own extractor
# read the top 112 ps slower at the slow corner than sign-off. The final DEF
# is therefore read afresh with the LEF's cut resistances and extracted with
# the timer's extractor and the kit's rules, as sign-off extracts it.
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [string match Via* [$layer getName]] && [$layer getResistance] <= 0} {
        error "handoff_spef: [$layer getName] has no resistance in the technology LEF"
    }
}

# ----------------------------------------------------------------------------
# Extraction and corner scaling
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set nominal $work_dir/${level}_nominal.spef
write_spef $nominal

foreach corner $::env(HANDOFF_CORNERS) {
    set role  [lindex [split $corner _] 0]
    set scale [dict get $flow_capacitance_scale $role]
    flow_scaled_spef $nominal $scale $out_dir/${level}_$corner.spef
    puts "handoff_spef: ${level}_$corner.spef with capacitance scale $scale"
}
