lassign $argv netlist sram_lib_dir

source flow/settings.tcl

set_thread_count $threads

# libraries
read_liberty $slow_lib
foreach master $sram_masters {
    read_liberty $sram_lib_dir/${master}_TT_1p8V_25C.lib
}
read_lef -tech $tech_lef
set_dont_use $dont_use_cells
set_tie_cells -high [list $tie_cell HI] -low [list $tie_cell LO]

# Registers that are constant or equal after reset must stay, because the
# register-level checks pair every flop with its source by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $design_top [lsort [glob rtl/*.sv]]
link_design $design_top
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize
report_cell_usage
report_design_area
report_worst_slack -max
write_netlist $netlist
