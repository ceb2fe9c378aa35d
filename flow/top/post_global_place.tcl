# AFTER GLOBAL PLACEMENT
source [file join [file dirname [info script]] table_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
