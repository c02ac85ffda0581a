# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of Sugarberry-TSN
# ----------------------------------------------------------------------------

set mode shift

source constraints/clocks_shift.tcl
source constraints/electrical.tcl
source /opt/signoff/sdc.tcl
source constraints/ports_host.tcl
source constraints/ports_mac.tcl
source constraints/ports_scan.tcl
source constraints/crossings.tcl
