# ----------------------------------------------------------------------------
# open_gates.tcl
# Regional clock gates held open by their twins' enable
# ----------------------------------------------------------------------------

# Environment: POWER_ODB, BAD_ODB

source flow/common.tcl

read_views
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# Each regional gate takes the tied-high enable of its always-on twin
foreach {region regional twin side} $gate_pairs {
    set gate_enable [[$block findInst $regional.$gate_cell_name] findITerm GATE]
    set twin_enable [[$block findInst $twin.$gate_cell_name] findITerm GATE]
    set high [$twin_enable getNet]
    $gate_enable disconnect
    $gate_enable connect $high
    puts "Held open: $regional by [$high getName]"
}

write_db $::env(BAD_ODB)
