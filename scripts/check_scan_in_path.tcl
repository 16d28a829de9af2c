source scripts/fail.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc passes_data {master} {
    return [regexp {^(BUFx|HB[0-9]x|DLLx)} $master]
}

proc inverts {master} {
    return [string match INVx* $master]
}

# The loads of a net, followed through buffers, delay cells, inverters and lockup latches.
proc loads_of {net} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [master_of $iterm]
            if {[passes_data $master] || [inverts $master]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# The port that drives a net, traced back through buffers and inverters, and the inversions on the way.
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set master [master_of $driver]
        if {[inverts $master]} {
            incr inversions
        } elseif {![regexp {^(BUFx|HB[0-9]x)} $master]} {
            return [list "[[$driver getInst] getName] ($master)" $inversions]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list "" $inversions]
}

# BAD INPUT
# MUTATE=select ties the select of the first scan flop behind scan_in[0] to that flop's own data net.
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    set bterm
}]]
if {![llength $ports]} {
    fail "no scan_in port in $::env(ODB)"
}
if {[info exists ::env(MUTATE)] && $::env(MUTATE) eq "select"} {
    foreach iterm [loads_of [[lindex $ports 0] getNet]] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop [$iterm getInst]
            set select [$flop findITerm SE]
            set data [[$flop findITerm D] getNet]
            $select disconnect
            $select connect $data
            puts "mutated: SE of [$flop getName] on [$data getName]"
            break
        }
    }
}

# PATHS FROM THE SCAN INPUTS
set flops 0
foreach bterm $ports {
    set name [$bterm getName]
    set reached 0
    foreach load [loads_of [$bterm getNet]] {
        if {[string match *dbBTerm $load]} {
            fail "$name reaches the output port [$load getName]"
            continue
        }
        set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set master [master_of $load]
        if {![string match SDFH* $master] || [[$load getMTerm] getName] ne "SI"} {
            fail "$name reaches $pin ($master), which is not a scan flop's SI"
            continue
        }
        lassign [source_of [[[$load getInst] findITerm SE] getNet]] source inversions
        if {$source ne "scan_en" || $inversions % 2} {
            fail "$name reaches $pin, whose SE comes from '$source' with $inversions inversions, not from scan_en"
            continue
        }
        incr reached
    }
    if {!$reached} {
        fail "$name reaches no scan flop"
    }
    incr flops $reached
}

if {$failures} {
    puts "CHECK scan_in paths: $failures failures"
    exit 1
}
puts "CHECK scan_in paths: [llength $ports] ports reach only SI pins of $flops scan flops selected by scan_en"
