set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
read_db $build/scan.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
source flow/shama_rtu/wire_rc.tcl

# The clock's estimate is the wire table's figure for the trunk and risers of the routed top.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set views build/rtu_slice/views
source flow/top_checks.tcl
source flow/top_tree.tcl

# SLICE INSERTION DELAY
# Each slice's view gives the delay from its clk pin to its registers as the max_clock_tree_path arcs of that pin
# (rise and fall averaged). The slices' pins must lead the top's registers by exactly that delay at SS.
# Hold at the slice's boundary does not follow that delay, though. The view's inputs need their data 156 ps after
# the clk pin at SS (121 at FF) and its outputs change 388 ps after it (228), so the window in which a top register
# meets hold both into the slice and out of it is centred well before the tree's own delay. The balance takes the
# middle of those two (boundary_latency), which at FF is 62 ps earlier than the tree path: balanced to the tree path,
# all 1,536 outputs of the slices missed hold into their column registers by up to 100 ps.
set view_latency {}
foreach {corner tag} {slow SS fast FF} {
    set paths [clock_tree_paths $views/rtu_slice_$tag.lib]
    lassign [boundary_latency $views/rtu_slice_$tag.lib] latency hold output
    dict set view_latency $corner $latency
    puts [format "slice view %s: clock tree path min %s, max %s (rise, fall) ps; input hold %.1f, clock to output %.1f,\
        boundary latency %.1f ps" $tag [join [dict get $paths min] {, }] [join [dict get $paths max] {, }] $hold \
        $output $latency]
}
if {[ideal_views $views]} {
    error "the slice views have no clock tree inside, so the trunk has no insertion delay to lead them by"
}

# GEOMETRY
# Column j holds south slice j and north slice j + 4. The strip lies below the south row and the middle channel
# between the rows. Every size below is taken from the placed slices.
set core [$block getCoreArea]
set columns {}
for {set j 0} {$j < 4} {incr j} {
    set south [$block findInst u_slice$j]
    set north [$block findInst u_slice[expr {$j + 4}]]
    if {$south eq "NULL" || $north eq "NULL"} {
        error "column $j has no slice pair"
    }
    set box [$south getBBox]
    dict set columns $j [dict create south $south north $north \
        centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]] left [microns [$box xMin]] right [microns [$box xMax]]]
}
set south_bottom [microns [[[dict get $columns 0 south] getBBox] yMin]]
set south_top [microns [[[dict get $columns 0 south] getBBox] yMax]]
set north_bottom [microns [[[dict get $columns 0 north] getBBox] yMin]]
set strip_bottom [microns [$core yMin]]
set middle_y [expr {($south_top + $north_bottom) / 2}]

# SINKS
# Every sink of the root net comes off it: the slices' clk pins, the clock gates and the registers and latches.
set mux [$block findInst u_clock_mux.u_mux]
set root [[$mux findITerm Y] getNet]
puts "clock root: [$root getName], [expr {[llength [$root getITerms]] - 1}] sinks"
set sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        if {$pin ne "clk"} {
            error "the clock reaches [$inst getName]/$pin"
        }
    } elseif {![$master isSequential]} {
        error "the clock root drives [$inst getName]/$pin, a [$master getName]"
    } else {
        lassign [pin_centre $iterm] x y
        lappend sinks [list $iterm [column_of $x] [area_of $y]]
    }
    $iterm disconnect
}

# Clock gates sit only on the root, so each gated net holds registers alone.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm CLK] getNet]
    if {$input ne "NULL"} {
        error "clock gate [$inst getName] is fed from [$input getName], not from the root"
    }
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && ([$master isBlock] || [string match ICG* [$master getName]])} {
            error "clock gate [$inst getName] drives [[$iterm getInst] getName]"
        }
    }
    lappend gated_nets [$net getName]
}

