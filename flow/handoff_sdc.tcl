# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one mode as timed after the tree
# ----------------------------------------------------------------------------

# Environment: HANDOFF_DIR, MODE

source flow/common.tcl

set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(MODE)
file mkdir $handoff_dir

# The SDC is written at the slow corner, where the block is signed off.
# Its reference pins name registers, so it serves every corner.
set corner ss_100C_1v60
read_corner_stage final [dict create $corner [dict get $report_corners $corner]]
source $platform_dir/setRC.tcl

# The SPEF is read again after the constraints, whose loads would
# otherwise be timed wrongly
set spef $build_dir/eco/$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_sdc -digits 4 $handoff_dir/$mode.sdc
puts "Hand-off constraints: $handoff_dir/$mode.sdc"
