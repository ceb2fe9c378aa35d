# SRAM READ REGISTERS
# Each register that takes a macro's DOUT pin is fixed in the first free row past the pin halo,
# straight across from its pin. The macro's clock to DOUT leaves about 0.9 ns of the period at the
# slow corner, so the register must stand within about 30 um of
# the pin; left to the global placer, bank 1's registers were pulled 230 um away to the bank
# select logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_halo [expr { 4 * $row_height }]
set core_x [[$block getCoreArea] xMin]

# The count nearest rows over x past y: upward from y (up), or downward
proc register_rows { block x y up count } {
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] || $x > [$box xMax] } continue
    if { $up && [$box yMin] >= $y } { lappend found [list [$box yMin] $row] }
    if { !$up && [$box yMax] <= $y } { lappend found [list [expr { -[$box yMin] }] $row] }
  }
  return [lmap entry [lrange [lsort -integer -index 0 $found] 0 $count-1] { lindex $entry 1 }]
}

set placed 0
set farthest 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } continue
  set box [$macro getBBox]
  # FS: pins on the upper edge; N: pins on the lower edge
  set up [expr { [$macro getOrient] eq "MX" }]
  set edge [expr { $up ? [$box yMax] + $pin_halo : [$box yMin] - $pin_halo }]

  # registers on DOUT, west to east by pin
  set pairs {}
  foreach iterm [$macro getITerms] {
    if { ![string match *DOUT* [[$iterm getMTerm] getName]] } continue
    set net [$iterm getNet]
    if { $net eq "NULL" } continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [$load isInputSignal] && [[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D" } {
        lappend pairs [list [lindex [$iterm getAvgXY] 1] $inst $load $iterm]
      }
    }
  }
  if { $pairs eq {} } continue
  set pairs [lsort -integer -index 0 $pairs]

  # Enough rows, taken in turn, for the registers to stand side by side over the pins' span
  set width [[[lindex $pairs 0 1] getMaster] getWidth]
  set span [expr { [lindex $pairs end 0] - [lindex $pairs 0 0] + $width }]
  set count [expr { int(ceil([llength $pairs] * $width / double($span))) }]
  set rows [register_rows $block [lindex $pairs 0 0] $edge $up $count]
  for { set r 0 } { $r < $count } { incr r } {
    set row [lindex $rows $r]
    set low [[$row getBBox] xMin]
    set high [[$row getBBox] xMax]
    set members {}
    for { set k $r } { $k < [llength $pairs] } { incr k $count } {
      lappend members [lindex $pairs $k]
    }

    # Centred on the pin where the row has room, else packed against the neighbour
    set places {}
    set next $low
    foreach pair $members {
      set x [expr { $core_x + (([lindex $pair 0] - $width / 2 - $core_x) / $site_width) * $site_width }]
      set x [expr { max($x, $next) }]
      lappend places $x
      set next [expr { $x + $width }]
    }
    # from the east end back, where the last ones ran past the row
    set limit $high
    for { set k [expr { [llength $members] - 1 }] } { $k >= 0 } { incr k -1 } {
      set x [expr { min([lindex $places $k], $limit - $width) }]
      if { $x < $low } {
        error "read_registers.tcl: the read registers of [$macro getName] do not fit in $count rows"
      }
      lset places $k $x
      set limit $x
    }

    foreach pair $members x $places {
      lassign $pair pin_x inst load iterm
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set distance [expr { (abs([lindex [$load getAvgXY] 1] - $pin_x) \
        + abs([lindex [$load getAvgXY] 2] - [lindex [$iterm getAvgXY] 2])) / double($dbu) }]
      set farthest [expr { max($farthest, $distance) }]
      incr placed
    }
  }
}
# BAND
# The band between the bank rows is a fence that holds only the lower banks' registers (read data,
# write data, addresses, enables) and the tie cells of those banks' constant pins (masks, test
# inputs). A mux or crossbar cell there would send each of its inputs through the gap instead of
# its one output, and a tie cell above the upper row would send its constant through the gap. The
# two banks' read address copies share their inputs, so in the band they take half the wires.
# Clock and repair buffers join no group; cts.tcl lifts the fence before the tree.
set lower_top ""
set upper_bottom ""
set lower_banks {}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] || [$macro getOrient] ne "MX" } continue
  set box [$macro getBBox]
  if { [$box yMin] == [[$block getCoreArea] yMin] } {
    set lower_top [expr { [$box yMax] + $pin_halo }]
    lappend lower_banks $macro
  } elseif { $upper_bottom eq "" || [$box yMin] < $upper_bottom } {
    set upper_bottom [$box yMin]
  }
}
if { $lower_top eq "" || $upper_bottom eq "" } {
  error "read_registers.tcl: no band found between the bank rows"
}
set region [odb::dbRegion_create $block band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [[$block getCoreArea] xMin] $lower_top [[$block getCoreArea] xMax] $upper_bottom
set group [odb::dbGroup_create $region band]
set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set in_band 0
  if { [$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential] \
       && [lindex [$inst getLocation] 1] < $upper_bottom } {
    set in_band 1
  }
  # registers whose outputs drive lower banks' pins alone
  if { [$master isSequential] && !$in_band } {
    set loads 0
    set on_lower 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } continue
      foreach load [[$iterm getNet] getITerms] {
        if { [$load getInst] eq $inst } continue
        incr loads
        if { [[$load getInst] getName] in [lmap bank $lower_banks { $bank getName }] } { incr on_lower }
      }
    }
    set in_band [expr { $loads > 0 && $on_lower == $loads }]
  }
  if { [string match *tie* [$master getName]] } {
    set loads 0
    set on_lower 0
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } { set output $iterm }
    }
    if { $output eq "" || [$output getNet] eq "NULL" } continue
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm getInst] eq $inst } continue
      incr loads
      if { [[$iterm getInst] getName] in [lmap bank $lower_banks { $bank getName }] } { incr on_lower }
    }
    set in_band [expr { $loads > 0 && $on_lower == $loads }]
  }
  if { $in_band } {
    $group addInst $inst
    incr members
  }
}
puts [format "Band: fence from %.2f to %.2f um, %d cells" [expr { $lower_top / double($dbu) }] \
  [expr { $upper_bottom / double($dbu) }] $members]

puts [format "Read registers: %d fixed at their macros' DOUT pins, D at most %.1f um from its pin" $placed $farthest]

source [file join [file dirname [info script]] screens.tcl]
