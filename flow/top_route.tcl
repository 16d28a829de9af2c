set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
read_db $build/clock.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
source flow/shama_rtu/wire_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
source flow/route_checks.tcl
source flow/top_guides.tcl
source flow/top_checks.tcl
source flow/slack.tcl
set layers {M1 M2 M3 M4 M5 M6 M7 M8}

# LAYERS
source flow/top_layers.tcl

# CLOCK NET RULES
# The tree builder gives the root net of every tree it builds a double-spacing rule, 656 nets at the top, most of
# them the small trees behind the slot table's clock gates. The router then spent its overflow rounds taking the
# rule off those nets one at a time, at over a minute a round. Only the trunk, taps and risers placed by the tree
# stage, whose wires are long, keep their rule.
set freed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clock_* [[$driver getInst] getName]]} continue
    $net setNonDefaultRule NULL
    incr freed
}
puts "clock nets without their rule: $freed"

# GLOBAL ROUTE
pin_access
tee -file $reports/route_congestion.log -quiet [list global_route -congestion_iterations 50 -allow_congestion \
    -verbose -congestion_report_file $reports/route_congestion.rpt]

# CONGESTION MAP
# The router's congestion heat map is drawn over the layout for all layers, then with only the gcells at or over
# their capacity. Over the slices M1 to M6 have no capacity, so those gcells read full in the first picture.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 1.0 -display_option {{Heat Maps/Routing Congestion} true} $reports/route_congestion.png
gui::set_heatmap Routing DisplayMin 100
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -resolution 1.0 -display_option {{Heat Maps/Routing Congestion} true} $reports/route_overflow.png

# OVERFLOW
# Detailed routing starts only from a global route with no overflow on any layer. The router's final congestion
# table is read back, and a table that is missing or has an unreadable layer row stops the stage too.
set overflow [read_overflow $reports/route_congestion.log $layers]

# TIMING ON THE ROUTED CLOCK
# The SDC is read again on global-route parasitics, so that the port budgets count from the mean arrival on these
# routes.
# The clock nets were routed and extracted in the clock stage, and the global route leaves them as they are. The
# estimate leaves a net with wires and no global route unannotated, and reading a SPEF drops every estimate, so the
# estimate is written out and merged with the clock's extraction (flow/clock_spef_merge.py) before it is read. The
# resizer's own updates of the nets that it changes are still global-route estimates.
proc route_parasitics {} {
    global build
    estimate_parasitics -global_routing -spef_file $build/route_estimate.spef
    foreach corner {slow fast} {
        puts [exec python3 flow/clock_spef_merge.py $build/route_estimate_$corner.spef $build/clock.spef \
            $build/route_timing_$corner.spef]
        read_spef -corner $corner $build/route_timing_$corner.spef
    }
}

proc global_route_timing {} {
    set_propagated_clock [all_clocks]
    route_parasitics
    read_sdc constraints/$::level.sdc
    set_propagated_clock [all_clocks]
    route_parasitics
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
# Slew is repaired with a margin of 20%: on the 00:24 trial's route a repair without margin left 284 slew misses in
# the sign-off limit's terms, with it 41, since the repair judges the nets that it changes on placement estimates.
set hold_margin 15
set slew_margin 20
set ideal_view [ideal_views build/rtu_slice/views]
proc repair_round {round} {
    global block reports hold_margin slew_margin layers ideal_view
    set before [llength [$block getInsts]]
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin 5
    if {!$ideal_view} {
        unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
        repair_timing -hold -hold_margin $hold_margin
        set_dont_use {*xp*_ASAP7*}
    }
    repair_design -slew_margin $slew_margin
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

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so repair is expected to find nothing on the guides. It still
# runs, and the detailed route checks again.
repair_antennas -iterations 3
check_antennas -report_file $reports/route_antennas.rpt

# GUIDES ON M8
set above 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > 7} {
            incr above
        }
    }
}
puts "guides above M7: $above"
set_routing_layers -signal M2-M7 -clock M2-M7

# GUIDES OVER SLICES
# No guide may hold a gcell that lies wholly inside a slice's obstruction on the guide's layer (flow/top_guides.tcl).
# The gcells along a slice's edge, which hold part of a channel, are routed in that part.
set crossings [guides_in_obstructions $block rtu_slice $reports/route_guides.rpt]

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
if {$overflow > 0 || $crossings > 0 || $above > 0} {
    write_db $build/route_failed.odb
    error "global route not ready for detailed routing: overflow $overflow, guides over slices $crossings,\
        guides above M7 $above"
}
write_guides $build/route.guide
write_db $build/route.odb
