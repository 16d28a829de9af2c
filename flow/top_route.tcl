set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
source flow/route_checks.tcl
source flow/top_checks.tcl
source flow/slack.tcl
set layers {M1 M2 M3 M4 M5 M6 M7}

# LAYERS
# The reserve on M2 to M6 is the slice's, which its first global route set from the use of each layer. M7 carries
# the north row's buses over the south row and keeps 20%.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.20

# GLOBAL ROUTE
pin_access
tee -file $reports/route_congestion.log -quiet [list global_route -congestion_iterations 50 -allow_congestion \
    -verbose -congestion_report_file $reports/route_congestion.rpt]

# OVERFLOW
# Detailed routing starts only from a global route with no overflow on any layer. The router's final congestion
# table is read back, and a table that is missing or has an unreadable layer row stops the stage too.
set overflow [read_overflow $reports/route_congestion.log $layers]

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
puts "before repair"
report_corner_slack $summary

# REPAIR
# Repair adds cells only on data nets. Every cell with a clock pin is held while the new cells are legalized, so
# that the incremental route leaves the clock nets as they are. The incremental route prints its own congestion
# table, which is checked like the first.
# Hold is repaired only on slice views with a tree inside, for the reason given in the clock tree stage.
set hold_margin 15
set ideal_view [ideal_views build/rtu_slice/views]
proc repair_round {round} {
    global block reports hold_margin layers ideal_view
    set before [llength [$block getInsts]]
    repair_design
    repair_timing -setup -setup_margin 5
    if {!$ideal_view} {
        repair_timing -hold -hold_margin $hold_margin
    }
    repair_design
    puts "repair round $round: [expr {[llength [$block getInsts]] - $before}] cells added"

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
    tee -file $reports/route_incremental_$round.log -quiet {global_route -end_incremental -verbose}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "repair round $round: [llength $held] cells with clock pins held"
    return [read_overflow $reports/route_incremental_$round.log $layers]
}

set round 1
incr overflow [repair_round $round]
global_route_timing
report_corner_slack $summary
set hold [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] min], \
    [sta::worst_slack_scene [sta::find_scene fast] min])}]
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
if {!$ideal_view && ($hold < 0 || $setup < 0)} {
    incr round
    incr overflow [repair_round $round]
    global_route_timing
    report_corner_slack $summary
}
global_connect

# GUIDES OVER SLICES
# No guide may run over a slice on a layer that its abstract blocks, apart from the gcells at its edge where its
# pins are reached. Such guides end as shorts in detailed routing.
set slice_layers [blocked_layers rtu_slice]
puts "rtu_slice blocks [join $slice_layers {, }]"
set crossings [guides_over_macros $block rtu_slice $slice_layers $reports/route_guides.rpt]

# TIMING AT GLOBAL ROUTE
tee -file $summary -append -quiet {report_design_area}
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $summary -append -quiet {report_clock_skew -digits 1}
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
    error "global route not ready for detailed routing: overflow $overflow, guides over slices $crossings"
}
write_guides $build/route.guide
write_db $build/route.odb
