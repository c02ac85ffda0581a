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
