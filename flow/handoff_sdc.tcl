# LEVEL, MODE and CORNERS (slow, typical or fast) pick the SDC, FINAL holds the routed database and its SPEF, and
# SLICE_VIEWS holds the slice's Liberty that the top is timed with. The hand-off SDC is written to OUT.
set level $::env(LEVEL)
set mode $::env(MODE)
set final $::env(FINAL)
set out $::env(OUT)

# LIBRARIES AND LAYOUT
if {$level eq "rtu_slice"} {
    source flow/libraries.tcl
} else {
    set ::env(LEVEL) rtu_slice
    source flow/libraries.tcl
    read_liberty -corner $corners $::env(SLICE_VIEWS)/rtu_slice_[dict get $kit_corner $corners].lib
    set ::env(LEVEL) $level
}
set tag [dict get $kit_corner $corners]
read_db $final/6_final.odb

# PROJECT SDC
proc inline {file} {
    set lines {}
    set channel [open $file]
    foreach line [split [string trimright [read $channel] \n] \n] {
        if {[regexp {^source (constraints/\S+)$} $line -> inner]} {
            lappend lines {*}[inline $inner]
        } else {
            lappend lines $line
        }
    }
    close $channel
    return $lines
}
set project constraints/${level}_$mode.sdc

# BUDGET LINES
# A budget names its clock through a variable set from at_mean_arrival. Its delay is evaluated here and written
# as a number, and any other line is kept as it stands. A line that still needs the sign-off procedure stops the run.
set references {}
set budgets {}
set kept {}
set values [interp create -safe]
foreach line [inline $project] {
    if {$line eq "source /opt/signoff/sdc.tcl"} continue
    if {[regexp {^\s*source\s} $line]} { error "$project: source line left in: $line" }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        dict set references $name $clock
        lappend kept [list arrival $clock]
        continue
    }
    set delay {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) (\S+|\[expr \{[^\}]*\}\]) (\[get_ports .*\])$}
    if {[regexp $delay $line -> command name side value ports]} {
        if {![dict exists $references $name]} { error "$project: \$$name is not set from at_mean_arrival: $line" }
        lappend budgets [list $command [dict get $references $name] $side [$values eval [list expr $value]] $ports]
        lappend kept [list budget [expr {[llength $budgets] - 1}]]
        continue
    }
    if {[string match *at_mean_arrival* $line] || [string first "\{*\}" $line] >= 0} { error "$project: line not rewritten: $line" }
    if {[regexp {^set (\w+) } $line -> name]} { $values eval $line }
    lappend kept [list line $line]
}

# A variable that only the budgets read is left out.
set text [join [lmap item $kept { expr {[lindex $item 0] eq "line" ? [lindex $item 1] : ""} }] \n]
set kept [lmap item $kept {
    if {[regexp {^set (\w+) } [lindex $item 1] -> name] && [string first "\$$name" $text] < 0} continue
    set item
}]

