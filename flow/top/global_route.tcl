# CLOCK TRUNK ON METAL5
source [file join [file dirname [info script]] clock_common.tcl]
clock_trunk_layers
source [file join [file dirname [info script]] site_diodes.tcl]

# HOLD MARGIN OF THE REPAIRS AFTER GLOBAL ROUTE
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
