set slice $::env(SLICE)
set views $slice/views
file mkdir $views

# SOURCE
# The views of the ECO slice come from its final database, timed on its extracted parasitics, as the base's do.
source flow/libraries.tcl
read_db $slice/6_final.odb
read_spef $slice/6_final.spef

# CONSTRAINTS
# The SDC leaves out its port drivers here, because write_timing_model would add them to every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/rtu_slice.sdc
read_spef $slice/6_final.spef
set_clock_latency -source 0 [all_clocks]

# VIEWS
set tag [dict get $kit_corner $::env(CORNERS)]
write_timing_model -library_name rtu_slice_$tag -cell_name rtu_slice $views/rtu_slice_$tag.lib
if {$::env(CORNERS) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rtu_slice.lef
}
