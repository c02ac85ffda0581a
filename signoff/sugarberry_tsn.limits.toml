# ----------------------------------------------------------------------------
# sugarberry_tsn.limits.toml
# Specification limits of the Sugarberry-TSN level
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "clk_tx"
modes          = ["func"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.48]

# 62.5 MHz plus 100 ppm
[[timing.clock]]
name           = ["clk_rx0", "clk_rx1"]
modes          = ["func"]
period_ns      = 15.998
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# DMA, west edge
[[timing.port]]
name      = ["s_axis_tx_*", "m_axis_rx_*", "dma_req_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

# MAC clients, east edge
[[timing.port]]
name      = ["mac0_*", "mac1_*"]
modes     = ["func"]
input_ns  = [0.0, 7.2]
output_ns = [0.0, 7.2]

# Scan data
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_host_tx_mbps"
min    = 2600

[[goal]]
figure = "bench_host_rx_mbps"
min    = 2600

# Outline fixed at RTL freeze: die 2,900.76 x 1,936.64 um, core 2,896.16 x 1,931.20 um
[[goal]]
figure = "die_area_um2"
max    = 5617800
