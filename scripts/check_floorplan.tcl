# Usage: LEVEL=rtu_slice ODB=build/rtu_slice/place.odb openroad -exit -no_init scripts/check_floorplan.tcl
set level $::env(LEVEL)
source scripts/fail.tcl
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# TARGETS
if {$level eq "rtu_slice"} {
    set top_layer 6
    set chains_allowed 8
    set aspect_target 1.0
    set utilization_range {46.0 54.0}
    set slice_groups {
        clk rst_n test_mode scan_en scan_in scan_out
        dist_valid dist_kind dist_slot dist_entry dist_data dist_credit
        red_valid red_data red_credit
    }
    set edge_groups [list $slice_groups]
} else {
    set top_layer 7
    set chains_allowed 4
    set aspect_target 2.0
    set utilization_range {}
    set edge_groups {
        {rst_n gather_rst_n test_mode scan_en scan_in scan_out ing_valid ing_kind ing_dest ing_type ing_data ing_credit
         ing_active ing_error}
        {clk scan_clk}
        {res_valid res_ready res_dest res_data}
    }
}

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "outline: %.2f x %.2f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
if {abs($aspect / $aspect_target - 1.0) > 0.03} {
    fail [format "aspect %.3f is not within 3%% of %.1f" $aspect $aspect_target]
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization: %.1f%%" $utilization]
if {[llength $utilization_range]} {
    lassign $utilization_range low high
    if {$utilization < $low || $utilization > $high} {
        fail [format "utilization %.1f%% is outside %.0f to %.0f%%" $utilization $low $high]
    }
}

# MACROS
# Slice: partial-sum banks in two columns flush with the core's west and east edges, bank 0 in the south, one row
# apart, pins facing the centre channel; the weight SRAM flush with the north edge in the middle. Top: two rows of four slices, all R0.
set tolerance [ord::microns_to_dbu 0.05]
set slice_places {}
set stack_gap [ord::microns_to_dbu 0.27]
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    incr macros
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[regexp {u_bank([0-3])_(lo|hi)/} $name -> bank half]} {
        set expected [expr {$half eq "lo" ? "MY" : "R0"}]
        set edge [expr {$half eq "lo" ? abs([$box xMin] - [$core xMin]) : abs([$box xMax] - [$core xMax])}]
        set level_top [expr {[$core yMax] - (3 - $bank) * ([$master getHeight] + $stack_gap)}]
        if {$edge > $tolerance} {
            fail "$name is not flush with the core's [expr {$half eq "lo" ? "west" : "east"}] edge"
        }
        if {abs([$box yMax] - $level_top) > $tolerance} {
            fail "$name is not at level $bank of its column"
        }
    } elseif {[regexp {u_weights/} $name]} {
        set expected R0
        set centre [expr {([$core xMin] + [$core xMax]) / 2}]
        if {abs([$box yMax] - [$core yMax]) > $tolerance} {
            fail "$name is not flush with the core's north edge"
        }
        if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > [ord::microns_to_dbu 1.0]} {
            fail "$name is not in the middle of the centre channel"
        }
    } elseif {[regexp {^u_slice([0-7])$} $name -> index]} {
        set expected R0
        lappend slice_places [list $index [$box xMin] [$box yMin]]
    } else {
        fail "macro $name has no planned place"
        continue
    }
    if {$orient ne $expected} {
        fail "$name is $orient, not $expected"
    }
}
puts "macros: $macros checked"

# Slices 0 to 3 form the top's south row from west to east, and slices 4 to 7 the north row.
if {$level eq "shama_rtu"} {
    set columns [lsort -integer -unique [lmap place $slice_places {lindex $place 1}]]
    set rows [lsort -integer -unique [lmap place $slice_places {lindex $place 2}]]
    foreach place $slice_places {
        lassign $place index x y
        if {[lsearch -exact $columns $x] != $index % 4 || [lsearch -exact $rows $y] != $index / 4} {
            fail "u_slice$index is not in column [expr {$index % 4}], row [expr {$index / 4}]"
        }
    }
}
# Top: every channel between neighbouring slices, in a row and between the rows, is at most 12 um wide.
if {$level eq "shama_rtu" && [llength $slice_places] == 8} {
    set master [[ord::get_db] findMaster rtu_slice]
    set places {}
    foreach place $slice_places {
        dict set places [lindex $place 0] [lrange $place 1 2]
    }
    set widest 0.0
    foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7 0 4 1 5 2 6 3 7} {
        lassign [dict get $places $west] west_x west_y
        lassign [dict get $places $east] east_x east_y
        if {$east_y == $west_y} {
            set gap [microns [expr {$east_x - $west_x - [$master getWidth]}]]
        } else {
            set gap [microns [expr {$east_y - $west_y - [$master getHeight]}]]
        }
        set widest [expr {max($widest, $gap)}]
        if {$gap > 12.0} {
            fail [format "channel between u_slice%d and u_slice%d is %.2f um wide" $west $east $gap]
        }
    }
    puts [format "channels: widest %.2f um" $widest]
}
if {$level eq "rtu_slice" && $macros != 9 || $level eq "shama_rtu" && $macros != 8} {
    fail "$macros macros"
}

