# Holding the top's wide wires against a detailed route (scripts/hold_wide_wires.py), and the flow's own check of
# their clearance (scripts/check_wide_clearance.py), for the stages that route with the trunk in place.
#
# The detailed router reads a routed net's wires at the layer's default width, whatever rule they were routed
# under, so it saw the 0.544 um M6 trunk as a 0.032 um wire and routed signals into it: the trial of 2026-12-26
# had 216 shorts and 89 spacing faults on M6 along clock_trunk_* in sign-off's routing check, and none in the
# router's own report. A held database gives every wide segment a patch of its own box, which the router reads at
# full size; the patches are taken out again before the database is written, so nothing downstream sees them.

# Runs the hold script in MODE (hold or release) on database IN and writes OUT, then checks that no net's shapes
# changed. On release, HELD names the held database whose shapes file the released nets are compared with, so
# the check spans the route in between. Each step's output goes to LOG; a failure of either stops the stage.
proc wide_wires {mode in out log {held ""}} {
    set ::env(MODE) $mode
    set ::env(ODB) $in
    set ::env(OUT_ODB) $out
    if {$mode eq "hold"} {
        close [open $log w]
    }
    if {$held ne ""} {
        set ::env(BEFORE_SHAPES) $held.shapes.json
    } else {
        unset -nocomplain ::env(BEFORE_SHAPES)
    }
    if {[catch {exec openroad -python -exit scripts/hold_wide_wires.py >>& $log} message]} {
        error "hold wide wires ($mode of $in) failed: [lindex [split [string trim $message] \n] end]"
    }
    if {[catch {exec $::env(PYTHON_EXE) scripts/compare_shapes.py $out.shapes.json >>& $log} message]} {
        error "the shapes of the wide nets changed in the $mode of $in (log $log)"
    }
    set channel [open $log]
    set lines [lsearch -all -inline -regexp [split [read $channel] "\n"] {^(hold wide wires|CHECK compare shapes)}]
    close $channel
    puts [join [lrange $lines end-1 end] "\n"]
}

# Checks database ODB for shapes that touch or crowd its wide segments, and writes REPORT. Returns 1 when the check
# passes and 0 when it finds a short or a spacing fault; a check that cannot run stops the stage.
proc wide_clearance {odb report log} {
    set ::env(ODB) $odb
    set ::env(REPORT) $report
    set status [catch {exec openroad -python -exit scripts/check_wide_clearance.py >& $log} message]
    set channel [open $log]
    set verdict [lsearch -inline -regexp [split [read $channel] "\n"] {^(CHECK|FAIL) wide clearance}]
    close $channel
    unset ::env(REPORT)
    if {$verdict eq ""} {
        error "the wide clearance check of $odb gave no verdict (log $log): $message"
    }
    puts $verdict
    return [expr {!$status && [string match "CHECK *" $verdict]}]
}

# Ends a stage that routed on the held database HELD_INPUT: writes the session's database held, releases it, checks
# the wide wires' clearance into REPORTS/STAGE_clearance.rpt, and writes BUILD/STAGE.odb. With GATE set, a database
# that fails the check is kept as STAGE_shorts.odb for a look and the stage stops; without it the database is
# written all the same, for the next stage to route the named nets again, and 0 is returned.
proc release_held_stage {build reports stage held_input {gate 1}} {
    write_db $build/${stage}_held.odb
    wide_wires release $build/${stage}_held.odb $build/${stage}_released.odb $build/logs/${stage}_hold.log $held_input
    set clear [wide_clearance $build/${stage}_released.odb $reports/${stage}_clearance.rpt \
        $build/logs/${stage}_clearance.log]
    if {!$clear && $gate} {
        file rename -force $build/${stage}_released.odb $build/${stage}_shorts.odb
        error "signal wires touch or crowd the wide wires after the $stage stage\
            (report $reports/${stage}_clearance.rpt)"
    }
    file delete $held_input $build/${stage}_held.odb $held_input.shapes.json $build/${stage}_released.odb.shapes.json
    file rename -force $build/${stage}_released.odb $build/$stage.odb
    return $clear
}

# The nets other than the wide ones that a clearance report names, by name.
proc clearance_nets {report} {
    if {![file exists $report]} {
        error "no clearance report $report"
    }
    set channel [open $report]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {![regexp {^(CHECK|FAIL) wide clearance} [lindex $lines end]]} {
        error "the clearance report $report has no verdict"
    }
    set nets {}
    foreach line [lrange $lines 0 end-1] {
        if {![regexp {^(short|spacing) \S+: (\S+) and (\S+) at } $line -> kind wide other]} {
            error "unreadable line in $report: $line"
        }
        dict set nets $other 1
    }
    return [dict keys $nets]
}
