# The flop0 of the spare cluster nearest a stream FIFO register takes the clock
# leaf of that register and holds its own output, but its reset stays on the
# tie net, as if the metal change had left it out. The flop is in use, so its
# reset pin counts, and no recovery or removal path can reach it.
set block [ord::get_db_block]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[string match u_stream_fifo.* [$inst getName]] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
        set register $inst
        break
    }
}
lassign [centre_of $register] x y
set nearest 1e18
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_flop0$} [$inst getName]]} {
        lassign [centre_of $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set flop $inst
        }
    }
}

# odb refuses to rewire the tie net while it is kept from repair
set tie_net [[$flop findITerm RESET_B] getNet]
$tie_net setDoNotTouch 0
set loop [odb::dbNet_create $block eco_held_q]
foreach {pin net} [list CLK [[$register findITerm CLK] getNet] D $loop Q $loop] {
    set iterm [$flop findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
$tie_net setDoNotTouch 1
puts "used_spare_left_out: [$flop getName] clocked on [[[$flop findITerm CLK] getNet] getName],\
    reset left on [[[$flop findITerm RESET_B] getNet] getName]"
