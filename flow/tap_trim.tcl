# ----------------------------------------------------------------------------
# tap_trim.tcl
# Tap delay cells trimmed on extracted wires
# ----------------------------------------------------------------------------

# The tap balance of the tree stage pads every clk_core branch up to the
# latest one on global routes. Detailed routing still moves branches by a
# few tens of ps, so the latest branch can carry a delay cell that no
# longer buys anything. While the latest flop sits behind such a cell, the
# cell is swapped for the next shorter one, or taken out when it is the
# shortest, as long as every region and the domain stay within their skew
# limits less the margin below.
set trim_skew_margin 0.05
set trim_rounds      40

proc branch_cells {} {
    set cells {}
    foreach {region gate twin side} $::gate_pairs {
        foreach unit [region_units $region $gate $twin] {
            foreach cell [gate_cells $unit] {
                lappend cells [list $region [$cell getName]]
            }
        }
    }
    return $cells
}

# Earliest and latest flop of a branch at the slow corner; SRAM clock pins
# do not count, as in the trunk report
proc branch_span {cell_name} {
    set arrivals {}
    foreach pin [gate_clock_pins $cell_name] {
        set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
        if {![[$inst getMaster] isBlock]} {
            lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
        }
    }
    if {[llength $arrivals] == 0} {
        return {}
    }
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Delay cell straight ahead of a gate's clock pin
proc tap_delay {cell_name} {
    set net [[[[ord::get_db_block] findInst $cell_name] findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {[string match clock_*delay_* [$inst getName]] && [[$inst getMaster] getName] in $::balance_cells} {
        return $inst
    }
    return ""
}

# Spans of every branch, with the domain's and each region's limits
proc clock_spans {} {
    set spans {}
    foreach pair $::trim_cells {
        lassign $pair region name
        set span [branch_span $name]
        if {$span ne ""} {
            lappend spans [list $region $name {*}$span]
        }
    }
    return $spans
}

proc spans_within_limits {spans} {
    set early [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 2 }]]
    set late  [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 3 }]]
    if {$late - $early > $::domain_skew_limit - $::trim_skew_margin} {
        return 0
    }
    foreach region [lsort -unique [lmap span $spans { lindex $span 0 }]] {
        set members [lmap span $spans { expr {[lindex $span 0] eq $region ? $span : [continue]} }]
        set early [tcl::mathfunc::min {*}[lmap span $members { lindex $span 2 }]]
        set late  [tcl::mathfunc::max {*}[lmap span $members { lindex $span 3 }]]
        if {$late - $early > $::region_skew_limit - $::trim_skew_margin} {
            return 0
        }
    }
    return 1
}

# Worst setup slack over every scene, as the timer prints it
proc worst_setup {} {
    with_output_to_variable text {report_worst_slack -max}
    if {![regexp {worst slack max (-?[0-9.]+)} $text -> slack]} {
        error "no worst setup slack in: $text"
    }
    return $slack
}

proc latest_span {spans} {
    lindex [lsort -real -decreasing -index 3 $spans] 0
}

# Takes a delay cell out; its clock pins go back onto its input net
proc drop_delay {inst} {
    set feed [[$inst findITerm A] getNet]
    set net [[$inst findITerm X] getNet]
    set locked [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    if {[$feed getWire] ne "NULL"} {
        odb::dbWire_destroy [$feed getWire]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $feed
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $feed setDoNotTouch $locked
}

proc swap_delay {inst master} {
    $inst setDoNotTouch 0
    foreach term {A X} {
        set wire [[[$inst findITerm $term] getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# A step is also refused where it takes the worst setup slack below zero,
# since an earlier capture flop loses that much; hold is repaired after
set trim_cells [branch_cells]
set setup_before [worst_setup]
set spans [clock_spans]
set latest [latest_span $spans]
puts [format "Tap trim: latest flop %.3f ns behind %s, worst setup slack %.2f ns" [lindex $latest 3] [lindex $latest 1] $setup_before]
set trimmed 0
for {set round 0} {$round < $trim_rounds} {incr round} {
    set latest [latest_span $spans]
    lassign $latest region name early late
    set inst [tap_delay $name]
    if {$inst eq ""} {
        puts "Tap trim: the latest branch $name has no delay cell"
        break
    }
    set master [[$inst getMaster] getName]
    set shorter [lindex $balance_cells [expr {[lsearch $balance_cells $master] + 1}]]

    # A swap is timed on the extracted wires as they are; a cell taken out
    # is judged by its own stage delay, since its nets then change
    set setup_after $setup_before
    if {$shorter ne ""} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $shorter]
        set trial [clock_spans]
        set setup_after [worst_setup]
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch 1
    } else {
        set stage [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] \
            - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
        set trial [lmap span $spans {
            expr {[lindex $span 1] eq $name ? [list $region $name [expr {$early - $stage}] [expr {$late - $stage}]] : $span}
        }]
    }
    set after [latest_span $trial]
    if {[lindex $after 3] >= $late - 0.005 || ![spans_within_limits $trial] || $setup_after < min(0.0, $setup_before)} {
        puts [format "Tap trim: %s on %s kept, latest would be %.3f ns" $master $name [lindex $after 3]]
        break
    }
    if {$shorter ne ""} {
        swap_delay $inst $shorter
        $inst setDoNotTouch 1
        puts [format "Tap trim: %s on %s from %s to %s, latest flop %.3f -> %.3f ns" \
            [$inst getName] $name $master $shorter $late [lindex $after 3]]
    } else {
        puts [format "Tap trim: %s (%s) on %s taken out, latest flop %.3f -> %.3f ns" \
            [$inst getName] $master $name $late [lindex $after 3]]
        drop_delay $inst
    }
    incr trimmed
    set spans $trial
    set setup_before $setup_after
}
puts "Tap trim: $trimmed delay cells trimmed"
