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
