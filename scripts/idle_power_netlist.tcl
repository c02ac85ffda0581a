# ----------------------------------------------------------------------------
# idle_power_netlist.tcl
# Netlist of the layout whose power is measured
# ----------------------------------------------------------------------------

# Environment: POWER_ODB, POWER_NETLIST

source flow/common.tcl

read_views
read_db $::env(POWER_ODB)
write_verilog -remove_cells $fill_cells $::env(POWER_NETLIST)
