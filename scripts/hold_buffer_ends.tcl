# ----------------------------------------------------------------------------
# hold_buffer_ends.tcl
# Where the hold buffers of a stage end: a report, not a check
# ----------------------------------------------------------------------------

# Environment: HOLD_STAGE (a stage with a database, such as route or eco),
# BUILD_DIR and FLOW_SETTINGS (optional)
#
# Timing repair names each hold buffer hold*. Each one is followed through
# the hold buffers after it to the first other cell that it drives, and
# the report counts those cells' input pins by name. SCD is a scan flop's
# scan data input, so a count there is a shift-mode chain link.

source flow/common.tcl

if {![info exists ::env(HOLD_STAGE)]} {
    error "HOLD_STAGE is not set"
}
set stage $::env(HOLD_STAGE)
set db_file $build_dir/$stage/$stage.odb
if {![file exists $db_file]} {
    error "no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    string match "hold*" [$inst getName]
}

# The input pin of the first cell after a run of hold buffers
proc end_pin {inst} {
    set current $inst
    for {set depth 0} {$depth < 1000} {incr depth} {
        set out_net ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set out_net [$iterm getNet]
            }
        }
        if {$out_net eq "" || $out_net eq "NULL"} {
            return "(unconnected)"
        }
        set next ""
        foreach iterm [$out_net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                set next $load
            } else {
                return [[$iterm getMTerm] getName]
            }
        }
        if {$next eq ""} {
            if {[llength [$out_net getBTerms]] > 0} {
                return "(port)"
            }
            return "(no load)"
        }
        set current $next
    }
    error "hold buffer chain from [$inst getName] longer than 1000 cells"
}

set total 0
set ends [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr total
    dict incr ends [end_pin $inst]
}

puts "Hold buffers $stage: $total cells named hold*"
foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $ends] {
    puts [format "Hold buffers %s ending at %-14s %6d" $stage $pin $count]
}
