# ----------------------------------------------------------------------------
# settings.tcl
# Clock tree limits that no built tree meets
# ----------------------------------------------------------------------------

set insertion_limit      0.5
set region_skew_limit    0.001
set domain_skew_limit    0.001
set clock_slew_limit     0.01
set port_register_window 0.001
set enable_slack_limit   100.0
set segment_tolerance   -0.5
