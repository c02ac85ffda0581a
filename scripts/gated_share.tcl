# ----------------------------------------------------------------------------
# gated_share.tcl
# Share of core flops behind the regional clock gates
# ----------------------------------------------------------------------------

# Environment: GATED_DEF, FLOW_SETTINGS (optional)

source flow/common.tcl

set share_limit 0.90

# Gates by role, from the settings
set regional_gates  {}
set always_on_gates {}
set region_of [dict create]
foreach {region regional twin side} $gate_pairs {
    lappend regional_gates $regional
    lappend always_on_gates $twin
    dict set region_of $regional $region
    dict set region_of $twin $region
}

read_views
read_def $::env(GATED_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

# The wrapper of a gate cell, such as u_gate_g1 for u_gate_g1.u_cell or
# for a copy of it, u_gate_g1.u_cell_copy2
proc gate_wrapper {inst} {
    set name [$inst getName]
    foreach gate [concat $::regional_gates $::always_on_gates] {
        foreach separator {. /} {
            set cell "$gate$separator$::gate_cell_name"
            if {$name eq $cell || [string match ${cell}_copy* $name]} {
                return $gate
            }
        }
    }
    return ""
}

# Follows a clock net back through buffers, inverters and other gates.
# The result is the nearest named gate (or none) and the port reached.
array set traced {}
proc trace_clock {net} {
    set start [$net getName]
    if {[info exists ::traced($start)]} {
        return $::traced($start)
    }
    set gate ""
    set port ""
    while {$net ne "NULL"} {
        set key [$net getName]
        if {[info exists ::traced($key)]} {
            lassign $::traced($key) earlier_gate port
            if {$gate eq ""} {
                set gate $earlier_gate
            }
            break
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            break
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
        if {$gate eq ""} {
            set gate [gate_wrapper $driver]
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }

    # Only the first net is kept, since a net further up may lie before
    # the gate that was found
    set result [list $gate $port]
    set ::traced($start) $result
    return $result
}

# ----------------------------------------------------------------------------
# Core flops
# ----------------------------------------------------------------------------

set core_flops 0
set gated [dict create]
set always_on [dict create]
set direct 0
set always_on_units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        continue
    }
    lassign [trace_clock $clock_net] gate port
    if {$port ne "clk_core"} {
        continue
    }
    incr core_flops
    if {$gate in $regional_gates} {
        dict incr gated $gate
    } elseif {$gate in $always_on_gates} {
        dict incr always_on $gate
        set unit [lindex [split [$inst getName] "./"] 0]
        dict set always_on_units $gate $unit [expr {[dict exists $always_on_units $gate $unit] ? [dict get $always_on_units $gate $unit] + 1 : 1}]
    } else {
        incr direct
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc count_of {counts gate} {
    expr {[dict exists $counts $gate] ? [dict get $counts $gate] : 0}
}

proc percent {part whole} {
    expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

puts [format "%-22s %8s %10s %8s" "Region" "Gated" "Always-on" "Share"]
set gated_total 0
foreach {region regional twin side} $gate_pairs {
    set on_gate [count_of $gated $regional]
    set on_twin [count_of $always_on $twin]
    incr gated_total $on_gate
    puts [format "Gated share %-10s %8d %10d %7.1f%%" $region $on_gate $on_twin [percent $on_gate [expr {$on_gate + $on_twin}]]]
}
puts [format "Gated share %-10s %8s %10d" "no gate" "-" $direct]

puts ""
foreach twin $always_on_gates {
    if {![dict exists $always_on_units $twin]} {
        puts [format "Always-on %-10s no flops" $twin]
        continue
    }
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $always_on_units $twin]] {
        puts [format "Always-on %-10s %-24s %6d" $twin $unit $count]
    }
}

puts ""
set share [expr {$core_flops > 0 ? double($gated_total) / $core_flops : 0.0}]
set summary [format "%d of %d clk_core flops behind a regional gate (%.1f%%, limit %.0f%%)" \
    $gated_total $core_flops [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]
if {$core_flops == 0 || $share < $share_limit} {
    puts "Gated share FAIL: $summary"
    exit 1
}
puts "Gated share PASS: $summary"
