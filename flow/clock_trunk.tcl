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
lassign [trunk_course] trunk_x start_y trunk_y rise

# Clock sinks under a gate, through the gates below it
proc gate_sinks {cell} {
    set sinks {}
    foreach iterm [[[$cell findITerm GCLK] getNet] getITerms] {
        set child [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[$child findITerm GCLK] ne "NULL"} {
            lappend sinks {*}[gate_sinks $child]
        } else {
            lappend sinks $child
        }
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Gate copies
# ----------------------------------------------------------------------------

proc place_cell {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu $y]
    $inst setPlacementStatus PLACED
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Splits a region's flops into columns and rows of equal counts, one
# cluster for each cell of the gate; the result is {column cluster} pairs
proc clusters {iterms count} {
    set columns [expr {int(ceil(sqrt($count / 2.0)))}]
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    set points [lsort -integer -index 0 $points]
    set result {}
    set placed 0
    for {set column 0} {$column < $columns} {incr column} {
        set rows [expr {($count - [llength $result]) / ($columns - $column)}]
        set share [expr {([llength $points] - $placed) * $rows / ($count - [llength $result])}]
        set slice [lsort -integer -index 1 [lrange $points $placed [expr {$placed + $share - 1}]]]
        set taken 0
        for {set row 0} {$row < $rows} {incr row} {
            set size [expr {([llength $slice] - $taken) / ($rows - $row)}]
            lappend result [list $column [lrange $slice $taken [expr {$taken + $size - 1}]]]
            incr taken $size
        }
        incr placed $share
    }
    return $result
}

# Moves each flop to the nearest cluster centroid that has room, a few
# rounds, so that no cluster takes the far tail of a column; the nearest
# flops choose first, and the columns of the first split are kept for the
# distribution
proc refine_clusters {clusters rounds size_limit} {
    set count [llength $clusters]
    set total [tcl::mathop::+ {*}[lmap pair $clusters { llength [lindex $pair 1] }]]
    set size_limit [expr {max($size_limit, ($total + $count - 1) / $count)}]
    for {set round 0} {$round < $rounds} {incr round} {
        set centres [lmap pair $clusters { centroid [lindex $pair 1] }]
        set choices {}
        foreach pair $clusters {
            foreach point [lindex $pair 1] {
                lassign $point x y
                set distances {}
                set index 0
                foreach centre $centres {
                    lappend distances [list $index [expr {abs([microns $x] - [lindex $centre 0]) + abs([microns $y] - [lindex $centre 1])}]]
                    incr index
                }
                set distances [lsort -real -index 1 $distances]
                lappend choices [list [lindex $distances 0 1] $distances $point]
            }
        }
        set members [lrepeat $count {}]
        set sizes [lrepeat $count 0]
        foreach choice [lsort -real -index 0 $choices] {
            lassign $choice nearest distances point
            foreach option $distances {
                set index [lindex $option 0]
                if {[lindex $sizes $index] < $size_limit} {
                    lset members $index [concat [lindex $members $index] [list $point]]
                    lset sizes $index [expr {[lindex $sizes $index] + 1}]
                    break
                }
            }
        }
        set clusters [lmap pair $clusters cluster $members { list [lindex $pair 0] $cluster }]
    }
    return $clusters
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {[microns $sum_x] / [llength $points]}] [expr {[microns $sum_y] / [llength $points]}]
}

set copy_cells [dict create]
foreach {region count} $gate_copies {
    foreach {name gate twin side} $gate_pairs {
        if {$name eq $region} {
            break
        }
    }
    set original [gate_inst $gate]
    set gated [[$original findITerm GCLK] getNet]
    set flops {}
    set macro_rows [dict create]
    set far_rows [dict create]
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macro_rows [expr {$y < $core_middle ? "south" : "north"}] [list $x $y $iterm]
        } elseif {[microns $y] > $band_y1 || [microns $y] < $band_y0} {
            dict lappend far_rows [expr {$y < $core_middle ? "south_far" : "north_far"}] [list $x $y $iterm]
        } else {
            lappend flops $iterm
        }
    }

    # The SRAM clock pins of each macro row take a copy of their own, so
    # that no flop cluster is balanced against a pin beyond the band.
    # Registers that placement left beyond a macro row, beside the SRAM
    # pins on its far side, take a copy at their own centroid, since a
    # cluster in the band that took them would stretch its tree across the
    # row and set a late level for the whole domain.
    set groups [refine_clusters [clusters $flops $count] $cluster_rounds $cluster_size_limit]
    dict for {row points} $far_rows {
        lappend groups [list $row $points]
    }
    dict for {row points} $macro_rows {
        lappend groups [list $row $points]
    }

    set cells {}
    set index 0
    foreach {column cluster} [concat {*}$groups] {
        if {$index == 0} {
            set cell $original
            set net $gated
        } else {
            set cell [odb::dbInst_create $block [$original getMaster] "$gate.${gate_cell_name}_copy$index"]
            foreach term {GATE SCE} {
                [$cell findITerm $term] connect [[$original findITerm $term] getNet]
            }
            set net [clock_net "[$gated getName]_copy$index"]
            [$cell findITerm GCLK] connect $net
            foreach point $cluster {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        dict lappend cells $column $cell
        # A copy for an SRAM row sits in the band at the row's edge, since
        # the centroid of the clock pins can fall in a macro channel
        set point [centroid $cluster]
        if {$column eq "north"} {
            lset point 1 [expr {$band_y1 - 10.0}]
        } elseif {$column eq "south"} {
            lset point 1 [expr {$band_y0 + 10.0}]
        }
        place_cell $cell $point
        puts [format "Gate copy %s: %d sinks, at (%.1f, %.1f)" [$cell getName] [llength $cluster] {*}$point]
        incr index
    }
    dict set copy_cells $gate $cells
}

# A tap for each gate and twin, at the median x of its own flops, and for
# each column of a copied gate's cells, at the median x of the column
set taps {}
foreach {region gate twin side} $gate_pairs {
    foreach unit [region_units $region $gate $twin] {
        if {[dict exists $copy_cells $unit]} {
            dict for {column cells} [dict get $copy_cells $unit] {
                set xs [lmap cell $cells { microns [lindex [$cell getLocation] 0] }]
                set tap_x [expr {max($trunk_x + 20.0, [median $xs])}]
                lappend taps [list $region $unit $side [expr {$rise + $tap_x - $trunk_x}] $tap_x $column]
                puts [format "Tap %s column %s: %d cells, tap at x %.1f" $unit $column [llength $cells] $tap_x]
            }
            continue
        }
        set xs {}
        set ys {}
        foreach sink [gate_sinks [gate_inst $unit]] {
            lassign [$sink getLocation] x y
            lappend xs [microns $x]
            lappend ys [microns $y]
        }
        set tap_x [expr {max($trunk_x + 20.0, [median $xs])}]
        lappend taps [list $region $unit $side [expr {$rise + $tap_x - $trunk_x}] $tap_x ""]
        puts [format "Tap %s: %d flops, median at (%.1f, %.1f), tap at x %.1f" \
            $unit [llength $xs] [median $xs] [median $ys] $tap_x]
    }
}
# Taps beyond the course's end hang from its last point
set taps [lmap tap [lsort -real -index 3 $taps] { lset tap 3 [expr {min([lindex $tap 3], $trunk_length)}] }]
set length [lindex $taps end 3]

# Point at a distance along the course: north first, then east
proc course_point {distance} {
    if {$distance <= $::rise} {
        return [list $::trunk_x [expr {$::start_y + $distance}]]
    }
    list [expr {$::trunk_x + $distance - $::rise}] $::trunk_y
}

# ----------------------------------------------------------------------------
# Trunk inverters
# ----------------------------------------------------------------------------

# An inverter on a clock net; the result is the net that it drives
proc add_inverter {master name point input} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_cell $inst $point
    [$inst findITerm A] connect $input
    set output [clock_net "${name}_net"]
    [$inst findITerm Y] connect $output
    return $output
}

