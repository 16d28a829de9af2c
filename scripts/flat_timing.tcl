# Usage: MODE=func|shift CORNER=slow|fast TOP_NETLIST=... TOP_SPEF=... SLICE_NETLIST=... SLICE_SPEF=... OUT=DIR
#        [DEVELOPMENT=1] [SDC=FILE] sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set development [expr {[info exists ::env(DEVELOPMENT)] && $::env(DEVELOPMENT) eq "1"}]
file mkdir $out

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# A step's messages are caught, so that a warning fails the run like an error. Only the warnings listed for the
# step are let through.
proc checked {step allowed body} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        fail "$step: $message"
    }
    set refused 0
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error):? ?([0-9]*)} $line -> kind id] && $id ni $allowed} {
            if {[incr refused] <= 5} {
                fail "$step: $line"
            }
        }
    }
    if {$refused > 5} {
        fail "$step: [expr {$refused - 5}] more warnings"
    }
    return $text
}

proc stop_if_failed {} {
    global failures out mode corner
    if {$failures > 0} {
        puts "FLAT TIMING FAIL $mode $corner: $failures failures before timing"
        set stream [open $out/verdict w]
        puts $stream "FAIL $mode $corner: $failures failures before timing"
        close $stream
        exit 1
    }
}

# INPUTS
# The top's parasitics may be left out only in a development run, which can never pass.
if {$development} {
    puts "############################################################################"
    puts "DEVELOPMENT RUN: the top's netlist is a placed one and the top has no SPEF."
    puts "Top nets are timed without wires, so this run is PARTIAL at best."
    puts "############################################################################"
}
set top_netlist $::env(TOP_NETLIST)
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set inputs [list "top netlist" $top_netlist "slice netlist" $slice_netlist "slice SPEF" $slice_spef]
if {!$development || $top_spef ne ""} {
    lappend inputs "top SPEF" $top_spef
}
foreach {what path} $inputs {
    if {![file isfile $path]} {
        fail "no $what '$path'"
    }
}
stop_if_failed

# LIBERTY
# The kit's SIMPLE libraries carry timing groups on output pins that OpenSTA skips with warning 1212 at every
# corner, so that warning alone is let through. The SRAM has a typical view only, which every corner reads.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $kit/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend libraries $kit/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
lappend libraries $kit/fakeram7_64x256.lib
foreach library $libraries {
    if {![file isfile $library]} {
        fail "no Liberty file $library"
    }
}
stop_if_failed
foreach library $libraries {
    checked "read_liberty [file tail $library]" {1212} {read_liberty $library}
}
stop_if_failed

