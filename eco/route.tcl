# ROUTING OF A METAL-ONLY CHANGE
# The global router is opened for increments before the edits; afterwards the wires of every net
# that an edit touched are removed and those nets are routed again. Other nets keep their wires
# unless the detailed router has to move them.
proc eco_route_open { } {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

proc eco_route_close { report_dir } {
  set block [ord::get_db_block]
  foreach name $::eco_touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
  check_antennas -report_file $report_dir/eco_antennas.log
}
