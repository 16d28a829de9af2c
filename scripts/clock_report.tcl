# Clock report of the routed top at one corner, on a given extraction: the arrival at the output of every trunk,
# tap, foot and head buffer, the registers' mean, earliest and latest arrival by column and area, each slice's
# clk pin plus its view's boundary latency, and each leaf root's miss against its target (flow/top_tree.tcl), with
# the chains' average stage. Late arrivals are read at SS and TT, early ones at FF.
# Run: CORNERS=slow|typical|fast ODB=top.odb SPEF=corner.spef openroad -exit -no_init scripts/clock_report.tcl
set ::env(LEVEL) shama_rtu
source flow/libraries.tcl
set corner $::env(CORNERS)
set side [expr {$corner eq "fast" ? "min" : "max"}]
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/shama_rtu.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
source flow/top_checks.tcl
source flow/top_tree.tcl
set tag [dict get $kit_corner $corner]
set view_latency [dict create $corner [lindex [boundary_latency build/rtu_slice/views/rtu_slice_$tag.lib] 0]]
read_tree

sta::worst_slack_cmd max
puts "clock report at $tag ($side), [file tail $::env(SPEF)]"
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {[regexp {^clock_(root|trunk_.*|tap_\d|foot_\d|head_\d)$} $inst]} {
        puts [format "  %-24s %8.1f ps" $inst [clock_arrival [get_pins $inst/Y] $corner $side]]
    }
}
set result [arrivals $corner $side]
lassign [dict get $result all] mean early late count
puts [format "registers: %d, mean %.1f, earliest %.1f, latest %.1f ps, spread %.1f ps" $count $mean $early $late \
    [expr {$late - $early}]]
dict for {key value} $result {
    if {$key eq "all"} continue
    if {[string match u_slice* $key]} {
        puts [format "  %-14s clk pin plus view latency %7.1f ps, %+7.1f from the mean" $key $value \
            [expr {$value - $mean}]]
        continue
    }
    lassign $value group_mean group_early group_late group_count
    puts [format "  column %-9s %5d registers, mean %7.1f (%+6.1f), spread %6.1f ps" [join $key { }] $group_count \
        $group_mean [expr {$group_mean - $mean}] [expr {$group_late - $group_early}]]
}
puts [format "chains: %.1f ps a stage" [stage_delay $corner $side]]
dict for {key miss} [leaf_errors $corner $side] {
    puts [format "  leaf %-14s %+7.1f ps at tap %2d" [join $key { }] $miss [dict get $taps $key]]
}
