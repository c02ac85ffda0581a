# ----------------------------------------------------------------------------
# settings.tcl
# Flow settings that break the floorplan targets
# ----------------------------------------------------------------------------

set utilisation  0.60
set north_orient R0
