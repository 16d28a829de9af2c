set level $::env(LEVEL)
set out $::env(OUT)
set route $::env(ROUTE)
set reports $out/reports
file mkdir $reports

source flow/libraries.tcl
read_db $route/6_final.odb
set block [ord::get_db_block]

# EXTRACTED TIMING
proc extracted_timing {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$::level.sdc
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
extracted_timing $route/6_final.spef

source flow/slack.tcl
set summary $reports/hold_timing.rpt
puts "hold: slack after the route"
report_corner_slack $summary

# HOLD REPAIR
# A hold miss at either corner is mended by the next slower threshold of the cell that drives the endpoint, which
# has the same footprint and pins, so that the routed wires stay as they are. A buffer would need another detailed
# route of the slice. A swap that costs setup below zero at either corner is undone.
proc worst {side} {
    return [expr {min([sta::worst_slack_scene [sta::find_scene slow] $side], \
        [sta::worst_slack_scene [sta::find_scene fast] $side])}]
}

set slower [dict create _SL _L _L _R]
set swapped {}
for {set round 0} {$round < 5 && [worst min] < 0} {incr round} {
    set changed 0
    foreach corner {fast slow} {
        foreach path_end [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 20 \
            -endpoint_path_count 1 -slack_max 0.0] {
            set endpoint [[$path_end path] pin]
            set driver [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]
            if {[llength $driver] != 1} continue
            set cell [get_cells -of_objects $driver]
            set master [get_name [get_lib_cells -of_objects $cell]]
            if {![regexp {^(.*)(_SL|_L)$} $master -> stem flavor]} continue
            set target [lindex [get_lib_cells */$stem[dict get $slower $flavor]] 0]
            if {$target eq ""} continue

            set setup_before [worst max]
            replace_cell $cell $target
            if {[worst max] < 0} {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                puts "hold: [get_full_name $cell] left as $master, setup [format %.1f [expr {1e12 * [worst max]}]] ps"
                continue
            }
            lappend swapped [list [get_full_name $cell] $master [get_name $target] [get_full_name $endpoint]]
            puts "swapped: [get_full_name $cell] $master to [get_name $target] for [get_full_name $endpoint]"
            incr changed
        }
    }
    if {$changed == 0} break
}
puts "hold: [llength $swapped] cells swapped"
report_corner_slack $summary
if {[worst min] < 0} {
    error "hold still misses by [format %.1f [expr {-1e12 * [worst min]}]] ps after [llength $swapped] swaps"
}

# FILL
# A swapped cell changes its implant, so the fill is placed again to match its neighbours.
if {[llength $swapped] > 0} {
    remove_fillers
    filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
    global_connect
    check_placement -verbose
}

# FINAL DATABASE
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# EXTRACTED TIMING OF THE FINAL DATABASE
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
extracted_timing $out/6_final.spef

set summary $reports/eco_timing.rpt
tee -file $summary -quiet {report_design_area}
report_corner_slack $summary
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
# The paths through the patch go to a file by redirection, because tee stops on a pin query (STA-0511).
report_checks -through [get_pins eco_window_*/Y] -path_delay max -corner slow -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -through [get_pins eco_window_*/Y] -path_delay min -corner fast -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 >> $reports/eco_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/hold_paths.rpt
