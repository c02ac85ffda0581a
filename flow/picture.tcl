# ----------------------------------------------------------------------------
# picture.tcl
# Picture of a placed layout
# ----------------------------------------------------------------------------

# Environment: DEF, IMAGE

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lef_files] {
    read_lef $lef
}
read_def $::env(DEF)

# Whole die, about 1,600 pixels wide
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1600.0}] $::env(IMAGE)
