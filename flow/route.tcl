# ----------------------------------------------------------------------------
# route.tcl
# Global route, antenna repair, detailed route and extraction
# ----------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
read_corner_stage cts $timing_corners
read_modes $timing_corners
set_dont_use $dont_use_cells
set report_dir $build_dir/route
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The SRAM input pins carry gate area in the run-time LEF, so nets into
# the macros are repaired here too.
repair_antennas $diode_cell -ratio_margin $antenna_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "Antenna violations: $antenna_count"

# The database goes out before extraction, which drops the router's patches
write_stage route

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

foreach {corner rules} $report_corners {
    extract_parasitics -ext_model_file [corner_rc_rules $rules]
    write_spef $report_dir/$corner.spef
}
