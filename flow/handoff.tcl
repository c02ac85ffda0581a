# ----------------------------------------------------------------------------
# handoff.tcl
# Netlists and abstract for the SoC
# ----------------------------------------------------------------------------

# Environment: HANDOFF_DIR

source flow/common.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_stage final
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

write_verilog -remove_cells $fill_cells $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/$design_top.pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $handoff_dir/abstract.raw.lef

# Pins as the final layout has them, for the read-back of the abstract
set channel [open $handoff_dir/pins.txt w]
set die [$block getDieArea]
puts $channel [format "die %.3f %.3f %.3f %.3f" \
    [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $channel [format "%s %s %s %s %.3f %.3f %.3f %.3f" \
                [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
                [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
}
close $channel

puts "Hand-off netlists and abstract: $handoff_dir"
