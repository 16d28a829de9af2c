set build $::env(BUILD)

source flow/libraries.tcl
read_db $build/$::env(SOURCE).odb

# The technology file gives the cut layers no resistance. At the top, whose clock is balanced on this extraction,
# each gets the platform's figure per cut (setRC.tcl), the one that sign-off extracts with. The slice, which signs
# off as it is, keeps its extraction.
if {$::env(LEVEL) eq "shama_rtu"} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Extraction drops the router's patches from the session's database, so it runs in a session of its own and only
# its SPEF is kept.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(SOURCE).spef
