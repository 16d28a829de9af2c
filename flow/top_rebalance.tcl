# CLOCK BALANCE ON THE EXTRACTED ROUTE
# Sourced by the ECO stage (flow/top_eco.tcl) once the routed top is timed on its extracted parasitics. The tree
# stage (flow/top_cts.tcl) balances its delay chains on a global-route estimate, and on the routed top of 18:05 on
# 2026-12-25 that estimate had missed by enough to leave the slices' clk pins 258 ps apart at SS (u_slice3 817.8 ps,
# u_slice4 1,076.1 ps), while each column's registers follow their own slices. This file measures
# the tree as routed and moves whole chain stages: first the delay before each slice's clk pin, so that the eight
# slices' boundaries line up, then the tap of every leaf root, so that its registers meet the slices' common boundary,
# then the port leaves, so that the port registers meet the mean of all registers, which the port budgets and the
# port skew limit count from. It changes no buffer of the trunk, the risers or the leaves below the leaf roots.
#
# Nets that it changes are timed on placement estimates (est::estimate_parasitic_net), every other net keeps its
# extracted parasitics. Their names are left in ::rebalance_nets, with the new chain buffers in ::rebalance_cells,
# for the ECO's legalization and incremental route.
#
# Uses: $block, the slice views under build/rtu_slice/views, boundary_latency (flow/top_checks.tcl).

set rebalance_master BUFx4_ASAP7_75t_R
set rebalance_nets {}
set rebalance_cells {}
set rebalance_latency {}
foreach {corner tag} {slow SS fast FF} {
    dict set rebalance_latency $corner [lindex [boundary_latency build/rtu_slice/views/rtu_slice_$tag.lib] 0]
}

# Arrival of clk at a pin, late at SS and early at FF, in ps. Arrivals are read only after rebalance_update, which
# times the design again after changes.
proc rebalance_update {} {
    sta::worst_slack_cmd max
}