set clock_port [[$block findBTerm clk_core] getNet]
set spacing [expr {$length / $trunk_stages}]
set trunk_nets {}
set trunk_starts {}
set previous $clock_port
for {set index 0} {$index < $trunk_stages} {incr index} {
    set previous [add_inverter $trunk_inverter clock_trunk_$index [course_point [expr {$index * $spacing}]] $previous]
    lappend trunk_nets $previous
    lappend trunk_starts [expr {$index * $spacing}]
}
puts [format "Trunk: %d inverters, %.0f um apart, %.0f um long" $trunk_stages $spacing $length]

# Planned course of each segment, for the routed-length check
set course_file [open $build_dir/clock_trunk/trunk_course.txt w]
foreach net $trunk_nets start $trunk_starts {
    puts $course_file [format "%s %.1f" [$net getName] [expr {min($spacing, $length - $start)}]]
}
close $course_file
set ruled_nets $trunk_nets

# ----------------------------------------------------------------------------
# Gate pairs at the taps
# ----------------------------------------------------------------------------

# Every gate takes the clock after an even number of inversions, so that
# its latch is open while the clock is low. A copied gate takes it from a
# distribution driver beside the tap.
set tap_count 0
set series_gates {}
foreach tap $taps {
    lassign $tap region unit side distance tap_x column
    foreach {name gate twin pair_side} $gate_pairs {
        if {$name eq $region} {
            break
        }
    }

    set feed [lindex $trunk_nets 0]
    set parity 1
    foreach net $trunk_nets start $trunk_starts {
        if {$start <= $distance} {
            set feed $net
            set parity [expr {[lsearch $trunk_nets $net] + 1}]
        }
    }

    lassign [course_point $distance] x y

    # Each column of a copied gate takes a distribution driver of its own
    # at its tap
    if {$column ne ""} {
        set chain [expr {$parity % 2 ? [list $distribution_driver] : [list $tap_inverter $distribution_driver]}]
        # The copies at the SRAM clock pins are early however far, so that
        # a smaller inverter serves them and spares the trunk
        if {$column in {south north}} {
            set chain [expr {$parity % 2 ? [list $macro_tap_inverter] : [list $tap_inverter $macro_tap_inverter]}]
        }
        set input $feed
        set step 0.0
        foreach master $chain {
            set input [add_inverter $master clock_tap_$tap_count [list [expr {$x + $step}] $y] $input]
            set step [expr {$step + 6.0}]
            incr tap_count
        }
        $input rename "clock_${region}_distribution_$column"
        lappend ruled_nets $input
        foreach cell [dict get $copy_cells $unit $column] {
            [$cell findITerm CLK] disconnect
            [$cell findITerm CLK] connect $input
        }
    } else {
        set chain [expr {$parity % 2 ? [list $tap_inverter] : [list $tap_inverter $tap_inverter]}]
        set input $feed
        set step 0.0
        foreach master $chain {
            set input [add_inverter $master clock_tap_$tap_count [list [expr {$x + $step}] $y] $input]
            set step [expr {$step + 4.0}]
            incr tap_count
        }

        set cell [gate_inst $unit]
        [$cell findITerm CLK] disconnect
        [$cell findITerm CLK] connect $input
        set gate_y [expr {$y + 6 * ($side == 0 ? 1 : $side)}]
        place_cell $cell [list $x $gate_y]

        # Gates below a regional gate or twin sit beside it, so that they
        # take the place of a tree level instead of adding one. A unit
        # gate at a tap keeps the gates below it beside their flops.
        set offset 10.0
        foreach iterm [[[$cell findITerm GCLK] getNet] getITerms] {
            set child [$iterm getInst]
            if {$unit ni [list $gate $twin]} {
                break
            }
            if {![$iterm isOutputSignal] && [$child findITerm GCLK] ne "NULL"} {
                place_cell $child [list [expr {$x + $offset}] $gate_y]
                lappend series_gates $child
                set offset [expr {$offset + 12.0}]
                puts "Gate [$child getName] beside [$cell getName]"
            }
        }
    }
    puts [format "Tap %s %s on %s (%d inversions) at (%.1f, %.1f)" $unit $column [$feed getName] $parity $x $y]
}

