# PIN PLACES
# Each group is spread evenly over its edge segment. North: source pins beside the waveform SRAM, capture
# pins over the inner part. East (inner) and west (outer): the down and up buses, each dn_/up_ pin
# at the same height as its dnx_/upx_ partner, so the buses run straight from one site to the next.
# South: clock, reset, test, record and tie pins through the gap between banks 2 and 3. Segments
# come from the macros' places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

set banks {}
set wave ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } continue
  if { [string match *2P_512x32* [$master getName]] } {
    lappend banks $inst
  } else {
    set wave $inst
  }
}

# Bank block: top of the upper row, and the gap of the lower row
set bank_top 0
set lower_gap_west [$core xMin]
set lower_gap_east [$core xMax]
foreach inst $banks {
  set box [$inst getBBox]
  set bank_top [expr { max($bank_top, [$box yMax]) }]
  if { [$box yMin] == [$core yMin] } {
    if { [$box xMin] == [$core xMin] } {
      set lower_gap_west [$box xMax]
    } else {
      set lower_gap_east [$box xMin]
    }
  }
}
set wave_box [$wave getBBox]

# SEGMENTS
# Pins keep one row from a macro's edge and from the die's corners.
set north_west [expr { [$wave_box xMax] + $row_height }]
set north_east [expr { [$die xMax] - $row_height }]
set side_bottom [expr { $bank_top + $row_height }]
set side_top [expr { [$wave_box yMin] - $row_height }]
set south_west [expr { $lower_gap_west + $row_height }]
set south_east [expr { $lower_gap_east - $row_height }]

proc bits { pattern } {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  return [lsort -dictionary $names]
}

# Tracks: Metal2 upright at 0.48 um, Metal3 level at 0.42 um (tracks.tcl). The flow sources this
# file inside a procedure, so the procedure below reads them as globals.
set ::pin_tracks { Metal2 0.48 Metal3 0.42 }

# Spread names evenly over [from, to] um on one edge, each on the nearest track, its centre half
# the pin's length (0.72 um) inside the die
proc spread { names edge from to } {
  lassign $::pin_tracks vertical_layer vertical_pitch horizontal_layer horizontal_pitch
  set die [[ord::get_db_block] getDieArea]
  set step [expr { ($to - $from) / [llength $names] }]
  set index 0
  foreach name $names {
    set place [expr { $from + ($index + 0.5) * $step }]
    if { $edge in { north south } } {
      set x [expr { round($place / $vertical_pitch) * $vertical_pitch }]
      set y [expr { $edge eq "north" ? [um [$die yMax]] - 0.36 : [um [$die yMin]] + 0.36 }]
      place_pin -pin_name $name -layer $vertical_layer -location [list $x $y] -pin_size {0.2 0.72} \
        -force_to_die_boundary
    } else {
      set y [expr { round($place / $horizontal_pitch) * $horizontal_pitch }]
      set x [expr { $edge eq "east" ? [um [$die xMax]] - 0.36 : [um [$die xMin]] + 0.36 }]
      place_pin -pin_name $name -layer $horizontal_layer -location [list $x $y] -pin_size {0.72 0.2} \
        -force_to_die_boundary
    }
    incr index
  }
  puts [format "Pins: %d on the %s edge from %.1f to %.1f um, %.2f um apart" [llength $names] $edge \
    $from $to $step]
}

# NORTH
# Bit 0 at the west end of each bus; the split follows the pin counts.
set source_pins [concat [bits {src_data[*]}] src_valid]
set capture_pins [concat [bits {cap_data[*]}] cap_valid]
set north_split [expr { [um $north_west] + ([um $north_east] - [um $north_west]) * [llength $source_pins] \
  / double([llength $source_pins] + [llength $capture_pins]) }]
spread $source_pins north [um $north_west] $north_split
spread $capture_pins north $north_split [um $north_east]

# EAST AND WEST
set inner_pins [concat [bits {dn_*}] [bits {up_*}]]
set outer_pins [lmap name $inner_pins { regsub {^(dn|up)_} $name {\1x_} }]
if { [lsort $outer_pins] ne [lsort [concat [bits {dnx_*}] [bits {upx_*}]]] } {
  error "pins.tcl: the outer bus pins do not pair with the inner ones"
}
spread $inner_pins east [um $side_bottom] [um $side_top]
spread $outer_pins west [um $side_bottom] [um $side_top]

# SOUTH
# The clock near the middle of the gap, the test and tie pins to its sides
set south_pins [concat [bits {scan_in[*]}] scan_en test_mode rst_n clk_core site_outer [bits {site_id[*]}] \
  rec_done [bits {rec_code[*]}] [bits {scan_out[*]}]]
spread $south_pins south [um $south_west] [um $south_east]