# TRUNK
# An H-tree of placed BUFx24 repeaters from the clock mux at the middle of the south edge: a root buffer beside the
# mux, the centre of the tree, a feed halfway to each half point, the two half points and one tap a column. Every
# tap sees the same buffers, wire lengths and layers. The repeaters stand about 111 um apart, so that no strip stage
# takes much more than 50 ps at SS.
# Free positions between the supply straps of a layer: the intervals across the layer's direction that no VDD or
# VSS shape takes inside the given window, each shrunk by the space a wide clock wire needs on either side.
proc strap_gaps {layer_name low high window_low window_high clearance} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set taken {}
    foreach name {VDD VSS} {
        foreach swire [[$::block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} continue
                if {$vertical} {
                    lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] along_low along_high across_low across_high
                } else {
                    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] along_low along_high across_low across_high
                }
                if {$along_high < [ord::microns_to_dbu $window_low] || $along_low > [ord::microns_to_dbu $window_high]} continue
                lappend taken [list [microns $across_low] [microns $across_high]]
            }
        }
    }
    set gaps {}
    set start $low
    foreach interval [lsort -real -index 0 $taken] {
        lassign $interval taken_low taken_high
        if {$taken_low - $clearance > $start + $clearance} {
            lappend gaps [list [expr {$start + $clearance}] [expr {$taken_low - $clearance}]]
        }
        set start [expr {max($start, $taken_high)}]
    }
    if {$high - $clearance > $start + $clearance} {
        lappend gaps [list [expr {$start + $clearance}] [expr {$high - $clearance}]]
    }
    return $gaps
}

proc in_gaps {position gaps} {
    foreach gap $gaps {
        if {$position >= [lindex $gap 0] && $position <= [lindex $gap 1]} {
            return 1
        }
    }
    return 0
}

# The trunk's wide rule (flow/top_clock.tcl) is 0.544 um, the widest entry of the M6 and M7 width tables, at twice
# the 0.072 um spacing that the spacing tables give a wire of that width. A wire's centre line must stand this far
# from any strap edge.
set wide_clearance [expr {0.544 / 2 + 0.144}]

