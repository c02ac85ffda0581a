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
reason = "scan chains are stitched after global placement, and again after the clock trees"

# Lock-up latches of the scan chains
# The tree stage puts a latch (scan_lockup_*) only where a link still rises
# by 0.2 ns at ff, and the layouts since r17e have none. Sign-off fails
# an allowance that matches nothing, so a layout with latches needs
#   [[allow]] what = "latch", names = ["scan_lockup_*"]
# with its reason: transparent while the launching flop's clock is low, on
# the scan data path alone.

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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Two-flop synchronisers of Gray pointers and counts, the snapshot
# handshake and the gate-list bank bits
[[crossing]]
scheme = "synchroniser"
from   = [
    "u_event_fifo0.rd_gray", "u_event_fifo0.wr_gray", "u_event_fifo1.rd_gray", "u_event_fifo1.wr_gray",
    "u_record_fifo0.rd_gray", "u_record_fifo0.wr_gray", "u_record_fifo1.rd_gray", "u_record_fifo1.wr_gray",
    "u_rx_fifo0.rd_gray", "u_rx_fifo0.wr_gray", "u_rx_fifo1.rd_gray", "u_rx_fifo1.wr_gray",
    "u_txcmd_fifo.rd_gray", "u_txcmd_fifo.wr_gray",
    "u_tx_port0.free_request", "u_tx_port1.free_request", "u_tx_ingress.free_acknowledge",
    "u_rx_port0.overflow_gray", "u_rx_port1.overflow_gray",
    "u_rx_port0.config_drop_gray", "u_rx_port1.config_drop_gray",
    "u_gcl_port0.operating_bank", "u_gcl_port1.operating_bank",
    "u_time_sync.request", "u_time_sync.acknowledge"
]
reason = "Gray-coded FIFO pointers and counts, each moving by at most one count per edge of its own clock outside reset, the request and acknowledge toggles of the snapshot and freed-pointer handshakes, and the operating bank, each sampled by a two-flop synchroniser"

# Raw resets reach only the reset synchronisers of their domain
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_tx_n", "rst_rx0_n", "rst_rx1_n"]
to     = [
    "u_reset_core.stage1", "u_reset_core.stage2", "u_reset_tx.stage1", "u_reset_tx.stage2",
    "u_reset_rx0.stage1", "u_reset_rx0.stage2", "u_reset_rx1.stage1", "u_reset_rx1.stage2"
]
reason = "asynchronous reset inputs, asserted at once and released through two flops in each domain"

# A synchronised reset clears the other side's alive chain of each crossing
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_reset_core.stage2", "u_reset_tx.stage2", "u_reset_rx0.stage2", "u_reset_rx1.stage2"]
reason = "each side's reset clears the first two flops of the peer-alive chain on the other side of its crossings, and the logic there takes only a third flop of its own clock, so that both the assertion and the release reach it on its own edges"

