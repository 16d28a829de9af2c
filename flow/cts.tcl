set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
source flow/scan_common.tcl
read_db $build/scan.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM CLOCKS
# The SRAM inputs need 50 ps of hold, so their clock pins come off the tree ahead of the flops that drive them.
# They are taken off before the tree is built, since the builder would give them a macro tree of their own. After
# it, each SRAM gets a buffer beside its clock pin, because the pin's 25 fF at the end of a long tree wire arrived
# over 150 ps late. The buffer is fed from the tree net nearest the leaves at which the pin still leads the earliest
# of its drivers by the lead below at the fast corner, measured level by level. A net is taken only while the slew
# at every SRAM buffer on it stays within the limit below at the slow corner, because six SRAM buffers on the root
# net put 66 fF of wire on it (274 ps at the farthest buffer, 363 ps at global route, and 140 ps at the tree's own
# first level).
set lead 30.0
set input_slew 150.0
report_worst_slack -max -digits 1
set srams {}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
    set name [get_full_name $sram]
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
    set drivers {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend drivers [get_pins -of_objects $cell -filter "name == CLK"]
        }
    }
    if {![llength $drivers]} {
        error "no flop drives $name"
    }
    set inst [$block findInst $name]
    [$inst findITerm clk] disconnect
    lappend srams [list $inst $drivers]
}

# TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable
set_propagated_clock [all_clocks]

# The tree is built on M5's resistance, but timed from here on M4's wire, whose higher capacitance matches the
# routed clock. Against global-route parasitics, M5 put the sinks 13 ps early at FF on average (3 to 25 ps, 3.7 ps
# standard deviation), and M4 0.3 ps (-8 to 11 ps, 2.5 ps). Hold repaired on M5 then missed by 14 ps at global route.
set_wire_rc -clock -layer M4
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Tree nets from a leaf up to the root buffer, above the last clock gate on the way. The port's own net is left out,
# since a buffer there far from the root sees the port driver's slew.
proc tree_parents {net} {
    set parents {}
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set parents {}
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            lappend parents $net
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master"
        }
    }
    return $parents
}

proc worst_buffer_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *_clock_buffer [$inst getName]] && [$iterm isInputSignal]} {
            set pin [get_pins [$inst getName]/A]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

proc arrivals {pins} {
    set early {}
    set late {}
    foreach pin $pins {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    return [list $early $late]
}

set db [ord::get_db]
set sram_skew {}
foreach entry $srams {
    lassign $entry inst drivers
    set name [$inst getName]
    set leaves {}
    foreach pin $drivers {
        dict incr leaves [[sta::sta_to_db_pin $pin] getNet]
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]

    set pin_box [[$inst findITerm clk] getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] ${name}_clock_buffer]
    if {[$inst getOrient] eq "MY"} {
        $buffer setLocation [expr {[$pin_box xMax] + [ord::microns_to_dbu 1]}] [expr {[$pin_box yMin] - [ord::microns_to_dbu 2]}]
    } else {
        $buffer setLocation [expr {[$pin_box xMin] - [ord::microns_to_dbu 3]}] [expr {[$pin_box yMin] - [ord::microns_to_dbu 2]}]
    }
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block ${name}_clock]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    [$inst findITerm clk] connect $sram_net
    set clock_pin [get_pins $name/clk]

    set best ""
    set best_lead -1e9
    foreach net [tree_parents $leaf] {
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        lassign [arrivals $drivers] early late
        set lead_early [expr {[tcl::mathfunc::min {*}$early] - [get_property $clock_pin arrival_min_rise]}]
        set slew [worst_buffer_slew $net]
        puts [format "%s on %s: lead %.1f ps at FF, SRAM buffer slew %.1f ps at SS" $name [$net getName] \
            $lead_early $slew]
        [$buffer findITerm A] disconnect
        # The drivers' own leaf is kept even when its slew is over the limit, since no net below it can serve.
        if {$slew > $input_slew && $best ne ""} break
        if {$lead_early > $best_lead} {
            set best $net
            set best_lead $lead_early
        }
        if {$lead_early >= $lead} break
    }
    if {$best eq ""} {
        error "no tree net found for $name"
    }
    [$buffer findITerm A] connect $best
    lappend sram_skew [list $name $best $drivers $clock_pin]
}

# Clock buffers from the tree and the SRAM hookup are legalized before timing is read with the tree's latencies.
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SCAN ORDER
restitch_by_leaf $block 8 1.08
estimate_parasitics -placement

# SDC WITH THE TREE
# Port budgets now count from the mean clock arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# SKEW AT THE SRAMS
# Lead of each SRAM clock pin over the flops that drive its inputs (their mean and the earliest), late at SS and
# early at FF.
proc report_sram_skew {sram_skew file} {
    set out [open $file w]
    puts $out [format "%-30s %-26s %9s %9s %9s %9s" sram "tree net" "SS mean" "SS first" "FF mean" "FF first"]
    foreach entry $sram_skew {
        lassign $entry name net drivers clock_pin
        lassign [arrivals $drivers] early late
        set sram_early [get_property $clock_pin arrival_min_rise]
        set sram_late [get_property $clock_pin arrival_max_rise]
        puts $out [format "%-30s %-26s %9.1f %9.1f %9.1f %9.1f" $name [$net getName] \
            [expr {[tcl::mathop::+ {*}$late] / [llength $late] - $sram_late}] \
            [expr {[tcl::mathfunc::min {*}$late] - $sram_late}] \
            [expr {[tcl::mathop::+ {*}$early] / [llength $early] - $sram_early}] \
            [expr {[tcl::mathfunc::min {*}$early] - $sram_early}]]
    }
    close $out
}
report_sram_skew $sram_skew $reports/cts_sram_skew.rpt

# REPAIR
set before [llength [$block getInsts]]
repair_timing -setup
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 15
set after_hold [llength [$block getInsts]]

# Extracted slews came out up to 4% above this estimate on scan inputs (331.6 ps against the 320 ps limit on the
# 04:36 final database), so nets are repaired to 10% under the limit here.
repair_design -slew_margin 10
set after_design [llength [$block getInsts]]
puts "cells added by setup repair: [expr {$after_setup - $before}], by hold repair: [expr {$after_hold - $after_setup}],\
    by design repair: [expr {$after_design - $after_hold}]"

detailed_placement
check_placement -verbose
global_connect

# SUMMARY
estimate_parasitics -placement
report_sram_skew $sram_skew $reports/cts_sram_skew.rpt
set summary $reports/cts_timing.rpt
tee -file $summary -quiet {report_design_area}
tee -file $summary -append -quiet {report_worst_slack -max -digits 1}
tee -file $summary -append -quiet {report_tns -max -digits 1}
tee -file $summary -append -quiet {report_worst_slack -min -digits 1}
tee -file $summary -append -quiet {report_tns -min -digits 1}
tee -file $summary -append -quiet {report_clock_skew -digits 1}
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
source flow/slack.tcl
report_corner_slack $summary
tee -file $reports/cts_paths.rpt -quiet {
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1
}
tee -file $reports/cts_paths.rpt -append -quiet {
    report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1
}

write_db $build/cts.odb
