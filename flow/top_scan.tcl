set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
source flow/scan_common.tcl
read_db $build/place.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
source flow/shama_rtu/wire_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN SWAP
# As in the slice. The four synchronizer flops stay off the chains, so no chain can end on a synchronizer's
# first stage.
set scan_flops [swap_scan_flops $block {u_reset_sync.* u_result_reset_sync.*}]

# SEGMENTS
# The top's flops are cut into four vertical stripes of equal count. The stripes go, west to east, to the chains
# in the west-to-east order of their first slices' scan_in[0] pins (south row first), so that each segment ends
# close to the slice that it feeds.
set chain_count 4
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set targets {}
for {set k 0} {$k < $chain_count} {incr k} {
    set pin [[$block findInst u_slice[expr {2 * $k}]] findITerm "scan_in\[0\]"]
    lappend targets [list $k {*}[pin_centre $pin]]
}
set order {}
foreach target [lsort -real -index 1 [lsort -real -index 2 $targets]] {
    lappend order [lindex $target 0]
}

set located [locate_flops $scan_flops]
set share [expr {int(ceil([llength $located] / double($chain_count)))}]

# ORDER WITHIN A SEGMENT
# Flops are taken one clock domain (pre-tree clock net) at a time, because a shift between gated and free branches
# meets their skew and needs hold buffers, as it did in the slice. Domains go from the farthest to the nearest to
# the slice pin, and each is walked in bands of four rows, alternately west and east, towards the pin's side.
set band 1.08
proc toward_pin {flops band pin_x pin_y} {
    set domains {}
    foreach flop $flops {
        dict lappend domains [lindex $flop 3] $flop
    }
    set order {}
    dict for {domain members} $domains {
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $members {
            set sum_x [expr {$sum_x + [lindex $flop 0]}]
            set sum_y [expr {$sum_y + [lindex $flop 1]}]
        }
        set mean_x [expr {$sum_x / [llength $members]}]
        set mean_y [expr {$sum_y / [llength $members]}]
        lappend order [list [expr {abs($mean_x - $pin_x) + abs($mean_y - $pin_y)}] $domain $mean_y]
    }
    set walk {}
    foreach entry [lsort -real -decreasing -index 0 $order] {
        lassign $entry distance domain mean_y
        lappend walk {*}[by_bands [dict get $domains $domain] $band [expr {$pin_y > $mean_y}]]
    }
    return $walk
}

set segments [lrepeat $chain_count {}]
for {set j 0} {$j < $chain_count} {incr j} {
    set k [lindex $order $j]
    set stripe [lrange $located [expr {$j * $share}] [expr {($j + 1) * $share - 1}]]
    lassign [lindex $targets $k] -> pin_x pin_y
    set segment {}
    foreach flop [toward_pin $stripe $band $pin_x $pin_y] {
        lappend segment [lindex $flop 2]
    }
    lset segments $k $segment
}

# STITCHING
# The placement repaired the nets from scan_in[k] to slice 2k as plain wires. Their buffers are removed, and the
# load pin is left unconnected, so that the chain can be built from the source net.
proc strip_buffers {load} {
    set net [$load getNet]
    $load disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        if {[llength [$net getITerms]] != 1} {
            error "buffer [$driver getName] on a scan wire has other loads"
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    return $net
}

# Lockup latches are transparent while the clock is low and sit on the top's tree, so that data leaving a clock tree
# changes half a period after the edge that launched it. The latch stands beside the pin that it drives.
set core_clock [[[$block findInst u_slice0] findITerm clk] getNet]
proc lockup_latch {block name clock_net load} {
    set box [$load getBBox]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    $latch setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 2]}]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect $clock_net
    set net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $net
    $load connect $net
    return $latch
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set enable [port_buffer $block scan_en scan_enable]
foreach flop $scan_flops {
    [$flop findITerm SE] connect $enable
}

set latches {}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [$block findInst u_slice[expr {2 * $k}]]
    set second [$block findInst u_slice[expr {2 * $k + 1}]]

    strip_buffers [$first findITerm "scan_in\[0\]"]
    set previous [port_buffer $block "scan_in\[$k\]" scan_in_$k]
    foreach flop [lindex $segments $k] {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
    }
    set latch [lockup_latch $block scan_lockup_${k}_top $core_clock [$first findITerm "scan_in\[0\]"]]
    [$latch findITerm D] connect $previous
    lappend latches $latch

    # Slice 2k's last chain reaches slice 2k+1 through a latch of the same kind.
    set source [strip_buffers [$second findITerm "scan_in\[0\]"]]
    set latch [lockup_latch $block scan_lockup_${k}_slice $core_clock [$second findITerm "scan_in\[0\]"]]
    [$latch findITerm D] connect $source
    lappend latches $latch
}
puts "lockup latches: [llength $latches]"

