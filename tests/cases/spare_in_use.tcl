# Two flops and two gates of the spare cluster nearest a stream FIFO register
# are put to use as a metal change would use them. flop0 keeps its name, takes
# the clock leaf and reset net of that register and toggles through inv0.
# flop1 takes a register name and the same clock leaf, has its reset tied high
# by the cluster's tie cell and samples flop0, and nand2 combines the two.
set block [ord::get_db_block]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    set reset [$inst findITerm RESET_B]
    if {[string match u_stream_fifo.* [$inst getName]] && $clock ne "NULL" && $reset ne "NULL"
        && [$clock getNet] ne "NULL" && [$reset getNet] ne "NULL"} {
        set register $inst
        break
    }
}
lassign [centre_of $register] x y
set nearest 1e18
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_flop0$} [$inst getName] -> cluster]} {
        lassign [centre_of $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set chosen $cluster
        }
    }
}
foreach role {flop0 flop1 inv0 nand2 tie} {
    set $role [$block findInst spare_${chosen}_$role]
}

# The tie net and the spare gates are kept from repair, and odb refuses to
# rewire them until that mark is lifted.
set tie_net [$block findNet spare_${chosen}_tie_lo]
$tie_net setDoNotTouch 0
foreach inst [list $inv0 $nand2 $tie] {
    $inst setDoNotTouch 0
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

set clock_net [[$register findITerm CLK] getNet]
set toggle_q [odb::dbNet_create $block eco_toggle_q]
set toggle_d [odb::dbNet_create $block eco_toggle_d]
wire $flop0 CLK $clock_net
wire $flop0 RESET_B [[$register findITerm RESET_B] getNet]
wire $flop0 Q $toggle_q
wire $inv0 A $toggle_q
wire $inv0 Y $toggle_d
wire $flop0 D $toggle_d

set hold_high [odb::dbNet_create $block eco_reset_high]
set copy_q [odb::dbNet_create $block eco_copy_q]
wire $tie HI $hold_high
$flop1 rename u_stream_fifo.eco_copy_reg
wire $flop1 CLK $clock_net
wire $flop1 RESET_B $hold_high
wire $flop1 D $toggle_q
wire $flop1 Q $copy_q
wire $nand2 A $toggle_q
wire $nand2 B $copy_q
wire $nand2 Y [odb::dbNet_create $block eco_copy_nand]
$tie_net setDoNotTouch 1
foreach inst [list $inv0 $nand2 $tie] {
    $inst setDoNotTouch 1
}
puts "spare_in_use: cluster $chosen next to [$register getName] on [$clock_net getName],\
    spare_${chosen}_flop1 renamed [$flop1 getName]"
