# ----------------------------------------------------------------------------
# trunk_report.tcl
# clk_core insertion, skew, port registers and gate enables
# ----------------------------------------------------------------------------

# Environment: STAGE, MODE, CORNER, and TRUNK_REPORT_DIR if the report goes
# elsewhere than the stage's trunk folder

source flow/common.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)
read_corner_stage $stage [dict create $corner [dict get $report_corners $corner]]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Extracted wires where the stage has them, else estimates
# They are loaded again after the constraints, whose loads would
# otherwise be timed wrongly.
set spef $build_dir/$stage/$corner.spef
proc load_parasitics {} {
    if {[file exists $::spef]} {
        read_spef $::spef
    } else {
        estimate_parasitics -placement
    }
}
load_parasitics

# The SDC's slew limit is kept as the constraints are read
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set values [lsearch -all -inline -not -glob $args -*]
    set ::sdc_slew_limit [lindex $values 0]
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
load_parasitics

set report_dir $build_dir/$stage/trunk
if {[info exists ::env(TRUNK_REPORT_DIR)]} {
    set report_dir $::env(TRUNK_REPORT_DIR)
}
file mkdir $report_dir
set channel [open $report_dir/$mode.$corner.rpt w]
set failures {}

proc line {text} {
    puts $::channel $text
    puts $text
}

proc fail {text} {
    lappend ::failures $text
    line "FAIL $text"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Walks a clock net down through buffers, inverters, delay cells and
# clock gates. Returns {sinks pins inverted}: the clock pins that end the
# tree, every pin on it, and the sinks reached through an odd number of
# inverters.
proc walk_tree {net} {
    set sinks {}
    set pins {}
    set inverted {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net parity
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend pins $name
            if {[$iterm isOutputSignal]} {
                continue
            }
            set next "NULL"
            set term [[$iterm getMTerm] getName]
            if {$term eq "A"} {
                foreach output {X Y} {
                    if {[$inst findITerm $output] ne "NULL"} {
                        set next [[$inst findITerm $output] getNet]
                    }
                }
            } elseif {$term eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
                set next [[$inst findITerm GCLK] getNet]
            }
            # Antenna loads and diodes on the clock nets are no sinks
            set master [$inst getMaster]
            if {$next ne "NULL"} {
                set flip [regexp {__(clk)?inv_} [$master getName]]
                lappend nets [list $next [expr {$parity ^ $flip}]]
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend sinks [list $name [$master isBlock]]
                if {$parity} {
                    lappend inverted $name
                }
            }
        }
    }
    list $sinks $pins $inverted
}

# Instance names without escapes, as the database and the timer spell
# bus bits differently
proc plain_name {name} {
    string map {\\ ""} $name
}

# Arrival at a rising edge, midway between early and late; at a pin
# behind an odd number of inverters, of its falling edge
proc arrival {pin {inverted 0}} {
    set object [get_pins $pin]
    set edge [expr {$inverted ? "fall" : "rise"}]
    expr {([get_property $object arrival_max_$edge] + [get_property $object arrival_min_$edge]) / 2}
}

