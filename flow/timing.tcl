# ----------------------------------------------------------------------------
# timing.tcl
# Placed timing of one stage and mode at the slow corner
# ----------------------------------------------------------------------------

# Environment: STAGE, MODE

source flow/common.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)
read_stage $stage
read_constraints $mode
estimate_parasitics -placement

set report_dir $build_dir/$stage/timing
file mkdir $report_dir

# Worst setup and hold slack per clock
set summary {}
foreach clock {clk_core clk_tx clk_rx0 clk_rx1} {
    set clock_period [get_property [get_clocks $clock] period]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            set slack "none"
        } else {
            set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        lappend summary [format "%-6s %-9s %-6s %7.3f %8s" $mode $clock $check $clock_period $slack]
    }
}

set channel [open $report_dir/$mode.summary w]
puts $channel [format "%-6s %-9s %-6s %7s %8s" mode clock check period slack]
foreach line $summary {
    puts $channel $line
}
close $channel
puts [join $summary \n]

report_checks -path_delay max -group_path_count 5 -format end > $report_dir/$mode.setup_ends.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $report_dir/$mode.setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 > $report_dir/$mode.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$mode.electrical.rpt
report_tns
report_wns
