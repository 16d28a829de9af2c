# SCAN SWAP
# scan_replace crashes on ASAP7, so every DFFHQN becomes the SDFH of the same drive and threshold by hand. SDFH
# has only QN, as DFFHQN, so the function is unchanged and the chains invert at every stage. Asynchronous flops
# (DFFASRHQN) have no scan twin: those named in keep_off stay off the chains, and any other stops the run.
proc swap_scan_flops {block keep_off} {
    set db [ord::get_db]
    set flops {}
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set name [$master getName]
        if {[string match ICG* $name]} continue
        if {[string match DFFASRHQN* $name]} {
            set listed 0
            foreach pattern $keep_off {
                if {[string match $pattern [$inst getName]]} {
                    set listed 1
                }
            }
            if {!$listed} {
                error "[$inst getName] is an asynchronous flop outside the synchronizers"
            }
            lappend kept [$inst getName]
            continue
        }
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
            error "flop [$inst getName] is a $name, which has no scan twin"
        }
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
    if {[llength $kept] > 0} {
        puts "kept off the chains: [join [lsort $kept] {, }]"
    }

    set scan_flops {}
    foreach flop $flops {
        lassign $flop inst twin
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus PLACED
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        lappend scan_flops $scan
    }
    puts "swapped [llength $scan_flops] flops"
    return $scan_flops
}

# FLOP LOCATIONS
# {x y flop clock_net} for every flop, west to east. The clock net is the one before the tree, one a clock gate.
proc locate_flops {scan_flops} {
    set located {}
    foreach flop $scan_flops {
        set box [$flop getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend located [list $x $y $flop [[[$flop findITerm CLK] getNet] getName]]
    }
    return [lsort -real -index 0 $located]
}

# BANDS
# Flops walked in bands of rows, alternately west and east, from south or from north.
proc by_bands {flops band {northward 1}} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int(floor([lindex $flop 1] / $band))}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$northward} {
        set keys [lreverse $keys]
    }
    set walk {}
    set eastward 1
    foreach row $keys {
        set sorted [lsort -real -index 0 [dict get $rows $row]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        lappend walk {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $walk
}

# PORT BUFFER
# Each scan port gets a buffer of its own beside its pin, the same as buffer_ports gives the functional ports.
proc port_buffer {block port load_name} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${load_name}_buffer]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 2000}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$bterm getNet]
    set net [odb::dbNet_create $block $load_name]
    [$buffer findITerm Y] connect $net
    return $net
}

# RESTITCH BY CLOCK LEAF
# After the tree, each chain is stitched again so that it visits every leaf clock net once. A shift between two
# flops of one leaf sees no skew, and on the placement's order 5,278 of the 12,865 shift paths crossed leaves and
# took most of the 2,900 scan hold buffers. Whole leaves are dealt to the chains west to east by their mean x, so
# each chain keeps its stripe and its ports. Within a chain the leaves run north through the west half and back
# south through the east half, and a leaf's flops are walked in bands of rows. Buffers that fed only scan inputs
# are removed, and every chain is traced again from scan_in to scan_out.
proc restitch_by_leaf {block chain_count band} {
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
    }
    set located {}
    set flop_count 0
    dict for {leaf flops} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $flops {
            set sum_x [expr {$sum_x + [lindex $flop 0]}]
            set sum_y [expr {$sum_y + [lindex $flop 1]}]
        }
        set count [llength $flops]
        lappend located [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf $count]
        incr flop_count $count
    }
    set located [lsort -real -index 0 $located]
    set share [expr {double($flop_count) / $chain_count}]

    # Leaves to chains, then each chain's leaves split into a west and an east half by flop count.
    set chains {}
    set taken 0
    set chain {}
    foreach entry $located {
        lappend chain $entry
        incr taken [lindex $entry 3]
        if {$taken >= [llength $chains] * $share + $share && [llength $chains] < $chain_count - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    if {[llength $chains] != $chain_count} {
        error "leaves dealt to [llength $chains] chains, not $chain_count"
    }

    # Every scan input is taken off its net first.
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
        }
    }

    for {set k 0} {$k < $chain_count} {incr k} {
        set entries [lindex $chains $k]
        set half 0
        foreach entry $entries {
            incr half [lindex $entry 3]
        }
        set half [expr {$half / 2.0}]
        set west {}
        set east {}
        set counted 0
        foreach entry $entries {
            if {$counted < $half} {
                lappend west $entry
            } else {
                lappend east $entry
            }
            incr counted [lindex $entry 3]
        }
        set order [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]]

        set previous [[[$block findInst scan_in_${k}_buffer] findITerm Y] getNet]
        set length 0
        set northward 1
        foreach entry $order {
            if {$length > 0 && [lsearch -exact $east $entry] >= 0} {
                set northward 0
            }
            foreach flop [by_bands [dict get $leaves [lindex $entry 2]] $band $northward] {
                set inst [lindex $flop 2]
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block scan_leaf_${k}_$length]
                    [$inst findITerm QN] connect $previous
                }
                incr length
            }
        }

        # The scan_out buffer takes the chain's last QN.
        set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
        set buffer ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            error "scan_out\[$k\] has no output buffer"
        }
        while {[[$buffer getMaster] getName] ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
            set input [[$buffer findITerm A] getNet]
            set driver ""
            if {$input ne "NULL"} {
                foreach iterm [$input getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$input getITerms]] != 2} {
                break
            }
            set buffer $driver
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous
        puts "chain $k: $length flops on [llength $order] leaves"
    }

    # Buffers left without loads, which fed only scan inputs, go, as do their input nets once unloaded.
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match HB* $master]} continue
            set out [$inst findITerm Y]
            set net [$out getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    puts "removed $removed buffers that fed only scan inputs"
    trace_chains $block $chain_count $flop_count
}

# CHAIN TRACE
# Each chain is walked from its port through the SI pins, and must reach scan_out, through its buffers only, after
# visiting every flop once.
proc trace_chains {block chain_count flop_count} {
    set visited 0
    for {set k 0} {$k < $chain_count} {incr k} {
        set net [[[$block findInst scan_in_${k}_buffer] findITerm Y] getNet]
        set length 0
        while 1 {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} break
            incr length
            set net [[$next findITerm QN] getNet]
        }
        set end [[$block findBTerm "scan_out\[$k\]"] getNet]
        set reached 0
        while {!$reached} {
            set driver ""
            foreach iterm [$end getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set end [[$driver findITerm A] getNet]
            if {$end eq $net} {
                set reached 1
            }
        }
        if {!$reached} {
            error "chain $k: $length flops traced, scan_out\[$k\] not reached"
        }
        incr visited $length
    }
    if {$visited != $flop_count} {
        error "$visited flops on chains, $flop_count scan flops"
    }
    puts "traced $visited flops on $chain_count chains"
}
