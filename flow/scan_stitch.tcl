# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location, and the scan_en tree
# ----------------------------------------------------------------------------

source flow/common.tcl

read_stage place
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The reset synchronisers must have been left as plain flops
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    if {[string match $unscanned_pattern [string map {. /} [$inst getName]]]} {
        error "[$inst getName] is a scan flop"
    }
    lappend scan_flops $inst
}

# ----------------------------------------------------------------------------
# Synchroniser pairs
# ----------------------------------------------------------------------------

# A first stage is always followed by its own second stage, so that its
# output feeds one flop alone and no chain ends on it.
array set follower {}
array set is_follower {}
foreach inst $scan_flops {
    if {![string match $first_stage_pattern [$inst getName]]} {
        continue
    }
    set next {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1} {
        error "synchroniser stage [$inst getName] feeds [llength $next] flops"
    }
    set follower([$inst getName]) [lindex $next 0]
    set is_follower([[lindex $next 0] getName]) 1
}

# Elements are a flop, or a first stage with its follower
set domain_elements [dict create]
foreach inst $scan_flops {
    if {[info exists is_follower([$inst getName])]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "[$inst getName] has no clock port"
    }
    set element [list $inst]
    if {[info exists follower([$inst getName])]} {
        lappend element $follower([$inst getName])
    }
    dict lappend domain_elements $clock $element
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Columns of elements, alternately upward and downward
proc columns {elements direction} {
    set column [dbu $::chain_column]
    set keyed {}
    foreach element $elements {
        lassign [centre [lindex $element 0]] x y
        set index [expr {$x / $column}]
        if {$direction eq "west"} {
            set index [expr {-$index}]
        }
        set rank [expr {$index % 2 == 0 ? $y : -$y}]
        lappend keyed [list $index $rank $element]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A loop that starts and ends at the given edge: out along the lower half,
# back along the upper half
proc loop_order {elements edge} {
    set by_height [lsort -integer -index 1 [lmap element $elements {
        list $element [lindex [centre [lindex $element 0]] 1]
    }]]
    set half [expr {[llength $by_height] / 2}]
    set lower [lmap item [lrange $by_height 0 [expr {$half - 1}]] { lindex $item 0 }]
    set upper [lmap item [lrange $by_height $half end] { lindex $item 0 }]
    set out  [expr {$edge eq "west" ? "east" : "west"}]
    concat [columns $lower $out] [columns $upper $edge]
}

# Horizontal strips of equal flop count, one chain each
proc split_strips {elements count} {
    set by_height [lsort -integer -index 1 [lmap element $elements {
        list $element [lindex [centre [lindex $element 0]] 1]
    }]]
    set total 0
    foreach item $by_height {
        incr total [llength [lindex $item 0]]
    }
    set strips {}
    set strip {}
    set filled 0
    foreach item $by_height {
        set element [lindex $item 0]
        lappend strip $element
        incr filled [llength $element]
        if {$filled * $count >= $total * ([llength $strips] + 1) && [llength $strips] < $count - 1} {
            lappend strips $strip
            set strip {}
        }
    }
    lappend strips $strip
    return $strips
}

set chains [dict create]
set domain_chains [dict create]
foreach {chain clock} $chain_clocks {
    dict lappend domain_chains $clock $chain
}
dict for {clock chain_list} $domain_chains {
    if {![dict exists $domain_elements $clock]} {
        error "no scan flops on $clock"
    }
    set edge [expr {[lindex $chain_list 0] in $west_chains ? "west" : "east"}]
    foreach chain $chain_list strip [split_strips [dict get $domain_elements $clock] [llength $chain_list]] {
        dict set chains $chain [loop_order $strip $edge]
    }
}
foreach clock [dict keys $domain_elements] {
    if {![dict exists $domain_chains $clock]} {
        error "scan flops on $clock have no chain"
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

foreach {chain clock} $chain_clocks {
    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    foreach element [dict get $chains $chain] {
        foreach inst $element {
            set data [$inst findITerm SCD]
            if {[$data getNet] ne "NULL"} {
                $data disconnect
            }
            $data connect $previous
            set previous [output_net $inst]
            incr length
        }
    }

    # The output port leaves its tie cell for the last flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach pin [$tie getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous
    puts [format "Chain %d on %-8s %6d flops" $chain $clock $length]
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# Splits pins at the median of the longer side until each part holds
# at most limit pins
proc bisect {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex [centre [$pin getInst]] 0 }]
    set ys [lmap pin $pins { lindex [centre [$pin getInst]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index 1 [lmap pin $pins { list $pin [lindex [centre [$pin getInst]] $axis] }]] { lindex $item 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]
}

# Level 0 drives the flops, and the levels above drive a few buffers each
# with strong cells, so that no branch spans more than its share of the die.
# The buffers are kept from timing repair once built, because it saw no
# path through the constant net and removed or shrank most of them in the
# first layout.
proc drive {net pins level} {
    set limit [expr {$level == 0 ? $::scan_enable_fanout : $::scan_enable_branches}]
    if {[llength $pins] <= $limit} {
        foreach pin $pins {
            $pin connect $net
        }
        return
    }
    set block [ord::get_db_block]
    set cell [expr {$level == 0 ? $::scan_enable_buffer : $::scan_enable_trunk_buffer}]
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    set index 0
    foreach group [bisect $pins $limit] {
        set name "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set x [tcl::mathop::+ {*}[lmap pin $group { lindex [centre [$pin getInst]] 0 }]]
        set y [tcl::mathop::+ {*}[lmap pin $group { lindex [centre [$pin getInst]] 1 }]]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend ::scan_enable_cells $buffer
        set branch [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $branch
        foreach pin $group {
            $pin connect $branch
        }
        lappend inputs [$buffer findITerm A]
        incr index
    }
    puts "scan_en level $level: $index buffers of $cell"
    drive $net $inputs [expr {$level + 1}]
}

# Placement may have buffered the net already. That tree is taken down to
# the flops' pins, and built again by location.
proc drop_unloaded {net keep} {
    while {$net ne "NULL" && [$net getName] ne [$keep getName]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            return
        }
        odb::dbNet_destroy $net
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return
        }
        set net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
    }
}

set scan_enable [port_net scan_en]
set enable_pins {}
set old_nets [dict create]
foreach inst $scan_flops {
    set pin [$inst findITerm SCE]
    lappend enable_pins $pin
    dict set old_nets [[$pin getNet] getName] [$pin getNet]
    $pin disconnect
}
foreach name [dict keys $old_nets] {
    drop_unloaded [$block findNet $name] $scan_enable
}

# Root buffer at the pin, so that the port drives one input alone
set root [odb::dbInst_create $block [$db findMaster $scan_enable_trunk_buffer] scan_enable_root]
set core [$block getCoreArea]
set pin_box [[$block findBTerm scan_en] getBBox]
set root_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
set root_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $scan_enable
set root_net [odb::dbNet_create $block scan_enable_root_net]
[$root findITerm X] connect $root_net
set scan_enable_cells [list $root]
drive $root_net $enable_pins 0
foreach cell $scan_enable_cells {
    $cell setDoNotTouch 1
}
clear_channels

global_connect
write_stage scan_stitch
write_verilog $build_dir/scan_stitch/scan_stitch.v