# KEEP-OUTS
# Along each SRAM pin edge the cells fill at most 60% of a 6 um strip, and beside the bank scheduler at least
# 150 um2 of a 20 um square is free for the patch of the ECO.
proc cell_area_in {block x1 y1 x2 y2} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set left [expr {max([$box xMin], $x1)}]
        set right [expr {min([$box xMax], $x2)}]
        set bottom [expr {max([$box yMin], $y1)}]
        set top [expr {min([$box yMax], $y2)}]
        if {$left < $right && $bottom < $top} {
            set area [expr {$area + double($right - $left) * ($top - $bottom)}]
        }
    }
    return $area
}
if {$level eq "rtu_slice"} {
    set strip [ord::microns_to_dbu 6.0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set x1 [$box xMax]
            set x2 [expr {$x1 + $strip}]
        } else {
            set x2 [$box xMin]
            set x1 [expr {$x2 - $strip}]
        }
        set density [expr {[cell_area_in $block $x1 [$box yMin] $x2 [$box yMax]] / (double($strip) * [$box getDY])}]
        if {$density > 0.60} {
            fail [format "cells fill %.0f%% of the pin edge of %s" [expr {100 * $density}] [$inst getName]]
        }
    }

    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {![string match u_scheduler/* [$inst getName]]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} {
        fail "no cell of the bank scheduler (u_scheduler) found"
    } else {
        set half [ord::microns_to_dbu 10.0]
        set x [expr {round($sum_x / $count)}]
        set y [expr {round($sum_y / $count)}]
        set free 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set left [expr {max([$box xMin], $x - $half)}]
            set right [expr {min([$box xMax], $x + $half)}]
            set bottom [expr {max([$box yMin], $y - $half)}]
            set top [expr {min([$box yMax], $y + $half)}]
            if {$left < $right && $bottom < $top} {
                set free [expr {$free + double($right - $left) * ($top - $bottom)}]
            }
        }
        set free [expr {($free - [cell_area_in $block [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]) / 1e6}]
        puts [format "ECO space: %.0f um2 free around the bank scheduler at (%.1f, %.1f)" $free [microns $x] [microns $y]]
        if {$free < 150} {
            fail [format "only %.0f um2 free beside the bank scheduler" $free]
        }
    }
}

# PINS
# Every signal port is on the south edge on M5, in the planned group order from west to east, bit 0 first.
set m5 [$tech findLayer M5]
set positions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "port $name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box getTechLayer] ne $m5} {
        fail "port $name is on [[$box getTechLayer] getName], not M5"
    }
    if {[$box yMin] != [$die yMin]} {
        fail "port $name is not on the south edge"
    }
    dict set positions $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach groups $edge_groups {
    set previous -1
    foreach group $groups {
        set bits {}
        dict for {name x} $positions {
            if {[regexp "^${group}(\\\[(\[0-9\]+)\\\])?\$" $name -> -> index]} {
                lappend bits [list [expr {$index eq "" ? 0 : $index}] $x $name]
            }
        }
        if {![llength $bits]} {
            fail "port $group is missing"
            continue
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lassign $bit index x name
            if {$x <= $previous} {
                fail "port $name is out of order"
            }
            set previous $x
        }
    }
}
puts "pins: [dict size $positions] checked"

# SCAN CHAINS
# A chain runs from a scan_in bit through scan flops (SI, then out on Q or QN) and buffers to a scan_out bit.
set scan_ports [llength [lsearch -all -regexp [dict keys $positions] {^scan_in(\[|$)}]]
if {$scan_ports > $chains_allowed} {
    fail "$scan_ports scan inputs, more than $chains_allowed chains"
}
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                incr length
            } elseif {[llength [lsearch -all -inline [lmap term [$inst getITerms] {$term isInputSignal}] 1]] != 1} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set next [$output getNet]
                }
            }
            break
        }
        set net $next
    }
    if {$length} {
        incr chains
        puts "chain from [$bterm getName]: $length scan flops"
    }
}
puts "chains: $chains traced, $scan_ports scan inputs"
if {$chains > $chains_allowed} {
    fail "$chains chains, more than $chains_allowed"
}

# ROUTING LAYERS
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > $top_layer} {
    fail "signal routing reaches M$max_layer, above M$top_layer"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
                fail "supply wire of [$net getName] on [$layer getName], above M$top_layer"
                break
            }
        }
    }
}
puts "routing layers: M2 to M$max_layer"

if {$failures} {
    puts "CHECK FAIL: $failures"
    exit 1
}
puts "CHECK PASS"
