source flow/open.tcl
source flow/backend.tcl

set stage $::env(VIEW_STAGE)
set kind $::env(VIEW_KIND)
file mkdir $view_dir

if {$kind eq "abstract"} {
    set_thread_count $threads
    open_corners $stage slow
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
    write_verilog -remove_cells $fill_cells $view_dir/$design_top.v
} elseif {$kind eq "sdc"} {
    set mode $::env(VIEW_MODE)
    open_mode $stage $mode slow
    write_sdc -map_hpins $view_dir/$design_top.$mode.sdc
} else {
    # One corner a session, because with both loaded the fast view takes the
    # slow clock-to-output. The driving cells are left out, or the model would
    # count the port driver into every arc.
    set corner $::env(VIEW_CORNER)
    set_thread_count $threads
    open_corners $stage $corner
    set ::clock_tree_built 1
    proc set_driving_cell {args} {}
    read_constraints constraints/func.sdc
    set_wire_values
    extract_parasitics -ext_model_file $extraction_rules($corner)
    write_spef $view_dir/$design_top.$corner.spef
    read_spef $view_dir/$design_top.$corner.spef
    write_timing_model -corner $corner -library_name ${design_top}_$corner $view_dir/${design_top}_$corner.lib
}