# NETLISTS
# Fillers, taps and decaps have no Liberty view and connect nothing, so the netlists are read without them. The
# slice's netlist defines rtu_slice, and no Liberty view of the slice is read, so every u_slice instance links to
# the slice's own gates. Black boxes are refused.
proc without_physical_cells {source target} {
    set input [open $source]
    set output [open $target w]
    set dropped 0
    while {[gets $input line] >= 0} {
        if {[string match { [FTD][IAE]*();} $line] &&
            [regexp {^ (FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx[0-9]+b?)_ASAP7_75t_(L|R|SL) \S+ \(\);$} $line]} {
            incr dropped
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    puts "[file tail $source]: $dropped fillers, taps and decaps left out"
}
without_physical_cells $slice_netlist $out/rtu_slice.v
without_physical_cells $top_netlist $out/shama_rtu.v
checked "read_verilog slice" {} {read_verilog $out/rtu_slice.v}
checked "read_verilog top" {} {read_verilog $out/shama_rtu.v}
set linked 0
checked "link_design" {} {set linked [link_design -no_black_boxes shama_rtu]}
if {!$linked} {
    fail "shama_rtu did not link"
}
stop_if_failed

set slices [get_cells -quiet -filter "ref_name == rtu_slice" *]
if {[llength $slices] != 8} {
    fail "[llength $slices] rtu_slice instances in the top, not 8"
}
set slice_names {}
foreach slice $slices {
    set name [get_full_name $slice]
    if {![regexp {^u_slice[0-7]$} $name]} {
        fail "rtu_slice instance $name is not one of u_slice0 to u_slice7"
    }
    if {![get_property $slice is_hierarchical]} {
        fail "$name is a leaf cell, not the slice's netlist"
    }
    lappend slice_names $name
}
set slice_names [lsort $slice_names]
stop_if_failed
set top_cells [get_cells -filter "ref_name != rtu_slice" *]
set cell_count [llength $top_cells]
foreach name $slice_names {
    set members($name) [get_cells $name/*]
    incr cell_count [llength $members($name)]
}
puts "linked shama_rtu: [llength $top_cells] top cells, [llength $slice_names] slices, $cell_count cells in all"

# PARASITICS
# Every slice instance reads the slice's own SPEF under its instance path. The top's SPEF must come first: read
# after a slice's, it replaces the slice's part of every net that crosses the slice's edge, which then reads as
# only partly annotated.
if {$top_spef ne ""} {
    checked "read_spef top" {} {read_spef $top_spef}
}
stop_if_failed
foreach name $slice_names {
    checked "read_spef $name" {} {read_spef -path $name $slice_spef}
}
stop_if_failed

# Every loaded driver must be annotated. The tree's dummy loads drive no net and are passed over. In a development
# run only the slices' nets are held to it. A driver that is partly annotated is listed with its loads, indented
# one step further.
set annotation [checked "report_parasitic_annotation" {} {report_parasitic_annotation -report_unannotated}]
set section ""
set missing [dict create slice 0 top 0 partial 0]
foreach line [split $annotation \n] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line -> partial]} {
        set section [expr {$partial ne "" ? "partial" : "whole"}]
        continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        if {[get_ports -quiet $name] eq ""} {
            fail "unannotated driver $name is neither a pin nor a port"
            continue
        }
    } elseif {[$pin net] in {NULL ""}} {
        continue
    }
    set kind [expr {$section eq "partial" ? "partial" : ([string match u_slice* $name] ? "slice" : "top")}]
    if {[dict incr missing $kind] <= 3 && !($development && $kind ne "slice")} {
        puts "unannotated ($kind): $name"
    }
}
puts "unannotated drivers: [dict get $missing slice] in the slices, [dict get $missing top] at the top,\
    [dict get $missing partial] partly"
if {[dict get $missing slice] > 0} {
    fail "[dict get $missing slice] drivers inside the slices have no parasitics"
}
if {!$development && ([dict get $missing top] > 0 || [dict get $missing partial] > 0)} {
    fail "[dict get $missing top] drivers at the top have no parasitics and [dict get $missing partial] only some"
}
stop_if_failed

# CONSTRAINTS
# The mode's sign-off SDC of the top, with propagated clocks. The top's SDCs hold no SRAM, so the slice's 10%
# derate on the typical-only SRAM view is added here. The SPEFs are not read again after the SDC: this OpenSTA
# times a port load set after the parasitics correctly, and a second read of the top's SPEF would drop the slices'
# part of the nets that cross their edges.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/shama_rtu_$mode.sdc"}]
set sdc_text [checked "read_sdc" {1551} {read_sdc $sdc}]

# The func SDC cuts the paths that end at a slice's scan_in pins, where the slice's view keeps a setup arc. Flat,
# those pins are hierarchical and no endpoint (warning 1551), and the same paths run on to the SI pins inside the
# slice, so their setup is cut through the pins instead. Their hold stays timed, or the first SI pin of each slice
# chain would be left unconstrained. Warning 1551 on any other object still fails.
set slice_scan_inputs 0
foreach line [split $sdc_text \n] {
    if {![regexp {^Warning:? ?1551} $line]} continue
    if {[regexp {'u_slice[0-7]/scan_in\[[0-9]+\]' is not a valid endpoint} $line]} {
        incr slice_scan_inputs
    } else {
        fail "read_sdc: $line"
    }
}
if {$slice_scan_inputs} {
    checked "slice scan inputs" {} {set_false_path -setup -through [get_pins {u_slice*/scan_in[*]}]}
    puts "read_sdc: setup of $slice_scan_inputs slice scan_in endpoints cut through the hierarchical pins instead"
}
checked "SRAM derate" {} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
}
stop_if_failed

# SHIFT MODE CLOCK GATES
# OpenSTA passes no clock through an ICG whose SE is held at 1, so in shift every register behind a clock gate
# would be left untimed. The case analysis of test_mode and scan_en is moved from the ports and the slices' pins to
# their loads, found through buffers, inverters and the slices' ports, and the gates' SE pins are held at 0 instead. With ENA free
# the clock then takes the same arcs, and the ENA checks, which SE at 1 turns off in the cell's own conditions,
# are turned off. A gate whose ENA is also held leaves its registers unclocked, which check_setup reports.
proc hold_loads {net value} {
    global held gates
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_hierarchical]} {
            hold_loads [get_nets [get_full_name $pin]] $value
            continue
        }
        set instance [$pin instance]
        set cell [$instance liberty_cell]
        set port [get_property $pin lib_pin_name]
        if {[string match ICG* [$cell name]] && $port eq "SE"} {
            set_case_analysis 0 $pin
            dict set gates [get_full_name $instance] $instance
        } elseif {[$cell is_buffer] || [$cell is_inverter]} {
            set next [expr {[$cell is_inverter] ? 1 - $value : $value}]
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                hold_loads [get_nets -of_objects $output] $next
            }
        } else {
            set_case_analysis $value $pin
            incr held
        }
    }
}

