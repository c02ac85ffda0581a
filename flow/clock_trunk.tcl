# ----------------------------------------------------------------------------
# clock_trunk.tcl
# Planned clk_core trunk, taps and regional gate pairs
# ----------------------------------------------------------------------------

source flow/common.tcl

read_stage detail_place
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc gate_inst {unit} {
    set inst [[ord::get_db_block] findInst "$unit.$::gate_cell_name"]
    if {$inst eq "NULL"} {
        error "no clock gate $unit.$::gate_cell_name"
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Trunk course
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Logic band between the macro rows
set band_y0 [microns [$core yMin]]
set band_y1 [microns [$core yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
        set band_y0 [expr {max($band_y0, [microns [$box yMax]])}]
    } else {
        set band_y1 [expr {min($band_y1, [microns [$box yMin]])}]
    }
}
set trunk_y [expr {($band_y0 + $band_y1) / 2}]
set trunk_x [expr {$core_x0 + $trunk_column}]

# The trunk starts level with the clock pin
set pin_box [[$block findBTerm clk_core] getBBox]
set start_y [expr {max($core_y0 + 1.0, [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]])}]
set rise [expr {$trunk_y - $start_y}]

# Taps at the median x of each region's flops
set taps {}
foreach {region gate twin side} $gate_pairs {
    set xs {}
    set ys {}
    foreach iterm [[[[gate_inst $gate] findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set tap_x [expr {max($trunk_x + 20.0, [median $xs])}]
    lappend taps [list $region $gate $twin $side [expr {$rise + $tap_x - $trunk_x}] $tap_x]
    puts [format "Tap %s: %d flops, median at (%.1f, %.1f), tap at x %.1f" \
        $region [llength $xs] [median $xs] [median $ys] $tap_x]
}
set taps [lsort -real -index 4 $taps]
set length [lindex $taps end 4]

# Point at a distance along the course: north first, then east
proc course_point {distance} {
    if {$distance <= $::rise} {
        return [list $::trunk_x [expr {$::start_y + $distance}]]
    }
    list [expr {$::trunk_x + $distance - $::rise}] $::trunk_y
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

proc place_cell {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu $y]
    $inst setPlacementStatus PLACED
}

set clock_port [[$block findBTerm clk_core] getNet]
set buffer_master [$db findMaster $trunk_buffer]

set count [expr {int(ceil($length / $trunk_pitch))}]
set spacing [expr {$length / $count}]
set trunk_nets {}
set trunk_starts {}
set previous $clock_port
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer_master "clock_trunk_$index"]
    place_cell $inst [course_point [expr {$index * $spacing}]]
    [$inst findITerm A] connect $previous
    set net [odb::dbNet_create $block "clock_trunk_${index}_net"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend trunk_nets $net
    lappend trunk_starts [expr {$index * $spacing}]
    set previous $net
}
puts [format "Trunk: %d buffers, %.0f um apart, %.0f um long" $count $spacing $length]

# ----------------------------------------------------------------------------
# Gate pairs at the taps
# ----------------------------------------------------------------------------

foreach tap $taps {
    lassign $tap region gate twin side distance tap_x

    # The gates hang on the trunk net that passes their tap
    set feed [lindex $trunk_nets 0]
    foreach net $trunk_nets start $trunk_starts {
        if {$start <= $distance} {
            set feed $net
        }
    }

    # Gate pair beside the tap, on its region's side
    lassign [course_point $distance] x y
    set offset 0.0
    foreach unit [list $gate $twin] {
        set cell [gate_inst $unit]
        set clock_pin [$cell findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $feed
        place_cell $cell [list [expr {$x + $offset}] [expr {$y + 6 * $side}]]
        set offset [expr {$offset + 12.0}]
    }
    puts [format "Tap %s on %s at (%.1f, %.1f)" $region [$feed getName] $x $y]
}

# Only the first trunk buffer may stay on the port
foreach iterm [$clock_port getITerms] {
    if {[[$iterm getInst] getName] ne "clock_trunk_0"} {
        error "clk_core still drives [[$iterm getInst] getName]"
    }
}

# ----------------------------------------------------------------------------
# Legal places and wiring rule
# ----------------------------------------------------------------------------

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Later stages size and move none of them
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_trunk_* $name]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
foreach {region gate twin side} $gate_pairs {
    foreach unit [list $gate $twin] {
        [gate_inst $unit] setPlacementStatus FIRM
    }
}

set doubled {}
foreach layer $trunk_layers {
    lappend doubled $layer *2
}
create_ndr -name $trunk_rule -width $doubled -spacing $doubled
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Trunk arrival
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {region gate twin side} $gate_pairs {
    foreach unit [list $gate $twin] {
        report_arrival [get_pins $unit.$gate_cell_name/CLK] -digits 3
    }
}

write_stage clock_trunk
