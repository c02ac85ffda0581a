# ----------------------------------------------------------------------------
# eco.tcl
# Repair of the last violations on extracted wires
# ----------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
read_corner_stage route $timing_corners
read_modes $timing_corners
set_dont_use $dont_use_cells
set report_dir $build_dir/eco
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# One extraction with the slow rules serves both corners here. Hold at the
# fast corner is judged again afterwards on its own rules.
extract_parasitics -ext_model_file [corner_rc_rules max]
write_spef $report_dir/repair.spef
read_spef $report_dir/repair.spef

# ----------------------------------------------------------------------------
# Repair and incremental routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

# Second round on the routed wires
# Limits repaired on the first extraction still left pins over the slew
# limit once the hold buffers were routed (1.67 ns against 1.0 at ss on
# r14d), so they are repaired once more on an extraction of this routing.
extract_parasitics -ext_model_file [corner_rc_rules max]
write_spef $report_dir/repair_routed.spef
read_spef $report_dir/repair_routed.spef
global_route -start_incremental
repair_limits
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "Antenna violations: $antenna_count"
write_stage eco

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

foreach {corner rules} $report_corners {
    extract_parasitics -ext_model_file [corner_rc_rules $rules]
    write_spef $report_dir/$corner.spef
}
