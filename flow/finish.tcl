# ----------------------------------------------------------------------------
# finish.tcl
# Fill, final DEF, netlist and GDS
# ----------------------------------------------------------------------------

# Environment: FROM_STAGE (route, or eco once it exists)

source flow/common.tcl

set from_stage route
if {[info exists ::env(FROM_STAGE)] && $::env(FROM_STAGE) ne ""} {
    set from_stage $::env(FROM_STAGE)
}
read_stage $from_stage
set final_dir $build_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------------

# A net that shares its name with a cell makes the netlist illegal
# Verilog, and its SPEF nodes (NET:N) read as that cell's pins.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes] > 0} {
    error "nets named as cells: $clashes"
}

set unbuffered [unbuffered_ports]
if {[llength $unbuffered] > 0} {
    error "ports without a buffer: $unbuffered"
}
puts "Netlist checks: no net named as a cell, every port buffered"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# DEF, database and netlist
# ----------------------------------------------------------------------------

write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells $fill_cells $final_dir/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Run-time copy of the KLayout technology with absolute LEF paths, since
# the stock file names its LEF relative to the DEF's folder and the GDS
# would otherwise lose its vias with only a warning.
set channel [open $platform_dir/sky130hd.lyt r]
set technology [read $channel]
close $channel
set lef_entries ""
foreach lef [concat [list $tech_lef $cell_lef] [lmap lef [sram_lef_files] { file normalize $lef }]] {
    append lef_entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
set channel [open $final_dir/sky130hd.lyt w]
puts -nonewline $channel $technology
close $channel

set cell_gds [concat \
    [glob $platform_dir/gds/sky130_fd_sc_hd.gds] \
    [lmap macro $sram_macros { file join $::env(PDK_ROOT) sky130A/libs.ref/sky130_sram_macros/gds $macro.gds }]]
exec klayout -zz \
    -rd design_name=$design_top \
    -rd in_def=$final_dir/final.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd layer_map= \
    -rd tech_file=$final_dir/sky130hd.lyt \
    -rd out_file=$final_dir/merged.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Pin shapes on datatype 16 get a drawing copy on 20, or the top's wires
# can stop short of them in the deck's view
exec python3 scripts/copy_pins.py $final_dir/merged.gds $final_dir/final.gds >@ stdout 2>@ stderr
file delete $final_dir/merged.gds
puts "GDS: $final_dir/final.gds"
