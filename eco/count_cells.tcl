# Usage: BASE=base.odb ECO=eco.odb openroad -exit -no_init eco/count_cells.tcl
source scripts/fail.tcl

# Fillers are placed again after every route, so they are left out of both sides.
proc is_filler {inst} {
    return [string match "FILLER*" [[$inst getMaster] getName]]
}

# The cells on a clock net's driver side are the tree: buffers, inverters and clock gates. Each leaf net is listed
# with the flops that it clocks.
proc read_side {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set cells [dict create]
    set macros [dict create]
    set tree [dict create]
    set leaves [dict create]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} continue
        set name [$inst getName]
        set master [$inst getMaster]
        dict set cells $name [list [$inst getLocation] [$inst getOrient] [$master getName]]
        if {[$master isBlock]} {
            dict set macros $name [dict get $cells $name]
        }
        set clock [$inst findITerm CLK]
        if {[$master isSequential] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
            dict set flops $name [[$clock getNet] getName]
            dict lappend leaves [[$clock getNet] getName] $name
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                dict set tree $name [dict get $cells $name]
            }
        }
    }
    return [list $cells $macros $tree $leaves $flops]
}

lassign [read_side $::env(BASE)] base_cells base_macros base_tree base_leaves base_flops
lassign [read_side $::env(ECO)] eco_cells eco_macros eco_tree eco_leaves eco_flops

# CELLS
set added {}
set moved {}
set resized {}
set removed {}
dict for {name cell} $eco_cells {
    if {![dict exists $base_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base_cells $name] location orient master
    if {[list $location $orient] ne [lrange $cell 0 1]} {
        lappend moved $name
    } elseif {$master ne [lindex $cell 2]} {
        lappend resized $name
    }
}
dict for {name cell} $base_cells {
    if {![dict exists $eco_cells $name]} {
        lappend removed $name
    }
}
set changed [expr {[llength $added] + [llength $moved] + [llength $resized]}]
if {$changed > 150} {
    fail "$changed cells added, moved or resized, more than 150"
}

# MACROS
dict for {name macro} $base_macros {
    if {![dict exists $eco_macros $name] || [dict get $eco_macros $name] ne $macro} {
        fail "macro $name moved, resized or removed"
    }
}
foreach name [dict keys $eco_macros] {
    if {![dict exists $base_macros $name]} {
        fail "macro $name added"
    }
}

# CLOCK TREE
set tree_changes 0
dict for {name cell} $base_tree {
    if {![dict exists $eco_tree $name] || [dict get $eco_tree $name] ne $cell} {
        fail "clock tree cell $name moved, resized or removed"
        incr tree_changes
    }
}
foreach name [dict keys $eco_tree] {
    if {![dict exists $base_tree $name]} {
        fail "clock tree cell $name added"
        incr tree_changes
    }
}

# FLOPS
# A base flop keeps its leaf, and a new flop joins a leaf that the base already had.
set new_flops 0
dict for {name leaf} $eco_flops {
    if {[dict exists $base_flops $name]} {
        if {[dict get $base_flops $name] ne $leaf} {
            fail "flop $name moved from leaf [dict get $base_flops $name] to $leaf"
        }
    } else {
        incr new_flops
        if {![dict exists $base_leaves $leaf]} {
            fail "new flop $name is clocked by $leaf, which is no leaf of the base tree"
        }
    }
}

puts [format "CHECK ECO cells: %d added, %d moved, %d resized (%d of 150), %d removed; %d new flops; %d macros and %d clock tree cells, %d changed" \
    [llength $added] [llength $moved] [llength $resized] $changed [llength $removed] $new_flops \
    [dict size $eco_macros] [dict size $eco_tree] $tree_changes]
exit [expr {$failures > 0}]
