# GEOMETRY
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A register belongs to the column whose slices span its x, with the channels split halfway, and to the strip or the
# middle channel by whether it lies north of the south row.
proc area_of {y} {
    return [expr {$y > $::south_top ? "middle" : "strip"}]
}

proc column_of {x} {
    global columns
    for {set j 0} {$j < 3} {incr j} {
        if {$x < ([dict get $columns $j right] + [dict get $columns [expr {$j + 1}] left]) / 2} {
            return $j
        }
    }
    return 3
}

# BUFFERS
proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# LEAF CLASSES
proc port_class {class} {
    return [expr {$class >= 9}]
}

# Stages of the delay chain that a class starts ahead of the free registers.
proc gate_depth {class} {
    return [expr {$class == 9 ? 0 : $class % 10}]
}

# A leaf root and the clones that the builder may make of it to split its sinks.
proc leaf_root_cells {name} {
    global block
    set cells [list [$block findInst $name]]
    foreach inst [$block getInsts] {
        if {[regexp {^clone_\d+_(clock_leaf_.*)$} [$inst getName] -> original] && $original eq $name} {
            lappend cells $inst
        }
    }
    return $cells
}

# TREE READ-BACK
# The tree stage's structure, read back from the names that it gave its cells: the slice columns ($columns, with
# $south_top), each column's strip and middle branches with their chain starts ($branches), and each leaf root
# ($leaf_roots) with the chain stage that it hangs on ($taps), keyed by column, area and class.
proc tree_output_net {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "the tree has no cell $name"
    }
    return [[$inst findITerm Y] getNet]
}

# Chain nets of each column and area, from the branch buffer's output (tap 0) on.
proc chain_nets {j area} {
    set nets [list [dict get $::branches $j $area start]]
    for {set k 0} {[$::block findInst clock_delay_${j}_${area}_$k] ne "NULL"} {incr k} {
        lappend nets [tree_output_net clock_delay_${j}_${area}_$k]
    }
    return $nets
}

proc read_tree {} {
    global block columns south_top branches leaf_roots taps
    set columns {}
    for {set j 0} {$j < 4} {incr j} {
        set south [$block findInst u_slice$j]
        set north [$block findInst u_slice[expr {$j + 4}]]
        set box [$south getBBox]
        dict set columns $j [dict create south $south north $north \
            centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]] left [microns [$box xMin]] \
            right [microns [$box xMax]]]
    }
    set south_top [microns [[[dict get $columns 0 south] getBBox] yMax]]

    set branches {}
    dict for {j column} $columns {
        dict set branches $j strip [dict create start [tree_output_net clock_foot_$j] slice [dict get $column south]]
        dict set branches $j middle [dict create start [tree_output_net clock_head_$j] slice [dict get $column north]]
    }

    set leaf_roots {}
    set taps {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_leaf_(\d)_(strip|middle)(_ports|_port_gates(\d)|_gates(\d))?$} [$inst getName] -> j area \
            suffix port_depth depth]} continue
        if {$suffix eq ""} {
            set class 0
        } elseif {$suffix eq "_ports"} {
            set class 9
        } elseif {$port_depth ne ""} {
            set class [expr {10 + $port_depth}]
        } else {
            set class $depth
        }
        set key [list $j $area $class]
        dict set leaf_roots $key [$inst getName]
        set tap [lsearch -exact [chain_nets $j $area] [[$inst findITerm A] getNet]]
        if {$tap < 0} {
            error "leaf root [$inst getName] hangs on no stage of its chain"
        }
        dict set taps $key $tap
    }
    puts "leaf roots read back: [dict size $leaf_roots]"
}

