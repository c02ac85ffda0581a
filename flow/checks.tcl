# ----------------------------------------------------------------------------
# checks.tcl
# Constraint, macro and supply checks of a stage
# ----------------------------------------------------------------------------

# Environment: STAGE, MODE

source flow/common.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)
read_stage $stage
read_constraints $mode
set block [ord::get_db_block]
set failures 0

proc verdict {name problems} {
    if {[llength $problems] == 0} {
        puts "Check $::mode $name: pass"
        return
    }
    incr ::failures
    puts "Check $::mode $name: FAIL"
    foreach problem [lrange $problems 0 19] {
        puts "    $problem"
    }
}

# Constraints
set report $build_dir/$stage/check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $report
set channel [open $report r]
set problems [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
close $channel
verdict constraints $problems

# Macros: inside the core, on the manufacturing grid, fixed, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set problems {}
set macros [lsearch -all -inline [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ?*]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
            continue
        }
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 8} {
    lappend problems "[llength $macros] macros, 8 expected"
}
verdict macros $problems

# Supplies: every supply pin on its net, and both nets on the grid
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        lappend problems "$name has no grid"
    }
}
verdict supplies $problems

if {$failures > 0} {
    error "$failures checks failed in $mode"
}
