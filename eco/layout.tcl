set level $::env(LEVEL)
set out $::env(OUT)
set reports $out/reports
file mkdir $reports

source flow/libraries.tcl
read_db $::env(BASE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M4
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# BASE
# The fill goes first, so that the patch finds the free sites that the floorplan left round the scheduler. Every
# other cell is recorded with its place and master.
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ROUTING LAYERS
# The layers and their reserve are the base route's. They are set before the incremental global route starts,
# because it reads them then.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.20
source flow/route_checks.tcl
global_route -start_incremental

# PATCH
source eco/window_gates.tcl
global_connect

# LEGALIZATION
# Every base cell is locked, so that only the patch moves.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [lrange [dict get $base_cells $name] 0 1] ne \
        [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved > 0} {
    error "$moved base cells moved in legalization"
}

# GUIDES
# The nets that gained or lost a pin get new guides from the incremental global route. Every other net keeps the
# guide of the base's route.
set touched [dict create]
foreach inst $eco_added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
tee -file $reports/eco_global_route.log -quiet {global_route -end_incremental -verbose}
set overflow [read_overflow $reports/eco_global_route.log {M1 M2 M3 M4 M5 M6}]
if {$overflow > 0} {
    error "the incremental global route overflows by $overflow"
}

set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    error "[llength $unguided] nets have no guide, such as [lrange $unguided 0 9]"
}

# WIRES
# Every signal wire is destroyed and the whole slice is routed again along the guides. Routing the patch's nets
# against the base's wiring left corner spacing faults on M2 and M3 next to the old wires, and a detailed route
# of a routed block can stop on pins of untouched nets (DRT-1231). The clock nets keep their cells and rules and
# lose only their wires. The stored access points go too, so that the router finds them again beside the new cells.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }
}
puts "ECO: [llength $eco_added] cells added, $moved base cells moved, [dict size $touched] nets with new guides,\
    $destroyed wires destroyed"

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
puts "router violations: $markers"

set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "antenna violations: $antennas"
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted [$net getName]
}
if {[llength $unrouted] > 0 || ![design_is_routed]} {
    write_db $out/unrouted.odb
    error "[llength $unrouted] nets are unrouted after the ECO, such as [lrange $unrouted 0 9]"
}

# FILL
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# FINAL DATABASE
# As in the base's final stage, the database and the DEF are written before extraction.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}

source flow/slack.tcl
set summary $reports/eco_timing.rpt
tee -file $summary -quiet {report_design_area}
report_corner_slack $summary
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
# The paths through the patch go to a file by redirection, because tee stops on a pin query (STA-0511).
report_checks -through [get_pins eco_window_*/Y] -path_delay max -corner slow -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -through [get_pins eco_window_*/Y] -path_delay min -corner fast -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 >> $reports/eco_paths.rpt
