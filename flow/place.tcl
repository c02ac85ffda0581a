# ----------------------------------------------------------------------------
# place.tcl
# Timing-driven global placement with the clock regions
# ----------------------------------------------------------------------------

source flow/common.tcl

read_stage scan_insert
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# The clock regions were attached at the floorplan and hold their cells
global_placement -timing_driven -density $place_density

clear_channels
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage place
