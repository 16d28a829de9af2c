set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M4
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]

# LAYERS
# A first global route at a flat 0.5 left 29 overflows after five rounds (M2 2, M3 6, M4 3, M5 8, M6 10), all at
# the pin edges of the SRAMs (the weight SRAM's south-west corner and the west column), with M3 54% used, M2 43%,
# M4 39%, M5 34% and M6 15%. The reserve now follows that use, so that the lower layers keep room for pin access
# and the little-used upper layers give capacity back at the pin edges.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.20

# GLOBAL ROUTE
pin_access
tee -file $reports/route_congestion.log -quiet [list global_route -congestion_iterations 50 -allow_congestion \
    -verbose -congestion_report_file $reports/route_congestion.rpt]

# OVERFLOW
# Detailed routing starts only from a global route with no overflow on any layer. The router's final congestion
# table is read back, and a table that is missing or has an unreadable layer row stops the flow too.
source flow/route_checks.tcl
source flow/slack.tcl
set overflow [read_overflow $reports/route_congestion.log {M1 M2 M3 M4 M5 M6}]

# TIMING ON THE ROUTED CLOCK
# The SDC is read again on global-route parasitics, so that the port budgets count from the mean arrival on these
# routes.
proc global_route_timing {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    read_sdc constraints/$::level.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}
global_route_timing
set summary $reports/route_timing.rpt
tee -file $summary -quiet {report_design_area}
report_corner_slack $summary

# REPAIR
# Hold is repaired after the tree with a margin for the clock's routes, so a repair is needed here only for what
# that margin missed. Repair on global-route parasitics reroutes every net it touches and is slow (no progress in
# 12 minutes on 4,144 endpoints), so it runs only on a miss. The clock buffers, clock gates and every cell with a
# clock pin are held while the new cells are legalized, so that the incremental route leaves the clock nets as they
# are. That route is verbose for its congestion table and runs without -allow_congestion, so any overflow stops it.
proc worst_slack {side} {
    return [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] $side], \
        [sta::worst_slack_scene [sta::find_scene fast] $side])}]
}

if {[worst_slack min] < 0 || [worst_slack max] < 0} {
    set before [llength [$block getInsts]]
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 5
    repair_design
    puts "repair at global route: [expr {[llength [$block getInsts]] - $before}] cells added"

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                $inst setPlacementStatus FIRM
                lappend held $inst
                break
            }
        }
    }
    global_route -start_incremental
    detailed_placement
    tee -file $reports/route_incremental.log -quiet {global_route -end_incremental -verbose}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "[llength $held] cells with clock pins held"
    incr overflow [read_overflow $reports/route_incremental.log {M1 M2 M3 M4 M5 M6}]
    global_route_timing
    report_corner_slack $summary
}
global_connect

# GUIDES OVER MACROS
# No guide may run over an SRAM on a layer that the SRAM blocks (M1 to M4), apart from the gcells at its edge where
# its pins are reached. Such guides end as shorts in detailed routing.
set crossings [guides_over_macros $block fakeram7_64x256 {M1 M2 M3 M4} $reports/route_guides.rpt]

# TIMING AT GLOBAL ROUTE
tee -file $summary -append -quiet {report_design_area}
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $reports/route_paths.rpt -quiet {
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1
}
tee -file $reports/route_paths.rpt -append -quiet {
    report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1
}
tee -file $reports/route_paths.rpt -append -quiet {
    report_checks -path_delay min -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1
}

# A route that detailed routing must not start from is kept under another name for diagnosis.
if {$overflow > 0 || $crossings > 0} {
    write_db $build/route_failed.odb
    error "global route not ready for detailed routing: overflow $overflow, guides over SRAMs $crossings"
}
write_guides $build/route.guide
write_db $build/route.odb