# Only the first trunk inverter may stay on the port
foreach iterm [$clock_port getITerms] {
    if {[[$iterm getInst] getName] ne "clock_trunk_0"} {
        error "clk_core still drives [[$iterm getInst] getName]"
    }
}

# ----------------------------------------------------------------------------
# Inferred gates
# ----------------------------------------------------------------------------

# Every other clock gate sits at the middle of its own loads, where its
# tree starts. The placer had left some of them hundreds of um from their
# flops, beside the logic of their enables.
set placed_gates [dict create]
foreach cell $series_gates {
    dict set placed_gates [$cell getName] 1
}
foreach {region gate twin side} $gate_pairs {
    foreach unit [region_units $region $gate $twin] {
        foreach cell [gate_cells $unit] {
            dict set placed_gates [$cell getName] 1
        }
    }
}
foreach {clock units} $port_gate_groups {
    foreach unit $units {
        dict set placed_gates [[gate_inst $unit] getName] 1
    }
}
set moved_gates 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [dict exists $placed_gates [$inst getName]]} {
        continue
    }
    set points {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y]
        }
    }
    if {[llength $points] > 0} {
        place_cell $inst [centroid $points]
        incr moved_gates
    }
}
puts "Clock gates moved to the middle of their loads: $moved_gates"

# ----------------------------------------------------------------------------
# Port clock spines
# ----------------------------------------------------------------------------

source flow/port_spines.tcl
tie_gate_copies

# ----------------------------------------------------------------------------
# Legal places and wiring rule
# ----------------------------------------------------------------------------

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Later stages size and move none of them
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_trunk_* $name] || [string match clock_tap_* $name]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
foreach {region gate twin side} $gate_pairs {
    foreach unit [region_units $region $gate $twin] {
        foreach cell [gate_cells $unit] {
            $cell setPlacementStatus FIRM
        }
    }
}
foreach cell $series_gates {
    $cell setPlacementStatus FIRM
}
foreach cell $spine_cells {
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
}

create_ndr -name $trunk_rule -width $trunk_rule_width -spacing $trunk_rule_spacing
foreach net $ruled_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Trunk arrival
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {region gate twin side} $gate_pairs {
    foreach unit [region_units $region $gate $twin] {
        foreach cell [gate_cells $unit] {
            set pin [get_pins [$cell getName]/CLK]
            puts [format "Gate clock %-28s arrival %.3f ns, slew %.3f ns" [$cell getName] \
                [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
        }
    }
}

write_stage clock_trunk
