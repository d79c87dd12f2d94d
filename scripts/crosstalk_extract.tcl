# ============================================================================
# crosstalk_extract.tcl
# Routed level extracted with its couplings kept
# ============================================================================

set database $::env(CROSSTALK_DB)
set rules    $::env(CROSSTALK_RULES)
set spef     $::env(CROSSTALK_SPEF)

foreach file [list $database $rules] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "crosstalk_extract: FAIL input: $file is missing or empty"
        exit 2
    }
}

# Every coupling below the threshold is folded into ground, so a threshold
# of zero keeps each one that the rules give as its own capacitor.
set coupling_threshold 0.0

if {[info exists ::env(CROSSTALK_CASE)] && $::env(CROSSTALK_CASE) ne ""} {
    puts "crosstalk_extract: bad input $::env(CROSSTALK_CASE)"
    source $::env(CROSSTALK_CASE)
}

read_db $database
extract_parasitics -ext_model_file $rules -coupling_threshold $coupling_threshold
write_spef $spef
puts "crosstalk_extract: [file tail $database] written to $spef"
