set db [ord::get_db]
set block [ord::get_db_block]
set eco_added {}

# REGISTERS
# Every flop of the slice is an SDFH with only a QN output, so register bits are taken inverted from QN. A flop's
# database name keeps the netlist's escapes and a suffix from synthesis (u_scheduler/issue_tag\[3\]$_DFF_P_), so the
# name is compared up to the suffix.
set flop_of [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set name [string map {\\ {}} [$inst getName]]
    dict lappend flop_of [lindex [split $name \$] 0] $inst
}

proc flop {register} {
    global flop_of
    if {![dict exists $flop_of $register] || [llength [dict get $flop_of $register]] != 1} {
        error "window_gates.tcl: no single flop for $register"
    }
    return [lindex [dict get $flop_of $register] 0]
}

proc inverted {register} {
    return [[[flop $register] findITerm QN] getNet]
}

proc signal {name} {
    global block
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        error "window_gates.tcl: no net $name"
    }
    return $net
}

# GATES
# A new cell goes at the mean place of the cells that drive its inputs, and detailed placement moves it to the
# nearest free sites later.
proc master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "window_gates.tcl: no master $name"
    }
    return $master
}

proc gate {name cell inputs {output Y}} {
    global block eco_added
    set inst [odb::dbInst_create $block [master $cell] eco_window_$name]
    set sum_x 0
    set sum_y 0
    set drivers 0
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr drivers
            }
        }
    }
    set net [odb::dbNet_create $block eco_window_${name}_out]
    [$inst findITerm $output] connect $net
    $inst setLocation [expr {$sum_x / max($drivers, 1)}] [expr {$sum_y / max($drivers, 1)}]
    $inst setPlacementStatus PLACED
    lappend eco_added $inst
    return $net
}

# CAPTURE ENTRIES OF THE NEXT CYCLE
# entry_next = capture_load ? run_entry : capture_entry, built inverted from the two QN outputs.
set entry_inverted {}
for {set slot 0} {$slot < 2} {incr slot} {
    set load [signal "capture_load\[$slot\]"]
    set load_inverted [gate load${slot}_n INVx1_ASAP7_75t_L [list A $load]]
    set bits {}
    for {set bit 0} {$bit < 7} {incr bit} {
        lappend bits [gate entry${slot}_n$bit AO22x1_ASAP7_75t_L [list \
            A1 $load A2 [inverted "u_aggregator/run_entry$slot\[$bit\]"] \
            B1 $load_inverted B2 [inverted "u_scheduler/capture_entry$slot\[$bit\]"]]]
    }
    lappend entry_inverted $bits
}

# STAGE COMPARES
# The merge that the read stage holds next cycle is in the issue register now, and the read data stage's is in the
# read stage. Each compare takes the capture entry of its merge's type slot.
set hits {}
set type_slots {}
set type_slots_inverted {}
foreach stage {read data} register {issue read} {
    set tag_inverted {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend tag_inverted [inverted "u_scheduler/${register}_tag\[$bit\]"]
    }
    set type_slot [gate ${stage}_slot INVx1_ASAP7_75t_L [list A [lindex $tag_inverted 0]]]
    set differ {}
    for {set bit 0} {$bit < 7} {incr bit} {
        set capture [gate ${stage}_capture_n$bit AO22x1_ASAP7_75t_L [list \
            A1 $type_slot A2 [lindex $entry_inverted 1 $bit] \
            B1 [lindex $tag_inverted 0] B2 [lindex $entry_inverted 0 $bit]]]
        lappend differ [gate ${stage}_differ$bit XOR2x1_ASAP7_75t_L [list A $capture B [lindex $tag_inverted $bit+1]]]
    }
    set low [gate ${stage}_low OR4x1_ASAP7_75t_L [list A [lindex $differ 0] B [lindex $differ 1] \
        C [lindex $differ 2] D [lindex $differ 3]]]
    set high [gate ${stage}_high OR3x1_ASAP7_75t_L [list A [lindex $differ 4] B [lindex $differ 5] \
        C [lindex $differ 6]]]
    lappend hits [gate ${stage}_hit NOR3x1_ASAP7_75t_L [list A $low B $high C [inverted "u_scheduler/${register}_merge"]]]
    lappend type_slots $type_slot
    lappend type_slots_inverted [lindex $tag_inverted 0]
}

# HIT BY TYPE SLOT
set window_inverted [list \
    [gate window0_hit_n AOI22x1_ASAP7_75t_L [list A1 [lindex $hits 0] A2 [lindex $type_slots_inverted 0] \
        B1 [lindex $hits 1] B2 [lindex $type_slots_inverted 1]]] \
    [gate window1_hit_n AOI22x1_ASAP7_75t_L [list A1 [lindex $hits 0] A2 [lindex $type_slots 0] \
        B1 [lindex $hits 1] B2 [lindex $type_slots 1]]]]

# ISSUE DECISION
# The base's next states are gated rather than rebuilt, so that every base cell keeps its loads. With r, p and f the
# base's next states of merge_ready, capture_pending and capture_free, and h the hit of a type slot, merge_ready gets
# r & ~h, capture_free[0] gets f0 & ~(r0 & h0), and capture_free[1] gets ~p1 | ~h1 & (f1 | r1 & r0 & h0), since a
# hit of type slot 0 lets type slot 1 issue. The terms without h are formed first, so that the hit passes two gates
# to the D pins. Reset needs no gate of its own, because r and p are low and f is high in reset.
proc base_next {register} {
    return [[[flop u_scheduler/$register] findITerm D] getNet]
}

set ready0 [gate ready0 AND2x2_ASAP7_75t_L [list A [base_next merge_ready\[0\]] B [lindex $window_inverted 0]]]
set ready1 [gate ready1 AND2x2_ASAP7_75t_L [list A [base_next merge_ready\[1\]] B [lindex $window_inverted 1]]]
set not_ready0 [gate not_ready0 INVx1_ASAP7_75t_L [list A [base_next merge_ready\[0\]]]]
set free0 [gate free0 OA21x2_ASAP7_75t_L [list A1 $not_ready0 A2 [lindex $window_inverted 0] B [base_next capture_free\[0\]]]]
set not_free1 [gate not_free1 INVx1_ASAP7_75t_L [list A [base_next capture_free\[1\]]]]
set both_ready_inverted [gate both_ready_n NAND2x1_ASAP7_75t_L [list A [base_next merge_ready\[1\]] B [base_next merge_ready\[0\]]]]
set free1_unless_hit [gate free1_unless_hit OAI21x1_ASAP7_75t_L [list A1 $both_ready_inverted A2 [lindex $window_inverted 0] B $not_free1]]
set not_pending1 [gate not_pending1 INVx1_ASAP7_75t_L [list A [base_next capture_pending\[1\]]]]
set free1 [gate free1 AO21x1_ASAP7_75t_L [list A1 [lindex $window_inverted 1] A2 $free1_unless_hit B $not_pending1]]

foreach register {merge_ready\[0\] merge_ready\[1\] capture_free\[0\] capture_free\[1\]} net [list $ready0 $ready1 $free0 $free1] {
    set pin [[flop "u_scheduler/$register"] findITerm D]
    $pin disconnect
    $pin connect $net
}
puts "window gates: [llength $eco_added] cells added"
