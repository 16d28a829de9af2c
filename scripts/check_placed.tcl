# Usage: LEVEL=rtu_slice ODB=build/rtu_slice/place.odb [SDC=...] openroad -exit -no_init scripts/check_placed.tcl
set level $::env(LEVEL)
source scripts/fail.tcl

source flow/libraries.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so the warnings are read back from the log.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]
tee -variable sdc_log -quiet [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        fail "constraint matches nothing: $line"
    }
}
# check_setup lists unconstrained endpoints, inputs and outputs without a delay, unclocked registers and loops. At the
# top, the flow's SDC lets both clocks through the root mux on purpose, so registers with two clocks are expected there.
set setup_checks {-verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks}
if {$level ne "shama_rtu"} {
    lappend setup_checks -multiple_clock
}
tee -variable setup_log -quiet [list check_setup {*}$setup_checks]
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        fail "check_setup: $line"
    }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# MACROS
# Each macro lies inside the core, on the manufacturing grid, with its signal pins on the tracks of their layer (M4
# rows for an SRAM, M5 columns for a slice), and overlaps no other macro.
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set track_grid [$block findTrackGrid $layer]
        set pin [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set tracks [$track_grid getGridY]
            set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } else {
            set tracks [$track_grid getGridX]
            set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
            incr off_track
        }
    }
    if {$off_track} {
        fail "$off_track pins of $name are off the tracks"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr floating] <= 10} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$floating} {
    fail "$floating supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

puts "[llength $macros] macros, [llength [$block getInsts]] instances"
if {$failures} {
    puts "CHECK FAIL: $failures"
    exit 1
}
puts "CHECK PASS"
