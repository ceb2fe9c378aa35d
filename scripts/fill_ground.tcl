# FILL AS GROUND
# The routed, filled database of one level (FILL_DB) with every fill shape moved onto the ground
# net as a plain special wire, extracted with FILL_RULES into FILL_OUT/grounded_fill.spef. Each
# net's capacitance is then the most that its fill can add, whatever model the extractor keeps
# for floating fill.
proc fail { message } {
  puts "fill_ground: FAIL $message"
  exit 1
}

foreach name {FILL_DB FILL_RULES FILL_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach file [list $::env(FILL_DB) $::env(FILL_RULES)] {
  if { ![file readable $file] } {
    fail "no file $file"
  }
}
file mkdir $::env(FILL_OUT)

read_db $::env(FILL_DB)
set block [ord::get_db_block]
set fills [$block getFills]
if { [llength $fills] == 0 } {
  fail "[$block getName] holds no fill"
}
set ground [$block findNet VSS]
if { $ground eq "NULL" || [$ground getSigType] ne "GROUND" } {
  fail "[$block getName] has no ground net VSS"
}

set wire [odb::dbSWire_create $ground ROUTED]
foreach fill $fills {
  set box [$fill getRect]
  odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
  odb::dbFill_destroy $fill
}
if { [llength [$block getFills]] != 0 || [llength [$wire getWires]] != [llength $fills] } {
  fail "[llength [$wire getWires]] ground shapes for [llength $fills] fill shapes"
}

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_OUT)/grounded_fill.spef
puts "fill_ground: [$block getName] [llength $fills] fill shapes on VSS, extraction written"
