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

# Via resistance
# The platform's technology LEF gives the cut layers no resistance, so the
# extraction counted every via as a short. On r15e it read a net between
# pins 544 um apart at 0.938 ns of slew where sign-off read 1.012 ns. The
# kit's nominal technology LEF gives each cut's resistance; it is read
# from the kit here and set on the layers before any extraction.
proc set_cut_resistances {} {
    set tlef [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
    set channel [open $tlef r]
    set layer ""
    set found {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$layer in {mcon via via2 via3 via4} && [regexp {^\s*RESISTANCE\s+([0-9.]+)} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            dict set found $layer $ohms
        }
    }
    close $channel
    if {[dict size $found] != 5} {
        error "cut resistances in $tlef: found $found, expected mcon, via, via2, via3, via4"
    }
    puts "Cut resistances (ohm per cut): $found"
}
set_cut_resistances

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
source flow/tap_trim.tcl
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

# Further rounds on the routed wires
# Limits repaired on the first extraction still left pins over the slew
# limit once the hold buffers were routed (1.67 ns against 1.0 at ss on
# r14d), so they are repaired again on an extraction of this routing,
# twice at most while pins stay over. The count is taken with test_mode
# and scan_en free, as sign-off's slew check sees their nets.
proc slew_violators {file {limit ""}} {
    set ports [get_ports {test_mode scan_en}]
    unset_case_analysis $ports
    if {$limit ne ""} {
        set_max_transition $limit [current_design]
    }
    report_check_types -max_slew -violators -digits 3 > $file
    if {$limit ne ""} {
        set_max_transition $::sdc_max_transition [current_design]
    }
    set_case_analysis 0 $ports
    set count 0
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[string match "*(VIOLATED)*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics -ext_model_file [corner_rc_rules max]
    write_spef $report_dir/repair_routed.spef
    read_spef $report_dir/repair_routed.spef
    set over [slew_violators $report_dir/slew_round$round.rpt]
    puts "Routed round $round: $over pins over the slew limit"
    if {$over == 0} {
        break
    }
    global_route -start_incremental
    repair_limits
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/route_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
}

# ----------------------------------------------------------------------------
# Repeaters on detoured routes
# ----------------------------------------------------------------------------

# The nets that stayed over the slew limit on r14e ran 1.5 to 2.0 mm of
# wire between pins 0.2 to 0.5 mm apart: their routes went round the
# crowded macro channel between u_stage1 and u_gcl0 through the strip
# below the south row, and repair, which sizes buffers on straight-line
# estimates, never saw that length. Each net still over gets a buffer at
# the point of its routed wire farthest from its pins, which halves the
# wire that each driver sees, and a weak buffer or inverter driving it is
# raised to size 8. The nets are taken at 0.93 ns, against the limit of
# 1.0 ns: on r15c and r15e, sign-off read pins at 1.004 to 1.012 ns that
# the flow read under the limit, and with the via resistance above the
# flow still read 0.975 ns for sign-off's 1.012 ns.
set sdc_max_transition 1.0
set repeater_slew      0.93
# Point of the net's routed wire farthest from both its driver and its
# nearest load, in database units
proc route_far_point {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads [list $x $y]
        }
    }
    set wire [$net getWire]
    if {$driver eq "" || [llength $loads] == 0 || $wire eq "NULL"} {
        return ""
    }
    lassign $driver dx dy
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set best ""
    set best_distance -1
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
            set near [expr {abs($x - $dx) + abs($y - $dy)}]
            foreach load $loads {
                lassign $load lx ly
                set near [expr {min($near, abs($x - $lx) + abs($y - $ly))}]
            }
            if {$near > $best_distance} {
                set best_distance $near
                set best [list $x $y]
            }
        }
    }
    return $best
}

# Nets of the pins over the slew limit in a report_check_types file
proc slew_nets {file} {
    set nets [dict create]
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    close $channel
    dict keys $nets
}

proc insert_repeaters {file master} {
    set block [ord::get_db_block]
    set count 0
    foreach name [slew_nets $file] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { continue }
        set point [route_far_point $net]
        if {$point eq ""} {
            puts "Repeater: $name has no routed wire, left"
            continue
        }
        lassign $point x y
        set wire [$net getWire]
        set length [expr {[$wire getLength] / 1000.0}]
        insert_buffer -net $name -buffer_cell $master -location [list [microns $x] [microns $y]] \
            -buffer_name long_route_$count -net_name long_route_${count}_net
        puts [format "Repeater on %s (%.0f um of wire) at (%.1f, %.1f)" $name $length [microns $x] [microns $y]]
        incr count
    }
    return $count
}

proc raise_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(sky130_fd_sc_hd__(buf|inv))_[1-6]$} $master -> family]} {
            $inst swapMaster [[ord::get_db] findMaster ${family}_8]
            puts "Driver [$inst getName] raised from $master to ${family}_8"
        }
    }
}

extract_parasitics -ext_model_file [corner_rc_rules max]
write_spef $report_dir/repair_routed.spef
read_spef $report_dir/repair_routed.spef
set over [slew_violators $report_dir/slew_repeaters.rpt $repeater_slew]
puts "Before repeaters: $over pins over $repeater_slew ns"
if {$over > 0} {
    global_route -start_incremental
    foreach name [slew_nets $report_dir/slew_repeaters.rpt] {
        raise_driver [[ord::get_db_block] findNet $name]
    }
    puts "Repeaters: [insert_repeaters $report_dir/slew_repeaters.rpt sky130_fd_sc_hd__buf_8]"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/route_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
    extract_parasitics -ext_model_file [corner_rc_rules max]
    write_spef $report_dir/repair_routed.spef
    read_spef $report_dir/repair_routed.spef
    puts "After repeaters: [slew_violators $report_dir/slew_final.rpt] pins over the slew limit,\
        [slew_violators $report_dir/slew_final_margin.rpt $repeater_slew] over $repeater_slew ns"
}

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
