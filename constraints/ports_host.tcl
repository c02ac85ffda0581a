# ----------------------------------------------------------------------------
# ports_host.tcl
# DMA stream, request and interrupt budgets
# ----------------------------------------------------------------------------

set host_budget 4.8
set host_outside [at_mean_arrival clk_core]

# Inputs
set host_inputs [get_ports {
    s_axis_tx_tdata[*] s_axis_tx_tkeep[*] s_axis_tx_tlast s_axis_tx_tdest s_axis_tx_tvalid
    m_axis_rx_tready
    dma_req_ready
}]
set_input_delay {*}$host_outside -max $host_budget $host_inputs
set_input_delay {*}$host_outside -min 0.0          $host_inputs

# Outputs
set host_outputs [get_ports {
    s_axis_tx_tready
    m_axis_rx_tdata[*] m_axis_rx_tkeep[*] m_axis_rx_tlast m_axis_rx_tuser m_axis_rx_tid[*] m_axis_rx_tvalid
    dma_req_valid dma_req_descriptor[*] dma_req_stream[*] dma_req_first
    irq
}]
set_output_delay {*}$host_outside -max $host_budget $host_outputs
set_output_delay {*}$host_outside -min 0.0          $host_outputs
