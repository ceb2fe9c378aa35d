# CENTRE REGION
# Global placement holds the top's logic between u_site1 and u_site2, edge rows included.
# Left free, it put FIFO entries over u_site2, which legalisation moved into the 15 um
# south edge row beside the centre, whose horizontal tracks then overflowed. The placer
# keeps a region closed to every cell outside it, so the ports are buffered here rather
# than in the flow's placement step, and the buffers of the centre's ports join the
# region. Cells on a port outside the centre (the capture and source buffers, rec_done)
# and ties of site pins stay free. post_global_place.tcl removes the region again, so
# that later steps add and move cells as before.
set block [ord::get_db_block]
buffer_ports

set die [$block getDieArea]
set centre_west [[[$block findInst u_site1] getBBox] xMax]
set centre_east [[[$block findInst u_site2] getBBox] xMin]
set region [odb::dbRegion_create $block centre]
odb::dbBox_create $region $centre_west [$die yMin] $centre_east [$die yMax]
set group [odb::dbGroup_create $region centre]

# Nets that tie a cell to the outside: ports beyond the centre and site pins
set outside_nets {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if { [$box xMax] < $centre_west || [$box xMin] > $centre_east } {
      lappend outside_nets [$bterm getNet]
    }
  }
}
set site_nets {}
foreach site [$block getInsts] {
  if { [[$site getMaster] getName] eq "dss_site" } {
    foreach iterm [$site getITerms] {
      lappend site_nets [$iterm getNet]
    }
  }
}

set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set tie [string match *tie* [$master getName]]
  set outside 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [lsearch -exact $outside_nets $net] >= 0 || ($tie && [lsearch -exact $site_nets $net] >= 0) } {
      set outside 1
    }
  }
  if { !$outside } {
    $group addInst $inst
    incr members
  }
}
puts "Centre region: $members cells"

# BAND BETWEEN THE TABLES
# Every read and write data net of both tables runs along the band to the logic above
# and below the tables. Filled to the placer's density, the band's cells left it short
# of vertical tracks, so global placement fills it to 30% at most. At 40%, once the spare
# groups and the tables' hold buffers joined it, its south half ended a Metal2 track over.
set tables [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] && ![string match u_site* [$inst getName]] ? [$inst getBBox] : [continue] }
}]
lassign [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $tables] west_table east_table
set dbu [$block getDbUnitsPerMicron]
set band [create_blockage -region [list [expr { double([$west_table xMax]) / $dbu }] [expr { double([$west_table yMin]) / $dbu }] \
  [expr { double([$east_table xMin]) / $dbu }] [expr { double([$west_table yMax]) / $dbu }]] -max_density 30]
