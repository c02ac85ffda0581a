# ----------------------------------------------------------------------------
# scan_restitch.tcl
# Scan chains stitched again by clock arrival
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# Shift hold margin at ff
# A link holds at ff while its capturing flop's clock arrives less than
# this after its launching flop's. From the ff_n40C_1v95 Liberty at a clock
# slew of 0.08 ns and 2 fF on Q, the shortest clock-to-output of the scan
# flops is 0.187 ns (sdfrtp_1), 0.178 ns after the 0.95 early derate, and
# the largest SCD hold time is -0.056 ns (sedfxtp). The shift constraints
# take 0.05 ns of hold uncertainty. The early and late derates differ by
# 0.10 on the part of the two clock paths that they do not share, about
# 1.0 ns on a link between branches at ff (0.8 ns below the clk_core trunk
# taps, 1.0 to 1.4 ns below the port-clock roots).
set restitch_clock_to_output 0.178
set restitch_scan_hold       -0.056
set restitch_uncertainty     0.050
set restitch_derate_spread   0.10
set restitch_unshared        1.0
set shift_hold_margin [expr {$restitch_clock_to_output - $restitch_scan_hold - $restitch_uncertainty \
    - $restitch_derate_spread * $restitch_unshared}]
puts [format "Shift hold margin at ff: %.3f + %.3f - %.3f - %.2f x %.1f = %.3f ns" \
    $restitch_clock_to_output [expr {-$restitch_scan_hold}] $restitch_uncertainty \
    $restitch_derate_spread $restitch_unshared $shift_hold_margin]

# Order window
# The order lets a link rise by at most this much. Hold repair pads every
# link under its own 0.1 ns margin, and on the stitch of r16b the placed
# estimate had links between branches padded from a rise of 0.04 ns on
# (16 of 454 links at +0.04 ns, 1 of 970 at +0.02 ns).
set restitch_window 0.03

# A step to another branch counts this much longer, so that a chain stays
# in a branch while it has flops near by
set restitch_branch_penalty 50.0
set restitch_bin            50.0
set lockup_cell             sky130_fd_sc_hd__dlxtn_1

# A link that rises by the margin but by less than this is left to hold
# repair, which pads it with a delay cell or two. A lock-up latch is state
# that the tree stage's register-by-register proof cannot pair with the
# stitched netlist, so it goes only where the rise is larger.
set lockup_rise             0.2

set shift_scene ""
foreach {corner role} $timing_corners {
    if {$role eq "min"} {
        set shift_scene shift_$corner
    }
}
if {$shift_scene eq ""} {
    error "no fast corner among $timing_corners"
}

# ----------------------------------------------------------------------------
# Present chains
# ----------------------------------------------------------------------------

proc driven_net {inst} {
    foreach term {X Y} {
        set iterm [$inst findITerm $term]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc is_buffer {master} {
    regexp {__(clk)?(buf|inv|bufinv|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|dlybuf4s[0-9]+)_[0-9]+$} $master
}

# Scan data inputs and scan outputs that a net reaches through buffers and
# inverter pairs, which repair may have put on a link shared with logic, and
# through lock-up latches; each with whether it passed a latch
proc chain_successors {net} {
    set found {}
    set queue [list [list $net 0 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] current inverted latched
        set queue [lrange $queue 1 end]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]] && !$inverted} {
                lappend found [list $bterm $latched]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set term [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$term eq "SCD"} {
                if {!$inverted} {
                    lappend found [list $inst $latched]
                }
            } elseif {$term eq "D" && $master eq $::lockup_cell} {
                lappend queue [list [[$inst findITerm Q] getNet] $inverted 1]
            } elseif {$term eq "A" && [is_buffer $master]} {
                set flips [regexp {__(clk)?(inv|bufinv)_} $master]
                lappend queue [list [driven_net $inst] [expr {$inverted ^ $flips}] $latched]
            }
        }
    }
    return $found
}

# Flops of a chain, each with whether its scan data passes a latch
proc read_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set links {}
    while {1} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            error "scan chain $chain: [llength $next] successors after [llength $links] flops"
        }
        lassign [lindex $next 0] object latched
        if {[string match *dbBTerm* $object]} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "scan chain $chain ends at [$object getName]"
            }
            return $links
        }
        lappend links [list $object $latched]
        set net [[$object findITerm Q] getNet]
    }
}

set present_chains [dict create]
foreach {chain clock} $chain_clocks {
    dict set present_chains $chain [lmap link [read_chain $chain] { lindex $link 0 }]
}

# ----------------------------------------------------------------------------
# Clock branches and arrivals
# ----------------------------------------------------------------------------

