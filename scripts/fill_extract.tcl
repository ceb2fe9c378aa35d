# PARASITICS WITH AND WITHOUT FILL
# The routed, filled database of one level (FILL_DB) is extracted twice with the rules that
# sign-off reads (FILL_RULES), once as it is and once with every fill shape removed, into
# FILL_OUT/with_fill.spef and FILL_OUT/without_fill.spef.
proc fail { message } {
  puts "fill_extract: FAIL $message"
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
define_process_corner -ext_model_index 0 typical

extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_OUT)/with_fill.spef

foreach fill $fills {
  odb::dbFill_destroy $fill
}
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_OUT)/without_fill.spef
puts "fill_extract: [$block getName] [llength $fills] fill shapes, both extractions written"
