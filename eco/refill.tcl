# METAL CHANGE ON A FILLED LEVEL
# Runs in the flow's environment of the level, in a flow variant of its own, on a copy of the
# routed and filled database.
set eco_dir [file normalize [file dirname [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
source $eco_dir/spares.tcl
source $eco_dir/route.tcl
set block [ord::get_db_block]

# METAL FILL OFF
# The router takes fill as an obstruction, so a changed net would detour round it or stay open.
# Fill on other layers than metal, of which there is none now, stays in place.
set removed 0
foreach fill [$block getFills] {
  if { [[$fill getTechLayer] getType] eq "ROUTING" } {
    odb::dbFill_destroy $fill
    incr removed
  }
}
set kept [llength [$block getFills]]
puts "eco refill: $removed metal fill shapes removed, $kept other fill shapes kept"

# EDITS
eco_route_open
if { [info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne "" } {
  source $::env(ECO_EDITS)
}

# ROUTING
eco_route_close $::env(REPORTS_DIR)
if { ![design_is_routed] } {
  error "eco refill: nets left unrouted"
}

# METAL FILL AGAIN
# The finish stage's own steps, with the rules it generates
source_step_tcl PRE DENSITY_FILL
density_fill -rules $::env(FILL_CONFIG)
source_step_tcl POST DENSITY_FILL
set counts [dict create]
foreach fill [$block getFills] {
  dict incr counts [[$fill getTechLayer] getName]
}
puts "eco refill: [llength [$block getFills]] fill shapes drawn again ($counts)"

# RECORD
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(REPORTS_DIR)/eco_changes.txt w]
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
puts "eco refill: [llength $::eco_taken] spares used, [llength $::eco_touched] nets rerouted"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
