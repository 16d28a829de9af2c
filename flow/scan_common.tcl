# SCAN SWAP
# scan_replace crashes on ASAP7, so every DFFHQN becomes the SDFH of the same drive and threshold by hand. SDFH
# has only QN, as DFFHQN, so the function is unchanged and the chains invert at every stage. Asynchronous flops
# (DFFASRHQN) have no scan twin: those named in keep_off stay off the chains, and any other stops the run.
proc swap_scan_flops {block keep_off} {
    set db [ord::get_db]
    set flops {}
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set name [$master getName]
        if {[string match ICG* $name]} continue
        if {[string match DFFASRHQN* $name]} {
            set listed 0
            foreach pattern $keep_off {
                if {[string match $pattern [$inst getName]]} {
                    set listed 1
                }
            }
            if {!$listed} {
                error "[$inst getName] is an asynchronous flop outside the synchronizers"
            }
            lappend kept [$inst getName]
            continue
        }
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
            error "flop [$inst getName] is a $name, which has no scan twin"
        }
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
    if {[llength $kept] > 0} {
        puts "kept off the chains: [join [lsort $kept] {, }]"
    }

    set scan_flops {}
    foreach flop $flops {
        lassign $flop inst twin
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus PLACED
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        lappend scan_flops $scan
    }
    puts "swapped [llength $scan_flops] flops"
    return $scan_flops
}

# FLOP LOCATIONS
# {x y flop clock_net} for every flop, west to east. The clock net is the one before the tree, one a clock gate.
proc locate_flops {scan_flops} {
    set located {}
    foreach flop $scan_flops {
        set box [$flop getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend located [list $x $y $flop [[[$flop findITerm CLK] getNet] getName]]
    }
    return [lsort -real -index 0 $located]
}

# BANDS
# Flops walked in bands of rows, alternately west and east, from south or from north.
proc by_bands {flops band {northward 1}} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int(floor([lindex $flop 1] / $band))}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$northward} {
        set keys [lreverse $keys]
    }
    set walk {}
    set eastward 1
    foreach row $keys {
        set sorted [lsort -real -index 0 [dict get $rows $row]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        lappend walk {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $walk
}

# PORT BUFFER
# Each scan port gets a buffer of its own beside its pin, the same as buffer_ports gives the functional ports.
proc port_buffer {block port load_name} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${load_name}_buffer]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 2000}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$bterm getNet]
    set net [odb::dbNet_create $block $load_name]
    [$buffer findITerm Y] connect $net
    return $net
}
