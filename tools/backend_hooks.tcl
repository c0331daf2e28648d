# tree builder options beyond OpenROAD's
proc tree_builder_options {max_skew max_slew} {
    list -max_skew $max_skew -max_slew $max_slew -no_gate_clones
}

# wiring check of the router
proc check_routed_wiring {} {
    check_wiring
}
