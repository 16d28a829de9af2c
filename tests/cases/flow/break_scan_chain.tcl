# Writes a copy of a scanned database in which the 700th flop from the end of chain 3 takes its scan input from the
# net that feeds the 700th flop from the end of chain 5, so the two chains cross.
read_db $::env(ODB)
set block [ord::get_db_block]

proc flop_from_end {block chain depth} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set count 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "chain $chain has no driver on [$net getName] after $count flops"
        }
        set scan_data [$driver findITerm SI]
        if {$scan_data ne "NULL"} {
            incr count
            if {$count == $depth} {
                return $driver
            }
            set net [$scan_data getNet]
        } else {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }
}

set victim [flop_from_end $block 3 700]
set source [[[flop_from_end $block 5 700] findITerm SI] getNet]
set scan_data [$victim findITerm SI]
puts "[$victim getName] SI moved from [[$scan_data getNet] getName] to [$source getName]"
$scan_data disconnect
$scan_data connect $source

write_db $::env(OUT)