proc write_constraints {file header kept budgets arrivals} {
    set channel [open $file w]
    set propagated 0
    if {$header ne ""} { puts $channel $header }
    foreach item $kept {
        lassign $item kind value
        switch $kind {
            line { puts $channel $value }
            arrival {
                if {![dict exists $arrivals $value]} continue
                puts $channel [format "# Mean arrival of %s at the registers at %s: %.1f ps" $value $::tag [dict get $arrivals $value]]
                if {[incr propagated] == 1} {
                    puts $channel "# The budgets below have that arrival written in, so they hold only with the routed tree's own delays."
                    puts $channel "set_propagated_clock \[all_clocks\]"
                }
            }
            budget {
                lassign [lindex $budgets $value] command clock side delay ports
                set arrival [expr {[dict exists $arrivals $clock] ? [dict get $arrivals $clock] : 0.0}]
                set total [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
                puts $channel "$command -clock $clock $side [format %.1f $total] $ports"
            }
        }
    }
    close $channel
}

# SHIFT TEST MODE
# Every clock gate takes test_mode on its SE pin, and with SE held at 1 the kit's gate arc hides the rising edge,
# so the gated registers would be untimed. The shift SDC holds test_mode on every other pin it reaches instead of at
# its port, so that the root mux still selects scan_clk with its own arc, and bounds it as a static control.
if {$mode eq "shift"} {
    set port_hold "set_case_analysis 1 \[get_ports test_mode\]"
    if {[llength [lsearch -all -exact [lmap item $kept { lindex $item 1 }] $port_hold]] != 1} {
        error "$project: test_mode is not held at its port exactly once"
    }
    if {[lsearch -exact [lmap item $kept { lindex $item 1 }] "set_case_analysis 1 \[get_ports scan_en\]"] < 0} {
        error "$project: scan_en is not held"
    }
    set shift_clock [lsort -unique [dict values $references]]
    set clock_lines [lsearch -all -inline [lmap item $kept { lindex $item 1 }] "create_clock -name $shift_clock -period *"]
    if {[llength $shift_clock] != 1 || [llength $clock_lines] != 1} { error "$project: no single shift clock for the budgets" }
    set period [lindex [lindex $clock_lines 0] 4]

    set gates 0
    set holds [dict create 0 {} 1 {}]
    set nets [list [list [get_nets test_mode] 1]]
    while {[llength $nets]} {
        set nets [lassign $nets next]
        lassign $next net value
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set view [[$pin instance] liberty_cell]
            if {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend nets [list [get_nets -of_objects $output] [expr {[$view is_inverter] ? !$value : $value}]]
            } elseif {[string match ICG* [get_property $cell ref_name]]} {
                incr gates
            } else {
                dict lappend holds $value [get_full_name $pin]
            }
        }
    }
    if {!$gates} { error "test_mode reaches no clock gate" }
    set held [expr {[llength [dict get $holds 0]] + [llength [dict get $holds 1]]}]
    puts "TEST MODE held at $held pins, free at the SE pins of $gates clock gates"

    if {$held} {
        set lines [list \
            "# test_mode is held on the pins that it drives through its buffers and inverters, and not at its port or at the" \
            "# clock gates' SE pins. The kit's clock gate passes no rising edge when SE is held at 1, which would leave every" \
            "# gated register untimed."]
        foreach value {1 0} {
            set pins [lsort [dict get $holds $value]]
            if {[llength $pins]} { lappend lines "set_case_analysis $value \[get_pins {$pins}\]" }
        }
    } else {
        set lines [list \
            "# test_mode drives only the clock gates' SE pins here, and it is not held. The kit's clock gate passes no rising" \
            "# edge when SE is held at 1, which would leave every gated register untimed."]
    }
    set kept [concat {*}[lmap item $kept {
        if {[lindex $item 1] eq $port_hold} { lmap line $lines { list line $line } } else { list $item }
    }]]

    foreach line [list "" \
        "# test control" \
        "# test_mode changes only while both clocks are stopped, and the next edge comes at least one $shift_clock period" \
        "# later. So it is bounded to that period from the clock's source, with no hold check." \
        "set_input_delay -clock $shift_clock -max 0 \[get_ports test_mode\]" \
        "set_input_delay -clock $shift_clock -min 0 \[get_ports test_mode\]" \
        "set_max_delay -ignore_clock_latency $period -from \[get_ports test_mode\]" \
        "set_false_path -hold -from \[get_ports test_mode\]"] {
        lappend kept [list line $line]
    }
}

# TIMING
# The arrival is measured under the hand-off SDC itself with every budget counted from the clock's edge, since no
# port delay moves a clock. The SPEF is read again after the SDC, whose port loads are otherwise timed wrongly.
set draft $out.draft
write_constraints $draft "" $kept $budgets {}
read_spef $final/6_final.spef
read_sdc $draft
read_spef $final/6_final.spef
file delete $draft

foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation

# MEAN ARRIVAL
# Every register clock pin counts at its active edge, midway between its early and late arrival. Macros and clock
# gates are left out, since no register of theirs ends the tree.
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} { dict set macros [$instance getName] 1 }
}

proc active_edge {pin} {
    set edge ""
    foreach timing_edge [get_timing_edges -from $pin] {
        if {[$timing_edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
    }
    return $edge
}

set arrivals {}
set sinks {}
foreach clock [lsort -unique [dict values $references]] {
    set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set sum 0.0
    set count 0
    set unreached {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} continue
        set edge [active_edge $pin]
        if {$edge eq ""} continue
        set edge_time [expr {$edge eq "rise" ? 0.0 : $half_period}]
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
            lappend unreached [get_full_name $pin]
            continue
        }
        set latency [expr {($early + $late) / 2.0 - $edge_time}]
        set sum [expr {$sum + $latency}]
        incr count
        lappend sinks [list $clock [get_full_name $pin] $latency]
    }
    if {[llength $unreached]} {
        error "$clock has no arrival at the active edge of [llength $unreached] registers, [lindex $unreached 0] first"
    }
    if {!$count} { error "$clock reaches no register" }
    dict set arrivals $clock [expr {$sum / $count}]
    puts [format "MEAN %s %s %s %s %.3f ps over %d registers" $level $mode $tag $clock [dict get $arrivals $clock] $count]
}

if {[info exists ::env(SINKS)]} {
    set channel [open $::env(SINKS) w]
    foreach sink $sinks { puts $channel [join $sink \t] }
    close $channel
}

# HAND-OFF SDC
set header "# Generated by flow/handoff_sdc.tcl from $project, with the mean clock arrival of $final/6_final.odb and its SPEF at $tag"
write_constraints $out $header $kept $budgets $arrivals
puts "WROTE $out"