proc rebalance_arrival {pin corner side} {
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

proc rebalance_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A changed net is estimated again at once, so that the next reading of the arrivals sees it.
proc rebalance_touch {net} {
    global rebalance_nets
    dict set rebalance_nets [$net getName] 1
    est::estimate_parasitic_net [get_nets [$net getName]]
}

proc rebalance_buffer {name x y input} {
    global block rebalance_master rebalance_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $rebalance_master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    dict set rebalance_cells $name 1
    rebalance_touch $input
    rebalance_touch $net
    return $net
}

# CHAINS
# A chain is a list of buffers, each driving the next, named PREFIX_0, PREFIX_1 and so on; its start is the net that
# drives PREFIX_0 (or, with no buffer left, the net recorded when it was last changed). Stage k of a chain is its
# start for k = 0 and the output of PREFIX_(k-1) after that.
proc chain_cells {prefix} {
    global block
    set cells {}
    for {set k 0} {[set inst [$block findInst ${prefix}_$k]] ne "NULL"} {incr k} {
        lappend cells $inst
    }
    return $cells
}

proc chain_net {prefix start k} {
    global block
    if {$k == 0} {
        return $start
    }
    return [[[$block findInst ${prefix}_[expr {$k - 1}]] findITerm Y] getNet]
}

# Makes the chain LENGTH stages long, adding buffers beside its last one or removing its last ones, and returns the
# net of its last stage. Loads on removed stages must have been moved off first.
proc chain_length {prefix start length} {
    global block
    set cells [chain_cells $prefix]
    while {[llength $cells] > $length} {
        set inst [lindex $cells end]
        set cells [lrange $cells 0 end-1]
        set net [[$inst findITerm Y] getNet]
        if {[llength [$net getITerms]] > 1} {
            error "stage [llength $cells] of $prefix still has loads"
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        rebalance_touch $input
    }
    while {[llength $cells] < $length} {
        set k [llength $cells]
        if {$k} {
            lassign [[lindex $cells end] getLocation] x y
            set x [expr {$x + [ord::microns_to_dbu 2]}]
        } else {
            set driver [$start getFirstOutput]
            lassign [[$driver getInst] getLocation] x y
        }
        rebalance_buffer ${prefix}_$k $x $y [chain_net $prefix $start $k]
        lappend cells [$block findInst ${prefix}_$k]
    }
    return [chain_net $prefix $start $length]
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    rebalance_touch $old
    rebalance_touch $net
}

# SLICES
# Each slice's clk pin is driven by clock_slice_NAME behind the chain clock_slice_delay_NAME.
set slice_chains {}
for {set s 0} {$s < 8} {incr s} {
    set name u_slice$s
    set final [$block findInst clock_slice_$name]
    if {$final eq "NULL"} {
        error "no clock_slice_$name"
    }
    set cells [chain_cells clock_slice_delay_$name]
    set start [[[expr {[llength $cells] ? [lindex $cells 0] : $final}] findITerm A] getNet]
    dict set slice_chains $name [dict create final $final start $start]
}

proc slice_length {name length} {
    global slice_chains
    set chain [dict get $slice_chains $name]
    set final [[dict get $chain final] findITerm A]
    set prefix clock_slice_delay_$name
    set current [llength [chain_cells $prefix]]
    if {$length == $current} {
        return
    }
    # The final buffer comes off the chain first, so that removed stages have no loads.
    set old [$final getNet]
    $final disconnect
    rebalance_touch $old
    set last [chain_length $prefix [dict get $chain start] $length]
    $final connect $last
    rebalance_touch $last
}

proc slice_totals {corner side} {
    rebalance_update
    global rebalance_latency
    set totals {}
    for {set s 0} {$s < 8} {incr s} {
        dict set totals u_slice$s [expr {[rebalance_arrival [get_pins u_slice$s/clk] $corner $side] + \
            [dict get $rebalance_latency $corner]}]
    }
    return $totals
}

# LEAF ROOTS
# Leaf roots are clock_leaf_J_AREA[_CLASS] and the builder's clones of them (clone_N_clock_leaf_...); each hangs on a
# stage of the chain clock_delay_J_AREA.
set leaf_groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(?:clone_\d+_)?(clock_leaf_(\d)_(strip|middle)(\S*))$} [$inst getName] -> leaf j area suffix]} continue
    dict lappend leaf_groups $leaf $inst
    dict set leaf_chain $leaf clock_delay_${j}_$area
    dict set leaf_port $leaf [string match _port* $suffix]
}
set chain_starts {}
foreach prefix [lsort -unique [dict values $leaf_chain]] {
    set first [$block findInst ${prefix}_0]
    if {$first eq "NULL"} {
        error "no ${prefix}_0"
    }
    dict set chain_starts $prefix [[$first findITerm A] getNet]
}

proc leaf_tap {leaf} {
    global block leaf_groups leaf_chain chain_starts
    set prefix [dict get $leaf_chain $leaf]
    set net [[[lindex [dict get $leaf_groups $leaf] 0] findITerm A] getNet]
    if {$net eq [dict get $chain_starts $prefix]} {
        return 0
    }
    set driver [[$net getFirstOutput] getInst]
    if {![regexp "^[string map {. \\.} $prefix]_(\\d+)\$" [$driver getName] -> k]} {
        error "leaf root $leaf hangs on [$driver getName], not on $prefix"
    }
    return [expr {$k + 1}]
}

# Moves a leaf root and its clones to stage TAP of their chain, lengthening it where needed.
proc set_leaf_tap {leaf tap} {
    global leaf_groups leaf_chain chain_starts
    set prefix [dict get $leaf_chain $leaf]
    set start [dict get $chain_starts $prefix]
    if {$tap > [llength [chain_cells $prefix]]} {
        chain_length $prefix $start $tap
    }
    set net [chain_net $prefix $start $tap]
    foreach inst [dict get $leaf_groups $leaf] {
        if {[[$inst findITerm A] getNet] ne $net} {
            reconnect [$inst findITerm A] $net
        }
    }
}

