# EXTRACTED PARASITICS
# The routed wires are extracted with the kit's own rules, as sign-off extracts them, and the SPEF
# is read under a name that the timing scenes give. The kit's rules hold a single model, so one
# extraction serves every corner.
proc read_extracted_parasitics {spef name} {
    # The technology LEF gives the cuts no resistance, and the extraction takes it from the cut
    # layers, so the kit's via values (in kilohms, for the wire estimates) are set on them first.
    set channel [open $::env(SET_RC_TCL)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
        }
    }
    close $channel

    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -name $name $spef
}
