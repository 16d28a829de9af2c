# SLOT TABLE SEED
# The distributor's slot table holds 128 slots of eleven flops, a clock gate and the one-hot select flop of the next
# packet. Placed freely, its slots interleave along the strip, and the lookup trees, the clock gates' leaves and the
# broadcast write nets then all cross one line: at x = 400 um, 1,835 nets crossed the strip against about 1,290
# horizontal tracks, and global routing overflowed there (record top_route.rst). Before global placement the
# table's cells are fixed in slot order in the west end of the strip, which holds few cells, four slots to a 5 um
# column, so that a line between columns crosses only the trees' partial results and the broadcast nets. They are
# released after global placement, and legalization moves them only to free sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set seed_x0 40.0
set seed_pitch 5.0
set seed_band 8.4
set seed_cells {}
# Cells of each slot by name: the select flop, open, closed, the clock gate and the nine tag flops. Synthesis keeps
# the register names, escaped brackets included.
set slot_cells {}
foreach name $seed_names {
    if {[regexp {^u_distributor\.next_select\\\[(\d+)\\\]} $name -> slot] ||
        [regexp {^u_distributor\.g_slot\\\[(\d+)\\\]\.(open|closed|tag|u_gate\.u_icg)} $name -> slot]} {
        dict lappend slot_cells $slot $name
    }
}
for {set slot 0} {$slot < 128} {incr slot} {
    set cells [expr {[dict exists $slot_cells $slot] ? [lsort [dict get $slot_cells $slot]] : {}}]
    if {[llength $cells] != 13} {
        error "slot table seed: slot $slot has [llength $cells] cells, not 13"
    }
    set x0 [expr {$seed_x0 + ($slot / 4) * $seed_pitch}]
    set y0 [expr {[ord::dbu_to_microns [$core yMin]] + 1.0 + ($slot % 4) * $seed_band}]
    set k 0
    foreach name $cells {
        set inst [$block findInst $name]
        set x [expr {round(($x0 + ($k % 4) * 1.134) * $dbu / $site_width) * $site_width}]
        set y [expr {[$core yMin] + round((($y0 + ($k / 4) * 0.54) * $dbu - [$core yMin]) / $row_height) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend seed_cells $inst
        incr k
    }
}
puts "slot table seed: [llength $seed_cells] cells fixed in slot order from x = $seed_x0 um"
