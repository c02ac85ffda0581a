# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of Sugarberry-TSN
# ----------------------------------------------------------------------------

set mode func

source constraints/clocks_func.tcl
source constraints/electrical.tcl
source /opt/signoff/sdc.tcl
source constraints/ports_host.tcl
source constraints/ports_mac.tcl
source constraints/ports_scan.tcl
source constraints/crossings.tcl
