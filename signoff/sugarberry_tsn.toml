# ----------------------------------------------------------------------------
# sugarberry_tsn.toml
# Sign-off configuration of the Sugarberry-TSN level
# ----------------------------------------------------------------------------

include = "signoff/sugarberry_tsn.limits.toml"
design  = "design.json"
patience = 2

[files]
synth = "build/sugarberry_tsn/synth/synth.v"
def   = "build/sugarberry_tsn/final/final.def"
gds   = "build/sugarberry_tsn/final/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------

# SRAM address and mask pins, held to the constraints' 1.0 ns slew limit
[[timing.macro_pin]]
name = [
    "u_stream0.u_macro/addr0*", "u_stream0.u_macro/wmask0*", "u_stream0.u_macro/addr1*",
    "u_stream1.u_macro/addr0*", "u_stream1.u_macro/wmask0*", "u_stream1.u_macro/addr1*",
    "u_stage0.u_macro/addr0*", "u_stage0.u_macro/wmask0*", "u_stage0.u_macro/addr1*",
    "u_stage1.u_macro/addr0*", "u_stage1.u_macro/wmask0*", "u_stage1.u_macro/addr1*",
    "u_gcl0.u_macro/addr0*", "u_gcl0.u_macro/wmask0*", "u_gcl0.u_macro/addr1*",
    "u_gcl1.u_macro/addr0*", "u_gcl1.u_macro/wmask0*", "u_gcl1.u_macro/addr1*",
    "u_hist0.u_macro/addr0*", "u_hist0.u_macro/wmask0*", "u_hist0.u_macro/addr1*",
    "u_hist1.u_macro/addr0*", "u_hist1.u_macro/wmask0*", "u_hist1.u_macro/addr1*"
]
reason = "SRAM address and mask pins: the view's 0.04 ns slew limit lies below every cell's output slew"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The SoC clock controller and the MAC clocks drive the clock pins
[[timing.port]]
name   = ["clk_core", "clk_tx", "clk_rx0", "clk_rx1"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# Drivers and loads of the SoC side of every other port
[[timing.port]]
name    = ["s_axis_tx_*", "m_axis_rx_*", "dma_req_*", "irq", "mac0_*", "mac1_*", "scan_in*", "scan_out*", "rst_*", "test_mode", "scan_en"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Functional budgets held in the shift mode too
[[timing.port]]
name      = ["s_axis_tx_*", "m_axis_rx_*", "dma_req_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name      = ["mac0_*", "mac1_*"]
modes     = ["shift"]
input_ns  = [0.0, 7.2]
output_ns = [0.0, 7.2]

# Scan budgets held in the functional mode too
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
