# WORST ENDPOINTS
# The ten worst setup endpoints of a routed database at the slow corner, in the functional mode,
# with its extracted parasitics. Inputs by environment: WORST_DB, WORST_SDC, WORST_SPEF.
proc fail { message } {
  puts "worst_endpoints: FAIL $message"
  exit 1
}

foreach name {WORST_DB WORST_SDC WORST_SPEF SLOW_LIB_FILES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { fail "$name is not set" }
}
foreach file [list $::env(WORST_DB) $::env(WORST_SDC) $::env(WORST_SPEF)] {
  if { ![file exists $file] } { fail "no file $file" }
}

# LOAD
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(WORST_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WORST_SPEF)

# REPORT
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_worst_slack -max -digits 3
