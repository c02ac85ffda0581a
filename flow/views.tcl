# ----------------------------------------------------------------------------
# views.tcl
# Run-time copies of the SRAM views
# ----------------------------------------------------------------------------

# Usage: tclsh flow/views.tcl OUT_DIR MACRO...

lassign $argv out_dir
set macros [lrange $argv 1 end]
set sram_root $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

foreach macro $macros {
    # Liberty without the address and mask slew limit
    # The 0.04 ns limit stops repair at the slow corner because no cell
    # meets it. The SDC limit and the macro pin list in the sign-off
    # configuration stand in for it.
    set liberty [read_text $sram_root/lib/${macro}_TT_1p8V_25C.lib]
    set kept {}
    set removed 0
    foreach line [split $liberty \n] {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            incr removed
            continue
        }
        lappend kept $line
    }
    if {$removed == 0} {
        error "$macro: no 0.04 ns slew limit found"
    }
    write_text $out_dir/${macro}.lib [join $kept \n]

    # LEF with gate area on every input pin
    # The kit LEF has no antenna figures, so nets into the macro would
    # pass the router's check while breaking the rule in the GDS.
    set lef [read_text $sram_root/lef/${macro}.lef]
    set lines {}
    set direction ""
    set marked 0
    foreach line [split $lef \n] {
        if {[regexp {^\s*PIN\s+} $line]} {
            set direction ""
        }
        if {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
            lappend lines $line
            if {$direction eq "INPUT"} {
                lappend lines "      ANTENNAGATEAREA 0.06 ;"
                incr marked
            }
            continue
        }
        lappend lines $line
    }
    if {$marked == 0} {
        error "$macro: no input pin found"
    }
    write_text $out_dir/${macro}.lef [join $lines \n]
    puts "$macro: $removed slew limits removed, $marked input pins given gate area"
}
