# SCAN FLOPS
# Every register of the top becomes its scan twin before the power grid is built;
# scan_stitch.tcl stitches the chains by place after global placement. The
# synchronisers' registers stay plain, so that no chain passes through or ends on
# a synchroniser's first stage.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set synchronisers $::env(TOP_SCAN_EXCLUDE)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master_name] } {
    continue
  }
  set inst_name [$inst getName]
  set plain 0
  foreach pattern $synchronisers {
    if { [string match $pattern $inst_name] } {
      set plain 1
    }
  }
  if { $plain } {
    incr kept
    continue
  }

  # The twin has two more pins, so the instance is made again under its own name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if { [dict exists $scan_twin [[$inst getMaster] getName]] } {
    incr left
  }
}
puts "Scan swap: $swapped registers to scan flops, $kept synchroniser registers kept plain"
if { $left != $kept } {
  utl::error FLW 40 "[expr { $left - $kept }] plain registers left outside the synchronisers"
}

# The SDC's crossing exceptions named the replaced instances and were dropped with
# them: reading it again binds them to the scan flops
read_sdc $::env(TOP_SDC_FILE)
