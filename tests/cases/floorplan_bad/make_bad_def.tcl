# ----------------------------------------------------------------------------
# make_bad_def.tcl
# Placed DEF with a flipped macro and a cell in a channel
# ----------------------------------------------------------------------------

# Usage: tclsh make_bad_def.tcl PLACED_DEF BAD_DEF

lassign $argv source_def bad_def

set channel [open $source_def r]
set lines [split [read $channel] \n]
close $channel

# Width of the staging SRAM, from the kit's LEF
set lef [open $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef r]
regexp {SIZE\s+([0-9.]+)\s+BY} [read $lef] -> stage_width
close $lef

set units 1000
foreach line $lines {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^\s*-\s+u_stage0\.u_macro\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y]} {
        set stage0 [list $x $y]
    }
    if {[regexp {^\s*-\s+u_stage1\.u_macro\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y]} {
        set stage1 [list $x $y]
    }
}
set channel_x [expr {round(([lindex $stage0 0] + $stage_width * $units + [lindex $stage1 0]) / 2)}]
set channel_y [expr {[lindex $stage0 1] + 100 * $units}]

set edited {}
set flipped 0
set moved 0
foreach line $lines {
    if {!$flipped && [regexp {^\s*-\s+u_hist0\.u_macro\s} $line]} {
        regsub {\)\s+FS\s*;} $line {) N ;} line
        set flipped 1
    } elseif {!$moved && [regexp {^\s*-\s+\S+\s+sky130_fd_sc_hd__(nand2|nor2|inv)_\d+\s+\+\s+PLACED} $line]} {
        regsub {\(\s*-?\d+\s+-?\d+\s*\)} $line "( $channel_x $channel_y )" line
        set moved 1
    }
    lappend edited $line
}
if {!$flipped || !$moved} {
    error "the placed DEF has no u_hist0 macro or no small placed cell"
}

set channel [open $bad_def w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "Bad DEF: u_hist0 turned to R0, one cell moved to ($channel_x, $channel_y)"