proc stats {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

set arrivals [dict create]
set domain {}
set branch_rows {}
set domain_latest [list "" 0.0]
set sram_branches {}
foreach {region gate twin side} $gate_pairs {
    set region_values {}
    foreach cell [concat {*}[lmap unit [region_units $region $gate $twin] { gate_cells $unit }]] {
        set unit [string map [list ".$gate_cell_name" ""] [$cell getName]]
        lassign [walk_tree [[$cell findITerm GCLK] getNet]] sinks pins
        set values {}
        foreach sink $sinks {
            lassign $sink pin is_macro
            if {$is_macro} {
                continue
            }
            set value [arrival $pin]
            dict set arrivals [plain_name [lindex [split $pin /] 0]] $value
            lappend values $value
            if {$region eq $branch_region && (![info exists latest_sink] || $value > [lindex $latest_sink 1])} {
                set latest_sink [list $pin $value]
            }
            if {$value > [lindex $domain_latest 1]} {
                set domain_latest [list $pin $value]
            }
        }
        # A copy at the SRAM clock pins has no flops to time
        if {[llength $values] == 0} {
            lappend sram_branches $unit
            continue
        }
        lappend region_values {*}$values
        lappend domain {*}$values
        lappend branch_rows [list $region $unit {*}[stats $values]]
    }
    lappend branch_rows [list $region "region" {*}[stats $region_values]]
}
lassign [stats $domain] domain_count domain_mean domain_min domain_max
set domain_spread [expr {$domain_max - $domain_min}]

line "Trunk report, $stage, mode $mode, corner $corner"
line ""
line [format "%-6s %-16s %7s %8s %8s %8s %8s %9s %9s" region branch flops mean min max skew midpoint from_mean]
foreach row $branch_rows {
    lassign $row region unit count mean low high
    set skew [expr {$high - $low}]
    line [format "%-6s %-16s %7d %8.3f %8.3f %8.3f %8.3f %9.3f %9.3f" $region $unit $count $mean $low $high $skew \
        [expr {($low + $high) / 2}] [expr {$mean - $domain_mean}]]
    if {$high > $insertion_limit} {
        fail [format "%s %s insertion %.3f ns over %.3f" $region $unit $high $insertion_limit]
    }
    if {$unit eq "region" && $skew > $region_skew_limit} {
        fail [format "%s skew %.3f ns over %.3f" $region $skew $region_skew_limit]
    }
}
if {[llength $sram_branches] > 0} {
    line "Branches to SRAM clock pins only: [join $sram_branches {, }]"
}
line ""
line [format "Domain: %d flops, mean %.3f, min %.3f, max %.3f, max minus min %.3f ns" \
    $domain_count $domain_mean $domain_min $domain_max $domain_spread]
if {$domain_spread > $domain_skew_limit} {
    fail [format "domain skew %.3f ns over %.3f" $domain_spread $domain_skew_limit]
}

# ----------------------------------------------------------------------------
# Latest branch of one region
# ----------------------------------------------------------------------------

# Pins from the clk_core port down to a sink, inputs and outputs in order
proc branch_pins {pin} {
    set block [ord::get_db_block]
    lassign [split $pin /] name term
    set iterm [[$block findInst $name] findITerm $term]
    set pins [list $pin]
    while {1} {
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set pins [linsert $pins 0 "[$inst getName]/[[$driver getMTerm] getName]"]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            error "no clock input on [$inst getName]"
        }
        set pins [linsert $pins 0 "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    return $pins
}

proc stage_name {inst master level} {
    switch -glob -- $inst {
        clock_trunk_*  { return "trunk [string range $inst 12 end]" }
        clock_tap_*    { return "tap inverter" }
        clock_delay_*  { return "tap delay" }
        u_gate_*       { return [expr {[string match *_copy* $inst] ? "gate copy" : "regional gate"}] }
    }
    if {[string match *__sdlclkp_* $master]} {
        return "gate in series"
    }
    if {[regexp {__(clk)?(buf|inv)_} $master]} {
        return "subtree level $level"
    }
    return "leaf flop"
}

# Every pin from the port to one sink, with its arrival, slew and step
proc list_branch {title sink} {
    lassign $sink worst_pin worst_value
    line ""
    line [format "%s, to %s (%.3f ns)" $title $worst_pin $worst_value]
    line [format "%-18s %-54s %-32s %8s %8s %8s" stage pin cell arrival slew step]
    set clock_slew [get_property [get_ports clk_core] slew_max]
    line [format "%-18s %-54s %-32s %8.3f %8.3f %8s" "clock pin" clk_core "" 0.0 $clock_slew ""]
    set previous 0.0
    set level 0
    set inverted 0
    foreach pin [branch_pins $worst_pin] {
        set inst [lindex [split $pin /] 0]
        set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
        if {[lindex [split $pin /] 1] eq "A" && ![regexp {^clock_(trunk|delay|tap)_} $inst]} {
            incr level
        }
        if {[lindex [split $pin /] 1] eq "Y" && [regexp {__(clk)?inv_} $master]} {
            set inverted [expr {!$inverted}]
        }
        # Behind an odd number of inverters the rising edge at the pin
        # comes from the falling one at the port, so the falling edge is
        # listed there
        set value [arrival $pin $inverted]
        set slew [get_property [get_pins $pin] [expr {$inverted ? "slew_max_fall" : "slew_max_rise"}]]
        line [format "%-18s %-54s %-32s %8.3f %8.3f %8.3f" [stage_name $inst $master $level] $pin \
            [string map {sky130_fd_sc_hd__ ""} $master] $value $slew [expr {$value - $previous}]]
        set previous $value
    }
}

list_branch "Latest $branch_region branch" $latest_sink
list_branch "Latest branch of the domain" $domain_latest

# ----------------------------------------------------------------------------
# Trunk segments
# ----------------------------------------------------------------------------

# Routed length of each segment against its planned course; a stage
# without wires on the trunk reports no lengths
set course_file $build_dir/clock_trunk/trunk_course.txt
if {![file exists $course_file]} {
    fail "no planned trunk course in $course_file"
} else {
    set channel_in [open $course_file r]
    set courses [split [string trim [read $channel_in]] \n]
    close $channel_in
    line ""
    line [format "%-28s %10s %10s %8s" segment planned routed ratio]
    foreach course $courses {
        lassign $course net_name planned
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fail "trunk segment $net_name missing"
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            line [format "%-28s %10.1f %10s %8s" $net_name $planned "--" "--"]
            if {$stage in {route eco final}} {
                fail "trunk segment $net_name has no routed wire"
            }
            continue
        }
        set routed [microns [$wire getLength]]
        set ratio [expr {$routed / $planned}]
        line [format "%-28s %10.1f %10.1f %8.3f" $net_name $planned $routed $ratio]
        if {$ratio > 1.0 + $segment_tolerance} {
            fail [format "trunk segment %s routed %.1f um against %.1f planned" $net_name $routed $planned]
        }
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that take data from a port or give it to one
set skipped {clk_core clk_tx clk_rx0 clk_rx1 rst_core_n rst_tx_n rst_rx0_n rst_rx1_n test_mode scan_en}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $skipped} {
        lappend data_inputs $port
    }
}
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_registers [plain_name [get_name [get_property $pin instance]]] input
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_registers [plain_name [get_name [get_property $pin instance]]] output
    }
}

