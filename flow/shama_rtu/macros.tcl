set build build/shama_rtu
read_db $build/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set strip 34.56
set channel 10.80

# SLICES
# u_slice0 to u_slice3 form the south row from west to east, u_slice4 to u_slice7 the north row, all R0 so that every
# slice's ports face south: the south row's the strip, the north row's the middle channel. Each repeater group and
# cluster chain then pairs two neighbours of one row. Pairs stacked in columns were tried and placed 67 ps worse,
# on the reducer's first adder stage.
set slices [get_cells -filter "ref_name == rtu_slice"]
if {[llength $slices] != 8} {
    error "expected 8 slices, found [llength $slices]"
}
set master [[ord::get_db] findMaster rtu_slice]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set row_width [expr {4 * $width + 3 * $channel}]
set west [expr {$core_left + ($core_right - $core_left - $row_width) / 2}]

# A slice's origin lies on a 0.432 um grid, common to the sites (0.054 um) and the M5 tracks (0.048 um), so that
# its M5 pins stay on the top's tracks. The channels may differ by one step of that grid.
set step 0.432
foreach slice $slices {
    set name [get_full_name $slice]
    if {![regexp {^u_slice([0-7])$} $name -> index]} {
        error "slice $name has an unexpected name"
    }
    set x [expr {round(($west + ($index % 4) * ($width + $channel)) / $step) * $step}]
    set y [expr {$core_bottom + $strip + ($index / 4) * ($height + $channel)}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 \
    -halo_width_y 0.54

write_db $build/macros.odb
