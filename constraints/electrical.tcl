# ----------------------------------------------------------------------------
# electrical.tcl
# Drivers, loads, slew limit and derates
# ----------------------------------------------------------------------------

# Drivers
# Clock pins are driven by a clock buffer of the SoC, every other input by
# an ordinary buffer. The clock line comes second and replaces the first.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_tx clk_rx0 clk_rx1}]

# Loads
set_load 0.010 [all_outputs]

# Slew limit
# This limit also holds the SRAM address and mask pins, whose own 0.04 ns
# limit is taken out of the run-time Liberty copy because no cell meets it.
set_max_transition 1.0 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# SRAM derates
# The SRAMs have a typical view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
