set level $::env(LEVEL)
set build $::env(BUILD)

source flow/libraries.tcl
source flow/scan_common.tcl
read_db $build/place.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN SWAP
set scan_flops [swap_scan_flops $block {}]

# CHAINS
# Eight chains, each a vertical stripe of the core with an equal share of the flops. Within a stripe the flops are
# taken one clock domain at a time (the clock net that each flop has before the tree, so one domain a clock gate),
# because a shift between domains meets the skew between gated and free branches and needs hold buffers. A domain
# is walked in bands of four rows, alternately west and east, and the domains follow their mean height from south.
# A chain runs north through the west half of its stripe and back south through the east half, so that it ends near
# the south edge. Its last flop drives scan_out in func too, and a chain that ended under the weight SRAM missed
# that port's budget by 68 ps at global route.
set chain_count 8
set band 1.08
proc by_domains {flops band} {
    set domains {}
    foreach flop $flops {
        dict lappend domains [lindex $flop 3] $flop
    }
    set order {}
    dict for {domain members} $domains {
        set height 0.0
        foreach flop $members {
            set height [expr {$height + [lindex $flop 1]}]
        }
        lappend order [list [expr {$height / [llength $members]}] $domain]
    }
    set walk {}
    foreach entry [lsort -real -index 0 $order] {
        lappend walk {*}[by_bands [dict get $domains [lindex $entry 1]] $band]
    }
    return $walk
}

set located [locate_flops $scan_flops]
set share [expr {int(ceil([llength $located] / double($chain_count)))}]

set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set stripe [lrange $located [expr {$k * $share}] [expr {($k + 1) * $share - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    set chain {}
    foreach flop [concat [by_domains $west $band] [lreverse [by_domains $east $band]]] {
        lappend chain [lindex $flop 2]
    }

    # The slice has no synchronizer today, since rst_n comes synchronized from the top. One added later must not
    # end a chain, because the last stage drives scan_out straight into the next chain's first flop.
    if {[string match -nocase *sync* [[lindex $chain end] getName]]} {
        set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }
    if {[string match -nocase *sync* [[lindex $chain end] getName]]} {
        error "chain $k still ends on a synchronizer stage [[lindex $chain end] getName]"
    }
    lappend chains $chain
}

# STITCHING
set enable [port_buffer $block scan_en scan_enable]
foreach flop $scan_flops {
    [$flop findITerm SE] connect $enable
}

# A chain's last QN takes over the input of the scan_out buffer, which the RTL tied low.
set tied {}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set previous [port_buffer $block "scan_in\[$k\]" scan_in_$k]
    set index 0
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_${k}_$index]
            [$flop findITerm QN] connect $previous
        }
        incr index
    }

    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$k\] has no output buffer"
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old ne "NULL"} {
        dict set tied [$old getName] $old
    }
    set crossings 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        if {[[[lindex $chain $i] findITerm CLK] getNet] ne [[[lindex $chain $i-1] findITerm CLK] getNet]} {
            incr crossings
        }
    }
    set last [[lindex $chain end] getLocation]
    puts [format "chain %d: %d flops, %d domain changes, %s to %s at (%.1f, %.1f)" $k [llength $chain] $crossings \
        [[lindex $chain 0] getName] [[lindex $chain end] getName] \
        [ord::dbu_to_microns [lindex $last 0]] [ord::dbu_to_microns [lindex $last 1]]]
}

# The tie cell that held scan_out low now drives nothing.
dict for {name net} $tied {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            puts "removed [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# CHAIN TRACE
# Each chain is walked from its port through the SI pins, and must reach scan_out after visiting every flop once.
set visited 0
for {set k 0} {$k < $chain_count} {incr k} {
    set net [[[[$block findInst scan_in_${k}_buffer] findITerm Y] getNet] getName]
    set length 0
    while 1 {
        set next ""
        foreach iterm [[$block findNet $net] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        incr length
        set net [[[$next findITerm QN] getNet] getName]
    }
    set end [[$block findBTerm "scan_out\[$k\]"] getNet]
    set reached 0
    foreach iterm [$end getITerms] {
        if {[$iterm isOutputSignal] && [[[[$iterm getInst] findITerm A] getNet] getName] eq $net} {
            set reached 1
        }
    }
    if {!$reached || $length != [llength [lindex $chains $k]]} {
        error "chain $k: $length flops traced, scan_out reached $reached"
    }
    incr visited $length
}
if {$visited != [llength $scan_flops]} {
    error "$visited flops on chains, [llength $scan_flops] scan flops"
}
puts "traced $visited flops on $chain_count chains"

# REPAIR AND LEGALIZATION
# The scan enable fans out to every flop and the wider twins overlap their neighbours until legalized.
global_connect
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_db $build/scan.odb
