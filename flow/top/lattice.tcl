# SHARED BY THE OUTLINE, ROWS, GRID AND JOIN SCRIPTS
proc micron { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# The manufacturing grid of the kit is 5 nm
proc snap { um } {
  return [expr { round($um * 200.0) / 200.0 }]
}

proc find_core_site { name } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if { $site ne "NULL" } {
      return $site
    }
  }
  utl::error FLW 10 "placement site $name not found"
}

# Pitch, width and first power and ground offsets of a master's TopMetal1 supply pins
proc site_strap_lattice { master } {
  set edges(POWER) {}
  set edges(GROUND) {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] eq "TopMetal1" } {
          lappend edges($type) [list [micron [$box xMin]] [micron [$box xMax]]]
        }
      }
    }
  }
  if { [llength [lsort -unique $edges(POWER)]] < 2 || [llength $edges(GROUND)] < 1 } {
    utl::error FLW 11 "[$master getName] has no TopMetal1 supply straps to continue"
  }
  # A strap may be drawn as several pieces: one entry for each left edge
  set power [lsort -real -unique -index 0 $edges(POWER)]
  set ground [lsort -real -unique -index 0 $edges(GROUND)]
  set pitch [expr { [lindex $power 1 0] - [lindex $power 0 0] }]
  set width [expr { [lindex $power 0 1] - [lindex $power 0 0] }]
  if { $pitch <= $width } {
    utl::error FLW 12 "[$master getName]: TopMetal1 supply straps without a pitch"
  }
  return [list $pitch $width [lindex $power 0 0] [lindex $ground 0 0]]
}