line ""
line [format "%-60s %-6s %9s" register side from_mean]
set farthest 0.0
set farthest_register ""
set counted 0
set outside 0
dict for {register side} $port_registers {
    if {![dict exists $arrivals $register]} {
        continue
    }
    set distance [expr {[dict get $arrivals $register] - $domain_mean}]
    if {abs($distance) > $farthest} {
        set farthest [expr {abs($distance)}]
        set farthest_register $register
    }
    incr counted
    puts $channel [format "%-60s %-6s %9.3f" $register $side $distance]
    if {abs($distance) > $port_register_window} {
        incr outside
        if {$outside <= 20} {
            fail [format "port register %s %.3f ns from the mean, over %.3f" $register $distance $port_register_window]
        }
    }
}
line [format "Port registers on clk_core: %d, farthest %.3f ns from the mean (%s), %d beyond %.3f" \
    $counted $farthest $farthest_register $outside $port_register_window]

# ----------------------------------------------------------------------------
# Gate enables
# ----------------------------------------------------------------------------

# The twins' enables are tied high and have no check
line ""
# Every copy of a gate takes the one enable register, so each copy's
# setup and hold are listed
foreach {region gate twin side} $gate_pairs {
    foreach cell [gate_cells $gate] {
        set pin [get_pins [$cell getName]/GATE]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        set clock [arrival [$cell getName]/CLK]
        line [format "Enable slack %s (%s/GATE): setup %.3f ns, hold %.3f ns, gate clock at %.3f ns" \
            $region [$cell getName] $setup $hold $clock]
        if {$setup < $enable_slack_limit} {
            fail [format "%s enable setup slack %.3f ns under %.3f at %s" $region $setup $enable_slack_limit [$cell getName]]
        }
        if {$hold < $enable_slack_limit} {
            fail [format "%s enable hold slack %.3f ns under %.3f at %s" $region $hold $enable_slack_limit [$cell getName]]
        }
    }
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# The SDC's set_max_transition holds the clock paths too; the settings
# may tighten it
set slew_limit [expr {min($sdc_slew_limit, $clock_slew_limit)}]
set worst_slew 0.0
set worst_pin ""
set over 0
set pin_count 0
set sink_slew {0 {0.0 ""} 1 {0.0 ""}}
set inverted_sinks 0
set pins_over_report 0
foreach port {clk_core clk_tx clk_rx0 clk_rx1} {
    lassign [walk_tree [[$block findBTerm $port] getNet]] sinks pins inverted
    foreach sink $inverted {
        incr inverted_sinks
        if {$inverted_sinks <= 20} {
            fail "clock of $port reaches $sink through an odd number of inverters"
        }
    }
    foreach sink $sinks {
        lassign $sink pin is_macro
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $clock_pin_slew_report} {
            incr pins_over_report
        }
        if {$slew > [lindex [dict get $sink_slew $is_macro] 0]} {
            dict set sink_slew $is_macro [list $slew $pin]
        }
    }
    foreach pin $pins {
        set slew [get_property [get_pins $pin] slew_max]
        incr pin_count
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin
        }
        if {$slew > $slew_limit} {
            incr over
            if {$over <= 20} {
                fail [format "clock slew %.3f ns at %s over %.3f" $slew $pin $slew_limit]
            }
        }
    }
}
line ""
line [format "Clock-path slew: %d pins, worst %.3f ns at %s, %d over %.3f" \
    $pin_count $worst_slew $worst_pin $over $slew_limit]
line "Clock sinks reached through an odd number of inverters: $inverted_sinks"
line [format "Clock-pin slew: registers worst %.3f ns at %s, SRAMs worst %.3f ns at %s" \
    {*}[dict get $sink_slew 0] {*}[dict get $sink_slew 1]]

line [format "Clock pins over %.3f ns: %d" $clock_pin_slew_report $pins_over_report]

close $channel
set summary [format "worst clock pin %.3f ns, %d over %.3f" [lindex [dict get $sink_slew 0] 0] $pins_over_report $clock_pin_slew_report]
if {[llength $failures] > 0} {
    puts "Trunk $mode $corner: [llength $failures] failures, $summary"
    exit 1
}
puts "Trunk $mode $corner: pass, $summary"
