# ----------------------------------------------------------------------------
# utilisation.tcl
# Outline and utilisation of the final layout
# ----------------------------------------------------------------------------

# Environment: UTILISATION_DEF, FLOW_SETTINGS (optional)

source flow/common.tcl

# Room kept for repairs and ECO cells after routing; a test case may set
# another limit in its settings
if {![info exists utilisation_limit]} {
    set utilisation_limit 0.60
}

set failures {}
proc fail {message} {
    puts "Utilisation FAIL: $message"
    lappend ::failures $message
}

read_views
read_def $::env(UTILISATION_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die  [$block getDieArea]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The frozen core, with the margin on every side
lassign $core_size core_width core_height
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set expected [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}] \
    [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
set found [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] \
    [microns [$die xMax]] [microns [$die yMax]]]
foreach value $expected actual $found name {core_x0 core_y0 core_x1 core_y1 die_x1 die_y1} {
    if {abs($value - $actual) > 0.001} {
        fail [format "%s is %.3f um, the frozen outline gives %.3f um" $name $actual $value]
    }
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "the die does not start at the origin"
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------

proc is_physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]
          || [string match *__tap* [$master getName]] || [string match *__diode_* [$master getName]]}
}

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical $master]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
if {$cell_count == 0 || $macro_area == 0.0} {
    fail "no standard cells or no macros in $::env(UTILISATION_DEF)"
}

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die_area  [expr {[microns [$die dx]] * [microns [$die dy]]}]
set utilisation [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Utilisation outline: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um (%.0f um2)" \
    [microns [$die dx]] [microns [$die dy]] $die_area [microns [$core dx]] [microns [$core dy]] $core_area]
puts [format "Utilisation cells: %d standard cells %.0f um2, macros %.0f um2, %.1f%% of the core" \
    $cell_count $cell_area $macro_area [expr {100 * $utilisation}]]
if {$utilisation > $utilisation_limit} {
    fail [format "%.1f%% of the core is used, limit %.0f%%" [expr {100 * $utilisation}] [expr {100 * $utilisation_limit}]]
}

if {[llength $failures] > 0} {
    exit 1
}
puts "Utilisation PASS"
