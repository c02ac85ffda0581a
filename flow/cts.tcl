# ----------------------------------------------------------------------------
# cts.tcl
# Subtrees, tap balance and timing repair after the tree
# ----------------------------------------------------------------------------

source flow/common.tcl

read_corner_stage clock_trunk $timing_corners
read_modes $timing_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
set block [ord::get_db_block]
set db [ord::get_db]
set first_corner [lindex $timing_corners 0]

# ----------------------------------------------------------------------------
# Subtrees
# ----------------------------------------------------------------------------

# One tree under every clock gate, and the port clocks from their pins
set regional_nets {}
set port_gate_nets {}
set gated_nets {}
set port_nets {}
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
    }
    if {[regexp {^u_gate_[ga][1-4][./]} [$inst getName]]} {
        lappend regional_nets [$net getName]
    } elseif {[regexp {^u_gate_(tx|rx)} [$inst getName]]} {
        lappend port_gate_nets [$net getName]
    } else {
        lappend gated_nets [$net getName]
    }
}
set core_nets [lmap net [concat $regional_nets $gated_nets] {
    expr {[clock_source [$block findNet $net]] eq "clk_core" ? $net : [continue]}
}]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set name [get_name $port]
        if {$name ne "clk_core" && ![dict exists $port_gate_groups $name]} {
            lappend port_nets [[[$block findBTerm $name] getNet] getName]
        }
    }
}
puts "Tree roots: [llength $regional_nets] regional, [llength $port_gate_nets] port gates, [llength $gated_nets] inferred gates, [llength $port_nets] ports"

# Gates in series on clk_core take the strongest gate cell, because an
# inferred gate of the smallest size took 0.69 ns into its own tree at ss
foreach net $core_nets {
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    if {$net ni $regional_nets && [[$driver getMaster] getName] ne $series_gate_cell} {
        replace_cell [$driver getName] $series_gate_cell
        # A gate held beside its twin by the trunk stage grows here, so it
        # is legalised again with the rest
        if {[$driver getPlacementStatus] eq "FIRM"} {
            $driver setPlacementStatus PLACED
        }
    }
}

# Gates directly below a regional gate or twin are left out of its tree
# and hang on the gate's output beside it, where the trunk stage placed
# them. In its tree, the tree builder put them four levels down.
set series_pins {}
foreach net $regional_nets {
    foreach iterm [[$block findNet $net] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [$inst findITerm GCLK] ne "NULL"} {
            lappend series_pins [list [$inst getName] $net]
            $iterm disconnect
        }
    }
}

# Inferred gates first, so that the trees above them balance their branches.
# Each call builds only the nets that it is given and keeps the trees of the
# calls before it. Built in one call with their gates, the port clocks put
# their own flops, the port registers among them, up to 1.0 ns ahead of the
# gated flops and their mean arrival.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Gates below an explicit gate inside a unit (the window timer, the clk_tx
# settings) are built one nesting level at a time, innermost first. Built
# in one call with their parent, they left the window timer's flops up to
# 0.4 ns behind the rest of clk_a1.
proc gate_children {net_name} {
    set children {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        set gated [[$iterm getInst] findITerm GCLK]
        if {![$iterm isOutputSignal] && $gated ne "NULL" && [$gated getNet] ne "NULL"} {
            lappend children [[$gated getNet] getName]
        }
    }
    return $children
}

# An inferred gate with no more loads than a leaf, close together, drives
# them itself: a tree would add a leaf cell and its delay for nothing
proc gate_drives_directly {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set loads 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getInst] findITerm GCLK] ne "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs [microns $x]
        lappend ys [microns $y]
        incr loads
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    expr {$loads <= $::direct_gate_loads && $span <= $::direct_gate_span}
}

proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