# The trunk runs on M6 along the strip between two strap pairs, as near the strip's middle as the straps allow.
set strip_left [microns [$core xMin]]
set strip_right [microns [$core xMax]]
set trunk_gaps [strap_gaps M6 $strip_bottom $south_bottom $strip_left $strip_right $wide_clearance]
set trunk_y ""
foreach gap $trunk_gaps {
    set middle [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
    if {$trunk_y eq "" || abs($middle - ($strip_bottom + $south_bottom) / 2) < abs($trunk_y - ($strip_bottom + $south_bottom) / 2)} {
        set trunk_y $middle
    }
}
if {$trunk_y eq ""} {
    error "no gap between the M6 straps of the strip holds the wide trunk"
}

# Each tap stands under its riser, which climbs over the south slice on M7 a fixed distance west of the slice's clk
# pin, so the taps keep the columns' pitch. Every other port of a slice lies east of its clk pin, so the riser stays
# clear of the north row's buses: 4 um east of the pin, both west taps lost the wide rule to the buses' congestion in
# the first global route of the tree (trial of 13:11 on 2026-12-26). The distance is the one nearest 30 um west of
# the pin that is clear of the M7 straps in every column.
set riser_gaps [strap_gaps M7 $strip_left $strip_right $south_bottom $north_bottom $wide_clearance]
set riser_offset ""
for {set step 0} {$step <= 200 && $riser_offset eq ""} {incr step} {
    foreach offset [list [expr {-30.0 + 0.064 * $step}] [expr {-30.0 - 0.064 * $step}]] {
        set clear 1
        dict for {j column} $columns {
            lassign [pin_centre [[dict get $column south] findITerm clk]] pin_x pin_y
            if {![in_gaps [expr {$pin_x + $offset}] $riser_gaps]} {
                set clear 0
            }
        }
        if {$clear} {
            set riser_offset $offset
            break
        }
    }
}
if {$riser_offset eq ""} {
    error "no riser position is clear of the M7 straps in every column"
}
dict for {j column} $columns {
    lassign [pin_centre [[dict get $column south] findITerm clk]] pin_x pin_y
    dict set columns $j tap [expr {$pin_x + $riser_offset}]
}
puts [format "trunk on M6 at y = %.3f um, risers %.3f um from the slices' clk pins" $trunk_y $riser_offset]

# The mux moves to the middle of the south edge, between the two clock ports.
set trunk_master BUFx24_ASAP7_75t_R
set mux_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
$mux setLocation [ord::microns_to_dbu [expr {$mux_x - [microns [[$mux getMaster] getWidth]] / 2}]] [$core yMin]
$mux setPlacementStatus PLACED
lassign [pin_centre [$mux findITerm Y]] mux_x mux_y
set root_out [clock_buffer clock_root $trunk_master [expr {$mux_x + 2}] $mux_y $root]

set half_x_of {}
foreach {half first second} {west 0 1 east 2 3} {
    dict set half_x_of $half [expr {([dict get $columns $first tap] + [dict get $columns $second tap]) / 2}]
}
set centre_x [expr {([dict get $half_x_of west] + [dict get $half_x_of east]) / 2}]
set centre_out [clock_buffer clock_trunk_centre $trunk_master $centre_x $trunk_y $root_out]
set tap_nets {}
foreach {half first second} {west 0 1 east 2 3} {
    set half_x [dict get $half_x_of $half]
    set feed_out [clock_buffer clock_trunk_${half}_feed $trunk_master [expr {($centre_x + $half_x) / 2}] $trunk_y \
        $centre_out]
    set half_out [clock_buffer clock_trunk_$half $trunk_master $half_x $trunk_y $feed_out]
    foreach j [list $first $second] {
        set tap_net [clock_buffer clock_tap_$j $trunk_master [dict get $columns $j tap] $trunk_y $half_out]
        dict set tap_nets $j $tap_net
    }
}

# COLUMN BRANCHES
# Each tap drives two branch buffers, one at the foot of its riser in the strip and one at its head in the middle
# channel, and each branch runs through four delay buffers to a buffer beside its slice's clk pin. The leaf roots of
# the strip hang on a delay chain from the foot buffer, those of the middle channel on one from the head buffer. The
# four delay buffers let a leaf start earlier than its slice, since the leaf trees and the gates alone take longer
# than the slices' boundary latency. Both rows of a column have the same advance on their registers, and the
# head buffer sees its tap only the riser's wire later than the foot buffer.
set branch_master BUFx12_ASAP7_75t_R
set chain_master BUFx4_ASAP7_75t_R
set slice_delay 4
set branches {}
dict for {j column} $columns {
    set tap [dict get $tap_nets $j]
    set tap_x [dict get $column tap]
    foreach side {south north} {
        set slice [dict get $column $side]
        set name [$slice getName]
        set pin [$slice findITerm clk]
        lassign [pin_centre $pin] pin_x pin_y
        if {$side eq "south"} {
            set start [clock_buffer clock_foot_$j $branch_master $tap_x [expr {$south_bottom - 3}] $tap]
            set area strip
            set chain_y [expr {$trunk_y + 3}]
        } else {
            set start [clock_buffer clock_head_$j $branch_master $tap_x [expr {$pin_y - 3}] $tap]
            set area middle
            set chain_y [expr {$middle_y - 2}]
        }
        set net $start
        for {set k 0} {$k < $slice_delay} {incr k} {
            set net [clock_buffer clock_slice_delay_${name}_$k $chain_master [expr {$pin_x - 2 * ($k + 1)}] \
                [expr {$pin_y - 3}] $net]
        }
        $pin connect [clock_buffer clock_slice_$name $branch_master $pin_x [expr {$pin_y - 3}] $net]
        dict set branches $j $area [dict create start $start x [dict get $column centre] y $chain_y slice $slice]
    }
}

# LEAF ROOTS
# Each column and area has one leaf root for its free registers and one for each class of clock gate. A gate adds
# its own delay and the levels of the tree below it, which the builder does not balance against the free registers,
# so gates are classed by how many registers they drive and each class is fed from an earlier point of the delay
# chain. The classes are narrow enough that the gates of one class have trees of the same depth.
# The class is taken once, from the registers that the gate drives before the builder buffers its net.
set gate_classes {1 12 2 40 3 120 4 300 5 1000000}
set class_of_gate {}
proc gate_class {gate} {
    global gate_classes class_of_gate
    set name [$gate getName]
    if {![dict exists $class_of_gate $name]} {
        set count [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
        foreach {class limit} $gate_classes {
            if {$count <= $limit} {
                dict set class_of_gate $name $class
                break
            }
        }
    }
    return [dict get $class_of_gate $name]
}

# Leaf roots are kept by name, since the builder replaces the nets below them.
# The registers on port paths get leaf roots of their own (class 9), balanced to the mean of all registers rather
# than to a slice, since the port budgets and the port skew limit count from that mean. On the slices' leaves the
# ingress input register came 147 ps before the mean at SS, and hold repair then put nine buffers on each ing_data
# input. Sign-off takes the scan ports as ports too, so the first flop of each chain segment is one of them: on the
# routed top of the whole run of 03:50 on 2026-12-25 the worst port register, 167.1 ps before the mean at SS, was
# the head of chain 3 in the reducer's join.
set port_registers {}
foreach port [get_ports {ing_* res_* scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} {
            dict set port_registers [$inst getName] 1
        }
    }
}
puts "registers on port paths: [dict size $port_registers]"

# A clock gate that drives a port register is a port gate: its class is 10 above its gate class, and it is balanced
# to the mean like the port registers.
proc port_gate {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $::port_registers [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

set leaf_master BUFx16f_ASAP7_75t_R
set leaf_roots {}
foreach sink $sinks {
    lassign $sink iterm j area
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set class [expr {[gate_class $inst] + ([port_gate $inst] ? 10 : 0)}]
    } elseif {[dict exists $port_registers [$inst getName]]} {
        set class 9
    } else {
        set class 0
    }
    set key [list $j $area $class]
    if {$class == 9} {
        set name clock_leaf_${j}_${area}_ports
    } elseif {$class > 9} {
        set name clock_leaf_${j}_${area}_port_gates[gate_depth $class]
    } elseif {$class} {
        set name clock_leaf_${j}_${area}_gates$class
    } else {
        set name clock_leaf_${j}_$area
    }
    if {![dict exists $leaf_roots $key]} {
        set branch [dict get $branches $j $area]
        clock_buffer $name $leaf_master [expr {[dict get $branch x] + 4 + 3 * $class}] [dict get $branch y] \
            [dict get $branch start]
        dict set leaf_roots $key $name
    }
    $iterm connect [[[$block findInst $name] findITerm Y] getNet]
}
set counts {}
dict for {key name} $leaf_roots {
    lappend counts "[join $key { }] [expr {[llength [[[[$block findInst $name] findITerm Y] getNet] getITerms]] - 1}]"
}
puts "leaf sinks (column, area, gate class, count): [join $counts {; }]"

# DELAY CHAINS
# Each column and area has a chain of equal buffers from its tap, and every leaf root hangs on the stage that
# brings its registers to its own slice's pin plus that slice's latency. The leaf trees differ in depth with their
# sink counts and the gates add their own delay, so each leaf root has its own tap. Taps are found below from the
# arrivals, and the chains are rebuilt by this procedure, which leaves the leaf roots and their trees in place.
# BUFx4 rather than BUFx2: a BUFx2 stage that also fed two or three leaf roots was several times slower than the
# others, and a leaf moved by one stage then jumped by up to 340 ps.
proc build_chain {j area} {
    global branches chain_master block leaf_roots taps
    set branch [dict get $branches $j $area]
    set length 0
    dict for {key tap} $taps {
        if {[lindex $key 0] == $j && [lindex $key 1] eq $area} {
            set length [expr {max($length, $tap)}]
        }
    }
    set old {}
    foreach inst [$block getInsts] {
        if {[string match clock_delay_${j}_${area}_* [$inst getName]]} {
            lappend old $inst
        }
    }
    foreach inst $old {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set nets [list [dict get $branch start]]
    for {set k 0} {$k < $length} {incr k} {
        set x [expr {[dict get $branch x] - 20 + 2 * ($k % 20)}]
        set y [expr {[dict get $branch y] - 0.54 * (1 + $k / 20)}]
        lappend nets [clock_buffer clock_delay_${j}_${area}_$k $chain_master $x $y [lindex $nets end]]
    }
    dict for {key name} $leaf_roots {
        if {[lindex $key 0] != $j || [lindex $key 1] ne $area} continue
        foreach root [leaf_root_cells $name] {
            set input [$root findITerm A]
            $input disconnect
            $input connect [lindex $nets [dict get $taps $key]]
        }
    }
}

proc build_chains {} {
    global branches
    dict for {j sides} $branches {
        foreach area [dict keys $sides] {
            build_chain $j $area
        }
    }
}

# To start with, the free registers take the slice delay and one stage for each 50 ps of the boundary latency at
# SS, and each gate class one stage less for each class.
set taps {}
set first_tap [expr {$slice_delay + int(ceil([dict get $view_latency slow] / 50.0))}]
dict for {key name} $leaf_roots {
    set class [lindex $key 2]
    dict set taps $key [expr {max(1, $first_tap - [gate_depth $class])}]
}
build_chains

# GATES AT THEIR REGISTERS
# The builder moves every gate that it may copy to the middle of its registers. A fixed gate (below) stays where the
# placer left it, by its enable logic: on the tree run of 07:37 on 2026-12-25 the gate of u_reducer.g_join[3].g_place[2]
# drove 240 um of wire to its tree, and its registers came 400 ps after the mean at SS. So each gate is moved to the
# middle of its registers here.
proc move_to_sinks {inst pin} {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return 0
    }
    set master [$inst getMaster]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < [ord::microns_to_dbu 5]} {
        return 0
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    return 1
}

# The placement stage leaves some gates firm, and they stay firm once moved and legalized.
set moved 0
set firm {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set status [$inst getPlacementStatus]
        if {[move_to_sinks $inst GCLK]} {
            incr moved
            if {$status ne "PLACED"} {
                lappend firm [list $inst $status]
            }
        }
    }
}
puts "clock gates moved to their registers: $moved"
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach item $firm {
    lassign $item inst status
    $inst setPlacementStatus $status
}

# LEAVES
# The stock builder fills in only the nets below the leaf roots and below the clock gates, and leaves the trunk as
# it is. The gated nets must be listed, or a gate drives its registers unbuffered.
set tree_nets {}
dict for {key name} $leaf_roots {
    lappend tree_nets [[[[$block findInst $name] findITerm Y] getNet] getName]
}
lappend tree_nets {*}$gated_nets

# Before it builds, the builder splits the sinks of every listed net whose driver is not fixed into groups that lie
# apart and gives each group a copy of the driver, but it builds no tree on a copy's net. On the tree of 00:49 on
# 2026-12-25 the copy of column 1's port leaf root drove 96 registers directly, and a copy of the reducer's
# destination gate 7. Fixed drivers are never copied, so the leaf roots and the gates are fixed while it runs.
set held {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_leaf_* [$inst getName]]} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus FIRM
    }
}

