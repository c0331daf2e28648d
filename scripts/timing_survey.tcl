# Setup slack of every endpoint in func at the slow corner, for the timing
# survey of a speed grade (scripts/timing_survey.py groups and reports it).
#
# SURVEY_DIR is a build folder and SURVEY_STAGE its stage. With SURVEY_SPEF
# the stage is routed: the parasitics are read and the clocks propagated.
# Without it the stage is a placement: wires are estimated from the places
# and the clocks are ideal, as the flow times a placement. CORE_PERIOD_NS
# gives the grade (constraints/func.sdc). Every endpoint is written to
# SURVEY_OUT with its startpoint, clocks and slack, and each path within
# SURVEY_WINDOW ns of failing with its stages (cell, pin, arrival), and
# the master of every instance.
source flow/open.tcl

foreach name {SURVEY_DIR SURVEY_STAGE SURVEY_OUT SURVEY_WINDOW CORE_PERIOD_NS} {
    if {![info exists ::env($name)]} {
        error "timing_survey: $name is not set"
    }
}
set survey_dir $::env(SURVEY_DIR)
set routed [expr {[info exists ::env(SURVEY_SPEF)] && $::env(SURVEY_SPEF) ne ""}]
set window $::env(SURVEY_WINDOW)

read_views
read_db $survey_dir/$::env(SURVEY_STAGE).odb
set ::clock_tree_built $routed
read_constraints constraints/func.sdc
set_wire_values
if {$routed} {
    read_spef $::env(SURVEY_SPEF)
} else {
    estimate_parasitics -placement
}
set sta_recovery_removal_checks_enabled 1

proc pin_name {pin} {
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    get_full_name $pin
}

set out [open $::env(SURVEY_OUT) w]
puts $out [join {record slack endpoint startpoint launch_clock capture_clock} \t]
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
    error "timing_survey: no timed endpoint"
}
foreach inst [[ord::get_db_block] getInsts] {
    puts $out [join [list cell [$inst getName] [[$inst getMaster] getName]] \t]
}
set detailed 0
foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set launch [get_property $end startpoint_clock]
    set launch [expr {$launch eq "" || $launch eq "NULL" ? "" : [get_full_name $launch]}]
    set capture [get_property $end endpoint_clock]
    set capture [expr {$capture eq "" || $capture eq "NULL" ? "" : [get_full_name $capture]}]
    puts $out [join [list end [format %.4f $slack] $endpoint $startpoint $launch $capture] \t]
    if {$slack < $window} {
        incr detailed
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set cell ""
            if {![$pin is_top_level_port]} {
                set cell [get_property [$pin instance] ref_name]
            }
            puts $out [join [list stage [format %.4f [get_property $point arrival]] [get_full_name $pin] $cell] \t]
        }
    }
}
close $out
puts "timing_survey: [llength $ends] endpoints, $detailed within $window ns of failing"
