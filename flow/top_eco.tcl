set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
source flow/top_hold.tcl

# HELD TRUNK
# As in the detailed route (flow/top_hold.tcl): the incremental route sees the wide wires at their full width.
wide_wires hold $build/detail.odb $build/eco_input_held.odb $build/logs/eco_hold.log
read_db $build/eco_input_held.odb
source $platform/setRC.tcl
source flow/shama_rtu/wire_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
source flow/route_checks.tcl
source flow/top_guides.tcl
source flow/top_checks.tcl
source flow/top_tree.tcl
source flow/slack.tcl

# EXTRACTED TIMING
# The routed top is timed on the SPEF of its own session (flow/extract.tcl), since extraction here would drop the
# router's patches before the incremental detailed route. Each corner reads it, then again after the SDC, whose port
# budgets count from the mean clock arrival.
foreach corner $corners {
    read_spef -corner $corner $build/detail.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build/detail.spef
}

set summary $reports/eco_timing.rpt
tee -file $summary -quiet {report_design_area}
puts "before the ECO"
report_corner_slack $summary
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Pulls every guide on a layer that MASTER blocks out of the whole gcells of its instances' obstructions, to the
# nearest edge of those gcells, and extends the same net's guides on the other layers that reach past that edge to
# it. Returns the names of the nets whose guides changed.
proc pull_guides_out {block master_name} {
    set grid [$block getGCellGrid]
    set xs [lsort -integer -unique [$grid getGridX]]
    set ys [lsort -integer -unique [$grid getGridY]]
    set pitch_x [expr {[lindex $xs 2] - [lindex $xs 1]}]
    set pitch_y [expr {[lindex $ys 2] - [lindex $ys 1]}]
    set boxes [macro_obstructions $block $master_name]
    set blocked {}
    foreach obstruction $boxes {
        dict set blocked [lindex $obstruction 1] 1
    }
    set pulled {}
    foreach net [$block getNets] {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        # Moves of the blocked guides, and the edges that the free guides must reach: {side line low high}.
        set moved {}
        set edges {}
        set index 0
        foreach guide $guides {
            lassign $guide layer via congested box
            set name [$layer getName]
            if {[dict exists $blocked $name]} {
                foreach obstruction $boxes {
                    lassign $obstruction slice obstruction_layer x0 y0 x1 y1
                    if {$obstruction_layer ne $name} continue
                    set whole_x [whole_gcells $xs $x0 $x1]
                    set whole_y [whole_gcells $ys $y0 $y1]
                    if {![llength $whole_x] || ![llength $whole_y]} continue
                    lassign $whole_x rx0 rx1
                    lassign $whole_y ry0 ry1
                    lassign $box bx0 by0 bx1 by1
                    if {$bx1 <= $rx0 || $bx0 >= $rx1 || $by1 <= $ry0 || $by0 >= $ry1} continue
                    set cx [expr {($bx0 + $bx1) / 2}]
                    set cy [expr {($by0 + $by1) / 2}]
                    set side [lindex [lsort -integer -index 1 [list [list south [expr {$cy - $ry0}]] \
                        [list north [expr {$ry1 - $cy}]] [list west [expr {$cx - $rx0}]] \
                        [list east [expr {$rx1 - $cx}]]]] 0 0]
                    switch $side {
                        south {
                            set box [list $bx0 [expr {min($by0, $ry0 - $pitch_y)}] $bx1 $ry0]
                            lappend edges [list south $ry0 $bx0 $bx1 [expr {$ry0 - $pitch_y}]]
                        }
                        north {
                            set box [list $bx0 $ry1 $bx1 [expr {max($by1, $ry1 + $pitch_y)}]]
                            lappend edges [list north $ry1 $bx0 $bx1 [expr {$ry1 + $pitch_y}]]
                        }
                        west {
                            set box [list [expr {min($bx0, $rx0 - $pitch_x)}] $by0 $rx0 $by1]
                            lappend edges [list west $rx0 $by0 $by1 [expr {$rx0 - $pitch_x}]]
                        }
                        east {
                            set box [list $rx1 $by0 [expr {max($bx1, $rx1 + $pitch_x)}] $by1]
                            lappend edges [list east $rx1 $by0 $by1 [expr {$rx1 + $pitch_x}]]
                        }
                    }
                    dict set moved $index $box
                }
            }
            incr index
        }
        if {![dict size $moved]} continue
        # A free guide that overlaps a moved guide's span along the edge and ends within the slice is extended to
        # the cut gcells beyond the edge.
        set index 0
        set rebuilt {}
        foreach guide $guides {
            lassign $guide layer via congested box
            if {[dict exists $moved $index]} {
                set box [dict get $moved $index]
            } elseif {![dict exists $blocked [$layer getName]]} {
                foreach edge $edges {
                    lassign $edge side line low high far
                    lassign $box bx0 by0 bx1 by1
                    switch $side {
                        south {
                            if {$bx1 > $low && $bx0 < $high && $by0 >= $line && $by0 < $line + 2 * $pitch_y} {
                                set box [list $bx0 $far $bx1 $by1]
                            }
                        }
                        north {
                            if {$bx1 > $low && $bx0 < $high && $by1 <= $line && $by1 > $line - 2 * $pitch_y} {
                                set box [list $bx0 $by0 $bx1 $far]
                            }
                        }
                        west {
                            if {$by1 > $low && $by0 < $high && $bx0 >= $line && $bx0 < $line + 2 * $pitch_x} {
                                set box [list $far $by0 $bx1 $by1]
                            }
                        }
                        east {
                            if {$by1 > $low && $by0 < $high && $bx1 <= $line && $bx1 > $line - 2 * $pitch_x} {
                                set box [list $bx0 $by0 $far $by1]
                            }
                        }
                    }
                }
            }
            lappend rebuilt [list $layer $via $congested $box]
            incr index
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide $rebuilt {
            lassign $guide layer via congested box
            odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$box] $congested
        }
        lappend pulled [$net getName]
    }
    return $pulled
}

