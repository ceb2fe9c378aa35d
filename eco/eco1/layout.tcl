# ECO 1 ON THE RELEASED TOP
# Runs in the flow's environment of the top, in a flow variant of its own, on a copy of the
# released routed database.
set eco_dir [file normalize [file join [file dirname [info script]] ..]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
source $eco_dir/spares.tcl
source $eco_dir/route.tcl

# EDITS
eco_route_open
source $eco_dir/eco1/edits.tcl

# ROUTING
eco_route_close $::env(REPORTS_DIR)
if { ![design_is_routed] } {
  error "eco1: nets left unrouted"
}

# RECORD
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(REPORTS_DIR)/eco1_changes.txt w]
foreach name $::eco_taken {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $record [format "spare %s %s at %.2f %.2f um" $name [[$inst getMaster] getName] \
                  [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
foreach name $::eco_touched {
  puts $record "net $name"
}
close $record
puts "eco1: [llength $::eco_taken] spares used, [llength $::eco_touched] nets rerouted"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
