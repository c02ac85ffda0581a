# ----------------------------------------------------------------------------
# crossings.tcl
# Bounds on clock crossings and reset inputs
# ----------------------------------------------------------------------------

# Clock crossings
# Every path between two clocks ends in a synchroniser, in a FIFO word that
# a synchronised Gray pointer qualifies, or in a copy that a synchronised
# handshake qualifies.
foreach {launch capture} {
    clk_core clk_tx
    clk_tx   clk_core
    clk_core clk_rx0
    clk_rx0  clk_core
    clk_core clk_rx1
    clk_rx1  clk_core
} {
    set bound [expr {min($period($launch), $period($capture))}]
    # Bounded by the shorter period so that a Gray pointer never skews by a whole count
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $bound
    # No hold check between clocks without a fixed phase
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Reset inputs
# Each reset is asserted asynchronously and released through a
# synchroniser of its own clock.
foreach {reset clock} {
    rst_core_n clk_core
    rst_tx_n   clk_tx
    rst_rx0_n  clk_rx0
    rst_rx1_n  clk_rx1
} {
    set bound [expr {0.5 * $period($clock)}]
    # Asynchronous pin, bounded by half the period of the clock that releases it
    set_max_delay -ignore_clock_latency -from [get_ports $reset] $bound
    # No removal check on a pin that has no timing to a clock edge
    set_false_path -hold -from [get_ports $reset]
}
