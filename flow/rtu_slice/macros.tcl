set build build/rtu_slice
read_db $build/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centre [expr {($core_left + $core_right) / 2}]

# SRAMS
# Partial-sum banks fill the west (lanes 0-15) and east (lanes 16-31) columns from bank 0 in the south, flush with the
# north edge. The pins are on the master's left edge, so the west column is mirrored to face the centre channel.
# Stacked SRAMs stand one row apart, because an SRAM's lowest read pin (rd_out[0]) breaks the M4 spacing rule
# against the M4 obstruction of an SRAM that abuts it from below.
set stack_gap 0.27
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
foreach sram $srams {
    set name [get_full_name $sram]
    set master [[$block findInst $name] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[regexp {u_bank([0-3])_lo/} $name -> bank]} {
        set x $core_left
        set y [expr {$core_top - $height - (3 - $bank) * ($height + $stack_gap)}]
        set orientation MY
    } elseif {[regexp {u_bank([0-3])_hi/} $name -> bank]} {
        set x [expr {$core_right - $width}]
        set y [expr {$core_top - $height - (3 - $bank) * ($height + $stack_gap)}]
        set orientation R0
    } elseif {[regexp {u_weights/} $name]} {
        set x [expr {$centre - $width / 2}]
        set y [expr {$core_top - $height}]
        set orientation R0
    } else {
        error "SRAM $name belongs to no bank and is not the weight SRAM"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "%-36s %6.2f %6.2f %s" $name $x $y $orientation]
}
if {[llength $srams] != 9} {
    error "expected 9 SRAMs, found [llength $srams]"
}

# KEEP-OUTS
# A strip of half density along every pin edge leaves room for the read muxes and the SRAM inputs' hold buffers.
set strip 6.0
foreach sram $srams {
    set inst [$block findInst [get_full_name $sram]]
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -region [list $right $bottom [expr {$right + $strip}] $top] -max_density 50
    } else {
        create_blockage -region [list [expr {$left - $strip}] $bottom $left $top] -max_density 50
    }
}

# The bank scheduler sits in the middle of the channel, and the patch of the ECO needs free sites beside it.
set middle [expr {$core_top - 2 * 46.8}]
create_blockage -region [list [expr {$centre - 10}] [expr {$middle - 10}] [expr {$centre + 10}] [expr {$middle + 10}]] \
    -max_density 40

# TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 \
    -halo_width_y 0.54

write_db $build/macros.odb
