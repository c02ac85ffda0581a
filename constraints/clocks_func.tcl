# ----------------------------------------------------------------------------
# clocks_func.tcl
# Clocks and mode settings, functional mode
# ----------------------------------------------------------------------------

# Clocks
array set period {
    clk_core 12.0
    clk_tx   16.0
    clk_rx0  15.998
    clk_rx1  15.998
}

foreach clock {clk_core clk_tx clk_rx0 clk_rx1} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}

# Uncertainty
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -setup 0.48 [get_clocks {clk_tx clk_rx0 clk_rx1}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_tx clk_rx0 clk_rx1}]

# Test controls
# Both are tied low in the application, which closes the scan muxes,
# lets the clock gates follow their enables and enables the SRAMs.
set_case_analysis 0 [get_ports test_mode]
# Shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]
