# ----------------------------------------------------------------------------
# port_spines.tcl
# Planned spines of the port clocks and their gate copies
# ----------------------------------------------------------------------------

# Sourced by the trunk stage, whose procs place_cell, clock_net, centroid
# and add_inverter it uses

# Clock pins below a gate, through the inferred gates under it
proc gate_sink_pins {cell} {
    set pins {}
    foreach iterm [[[$cell findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set child [$iterm getInst]
        if {[$child findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [list $iterm [gate_sink_pins $child]]
        } else {
            lappend pins [list $iterm {}]
        }
    }
    return $pins
}

# Location of a load pin, for an inferred gate the mean of its own loads
proc load_point {entry} {
    lassign $entry iterm below
    if {[llength $below] == 0} {
        lassign [$iterm getAvgXY] found x y
        return [list $x $y]
    }
    set points [lmap item $below { load_point $item }]
    set sum_x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
    set sum_y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc flop_count {entry} {
    lassign $entry iterm below
    if {[llength $below] == 0} {
        return 1
    }
    tcl::mathop::+ {*}[lmap item $below { flop_count $item }]
}

# Point at a distance along a spine: across to the spine row, then west
proc spine_point {distance} {
    lassign $::spine_course rise spine_x pin_y spine_y
    if {$distance <= $rise} {
        set step [expr {$spine_y < $pin_y ? -$distance : $distance}]
        return [list $spine_x [expr {$pin_y + $step}]]
    }
    list [expr {$spine_x - ($distance - $rise)}] $spine_y
}

set spine_cells {}
foreach {clock gates} $port_gate_groups {
    set pin_box [[$block findBTerm $clock] getBBox]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

    # Loads of each gate, split by x into groups of at most the copy span
    set groups {}
    set all_y {}
    foreach unit $gates {
        set original [gate_inst $unit]
        set loads {}
        foreach entry [gate_sink_pins $original] {
            lassign [load_point $entry] x y
            lappend loads [list [microns $x] [microns $y] [flop_count $entry] [lindex $entry 0]]
            lappend all_y [microns $y]
        }
        set loads [lsort -real -index 0 $loads]
        # Groups west to east, each within the copy span and flop count
        set unit_groups {}
        set group {}
        set start 0.0
        set taken 0
        foreach load $loads {
            lassign $load x y flops
            if {[llength $group] > 0 && ($x - $start > $port_copy_span || $taken + $flops > $port_copy_flops)} {
                lappend unit_groups $group
                set group {}
                set taken 0
            }
            if {[llength $group] == 0} {
                set start $x
            }
            lappend group $load
            incr taken $flops
        }
        lappend unit_groups $group

        # A group of no more flops than a leaf takes gets one leaf, which
        # drives the whole group on one net. A group wider than a leaf's
        # reach is split at its widest gap in x: a leaf of 18 flops over
        # 380 um reached 179 ps at the clock pins at tt, over the 150 ps
        # limit.
        set index 0
        foreach group $unit_groups {
            set flops [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]]
            set span [expr {[lindex $group end 0] - [lindex $group 0 0]}]
            set parts [list $group]
            if {$flops <= $leaf_cluster_size && $span > $port_leaf_span && [llength $group] > 1} {
                set cut 1
                set widest -1.0
                for {set position 1} {$position < [llength $group]} {incr position} {
                    set gap [expr {[lindex $group $position 0] - [lindex $group [expr {$position - 1}] 0]}]
                    if {$gap > $widest} {
                        set widest $gap
                        set cut $position
                    }
                }
                set parts [list [lrange $group 0 [expr {$cut - 1}]] [lrange $group $cut end]]
                puts [format "Spine group %s: %d flops over %.0f um, split at a gap of %.0f um" $unit $flops $span $widest]
            }
            foreach part $parts {
                lappend groups [list $unit $index $part]
                incr index
            }
        }
    }
    set spine_y [median $all_y]

    # Course
    set spine_x [expr {$pin_x - $spine_inset}]
    set rise [expr {abs($spine_y - $pin_y)}]
    set taps {}
    foreach group $groups {
        lassign $group unit index loads
        set xs [lmap load $loads { lindex $load 0 }]
        set ys [lmap load $loads { lindex $load 1 }]
        set tap_x [expr {min($spine_x - 20.0, [median $xs])}]
        lappend taps [list [expr {$rise + $spine_x - $tap_x}] $tap_x [median $ys] $unit $index $loads]
    }
    set taps [lsort -real -index 0 $taps]
    set length [lindex $taps end 0]
    set stages [expr {max(1, int(ceil($length / $spine_spacing)))}]
    set spacing [expr {$length / $stages}]

    set ::spine_course [list $rise $spine_x $pin_y $spine_y]

    # Spine inverters
    set previous [[$block findBTerm $clock] getNet]
    set spine_nets {}
    set spine_starts {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name "clock_${clock}_spine_$stage"
        set previous [add_inverter $spine_inverter $name [spine_point [expr {$stage * $spacing}]] $previous]
        lappend spine_cells [$block findInst $name]
        lappend spine_nets $previous
        lappend spine_starts [expr {$stage * $spacing}]
    }
    puts [format "Spine %s: %d inverters, %.0f um apart, %.0f um long, row y %.1f" \
        $clock $stages $spacing $length $spine_y]

    # Gate copies at the taps
    # A gate sees the clock after an even number of inversions, so one or
    # two tap inverters follow the spine stage that passes its tap.
    set tap_count 0
    set tap_nets {}
    foreach tap $taps {
        lassign $tap distance tap_x tap_y unit index loads
        set feed [lindex $spine_nets 0]
        set parity 1
        foreach net $spine_nets start $spine_starts {
            if {$start <= $distance} {
                set feed $net
                set parity [expr {[lsearch $spine_nets $net] + 1}]
            }
        }
        set chain [expr {$parity % 2 ? [list $spine_tap_inverter] : [list $spine_tap_inverter $spine_tap_inverter]}]
        lassign [spine_point $distance] x y
        set input $feed
        set step 0.0
        foreach master $chain {
            set name "clock_${clock}_tap_$tap_count"
            set input [add_inverter $master $name [list [expr {$x + $step}] $y] $input]
            lappend spine_cells [$block findInst $name]
            set step [expr {$step + 4.0}]
            incr tap_count
        }
        lappend tap_nets $input

        # Inferred gates below the copy sit at the middle of their own
        # flops, which their tree then starts from
        foreach load $loads {
            lassign $load load_x load_y flops iterm
            if {$flops > 1} {
                place_cell [$iterm getInst] [list $load_x $load_y]
            }
        }

        set original [gate_inst $unit]
        if {$index == 0} {
            set cell $original
        } else {
            set cell [odb::dbInst_create $block [$original getMaster] "$unit.${gate_cell_name}_copy$index"]
            foreach term {GATE SCE} {
                [$cell findITerm $term] connect [[$original findITerm $term] getNet]
            }
            set gated [clock_net "[[[$original findITerm GCLK] getNet] getName]_copy$index"]
            [$cell findITerm GCLK] connect $gated
            foreach load $loads {
                set iterm [lindex $load 3]
                $iterm disconnect
                $iterm connect $gated
            }
        }
        [$cell findITerm CLK] disconnect
        [$cell findITerm CLK] connect $input
        place_cell $cell [list $tap_x [expr {($tap_y + $y) / 2}]]
        puts [format "Spine tap %s %s copy %d: %d loads, %d flops, tap at (%.1f, %.1f) after %d inversions" \
            $clock $unit $index [llength $loads] [tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] $x $y [expr {[llength $chain] + $parity}]]
    }

    # Only the first spine inverter stays on the pin
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[[$iterm getInst] getName] ne "clock_${clock}_spine_0"} {
            error "$clock still drives [[$iterm getInst] getName]"
        }
    }
    lappend ruled_nets {*}$spine_nets {*}$tap_nets
}
