# ----------------------------------------------------------------------------
# common.tcl
# Reading and writing of the layout stages
# ----------------------------------------------------------------------------

source flow/settings.tcl

set build_dir build/sugarberry_tsn
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
    set build_dir $::env(BUILD_DIR)
}
set_thread_count $threads

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [sram_lef_files] {
        read_lef $lef
    }
    read_liberty $::slow_liberty
    foreach liberty [sram_liberty_files] {
        read_liberty $liberty
    }
}

proc read_stage {stage} {
    read_views
    read_db $::build_dir/$stage/$stage.odb
}

proc read_constraints {mode} {
    read_sdc constraints/$mode.sdc
    source $::platform_dir/setRC.tcl
}

proc write_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db $::build_dir/$stage/$stage.odb
    write_def $::build_dir/$stage/$stage.def
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The macro of a wrapper instance, such as u_stream0
proc find_macro {unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[string first "$unit." [$inst getName]] == 0 || [string first "$unit/" [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $unit, found [llength $found]"
    }
    return [lindex $found 0]
}

# Every standard cell whose path starts with one of the units
proc unit_cells {units} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        foreach unit $units {
            if {[string first "$unit." $name] == 0 || [string first "$unit/" $name] == 0} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Slew and load repair, test nets included
# Case analysis makes the nets behind test_mode and scan_en constant, and
# repair then leaves them alone even with -case_ports, which reaches only
# the ports' own nets. The case analysis is lifted for the repair and set
# again afterwards, at 0 as in the functional mode, which every repair
# session has current.
proc repair_limits {} {
    set ports [get_ports {test_mode scan_en}]
    unset_case_analysis $ports
    repair_design -case_ports
    set_case_analysis 0 $ports
}

# Ports whose net meets a cell other than a buffer, an inverter or an
# antenna diode
proc unbuffered_ports {{skipped {}}} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $skipped} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {__((clk)?(buf|bufbuf|inv|dlygate4sd[0-9]|dlymetal6s[0-9]s|dlybuf4s[0-9]+)|diode)_[0-9]+$} $master]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

# Follows a clock net back through buffers, inverters and clock gates to
# its port; the result is the port's name.
array set net_source {}
proc clock_source {net} {
    set visited {}
    while {$net ne "NULL"} {
        set key [$net getName]
        if {[info exists ::net_source($key)]} {
            set source $::net_source($key)
            break
        }
        lappend visited $key
        set source ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source [$bterm getName]
            }
        }
        if {$source ne ""} {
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
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    foreach key $visited {
        set ::net_source($key) $source
    }
    return $source
}

# Gate wrappers of a region that hang on the trunk: its gate, its twin
# and the unit gates at its tap
proc region_units {region gate twin} {
    set units [list $gate $twin]
    foreach {name unit} $::tap_gates {
        if {$name eq $region} {
            lappend units $unit
        }
    }
    return $units
}

# Cells of a clock gate wrapper, such as u_gate_g1: its own cell first,
# then the copies that the trunk stage made of it
proc gate_cells {unit} {
    set block [ord::get_db_block]
    set cell [$block findInst "$unit.$::gate_cell_name"]
    if {$cell eq "NULL"} {
        error "no clock gate $unit.$::gate_cell_name"
    }
    set copies {}
    foreach inst [$block getInsts] {
        set prefix "$unit.${::gate_cell_name}_copy"
        set name [$inst getName]
        if {[string match $prefix* $name]} {
            lappend copies [list [string range $name [string length $prefix] end] $inst]
        }
    }
    concat [list $cell] [lmap copy [lsort -integer -index 0 $copies] { lindex $copy 1 }]
}

# Moves standard cells out of the soft blockages over the macro channels,
# to the nearer end of the channel. Repair buffers land there, and
# legalisation alone would keep them.
proc clear_channels {} {
    set block [ord::get_db_block]
    set channels {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                set height [expr {[$box yMax] - [$box yMin]}]
                if {[$box yMin] - $y0 < $y1 - [$box yMax]} {
                    set y [expr {$y0 - $height}]
                } else {
                    set y $y1
                }
                $inst setLocation [$box xMin] $y
                incr moved
                break
            }
        }
    }
    puts "Cells moved out of the macro channels: $moved"
}

# Course of the clk_core trunk: north from the clock pin in the trunk
# column, then east along the middle of the band between the macro rows;
# the result is {x start_y y rise}
proc trunk_course {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set band_y0 [microns [$core yMin]]
    set band_y1 [microns [$core yMax]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] < $middle} {
            set band_y0 [expr {max($band_y0, [microns [$box yMax]])}]
        } else {
            set band_y1 [expr {min($band_y1, [microns [$box yMin]])}]
        }
    }
    set y [expr {($band_y0 + $band_y1) / 2}]
    set x [expr {[microns [$core xMin]] + $::trunk_column}]
    set pin [[$block findBTerm clk_core] getBBox]
    set start_y [expr {max([microns [$core yMin]] + 1.0, [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]])}]
    list $x $start_y $y [expr {$y - $start_y}]
}

# Clock pins under a gate cell; the subtree's own buffers, inverters and
# gates are walked through
proc gate_clock_pins {cell_name} {
    set pins {}
    set nets [list [[[[ord::get_db_block] findInst $cell_name] findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            set term [[$iterm getMTerm] getName]
            set gated [$inst findITerm GCLK]
            if {$term eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } elseif {$term eq "CLK" && $gated ne "NULL" && [$gated getNet] ne "NULL"} {
                lappend nets [$gated getNet]
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Tie cells of the gate copies
# Copies of a gate with a constant enable share its tie net, whose wire
# then runs between copies across the die and reaches their enable pins
# with the slew of its whole length. Each copy gets a tie cell beside it.
proc tie_gate_copies {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set enable [$inst findITerm GATE]
        if {$enable eq "NULL" || ![regexp {_(copy|split)[0-9]+$} $name]} {
            continue
        }
        set net [$enable getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 2 && [string match gate_tie_* [$net getName]]} {
            continue
        }
        set high 1
        set tie ""
        while {$net ne "NULL" && $tie eq ""} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set master [[$driver getInst] getMaster]
            if {[string match *__conb_* [$master getName]]} {
                set tie $master
                set high [expr {$high == ([[$driver getMTerm] getName] eq "HI")}]
            } elseif {[regexp {__(buf|inv|clkbuf|clkinv)_} [$master getName] -> kind]} {
                if {[string match *inv $kind]} {
                    set high [expr {!$high}]
                }
                set net [[[$driver getInst] findITerm A] getNet]
            } else {
                break
            }
        }
        if {$tie eq ""} {
            continue
        }
        set index 0
        while {[$block findInst "gate_tie_$index"] ne "NULL"} {
            incr index
        }
        set cell [odb::dbInst_create $block $tie "gate_tie_$index"]
        set tie_net [odb::dbNet_create $block "gate_tie_${index}_net"]
        $enable disconnect
        $enable connect $tie_net
        [$cell findITerm [expr {$high ? "HI" : "LO"}]] connect $tie_net
        lassign [$inst getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr count
    }
    puts "Gate copies on a tie cell of their own: $count"
}
