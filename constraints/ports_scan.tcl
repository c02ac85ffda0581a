# ----------------------------------------------------------------------------
# ports_scan.tcl
# Scan data budgets, per chain clock
# ----------------------------------------------------------------------------

# Chain clocks
set chain_clock {
    0 clk_core
    1 clk_core
    2 clk_core
    3 clk_core
    4 clk_core
    5 clk_tx
    6 clk_rx0
    7 clk_rx1
}

# Scan data at 40% of the chain clock's period
foreach {chain clock} $chain_clock {
    set scan_outside [at_mean_arrival $clock]
    set scan_budget  [expr {0.4 * $period($clock)}]
    set_input_delay  {*}$scan_outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$scan_outside -min 0.0          [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_outside -min 0.0          [get_ports "scan_out\[$chain\]"]
}
