set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
source flow/top_hold.tcl

# HELD TRUNK
# The route stage's database is read with its wide wires held (flow/top_hold.tcl), so that the router sees the
# trunk and risers at their full width.
wide_wires hold $build/route.odb $build/route_held.odb $build/logs/detail_hold.log
read_db $build/route_held.odb

# DETAILED ROUTE
# The router follows the guides of the global route, which already keep M1 to M6 off the slices.
set_routing_layers -signal M2-M7 -clock M2-M7
set route_args [list -output_drc $reports/detail_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check is expected to find nothing. It still runs, and
# any violation it finds gets diodes and another detailed route, at most three times.
set antennas [check_antennas -report_file $reports/detail_antennas.rpt]
set round 0
while {$antennas > 0 && $round < 3} {
    incr round
    repair_antennas
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $reports/detail_antennas.rpt]
}
puts "antenna violations: $antennas after $round repair rounds"

# ROUTER VIOLATIONS
set markers 0
if {[file exists $reports/detail_drc.rpt]} {
    set file [open $reports/detail_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
puts "router violations: $markers"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# RELEASE AND CLEARANCE
# The patches go again, the wide nets are compared with the route stage's, and the wide wires' clearance is checked
# (flow/top_hold.tcl). The router still rewrites a held net where a marker touches it, and leaves its patches out
# there (clock_trunk_west_out in the detailed route of 2026-12-27: 24 shorts and 4 gaps under 0.072 um, all on that
# net). So a failing check does not stop this stage: the ECO stage routes the nets that the report names again,
# and its own check stops it, and a final database made straight from this stage is refused (flow/top_backend.mk).
if {![release_held_stage $build $reports detail $build/route_held.odb 0]} {
    puts "the ECO stage routes the nets of $reports/detail_clearance.rpt again"
}
