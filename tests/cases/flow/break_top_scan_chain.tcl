# Writes a copy of the top's scanned database in which the 500th flop before the lockup latch of cluster chain 1
# takes its scan input from the net that feeds the 500th flop before the latch of chain 2, so the two chains cross
# inside the top's segments.
read_db $::env(ODB)
set block [ord::get_db_block]

proc flop_before {net depth} {
    set count 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no driver on [$net getName] after $count flops"
        }
        set scan_data [$driver findITerm SI]
        if {$scan_data ne "NULL"} {
            incr count
            if {$count == $depth} {
                return $driver
            }
            set net [$scan_data getNet]
        } else {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                error "[$driver getName] on the chain has [llength $inputs] inputs"
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
}

proc latch_input {block chain} {
    set latch [$block findInst scan_lockup_${chain}_top]
    if {$latch eq "NULL"} {
        error "no lockup latch scan_lockup_${chain}_top"
    }
    return [[$latch findITerm D] getNet]
}

set victim [flop_before [latch_input $block 1] 500]
set source [[[flop_before [latch_input $block 2] 500] findITerm SI] getNet]
set scan_data [$victim findITerm SI]
puts "[$victim getName] SI moved from [[$scan_data getNet] getName] to [$source getName]"
$scan_data disconnect
$scan_data connect $source

write_db $::env(OUT)
