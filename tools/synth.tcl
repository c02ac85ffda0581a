# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of Sugarberry-TSN at the slow corner
# ----------------------------------------------------------------------------

# Usage: gatesyn tools/synth.tcl OUT_DIR QUEUE_DEPTH RTL_FILES...

source flow/settings.tcl
lassign $argv out_dir queue_depth
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count $threads

# Libraries
# The SRAM views come last because the first Liberty file sets the units.
read_liberty $slow_liberty
foreach liberty [sram_liberty_files] {
    read_liberty $liberty
}
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef [sram_lef_files] {
    read_lef -library $lef
}
flow_source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Design
read_rtl -top $design_top -parameter QUEUE_DEPTH=$queue_depth $rtl_files
set_reset_inputs {rst_core_n rst_tx_n rst_rx0_n rst_rx1_n}

# Register policy
# Registers keep their names, polarity and count, so that the sign-off
# check against the RTL can pair every flip-flop.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Hierarchy
# Logic is optimised across the unit borders, and every cell keeps its
# unit's path, by which the floorplan places the clock regions.
set_keep_hierarchy -all -across

# Inferred clock gates
# Only the listed registers get them: the port-clock logic, and the window
# timer and time snapshot on clk_core's always-on branch.
set_clock_gating -cells $inferred_gate -min_bits $inferred_gate_min {*}$gated_registers

# Constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Always-enabled gates
# Their enable is tied high, so they are kept by hand.
set_dont_touch [get_cells [lmap gate $always_on_gates { string cat $gate /u_cell }]]

synthesize -effort high -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/synth.v
