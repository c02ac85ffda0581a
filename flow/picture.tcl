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

# Whole die, PIXELS wide (1,600 unless given)
set pixels 1600
if {[info exists ::env(PIXELS)]} {
    set pixels $::env(PIXELS)
}
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / double($pixels)}] $::env(IMAGE)
