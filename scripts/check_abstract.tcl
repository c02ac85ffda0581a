# ----------------------------------------------------------------------------
# check_abstract.tcl
# Read-back of the abstract as a macro in a top level
# ----------------------------------------------------------------------------

# Environment: ABSTRACT_LEF, SHELL_NETLIST, PINS, SIGNOFF_CONFIG

source flow/common.tcl

set failures 0
proc fail {text} {
    incr ::failures
    if {$::failures <= 40} {
        puts "Abstract FAIL $text"
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc same_box {a b} {
    foreach u $a v $b {
        if {abs($u - $v) > 0.0015} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Expected pins and feed points
# ----------------------------------------------------------------------------

set channel [open $::env(PINS) r]
set signal_pins [dict create]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "die"} {
        set die [lrange $line 1 4]
        continue
    }
    lassign $line name io_type sig_type layer x0 y0 x1 y1
    if {$sig_type ni {POWER GROUND}} {
        dict lappend signal_pins $name [list $io_type $layer [list $x0 $y0 $x1 $y1]]
    }
}
close $channel

# Feed points of the power check, where the SoC ring joins the straps
set channel [open $::env(SIGNOFF_CONFIG) r]
set config [read $channel]
close $channel
set feed_points [dict create]
foreach net {VPWR VGND} {
    if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $config -> entries]} {
        fail "no feed points of $net in $::env(SIGNOFF_CONFIG)"
        continue
    }
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $entries] {
        dict lappend feed_points $net [list $layer $x $y]
    }
}

# ----------------------------------------------------------------------------
# Empty top with the block as a macro
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(ABSTRACT_LEF)
read_verilog $::env(SHELL_NETLIST)
link_design ${design_top}_shell

set block [ord::get_db_block]
set margin 100.0
lassign $die die_x0 die_y0 die_x1 die_y1
set width  [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]

set inst [$block findInst u_block]
if {$inst eq "NULL"} {
    puts "Abstract FAIL no instance u_block in the top level"
    exit 1
}
set master [$inst getMaster]
$inst setOrient R0
$inst setLocation [dbu $margin] [dbu $margin]
$inst setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {![$master isBlock]} {
    fail "$design_top is not a block macro"
}
set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
if {![same_box $size [list $width $height]]} {
    fail "outline $size, the layout's die is $width x $height"
}
set box [$inst getBBox]
set placed [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
if {![same_box $placed [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]]} {
    fail "placed at $placed"
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Pin shapes of the macro by layer, in the block's own coordinates
proc mterm_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            lappend shapes [list [$layer getName] [list [microns [$geometry xMin]] [microns [$geometry yMin]] \
                [microns [$geometry xMax]] [microns [$geometry yMax]]]]
        }
    }
    return $shapes
}

set pin_shapes {}
set checked 0
dict for {name expected} $signal_pins {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "pin $name missing from the abstract"
        continue
    }
    set shapes [mterm_shapes $mterm]
    foreach entry $expected {
        lassign $entry io_type layer pin_box
        if {[$mterm getIoType] ne $io_type} {
            fail "pin $name is [$mterm getIoType], the layout has $io_type"
        }
        set found 0
        foreach shape $shapes {
            if {[lindex $shape 0] eq $layer && [same_box [lindex $shape 1] $pin_box]} {
                set found 1
            }
        }
        if {!$found} {
            fail "pin $name has no $layer shape at $pin_box"
        }
    }
    lappend pin_shapes {*}$shapes
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "pin $name is not connected in the top level"
    }
    incr checked
}
set abstract_pins [llength [$master getMTerms]]
set layout_pins [expr {[dict size $signal_pins] + 2}]
if {$abstract_pins != $layout_pins} {
    fail "the abstract has $abstract_pins pins, the layout $layout_pins"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set supply_shapes {}
set fed 0
foreach {net use} {VPWR POWER VGND GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        fail "no $use pin $net"
        continue
    }
    set shapes [mterm_shapes $mterm]
    lappend supply_shapes {*}$shapes
    set points [expr {[dict exists $feed_points $net] ? [dict get $feed_points $net] : {}}]
    foreach point $points {
        lassign $point layer x y
        set covered 0
        foreach shape $shapes {
            if {[lindex $shape 0] eq $layer && [inside $x $y [lindex $shape 1]]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "feed point $net $layer ($x, $y) has no pin shape"
        }
    }
    if {[llength $shapes] != [llength $points] || [llength $points] == 0} {
        fail "$net has [llength $shapes] pin shapes for [llength $points] feed points"
    }
    incr fed [llength $points]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

set obstructions [dict create]
foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    dict lappend obstructions [$layer getName] [list [microns [$obstruction xMin]] [microns [$obstruction yMin]] \
        [microns [$obstruction xMax]] [microns [$obstruction yMax]]]
}

# Each routing layer of the block is blocked but for a band at the edge
# no deeper than its pins
set edge_band 2.0
foreach layer {met1 met2 met3 met4 met5} {
    if {![dict exists $obstructions $layer]} {
        fail "no obstruction on $layer"
        continue
    }
    set inner [list $edge_band $edge_band [expr {$width - $edge_band}] [expr {$height - $edge_band}]]
    set covered 0
    foreach box [dict get $obstructions $layer] {
        lassign $box x0 y0 x1 y1
        if {$x0 <= [lindex $inner 0] && $y0 <= [lindex $inner 1] && $x1 >= [lindex $inner 2] && $y1 >= [lindex $inner 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "the obstruction on $layer leaves more than $edge_band um at the edge open"
    }
}

# A pin under an obstruction of its own layer cannot be reached
foreach shape [concat $pin_shapes $supply_shapes] {
    lassign $shape layer box
    if {![dict exists $obstructions $layer]} {
        continue
    }
    foreach obstruction [dict get $obstructions $layer] {
        if {[overlaps $box $obstruction]} {
            fail "pin shape $layer $box lies under an obstruction"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set layers [lsort [dict keys $obstructions]]
if {$failures > 0} {
    puts "Abstract FAIL: $failures failures"
    exit 1
}
puts [format "Abstract PASS: %d signal pins, %d feed points on met5, obstructions on %s, outline %.2f x %.2f um" \
    $checked $fed [join $layers " "] $width $height]
