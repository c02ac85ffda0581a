# ----------------------------------------------------------------------------
# power_grid.tcl
# Supply nets, rails, straps and macro connections
# ----------------------------------------------------------------------------

source flow/common.tcl

read_stage floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# Cells, taps and SRAMs
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on met1, straps on met4 north-south and met5 east-west
# The met5 straps run over the macros, and their ends on the west and east
# edges are the feed points where the SoC ring joins them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch \
    -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAM supply rings lie on met4, joined to the met5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every macro supply pin must reach its net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set signal_type [[$iterm getMTerm] getSigType]
        if {$signal_type ne "POWER" && $signal_type ne "GROUND"} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
}

check_power_grid -net VPWR
check_power_grid -net VGND

write_stage power_grid
