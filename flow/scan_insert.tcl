# ----------------------------------------------------------------------------
# scan_insert.tcl
# Swap of every flip-flop to its scan twin
# ----------------------------------------------------------------------------

source flow/common.tcl

read_stage power_grid
set block [ord::get_db_block]
set db [ord::get_db]

# Port nets, made where synthesis left the port unread
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net scan_en]
set test_enable [port_net test_mode]

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# The twin has two more pins, so each flop is made again under its own
# name, with its connections and its clock region.
# The reset synchronisers stay plain flops, because a 0 shifted into one
# of them would assert its domain's reset in the middle of a shift.
set swapped [dict create]
set unscanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {![regexp {__(e?)df} $name]} {
        continue
    }
    if {[string match $unscanned_pattern [string map {. /} [$inst getName]]]} {
        incr unscanned
        continue
    }
    set twin_name [regsub {__(e?)df} $name {__s\1df}]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "[$inst getName]: $name has no scan twin"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    set region [$inst getRegion]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach {term net} $connections {
        [$scan_inst findITerm $term] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$region ne "NULL"} {
        $region addInst $scan_inst
    }
    dict incr swapped "$name -> $twin_name"
}

dict for {swap count} $swapped {
    puts [format "Scan swap: %6d %s" $count $swap]
}
if {$unscanned == 0} {
    error "no flop matches $unscanned_pattern"
}
puts [format "Left unscanned: %6d flops on %s" $unscanned $unscanned_pattern]

# ----------------------------------------------------------------------------
# Inferred clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of its own gates low. Shift must open
# them as it opens the regional gates, so they get test_mode instead.
set hooked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *__sdlclkp_* [$master getName]]} {
        continue
    }
    set test_pin [$inst findITerm SCE]
    set net [$test_pin getNet]
    if {$net eq $test_enable} {
        continue
    }
    set driven_by_tie 0
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
                set driven_by_tie 1
            }
        }
    }
    if {$net ne "NULL" && !$driven_by_tie} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $test_enable
    incr hooked
}
puts "Inferred clock gates hooked to test_mode: $hooked"

global_connect
write_stage scan_insert