# Direct drive, tried on the strongest gate cell
# Gates of 16 flops within 150 um gave up to 0.34 ns at ss and 210 ps at
# tt. Where the slew estimate misses the aim, the gate is split into
# copies on the same enable, each driving the flops of one part of the
# span, instead of taking a leaf cell and its delay.
proc split_gate {net_name parts} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set gate [[$net getFirstOutput] getInst]
    set fixed [expr {[$gate getPlacementStatus] eq "FIRM"}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set size [expr {int(ceil([llength $loads] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {[llength $group] == 0} {
            continue
        }
        if {$part == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$part"]
            foreach term {GATE SCE} {
                [$cell findITerm $term] connect [[$gate findITerm $term] getNet]
            }
            # A gate below a regional gate or twin is off its clock net
            # until that tree is built, and its copies join it then
            if {[[$gate findITerm CLK] getNet] ne "NULL"} {
                [$cell findITerm CLK] connect [[$gate findITerm CLK] getNet]
            } else {
                foreach pin $::series_pins {
                    if {[lindex $pin 0] eq [$gate getName]} {
                        lappend ::series_pins [list [$cell getName] [lindex $pin 1]]
                        break
                    }
                }
            }
            set part_net [odb::dbNet_create $block "${net_name}_split$part"]
            $part_net setSigType CLOCK
            [$cell findITerm GCLK] connect $part_net
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $part_net
            }
        }
        # A gate held beside its parent at a tap keeps its place, and its
        # copies sit next to it
        if {$fixed} {
            lassign [$gate getLocation] x y
            $cell setLocation [expr {$x + $part * [[$gate getMaster] getWidth]}] $y
        } else {
            set cx [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            $cell setLocation [expr {$cx - [[$cell getMaster] getWidth] / 2}] $cy
        }
        if {$cell ne $gate} {
            $cell setPlacementStatus PLACED
        }
    }
}

set_propagated_clock [all_clocks]
set direct_candidates [dict create]
foreach net $gated_nets {
    if {[gate_drives_directly $net]} {
        set driver [[[$block findNet $net] getFirstOutput] getInst]
        dict set direct_candidates $net [[$driver getMaster] getName]
        replace_cell [$driver getName] $series_gate_cell
    }
}
estimate_parasitics -placement
set split_count 0
dict for {net master} $direct_candidates {
    set slew [load_slew [$block findNet $net]]
    if {$slew > $clock_pin_slew} {
        # The gate's own 0.05 ns of slew does not scale with its load
        split_gate $net [expr {min(4, int(ceil(($slew - 0.05) / ($clock_pin_slew - 0.05))))}]
        incr split_count
    }
}
tie_gate_copies
estimate_parasitics -placement
set direct_slew 0.0
set split_trees 0
dict for {net master} $direct_candidates {
    set parts [concat [list $net] [lmap index {1 2 3} { expr {[$block findNet ${net}_split$index] ne "NULL" ? "${net}_split$index" : [continue]} }]]
    set worst [tcl::mathfunc::max {*}[lmap part $parts { load_slew [$block findNet $part] }]]
    # Parts still over the aim, mostly beside a tap where the wire to the
    # flops stays, get a tree each
    if {$worst > $clock_pin_slew} {
        dict unset direct_candidates $net
        foreach part [lrange $parts 1 end] {
            lappend gated_nets $part
            if {$net in $core_nets} {
                lappend core_nets $part
            }
        }
        incr split_trees
        continue
    }
    set direct_slew [expr {max($direct_slew, $worst)}]
}
puts [format "Gates that drive their flops: %d, %d split, %d split gates given trees, worst estimated slew %.3f ns" \
    [dict size $direct_candidates] $split_count $split_trees $direct_slew]

set direct_nets {}
# Clock cells only in the trees
# The tree builder still chose buf_16 and buf_12 for long clock wires
# while the data buffers were allowed.
set data_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__inv_*}]
set_dont_use $data_buffers

set built {}
set waiting $gated_nets
while {[llength $waiting] > 0} {
    set level {}
    foreach net $waiting {
        set ready 1
        foreach child [gate_children $net] {
            if {$child in $gated_nets && $child ni $built} {
                set ready 0
            }
        }
        if {$ready} {
            lappend level $net
        }
    }
    if {[llength $level] == 0} {
        error "clock gates nested in a loop: $waiting"
    }
    puts "Inferred and unit gates, level of [llength $level] nets"
    set direct [lmap net $level { expr {[dict exists $direct_candidates $net] ? $net : [continue]} }]
    set core_level [lmap net $level { expr {$net in $core_nets && $net ni $direct ? $net : [continue]} }]
    set port_level [lmap net $level { expr {$net in $core_nets || $net in $direct ? [continue] : $net} }]
    puts "  [llength $direct] gates drive their loads without a tree"
    foreach net $direct {
        set driver [[[$block findNet $net] getFirstOutput] getInst]
        if {[[$driver getMaster] getName] ne $series_gate_cell} {
            replace_cell [$driver getName] $series_gate_cell
        }
    }
    lappend direct_nets {*}$direct
    if {[llength $core_level] > 0} {
        clock_tree_synthesis -clk_nets $core_level -max_skew $tree_skew -buf_list $port_tree_cells \
            -sink_clustering_buffer $leaf_cell -sink_clustering_size $leaf_cluster_size -max_slew $port_tree_slew
    }
    if {[llength $port_level] > 0} {
        clock_tree_synthesis -clk_nets $port_level -max_skew $tree_skew -no_inverters -buf_list $port_tree_cells \
            -sink_clustering_buffer $leaf_cell -sink_clustering_size $leaf_cluster_size -max_slew $port_tree_slew
    }
    set built [concat $built $level]
    set waiting [lmap net $waiting { expr {$net in $level ? [continue] : $net} }]
}
set regional_built 0
foreach {region leaf} $regional_leaf_cells {
    set nets [lmap net $regional_nets { expr {[regexp "^u_gate_\[ga\][string index $region 1]\[./\]" [[[[$block findNet $net] getFirstOutput] getInst] getName]] ? $net : [continue]} }]
    puts "Region $region: [llength $nets] gate nets, leaves of $leaf"
    clock_tree_synthesis -clk_nets $nets -max_skew $tree_skew \
        -buf_list $regional_tree_buffers -root_buf $regional_tree_root -max_slew $regional_tree_slew \
        -sink_clustering_buffer $leaf -sink_clustering_size $leaf_cluster_size
    incr regional_built [llength $nets]
}
if {$regional_built != [llength $regional_nets]} {
    error "regional trees built for $regional_built of [llength $regional_nets] gate nets"
}
foreach pin $series_pins {
    lassign $pin name net
    [[$block findInst $name] findITerm CLK] connect [$block findNet $net]
}
clock_tree_synthesis -clk_nets $port_gate_nets -max_skew $tree_skew -no_inverters -buf_list $port_tree_cells \
    -sink_clustering_buffer $leaf_cell -sink_clustering_size $leaf_cluster_size -max_slew $port_tree_slew
if {[llength $port_nets] > 0} {
    clock_tree_synthesis -clk_nets $port_nets -max_skew $tree_skew -no_inverters -buf_list $port_tree_cells \
        -max_slew $port_tree_slew
}
report_cts
unset_dont_use $data_buffers
set_dont_use $dont_use_cells

# Leaves over the clock-pin slew aim take the x16 cell of their kind
estimate_parasitics -placement
set stronger {
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
set raised {}
foreach net [$block getNets] {
    if {[$net getFirstOutput] eq "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[dict exists $stronger $master] && [load_slew $net] > $clock_pin_slew} {
        lappend raised [list $driver [dict get $stronger $master]]
    }
}
foreach pair $raised {
    lassign $pair driver master
    replace_cell [$driver getName] $master
}
puts "Leaves raised to the x16 cell for their slew: [llength $raised]"

# Tree nets over the split limit
# On r22a the tree builder left one clkbuf_16 of clk_a4 driving nine
# leaves spread over 570 um, 0.73 ns at ss on placement estimates, and the
# leaves below it read up to 156 ps at tt on 13 register clock pins. A tree
# net whose loads are all clock cells and whose slew is over the limit is
# split at the widest gap of its loads along its longer side, and the part
# farther from the driver takes a copy of the driver at its centre, on the
# same input. Tap balance below evens out the copy's delay.
proc is_clock_cell {inst} {
    regexp {__clk(buf|inv)_} [[$inst getMaster] getName]
}

proc split_tree_net {net name} {
    set block [ord::get_db_block]
    set output [$net getFirstOutput]
    set driver [$output getInst]
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend points [list $iterm $x $y]
        }
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $points]} {incr i} {
        set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    set low [lrange $points 0 [expr {$cut - 1}]]
    set high [lrange $points $cut end]
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set low_centre [expr {[tcl::mathop::+ {*}[lmap point $low { lindex $point $axis }]] / double([llength $low])}]
    set high_centre [expr {[tcl::mathop::+ {*}[lmap point $high { lindex $point $axis }]] / double([llength $high])}]
    set far [expr {abs($high_centre - $driver_at) >= abs($low_centre - $driver_at) ? $high : $low}]

    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach point $far {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $far { lindex $point 1 }]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $far { lindex $point 2 }]] / double([llength $far]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return [list [llength $far] [expr {[llength $points] - [llength $far]}]]
}

