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

# WIRES
# Each net that gained or lost a pin is routed again: the patch's own nets, its inputs and the four D pins' old nets.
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
puts "ECO: [llength $eco_added] cells added, $moved base cells moved, [dict size $touched] nets routed again"

# HELD WIRING
# A detailed route of the whole slice reroutes every net and needed about 25 GB, more than this machine could
# give it beside other runs. Every other net is held instead: its wiring is copied to special wiring, which both
# routers take as fixed, and the copy is removed after the route. Its own wire is detached for the route, since
# the detailed router drops the wire of every special net, and attached again after it.
# Its guides from the base's route are dropped, because the detailed router stops on a guide of a special net, and
# so are its pins' access points, because the router crashed writing its own beside them (updateDbAccessPoints).
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

# Each shape of a net's wire as {layer-or-via x1 y1 x2 y2 via}, with via empty for a segment.
proc wire_shapes {net} {
    global path path_shape
    set shapes {}
    set walk [odb::new_dbWirePathItr]
    $walk begin [$net getWire]
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set via ""
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
            }
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $via \
                [expr {$via eq "" ? [$shape getTechLayer] : ""}]]
        }
    }
    odb::delete_dbWirePathItr $walk
    return $shapes
}

# Boxes grown by a margin and sorted into 5 um bins, so that a shape is compared only with the boxes near it.
set bin_size [ord::microns_to_dbu 5.0]
proc bins_of {boxes margin} {
    global bin_size
    set bins [dict create]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set grown [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        lassign $grown x1 y1 x2 y2
        for {set i [expr {$x1 / $bin_size}]} {$i <= $x2 / $bin_size} {incr i} {
            for {set j [expr {$y1 / $bin_size}]} {$j <= $y2 / $bin_size} {incr j} {
                dict lappend bins "$i $j" $grown
            }
        }
    }
    return $bins
}

proc meets {bins shapes} {
    global bin_size
    foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        for {set i [expr {$x1 / $bin_size}]} {$i <= $x2 / $bin_size} {incr i} {
            for {set j [expr {$y1 / $bin_size}]} {$j <= $y2 / $bin_size} {incr j} {
                if {![dict exists $bins "$i $j"]} continue
                foreach box [dict get $bins "$i $j"] {
                    lassign $box bx1 by1 bx2 by2
                    if {$x2 >= $bx1 && $x1 <= $bx2 && $y2 >= $by1 && $y1 <= $by2} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

proc hold {net shapes} {
    global held_wires
    set wire [$net getWire]
    $wire detach
    dict set held_wires [$net getName] $wire
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        lassign $shape x1 y1 x2 y2 via layer
        if {$via eq ""} {
            odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
        } else {
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}] NONE
        }
    }
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }
    $net clearGuides
    $net setSpecial
}

proc release {net} {
    global held_wires
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    set wire [dict get $held_wires [$net getName]]
    dict unset held_wires [$net getName]
    return $wire
}

# A held net close to a pin of a rerouted net could block its access, so every net with a shape within 1.5 um of
# such a pin is routed again as well.
set pin_boxes {}
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set pin_bins [bins_of $pin_boxes [ord::microns_to_dbu 1.5]]
set held {}
set held_shapes [dict create]
set held_wires [dict create]
set neighbours 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    set shapes [wire_shapes $net]
    if {[meets $pin_bins $shapes]} {
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
        dict set touched [$net getName] $net
        incr neighbours
        continue
    }
    hold $net $shapes
    lappend held $net
    dict set held_shapes [$net getName] $shapes
}
puts "ECO: [llength $held] nets held, $neighbours neighbours routed again"

# ROUTE
# The layers and their reserve are the base route's. A violation that is left after 20 iterations is usually a
# held net in the way, so each held net within 1 um of one is released and the route repeated, twice at most.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.20
source flow/route_checks.tcl

proc violation_boxes {report} {
    set boxes {}
    if {![file exists $report]} {
        return $boxes
    }
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
        }
    }
    close $file
    return $boxes
}

for {set round 0} {$round <= 2} {incr round} {
    if {$round > 0} {
        set boxes [violation_boxes $reports/eco_drc.rpt]
        if {[llength $boxes] == 0} break
        set bins [bins_of $boxes [ord::microns_to_dbu 1.0]]
        set still_held {}
        set released 0
        foreach net $held {
            if {[meets $bins [dict get $held_shapes [$net getName]]]} {
                odb::dbWire_destroy [release $net]
                incr released
            } else {
                lappend still_held $net
            }
        }
        set held $still_held
        puts "ECO: [llength $boxes] violations left, $released held nets near them released (round $round)"
        if {$released == 0} break
    }
    tee -file $reports/eco_global_route.log -quiet {global_route -verbose}
    set overflow [read_overflow $reports/eco_global_route.log {M1 M2 M3 M4 M5 M6}]
    if {$overflow > 0} {
        error "the global route of the ECO's nets overflows by $overflow"
    }
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
}

foreach net $held {
    set wire [release $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
}
set markers [llength [violation_boxes $reports/eco_drc.rpt]]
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
