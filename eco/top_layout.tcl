# The top's ECO revision: the base top's final layout, read again on the ECO slice's abstract. The top's netlist,
# placement, clock tree and wiring are the base's; each slice instance now names the ECO slice's abstract, whose
# outline and pins must be the base slice's, since the DEF places and wires to them.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
file mkdir $out

# BASE
# The base top's database, read on its own, gives the counts to compare and the base slice's abstract.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE)/6_final.odb
set base_block [[$base_db getChip] getBlock]
set base_counts [list [llength [$base_block getInsts]] [llength [$base_block getNets]] [llength [$base_block getBTerms]]]

# $(shapes MASTER): each pin's name with its boxes, and the outline, as sorted text
proc shapes {master} {
    set rows [list "outline [$master getWidth] [$master getHeight]"]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend rows "[$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    return [lsort $rows]
}

# ECO
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

set base_shapes [shapes [$base_db findMaster rtu_slice]]
set eco_shapes [shapes [[ord::get_db] findMaster rtu_slice]]
set differ 0
foreach row $base_shapes {
    if {[lsearch -exact -sorted $eco_shapes $row] < 0} {
        if {[incr differ] <= 5} { puts "FAIL ECO top: the ECO slice's abstract lacks the base's '$row'" }
    }
}
foreach row $eco_shapes {
    if {[lsearch -exact -sorted $base_shapes $row] < 0} {
        if {[incr differ] <= 10} { puts "FAIL ECO top: the ECO slice's abstract adds '$row'" }
    }
}
puts "ECO top: [llength $base_shapes] outline and pin rows of the base slice's abstract, $differ differ"
if {$differ > 0} { exit 1 }

read_def $::env(BASE)/6_final.def
set block [ord::get_db_block]
# A DEF has no core area, and the rows alone give a smaller one, since no row lies over a slice.
$block setCoreArea [$base_block getCoreArea]
set counts [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
puts "ECO top: [lindex $counts 0] instances, [lindex $counts 1] nets, [lindex $counts 2] ports (base [join $base_counts {, }])"
set core [$block getCoreArea]
set base_core [$base_block getCoreArea]
puts "ECO top: core [$core xMin] [$core yMin] [$core xMax] [$core yMax], base [$base_core xMin] [$base_core yMin] [$base_core xMax] [$base_core yMax]"
if {$counts ne $base_counts} {
    puts "FAIL ECO top: the layout read from the DEF differs from the base's database in its counts"
    exit 1
}

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
