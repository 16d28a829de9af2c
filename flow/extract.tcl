set build $::env(BUILD)

source flow/libraries.tcl
read_db $build/$::env(SOURCE).odb

# Extraction drops the router's patches from the session's database, so it runs in a session of its own and only
# its SPEF is kept.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(SOURCE).spef