# CHAIN TRACE
# Each chain is walked from scan_in[k] along its scan loads, through buffers, and must pass its segment's flops,
# one latch, slice 2k's eight chains, one latch and slice 2k+1's eight chains, in that order, before scan_out[k].
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* [$master getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[scan_loads $next]
            }
        } elseif {$pin eq "SI" || ([string match DLL* [$master getName]] && $pin eq "D") ||
                  ([$master isBlock] && [string match scan_in* $pin])} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

proc trace_chains {block segments chain_count} {
    set visited {}
    set report {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set steps {}
        set flops 0
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                error "chain $k: net [$net getName] has [llength $loads] scan loads"
            }
            set load [lindex $loads 0]
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] ne "scan_out\[$k\]"} {
                    error "chain $k ends at [$load getName]"
                }
                break
            }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[dict exists $visited [$inst getName]]} {
                    error "chain $k passes [$inst getName] a second time"
                }
                dict set visited [$inst getName] $k
                incr flops
                if {[lindex $steps end] ne "top"} {
                    lappend steps top
                }
                set net [[$inst findITerm QN] getNet]
            } elseif {[string match DLL* $master]} {
                lappend steps latch
                set net [[$inst findITerm Q] getNet]
            } else {
                set pin [[$load getMTerm] getName]
                regexp {\[([0-7])\]} $pin -> index
                lappend steps "[$inst getName]:$index"
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            }
            if {$net eq "NULL"} {
                error "chain $k stops at [$inst getName]"
            }
        }
        set expected [list top latch]
        foreach slice [list [expr {2 * $k}] [expr {2 * $k + 1}]] {
            for {set index 0} {$index < 8} {incr index} {
                lappend expected u_slice$slice:$index
            }
            if {$slice == 2 * $k} {
                lappend expected latch
            }
        }
        if {$steps ne $expected || $flops != [llength [lindex $segments $k]]} {
            error "chain $k: $flops of [llength [lindex $segments $k]] flops, steps $steps"
        }
        lappend report [list $k $flops]
    }
    return [list [dict size $visited] $report]
}

lassign [trace_chains $block $segments $chain_count] visited report
if {$visited != [llength $scan_flops]} {
    error "$visited flops on chains, [llength $scan_flops] scan flops"
}
puts "traced $visited flops on $chain_count chains"

# REPAIR AND LEGALIZATION
# The scan enable fans out to every flop, the scan wires cross the die, and the wider twins overlap their
# neighbours until legalized.
global_connect
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement

# Legalization moves the buffers that repair put over a slice into a channel, up to 100 um, so the long wires
# behind them are mended on the legal placement, as in the placement stage.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# Repair adds buffers on the chains' nets, so they are traced again on the database that is written.
lassign [trace_chains $block $segments $chain_count] visited report
if {$visited != [llength $scan_flops]} {
    error "$visited flops on chains after repair, [llength $scan_flops] scan flops"
}

# SUMMARY
set out [open $reports/scan_chains.rpt w]
puts $out [format "%-6s %6s %8s %-22s %s" chain flops domains "segment end (um)" "first slice"]
for {set k 0} {$k < $chain_count} {incr k} {
    set segment [lindex $segments $k]
    set changes 0
    for {set i 1} {$i < [llength $segment]} {incr i} {
        if {[[[lindex $segment $i] findITerm CLK] getNet] ne [[[lindex $segment $i-1] findITerm CLK] getNet]} {
            incr changes
        }
    }
    lassign [pin_centre [[lindex $segment end] findITerm QN]] end_x end_y
    set line [format "%-6d %6d %8d %-22s u_slice%d, then u_slice%d" $k [llength $segment] [expr {$changes + 1}] \
        [format "(%.1f, %.1f)" $end_x $end_y] [expr {2 * $k}] [expr {2 * $k + 1}]]
    puts $out $line
    puts "chain $line"
}
puts $out "lockup latches: [llength $latches], traced flops: $visited"
close $out

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_db $build/scan.odb
