# ----------------------------------------------------------------------------
# port_timing.tcl
# Port slacks of the flat block or of its model
# ----------------------------------------------------------------------------

# Environment: SIDE (flat or model), CORNER, SDC, NETLIST, OUT, and SPEF
# for the flat block or MODEL for the model

source flow/common.tcl

set side   $::env(SIDE)
set corner $::env(CORNER)

read_liberty [corner_liberty $corner]
if {$side eq "flat"} {
    foreach liberty [sram_liberty_files] {
        read_liberty $liberty
    }
    read_verilog $::env(NETLIST)
    link_design $design_top
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL)
    read_verilog $::env(NETLIST)
    link_design ${design_top}_shell
}

# ----------------------------------------------------------------------------
# Constraints both sides can take
# ----------------------------------------------------------------------------

# Port delays count from the clock edge at the pin, since the reference
# registers exist only in the flat block. Drivers are left out as in the
# model. The derates stay on both sides, because the model's delay arcs
# are written without them and its check arcs with them.
set channel [open $::env(SDC) r]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
set compare_sdc [file rootname $::env(OUT)].sdc
set channel [open $compare_sdc w]
foreach line [split $text \n] {
    if {[string match "set_driving_cell *" $line]} {
        continue
    }
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
    puts $channel $line
}
close $channel
read_sdc $compare_sdc
if {$side eq "flat"} {
    read_spef $::env(SPEF)
}

# ----------------------------------------------------------------------------
# Worst slack at each data port
# ----------------------------------------------------------------------------

set clocks {clk_core clk_tx clk_rx0 clk_rx1}
set channel [open $::env(OUT) w]
puts $channel "port,direction,check,slack"
set counted 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name in $clocks} {
        continue
    }
    set direction [get_property $port direction]
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $port $property]
        if {$slack eq "" || abs($slack) > 1e20} {
            set slack none
        } else {
            set slack [format %.4f $slack]
            incr counted
        }
        puts $channel "$name,$direction,$check,$slack"
    }
}
close $channel
puts "Port timing, $side, $corner: $counted slacks in $::env(OUT)"
