# ----------------------------------------------------------------------------
# clock_network.tcl
# Clock cells, leaf nets and loads of each clock
# ----------------------------------------------------------------------------

# Environment: BUILD_DIR, STAGE

source flow/common.tcl

read_stage $::env(STAGE)
set block [ord::get_db_block]

# Outputs that carry the clock on through a cell
proc clock_output {inst term} {
    set master [[$inst getMaster] getName]
    if {$term eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
        return [$inst findITerm GCLK]
    }
    if {$term eq "A" && [[$inst getMaster] isSequential] == 0} {
        foreach name {X Y} {
            set output [$inst findITerm $name]
            if {$output ne "NULL"} {
                return $output
            }
        }
    }
    return "NULL"
}

set failed 0
set total_cells [dict create]
foreach clock {clk_core clk_tx clk_rx0 clk_rx1} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL no net on clock port $clock"
        set failed 1
        continue
    }
    set cells [dict create]
    set leaf_loads {}
    set small_leaves 0
    set sinks 0
    set leaf_drivers [dict create]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set net_sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [clock_output $inst [[$iterm getMTerm] getName]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                dict incr cells [[$inst getMaster] getName]
                lappend nets [$output getNet]
            } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                incr net_sinks
            }
        }
        if {$net_sinks > 0} {
            incr sinks $net_sinks
            lappend leaf_loads $net_sinks
            if {$net_sinks < 4} {
                incr small_leaves
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                dict incr leaf_drivers [[[$driver getInst] getMaster] getName]
            } else {
                dict incr leaf_drivers port
            }
        }
    }
    set leaves [llength $leaf_loads]
    set mean [expr {$leaves > 0 ? double($sinks) / $leaves : 0.0}]
    puts [format "Clock %-8s sinks %6d, leaf nets %5d, mean loads %5.1f, leaves under 4 loads %4d" \
        $clock $sinks $leaves $mean $small_leaves]
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
        puts [format "  cell %-34s %5d" [string map {sky130_fd_sc_hd__ {}} $master] $count]
        dict incr total_cells $master $count
    }
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $leaf_drivers] {
        puts [format "  leaf driver %-27s %5d" [string map {sky130_fd_sc_hd__ {}} $master] $count]
    }
}

puts "All clocks"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $total_cells] {
    puts [format "  cell %-34s %5d" [string map {sky130_fd_sc_hd__ {}} $master] $count]
}
if {$failed} {
    exit 1
}
