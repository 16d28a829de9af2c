set build build/shama_rtu
read_db $build/macros.odb

suppress_message PPL 70
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]

# ORDER
# Every port is on the south edge, bit 0 first in each bus: reset, test ports and the ingress link centred on the
# west half, the result port on the east half, and the two clocks at the middle, where the tree's root is. The
# clock ports' BUFx2 driver cannot drive a long feed to a root at the strip's centre.
set west_groups {
    rst_n gather_rst_n test_mode scan_en scan_in scan_out
    ing_valid ing_kind ing_dest ing_type ing_data ing_credit ing_active ing_error
}
set middle_groups {
    clk scan_clk
}
set east_groups {
    res_valid res_ready res_dest res_data
}
set found {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp {^([a-z_]+)(\[([0-9]+)\])?$} $name -> group -> index]} {
        error "port $name has an unexpected name"
    }
    if {$index eq ""} { set index 0 }
    dict lappend found $group [list $index $name]
}

# PLACEMENT
# Pins stand six M5 tracks apart.
set track 0.048
set pitch [expr {6 * $track}]
foreach {groups centre} [list $west_groups [expr {$width / 4}] $middle_groups [expr {$width / 2}] \
    $east_groups [expr {3 * $width / 4}]] {
    set ports {}
    foreach group $groups {
        if {![dict exists $found $group]} {
            error "port $group is missing"
        }
        foreach bit [lsort -integer -index 0 [dict get $found $group]] {
            lappend ports [lindex $bit 1]
        }
        dict unset found $group
    }
    set span [expr {([llength $ports] - 1) * $pitch}]
    set x [expr {0.012 + round(($centre - $span / 2 - 0.012) / $track) * $track}]
    foreach port $ports {
        place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.288} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
if {[dict size $found]} {
    error "ports [dict keys $found] are in no group"
}

write_db $build/pins.odb
