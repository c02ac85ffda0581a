# ----------------------------------------------------------------------------
# clocks_shift.tcl
# Clocks and mode settings, scan shift mode
# ----------------------------------------------------------------------------

# Clocks
array set period {
    clk_core 40.0
    clk_tx   40.0
    clk_rx0  40.0
    clk_rx1  40.0
}

foreach clock {clk_core clk_tx clk_rx0 clk_rx1} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}

# Uncertainty
set_clock_uncertainty -setup 1.2  [get_clocks {clk_core clk_tx clk_rx0 clk_rx1}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_tx clk_rx0 clk_rx1}]

# Test controls
# The tester holds test_mode high through shift: every clock gate is
# open and the SRAM chip selects are off.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