set split_candidates {}
foreach net [$block getNets] {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isDoNotTouch] || ![is_clock_cell [$output getInst]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]} }]
    if {[llength $loads] < 2 || [llength [lmap inst $loads { expr {[is_clock_cell $inst] ? [continue] : $inst} }]] > 0} {
        continue
    }
    set slew [load_slew $net]
    if {$slew > $tree_net_slew_limit} {
        lappend split_candidates [list $net $slew]
    }
}
set tree_splits 0
foreach candidate $split_candidates {
    lassign $candidate net slew
    lassign [split_tree_net $net tree_split_$tree_splits] moved kept
    puts [format "Tree net %s at %.3f ns split: %d loads kept, %d on tree_split_%d" [$net getName] $slew $kept $moved $tree_splits]
    incr tree_splits
}
if {$tree_splits > 0} {
    estimate_parasitics -placement
    foreach candidate $split_candidates {
        set net [lindex $candidate 0]
        puts [format "Tree net %s after the split: %.3f ns" [$net getName] [load_slew $net]]
    }
    for {set i 0} {$i < $tree_splits} {incr i} {
        set net [$block findNet tree_split_${i}_net]
        puts [format "Tree net %s: %.3f ns" [$net getName] [load_slew $net]]
    }
}
puts "Tree nets split for their slew: $tree_splits"

