# ----------------------------------------------------------------------------
# settings.tcl
# Outline and limit that the final layout breaks
# ----------------------------------------------------------------------------

set core_size {2800.00 1900.00}
set utilisation_limit 0.30