# The clock gate that a clock net passes last, or the clock port
proc clock_branch {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "no clock branch above [$net getName]"
}

# Midway between the early and the late rising arrival
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2}
}

proc timer_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {![info exists restitch_parasitics]} {
    set restitch_parasitics -placement
}
estimate_parasitics $restitch_parasitics
set_mode shift
array unset flop_arrival
array unset flop_branch
dict for {chain flops} $present_chains {
    foreach inst $flops {
        set name [$inst getName]
        set flop_arrival($name) [clock_arrival [get_pins [timer_name $inst]/CLK] $shift_scene]
        set flop_branch($name) [clock_branch [[$inst findITerm CLK] getNet]]
    }
}

# Scan data hold at ff before any edit
proc scan_hold {pins scene} {
    with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -to $pins -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $::hold_margin -format end -digits 4
    }
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {/SCD\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            lappend slacks $slack
        }
    }
    set negative [llength [lmap slack $slacks { expr {$slack < 0 ? 1 : [continue]} }]]
    set worst [expr {[llength $slacks] > 0 ? [tcl::mathfunc::min {*}$slacks] : "over $::hold_margin"}]
    list $worst $negative [llength $slacks]
}

proc scan_data_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
            lappend pins [get_pins [timer_name $inst]/SCD]
        }
    }
    return $pins
}

set scan_pins [scan_data_pins]
lassign [scan_hold $scan_pins $shift_scene] worst negative padded
puts "Scan data hold in $shift_scene before restitch: worst $worst ns, $negative under 0, $padded under the repair margin $hold_margin ns"

# ----------------------------------------------------------------------------
# Elements
# ----------------------------------------------------------------------------

# Net behind the repair buffers on a net
proc buffered_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match *__buf_* [[$inst getMaster] getName]] && ![string match *__dlygate* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# An element is a flop, or a synchroniser first stage with its second stage
array unset element_flops
set clock_elements [dict create]
set count 0
foreach {chain clock} $chain_clocks {
    set flops [dict get $present_chains $chain]
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        set element [list $inst]
        if {[string match $first_stage_pattern [$inst getName]]} {
            set follower [lindex $flops [expr {$index + 1}]]
            if {$follower eq "" || [buffered_source [[$follower findITerm D] getNet]] ne [[$inst findITerm Q] getNet]} {
                error "synchroniser stage [$inst getName] is not followed by its second stage"
            }
            lappend element $follower
            incr index
        }
        if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock} {
            error "[$inst getName] on chain $chain is not clocked by $clock"
        }
        set element_flops($count) $element
        dict lappend clock_elements $clock $count
        incr count
    }
}

array unset element_entry
array unset element_exit
foreach id [array names element_flops] {
    set element_entry($id) [centre [lindex $element_flops($id) 0]]
    set element_exit($id) [centre [lindex $element_flops($id) end]]
}

proc element_arrival {id} {
    set ::flop_arrival([[lindex $::element_flops($id) 0] getName])
}

proc element_branch {id} {
    set ::flop_branch([[lindex $::element_flops($id) 0] getName])
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Nearest element first, among those that arrive no more than the window
# below the latest one left, so that every link falls or rises by less
# than the window. Bins of the die keep the search local.
# Branches are not visited strictly one after another: 402 of the 460
# branches are inferred gates of a few flops spread over the port clocks'
# area, and on r16b that order took the scan links from 336 mm to 781 mm.
proc arrival_order {elements start} {
    set window $::restitch_window
    set bin $::restitch_bin
    set penalty $::restitch_branch_penalty
    set sorted [lsort -real -decreasing -index 1 [lmap id $elements { list $id [element_arrival $id] }]]
    foreach id $elements {
        set branch_of($id) [element_branch $id]
    }
    set total [llength $sorted]
    array set bins {}
    array set done {}
    set admitted 0
    set top 0
    set order {}
    lassign $start x y
    set branch ""
    while {[llength $order] < $total} {
        while {[info exists done([lindex $sorted $top 0])]} {
            incr top
        }
        set floor [expr {[lindex $sorted $top 1] - $window}]
        while {$admitted < $total && [lindex $sorted $admitted 1] >= $floor} {
            set id [lindex $sorted $admitted 0]
            lassign $::element_entry($id) ex ey
            set key "[expr {int($ex / $bin)}],[expr {int($ey / $bin)}]"
            dict set bins($key) $id 1
            incr admitted
        }
        set column [expr {int($x / $bin)}]
        set row [expr {int($y / $bin)}]
        set best ""
        set best_cost 0.0
        for {set ring 0} {$ring < 1000} {incr ring} {
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                if {abs($i - $column) == $ring} {
                    set rows {}
                    for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                        lappend rows $j
                    }
                } else {
                    set rows [list [expr {$row - $ring}] [expr {$row + $ring}]]
                }
                foreach j $rows {
                    if {![info exists bins($i,$j)]} {
                        continue
                    }
                    foreach id [dict keys $bins($i,$j)] {
                        lassign $::element_entry($id) ex ey
                        set cost [expr {abs($ex - $x) + abs($ey - $y)}]
                        if {$branch_of($id) ne $branch} {
                            set cost [expr {$cost + $penalty}]
                        }
                        if {$best eq "" || $cost < $best_cost} {
                            set best $id
                            set best_cost $cost
                        }
                    }
                }
            }
            if {$best ne "" && ($ring - 1) * $bin > $best_cost} {
                break
            }
        }
        lassign $::element_entry($best) ex ey
        dict unset bins([expr {int($ex / $bin)}],[expr {int($ey / $bin)}]) $best
        set done($best) 1
        lappend order $best
        lassign $::element_exit($best) x y
        set branch $branch_of($best)
    }
    return $order
}

proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc element_size {id} {
    llength $::element_flops($id)
}

# Pieces of equal flop count, in order
proc split_order {order count} {
    set total 0
    foreach id $order {
        incr total [element_size $id]
    }
    set pieces {}
    set piece {}
    set filled 0
    foreach id $order {
        if {$filled * $count >= $total * ([llength $pieces] + 1) && [llength $pieces] < $count - 1} {
            lappend pieces $piece
            set piece {}
        }
        lappend piece $id
        incr filled [element_size $id]
    }
    lappend pieces $piece
    return $pieces
}

# The element nearest the scan input goes first and the one nearest the
# scan output last
proc pin_ends {piece chain} {
    set input [pin_centre "scan_in\[$chain\]"]
    set output [pin_centre "scan_out\[$chain\]"]
    set first [lindex [lsort -real -index 1 [lmap id $piece { list $id [distance $input $::element_entry($id)] }]] 0 0]
    set rest [lmap id $piece { expr {$id eq $first ? [continue] : $id} }]
    set last [lindex [lsort -real -index 1 [lmap id $rest { list $id [distance $output $::element_exit($id)] }]] 0 0]
    set rest [lmap id $rest { expr {$id eq $last ? [continue] : $id} }]
    concat [list $first] $rest [list $last]
}

set new_chains [dict create]
set clock_chains [dict create]
foreach {chain clock} $chain_clocks {
    dict lappend clock_chains $clock $chain
}
dict for {clock chains} $clock_chains {
    set order [arrival_order [dict get $clock_elements $clock] [pin_centre "scan_in\[[lindex $chains 0]\]"]]
    foreach chain $chains piece [split_order $order [llength $chains]] {
        set flops {}
        foreach id [pin_ends $piece $chain] {
            lappend flops {*}$element_flops($id)
        }
        dict set new_chains $chain $flops
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Half-perimeter length of a chain's links, from pin to pin
proc chain_length {chain flops} {
    set points [list [pin_centre "scan_in\[$chain\]"]]
    foreach inst $flops {
        lappend points [centre $inst]
    }
    lappend points [pin_centre "scan_out\[$chain\]"]
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + [distance $a $b]}]
    }
    return $length
}

# The net that the scan input's port buffer drives
proc chain_input {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [driven_net [[lindex $loads 0] getInst]]
    }
    return $net
}

# A lock-up latch beside the launching flop, open while its clock is low
proc lockup_latch {launch chain index} {
    set block [ord::get_db_block]
    set name "scan_lockup_${chain}_$index"
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_cell] $name]
    set clock [[$launch findITerm CLK] getNet]
    set locked [$clock isDoNotTouch]
    $clock setDoNotTouch 0
    [$latch findITerm GATE_N] connect $clock
    $clock setDoNotTouch $locked
    [$latch findITerm D] connect [[$launch findITerm Q] getNet]
    set output [odb::dbNet_create $block "${name}_net"]
    [$latch findITerm Q] connect $output
    set box [$launch getBBox]
    $latch setOrient [$launch getOrient]
    $latch setLocation [$box xMax] [$box yMin]
    $latch setPlacementStatus PLACED
    return $output
}