# Gates that the tree builder left driving a few flops far apart take a
# leaf at the middle of their loads
set gate_leaves 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
        continue
    }
    if {[dict exists $direct_candidates [$net getName]] || [load_slew $net] <= $clock_pin_slew} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getInst] findITerm GCLK] ne "NULL" || !([$master isSequential] || [$master isBlock])} {
                set points {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend points [list [microns $x] [microns $y]]
        }
    }
    if {[llength $points] == 0} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    insert_buffer -net [$net getName] -buffer_cell $leaf_cell -location [list $x $y] \
        -buffer_name gate_leaf_$gate_leaves -net_name gate_leaf_${gate_leaves}_net
    incr gate_leaves
}
puts "Leaves added below gates left driving their flops: $gate_leaves"

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# Late arrival, which is the slow corner's in this session
proc pin_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# A branch is placed by the midpoint of its earliest and latest flop, so
# that a lopsided branch cannot hold the domain's spread over its limit
# while its mean looks centred
proc branch_midpoint {cell_name} {
    set values [lmap pin [gate_clock_pins $cell_name] { pin_arrival $pin }]
    set offset 0.0
    if {[info exists ::route_offsets] && [dict exists $::route_offsets $cell_name]} {
        set offset [dict get $::route_offsets $cell_name]
    }
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 + $offset}
}

