# ----------------------------------------------------------------------------
# detail_place.tcl
# Repair, legal placement and the placed timing
# ----------------------------------------------------------------------------

source flow/common.tcl

read_stage scan_stitch
read_constraints func
set_dont_use $dont_use_cells

# Repair
# Ports under case analysis (scan_en, test_mode) are repaired too, so that
# the scan_en tree built at stitching is sized with the rest.
estimate_parasitics -placement
repair_design -case_ports
set_opt_config -close_reachable 1 -area_per_period 20
repair_timing -setup -skip_pin_swap

# Legal placement
# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clear_channels
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage detail_place
