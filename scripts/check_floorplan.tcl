# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets on a placed design
# ----------------------------------------------------------------------------

# Environment: FLOORPLAN_DEF, PLACED_DEF, FLOW_SETTINGS (optional)

source flow/common.tcl

set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def    $::env(PLACED_DEF)

# Targets
set target_utilisation 0.45
set target_aspect      1.5
set target_layers      {met1 met2 met3 met4}
set target_chains {
    0 clk_core
    1 clk_core
    2 clk_core
    3 clk_core
    4 clk_core
    5 clk_tx
    6 clk_rx0
    7 clk_rx1
}
set utilisation_tolerance 0.02
set aspect_tolerance      0.05
set chain_balance         0.02

set failures 0
proc verdict {rule problems} {
    if {[llength $problems] == 0} {
        puts "Floorplan PASS $rule"
        return
    }
    incr ::failures
    foreach problem [lrange $problems 0 9] {
        puts "Floorplan FAIL $rule: $problem"
    }
    if {[llength $problems] > 10} {
        puts "Floorplan FAIL $rule: [expr {[llength $problems] - 10}] more"
    }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set problems {}
if {abs($utilisation - $target_utilisation) > 1e-6} {
    lappend problems "utilisation setting $utilisation, target $target_utilisation"
}
if {abs($aspect_ratio - $target_aspect) > 1e-6} {
    lappend problems "aspect ratio setting $aspect_ratio, target $target_aspect"
}
if {$chain_clocks ne $target_chains} {
    lappend problems "chain clocks {$chain_clocks}, target {$target_chains}"
}
lassign [split $signal_layers -] low_layer high_layer
if {$low_layer ni $target_layers || $high_layer ni $target_layers} {
    lappend problems "signal layers $signal_layers outside [join $target_layers {, }]"
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
    if {$layer ni $target_layers} {
        lappend problems "pin layer $layer outside [join $target_layers {, }]"
    }
}
if {$south_orient ne "R0" || $north_orient ne "MX"} {
    lappend problems "row orientations $south_orient and $north_orient, target R0 and MX"
}
verdict settings $problems

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_views
read_def $placed_def
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc cell_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc is_physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]
          || [string match *__tap* [$master getName]]}
}

# Utilisation at the floorplan: synthesised cells and macros over the core
set channel [open $floorplan_def r]
set in_components 0
set used_area 0.0
foreach line [split [read $channel] \n] {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master ne "NULL" && ![is_physical $master]} {
            set used_area [expr {$used_area + [cell_area $master]}]
        }
    }
}
close $channel
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set floorplan_utilisation [expr {$used_area / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set problems {}
if {abs($floorplan_utilisation - $target_utilisation) > $utilisation_tolerance} {
    lappend problems [format "utilisation %.3f at the floorplan, target %.2f" $floorplan_utilisation $target_utilisation]
}
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    lappend problems [format "core aspect %.3f, target %.2f" $aspect $target_aspect]
}
puts [format "Floorplan utilisation %.3f, core %.1f x %.1f um, aspect %.3f" \
    $floorplan_utilisation [microns [$core dx]] [microns [$core dy]] $aspect]
verdict utilisation $problems

# Macro orientation and rows
set problems {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {row orientation side} [list $south_row R0 south $north_row MX north] {
    foreach unit $row {
        set inst [find_macro $unit]
        if {[$inst getOrient] ne $orientation} {
            lappend problems "$unit is [$inst getOrient], the $side row is $orientation"
        }
        set box [$inst getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($side eq "south") != ($centre < $core_middle)} {
            lappend problems "$unit is not in the $side row"
        }
    }
}
verdict macros $problems

# Keep-outs: no standard cell in a channel between two macros of a row
proc row_boxes {row} {
    set boxes {}
    foreach unit $row {
        set box [[find_macro $unit] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lsort -integer -index 0 $boxes
}
set channels {}
foreach row [list $south_row $north_row] {
    set boxes [row_boxes $row]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        lappend channels [list [lindex $left 2] [expr {max([lindex $left 1], [lindex $right 1])}] \
                               [lindex $right 0] [expr {min([lindex $left 3], [lindex $right 3])}]]
    }
}
set problems {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend problems "[$inst getName] lies in the channel at x [format %.1f [microns $x0]] um"
            break
        }
    }
}
verdict keep_outs $problems

# Band between the rows
set band_y0 [tcl::mathfunc::max {*}[lmap box [row_boxes $south_row] { lindex $box 3 }]]
set band_y1 [tcl::mathfunc::min {*}[lmap box [row_boxes $north_row] { lindex $box 1 }]]

# Pins: edge and height per interface, layers met1 to met4
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge inside
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    }
    list $edge $y $layer
}