# A delay cell between the trunk and the gate's clock pin
proc insert_delay {cell_name master index} {
    set block [ord::get_db_block]
    set gate [$block findInst $cell_name]
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set name "clock_delay_$index"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    # The trunk nets are kept from repair, so the lock is lifted for the edit
    set locked [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $clock_pin disconnect
    [$cell findITerm A] connect $feed
    $feed setDoNotTouch $locked
    [$cell findITerm X] connect $net
    $clock_pin connect $net
    lassign [$gate getLocation] x y
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth]}] $y
    $cell setPlacementStatus PLACED
    return $cell
}

proc remove_delay {cell} {
    set feed [[$cell findITerm A] getNet]
    set net [[$cell findITerm X] getNet]
    set locked [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $feed
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    $feed setDoNotTouch $locked
}

# ----------------------------------------------------------------------------
# Balance inside a branch with gates in series
# ----------------------------------------------------------------------------

# Clock pins below a net, through buffers, inverters and gates
proc net_sinks {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output "NULL"
            foreach term {X Y GCLK} {
                if {[$inst findITerm $term] ne "NULL"} {
                    set output [$inst findITerm $term]
                }
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend nets [$output getNet]
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc pins_midpoint {pins} {
    set values [lmap pin $pins { pin_arrival $pin }]
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
}

# The flops straight below a gate with gates in series beside them come
# a gate delay earlier than those behind the series gates, so delay cells
# ahead of the root of their tree bring them level. On the first trial of
# the midpoint balance they spread the A1 branch over 0.59 ns.
set parents [lsort -unique [lmap pin $series_pins { lindex $pin 1 }]]
set series_delay_count 0
foreach parent $parents {
    set net [$block findNet $parent]
    set children [lmap pin $series_pins { expr {[lindex $pin 1] eq $parent ? [lindex $pin 0] : [continue]} }]
    set root ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ni $children} {
            set root [$iterm getInst]
        }
    }
    if {$root eq ""} {
        continue
    }
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        set series_sinks [concat {*}[lmap child $children { net_sinks [[[$block findInst $child] findITerm GCLK] getNet] }]]
        set direct_sinks [net_sinks [[$root findITerm [expr {[$root findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]]
        set series_midpoint [pins_midpoint $series_sinks]
        set direct_midpoint [pins_midpoint $direct_sinks]
        set short [expr {$series_midpoint - $direct_midpoint}]
        puts [format "Series balance %s: direct %.3f, behind series gates %.3f" $parent $direct_midpoint $series_midpoint]
        if {$short < $balance_step} {
            break
        }
        # The cell that leaves the smallest difference, tried one by one;
        # the delay cell's slew slows the root as well, so even the
        # smallest one adds about 0.45 ns there
        set best ""
        set best_residual [expr {abs($short)}]
        foreach master $balance_cells {
            set name "clock_series_delay_$series_delay_count"
            set cell [odb::dbInst_create $block [$db findMaster $master] $name]
            set delayed [odb::dbNet_create $block "${name}_net"]
            $delayed setSigType CLOCK
            set root_pin [$root findITerm A]
            $root_pin disconnect
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $delayed
            $root_pin connect $delayed
            lassign [$root getLocation] x y
            $cell setLocation [expr {max(0, $x - [[$cell getMaster] getWidth])}] $y
            $cell setPlacementStatus PLACED
            estimate_parasitics -placement
            set added [expr {[pins_midpoint $direct_sinks] - $direct_midpoint}]
            if {abs($short - $added) < $best_residual} {
                set best $master
                set best_residual [expr {abs($short - $added)}]
                set best_added $added
            }
            $root_pin disconnect
            [$cell findITerm A] disconnect
            [$cell findITerm X] disconnect
            $root_pin connect $net
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $delayed
        }
        if {$best eq ""} {
            break
        }
        set name "clock_series_delay_$series_delay_count"
        set cell [odb::dbInst_create $block [$db findMaster $best] $name]
        set delayed [odb::dbNet_create $block "${name}_net"]
        $delayed setSigType CLOCK
        set root_pin [$root findITerm A]
        $root_pin disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $delayed
        $root_pin connect $delayed
        lassign [$root getLocation] x y
        $cell setLocation [expr {max(0, $x - [[$cell getMaster] getWidth])}] $y
        $cell setPlacementStatus PLACED
        puts [format "  %s: %s adds %.3f of %.3f" $parent $best $best_added $short]
        incr series_delay_count
        set root $cell
    }
}
puts "Delay cells below gates with gates in series: $series_delay_count"

# Gate cells of each clock whose branches are balanced against each
# other, every copy of a gate among them
proc cell_names {units} {
    set names {}
    foreach unit $units {
        foreach cell [gate_cells $unit] {
            lappend names [$cell getName]
        }
    }
    return $names
}
set balance_groups [dict create clk_core [cell_names [concat {*}[lmap {region gate twin side} $gate_pairs { region_units $region $gate $twin }]]]]
dict for {clock gates} $port_gate_groups {
    dict set balance_groups $clock [cell_names $gates]
}

proc clocks_flops {cell_name} {
    foreach pin [gate_clock_pins $cell_name] {
        if {![[[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc branch_midpoints {{parasitics -placement}} {
    estimate_parasitics $parasitics
    set midpoints {}
    dict for {clock cells} $::balance_groups {
        foreach cell $cells {
            dict set midpoints $cell [branch_midpoint $cell]
        }
    }
    return $midpoints
}

# Branch arrivals on global routes
# Balanced on placement estimates, the routed clk_core tree came out 0.35
# to 0.5 ns later, and unevenly: the G1 copies' distribution nets gained
# most, so the branches padded up to the window timer's became the latest.
# The tree is therefore routed globally once, and each branch keeps the
# difference between its routed and estimated midpoint through the balance.
proc global_route_tree {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach {layer adjustment} $::route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    foreach net [lsort [lmap net [[ord::get_db_block] getNets] {
        expr {[string match clock_trunk_*_net [$net getName]] ? [$net getName] : [continue]} }]] {
        report_wire_length -net $net -global_route
    }
}

set estimated [branch_midpoints]
global_route_tree
set routed [branch_midpoints -global_routing]
set ::route_offsets [dict create]
dict for {cell midpoint} $routed {
    dict set ::route_offsets $cell [expr {$midpoint - [dict get $estimated $cell]}]
    puts [format "Branch %-28s estimate %.3f, global route %.3f, offset %+.3f" $cell \
        [dict get $estimated $cell] $midpoint [dict get $::route_offsets $cell]]
}

# Every branch is brought up to the latest one of its clock, one delay cell
# at a time
set delay_count 0
set latest [dict create]
for {set round 0} {$round < 12} {incr round} {
    set midpoints [branch_midpoints]
    # A copy that clocks SRAMs alone is balanced up to the rest but does
    # not set the level, since the insertion limit is taken at the flops
    if {[dict size $latest] == 0} {
        dict for {clock cells} $balance_groups {
            dict set latest $clock [tcl::mathfunc::max {*}[lmap cell $cells {
                expr {[clocks_flops $cell] ? [dict get $midpoints $cell] : [continue]}
            }]]
        }
    }
    puts [format "Balance round %d: %s" $round [join [lmap {cell midpoint} $midpoints { format "%s %.3f" $cell $midpoint }] ", "]]
    set changed 0
    dict for {cell midpoint} $midpoints {
        dict for {clock cells} $balance_groups {
            if {$cell in $cells} {
                set target [dict get $latest $clock]
            }
        }
        set short [expr {$target - $midpoint}]
        if {$short < $balance_step} {
            continue
        }
        # Longest cell that does not overshoot
        foreach master $balance_cells {
            set inst [insert_delay $cell $master $delay_count]
            estimate_parasitics -placement
            set added [expr {[branch_midpoint $cell] - $midpoint}]
            if {$added <= $short + $balance_step} {
                puts [format "  %s: %s adds %.3f of %.3f" $cell $master $added $short]
                incr delay_count
                set changed 1
                break
            }
            remove_delay $inst
        }
    }
    if {!$changed} {
        break
    }
}
puts "Delay cells at the taps: $delay_count"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# ----------------------------------------------------------------------------
# Port registers of the port clocks
# ----------------------------------------------------------------------------

# The port budgets count from each clock's mean arrival, so the port
# registers' distance from it is reported here; sign-off holds it.
proc clock_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# Registers of the clock on paths from data inputs or to outputs
proc port_registers {clock} {
    set clocked [dict create]
    foreach cell [all_registers -clock $clock -cells] {
        dict set clocked [get_full_name $cell] 1
    }
    set inputs {}
    foreach port [all_inputs] {
        if {![regexp $::port_register_skip [get_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![regexp $::port_register_skip [get_name $port]]} {
            lappend outputs $port
        }
    }
    set found [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                        [get_fanin -to $outputs -startpoints_only -only_cells]] {
        set name [get_full_name $cell]
        if {[dict exists $clocked $name]} {
            dict set found $name 1
        }
    }
    dict keys $found
}

proc report_port_registers {} {
    estimate_parasitics -placement
    foreach clock $::port_clocks {
        set mean [clock_mean $clock]
        set earliest 0.0
        set latest 0.0
        set registers [port_registers $clock]
        foreach name $registers {
            set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
            set earliest [expr {min($earliest, $offset)}]
            set latest [expr {max($latest, $offset)}]
        }
        puts [format "Port registers of %s: %d, mean arrival %.3f ns, from %+.3f to %+.3f ns of it" \
            $clock [llength $registers] $mean $earliest $latest]
    }
}
report_port_registers

# Early port registers
# Sign-off holds each port register within 0.5 ns of its clock's mean
# arrival. On r14e the three port registers of clk_tx on one leaf read
# 0.482 ns early here and 0.575 ns early after routing. A leaf that
# carries a port register earlier than the aim below gets one delay cell
# after its driver, chosen so that the leaf's port registers come nearest
# the mean without passing the late bound; the cell's clock pins keep
# their slew within the leaf's own or the ceiling below. Routing and
# repair moved port registers by up to 0.26 ns against the mean (the
# receive capture leaf of clk_rx0 on r15b, -0.15 ns here and -0.41 ns
# routed), so the aim is 0.12 ns, and the late bound 0.25 ns.
set port_register_aim    0.12
set port_register_late   0.25
set port_leaf_slew_limit 0.25
set port_leaf_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}

# Clock pins of a net's loads with their worst slew at this corner
proc leaf_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

# A delay cell between a leaf net's driver and its loads, beside the driver
proc insert_leaf_delay {net master name} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            $iterm disconnect
            $iterm connect $leaf
        }
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $leaf
    lassign [$driver getLocation] x y
    $cell setLocation [expr {max(0, $x - [[$cell getMaster] getWidth])}] $y
    $cell setPlacementStatus PLACED
    return $cell
}

# Offsets from the mean of the port registers on one leaf net
proc leaf_offsets {net mean registers} {
    set offsets {}
    foreach iterm [$net getITerms] {
        # The database escapes brackets in names, the timer does not
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {![$iterm isOutputSignal] && [dict exists $registers $name]} {
            lappend offsets [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
        }
    }
    return $offsets
}

set port_leaf_count 0
set port_leaves_refused {}
foreach clock $port_clocks {
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set mean [clock_mean $clock]
        set registers [dict create]
        foreach name [port_registers $clock] {
            dict set registers $name 1
        }
        # Leaf nets with an early port register
        set leaves [dict create]
        dict for {name unused} $registers {
            set pin [get_pins $name/CLK]
            set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
            if {$offset < -$port_register_aim} {
                set net [[[$block findInst $name] findITerm CLK] getNet]
                if {[$net getName] ni $port_leaves_refused} {
                    dict set leaves [$net getName] 1
                }
            }
        }
        if {[dict size $leaves] == 0} {
            break
        }
        foreach net_name [dict keys $leaves] {
            set net [$block findNet $net_name]
            set before [leaf_offsets $net $mean $registers]
            set slew_ceiling [expr {max($port_leaf_slew_limit, [leaf_sink_slew $net])}]
            set best ""
            set best_offset 0.0
            foreach master $port_leaf_cells {
                set inst [insert_leaf_delay $net $master port_leaf_delay_$port_leaf_count]
                set leaf [[$inst findITerm X] getNet]
                estimate_parasitics -placement
                set after [leaf_offsets $leaf $mean $registers]
                set early [tcl::mathfunc::min {*}$after]
                set late [tcl::mathfunc::max {*}$after]
                set slew [leaf_sink_slew $leaf]
                set fits [expr {$late <= $port_register_late && $slew <= $slew_ceiling}]
                puts [format "  %s %s: port registers %+.3f..%+.3f ns of the mean, clock slew %.3f%s" \
                    $net_name $master $early $late $slew [expr {$fits ? "" : ", refused"}]]
                remove_delay $inst
                if {$fits && ($best eq "" || abs($early) < abs($best_offset))} {
                    set best $master
                    set best_offset $early
                }
            }
            if {$best ne ""} {
                insert_leaf_delay $net $best port_leaf_delay_$port_leaf_count
                incr port_leaf_count
                puts [format "Port leaf %s of %s: %s, earliest port register %+.3f -> %+.3f ns" \
                    $net_name $clock $best [tcl::mathfunc::min {*}$before] $best_offset]
            } else {
                puts "Port leaf $net_name of $clock: no delay cell fits"
                lappend port_leaves_refused $net_name
            }
        }
    }
}
puts "Delay cells on port leaves: $port_leaf_count"
report_port_registers

# Balanced branches on global routes
unset ::route_offsets
global_route_tree
set routed [branch_midpoints -global_routing]
dict for {clock cells} $balance_groups {
    set values [lmap cell $cells { expr {[clocks_flops $cell] ? [dict get $routed $cell] : [continue]} }]
    puts [format "Balanced on global routes %s: branch midpoints %.3f to %.3f ns" $clock \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
dict for {cell midpoint} $routed {
    puts [format "Balanced branch %-28s global route %.3f" $cell $midpoint]
}

# Scan chains again, from the arrivals of the balanced tree on global
# routes
set restitch_parasitics -global_routing
source flow/scan_restitch.tcl

# Clock cells stay as built
# Timing repair otherwise resized the tree builder's clkbuf_16 cells into
# buf_16, which draw more power on every edge.
set clock_cells 0
set nets [lmap clock {clk_core clk_tx clk_rx0 clk_rx1} { [$block findBTerm $clock] getNet }]
set seen [dict create]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
        if {[$iterm isOutputSignal] || (!$gate && [[$inst getMaster] isSequential]) || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach term {X Y GCLK} {
            set output [$inst findITerm $term]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
                if {$term ne "GCLK" && ![$inst isDoNotTouch]} {
                    $inst setDoNotTouch 1
                    incr clock_cells
                }
            }
        }
    }
}
puts "Clock cells kept from repair: $clock_cells"

detailed_placement
estimate_parasitics -placement
repair_limits
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Legal placement
clear_channels
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach scene [sta::scenes] {
    puts "Scene [$scene name]"
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_clock_latency

write_stage cts
write_verilog $build_dir/cts/cts.v
