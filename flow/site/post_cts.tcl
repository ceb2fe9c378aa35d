# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which the SDC reads off the tree.
set ::clock_tree_built 1
source $::env(SITE_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
estimate_parasitics -placement

# PORT BUFFERS
# Sign-off wants a buffer between every port and its logic. The repairs take buffers out of
# critical paths, and the command pins' decode into the search's clock enable is one: an input
# that placement left driving logic gets its buffer back here, and every port buffer is kept
# from the repairs that follow.
set block [ord::get_db_block]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  if { [$bterm getIoType] eq "INPUT" } {
    set direct 0
    foreach iterm [$net getITerms] {
      if { ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        set direct 1
      }
    }
    if { $direct } {
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
      incr added
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "Port buffers: $added added, $kept kept from the repairs"

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
