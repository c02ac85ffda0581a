# ----------------------------------------------------------------------------
# idle_power.tcl
# Idle against full-load standard-cell power
# ----------------------------------------------------------------------------

# Environment: POWER_ODB, WORKLOAD_VCD, IDLE_VCD, REPORT_DIR,
# POWER_SPEF (optional), FLOW_SETTINGS (optional)

source flow/common.tcl

set idle_limit        0.15
set unannotated_limit 0.02
set power_corner      tt_025C_1v80
set power_scope       tb_sugarberry_tsn/dut

set failures {}
proc fail {message} {
    puts "Idle power FAIL: $message"
    lappend ::failures $message
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The SRAM views are typical, so they serve this corner too
read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lef_files] {
    read_lef $lef
}
read_liberty [corner_liberty $power_corner]
foreach liberty [sram_liberty_files] {
    read_liberty $liberty
}
read_db $::env(POWER_ODB)
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted, $::env(POWER_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "Idle power design: $::env(POWER_ODB), $power_corner, parasitics $parasitics"

source scripts/idle_groups.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set all_pins [get_pins -hierarchical *]

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------

# Standard-cell power leaves out the Macro (SRAM) and Pad groups
set cell_groups {Sequential Combinational Clock}

puts [format "Idle power %-8s %9s %9s %9s %9s %9s %9s %7s %7s" run internal switching leakage clock cells \
    macros missing share]
set power [dict create]
foreach {run variable} {workload WORKLOAD_VCD idle IDLE_VCD} {
    set dump $::env($variable)
    if {![file exists $dump] || [file size $dump] == 0} {
        fail "$run: no activity dump $dump"
        continue
    }

    # Activities of the previous run must not stand in for missing ones
    unset_power_activity -pins $all_pins
    if {[catch {read_vcd -scope $power_scope $dump} message]} {
        fail "$run: $dump cannot be read: $message"
        continue
    }

    # Loads of a clock port take the clock's own activity in place of the dump's
    set unannotated 0
    foreach pin $all_pins {
        if {[lindex [get_property $pin activity] 2] ni {vcd clock}} {
            incr unannotated
        }
    }
    set unannotated_share [expr {double($unannotated) / [llength $all_pins]}]

    set report $report_dir/$run.power.rpt
    report_power -digits 4 > $report
    report_power -highest_power_instances 20 -digits 4 > $report_dir/$run.instances.rpt
    power_groups $run

    # Group rows: internal, switching, leakage and total, in W
    set groups [dict create]
    set channel [open $report r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
            dict set groups $group [list $internal $switching $leakage $total]
        }
    }
    close $channel

    set absent {}
    foreach group $cell_groups {
        if {![dict exists $groups $group]} {
            lappend absent $group
        }
    }
    if {$absent ne {}} {
        fail "$run: no [join $absent {, }] row in $report"
        continue
    }

    lassign {0.0 0.0 0.0 0.0} internal switching leakage total
    foreach group $cell_groups {
        lassign [dict get $groups $group] group_internal group_switching group_leakage group_total
        set internal  [expr {$internal + 1000.0 * $group_internal}]
        set switching [expr {$switching + 1000.0 * $group_switching}]
        set leakage   [expr {$leakage + 1000.0 * $group_leakage}]
        set total     [expr {$total + 1000.0 * $group_total}]
    }
    set clock [expr {1000.0 * [lindex [dict get $groups Clock] 3]}]
    set macros [expr {[dict exists $groups Macro] ? 1000.0 * [lindex [dict get $groups Macro] 3] : 0.0}]

    puts [format "Idle power %-8s %9.3f %9.3f %9.5f %9.3f %9.3f %9.3f %7d %6.2f%%" $run $internal $switching \
        $leakage $clock $total $macros $unannotated [expr {100.0 * $unannotated_share}]]

    if {$unannotated_share > $unannotated_limit} {
        fail [format "%s: %d of %d pins (%.1f%%) have no activity from the dump, limit %.0f%%" $run \
            $unannotated [llength $all_pins] [expr {100.0 * $unannotated_share}] [expr {100.0 * $unannotated_limit}]]
        continue
    }
    dict set power $run $total
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[dict exists $power workload] && [dict get $power workload] <= 0.0} {
    fail "the workload gives no power"
}
if {[llength $failures] == 0} {
    set idle     [dict get $power idle]
    set workload [dict get $power workload]
    set ratio    [expr {$idle / $workload}]
    set summary [format "idle %.3f mW is %.1f%% of workload %.3f mW (limit %.0f%%), parasitics %s" \
        $idle [expr {100.0 * $ratio}] $workload [expr {100.0 * $idle_limit}] $parasitics]
    if {$ratio > $idle_limit} {
        fail $summary
    } else {
        puts "Idle power PASS: $summary"
    }
}
if {[llength $failures] > 0} {
    exit 1
}
