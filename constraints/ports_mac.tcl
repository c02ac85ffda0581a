# ----------------------------------------------------------------------------
# ports_mac.tcl
# MAC client budgets, both ports
# ----------------------------------------------------------------------------

set mac_budget 7.2

# Transmit clients
set tx_outside [at_mean_arrival clk_tx]
set tx_inputs  [get_ports {mac0_tx_tready mac1_tx_tready}]
set tx_outputs [get_ports {
    mac0_tx_tdata[*] mac0_tx_tkeep[*] mac0_tx_tvalid mac0_tx_tlast mac0_tx_tuser
    mac1_tx_tdata[*] mac1_tx_tkeep[*] mac1_tx_tvalid mac1_tx_tlast mac1_tx_tuser
}]
set_input_delay  {*}$tx_outside -max $mac_budget $tx_inputs
set_input_delay  {*}$tx_outside -min 0.0         $tx_inputs
set_output_delay {*}$tx_outside -max $mac_budget $tx_outputs
set_output_delay {*}$tx_outside -min 0.0         $tx_outputs

# Receive clients
foreach port {0 1} {
    set rx_outside [at_mean_arrival clk_rx$port]
    set rx_inputs  [get_ports [list \
        mac${port}_rx_tdata[*] mac${port}_rx_tkeep[*] mac${port}_rx_tvalid mac${port}_rx_tlast mac${port}_rx_tuser]]
    set_input_delay {*}$rx_outside -max $mac_budget $rx_inputs
    set_input_delay {*}$rx_outside -min 0.0         $rx_inputs
}
