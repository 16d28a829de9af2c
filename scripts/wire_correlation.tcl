set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/shama_rtu/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/signoff/shama_rtu_rerun/parasitics/SS.spef"}]
set scratch [expr {[info exists ::env(SCRATCH)] ? $::env(SCRATCH) : "build/wire_correlation"}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "flow/shama_rtu/wire_rc.tcl"}]
set summary [expr {[info exists ::env(CSV)] ? $::env(CSV) : "runs/wire_correlation.csv"}]
foreach file [list $odb $spef] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
}
file mkdir $scratch

# set_layer_rc takes the Liberty's units, so one corner's libraries are read first.
set ::env(LEVEL) shama_rtu
set ::env(CORNERS) slow
source flow/libraries.tcl
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PLATFORM FIGURES
# The platform's set_layer_rc writes its figures into the technology layers, and the cut resistances there are the
# same per-cut figures that sign-off's extraction sets before it extracts (ohm a cut, V1 to V8).
source $platform/setRC.tcl
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set out [open $scratch/platform.tsv w]
puts $out "layer\tresistance\tcapacitance"
foreach name [lrange $layers 0 6] {
    set layer [$tech findLayer $name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    puts $out [format "%s\t%.6g\t%.6g" $name [expr {[$layer getResistance] / $width}] \
        [expr {1000 * ($width * [$layer getCapacitance] + 2 * [$layer getEdgeCapacitance])}]]
}
close $out
set cut_resistance {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cut_resistance [$layer getName] [$layer getResistance]
    }
}

# SLICES
set slices {}
set south {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend slices $outline
    if {[regexp {^u_slice[0-3]$} [$inst getName]]} {
        lappend south $outline
    }
}
if {[llength $south] != 4} {
    puts "FAIL found [llength $south] of the four south-row slices"
    exit 1
}

# Length of the centre line from (x1, y1) to (x2, y2) inside any of the outlines.
proc inside {outlines x1 y1 x2 y2} {
    set length 0
    foreach outline $outlines {
        lassign $outline left bottom right top
        if {$x1 == $x2} {
            if {$x1 < $left || $x1 > $right} continue
            set low [expr {max(min($y1, $y2), $bottom)}]
            set high [expr {min(max($y1, $y2), $top)}]
        } else {
            if {$y1 < $bottom || $y1 > $top} continue
            set low [expr {max(min($x1, $x2), $left)}]
            set high [expr {min(max($x1, $x2), $right)}]
        }
        if {$high > $low} {
            incr length [expr {$high - $low}]
        }
    }
    return $length
}

# ROUTED WIRE
# Lengths are taken along the centre line of the routed wire, from each path point to the next, so the wire's own
# end extensions are left out, as they are in the extraction's segments.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set length [dict create]
    foreach name $layers {
        dict set length $name 0
    }
    set over_slice 0
    set over_south 0
    set via_resistance 0.0
    set vias 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        while {[$paths getNextShape $shape]} {
            set next [odb::dbWirePathShape_point_get $shape]
            set layer [[odb::dbWirePathShape_layer_get $shape] getName]
            set item [odb::dbWirePathShape_shape_get $shape]
            if {[$item isVia]} {
                set via [$item getTechVia]
                set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$item getVia] getBoxes]}]
                set cuts 0
                foreach box $boxes {
                    if {[[$box getTechLayer] getType] eq "CUT"} {
                        incr cuts
                        set cut [[$box getTechLayer] getName]
                    }
                }
                if {$cuts > 0} {
                    set via_resistance [expr {$via_resistance + [dict get $cut_resistance $cut] / $cuts}]
                    incr vias
                }
            } else {
                set x2 [$next getX]
                set y2 [$next getY]
                dict incr length $layer [expr {abs($x2 - $x) + abs($y2 - $y)}]
                if {$layer eq "M7"} {
                    incr over_slice [inside $slices $x $y $x2 $y2]
                    incr over_south [inside $south $x $y $x2 $y2]
                }
            }
            set x [$next getX]
            set y [$next getY]
        }
    }
    set total [tcl::mathop::+ {*}[dict values $length]]
    if {$total < 50 * $dbu} continue

    # NET CLASS
    # The designed tree's nets are named by the cell that drives them. A riser is the M7 wire from clock_riser_<j>
    # over the south slice to the middle channel. A north-row bus net is a signal net with more than 100 um of M7
    # over the south row.
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    if {[regexp {^clock_riser_\d+$} $driver_name]} {
        set class riser
    } elseif {[string match clock_* $driver_name]} {
        set class trunk
    } elseif {[$net getSigType] ne "CLOCK" && $over_south > 100 * $dbu} {
        set class bus
    } else {
        set class leaf
    }
    set row [list [$net getName] $class [$net getSigType] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
    foreach name $layers {
        lappend row [format %.3f [expr {[dict get $length $name] / double($dbu)}]]
    }
    lappend row [format %.3f [expr {$over_slice / double($dbu)}]] [format %.3f [expr {$over_south / double($dbu)}]]
    lappend row $vias [format %.3f $via_resistance]
    lappend rows [join $row \t]
}
set out [open $scratch/nets.tsv w]
puts $out [join [concat name class type pins $layers m7_slice m7_south vias via_ohm] \t]
puts $out [join $rows \n]
close $out
puts "nets longer than 50 um: [llength $rows]"

# FIT
set command "openroad -exit -no_init scripts/wire_correlation.tcl"
if {[catch {exec python3 scripts/wire_correlation.py $scratch/nets.tsv $spef $scratch/platform.tsv $table $summary \
    $command $odb 2>@1} result]} {
    puts $result
    puts "FAIL the fit did not finish"
    exit 1
}
puts $result
