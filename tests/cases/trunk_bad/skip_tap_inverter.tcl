# ----------------------------------------------------------------------------
# skip_tap_inverter.tcl
# Stage database with one gate on an inverted clock
# ----------------------------------------------------------------------------

# Environment: STAGE, and BAD_DIR for the edited database

source flow/common.tcl

read_stage $::env(STAGE)
set block [ord::get_db_block]

# The G4 gate takes the clock from before its last tap inverter
set gate [$block findInst "u_gate_g4.$gate_cell_name"]
set clock_pin [$gate findITerm CLK]
set driver [[$clock_pin getNet] getFirstOutput]
while {![string match clock_tap_* [[$driver getInst] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
set feed [[[$driver getInst] findITerm A] getNet]
$feed setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $feed
puts "u_gate_g4 moved from [[$driver getInst] getName] to [$feed getName]"

file mkdir $::env(BAD_DIR)/$::env(STAGE)
write_db $::env(BAD_DIR)/$::env(STAGE)/$::env(STAGE).odb
