# Usage: LEVEL=rtu_slice ODB=... [PROPAGATED=1] [SPEF=...] [SDC=...] [EXTRA_SDC=...] openroad -exit -no_init scripts/check_stall.tcl
source scripts/fail.tcl

source flow/libraries.tcl
read_db $::env(ODB)
proc read_constraints {} {
    read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rtu_slice.sdc"}]
    if {[info exists ::env(EXTRA_SDC)]} {
        read_sdc $::env(EXTRA_SDC)
    }
    if {[info exists ::env(PROPAGATED)]} {
        set_propagated_clock [all_clocks]
    }
}

proc read_parasitics {} {
    global corners
    if {[info exists ::env(SPEF)]} {
        foreach corner $corners {
            read_spef -corner $corner $::env(SPEF)
        }
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}

# A database with its clock tree is timed with the tree's own arrivals. Port budgets count from the mean clock
# arrival, which needs those arrivals and the parasitics, so the SDC and then the parasitics are read again.
read_constraints
source $platform/setRC.tcl
read_parasitics
if {[info exists ::env(PROPAGATED)]} {
    read_constraints
    read_parasitics
}

# STALL SOURCES
# The ECO's window hit joins the bank-conflict term of the read arbitration and, through it, the input stall. The
# netlist keeps no name for those gates, so the stall's fanout is taken from the registers that it is computed from:
# the bank of the merge in the read data stage, which the next cycle's issue decision reads (data_merge,
# data_tag[1:0]), the write slot's bank (sum_merge, sum_tag[1:0]), the waiting runs (capture_pending,
# merge_ready), the capture flags (capture_free) and the FIFO pop. This cone holds every endpoint of the stall
# and a few more, so the check is stricter than the patch needs.
set margin 150.0
set scheduler u_scheduler
set sources {}
foreach {pattern name_pattern} [list $scheduler/data_merge* {} $scheduler/data_tag* {data_tag\[[01]\]} \
        $scheduler/sum_merge* {} $scheduler/sum_tag* {sum_tag\[[01]\]} $scheduler/capture_pending* {} \
        $scheduler/merge_ready* {} $scheduler/capture_free* {}] {
    set cells {}
    foreach cell [get_cells -quiet $pattern] {
        if {$name_pattern eq "" || [regexp $name_pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    if {[llength $cells] == 0} {
        fail "no register matches $pattern $name_pattern"
    }
    foreach cell $cells {
        lappend sources {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
}
set pop [get_pins -quiet -of_objects [get_nets -quiet head_pop] -filter "direction == output"]
if {[llength $pop] != 1} {
    fail "the FIFO pop head_pop has [llength $pop] drivers"
}

# ENDPOINTS
# An endpoint's figure is the slack of its worst path through the stall, which the patch lengthens. The SRAM controls
# are held to the reserve on their worst path of any kind.
set endpoints [dict create]
foreach pin [get_pins -quiet -hierarchical {*/ce_in */we_in */addr_in*}] {
    dict set endpoints [get_full_name $pin] [get_property $pin slack_max]
}
set sram_pins [dict size $endpoints]
if {$sram_pins != 9 * (1 + 1 + 6)} {
    fail "found $sram_pins SRAM control pins, expected [expr {9 * 8}]"
}
# Each search frees the path ends of the one before, so their figures are taken at once.
foreach search [list [list -from $sources] [list -through $pop]] {
    foreach path_end [find_timing_paths {*}$search -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set name [get_full_name [$path_end pin]]
        set slack [expr {1e12 * [$path_end slack]}]
        if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
            dict set endpoints $name $slack
        }
    }
}

# RESERVE
set short 0
set worst 1e9
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "/dev/null"}]
set out [open $report w]
foreach name [lsort [dict keys $endpoints]] {
    set slack [dict get $endpoints $name]
    if {![string is double -strict $slack] || $slack > 1e6} {
        fail "stall endpoint $name is not timed"
        continue
    }
    set worst [expr {min($worst, $slack)}]
    puts $out [format "%-64s %8.1f" $name $slack]
    if {$slack < $margin} {
        fail [format "stall endpoint %s has %.1f ps, below %.0f" $name $slack $margin]
        incr short
    }
}
close $out
puts [format "CHECK stall endpoints: %d (%d SRAM pins), worst %.1f ps, %d below %.0f ps" \
    [dict size $endpoints] $sram_pins $worst $short $margin]
exit [expr {$failures > 0}]
