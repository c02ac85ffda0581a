# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro rows, clock regions and pins
# ----------------------------------------------------------------------------

source flow/common.tcl

read_views
read_verilog $build_dir/synth/synth.v
link_design $design_top
read_constraints func
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core from utilisation and aspect ratio
set site {}
foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set core_area   [expr {($cell_area + $macro_area) / $utilisation}]
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]

# The outline fixed at RTL freeze replaces the estimate
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
    set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
}
set core_x0 [expr {$site_width * ceil($core_margin / $site_width)}]
set core_y0 [expr {$row_height * ceil($core_margin / $row_height)}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_y0}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.0f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilisation}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Snap to the manufacturing grid
proc on_grid {value} {
    expr {0.005 * round($value / 0.005)}
}

# Top edges sit the offset above a multiple of the pitch
proc top_nearest {edge} {
    set steps [expr {round(($edge - $::macro_top_offset) / $::macro_pitch_y)}]
    on_grid [expr {$steps * $::macro_pitch_y + $::macro_top_offset}]
}

proc top_at_or_below {edge} {
    set steps [expr {floor(($edge - $::macro_top_offset) / $::macro_pitch_y + 1e-9)}]
    on_grid [expr {$steps * $::macro_pitch_y + $::macro_top_offset}]
}

# Places one row from the west strip; returns {name x0 y0 x1 y1} per macro
proc place_row {units orientation side} {
    global core_x0 core_x1 core_y0 core_y1 west_strip macro_channel flush_limit north_extra_gap
    set placed {}
    set x [expr {$core_x0 + $west_strip}]
    foreach unit $units {
        set inst [find_macro $unit]
        set width  [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        if {[dict exists $north_extra_gap $unit] && $side eq "north"} {
            set x [expr {$x + [dict get $north_extra_gap $unit]}]
        }
        if {$side eq "south"} {
            set top [top_nearest [expr {$core_y0 + $macro_channel + $height}]]
        } else {
            set top [top_at_or_below [expr {$core_y1 - $macro_channel}]]
        }
        set y [expr {$top - $height}]

        # Rows under 14 um get no tap, so such a gap is closed
        set east_gap [expr {$core_x1 - ($x + $width)}]
        if {$east_gap < 0} {
            error "$unit does not fit: the $side row overruns the core by [format %.1f [expr {-$east_gap}]] um"
        }
        if {$east_gap < $flush_limit} {
            set x [expr {$core_x1 - $width}]
        }

        set x [on_grid $x]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend placed [list $unit $x $y [expr {$x + $width}] [expr {$y + $height}]]
        puts [format "Macro %-9s %s at (%.3f, %.3f), top edge %.3f" $unit $orientation $x $y $top]
        set x [expr {$x + $width + $macro_channel}]
    }
    return $placed
}

set south_placed [place_row $south_row $south_orient south]
set north_placed [place_row $north_row $north_orient north]

# Channel blockages
# The placer would fill the channels between macros, and global routing
# then overflows at their mouths, so they are kept free by soft blockages.
foreach row [list $south_placed $north_placed] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        lassign $left  - - left_y0  left_x1  left_y1
        lassign $right - right_x0 right_y0 - right_y1
        set y0 [expr {min($left_y0, $right_y0)}]
        set y1 [expr {max($left_y1, $right_y1)}]
        create_blockage -region [list $left_x1 $y0 $right_x0 $y1] -soft
    }
}

# ----------------------------------------------------------------------------
# Clock regions
# ----------------------------------------------------------------------------

# Logic band between the rows
set band_y0 [tcl::mathfunc::max {*}[lmap macro $south_placed { lindex $macro 4 }]]
set band_y1 [tcl::mathfunc::min {*}[lmap macro $north_placed { lindex $macro 2 }]]
set band_width  [expr {$core_x1 - $core_x0}]
set band_height [expr {$band_y1 - $band_y0}]
puts [format "Logic band: y %.1f to %.1f" $band_y0 $band_y1]

# Soft regions keep each subtree compact, without fencing other cells out
foreach {name units x_from x_to y_from y_to} $clock_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    odb::dbBox_create $region \
        [dbu [expr {$core_x0 + $x_from * $band_width}]] [dbu [expr {$band_y0 + $y_from * $band_height}]] \
        [dbu [expr {$core_x0 + $x_to * $band_width}]]   [dbu [expr {$band_y0 + $y_to * $band_height}]]
    set cells [unit_cells $units]
    foreach inst $cells {
        $region addInst $inst
    }
    puts "Region $name: [llength $cells] cells of $units"
}

foreach {name units x0 y0 x1 y1} $port_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set cells [unit_cells $units]
    foreach inst $cells {
        $region addInst $inst
    }
    puts "Region $name: [llength $cells] cells of $units"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

proc chain_ports {chains} {
    set names {}
    foreach chain $chains {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

# clk_core enters at the south-west corner
place_pin -pin_name clk_core -layer $pin_layer_horizontal \
    -location [list 0 [expr {$core_y0 + $macro_channel / 4}]] -force_to_die_boundary

# West edge: host, configuration, test controls and chains 0 to 4
set west_pins [concat [port_names $host_pins] [chain_ports $west_chains]]
set_io_pin_constraint -region [format "left:%.1f-%.1f" $band_y0 $band_y1] -pin_names $west_pins

# East edge: port 0 north, port 1 south, clk_tx and chains 5 to 7 between
set middle_y0 [expr {$band_y0 + 0.42 * $band_height}]
set middle_y1 [expr {$band_y0 + 0.58 * $band_height}]
set_io_pin_constraint -region [format "right:%.1f-%.1f" $middle_y1 $band_y1] \
    -pin_names [port_names $east_port0]
set_io_pin_constraint -region [format "right:%.1f-%.1f" $middle_y0 $middle_y1] \
    -pin_names [concat [port_names $east_middle] [chain_ports $east_chains]]
set_io_pin_constraint -region [format "right:%.1f-%.1f" $band_y0 $middle_y0] \
    -pin_names [port_names $east_port1]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x 2 -halo_width_y 2

write_stage floorplan
