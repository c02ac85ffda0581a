# ----------------------------------------------------------------------------
# timing_model.tcl
# Liberty model of the block, mode func, one corner
# ----------------------------------------------------------------------------

# Environment: HANDOFF_DIR, CORNER

source flow/common.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set model_dir $handoff_dir/liberty
file mkdir $model_dir

# One corner a session, because with several loaded the fast model takes
# the slow corner's clock-to-output and hides hold misses at the top
read_corner_stage final [dict create $corner [dict get $report_corners $corner]]
source $platform_dir/setRC.tcl

# Constraints without drivers
# A driving cell on the clock ports would be counted into every arc of
# the model, on top of the SoC's own clock buffer.
set source_sdc [open $handoff_dir/func.sdc r]
set model_sdc [open $model_dir/func.model.sdc w]
while {[gets $source_sdc line] >= 0} {
    if {![string match "set_driving_cell *" $line]} {
        puts $model_sdc $line
    }
}
close $source_sdc
close $model_sdc

set spef $build_dir/eco/$corner.spef
read_spef $spef
read_sdc $model_dir/func.model.sdc
read_spef $spef

set model $model_dir/${design_top}_func_$corner.lib
write_timing_model -library_name ${design_top}_func_$corner $model.raw

# Mean register arrival of each clock, the insertion that the SoC balances to
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set channel [open $model_dir/insertion_$corner.txt w]
foreach clock {clk_core clk_tx clk_rx0 clk_rx1} {
    set line [format "%-8s %-13s %7.3f" $clock $corner [mean_clock_arrival $clock]]
    puts $channel $line
    puts "Insertion $line"
}
close $channel

# Clock-to-output tables timed at every index
# The writer's early and late clock-to-output values lay up to 0.007 ns
# off this session's own arrivals at ss, and its load axis is the output
# driver's, sparse below 24 fF. scripts/output_arcs.py lists each table's
# clock slews and loads, this session times the earliest and latest
# arrival at each point, with derates off as the writer has them, and the
# script writes them into the model.
set requests_file $model_dir/output_arcs_$corner.requests
set measured_file $model_dir/output_arcs_$corner.measured
puts [exec python3 scripts/output_arcs.py requests $model.raw $requests_file]
unset_timing_derate

proc output_arrival {clock rf pin min_max} {
    set paths [find_timing_paths -path_delay $min_max -rise_from [get_clocks $clock] \
        -${rf}_to [get_ports $pin]]
    if {[llength $paths] == 0} {
        error "Output arcs FAIL: no $min_max path from $clock to $pin ($rf)"
    }
    return [get_property [lindex $paths 0] arrival]
}

set by_clock [dict create]
set channel [open $requests_file r]
while {[gets $channel line] >= 0} {
    lassign $line pin clock edge rf slews extras
    if {$edge ne "rise"} {
        error "Output arcs FAIL: $pin: clock edge $edge is not handled"
    }
    dict lappend by_clock $clock [list $pin $rf [split $slews ,] [split $extras ,]]
}
close $channel

set measured [open $measured_file w]
set points 0
dict for {clock tables} $by_clock {
    set clock_slews {}
    set columns 0
    foreach table $tables {
        lassign $table pin rf slews extras
        set clock_slews [lsort -unique -real [concat $clock_slews $slews]]
        set columns [expr {max($columns, [llength $extras])}]
    }
    foreach slew $clock_slews {
        set_input_transition $slew [get_ports $clock]
        foreach rf {rise fall} {
            for {set column 0} {$column < $columns} {incr column} {
                set timed {}
                foreach table $tables {
                    lassign $table pin table_rf slews extras
                    if {$table_rf ne $rf || $column >= [llength $extras]} { continue }
                    if {[lsearch -exact -real $slews $slew] < 0} { continue }
                    set extra [lindex $extras $column]
                    set_load -pin_load $extra [get_ports $pin]
                    lappend timed [list $pin [lindex $slews [lsearch -exact -real $slews $slew]] $extra]
                }
                foreach point $timed {
                    lassign $point pin slew_text extra
                    set early [output_arrival $clock $rf $pin min]
                    set late [output_arrival $clock $rf $pin max]
                    puts $measured [format "%s %s rise %s %s %s %.5f %.5f" \
                        $pin $clock $rf $slew_text $extra $early $late]
                    incr points
                }
            }
        }
    }
    set_input_transition 0 [get_ports $clock]
}
close $measured
puts "Output arcs: $points points timed"
puts [exec python3 scripts/output_arcs.py apply $model.raw $measured_file $model.timed]
# The writer's own file stays beside the read-back checks, for comparison
file mkdir $handoff_dir/checks
file rename -force $model.raw $handoff_dir/checks/model_writer_$corner.lib
file rename -force $model.timed $model.raw

# Estimate mark
# The SRAMs have a typical view only, so arcs through them carry the
# derate of the constraints instead of a characterised corner.
set raw [open $model.raw r]
set text [read $raw]
close $raw
set channel [open $model w]
puts $channel "/* Sugarberry-TSN, mode func, corner $corner, views of the final layout */"
puts $channel "/* Estimate: the SRAM macros have a typical (tt, 1.80 V, 25 C) Liberty only, derated 10% at every corner */"
puts -nonewline $channel $text
close $channel
file delete $model.raw
puts "Timing model: $model"
