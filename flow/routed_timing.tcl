# ----------------------------------------------------------------------------
# routed_timing.tcl
# Extracted timing of one mode and corner
# ----------------------------------------------------------------------------

# Environment: STAGE, MODE, CORNER

source flow/common.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)
read_corner_stage $stage [dict create $corner [dict get $report_corners $corner]]
source $platform_dir/setRC.tcl

# The SPEF is read again after the constraints, whose loads would
# otherwise be timed wrongly
set spef $build_dir/$stage/$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set report_dir $build_dir/$stage/timing
file mkdir $report_dir

# Worst setup and hold slack per clock
set summary {}
foreach clock {clk_core clk_tx clk_rx0 clk_rx1} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            set slack "none"
        } else {
            set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        lappend summary [format "%-6s %-13s %-9s %-6s %8s" $mode $corner $clock $check $slack]
    }
}

set channel [open $report_dir/$mode.$corner.summary w]
puts $channel [format "%-6s %-13s %-9s %-6s %8s" mode corner clock check slack]
foreach line $summary {
    puts $channel $line
}
close $channel
puts [join $summary \n]

report_checks -path_delay max -group_path_count 5 -format end > $report_dir/$mode.$corner.setup_ends.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $report_dir/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/$mode.$corner.hold_ends.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 > $report_dir/$mode.$corner.hold.rpt
# Limits with test_mode and scan_en free, as sign-off checks their nets too
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$mode.$corner.electrical.rpt
report_tns
report_wns
