# Usage: LEVEL=rtu_slice ODB=... NETLIST=... CHAINS=... [BLOCK_CHAINS="MASTER=TABLE ..."]
#        openroad -exit -no_init scripts/write_netlist.tcl
source scripts/fail.tcl

set ::env(CORNERS) typical
source flow/libraries.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set scan_in scan_in
set scan_out scan_out

# NETLIST
# Taps, fillers and decaps have no signal pin and no Liberty model, so they are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# PORTS
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regexp {^(.*)\[[0-9]+\]$} $name -> name
    dict incr widths $name
    dict set directions $name [string tolower [$bterm getIoType]]
}
set table [open $::env(CHAINS) w]
foreach name [lsort [dict keys $widths]] {
    puts $table "port $name [dict get $directions $name] [dict get $widths $name]"
}

# HARDENED BLOCKS
# A block's own chains are taken from the table of its own run, by output pin.
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)]} {
    foreach entry $::env(BLOCK_CHAINS) {
        lassign [split $entry =] master file
        set stream [open $file]
        while {[gets $stream line] >= 0} {
            if {[lindex $line 0] eq "chain"} {
                lassign $line - - start end flops inversions
                dict set block_chains $master $end [list $start $flops $inversions]
            }
        }
        close $stream
    }
}

# CELL KINDS
proc cell_kind {master} {
    global kinds
    set name [$master getName]
    if {![info exists kinds($name)]} {
        set kinds($name) other
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell ne ""} {
            if {[$cell is_buffer]} {
                set kinds($name) buffer
            } elseif {[$cell is_inverter]} {
                set kinds($name) inverter
            } else {
                foreach arc_set [$cell timing_arc_sets] {
                    if {[$arc_set role] eq "Latch D to Q"} {
                        set kinds($name) latch
                    }
                }
            }
        }
    }
    return $kinds($name)
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# CHAIN TRACE
# Each chain is walked back from its scan_out port along the single driver of every net, so a break or a crossed
# chain shows as the wrong start. A QN output or an inverter on the way turns the polarity, and a lockup latch passes
# its data in the same cycle.
set chain_count [expr {[dict exists $widths $scan_out] ? [dict get $widths $scan_out] : 0}]
if {$chain_count == 0} {
    fail "$scan_out has no bits"
}
array set owner {}
set shared {}
for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm "$scan_out\[$k\]"] getNet]
    set flops 0
    set inversions 0
    set buffers 0
    set start -
    array unset seen
    while 1 {
        if {$net eq "NULL"} {
            fail "chain $k: an unconnected pin ends the path from $scan_out\[$k\] after $flops flops"
            break
        }
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set start [$bterm getName]
            }
        }
        if {$start ne "-"} break
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            fail "chain $k: net [$net getName] has no driver, $flops flops from $scan_out\[$k\]"
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set pin [[$driver getMTerm] getName]

        if {[$master isBlock]} {
            if {![dict exists $block_chains [$master getName] $pin]} {
                fail "chain $k: [$inst getName] ([$master getName]) pin $pin is in no chain table"
                break
            }
            lassign [dict get $block_chains [$master getName] $pin] input count turns
            if {$input eq "-"} {
                fail "chain $k: [$inst getName] pin $pin has no traced path in its own run"
                break
            }
            incr flops $count
            incr inversions $turns
            set net [[$inst findITerm $input] getNet]
            continue
        }

        set scan_data [$inst findITerm SI]
        if {$scan_data ne "NULL"} {
            if {[info exists seen($inst)]} {
                fail "chain $k: [$inst getName] is met twice, so the chain is a loop"
                break
            }
            set seen($inst) 1
            if {[info exists owner($inst)]} {
                dict incr shared "$owner($inst) $k"
            } else {
                set owner($inst) $k
            }
            incr flops
            if {$pin eq "QN"} {
                incr inversions
            }
            set net [$scan_data getNet]
            continue
        }

        set kind [cell_kind $master]
        set inputs [signal_inputs $inst]
        if {$kind in {buffer inverter} && [llength $inputs] == 1} {
            if {$kind eq "inverter"} {
                incr inversions
            }
            incr buffers
            set net [[lindex $inputs 0] getNet]
        } elseif {$kind eq "latch"} {
            set net [[$inst findITerm D] getNet]
        } else {
            fail "chain $k: the path from $scan_out\[$k\] ends at [$inst getName] ([$master getName]) pin $pin\
                after $flops flops"
            break
        }
    }
    if {$start ne "-" && $start ne "$scan_in\[$k\]"} {
        fail "chain $k: $scan_out\[$k\] traces back to $start through $flops flops"
    }
    puts $table "chain $k $start $scan_out\[$k\] $flops $inversions"
    puts "chain $k: $flops flops, $buffers buffers and inverters, $inversions inversions, from $start to\
        $scan_out\[$k\]"
}
close $table

dict for {pair count} $shared {
    fail "chains [lindex $pair 0] and [lindex $pair 1] share $count flops"
}

# FLOPS OFF THE CHAINS
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
        if {![info exists owner($inst)]} {
            lappend missing [$inst getName]
        }
    }
}
if {[llength $missing] > 0} {
    fail "[llength $missing] of $scan_flops scan flops are on no chain, such as [lindex $missing 0]"
}
puts "traced [array size owner] of $scan_flops scan flops on $chain_count chains"

if {$failures > 0} {
    puts "TRACE FAIL $failures"
} else {
    puts "TRACE PASS"
}
