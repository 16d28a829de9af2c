# Usage: ODB=eco.odb OUT=broken.odb openroad -exit -no_init eco/break_eco.tcl
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# MORE CELLS
set inverter [$db findMaster INVx1_ASAP7_75t_R]
for {set number 0} {$number < 90} {incr number} {
    set inst [odb::dbInst_create $block $inverter broken/extra$number]
    $inst setLocation 0 0
    $inst setPlacementStatus PLACED
}

# A MOVED MACRO AND CLOCK TREE CELL
set macro ""
set buffer ""
foreach inst [$block getInsts] {
    if {$macro eq "" && [[$inst getMaster] isBlock]} {
        set macro $inst
    }
    if {$buffer eq "" && ![[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set buffer $inst
            }
        }
    }
}
foreach inst [list $macro $buffer] {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 1080}] $y
    $inst setPlacementStatus $status
    puts "moved [$inst getName]"
}
# A FLOP ON A NEW CLOCK NET
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] broken/flop]
$flop setLocation 0 0
$flop setPlacementStatus PLACED
[$flop findITerm CLK] connect [odb::dbNet_create $block broken/clock]

write_db $::env(OUT)
