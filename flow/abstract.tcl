set build build/rtu_slice
set views $build/views
file mkdir $views

# SOURCE
# The views come from the final database once it exists, timed on its extracted parasitics, else from the placed
# slice on placement estimates. ABSTRACT_SOURCE names another stage of build/rtu_slice.
if {[info exists ::env(ABSTRACT_SOURCE)]} {
    set source $::env(ABSTRACT_SOURCE)
} elseif {[file exists $build/6_final.odb]} {
    set source 6_final
} else {
    set source place
}
set spef $build/6_final.spef
set extracted [expr {$source eq "6_final" && [file exists $spef]}]

source flow/libraries.tcl
read_db $build/$source.odb
if {$extracted} {
    read_spef $spef
}

# CONSTRAINTS
# The SDC leaves out its port drivers here, because write_timing_model would add them to every arc.
set ::timing_view 1
set ::clock_tree_built [expr {$source ne "place"}]
read_sdc constraints/rtu_slice.sdc
if {$extracted} {
    read_spef $spef
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
puts "views of rtu_slice from $source, [expr {$extracted ? {extracted parasitics} : {placement estimates}}]"

# VIEWS
set tag [dict get $kit_corner $::env(CORNERS)]
write_timing_model -library_name rtu_slice_$tag -cell_name rtu_slice $views/rtu_slice_$tag.lib
if {$::env(CORNERS) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rtu_slice.lef
}