# The builder sizes its wires with the clock's wire estimate, but the leaves route on the signal layers, mostly M2
# and M3. Built on the M7 estimate, a BUFx16f of column 2's gate leaf drove 12 to 14 pins spread over 200 um.
# It builds on the mean of the wire table's M2 and M3 instead.
set_wire_rc -clock -resistance 3.11e-02 -capacitance 1.63e-01

# The builder splits the list at spaces and looks each name up as it stands, escapes included, so the names are
# passed joined rather than as a Tcl list, whose braces it would keep.
# Clusters are kept within 30 um: with the builder's own choice (up to 50 um) a distributor leaf of the tree run of
# 07:37 on 2026-12-25 spread 19 registers over 88 um, and 17 of them were over the 60 ps clock slew limit at TT on
# the global route.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_size 15 -sink_clustering_max_diameter 30 -no_obstruction_aware
source flow/shama_rtu/wire_rc.tcl
foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
}
set_propagated_clock [all_clocks]

# LEAF BUFFERS AT THEIR REGISTERS
# The builder puts a leaf buffer where its branch of the tree ends, which was up to 90 um from its registers: the
# reducer's join leaves of that tree had up to 373 ps of clock slew at TT. And the cluster limit above still left
# leaves of 13 to 16 registers spread over 80 to 110 um in the strip (tree run of 08:19), over the slew limit at TT
# on the global route. A buffer that drives only registers (and the builder's dummy loads) is split in two along
# its longer side, again and again, until each part spans at most 40 um, and every part is moved to the middle of
# its registers. The new buffers take the input of the one they split from.
proc leaf_buffer {inst} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match clkload* [$load getName]]} continue
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            return 0
        }
    }
    return 1
}