set idle_inputs [dict get {func {scan_clk} shift {clk}} $mode]
if {$mode eq "shift"} {
    set held 0
    set gates {}
    checked "shift case analysis" {} {
        unset_case_analysis [get_ports {test_mode scan_en}]
        unset_case_analysis [get_pins {u_slice*/test_mode}]
        foreach port {test_mode scan_en} {
            hold_loads [get_nets $port] 1
        }
        dict for {name gate} $gates {
            set_disable_timing -from CLK -to ENA $gate
        }
    }
    puts "shift: test_mode and scan_en held at $held loads, SE held at 0 on [dict size $gates] clock gates"
    lappend idle_inputs test_mode scan_en
}
stop_if_failed

# check_setup must be clean. The root mux passes only the mode's own clock, because test_mode is held, so the
# other clock's port reaches no register and needs no input delay, and in shift test_mode and scan_en are held at
# their loads.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set undelayed [sta::redirect_string_end]
foreach line [split $undelayed \n] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $idle_inputs} {
        fail "check_setup: input $port has no set_input_delay"
    }
}
set setup_text [checked "check_setup" {} {
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}]
if {[string trim $setup_text] ne ""} {
    fail "check_setup is not clean"
}
stop_if_failed

# PATH CLASSES
# Paths that start and end in one slice, paths that start and end at the top or its ports, and the rest, which
# cross a slice's edge.
foreach name $slice_names {
    group_path -name inside_$name -from $members($name) -to $members($name)
}
group_path -name top_only -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]

proc path_class {group} {
    if {[string match inside_u_slice* $group]} {
        return inside
    } elseif {$group eq "top_only"} {
        return top
    }
    return crossing
}

# SLACK
# Setup is judged at the slow corner and hold at both.
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set names {max setup min hold}
set summary $out/summary.rpt
set paths $out/paths.rpt
set stream [open $summary w]
puts $stream "flat timing, mode $mode, corner $corner[expr {$development ? ", DEVELOPMENT (no top SPEF)" : ""}]"
puts $stream [format "%-6s %-9s %10s %12s %10s  %s" check class "WNS (ps)" "TNS (ps)" violators "worst endpoint"]
close $stream
file delete $paths

foreach delay $checks {
    set figures {}
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        set class [path_class $group]
        sta::redirect_string_begin
        report_checks -path_delay $delay -path_group [list $group] -format end -group_path_count 10000000 \
            -endpoint_path_count 1 -digits 2
        set ends [sta::redirect_string_end]
        foreach line [split $ends \n] {
            if {[string match Warning* $line]} {
                fail "report_checks $group: $line"
            }
            if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} continue
            if {![dict exists $figures $class]} {
                dict set figures $class [list 1e30 0.0 0 ""]
            }
            lassign [dict get $figures $class] worst total count worst_endpoint
            if {$slack < $worst} {
                set worst $slack
                set worst_endpoint $endpoint
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr count
            }
            dict set figures $class [list $worst $total $count $worst_endpoint]
        }
    }

    set stream [open $summary a]
    foreach class {inside crossing top} {
        if {![dict exists $figures $class]} {
            puts $stream [format "%-6s %-9s %10s %12s %10s  %s" [dict get $names $delay] $class - - 0 "no paths"]
            fail "[dict get $names $delay]: no $class paths were timed"
            continue
        }
        lassign [dict get $figures $class] worst total count worst_endpoint
        puts $stream [format "%-6s %-9s %10.2f %12.2f %10d  %s" [dict get $names $delay] $class $worst $total $count \
            $worst_endpoint]
        puts [format "%s %s %s: WNS %.2f ps, TNS %.2f ps, %d violators, worst at %s" $mode $corner \
            "[dict get $names $delay] $class" $worst $total $count $worst_endpoint]
        if {$worst < 0} {
            fail "[dict get $names $delay] $class misses by [format %.2f [expr {-$worst}]] ps at $worst_endpoint"
        }
    }
    close $stream

    # WORST PATHS
    set stream [open $paths a]
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        sta::redirect_string_begin
        report_checks -path_delay $delay -path_group [list $group] -group_path_count 3 -fields {slew cap fanout} \
            -digits 2
        set report [sta::redirect_string_end]
        if {[string trim $report] eq "" || [string match "No paths found*" [string trim $report]]} continue
        puts $stream "==== [dict get $names $delay], group $group ([path_class $group] paths)"
        puts $stream $report
    }
    close $stream
}

# VERDICT
if {$failures > 0} {
    set verdict FAIL
} elseif {$development} {
    set verdict PARTIAL
} else {
    set verdict PASS
}
set note [expr {$development ? " (development run without the top's SPEF)" : ""}]
set stream [open $out/verdict w]
puts $stream "$verdict $mode $corner$note"
close $stream
puts "FLAT TIMING $verdict $mode $corner$note"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
