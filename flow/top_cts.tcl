set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
read_db $build/scan.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl

# The top's clock is routed on M6 and M7, since M7 is the only layer over the slices, and so it is estimated on M7
# (12.5 ohm/um).
set_wire_rc -clock -layer M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

set block [ord::get_db_block]
set views build/rtu_slice/views
source flow/top_checks.tcl

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SLICE INSERTION DELAY
# The tree builder takes a block's insertion delay from the max_clock_tree_path arcs of its clock pin in the loaded
# Liberty (rise and fall averaged, from the first corner read, SS). It puts the slices and the clock gates on a tree
# of their own and delays the tree of the top's registers to their mean arrival plus that delay. A view written
# from the placed slice has an ideal clock inside: its arcs start at the clk pin, its min_clock_tree_path is 0, and
# its max counts no tree (3,024 ps rise at SS). Balancing to that would put the top's flops 2.7 ns after the slices.
set view_latency {}
foreach {corner tag} {slow SS fast FF} {
    set paths [clock_tree_paths $views/rtu_slice_$tag.lib]
    dict set view_latency $corner $paths
    puts [format "slice view %s: clock tree path min %s, max %s (rise, fall) ps" $tag \
        [join [dict get $paths min] {, }] [join [dict get $paths max] {, }]]
}
set ideal_view [ideal_views $views]

# A placed slice's clk pin also carries its whole clock net, which has no tree yet (672 fF at SS), so no leaf of
# the tree can drive it (52 ns of slew in a first tree). With such views the slices' clk pins come off the tree
# before it is built and get a BUFx24 each after it. Balancing stays on, since the builder also uses it to balance
# the clock gates' subtrees against the free registers (without it the flops spread from 1.0 to 2.2 ns at SS).
set slices {}
foreach cell [get_cells -filter "ref_name == rtu_slice"] {
    lappend slices [$block findInst [get_full_name $cell]]
}
if {$ideal_view} {
    puts "slice views from an ideal clock: the slices are hung on the tree after it is built"
    foreach inst $slices {
        [$inst findITerm clk] disconnect
    }
}

# TREE
# The root is the clock mux's output. Both clocks pass it, so the tree serves clk and scan_clk alike.
set root [get_nets -of_objects [get_pins u_clock_mux.u_mux/Y]]
puts "clock root: [get_full_name $root]"
# The builder's default detours the H-tree around the slices, which left the top's flops spread over 790 ps at SS
# (966 to 1,755 ps). Without it the spread was 350 ps, and the buffers that land on a slice go to the nearest
# channel in legalization.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_R -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_R} \
    -sink_clustering_enable -no_obstruction_aware
set_propagated_clock [all_clocks]

# SLICE HOOKUP
# Each slice's buffer is fed from the leaf of the nearest ungated flop. Feeding it from higher up, to meet the
# flops' mean arrival through the slow buffer, put hundreds of um of wire on the upper tree nets, whose sinks then
# arrived up to 175 ps later (1,815 against 1,640 ps at SS).
proc tree_nets {net} {
    set nets {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[$driver getName] eq "u_clock_mux.u_mux"} {
            return $nets
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return {}
        }
        lappend nets $net
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# Arrival of clk at a pin, late at SS and early at FF, in ps.
proc clock_arrival {pin corner side} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    set found ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
            set found [expr {1e12 * [$path arrival]}]
        }
    }
    $paths finish
    if {$found eq ""} {
        error "no $side arrival of clk at [get_full_name $pin] at $corner"
    }
    return $found
}

