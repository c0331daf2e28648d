source flow/settings.tcl

set stage $::env(CHECK_STAGE)
set corner $::env(CHECK_CORNER)
set out_file $::env(CHECK_OUT)
set build_dir [expr {[info exists ::env(CHECK_DIR)] && $::env(CHECK_DIR) ne "" ? $::env(CHECK_DIR) : "build/flrx"}]
set view_dir [expr {[info exists ::env(CHECK_VIEWS)] && $::env(CHECK_VIEWS) ne "" ? $::env(CHECK_VIEWS) : "build/flrx/views"}]

# one corner a session
set corner_libs [dict create ss $slow_lib ff $fast_lib]
if {![dict exists $corner_libs $corner]} {
    error "port_slack: unknown corner $corner"
}
if {![file exists $build_dir/$stage.odb]} {
    error "port_slack: no database $build_dir/$stage.odb"
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_lef_dir/$master.lef
}
read_liberty [dict get $corner_libs $corner]
foreach master $sram_masters {
    read_liberty $view_dir/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/$stage.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set spef_variable CHECK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && [file exists $::env($spef_variable)]} {
    read_spef $::env($spef_variable)
    set parasitics "SPEF $::env($spef_variable)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# port budgets
# Each group is one budget of the constraints. Its worst setup and hold slack
# is taken over every path from or to its ports. The stop and reset ports are
# bounded by a maximum delay and have no hold check, on purpose.
set budgets {
    axil_inputs   from {setup hold} {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}
    axil_outputs  to   {setup hold} {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}
    sample        from {setup hold} {sample_valid sample_i* sample_q* sample_chan*}
    axis_ready    from {setup hold} {m_axis_tready}
    axis_outputs  to   {setup hold} {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tid* m_axis_tuser m_axis_tvalid}
    status        to   {setup hold} {status_lock* irq}
    stop_requests from {setup} {core_stop_req cfg_stop_req smp_stop_req rec_stop_req}
    stop_acks     to   {setup} {core_stop_ack cfg_stop_ack smp_stop_ack rec_stop_ack}
    resets        from {setup} {core_rst_n cfg_rst_n smp_rst_n rec_rst_n}
}

proc worst_slack {direction ports delay} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set worst [lindex $paths 0]
    list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]
}

set rows {}
set failures 0
set delays {setup max hold min}
foreach {name direction checks patterns} $budgets {
    set ports [get_ports $patterns]
    foreach check $checks {
        set delay [dict get $delays $check]
        set worst [worst_slack $direction $ports $delay]
        if {$worst eq ""} {
            lappend rows [format "%-14s %-6s %-3s %10s  %-5s" $name $check $corner none FAIL]
            incr failures
            continue
        }
        lassign $worst slack start end
        set verdict [expr {$slack >= 0.0 ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend rows [format "%-14s %-6s %-3s %10.3f  %-5s %s to %s" $name $check $corner $slack $verdict $start $end]
    }
}

set report [open $out_file w]
puts $report "# $stage, corner $corner, parasitics $parasitics"
puts $report [format "%-14s %-6s %-3s %10s  %-5s %s" budget check cor slack result path]
foreach row $rows {
    puts $report $row
}
close $report
foreach row $rows {
    puts "port_slack: $row"
}
if {$failures} {
    error "port_slack: $failures budgets failed or have no path at $corner"
}
