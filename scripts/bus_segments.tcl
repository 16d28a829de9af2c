# Usage: ODB=build/shama_rtu/6_final.odb [SLEW=max_slew.rpt] [SPEF=SS.spef] OUT=dir openroad -exit -no_init scripts/bus_segments.tcl
# Writes OUT/bus_segments.tsv, one line for each net across the south row, and with SLEW OUT/slew_misses.tsv, each
# listed pin with its net's crossing or the note that it is not one. SPEF adds the worst sink slew at SS.
set odb $::env(ODB)
set out_dir $::env(OUT)
file mkdir $out_dir
if {![file exists $odb]} {
    error "no database $odb"
}
if {[info exists ::env(SPEF)]} {
    set ::env(CORNERS) slow
    set ::env(LEVEL) shama_rtu
    source flow/libraries.tcl
}
read_db $odb
set block [ord::get_db_block]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# SOUTH ROW
# The row's bottom and top edges are those of the slices whose centre lies below the die's middle. Each slice is
# a column.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rtu_slice"} continue
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < 2 * $middle} {
        lappend south [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
if {[llength $south] != 4} {
    error "expected four slices in the south row, found [llength $south]"
}
set south [lsort -integer -index 0 $south]
set row_bottom [[[$block findInst [lindex $south 0 2]] getBBox] yMin]
set row_top [[[$block findInst [lindex $south 0 2]] getBBox] yMax]
puts [format "south row: y %.3f to %.3f um, slices %s" [microns $row_bottom] [microns $row_top] \
    [join [lmap item $south {lindex $item 2}] {, }]]

proc column_of {x} {
    global south
    foreach item $south {
        lassign $item x0 x1 name
        if {$x >= $x0 && $x <= $x1} {
            return $name
        }
    }
    return channel
}

# END CELLS
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getName] eq "rtu_slice"} {
        return slice
    }
    if {[$master isSequential]} {
        if {[regexp {^u_column\d+\.} $name]} {
            return column_register
        }
        return register
    }
    if {[string match ICG* [$master getName]]} {
        return clock_gate
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
        if {[regexp {^(wire|place|rebuffer|split|max_length)\d+} $name]} {
            return repair_buffer
        }
        if {[regexp {^hold\d+} $name]} {
            return hold_buffer
        }
        return buffer
    }
    if {[regexp {^INV} [$master getName]]} {
        return inverter
    }
    return logic
}

# Pins of a net: {kind x y inst_name master pin is_driver}, ports included.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lassign [pin_point $iterm] x y
        lappend pins [list [cell_kind $inst] $x $y [$inst getName] [[$inst getMaster] getName] \
            [[$iterm getMTerm] getName] [$iterm isOutputSignal]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [$bterm getName] port [$bterm getName] [expr {[$bterm getIoType] eq "INPUT"}]]
    }
    return $pins
}

# ROUTED WIRES
# Returns {total over_row layers_over_row m7_x_list per_layer} from the net's detailed route; lengths in dbu. A
# segment's length is its long side less its short side, which removes the end extensions.
proc wire_lengths {net} {
    global row_bottom row_top
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set total 0
    set over 0
    set per_layer {}
    set over_layer {}
    set m7_x {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isSegment]} continue
            set layer [[$shape getTechLayer] getName]
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            set length [expr {abs($dx - $dy)}]
            incr total $length
            dict incr per_layer $layer $length
            if {$dy > $dx} {
                set half [expr {$dx / 2}]
                set low [expr {max([$shape yMin] + $half, $row_bottom)}]
                set high [expr {min([$shape yMax] - $half, $row_top)}]
                set inside [expr {$high - $low}]
                if {$inside > 0} {
                    incr over $inside
                    dict incr over_layer $layer $inside
                    if {$layer eq "M7"} {
                        lappend m7_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    }
                }
            } elseif {[$shape yMin] > $row_bottom && [$shape yMax] < $row_top} {
                dict incr over_layer $layer $length
                incr over $length
            }
        }
    }
    return [list $total $over $over_layer [lsort -integer -unique $m7_x] $per_layer]
}

