# VIEWS names the folder for the views, build/shama_rtu/views by default. SLICE_VIEWS names the folder of the slice
# views that the top is timed with; the top's ECO revision gives the ECO slice's, and the base reads the base's.
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/shama_rtu/views"}]
file mkdir $views
set final build/shama_rtu

if {[info exists ::env(SLICE_VIEWS)]} {
    # As for the slice, the libraries hold the standard cells and the SRAM only; the slice's views follow.
    set ::env(LEVEL) rtu_slice
    source flow/libraries.tcl
    foreach corner $corners {
        read_liberty -corner $corner $::env(SLICE_VIEWS)/rtu_slice_[dict get $kit_corner $corner].lib
    }
} else {
    source flow/libraries.tcl
}
read_db $final/6_final.odb
read_spef $final/6_final.spef

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc, so the drivers of the SDC are taken off again.
set ::clock_tree_built 1
read_sdc constraints/shama_rtu.sdc
read_spef $final/6_final.spef
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# VIEWS
set tag [dict get $kit_corner $::env(CORNERS)]
write_timing_model -library_name shama_rtu_$tag -cell_name shama_rtu $views/shama_rtu_$tag.lib
if {$::env(CORNERS) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/shama_rtu.lef
}