# Words read only once a synchronised pointer or handshake says they are held
[[crossing]]
scheme = "qualified"
from   = [
    "u_rx_fifo0.g_word_gates.g_word[*].word_data", "u_rx_fifo1.g_word_gates.g_word[*].word_data",
    "u_txcmd_fifo.mem",
    "u_record_fifo0.mem", "u_record_fifo1.mem", "u_event_fifo0.mem", "u_event_fifo1.mem"
]
reason = "FIFO words, read only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_time_sync.held"]
to     = ["u_time_sync.core_time", "u_time_sync.time_epoch"]
reason = "time snapshot, held on clk_tx and copied only after the synchronised request and acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_port0.free_held", "u_tx_port1.free_held"]
to     = ["u_tx_ingress.freed_pointer"]
reason = "freed pointers of the staging buffers, held on clk_tx while a request toggle is in flight and copied on clk_core only while the synchronised request differs from the acknowledge"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# The SoC ring feeds the met5 straps at their west and east ends
[power]
mode = "func"
# Feed points, generated by scripts/feed_points.py from the final DEF
sources.VPWR = [
    ["met5", 0.80, 29.92],
    ["met5", 2899.96, 29.92],
    ["met5", 0.80, 57.12],
    ["met5", 2899.96, 57.12],
    ["met5", 0.80, 84.32],
    ["met5", 2899.96, 84.32],
    ["met5", 0.80, 111.52],
    ["met5", 2899.96, 111.52],
    ["met5", 0.80, 138.72],
    ["met5", 2899.96, 138.72],
    ["met5", 0.80, 165.92],
    ["met5", 2899.96, 165.92],
    ["met5", 0.80, 193.12],
    ["met5", 2899.96, 193.12],
    ["met5", 0.80, 220.32],
    ["met5", 2899.96, 220.32],
    ["met5", 0.80, 247.52],
    ["met5", 2899.96, 247.52],
    ["met5", 0.80, 274.72],
    ["met5", 2899.96, 274.72],
    ["met5", 0.80, 301.92],
    ["met5", 2899.96, 301.92],
    ["met5", 0.80, 329.12],
    ["met5", 2899.96, 329.12],
    ["met5", 0.80, 356.32],
    ["met5", 2899.96, 356.32],
    ["met5", 0.80, 383.52],
    ["met5", 2899.96, 383.52],
    ["met5", 0.80, 410.72],
    ["met5", 2899.96, 410.72],
    ["met5", 0.80, 437.92],
    ["met5", 2899.96, 437.92],
    ["met5", 0.80, 465.12],
    ["met5", 2899.96, 465.12],
    ["met5", 0.80, 492.32],
    ["met5", 2899.96, 492.32],
    ["met5", 0.80, 519.52],
    ["met5", 2899.96, 519.52],
    ["met5", 0.80, 546.72],
    ["met5", 2899.96, 546.72],
    ["met5", 0.80, 573.92],
    ["met5", 2899.96, 573.92],
    ["met5", 0.80, 601.12],
    ["met5", 2899.96, 601.12],
    ["met5", 0.80, 628.32],
    ["met5", 2899.96, 628.32],
    ["met5", 0.80, 655.52],
    ["met5", 2899.96, 655.52],
    ["met5", 0.80, 682.72],
    ["met5", 2899.96, 682.72],
    ["met5", 0.80, 709.92],
    ["met5", 2899.96, 709.92],
    ["met5", 0.80, 737.12],
    ["met5", 2899.96, 737.12],
    ["met5", 0.80, 764.32],
    ["met5", 2899.96, 764.32],
    ["met5", 0.80, 791.52],
    ["met5", 2899.96, 791.52],
    ["met5", 0.80, 818.72],
    ["met5", 2899.96, 818.72],
    ["met5", 0.80, 845.92],
    ["met5", 2899.96, 845.92],
    ["met5", 0.80, 873.12],
    ["met5", 2899.96, 873.12],
    ["met5", 0.80, 900.32],
    ["met5", 2899.96, 900.32],
    ["met5", 0.80, 927.52],
    ["met5", 2899.96, 927.52],
    ["met5", 0.80, 954.72],
    ["met5", 2899.96, 954.72],
    ["met5", 0.80, 981.92],
    ["met5", 2899.96, 981.92],
    ["met5", 0.80, 1009.12],
    ["met5", 2899.96, 1009.12],
    ["met5", 0.80, 1036.32],
    ["met5", 2899.96, 1036.32],
    ["met5", 0.80, 1063.52],
    ["met5", 2899.96, 1063.52],
    ["met5", 0.80, 1090.72],
    ["met5", 2899.96, 1090.72],
    ["met5", 0.80, 1117.92],
    ["met5", 2899.96, 1117.92],
    ["met5", 0.80, 1145.12],
    ["met5", 2899.96, 1145.12],
    ["met5", 0.80, 1172.32],
    ["met5", 2899.96, 1172.32],
    ["met5", 0.80, 1199.52],
    ["met5", 2899.96, 1199.52],
    ["met5", 0.80, 1226.72],
    ["met5", 2899.96, 1226.72],
    ["met5", 0.80, 1253.92],
    ["met5", 2899.96, 1253.92],
    ["met5", 0.80, 1281.12],
    ["met5", 2899.96, 1281.12],
    ["met5", 0.80, 1308.32],
    ["met5", 2899.96, 1308.32],
    ["met5", 0.80, 1335.52],
    ["met5", 2899.96, 1335.52],
    ["met5", 0.80, 1362.72],
    ["met5", 2899.96, 1362.72],
    ["met5", 0.80, 1389.92],
    ["met5", 2899.96, 1389.92],
    ["met5", 0.80, 1417.12],
    ["met5", 2899.96, 1417.12],
    ["met5", 0.80, 1444.32],
    ["met5", 2899.96, 1444.32],
    ["met5", 0.80, 1471.52],
    ["met5", 2899.96, 1471.52],
    ["met5", 0.80, 1498.72],
    ["met5", 2899.96, 1498.72],
    ["met5", 0.80, 1525.92],
    ["met5", 2899.96, 1525.92],
    ["met5", 0.80, 1553.12],
    ["met5", 2899.96, 1553.12],
    ["met5", 0.80, 1580.32],
    ["met5", 2899.96, 1580.32],
    ["met5", 0.80, 1607.52],
    ["met5", 2899.96, 1607.52],
    ["met5", 0.80, 1634.72],
    ["met5", 2899.96, 1634.72],
    ["met5", 0.80, 1661.92],
    ["met5", 2899.96, 1661.92],
    ["met5", 0.80, 1689.12],
    ["met5", 2899.96, 1689.12],
    ["met5", 0.80, 1716.32],
    ["met5", 2899.96, 1716.32],
    ["met5", 0.80, 1743.52],
    ["met5", 2899.96, 1743.52],
    ["met5", 0.80, 1770.72],
    ["met5", 2899.96, 1770.72],
    ["met5", 0.80, 1797.92],
    ["met5", 2899.96, 1797.92],
    ["met5", 0.80, 1825.12],
    ["met5", 2899.96, 1825.12],
    ["met5", 0.80, 1852.32],
    ["met5", 2899.96, 1852.32],
    ["met5", 0.80, 1879.52],
    ["met5", 2899.96, 1879.52],
    ["met5", 0.80, 1906.72],
    ["met5", 2899.96, 1906.72],
    ["met5", 0.80, 1933.92],
    ["met5", 2899.96, 1933.92]
]
sources.VGND = [
    ["met5", 0.80, 16.32],
    ["met5", 2899.96, 16.32],
    ["met5", 0.80, 43.52],
    ["met5", 2899.96, 43.52],
    ["met5", 0.80, 70.72],
    ["met5", 2899.96, 70.72],
    ["met5", 0.80, 97.92],
    ["met5", 2899.96, 97.92],
    ["met5", 0.80, 125.12],
    ["met5", 2899.96, 125.12],
    ["met5", 0.80, 152.32],
    ["met5", 2899.96, 152.32],
    ["met5", 0.80, 179.52],
    ["met5", 2899.96, 179.52],
    ["met5", 0.80, 206.72],
    ["met5", 2899.96, 206.72],
    ["met5", 0.80, 233.92],
    ["met5", 2899.96, 233.92],
    ["met5", 0.80, 261.12],
    ["met5", 2899.96, 261.12],
    ["met5", 0.80, 288.32],
    ["met5", 2899.96, 288.32],
    ["met5", 0.80, 315.52],
    ["met5", 2899.96, 315.52],
    ["met5", 0.80, 342.72],
    ["met5", 2899.96, 342.72],
    ["met5", 0.80, 369.92],
    ["met5", 2899.96, 369.92],
    ["met5", 0.80, 397.12],
    ["met5", 2899.96, 397.12],
    ["met5", 0.80, 424.32],
    ["met5", 2899.96, 424.32],
    ["met5", 0.80, 451.52],
    ["met5", 2899.96, 451.52],
    ["met5", 0.80, 478.72],
    ["met5", 2899.96, 478.72],
    ["met5", 0.80, 505.92],
    ["met5", 2899.96, 505.92],
    ["met5", 0.80, 533.12],
    ["met5", 2899.96, 533.12],
    ["met5", 0.80, 560.32],
    ["met5", 2899.96, 560.32],
    ["met5", 0.80, 587.52],
    ["met5", 2899.96, 587.52],
    ["met5", 0.80, 614.72],
    ["met5", 2899.96, 614.72],
    ["met5", 0.80, 641.92],
    ["met5", 2899.96, 641.92],
    ["met5", 0.80, 669.12],
    ["met5", 2899.96, 669.12],
    ["met5", 0.80, 696.32],
    ["met5", 2899.96, 696.32],
    ["met5", 0.80, 723.52],
    ["met5", 2899.96, 723.52],
    ["met5", 0.80, 750.72],
    ["met5", 2899.96, 750.72],
    ["met5", 0.80, 777.92],
    ["met5", 2899.96, 777.92],
    ["met5", 0.80, 805.12],
    ["met5", 2899.96, 805.12],
    ["met5", 0.80, 832.32],
    ["met5", 2899.96, 832.32],
    ["met5", 0.80, 859.52],
    ["met5", 2899.96, 859.52],
    ["met5", 0.80, 886.72],
    ["met5", 2899.96, 886.72],
    ["met5", 0.80, 913.92],
    ["met5", 2899.96, 913.92],
    ["met5", 0.80, 941.12],
    ["met5", 2899.96, 941.12],
    ["met5", 0.80, 968.32],
    ["met5", 2899.96, 968.32],
    ["met5", 0.80, 995.52],
    ["met5", 2899.96, 995.52],
    ["met5", 0.80, 1022.72],
    ["met5", 2899.96, 1022.72],
    ["met5", 0.80, 1049.92],
    ["met5", 2899.96, 1049.92],
    ["met5", 0.80, 1077.12],
    ["met5", 2899.96, 1077.12],
    ["met5", 0.80, 1104.32],
    ["met5", 2899.96, 1104.32],
    ["met5", 0.80, 1131.52],
    ["met5", 2899.96, 1131.52],
    ["met5", 0.80, 1158.72],
    ["met5", 2899.96, 1158.72],
    ["met5", 0.80, 1185.92],
    ["met5", 2899.96, 1185.92],
    ["met5", 0.80, 1213.12],
    ["met5", 2899.96, 1213.12],
    ["met5", 0.80, 1240.32],
    ["met5", 2899.96, 1240.32],
    ["met5", 0.80, 1267.52],
    ["met5", 2899.96, 1267.52],
    ["met5", 0.80, 1294.72],
    ["met5", 2899.96, 1294.72],
    ["met5", 0.80, 1321.92],
    ["met5", 2899.96, 1321.92],
    ["met5", 0.80, 1349.12],
    ["met5", 2899.96, 1349.12],
    ["met5", 0.80, 1376.32],
    ["met5", 2899.96, 1376.32],
    ["met5", 0.80, 1403.52],
    ["met5", 2899.96, 1403.52],
    ["met5", 0.80, 1430.72],
    ["met5", 2899.96, 1430.72],
    ["met5", 0.80, 1457.92],
    ["met5", 2899.96, 1457.92],
    ["met5", 0.80, 1485.12],
    ["met5", 2899.96, 1485.12],
    ["met5", 0.80, 1512.32],
    ["met5", 2899.96, 1512.32],
    ["met5", 0.80, 1539.52],
    ["met5", 2899.96, 1539.52],
    ["met5", 0.80, 1566.72],
    ["met5", 2899.96, 1566.72],
    ["met5", 0.80, 1593.92],
    ["met5", 2899.96, 1593.92],
    ["met5", 0.80, 1621.12],
    ["met5", 2899.96, 1621.12],
    ["met5", 0.80, 1648.32],
    ["met5", 2899.96, 1648.32],
    ["met5", 0.80, 1675.52],
    ["met5", 2899.96, 1675.52],
    ["met5", 0.80, 1702.72],
    ["met5", 2899.96, 1702.72],
    ["met5", 0.80, 1729.92],
    ["met5", 2899.96, 1729.92],
    ["met5", 0.80, 1757.12],
    ["met5", 2899.96, 1757.12],
    ["met5", 0.80, 1784.32],
    ["met5", 2899.96, 1784.32],
    ["met5", 0.80, 1811.52],
    ["met5", 2899.96, 1811.52],
    ["met5", 0.80, 1838.72],
    ["met5", 2899.96, 1838.72],
    ["met5", 0.80, 1865.92],
    ["met5", 2899.96, 1865.92],
    ["met5", 0.80, 1893.12],
    ["met5", 2899.96, 1893.12],
    ["met5", 0.80, 1920.32],
    ["met5", 2899.96, 1920.32]
]
# End of the generated feed points
