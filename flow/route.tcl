# ----------------------------------------------------------------------------
# route.tcl
# Detailed route, antenna check and extraction
# ----------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
read_corner_stage global_route $timing_corners
read_modes $timing_corners
set_dont_use $dont_use_cells
set report_dir $build_dir/route
file mkdir $report_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# The database may come without the global routes' guides, and the
# detailed router then has nothing to follow
set_routing_layers -signal $signal_layers -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
puts "Nets with guides: $guided"
if {$guided == 0} {
    global_route -congestion_report_file $report_dir/congestion.rpt -verbose
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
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
