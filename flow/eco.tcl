set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
read_db $build/detail.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M4
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# EXTRACTED TIMING
# The routed slice is timed on the SPEF of its own session (flow/extract.tcl), because extraction here would drop
# the router's patches before detailed routing. A first ECO that extracted in this session met 1.7 million markers
# in the first pass of detailed routing.
proc extracted_timing {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$::level.sdc
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
extracted_timing $build/detail.spef

source flow/slack.tcl
set summary $reports/eco_timing.rpt
tee -file $summary -quiet {report_design_area}
puts "before the ECO"
report_corner_slack $summary
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

proc worst_slack {side} {
    return [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] $side], \
        [sta::worst_slack_scene [sta::find_scene fast] $side])}]
}
set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts [format "setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
    [worst_slack max] [worst_slack min] $violators]

# REPAIR
# Only the cells that repair adds or resizes may move, so every other cell is locked while they are legalized.
# The wires of each net with a new, moved or resized cell are destroyed, so that detailed routing routes them
# afresh along the incremental global route.
if {[worst_slack min] < 0 || [worst_slack max] < 0 || $violators > 0} {
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 2
    repair_timing -hold -hold_margin 2

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] \
            && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq \
            [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added,\
        [dict size $touched] nets rerouted"
    tee -file $reports/eco_incremental.log -quiet {global_route -end_incremental -verbose}
    source flow/route_checks.tcl
    set overflow [read_overflow $reports/eco_incremental.log {M1 M2 M3 M4 M5 M6}]
    if {$overflow > 0} {
        error "the ECO's incremental global route overflows by $overflow"
    }

    set_routing_layers -signal M2-M6 -clock M4-M6
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "the design has unrouted nets after the ECO"
    }
    global_connect
}

write_db $build/eco.odb
