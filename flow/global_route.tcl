# ----------------------------------------------------------------------------
# global_route.tcl
# Global route, repair on its wires and antenna diodes
# ----------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
read_corner_stage cts $timing_corners
read_modes $timing_corners
set_dont_use $dont_use_cells
set report_dir $build_dir/global_route
file mkdir $report_dir

proc report_scenes {label} {
    puts "Timing $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes "on global routes"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

repair_limits
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Hold buffers on long wires broke the slew limit by up to 0.56 ns after
# routing, so the limits are repaired once more behind them
repair_limits

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clear_channels
detailed_placement
check_placement -verbose

# Routes of the cells that repair moved, with guides for the picture
global_route -congestion_report_file $report_dir/congestion.rpt -guide_file $report_dir/route.guide -verbose
estimate_parasitics -global_routing
report_scenes "after repair"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The SRAM input pins carry gate area in the run-time LEF, so nets into
# the macros are repaired here too.
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
puts "Antenna violations on global routes: [check_antennas]"

write_stage global_route
