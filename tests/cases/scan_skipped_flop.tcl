# Chain 3 is cut short by one flop. The third flop takes its scan data from the
# first, and the second is looped onto itself, so the chain still traces
# cleanly to scan_out[3].
proc first_scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    error "scan_skipped_flop: no scan load on [$net getName]"
}

set first [first_scan_load [[[ord::get_db_block] findBTerm scan_in\[3\]] getNet]]
set second [first_scan_load [[$first findITerm Q] getNet]]
set third [first_scan_load [[$second findITerm Q] getNet]]
set pin [$third findITerm SCD]
$pin disconnect
$pin connect [[$first findITerm Q] getNet]
set pin [$second findITerm SCD]
$pin disconnect
$pin connect [[$second findITerm Q] getNet]
puts "scan_skipped_flop: [$second getName] left out of chain 3"