set splits 0
proc split_leaf {inst} {
    global block splits
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 4} {
        return
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= [ord::microns_to_dbu 40]} {
        return
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    incr splits
    set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$splits]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block clknet_split_$splits]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach sink [lrange $sorted $half end] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    move_to_sinks $inst Y
    move_to_sinks $copy Y
    split_leaf $inst
    split_leaf $copy
}

set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![leaf_buffer $inst]} continue
    incr moved [move_to_sinks $inst Y]
    split_leaf $inst
}
puts "leaf buffers split: $splits"
puts "leaf buffers moved to their registers: $moved"
detailed_placement

# GLOBAL ROUTE FOR THE LEAVES
# No one wire estimate fits the whole tree: the trunk, chains and risers route on M4 to M7, the leaves on M2 to M7.
# On the M7 estimate the port registers were balanced to the mean, yet on the route of the whole run of 03:50 on
# 2026-12-25 553 of 563 of them were over the 46.85 ps port skew limit at SS. So the tree is timed from here on with
# a global route made with the route stage's layers and reserves (flow/top_layers.tcl), and every change below is
# routed again incrementally.
source flow/top_layers.tcl

# Only the trunk, taps and risers keep the builder's double-spacing rule, as in the route stage.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clock_* [[$driver getInst] getName]]} continue
    $net setNonDefaultRule NULL
}
# Ten overflow rounds are enough for the estimate: with the route stage's 50, a route of the tree of 07:34 on
# 2026-12-25 on the revised placement was still running after 25 minutes.
pin_access
global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing

