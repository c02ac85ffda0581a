# ----------------------------------------------------------------------------
# detail_place.tcl
# Repair, legal placement and the placed timing
# ----------------------------------------------------------------------------

source flow/common.tcl

read_stage scan_stitch
read_constraints func
set_dont_use $dont_use_cells

# Port buffers
# Sign-off wants a buffer between every port that switches and its logic.
# The command leaves out the inputs under case analysis, so those get one
# by hand, and every port buffer is kept from timing repair, which would
# take it out again.
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_name $port]
    }
}
buffer_ports -buffer_cell $port_buffer
foreach name [unbuffered_ports $clock_ports] {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name [regsub -all {[][]} $name _]buffer
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getNet] ne "NULL" && [$bterm getName] ni $clock_ports} {
        foreach iterm [[$bterm getNet] getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
set unbuffered [unbuffered_ports $clock_ports]
if {[llength $unbuffered] > 0} {
    error "ports without a buffer: $unbuffered"
}

# Repair
estimate_parasitics -placement
repair_limits
set_opt_config -close_reachable 1 -area_per_period 20
repair_timing -setup -skip_pin_swap

# Legal placement
# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clear_channels
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage detail_place
