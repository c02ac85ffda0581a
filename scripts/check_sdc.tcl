# ----------------------------------------------------------------------------
# check_sdc.tcl
# Read-back of a hand-off SDC on the final netlist
# ----------------------------------------------------------------------------

# Environment: SDC, MODE, NETLIST

source flow/common.tcl

set sdc $::env(SDC)
set mode $::env(MODE)

read_liberty $slow_liberty
foreach liberty [sram_liberty_files] {
    read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $design_top

# ----------------------------------------------------------------------------
# Objects named by the constraints
# ----------------------------------------------------------------------------

# Every name inside get_ports, get_pins, get_clocks, get_cells, get_nets
# and get_lib_cells must match an object of the netlist or the libraries
set channel [open $sdc r]
set text [string map {"\\\n" " "} [read $channel]]
close $channel

proc matches {command name} {
    if {[catch {$command -quiet $name} objects]} {
        return 0
    }
    llength $objects
}

set references [regexp -all -inline {\[(get_ports|get_pins|get_clocks|get_cells|get_nets|get_lib_cells) \{([^\}]*)\}\]} $text]
set objects [dict create]
foreach {-> command names} $references {
    foreach name $names {
        dict set objects [list $command $name] 1
    }
}

# Clocks exist only once the SDC is read
set unmatched {}
set failure ""
if {[catch {read_sdc $sdc} message]} {
    set failure "read_sdc stopped: $message"
}
dict for {key -} $objects {
    lassign $key command name
    if {[matches $command $name] == 0} {
        lappend unmatched "$command $name"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set commands [llength [regexp -all -inline -line {^\s*[a-z_]+ } $text]]
if {$failure ne ""} {
    puts "SDC FAIL $mode: $failure"
}
foreach entry [lrange $unmatched 0 19] {
    puts "SDC FAIL $mode: $entry matches nothing"
}
if {$failure ne "" || [llength $unmatched] > 0} {
    puts "SDC FAIL $mode: [llength $unmatched] unmatched objects in [file tail $sdc]"
    exit 1
}
puts "SDC PASS $mode: [file tail $sdc], $commands commands, [dict size $objects] objects, none unmatched"