# NETS TO READ
# From a slew report: every pin line, mapped to the net that it is on. A line that names a pin which the
# database does not hold stops the script.
set pin_slew {}
set listed {}
if {[info exists ::env(SLEW)]} {
    if {![file exists $::env(SLEW)]} {
        error "no slew report $::env(SLEW)"
    }
    set in [open $::env(SLEW)]
    set seen {}
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> inst_name pin \
            limit slew slack]} {
            if {[regexp {VIOLATED} $line]} {
                error "unread slew line: $line"
            }
            continue
        }
        set key $inst_name/$pin
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        # The database keeps the brackets of synthesized register names escaped, the report does not.
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "slew report names $key, which the database does not hold"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "slew report names $key, which is on no net"
        }
        set net [$iterm getNet]
        lappend listed [list $key [expr {1000.0 * $slew}] [$net getName]]
    }
    close $in
    if {![llength $listed]} {
        error "slew report $::env(SLEW) lists no violated pin"
    }
    puts "slew report: [llength $listed] pins over their limit"
}

# Nets over the row: a signal net with a pin below the row's bottom edge and one above its top edge, in the x
# range of a south slice. Clock and supply nets are left out; they are the tree's.
proc over_row {net} {
    global row_bottom row_top
    set below 0
    set above 0
    foreach pin [net_pins $net] {
        set y [lindex $pin 2]
        if {$y < $row_bottom} {
            set below 1
        } elseif {$y > $row_top} {
            set above 1
        }
    }
    return [expr {$below && $above}]
}
set bus_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[over_row $net]} {
        lappend bus_nets [$net getName]
    }
}
if {![llength $bus_nets]} {
    error "no signal net has pins on both sides of the south row"
}
puts "signal nets across the south row: [llength $bus_nets]"

# EXTRACTED SLEW
# The slow corner alone; the worst slew over a net's sink pins, in ps.
set net_slew {}
if {[info exists ::env(SPEF)]} {
    read_sdc constraints/shama_rtu.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    foreach name $bus_nets {
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        dict set net_slew $name $worst
    }
}

# ONE LINE A NET
# The south end is the net's pin below the row nearest to its bottom edge, the north end the pin above it nearest
# to its top edge. Straight is the vertical distance between them, detour the routed length beyond it.
proc net_record {name} {
    global block row_bottom row_top net_slew
    set net [$block findNet $name]
    set pins [net_pins $net]
    set south_end {}
    set north_end {}
    set driver {}
    set sinks {}
    foreach pin $pins {
        lassign $pin kind x y inst master pin_name is_driver
        if {$is_driver} {
            set driver $pin
        } else {
            lappend sinks $pin
        }
        if {$y < $row_bottom && ($south_end eq "" || $y > [lindex $south_end 2])} {
            set south_end $pin
        }
        if {$y > $row_top && ($north_end eq "" || $y < [lindex $north_end 2])} {
            set north_end $pin
        }
    }
    set lengths [wire_lengths $net]
    if {![llength $lengths]} {
        lassign {0 0 {} {} {}} total over over_layer m7_x per_layer
    } else {
        lassign $lengths total over over_layer m7_x per_layer
    }
    set straight [expr {[lindex $north_end 2] - [lindex $south_end 2]}]
    set offset [expr {abs([lindex $north_end 1] - [lindex $south_end 1])}]
    set slew [expr {[dict exists $net_slew $name] ? [dict get $net_slew $name] : ""}]
    return [dict create name $name driver $driver sinks $sinks south $south_end north $north_end \
        total $total over $over over_layer $over_layer m7_x $m7_x per_layer $per_layer straight $straight \
        offset $offset column [column_of [lindex $south_end 1]] slew $slew]
}

proc end_text {pin} {
    lassign $pin kind x y inst master pin_name
    return [format "%s/%s %s %s (%.2f, %.2f)" $inst $pin_name $master $kind [microns $x] [microns $y]]
}

