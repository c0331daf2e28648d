# One reset pin is moved to an undriven net, so the report must find no
# recovery or removal path to it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
        $pin disconnect
        $pin connect [odb::dbNet_create $block recovery_bad_reset]
        puts "reset_pin_open: [$inst getName]/RESET_B is open"
        break
    }
}