# ARRIVALS
# Arrival of clk at a pin, late at SS and early at FF, in ps.
proc clock_arrival {pin corner side} {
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

# Registers by column and area, as lists of clock pins.
proc register_pins {} {
    set groups {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        lassign [pin_centre [$inst findITerm CLK]] x y
        dict lappend groups [list [column_of $x] [area_of $y]] \
            [get_pins [$inst getName]/CLK]
    }
    return $groups
}

# Mean, earliest and latest arrival of the registers, for each column and area and for all, and each slice's pin plus
# its view latency, at one corner.
proc arrivals {corner side} {
    global branches view_latency
    sta::worst_slack_cmd max
    set result {}
    set all {}
    dict for {group pins} [register_pins] {
        set values [lmap pin $pins {clock_arrival $pin $corner $side}]
        lappend all {*}$values
        dict set result $group [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    dict set result all [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
    dict for {j sides} $branches {
        dict for {area branch} $sides {
            set slice [[dict get $branch slice] getName]
            dict set result $slice [expr {[clock_arrival [get_pins $slice/clk] $corner $side] + \
                [dict get $view_latency $corner]}]
        }
    }
    return $result
}

proc leaf_registers {net} {
    set found {}
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend found {*}[leaf_registers [[$inst findITerm GCLK] getNet]]
        } elseif {[$master isSequential]} {
            lappend found [get_pins [$inst getName]/CLK]
        } elseif {[string match BUF* [$master getName]]} {
            lappend found {*}[leaf_registers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Mean arrival of each leaf root's registers less its slice's pin plus boundary latency, or for the port registers
# and port gates less the mean of all registers, in ps, at one corner. That mean moves a little with every pass,
# since the other leaves move too, so the port leaves get passes of their own once the others are settled.
proc leaf_errors {corner side} {
    global leaf_roots branches view_latency
    sta::worst_slack_cmd max
    set result {}
    set targets {}
    dict for {j sides} $branches {
        dict for {area branch} $sides {
            set slice [[dict get $branch slice] getName]
            dict set targets $slice \
                [expr {[clock_arrival [get_pins $slice/clk] $corner $side] + [dict get $view_latency $corner]}]
        }
    }
    set mean [lindex [dict get [arrivals $corner $side] all] 0]
    dict for {key name} $leaf_roots {
        lassign $key j area class
        set slice [[dict get $branches $j $area slice] getName]
        set target [expr {[port_class $class] ? $mean : [dict get $targets $slice]}]
        set values {}
        foreach root [leaf_root_cells $name] {
            foreach pin [leaf_registers [[$root findITerm Y] getNet]] {
                lappend values [clock_arrival $pin $corner $side]
            }
        }
        if {[llength $values]} {
            dict set result $key [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
        }
    }
    return $result
}

proc stage_delay {corner side} {
    global branches taps leaf_roots
    sta::worst_slack_cmd max
    set sum 0.0
    set stages 0
    dict for {j sides} $branches {
        foreach area [dict keys $sides] {
            set last -1
            dict for {key tap} $taps {
                if {[lindex $key 0] == $j && [lindex $key 1] eq $area && $tap > $last} {
                    set last $tap
                    set leaf [dict get $leaf_roots $key]
                }
            }
            if {$last < 1} continue
            set sum [expr {$sum + [clock_arrival [get_pins $leaf/A] $corner $side] - \
                [clock_arrival [get_pins clock_delay_${j}_${area}_0/A] $corner $side]}]
            incr stages $last
        }
    }
    return [expr {$sum / $stages}]
}

# BALANCE
# Each script gives its own retap, which brings the tree to the taps in $taps and updates the parasitics.
# A move changes the load of its chain stage, and so the delay of every leaf below it, and a leaf root that moves
# takes its own wire to another stage, so one stage of a move shifted a leaf by 30 to 65 ps where the chains'
# average stage was 29 ps (clock stage trial of 15:33 on 2026-12-26), and whole passes swung about the balance.
# So each leaf root keeps what every judgement saw of it, its miss at each tap that it has stood on. Once it has
# stood on two taps, its own change of miss per stage sizes its next move (held between half and three times the
# chains' average stage), and it does not go back to a tap where it missed by more than it misses now. The taps
# with the smallest worst leaf among those judged are kept at the end. Putting each leaf root on the tap where it
# alone missed least was tried and is not done: that set missed by 102.8 ps on the tree stage's estimate (best pass
# 47.2) and by 112.9 ps on the clock's extraction (best pass 35.7) in the runs of 18:47 to 20:29 on 2026-12-26,
# since every move shifts the chain's loads and the mean that the port leaves are set to. The miss is the mean of
# SS and FF.
# With ports set, only the port leaves move, and only they are judged. A leaf root moves by at most first_limit
# stages a pass in the first four passes, and by one after.
proc judge_leaves {ports} {
    set slow_errors [leaf_errors slow max]
    set fast_errors [leaf_errors fast min]
    set misses {}
    set lines {}
    set worst 0.0
    dict for {key slow_late} $slow_errors {
        set fast_late [dict get $fast_errors $key]
        lappend lines [format "  leaf %-14s SS %+7.1f FF %+7.1f ps at tap %2d" [join $key { }] $slow_late $fast_late \
            [dict get $::taps $key]]
        if {$ports && ![port_class [lindex $key 2]]} continue
        set late [expr {($slow_late + $fast_late) / 2}]
        dict set misses $key $late
        set worst [expr {max($worst, abs($late))}]
    }
    return [list $misses $worst [join $lines "\n"]]
}

proc balance {passes ports {first_limit 2}} {
    global taps
    set seen {}
    set kind [expr {$ports ? "port" : "leaf"}]
    for {set pass 1} {$pass <= $passes + 1} {incr pass} {
        set stage [expr {([stage_delay slow max] + [stage_delay fast min]) / 2}]
        lassign [judge_leaves $ports] misses worst lines
        dict for {key late} $misses {
            dict set seen $key [dict get $taps $key] $late
        }
        if {$pass == 1 || $worst < $best_worst} {
            set best_worst $worst
            set best_taps $taps
            set best_pass $pass
        }
        if {$pass > $passes} {
            puts [format "%s judgement after pass %d: %.1f ps a stage, worst leaf %.1f ps from its target on average" \
                $kind $passes $stage $worst]
            puts $lines
            break
        }
        set limit [expr {$pass <= 4 && !$ports ? $first_limit : 1}]
        set next $taps
        set moved 0
        dict for {key late} $misses {
            set tap [dict get $taps $key]
            set slope $stage
            set others [dict remove [dict get $seen $key] $tap]
            if {[dict size $others]} {
                # The nearest other tap that the leaf root stood on gives its own change of miss per stage.
                set near ""
                foreach other [dict keys $others] {
                    if {$near eq "" || abs($other - $tap) < abs($near - $tap)} {
                        set near $other
                    }
                }
                set slope [expr {($late - [dict get $others $near]) / ($tap - $near)}]
                set slope [expr {max($stage / 2, min(3 * $stage, $slope))}]
            }
            set move [expr {max(-$limit, min($limit, round($late / $slope)))}]
            set new [expr {$tap - $move}]
            if {$move == 0 || $new < 1} continue
            if {[dict exists $seen $key $new] && abs([dict get $seen $key $new]) >= abs($late)} continue
            dict set next $key $new
            incr moved
        }
        puts [format "%s pass %d: %.1f ps a stage, worst leaf %.1f ps from its target on average, %d leaf roots moved" \
            $kind $pass $stage $worst $moved]
        puts $lines
        if {!$moved} break
        set taps $next
        retap
    }
    if {$taps ne $best_taps} {
        puts [format "taps judged at pass %d taken back (worst leaf %.1f ps)" $best_pass $best_worst]
        set taps $best_taps
        retap
    }
}

# LATENCY REPORT
proc report_latency {file} {
    global branches view_latency
    set out [open $file w]
    foreach {corner side} {slow max fast min} {
        set result [arrivals $corner $side]
        lassign [dict get $result all] mean early late count
        puts $out [format "%s (%s): %d registers, mean %.1f, earliest %.1f, latest %.1f ps, spread %.1f ps" \
            $corner $side $count $mean $early $late [expr {$late - $early}]]
        puts $out [format "  %-14s %6s %9s %9s %9s %9s" group count mean earliest latest "vs mean"]
        dict for {key value} $result {
            if {$key eq "all" || [string match u_slice* $key]} continue
            lassign $value group_mean group_early group_late group_count
            puts $out [format "  %-14s %6d %9.1f %9.1f %9.1f %+9.1f" "column [join $key { }]" $group_count \
                $group_mean $group_early $group_late [expr {$group_mean - $mean}]]
        }
        puts $out [format "  %-9s %8s %8s %8s %9s %11s" slice "clk pin" latency total "vs mean" "vs its row"]
        dict for {j sides} $branches {
            dict for {area branch} $sides {
                set slice [[dict get $branch slice] getName]
                set total [dict get $result $slice]
                set row_mean [lindex [dict get $result [list $j $area]] 0]
                puts $out [format "  %-9s %8.1f %8.1f %8.1f %+9.1f %+11.1f" $slice \
                    [expr {$total - [dict get $view_latency $corner]}] [dict get $view_latency $corner] $total \
                    [expr {$total - $mean}] [expr {$total - $row_mean}]]
            }
        }
    }
    close $out
    set channel [open $file]
    puts [read $channel]
    close $channel
}
