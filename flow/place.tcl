# ----------------------------------------------------------------------------
# place.tcl
# Timing-driven global placement with the clock regions
# ----------------------------------------------------------------------------

source flow/common.tcl

read_stage scan_insert
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock regions
# ----------------------------------------------------------------------------

# Registers behind a gate, through the inferred gates and buffers below it
proc gate_registers {unit} {
    set found {}
    set nets [list [[[[ord::get_db_block] findInst "$unit.$::gate_cell_name"] findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set next "NULL"
            foreach output {GCLK X Y} {
                if {[$inst findITerm $output] ne "NULL"} {
                    set next [[$inst findITerm $output] getNet]
                }
            }
            if {$next ne "NULL" && ![[$inst getMaster] isSequential]} {
                lappend nets $next
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Crossing FIFOs and other units outside the region lists
# Their registers follow the gate that clocks them, so that each subtree
# stays within its region.
set joined 0
foreach {name gate twin side} $gate_pairs {
    set region [$block findRegion $name]
    foreach unit [list $gate $twin] {
        foreach inst [gate_registers $unit] {
            if {[$inst getRegion] eq "NULL"} {
                $region addInst $inst
                incr joined
            }
        }
    }
}
puts "Registers joined to their gate's region: $joined"

# A unit whose registers lie in one region joins it whole, so that a
# crossing FIFO's storage sits beside the reader that it feeds
set unit_regions [dict create]
foreach inst [$block getInsts] {
    set region [$inst getRegion]
    if {$region ne "NULL" && [[$inst getMaster] isSequential]} {
        set unit [lindex [split [$inst getName] .] 0]
        dict lappend unit_regions $unit [$region getName]
    }
}
set units_joined 0
dict for {unit names} $unit_regions {
    set names [lsort -unique $names]
    if {[llength $names] != 1} {
        continue
    }
    set region [$block findRegion [lindex $names 0]]
    foreach inst [unit_cells [list $unit]] {
        if {[$inst getRegion] eq "NULL"} {
            $region addInst $inst
            incr units_joined
        }
    }
}
puts "Cells joined with their unit's region: $units_joined"

# Box sizes
# A region fences every other cell out in placement. At the floorplan's
# size the boxes covered 86% of the logic band and left the other half of
# the logic to the die-edge strips and the macro channels, where global
# routing overflowed. Each box shrinks about its centre to the area that
# its cells need at the region density, allowing for repair.
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# The region is made again, since its box cannot be edited.
foreach region [$block getRegions] {
    set name    [$region getName]
    set type    [$region getRegionType]
    set members [$region getRegionInsts]
    set box     [lindex [$region getBoundaries] 0]
    set width   [microns [$box getDX]]
    set height  [microns [$box getDY]]
    set needed  [expr {[cell_area $members] * $region_growth / $region_density}]
    set scale   [expr {min(1.0, sqrt($needed / ($width * $height)))}]
    set x_middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set half_x  [dbu [expr {$scale * $width / 2}]]
    set half_y  [dbu [expr {$scale * $height / 2}]]

    odb::dbRegion_destroy $region
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region [expr {$x_middle - $half_x}] [expr {$y_middle - $half_y}] \
        [expr {$x_middle + $half_x}] [expr {$y_middle + $half_y}]
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "Region %s: %d cells, box %.0f x %.0f um, was %.0f x %.0f" $name \
        [llength $members] [expr {$scale * $width}] [expr {$scale * $height}] $width $height]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Synchroniser stages keep their bare wire through the placer's repair,
# because scan stitching pairs each first stage with the flop it feeds
set sync_nets {}
foreach inst [$block getInsts] {
    if {[string match $first_stage_pattern [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend sync_nets $net
        }
    }
}

# Trunk keep-out
lassign [trunk_course] trunk_x start_y trunk_y rise
create_blockage -soft -region [list $trunk_x [expr {$trunk_y - $trunk_keepout}] \
    [expr {$trunk_x + $trunk_length - $rise}] [expr {$trunk_y + $trunk_keepout}]]
puts [format "Trunk keep-out: x %.1f to %.1f, y %.1f to %.1f" $trunk_x [expr {$trunk_x + $trunk_length - $rise}] \
    [expr {$trunk_y - $trunk_keepout}] [expr {$trunk_y + $trunk_keepout}]]

# The placer's own routes see the same derated layers as global routing
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

# Second pass without the clock-region fences
# The other cells may then use the room left inside the boxes, which
# clears the crowding between the west region and the middle ones. The
# port-clock regions stay, because without them the placer drew the
# receive ports and the snapshot hundreds of um towards their FIFOs and
# the transmit units. The legaliser would also treat a region as a fence,
# so none is kept after placement.
set clock_region_names [lmap {name units x_from x_to y_from y_to} $clock_regions { set name }]
foreach region [$block getRegions] {
    if {[$region getName] in $clock_region_names} {
        odb::dbRegion_destroy $region
    }
}
global_placement -incremental -timing_driven -routability_driven -density $place_density
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

foreach net $sync_nets {
    $net setDoNotTouch 0
}

clear_channels
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage place