proc reroute {script} {
    global_route -start_incremental
    uplevel 1 $script
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# TAPS
# Each pass reads the arrivals at both corners and moves every leaf root by the whole stages by which the mean of
# its registers misses its slice's pin plus boundary latency, averaged over SS and FF, two stages at most in the
# first passes and one after. The slice's delays grow from FF to SS by a smaller factor (0.64) than the top's chains
# and leaves (0.48), so no tap meets both corners. Balanced at SS alone, every slice was 50 to 80 ps after its own
# registers at FF; balanced at FF, 130 to 180 ps before them at SS. The average leaves about half of that at each
# corner, inside the hold window of the boundary. No leaf root hangs on the tap itself, whose other loads are the
# slices' pins. The stage delay is measured along the chains. The passes end when no leaf root moves.
proc retap {} {
    reroute {
        build_chains
        detailed_placement
    }
}

balance 12 0
balance 4 1
write_db $build/cts_tree.odb

foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Every register, latch, clock gate and slice must have a driven clock pin.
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
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

report_latency $reports/cts_latency_route.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Setup and hold at both corners, with margins for the move to routed parasitics. Repair runs on placement
# estimates: on the global route the resizer stopped at once on an inconsistent parasitics state (EST-0104), after
# the incremental routes above and after a fresh route alike (runs of 07:37, 08:53 and 09:09 on 2026-12-25). Those
# estimates carry the light leaves of the M7 wire, so the route stage's repair on its own route has the last word.
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 10
set after_setup [llength [$block getInsts]]
# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the list above bars with every xp cell: one of
# them replaces several buffers on a path that needs much delay. The bar returns for the repair that follows.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
set_dont_use {*xp*_ASAP7*}
set after_hold [llength [$block getInsts]]
repair_design
set after_design [llength [$block getInsts]]
puts "cells added by setup repair: [expr {$after_setup - $before}], by hold repair: [expr {$after_hold - $after_setup}],\
    by design repair: [expr {$after_design - $after_hold}]"

detailed_placement
estimate_parasitics -placement
check_placement -verbose
global_connect

# SUMMARY
report_latency $reports/cts_latency.rpt
set summary $reports/cts_timing.rpt
tee -file $summary -quiet {report_design_area}
tee -file $summary -append -quiet {report_worst_slack -max -digits 1}
tee -file $summary -append -quiet {report_tns -max -digits 1}
tee -file $summary -append -quiet {report_worst_slack -min -digits 1}
tee -file $summary -append -quiet {report_tns -min -digits 1}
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
