# PICTURE OF THE CHANGE
# openroad reads the ECO's DEF (PICTURE_DEF) with the flow's LEFs and draws the spares used and the
# nets routed again, as the stage's record (PICTURE_CHANGES) lists them, over the site: the whole
# site into PICTURE_PNG, and the part that holds the change into PICTURE_ZOOM_PNG.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# CHANGE
set spares {}
set nets {}
set record [open $::env(PICTURE_CHANGES)]
foreach line [split [read $record] "\n"] {
  lassign [split $line " "] kind name
  if { $kind eq "spare" } { lappend spares $name }
  if { $kind eq "net" } { lappend nets $name }
}
close $record
if { [llength $spares] == 0 || [llength $nets] == 0 } {
  error "site_picture: no spare or no net in $::env(PICTURE_CHANGES)"
}

# Spares in group 0, nets in group 1; the spares' box with a margin frames the second picture
set box {}
proc grow { box shape } {
  if { $box eq {} } { return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
  lassign $box x0 y0 x1 y1
  return [list [expr { min($x0, [$shape xMin]) }] [expr { min($y0, [$shape yMin]) }] \
            [expr { max($x1, [$shape xMax]) }] [expr { max($y1, [$shape yMax]) }]]
}
foreach name $spares {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } { error "site_picture: no instance $name" }
  gui::highlight_inst $name 0
  set box [grow $box [$inst getBBox]]
}
foreach name $nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } { error "site_picture: no net $name" }
  gui::highlight_net $name 1
}

# DRAWING
# Cells and the highlighted change only: the layers' wires and fill would hide the change. The
# offscreen GUI writes no file for a picture without an area, so the die is given.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
set die [$block getDieArea]
save_image -area [list [expr { [$die xMin] / $dbu }] [expr { [$die yMin] / $dbu }] [expr { [$die xMax] / $dbu }] \
  [expr { [$die yMax] / $dbu }]] -width 1600 $::env(PICTURE_PNG)

set margin [expr { 40 * $dbu }]
lassign $box x0 y0 x1 y1
save_image -area [list [expr { ($x0 - $margin) / $dbu }] [expr { ($y0 - $margin) / $dbu }] \
  [expr { ($x1 + $margin) / $dbu }] [expr { ($y1 + $margin) / $dbu }]] -width 1600 $::env(PICTURE_ZOOM_PNG)
exit
