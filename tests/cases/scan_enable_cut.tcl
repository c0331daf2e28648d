# One bank gate's test enable is taken off the scan_en tree and tied to the
# scan_mode port, so the capture report must find a pin off the tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]] && ![string match u_clkctl_* [$inst getName]]} {
        set pin [$inst findITerm SCE]
        set net [$pin getNet]
        $net setDoNotTouch 0
        $pin disconnect
        $pin connect [[$block findBTerm scan_mode] getNet]
        puts "scan_enable_cut: [$inst getName]/SCE is on scan_mode"
        break
    }
}
