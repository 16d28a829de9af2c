# The top's placement is the slice's script (flow/place.tcl) with the slot table seeded before global placement
# (flow/shama_rtu/place_seed.tcl) and released after it. The wrapper leaves the slice's script, and so the slice's
# stage, unchanged.
set seed_cells {}
rename global_placement seedless_global_placement
proc global_placement {args} {
    global seed_cells seed_names
    set seed_names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
    source flow/shama_rtu/place_seed.tcl
    uplevel #0 source flow/shama_rtu/wire_rc.tcl
    seedless_global_placement {*}$args
    foreach inst $seed_cells {
        $inst setPlacementStatus PLACED
    }
    puts "slot table seed: [llength $seed_cells] cells released after global placement"
}
source flow/place.tcl