proc worst_slack {side} {
    return [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene slow] $side], \
        [sta::worst_slack_scene [sta::find_scene fast] $side])}]
}
proc violators {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}
proc note {file line} {
    puts $line
    set out [open $file a]
    puts $out $line
    close $out
}
note $summary [format "setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
    [worst_slack max] [worst_slack min] [violators]]

# REPAIR
# The global router's layers and reserve are the route stage's (flow/top_layers.tcl), so that the incremental route
# sees the same capacities.
if {[worst_slack min] < 0 || [worst_slack max] < 0 || [violators] > 0} {
    source flow/top_layers.tcl

    est::set_parasitics_src placement
    global_route -start_incremental

    # FINAL TAP PASS
    # The clock stage set the taps on the clock nets extracted alone. On the whole extraction of the routed top the
    # leaves read differently, since the signal wires load the clock wires: on the trial of 2026-12-26 the leaf
    # roots missed their targets by -126 to +119 ps at SS on the final extraction (chains 42.3 ps a stage), against
    # 35.7 ps at worst on the clock stage's. So each leaf root is judged once more here, on the detailed route's
    # extraction, by the mean of its SS and FF miss, and moves by that miss over the chains' average stage, at most
    # tap_limit stages. The moved chain nets are routed again with the repair's nets, and until then are timed on
    # placement estimates, as the repair's are. There is no second look before the final extraction, which the
    # final stage reports. A chain keeps a leaf root on its last stage, so that no stage is left without a load
    # (the router stops on such a net, DRT-0222).
    set tap_limit 1
    read_tree
    set view_latency {}
    foreach {corner tag} {slow SS fast FF} {
        dict set view_latency $corner [lindex [boundary_latency build/rtu_slice/views/rtu_slice_$tag.lib] 0]
    }
    set stage [expr {([stage_delay slow max] + [stage_delay fast min]) / 2}]
    lassign [judge_leaves 0] misses worst lines
    note $summary [format "tap pass: %.1f ps a stage, worst leaf %.1f ps from its target on average" $stage $worst]
    note $summary $lines
    set next $taps
    dict for {key late} $misses {
        lassign $key j area
        set last [expr {[llength [chain_nets $j $area]] - 1}]
        set move [expr {max(-$tap_limit, min($tap_limit, round($late / $stage)))}]
        dict set next $key [expr {max(1, min($last, [dict get $taps $key] - $move))}]
    }
    dict for {key tap} $taps {
        lassign $key j area
        set last [expr {[llength [chain_nets $j $area]] - 1}]
        if {$tap != $last} continue
        set kept 0
        dict for {other other_tap} $next {
            if {[lrange $other 0 1] eq [list $j $area] && $other_tap == $last} {
                set kept 1
            }
        }
        if {!$kept} {
            dict set next $key $tap
        }
    }
    set tap_touched {}
    set tap_moves 0
    dict for {key tap} $next {
        if {$tap == [dict get $taps $key]} continue
        lassign $key j area
        set target [lindex [chain_nets $j $area] $tap]
        foreach root [leaf_root_cells [dict get $leaf_roots $key]] {
            set input [$root findITerm A]
            set old [$input getNet]
            $input disconnect
            $input connect $target
            dict set tap_touched [$old getName] $old
            dict set tap_touched [$target getName] $target
        }
        incr tap_moves
    }
    set taps $next
    lassign [judge_leaves 0] misses worst lines
    note $summary [format "tap pass: %d leaf roots moved, %d chain nets to route again; worst leaf %.1f ps on the\
        estimates of the moved nets" $tap_moves [dict size $tap_touched] $worst]
    note $summary $lines

    # NETS BESIDE THE WIDE WIRES
    # The nets that the detailed route's clearance check names (flow/top_detail.tcl) lose their wires and are routed
    # again with the repair's nets, against the held wide wires.
    set crowding [clearance_nets $reports/detail_clearance.rpt]
    foreach name $crowding {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "the clearance report names $name, which the database does not hold"
        }
        if {[$net isSpecial]} {
            error "the clearance report names the special net $name, which no route moves"
        }
        dict set tap_touched $name $net
    }
    note $summary "clearance: [llength $crowding] nets beside the wide wires to route again"

    # CLOCK NETS OVER THE SLEW LIMIT
    # The stock builder's upper levels behind the clock gates leave some long nets on one buffer: on the trial's final
    # extraction clknet_1_0_0_u_distributor.next_clk ran from one BUFx16f to 25 loads over 213 um (66 fF of wire),
    # with 346 ps of slew at SS on its far leaf buffers (limit 320) and 317 ps at TT on the register clock pins that
    # it drives itself (target 60). A clock net below the tree stage's cells whose slowest load reads more than
    # split_slew at SS on the detailed route's extraction has its loads split by x into groups of at most
    # split_span, each behind a buffer of the builder's size at the group's centre. The buffers are legalized at
    # once, with every other cell locked, and count as clock cells from then on; their nets are routed again.
    set split_slew 200.0
    set split_span [ord::microns_to_dbu 60]
    set split_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
    set split_cells {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]} continue
        set loads {}
        set xs {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads $iterm
            lappend xs [lindex [[$iterm getInst] getLocation] 0]
        }
        if {[llength $loads] < 4 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $split_span} continue
        set worst 0.0
        set sta_net [get_nets -quiet [$net getName]]
        if {![llength $sta_net]} {
            error "clock slew: the timer does not find net [$net getName]"
        }
        foreach pin [get_pins -of_objects $sta_net] {
            if {[get_property $pin direction] ne "input"} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $split_slew} continue
        set sorted [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - \
            [lindex [[$b getInst] getLocation] 0]}}}} $loads]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set groups [expr {int(ceil(double($span) / $split_span))}]
        set size [expr {int(ceil(double([llength $sorted]) / $groups))}]
        for {set g 0} {$g < $groups} {incr g} {
            set members [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            if {![llength $members]} continue
            set sx 0
            set sy 0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] x y
                incr sx $x
                incr sy $y
            }
            set name eco_clock_split_[llength $split_cells]
            set inst [odb::dbInst_create $block $split_master $name]
            $inst setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
            $inst setPlacementStatus PLACED
            set out [odb::dbNet_create $block ${name}_out]
            $out setSigType CLOCK
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $out
            }
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $out
            dict set tap_touched [$out getName] $out
            lappend split_cells $inst
        }
        dict set tap_touched [$net getName] $net
        note $summary [format "clock slew: %s, %d loads over %.1f um, %.1f ps at SS, split into %d groups" \
            [$net getName] [llength $loads] [ord::dbu_to_microns $span] $worst $groups]
    }
    if {[llength $split_cells]} {
        set wanted_split {}
        set locked {}
        foreach inst [$block getInsts] {
            if {$inst in $split_cells} {
                dict set wanted_split [$inst getName] [$inst getLocation]
            } elseif {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set largest 0
        foreach inst $split_cells {
            lassign [dict get $wanted_split [$inst getName]] x0 y0
            lassign [$inst getLocation] x1 y1
            set largest [expr {max($largest, abs($x1 - $x0) + abs($y1 - $y0))}]
        }
        note $summary [format "clock slew: %d buffers added, legalized by at most %.2f um" [llength $split_cells] \
            [ord::dbu_to_microns $largest]]
    } else {
        note $summary "clock slew: no clock net below the tree stage's cells over $split_slew ps at SS"
    }

    # FROZEN CELLS
    # Cells on the clock nets only and the clock nets are marked do-not-touch. Registers, clock gates and the slices
    # are not: a marked cell's data pins refuse a buffer in front of them (RSZ-3006, which stopped the ECO of 16:50
    # on a slice input), so the registers' and gates' masters are taken out of use instead, and the slices are fixed
    # macros that the resizer does not size.
    set clock_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set on_clock 0
        set off_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK"} {
                incr on_clock
            } else {
                incr off_clock
            }
        }
        if {$on_clock} {
            lappend clock_cells $inst
            if {!$off_clock} {
                $inst setDoNotTouch 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
        }
    }
    set_dont_use {DFF* SDF* DHL* DLL* ICG*}

    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # SLEW AND CAPACITANCE
    # Without a parasitics source repair_design times the nets it changes without any wire (EST-0027), as in the
    # ECO of 03:25, so those nets get placement estimates (set above) while every other net keeps its SPEF.
    repair_design -slew_margin 20

    # Rows exist only in the south strip and the middle channel. A buffer that repair_design puts over a slice or in
    # a channel between slices is taken out again, because legalization would carry it to the nearest row: in the
    # ECO of 04:13 by up to 90.1 um. Its net stays on the driver as repair_design sized it.
    set bands {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend bands [list [$box yMin] [$box yMax]]
    }
    set off_row_limit [ord::microns_to_dbu 3]
    set off_row {}
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]]} continue
        set y [lindex [$inst getLocation] 1]
        set distance 1e12
        foreach band $bands {
            lassign $band bottom top
            set distance [expr {min($distance, $y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0))}]
        }
        if {$distance > $off_row_limit} {
            lappend off_row [$inst getName]
        }
    }
    note $summary "repair_design: [expr {[llength [$block getInsts]] - [dict size $placed]}] buffers,\
        [llength $off_row] of them off the rows and removed"
    if {[llength $off_row]} {
        remove_buffers {*}$off_row
    }

    # SETUP AND HOLD
    # Setup is repaired by sizing alone, so that no new cell stands away from the path that it serves.
    repair_timing -setup -setup_margin 2 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
    # Hold buffers keep 40 ps of setup slack on the estimates, and setup is sized again after them: in the ECO run of
    # 08:30 on 2026-12-25 an HB4 delay cell on the launch flop of dispatch_data[16] took setup at SS from -108.1 to
    # -156.6 ps on the extraction, since the changed nets' placement estimates were 48 ps light on that path.
    repair_timing -hold -hold_margin 4 -setup_margin 40
    set_dont_use {*xp*_ASAP7*}
    repair_timing -setup -setup_margin 2 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    puts "after repair, on estimates for the changed nets"
    report_corner_slack $summary

    # LEGALIZATION
    # Only the cells that repair adds or resizes may move, so every other cell is locked while they are legalized.
    # Letting unchanged logic cells make room as well (ECO run of 21:10 on 2026-12-25) removed only one new buffer
    # for moving more than 3 um, against 125 with every unchanged cell locked, but it moved 2,562 unchanged cells,
    # and the incremental global route of the 7,227 nets to route again had not ended after 70 minutes, where
    # the locked run's took three.
    set wanted {}
    set locked {}
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        dict set wanted $name [$inst getLocation]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend moving $name
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # A new buffer that legalization carried more than 3 um from where repair put it is removed, and a resized cell
    # carried as far gets its old master and place back.
    set drag_limit [ord::microns_to_dbu 3]
    set dragged {}
    set reverted {}
    foreach name $moving {
        set inst [$block findInst $name]
        lassign [dict get $wanted $name] x0 y0
        lassign [$inst getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) <= $drag_limit} continue
        if {![dict exists $placed $name]} {
            lappend dragged $name
        } else {
            lassign [dict get $placed $name] location master
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setLocation {*}$location
            lappend reverted $inst
        }
    }
    set kinds {}
    foreach name $dragged {
        dict incr kinds [regsub {x.*} [[[$block findInst $name] getMaster] getName] {}]
    }
    note $summary "legalization: new cells carried more than 3 um, by kind: [expr {[llength $dragged] ? $kinds : "none"}]"
    if {[llength $dragged]} {
        remove_buffers {*}$dragged
    }
    if {[llength $reverted]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $reverted} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
    }
    set total 0
    set largest 0
    set largest_name ""
    foreach name $moving {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign [dict get $wanted $name] x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        incr total $distance
        if {$distance > $largest} {
            set largest $distance
            set largest_name $name
        }
    }
    note $summary [format "legalization: %d cells placed, %d buffers removed and %d cells restored after moving\
        more than 3 um, displacement at most %.2f um (%s), %.1f um in all" [llength $moving] [llength $dragged] \
        [llength $reverted] [ord::dbu_to_microns $largest] $largest_name [ord::dbu_to_microns $total]]

    # REROUTED NETS
    # Each net with a new, moved or resized cell is routed again.
    set touched {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            incr added
        } elseif {[lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[lindex [dict get $placed $name] 0] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }

    # The detailed router cuts its wires at the edges of its tiles, which lie on gcell lines. Where a cut falls on
    # an M2 pin (the scan flops' SE, D and SI, the slices' pins), the piece that reaches the pin ends on the line
    # with no access point on its side, and the incremental route stops on that pin (DRT-1231 on
    # u_reducer.g_order\[63\].slot\[0\]$_DFF_P_/SE in the ECO runs of 03:25 and 03:53, and in the trial of 07:52 on
    # 2026-12-25). Those nets are routed again as well.
    set lines_x {}
    foreach x [[$block getGCellGrid] getGridX] {
        dict set lines_x $x 1
    }
    set lines_y {}
    foreach y [[$block getGCellGrid] getGridY] {
        dict set lines_y $y 1
    }
    set cut_on_pin {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        $decoder begin [$net getWire]
        # 5 is a point with an extension (POINT_EXT), 12 the end of the wire (END_DECODE).
        while {[set opcode [$decoder next]] != 12} {
            if {$opcode != 5} continue
            lassign [$decoder getPoint_ext] x y extension
            if {$extension != 0 || !([dict exists $lines_x $x] || [dict exists $lines_y $y])} continue
            foreach pin $pins {
                lassign $pin left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    dict set cut_on_pin [$net getName] $net
                }
            }
        }
    }
    set touched [dict merge $touched $cut_on_pin $tap_touched]

    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    note $summary "ECO: $added cells added, $resized resized, [dict size $touched] nets rerouted\
        ([dict size $cut_on_pin] of them for a wire cut on a pin)"
    tee -file $reports/eco_incremental.log -quiet {global_route -end_incremental -verbose}
    set overflow [read_overflow $reports/eco_incremental.log {M1 M2 M3 M4 M5 M6 M7 M8}]

    # GUIDES OVER THE SLICES
    # The incremental route counts only the nets that it routes, and in the ECO runs of 22:12, 22:24 and 22:40 on
    # 2026-12-25 it took one rerouted bus net (net26251) from M7 down to M5 and M6 one gcell inside u_slice0, where
    # those layers have no track. Regions of no capacity over the slices on those layers (runs of 22:24 and 22:40)
    # did not change that route. So a guide on a layer that a slice blocks is pulled back out of the obstruction's
    # whole gcells to the nearest edge, onto the gcells that the edge cuts, and the net's guides on the layers that
    # the slice leaves free are extended to meet it there. The guide check then counts again and stops the stage on
    # any guide left inside.
    set pulled [pull_guides_out $block rtu_slice]
    note $summary "guides pulled out of the slices' obstructions: [llength $pulled] nets[expr {[llength $pulled] ? " ([join $pulled {, }])" : ""}]"
    set crossings [guides_in_obstructions $block rtu_slice $reports/eco_guides.rpt]
    if {$overflow > 0 || $crossings > 0} {
        error "the ECO's incremental global route: overflow $overflow, guides over slices $crossings"
    }

    # INCREMENTAL DETAILED ROUTE
    # The router's first passes visit every tile of the die, however few nets are open, so each takes about as
    # long as a pass of the whole route (50 min at four threads in the ECO run of 08:30 on 2026-12-25).
    set_routing_layers -signal M2-M7 -clock M2-M7
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "the design has unrouted nets after the ECO"
    }
    set markers 0
    set file [open $reports/eco_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
    if {$markers > 0} {
        write_db $build/eco_failed.odb
        error "the ECO's detailed route ends with $markers violations (database in eco_failed.odb)"
    }

    set moved_clock 0
    foreach inst $clock_cells {
        if {[dict get $placed [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            incr moved_clock
        }
    }
    if {$moved_clock > 0} {
        error "the ECO changed $moved_clock cells of the clock tree"
    }

    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    global_connect
}

# RELEASE AND CLEARANCE
# As in the detailed route: the patches go, the wide nets are compared with the detailed route's, and the clearance
# check stops the stage on a short or a spacing fault.
release_held_stage $build $reports eco $build/eco_input_held.odb
