# ----------------------------------------------------------------------------
# idle_groups.tcl
# Power of each run by clock-tree group
# ----------------------------------------------------------------------------

# Sourced by idle_power.tcl once the design is read. Every instance is put
# into one group by walking each clock from its port through buffers and
# gates, and power_groups prints the power of each group for the activity
# that is loaded.

proc clock_gate_master {master} {
    string match *lclkp* [$master getName]
}

proc clock_buffer_master {master} {
    regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv)} [$master getName]
}

proc flop_master {master} {
    regexp {__(s?df|s?edf|dfx|dfr|dfs|dlx)} [$master getName]
}

# Group of a tree cell, gate or flop from the clock and what lies above it
proc tree_label {clock_name above kind} {
    if {$clock_name eq "clk_core"} {
        switch -glob -- $above {
            trunk      { set part "trunk and tap delays" }
            regional_a { set part "always-on branches" }
            regional_g { set part "regional branches" }
            inferred   { set part "under inferred gates" }
        }
        return "clk_core $kind, $part"
    }
    switch -- $above {
        trunk    { set part "ungated" }
        port     { set part "under port gates" }
        port_on  { set part "under always-on twins" }
        inferred { set part "under inferred gates" }
        default  { set part "ungated" }
    }
    return "port clocks $kind, $part"
}

set ::group_of [dict create]
foreach clock_name {clk_core clk_tx clk_rx0 clk_rx1} {
    set port [[ord::get_db_block] findBTerm $clock_name]
    if {$port eq "NULL"} {
        error "no clock port $clock_name"
    }
    set queue [list [list [$port getNet] trunk]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net above
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $::group_of $name]} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock]} {
                dict set ::group_of $name macros
                continue
            }
            if {[clock_gate_master $master]} {
                if {[string match u_gate_a* $name]} {
                    set below regional_a
                    set kind "regional gates"
                } elseif {[string match u_gate_g* $name]} {
                    set below regional_g
                    set kind "regional gates"
                } elseif {[string match u_gate_*_on* $name]} {
                    set below port_on
                    set kind "port gates"
                } elseif {[string match u_gate_* $name]} {
                    set below port
                    set kind "port gates"
                } else {
                    set below inferred
                    set kind "inferred gates"
                }
                dict set ::group_of $name [tree_label $clock_name $above $kind]
                set output [$inst findITerm GCLK]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $below]
                }
                continue
            }
            if {[flop_master $master]} {
                dict set ::group_of $name [tree_label $clock_name $above flops]
                continue
            }
            if {[clock_buffer_master $master]} {
                dict set ::group_of $name [tree_label $clock_name $above "tree cells"]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $above]
                    }
                }
                continue
            }
            dict set ::group_of $name "other cells"
        }
    }
}

proc power_groups {run} {
    set scene [sta::cmd_scene]
    set totals [dict create]
    set counts [dict create]
    set found 0
    foreach inst [get_cells *] {
        set name [[sta::sta_to_db_inst $inst] getName]
        set group "other cells"
        if {[dict exists $::group_of $name]} {
            set group [dict get $::group_of $name]
            incr found
        }
        if {$group eq "macros"} {
            continue
        }
        set total [lindex [sta::instance_power $inst $scene] 3]
        dict incr counts $group
        if {![dict exists $totals $group]} {
            dict set totals $group 0.0
        }
        dict set totals $group [expr {[dict get $totals $group] + 1000.0 * $total}]
    }
    if {$found != [dict size $::group_of]} {
        error "$run: [expr {[dict size $::group_of] - $found}] clock-tree instances not found by name"
    }
    foreach group [lsort [dict keys $totals]] {
        puts [format "Idle group %-8s %-45s %7d %9.3f" $run $group [dict get $counts $group] [dict get $totals $group]]
    }
}