proc mean_flop_arrival {corner side} {
    set sum 0.0
    set flops [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
    foreach pin $flops {
        set sum [expr {$sum + [clock_arrival $pin $corner $side]}]
    }
    return [expr {$sum / [llength $flops]}]
}

if {$ideal_view} {
    set db [ord::get_db]
    estimate_parasitics -placement
    set hookups {}
    foreach inst $slices {
        set pin [$inst findITerm clk]
        lassign [pin_centre $pin] pin_x pin_y
        set near {}
        foreach flop [$block getInsts] {
            if {![string match SDFH* [[$flop getMaster] getName]]} continue
            set clock [$flop findITerm CLK]
            lassign [pin_centre $clock] x y
            lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $clock]
        }
        set candidates {}
        foreach entry [lsort -real -index 0 $near] {
            set candidates [tree_nets [[lindex $entry 1] getNet]]
            if {[llength $candidates]} break
        }
        set box [$pin getBBox]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_R] [$inst getName]_clock_buffer]
        $buffer setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 3]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block [$inst getName]_clock]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        set clock_pin [get_pins [$inst getName]/clk]

        set leaf [lindex $candidates 0]
        [$buffer findITerm A] connect $leaf
        lappend hookups [list [$inst getName] $leaf $clock_pin]
    }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
if {$ideal_view} {
    set target [mean_flop_arrival slow max]
    foreach hookup $hookups {
        lassign $hookup name leaf clock_pin
        puts [format "%s on %s: %+.1f ps from the flops' mean at SS" $name [$leaf getName] \
            [expr {[clock_arrival $clock_pin slow max] - $target}]]
    }
}

# Every register, latch, clock gate and slice must still have a driven clock pin, since the builder disconnects
# the sinks of the root net before it builds.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} continue
    set pin [expr {[$master isBlock] ? "clk" : "CLK"}]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]] != 1} {
        error "[$inst getName]/$pin has no clock"
    }
}

# SDC WITH THE TREE
# Port budgets now count from the mean clock arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# LATENCY AT THE SLICES
proc report_latency {file view_latency ideal_view} {
    set flops [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
    set out [open $file w]
    foreach {corner side} {slow max fast min} {
        set sum 0.0
        set early 1e9
        set late -1e9
        foreach pin $flops {
            set arrival [clock_arrival $pin $corner $side]
            set sum [expr {$sum + $arrival}]
            set early [expr {min($early, $arrival)}]
            set late [expr {max($late, $arrival)}]
        }
        set mean [expr {$sum / [llength $flops]}]
        lassign [dict get $view_latency $corner max] rise fall
        set inside [expr {$ideal_view ? 0.0 : ($rise + $fall) / 2}]
        puts $out [format "%s (%s): top flops mean %.1f, earliest %.1f, latest %.1f ps; slice latency %.1f ps" \
            $corner $side $mean $early $late $inside]
        puts $out [format "  %-9s %8s %8s %8s %9s" slice "clk pin" inside total "vs flops"]
        set slices {}
        foreach cell [get_cells -filter "ref_name == rtu_slice"] {
            lappend slices [get_full_name $cell]
        }
        foreach slice [lsort $slices] {
            set arrival [clock_arrival [get_pins $slice/clk] $corner $side]
            puts $out [format "  %-9s %8.1f %8.1f %8.1f %+9.1f" $slice $arrival $inside \
                [expr {$arrival + $inside}] [expr {$arrival + $inside - $mean}]]
        }
    }
    close $out
    puts [read [set channel [open $file]]]
    close $channel
}
report_latency $reports/cts_latency.rpt $view_latency $ideal_view

# REPAIR
# Setup and hold at both corners, with margins for the move to routed parasitics.
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin 10
set after_setup [llength [$block getInsts]]

# With views from an ideal clock the slices' clk pins arrive 300 to 900 ps after the top's flops at SS, because
# each BUFx24 drives the unbuffered 672 fF of its pin. Hold repair then pads every top-to-slice path by that much
# (6,985 endpoints, worst -813.5 ps), for a delay that a slice with a tree does not have. So hold is repaired only
# on views with a tree inside.
if {!$ideal_view} {
    repair_timing -hold -hold_margin 15
}
set after_hold [llength [$block getInsts]]
repair_design
set after_design [llength [$block getInsts]]
puts "cells added by setup repair: [expr {$after_setup - $before}], by hold repair: [expr {$after_hold - $after_setup}],\
    by design repair: [expr {$after_design - $after_hold}]"

detailed_placement
check_placement -verbose
global_connect

# SUMMARY
estimate_parasitics -placement
report_latency $reports/cts_latency.rpt $view_latency $ideal_view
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