proc ports_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc chain_port_names {chains} {
    set names {}
    foreach chain $chains {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

set problems {}
set groups [list \
    host   west [concat [ports_of $host_pins] [chain_port_names $west_chains]] \
    port0  east [ports_of $east_port0] \
    middle east [concat [ports_of $east_middle] [chain_port_names $east_chains]] \
    port1  east [ports_of $east_port1]]
array set heights {}
foreach {group edge names} $groups {
    set heights($group) {}
    foreach name $names {
        lassign [pin_place $name] pin_edge y layer
        if {$pin_edge ne $edge} {
            lappend problems "$name is on the $pin_edge edge, $group pins go $edge"
            continue
        }
        if {$y < $band_y0 || $y > $band_y1} {
            lappend problems "$name lies outside the logic band"
        }
        lappend heights($group) $y
    }
}
foreach {lower upper} {port1 middle middle port0} {
    if {[llength $heights($lower)] && [llength $heights($upper)] \
            && [tcl::mathfunc::max {*}$heights($lower)] >= [tcl::mathfunc::min {*}$heights($upper)]} {
        lappend problems "$lower pins are not all below $upper pins"
    }
}
lassign [pin_place clk_core] edge y
if {$edge ne "west" || $y > $band_y0} {
    lappend problems "clk_core is not at the south-west corner"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set place [pin_place [$bterm getName]]
    if {[llength $place] == 0} {
        lappend problems "[$bterm getName] has no pin"
    } elseif {[lindex $place 2] ni $target_layers} {
        lappend problems "[$bterm getName] is on [lindex $place 2]"
    }
}
verdict pins $problems

# Signal wires, where any are routed
set problems {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 15} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $target_layers} {
            lappend problems "[$net getName] is routed on [$layer getName]"
            break
        }
    }
}
verdict routing_layers $problems

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set problems {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set visited [dict create]
set lengths [dict create]
foreach {chain clock} $target_chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        if {[dict exists $visited [$next getName]]} {
            lappend problems "chain $chain runs into [$next getName] a second time"
            break
        }
        dict set visited [$next getName] $chain
        set source [clock_source [[$next findITerm CLK] getNet]]
        if {$source ne $clock} {
            lappend problems "chain $chain on $clock holds [$next getName] on $source"
        }
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$net eq "NULL" || [$out getNet] ne $net} {
        lappend problems "chain $chain does not end at scan_out\[$chain\]"
    }
    if {$last ne "" && [string match $first_stage_pattern [$last getName]]} {
        lappend problems "chain $chain ends on the synchroniser stage [$last getName]"
    }
    dict set lengths $chain $length
    puts "Floorplan chain $chain on $clock: $length flops"
}
if {[dict size $visited] != $scan_flops} {
    lappend problems "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops are in no chain"
}
set core_lengths [lmap {chain clock} $target_chains { expr {$clock eq "clk_core" ? [dict get $lengths $chain] : [continue]} }]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest - $shortest > max(2, $chain_balance * $longest)} {
    lappend problems "clk_core chains range from $shortest to $longest flops"
}
verdict chains $problems

if {$failures > 0} {
    puts "Floorplan check: $failures rules failed"
    exit 1
}
puts "Floorplan check: every rule passed"
