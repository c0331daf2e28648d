# The removal check of one reset pin is cut by an exception that no comment in
# the constraints explains, so the report must refuse it.
set pin [lindex [get_pins u_regs.*/RESET_B] 0]
set_false_path -hold -to $pin
puts "reset_removal_cut: removal of [get_full_name $pin] cut"
