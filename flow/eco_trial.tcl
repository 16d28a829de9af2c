# Usage: LEVEL=rtu_slice ODB=... OUT=... [COPIES=1] openroad -exit -no_init flow/eco_trial.tcl
source scripts/fail.tcl

source flow/libraries.tcl
read_db $::env(ODB)
read_sdc constraints/rtu_slice.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set master_of [dict create]
foreach name {XNOR2x1_ASAP7_75t_R AND4x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR5x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "eco_trial.tcl: no master $name"
    }
    dict set master_of $name $master
}

# A routed base is filled, so its filler cells are taken out as the ECO itself would, and put back after it.
remove_fillers

# BASE
# The tree and every placed cell are recorded, so that the trial can show that neither moved.
set base_location [dict create]
foreach inst [$block getInsts] {
    dict set base_location [$inst getName] [$inst getLocation]
}
set base_cells [dict size $base_location]
set clock_cells 0
foreach inst [$block getInsts] {
    if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
        incr clock_cells
    }
}

set scheduler_insts {}
foreach inst [$block getInsts] {
    if {[string match "u_scheduler/*" [$inst getName]]} {
        lappend scheduler_insts $inst
    }
}

# The database keeps the netlist's escapes in names (issue_tag\[0\]), so they are dropped before matching.
proc find_insts {pattern} {
    global scheduler_insts
    set found {}
    foreach inst $scheduler_insts {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc flop_output {pattern} {
    set nets {}
    foreach inst [find_insts $pattern] {
        lappend nets [[$inst findITerm QN] getNet]
    }
    return $nets
}

# WINDOW TAGS
# The patch compares each captured run's tag (slot, type slot) with the tags held from issue to write: five stages
# of eight bits. The trial takes those nets as its inputs, so their new loads are timed.
set stages {issue_tag read_tag data_tag sum_tag write_tag}
set window {}
foreach stage $stages {
    set nets {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set found [flop_output "u_scheduler/${stage}\\\[$bit\\\]*"]
        if {[llength $found] != 1} {
            error "eco_trial.tcl: [llength $found] flops for u_scheduler/$stage\[$bit\]"
        }
        lappend nets [lindex $found 0]
    }
    lappend window $nets
}
set run_tag {}
for {set bit 0} {$bit < 7} {incr bit} {
    set found [flop_output "u_scheduler/capture_entry0\\\[$bit\\\]*"]
    if {[llength $found] != 1} {
        error "eco_trial.tcl: [llength $found] flops for u_scheduler/capture_entry0\[$bit\]"
    }
    lappend run_tag [lindex $found 0]
}
lappend run_tag [lindex [flop_output "u_scheduler/capture_pending\\\[0\\\]*"] 0]

# PATCH CELLS
# 40 XNOR gates, two AND4 and one AND2 a stage, one OR5 and two flops: 58 cells, as the ECO's estimate.
set scheduler_x {}
set scheduler_y {}
foreach inst $scheduler_insts {
    lassign [$inst getLocation] x y
    lappend scheduler_x $x
    lappend scheduler_y $y
}
set centre_x [expr {int([tcl::mathop::+ {*}$scheduler_x] / [llength $scheduler_x])}]
set centre_y [expr {int([tcl::mathop::+ {*}$scheduler_y] / [llength $scheduler_y])}]

set added {}
proc add_cell {name master_name inputs output} {
    global block master_of added centre_x centre_y
    set inst [odb::dbInst_create $block [dict get $master_of $master_name] eco_trial/$name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block eco_trial/${name}_out]
    [$inst findITerm $output] connect $net
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $net
}

# COPIES sets how many compare blocks are placed; more than one stands for a patch that has outgrown its estimate.
set copies [expr {[info exists ::env(COPIES)] ? $::env(COPIES) : 1}]
for {set copy 0} {$copy < $copies} {incr copy} {
    set hits {}
    foreach stage $stages nets $window {
        set equal {}
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend equal [add_cell ${stage}_equal${bit}_$copy XNOR2x1_ASAP7_75t_R \
                [list A [lindex $run_tag $bit] B [lindex $nets $bit]] Y]
        }
        set low [add_cell ${stage}_low$copy AND4x1_ASAP7_75t_R [list A [lindex $equal 0] B [lindex $equal 1] \
            C [lindex $equal 2] D [lindex $equal 3]] Y]
        set high [add_cell ${stage}_high$copy AND4x1_ASAP7_75t_R [list A [lindex $equal 4] B [lindex $equal 5] \
            C [lindex $equal 6] D [lindex $equal 7]] Y]
        lappend hits [add_cell ${stage}_hit$copy AND2x2_ASAP7_75t_R [list A $low B $high] Y]
    }
    set hit [add_cell window_hit$copy OR5x1_ASAP7_75t_R [list A [lindex $hits 0] B [lindex $hits 1] \
        C [lindex $hits 2] D [lindex $hits 3] E [lindex $hits 4]] Y]
}

# PATCH FLOPS
# Each new flop takes the clock net of the nearest scheduler flop, so it joins an existing leaf, and is spliced into
# that flop's chain ahead of it.
set anchor [lindex [find_insts "u_scheduler/capture_pending\\\[0\\\]*"] 0]
set clock_net [[$anchor findITerm CLK] getNet]
set enable_net [[$anchor findITerm SE] getNet]
foreach name {hit_flop0 hit_flop1} {
    set scan_in_net [[$anchor findITerm SI] getNet]
    set flop [odb::dbInst_create $block [dict get $master_of SDFHx1_ASAP7_75t_R] eco_trial/$name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $hit
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $scan_in_net
    set chain_net [odb::dbNet_create $block eco_trial/${name}_chain]
    [$flop findITerm QN] connect $chain_net
    [$anchor findITerm SI] disconnect
    [$anchor findITerm SI] connect $chain_net
    $flop setLocation $centre_x $centre_y
    $flop setPlacementStatus PLACED
    lappend added $flop
}
global_connect

# LEGALIZATION
# Every base cell is locked, so only the patch moves.
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# RESULT
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_location $name] && [dict get $base_location $name] ne [$inst getLocation]} {
        incr moved
    }
}
set spread 0.0
foreach inst $added {
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
    set spread [expr {max($spread, $distance)}]
}
set clock_after 0
foreach inst [$block getInsts] {
    if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
        incr clock_after
    }
}
# The floorplan keeps a 20 um square of low density round the scheduler's centre for the patch.
if {[llength $added] > 150} { fail "[llength $added] cells added, more than 150" }
if {$spread > 20.0} { fail [format "a patch cell lands %.1f um from the scheduler's centre" $spread] }
if {$moved > 0} { fail "$moved base cells moved" }
if {$clock_after != $clock_cells} { fail "clock tree cells changed from $clock_cells to $clock_after" }

# The SDC is read again with the tree's arrivals, so that port budgets count from their mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc constraints/rtu_slice.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hit_slack [get_property [get_pins eco_trial/hit_flop0/D] slack_max]
if {![string is double -strict $hit_slack] || $hit_slack < 0} {
    fail "the window compare has $hit_slack ps at SS"
}
puts [format "CHECK ECO trial: %d cells added (%d flops), %d base cells moved, %d clock cells before and after, farthest %.1f um from the scheduler's centre, window compare slack %.1f ps, WNS %.1f ps" \
    [llength $added] 2 $moved $clock_after $spread $hit_slack [expr {1e12 * [sta::worst_slack_cmd max]}]]
report_checks -to [get_pins eco_trial/hit_flop0/D] -path_delay max -fields {slew cap fanout} -digits 1
write_db $::env(OUT)
exit [expr {$failures > 0}]