# Chains end at their last used stage.
proc trim_chains {} {
    global leaf_groups leaf_chain chain_starts
    dict for {prefix start} $chain_starts {
        set longest 0
        dict for {leaf chain} $leaf_chain {
            if {$chain eq $prefix} {
                set longest [expr {max($longest, [leaf_tap $leaf])}]
            }
        }
        chain_length $prefix $start $longest
    }
}

# Registers below a clock net, through the tree's buffers and clock gates.
proc rebalance_registers {net} {
    set found {}
    # The builder's dummy loads drive nothing.
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend found {*}[rebalance_registers [[$inst findITerm GCLK] getNet]]
        } elseif {[$master isSequential]} {
            lappend found [get_pins [$inst getName]/CLK]
        } elseif {[string match BUF* [$master getName]]} {
            lappend found {*}[rebalance_registers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set leaf_pins {}
set all_pins {}
dict for {leaf cells} $leaf_groups {
    set pins {}
    foreach inst $cells {
        lappend pins {*}[rebalance_registers [[$inst findITerm Y] getNet]]
    }
    dict set leaf_pins $leaf $pins
    lappend all_pins {*}$pins
}

proc leaf_means {corner side} {
    rebalance_update
    global leaf_pins
    set means {}
    dict for {leaf pins} $leaf_pins {
        if {[llength $pins]} {
            dict set means $leaf [rebalance_mean [lmap pin $pins {rebalance_arrival $pin $corner $side}]]
        }
    }
    return $means
}

proc register_mean {corner side} {
    rebalance_update
    global all_pins
    return [rebalance_mean [lmap pin $all_pins {rebalance_arrival $pin $corner $side}]]
}

# Delay of one chain stage at a corner, measured along every chain of more than one stage.
proc stage_delay {corner side} {
    rebalance_update
    global chain_starts slice_chains
    set delays {}
    set prefixes [dict keys $chain_starts]
    foreach name [dict keys $slice_chains] {
        lappend prefixes clock_slice_delay_$name
    }
    foreach prefix $prefixes {
        set cells [chain_cells $prefix]
        if {[llength $cells] < 2} continue
        set first [rebalance_arrival [get_pins [[lindex $cells 0] getName]/A] $corner $side]
        set last [rebalance_arrival [get_pins [[lindex $cells end] getName]/A] $corner $side]
        lappend delays [expr {($last - $first) / ([llength $cells] - 1)}]
    }
    return [rebalance_mean $delays]
}

# BALANCE
# A move is the sum of an item's errors at SS and FF over the sum of a stage's delay at the two, rounded: a stage is
# worth about twice as much at SS as at FF (39.7 and 18.1 ps on the route of 16:50 on 2026-12-25), while the
# differences between the slices' pins, made by the trunk and the risers, shrink only to about 0.64 of their SS
# value at FF, so no one length meets both corners, and this one leaves the smallest sum of the two errors. A pass
# moves every item by its rounded error (leaf roots by two stages at most); the passes end when nothing moves, and
# the pass with the smallest worst error is kept.
proc rebalance_report {title items} {
    set lines [list $title]
    foreach item $items {
        lappend lines [format "  %-34s SS %+7.1f FF %+7.1f ps, %d stages" {*}$item]
    }
    puts [join $lines "\n"]
}

proc balance_slices {passes} {
    global slice_chains
    set best ""
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set stage(slow) [stage_delay slow max]
        set stage(fast) [stage_delay fast min]
        set totals(slow) [slice_totals slow max]
        set totals(fast) [slice_totals fast min]
        set mean(slow) [rebalance_mean [dict values $totals(slow)]]
        set mean(fast) [rebalance_mean [dict values $totals(fast)]]
        set worst 0.0
        set moves {}
        set items {}
        foreach name [dict keys $slice_chains] {
            set late(slow) [expr {[dict get $totals(slow) $name] - $mean(slow)}]
            set late(fast) [expr {[dict get $totals(fast) $name] - $mean(fast)}]
            set length [llength [chain_cells clock_slice_delay_$name]]
            lappend items [list $name $late(slow) $late(fast) $length]
            set error [expr {($late(slow) + $late(fast)) / ($stage(slow) + $stage(fast))}]
            set worst [expr {max($worst, abs($late(slow)), abs($late(fast)))}]
            dict set moves $name [expr {max(0, $length - round($error))}]
        }
        rebalance_report [format "slice pass %d: stage %.1f ps at SS, %.1f at FF; slices' mean %.1f / %.1f ps;\
            worst slice %.1f ps from it" $pass $stage(slow) $stage(fast) $mean(slow) $mean(fast) $worst] $items
        set lengths [dict map {name chain} $slice_chains {llength [chain_cells clock_slice_delay_$name]}]
        if {$best eq "" || $worst < [lindex $best 0]} {
            set best [list $worst $lengths $pass]
        }
        if {$moves eq $lengths} break
        dict for {name length} $moves {
            slice_length $name $length
        }
    }
    lassign $best worst lengths pass
    if {$lengths ne [dict map {name chain} $slice_chains {llength [chain_cells clock_slice_delay_$name]}]} {
        puts [format "slice lengths of pass %d taken back (worst slice %.1f ps)" $pass $worst]
        dict for {name length} $lengths {
            slice_length $name $length
        }
    }
}

# Leaves other than the port leaves aim at the slices' mean boundary; with PORTS set, only the port leaves move, and
# they aim at the mean of all registers.
proc balance_leaves {passes ports} {
    global leaf_groups leaf_port
    set best ""
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set stage(slow) [stage_delay slow max]
        set stage(fast) [stage_delay fast min]
        foreach {corner side} {slow max fast min} {
            set means($corner) [leaf_means $corner $side]
            if {$ports} {
                set target($corner) [register_mean $corner $side]
            } else {
                set target($corner) [rebalance_mean [dict values [slice_totals $corner $side]]]
            }
        }
        set worst 0.0
        set taps {}
        set moves {}
        set items {}
        dict for {leaf cells} $leaf_groups {
            if {![dict exists $means(slow) $leaf] || [dict get $leaf_port $leaf] != $ports} continue
            set late(slow) [expr {[dict get $means(slow) $leaf] - $target(slow)}]
            set late(fast) [expr {[dict get $means(fast) $leaf] - $target(fast)}]
            set tap [leaf_tap $leaf]
            lappend items [list $leaf $late(slow) $late(fast) $tap]
            set error [expr {($late(slow) + $late(fast)) / ($stage(slow) + $stage(fast))}]
            set worst [expr {max($worst, abs($late(slow)), abs($late(fast)))}]
            dict set taps $leaf $tap
            dict set moves $leaf [expr {max(1, $tap - max(-2, min(2, round($error))))}]
        }
        rebalance_report [format "%s pass %d: stage %.1f ps at SS, %.1f at FF; target %.1f / %.1f ps; worst leaf %.1f ps\
            from it" [expr {$ports ? "port" : "leaf"}] $pass $stage(slow) $stage(fast) $target(slow) $target(fast) \
            $worst] $items
        if {$best eq "" || $worst < [lindex $best 0]} {
            set best [list $worst $taps $pass]
        }
        if {$moves eq $taps} break
        dict for {leaf tap} $moves {
            set_leaf_tap $leaf $tap
        }
        trim_chains
    }
    lassign $best worst taps pass
    set now [dict map {leaf tap} $taps {leaf_tap $leaf}]
    if {$now ne $taps} {
        puts [format "taps of pass %d taken back (worst leaf %.1f ps)" $pass $worst]
        dict for {leaf tap} $taps {
            set_leaf_tap $leaf $tap
        }
        trim_chains
    }
}

proc rebalance_clock {} {
    balance_slices 4
    balance_leaves 6 0
    balance_leaves 4 1
}
