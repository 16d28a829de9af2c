source scripts/fail.tcl
read_db $::env(ODB)

# HOLD BUFFERS BY ENDPOINT CLASS
# A hold buffer is one that repair_timing -hold named hold*. Each is followed through buffers to the pins that it
# finally feeds, and counted once under the class of the first of them: an SRAM input, a scan input (SI, the
# shift path), or a functional input.
set block [ord::get_db_block]
proc sinks {net seen} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[sinks $out $seen]
            }
        } else {
            lappend found [list $master [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

set counts [dict create sram 0 scan 0 functional 0 none 0]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set out [[$inst findITerm Y] getNet]
    set class none
    if {$out ne "NULL"} {
        foreach sink [sinks $out [dict create]] {
            lassign $sink master pin
            if {[string match fakeram* $master]} {
                set class sram
            } elseif {$pin eq "SI" && $class ne "sram"} {
                set class scan
            } elseif {$class eq "none"} {
                set class functional
            }
        }
    }
    dict incr counts $class
}
if {$total == 0} {
    fail "no hold buffer (hold*) in $::env(ODB)"
    exit 1
}
puts "HOLD BUFFERS $total: SRAM inputs [dict get $counts sram], scan inputs [dict get $counts scan],\
 functional inputs [dict get $counts functional], no sink [dict get $counts none]"