proc layers_text {layer_lengths} {
    set parts {}
    dict for {layer length} $layer_lengths {
        lappend parts [format "%s %.1f" $layer [microns $length]]
    }
    return [join $parts {, }]
}

# REPORT
set tsv [open $out_dir/bus_segments.tsv w]
puts $tsv [join {net column driver sinks south_end north_end routed_um over_row_um over_row_layers m7_x_um straight_um
    detour_um x_offset_um extracted_slew_ps} \t]
set records {}
foreach name $bus_nets {
    set record [net_record $name]
    dict set records $name $record
    set m7_x [lmap x [dict get $record m7_x] {format %.3f [microns $x]}]
    puts $tsv [join [list $name [dict get $record column] [end_text [dict get $record driver]] \
        [llength [dict get $record sinks]] [end_text [dict get $record south]] [end_text [dict get $record north]] \
        [format %.2f [microns [dict get $record total]]] [format %.2f [microns [dict get $record over]]] \
        [layers_text [dict get $record over_layer]] [join $m7_x { }] \
        [format %.2f [microns [dict get $record straight]]] \
        [format %.2f [microns [expr {[dict get $record total] - [dict get $record straight]}]]] \
        [format %.2f [microns [dict get $record offset]]] [dict get $record slew]] \t]
}
close $tsv

# Ends by kind, and nets that start and end on a register.
set pairs {}
set registered 0
dict for {name record} $records {
    set south_kind [lindex [dict get $record south] 0]
    set north_kind [lindex [dict get $record north] 0]
    dict incr pairs "$south_kind -> $north_kind"
    set driver_kind [lindex [dict get $record driver] 0]
    set sink_kinds [lsort -unique [lmap pin [dict get $record sinks] {lindex $pin 0}]]
    if {$driver_kind in {register column_register} && [llength $sink_kinds] &&
        [llength [lsearch -all -inline -not -regexp $sink_kinds {register|slice}]] == 0} {
        incr registered
    }
}
puts "ends of the nets across the south row (below -> above):"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    puts [format "  %5d  %s" $count $pair]
}
puts "nets driven by a register whose every sink is a register or a slice pin: $registered of [dict size $records]"
set by_column {}
dict for {name record} $records {
    dict incr by_column [dict get $record column]
}
puts "nets by column of the south end: $by_column"

if {[llength $listed]} {
    set out [open $out_dir/slew_misses.tsv w]
    puts $out [join {pin slew_ps net over_row column driver sinks south_end north_end routed_um over_row_um
        over_row_layers straight_um detour_um x_offset_um} \t]
    set over_count 0
    set over_nets {}
    foreach item $listed {
        lassign $item pin slew name
        if {[dict exists $records $name]} {
            set record [dict get $records $name]
            incr over_count
            dict set over_nets $name 1
            puts $out [join [list $pin [format %.1f $slew] $name yes [dict get $record column] \
                [end_text [dict get $record driver]] [llength [dict get $record sinks]] \
                [end_text [dict get $record south]] [end_text [dict get $record north]] \
                [format %.2f [microns [dict get $record total]]] [format %.2f [microns [dict get $record over]]] \
                [layers_text [dict get $record over_layer]] [format %.2f [microns [dict get $record straight]]] \
                [format %.2f [microns [expr {[dict get $record total] - [dict get $record straight]}]]] \
                [format %.2f [microns [dict get $record offset]]]] \t]
        } else {
            set net [$block findNet $name]
            set driver [lindex [lmap end [net_pins $net] {if {[lindex $end 6]} {set end} else continue}] 0]
            set lengths [wire_lengths $net]
            puts $out [join [list $pin [format %.1f $slew] $name no [column_of [lindex $driver 1]] \
                [end_text $driver] [expr {[llength [net_pins $net]] - 1}] {} {} \
                [format %.2f [microns [lindex $lengths 0]]] {} [layers_text [lindex $lengths 4]] {} {} {}] \t]
        }
    }
    close $out
    puts "slew misses on nets across the south row: $over_count of [llength $listed] pins,\
        [dict size $over_nets] nets"
}
