# Clock tree paths of a slice view's clk pin, as {min {rise fall} max {rise fall}} in ps.
proc clock_tree_paths {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set start [lsearch -regexp $lines {^\s*pin\("clk"\)}]
    if {$start < 0} {
        error "$file has no clk pin"
    }
    set found {}
    set side ""
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
            dict set found $side {}
        } elseif {$side ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
            dict lappend found $side $value
            if {[llength [dict get $found $side]] == 2} {
                set side ""
            }
        } elseif {[regexp {^\s*pin\(} $line]} {
            break
        }
    }
    foreach side {min max} {
        if {![dict exists $found $side] || [llength [dict get $found $side]] != 2} {
            error "$file has no ${side}_clock_tree_path rise and fall on clk"
        }
    }
    return $found
}

# Whether the slice views were written from an ideal clock, so that they have no tree inside.
proc ideal_views {views} {
    return [expr {[lindex [dict get [clock_tree_paths $views/rtu_slice_SS.lib] min] 0] == 0.0}]
}

# Routing layers on which a master's abstract has obstructions, by name.
proc blocked_layers {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set layers {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
        }
    }
    if {![llength $layers]} {
        error "$master_name blocks no routing layer"
    }
    return [lsort -dictionary $layers]
}

# The latency that a slice shows at its boundary in a view, in ps: the middle of the mean hold constraint of its
# inputs and the mean fastest clock-to-output of its outputs, rise and fall alike. A top register clocked this long
# after the slice's clk pin meets hold with the same margin into the slice and out of it.
proc boundary_latency {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set holds {}
    set outputs {}
    set pin ""
    set kind ""
    set table ""
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set kind ""
        } elseif {[regexp {timing_type : (\w+);} $line -> kind]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $line -> table]} {
        } elseif {$pin ne "clk" && [regexp {values\("([-0-9.]+)} $line -> value]} {
            if {$kind eq "hold_rising" && [string match *constraint $table]} {
                lappend holds $value
            } elseif {$kind eq "rising_edge" && [string match cell_* $table]} {
                lappend outputs $value
            }
            set table ""
        }
    }
    if {![llength $holds] || ![llength $outputs]} {
        error "$file has no input hold constraints or no output clock-to-output arcs"
    }
    set hold [expr {[tcl::mathop::+ {*}$holds] / [llength $holds]}]
    set output [expr {[tcl::mathop::+ {*}$outputs] / [llength $outputs]}]
    return [list [expr {($hold + $output) / 2}] $hold $output]
}
