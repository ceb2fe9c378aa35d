# CLOCK TRUNK ON METAL5
source [file join [file dirname [info script]] clock_common.tcl]
clock_trunk_layers
source [file join [file dirname [info script]] site_diodes.tcl]