# Buffers left without a load are taken out, up to the first cell that
# drives something else
proc drop_unloaded {names} {
    set block [ord::get_db_block]
    set dropped 0
    while {[llength $names] > 0} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![is_buffer [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr dropped
        if {$input ne "NULL"} {
            lappend names [$input getName]
        }
    }
    return $dropped
}

# Links that rise by the margin or more, and whether a latch holds them
proc late_links {links} {
    set late 0
    set unlatched 0
    set launch ""
    foreach link $links {
        lassign $link inst latched
        if {$launch ne ""} {
            set rise [expr {$::flop_arrival([$inst getName]) - $::flop_arrival([$launch getName])}]
            if {$rise >= $::shift_hold_margin} {
                incr late
            }
            if {$rise >= $::lockup_rise && !$latched} {
                incr unlatched
            }
        }
        set launch $inst
    }
    list $late $unlatched
}

set old_nets {}
set lockups {}
set padded_links {}
foreach {chain clock} $chain_clocks {
    set flops [dict get $new_chains $chain]
    foreach inst $flops {
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} {
            lappend old_nets [[$data getNet] getName]
            $data disconnect
        }
    }

    set previous [chain_input $chain]
    set launch ""
    set latches 0
    foreach inst $flops {
        if {$launch ne ""} {
            set rise [expr {$flop_arrival([$inst getName]) - $flop_arrival([$launch getName])}]
            if {$rise >= $lockup_rise} {
                set previous [lockup_latch $launch $chain $latches]
                lappend lockups [format "  chain %d: %s -> %s, %+.3f ns" $chain [$launch getName] [$inst getName] $rise]
                incr latches
            } elseif {$rise >= $shift_hold_margin} {
                lappend padded_links [format "  chain %d: %s -> %s, %+.3f ns" $chain [$launch getName] [$inst getName] $rise]
            }
        }
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        set launch $inst
    }

    # The output port's buffer, or the port itself, takes the last flop.
    # The port buffer is kept from repair, so the lock is lifted for the edit.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [is_buffer [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        lappend old_nets [[$input getNet] getName]
        set locked [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $input disconnect
        $input connect $previous
        $driver setDoNotTouch $locked
    } else {
        lappend old_nets [$port_net getName]
        $bterm disconnect
        $bterm connect $previous
    }
}
puts "Buffers left without a load and taken out: [drop_unloaded [lsort -unique $old_nets]]"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The chains are read back from the netlist
set rows {}
set totals [dict create latches 0 before 0 after 0 unlatched 0 length_before 0.0 length_after 0.0]
foreach {chain clock} $chain_clocks {
    set links [read_chain $chain]
    set flops [lmap link $links { lindex $link 0 }]
    if {$flops ne [dict get $new_chains $chain]} {
        error "scan chain $chain reads back otherwise than it was stitched"
    }
    set old [dict get $present_chains $chain]
    set latches [llength [lmap link $links { expr {[lindex $link 1] ? 1 : [continue]} }]]
    lassign [late_links [lmap inst $old { list $inst 0 }]] late_before
    lassign [late_links $links] late unlatched
    set before [chain_length $chain $old]
    set after [chain_length $chain $flops]
    puts [format "Chain %d on %-8s %6d flops" $chain $clock [llength $flops]]
    lappend rows [format "  %-5d %-8s %6d %8d %12d %11d %10d %10.0f %10.0f" $chain $clock [llength $flops] $latches $late_before $late $unlatched $before $after]
    dict incr totals latches $latches
    dict incr totals before $late_before
    dict incr totals after $late
    dict incr totals unlatched $unlatched
    dict set totals length_before [expr {[dict get $totals length_before] + $before}]
    dict set totals length_after [expr {[dict get $totals length_after] + $after}]
}
puts "Scan restitch by chain (links that rise by the margin of [format %.3f $shift_hold_margin] ns or more at ff, lengths in um)"
puts [format "  %-5s %-8s %6s %8s %12s %11s %10s %10s %10s" chain clock flops latches "late r16b" "late now" unlatched "r16b" "now"]
foreach row $rows {
    puts $row
}
puts "Lock-up latches: [dict get $totals latches]"
foreach line $lockups {
    puts $line
}
puts "Scan links left to hold repair, rising by the margin but less than $lockup_rise ns: [llength $padded_links]"
foreach line $padded_links {
    puts $line
}
puts "Scan links that rise by the margin or more: [dict get $totals before] before, [dict get $totals after] after, [dict get $totals unlatched] of them by $lockup_rise ns or more without a latch"
puts [format "Scan link length: %.1f mm before, %.1f mm after" \
    [expr {[dict get $totals length_before] / 1000}] [expr {[dict get $totals length_after] / 1000}]]
if {[dict get $totals unlatched] > 0} {
    error "scan links rise by $lockup_rise ns or more without a lock-up latch"
}

estimate_parasitics -placement
lassign [scan_hold [scan_data_pins] $shift_scene] worst negative padded
puts "Scan data hold in $shift_scene after restitch: worst $worst ns, $negative under 0, $padded under the repair margin $hold_margin ns"
set_mode func
