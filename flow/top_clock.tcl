set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/shama_rtu/wire_rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set views build/rtu_slice/views
source flow/route_checks.tcl
source flow/top_checks.tcl
source flow/top_tree.tcl
source flow/top_layers.tcl

set view_latency {}
foreach {corner tag} {slow SS fast FF} {
    dict set view_latency $corner [lindex [boundary_latency $views/rtu_slice_$tag.lib] 0]
}

# TREE
# The tree stage's structure is read back from the names it gave its cells (read_tree, flow/top_tree.tcl).
read_tree

# WIDE RULE
# The trunk, from the clock mux to the taps, gets the wide rule only after its global route. With the rule on them,
# the global router stopped at once on a corrupt edge usage (GRT-0229, usage 65043 against a limit of 3400, tree
# trial of 13:23 on 2026-12-26), a fault of its soft rules.
create_ndr -name clock_wide -width {M6 0.544 M7 0.544} -spacing {M6 0.144 M7 0.144}
set wide_nets [list [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]]
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|trunk_.*|tap_\d)$} [$inst getName]]} {
        lappend wide_nets [[$inst findITerm Y] getNet]
    }
}
puts "nets with the wide rule: [llength $wide_nets]"

# CLOCK ROUTE
# Only the clock nets are routed here. The global router skips special nets and nets that already have wires, and
# the detailed router routes only nets with guides, so the data nets are made special, without guides, for the
# global route, and are plain again before the detailed route (which crashed in pin access with 45,607 special nets,
# trial of 13:05 on 2026-12-26).
proc route_clock {round} {
    global block wide_nets reports
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        $net setSpecial
        $net clearGuides
        lappend held $net
    }
    foreach net $wide_nets {
        $net setNonDefaultRule NULL
    }
    tee -file $reports/clock_route_$round.log -quiet {global_route -congestion_iterations 10 -verbose}
    foreach net $held {
        $net clearSpecial
    }
    foreach net $wide_nets {
        assign_ndr -ndr clock_wide -net [$net getName]
    }
    set_routing_layers -signal M2-M7 -clock M2-M7
    detailed_route -output_drc $reports/clock_drc_$round.rpt -verbose 1
    source flow/top_layers.tcl
    return [read_overflow $reports/clock_route_$round.log {M1 M2 M3 M4 M5 M6 M7 M8}]
}

# Extraction drops the router's patches from the session's database, after which the detailed router finds the
# clock nets broken (DRT-0206 on 124 nets, clock stage trial of 14:11 on 2026-12-26). So each extraction runs in a
# session of its own on the database as written, and reaches the timer through its SPEF, which holds the clock nets
# alone, since only they have wires.
proc extract_clock {} {
    global build
    write_db $build/clock_routed.odb
    set ::env(SOURCE) clock_routed
    exec openroad -threads [ord::thread_count] -exit -no_init flow/extract.tcl > $build/logs/clock_extract.log 2>@1
    file rename -force $build/clock_routed.spef $build/clock.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/clock.spef
    }
}

set overflow [route_clock 1]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        incr unrouted
    }
}
if {$overflow > 0 || $unrouted > 0} {
    error "clock route: overflow $overflow, $unrouted clock nets without wires"
}

# EXTRACTED BALANCE
# The taps are set again on the extracted clock nets. A pass that moves a leaf root reroutes the chain nets that it
# touches and extracts again. A tap past a chain's end is held at the end.
extract_clock
report_latency $reports/clock_latency_first.rpt

set passes 0
proc retap {} {
    global taps leaf_roots block passes build
    set touched {}
    dict for {key name} $leaf_roots {
        lassign $key j area
        set nets [chain_nets $j $area]
        set tap [expr {min([dict get $taps $key], [llength $nets] - 1)}]
        dict set taps $key $tap
        set target [lindex $nets $tap]
        foreach root [leaf_root_cells $name] {
            set input [$root findITerm A]
            set old [$input getNet]
            if {$old eq $target} continue
            $input disconnect
            $input connect $target
            dict set touched [$old getName] $old
            dict set touched [$target getName] $target
        }
    }
    # A chain stage left with no load is cut off the chain's end, since the router stops on a net that only its
    # driver holds (DRT-0222 on clock_delay_2_strip_8/Y, clock stage of 13:52 on 2026-12-26).
    dict for {j sides} $::branches {
        foreach area [dict keys $sides] {
            set nets [chain_nets $j $area]
            while {[llength $nets] > 1 && [llength [[lindex $nets end] getITerms]] == 1} {
                set net [lindex $nets end]
                dict unset touched [$net getName]
                odb::dbInst_destroy [[$net getFirstOutput] getInst]
                odb::dbNet_destroy $net
                set nets [lrange $nets 0 end-1]
                puts "chain ${j} $area: unloaded last stage removed"
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    incr passes
    puts "extracted pass $passes: [dict size $touched] chain nets rerouted"
    set overflow [route_clock [expr {$passes + 1}]]
    if {$overflow > 0} {
        error "clock reroute of pass $passes: overflow $overflow"
    }
    extract_clock
}
# The tree stage has set the taps on the wire table's estimate, so the extraction moves a leaf root by one stage a
# pass: in the trial of 15:33 on 2026-12-26 a first pass of up to two stages overshot (a port leaf from +79 to -48
# ps at SS). The port leaves are set to the mean of all registers, which the other leaves' moves shift: in the run of
# 19:11 their second pass left the worst leaf at 35.7 ps and the third at 69.2 ps, the port leaves 30 ps further off
# with no move of their own. So the other leaves get two passes, and the port leaves one more on their own. Each pass
# costs a reroute and an extraction of the clock nets (about 12 minutes at eight threads).
balance 2 0 1
balance 1 1

# The database as last written, with its extraction in clock.spef.
file rename -force $build/clock_routed.odb $build/clock.odb

# CLEARANCE
# The passes after the first reroute chain nets beside the routed trunk, which the detailed router reads at the
# default width (flow/top_hold.tcl), so the stage ends with the flow's own look at the wide wires' clearance.
source flow/top_hold.tcl
if {![wide_clearance $build/clock.odb $reports/clock_clearance.rpt $build/logs/clock_clearance.log]} {
    error "clock wires touch or crowd the wide wires (report $reports/clock_clearance.rpt)"
}

# REPORTS
report_latency $reports/clock_latency.rpt
set out [open $reports/clock_taps.rpt w]
foreach {corner side} {slow max fast min} {
    sta::worst_slack_cmd max
    foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
        if {[regexp {^clock_(root|trunk_.*|tap_\d|foot_\d|head_\d)$} $inst]} {
            puts $out [format "%s %-24s %8.1f ps" $corner $inst [clock_arrival [get_pins $inst/Y] $corner $side]]
        }
    }
}
close $out
set channel [open $reports/clock_taps.rpt]
puts [read $channel]
close $channel

set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 1.0 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $reports/clock_tree.png
