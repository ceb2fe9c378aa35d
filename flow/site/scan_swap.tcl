# SCAN FLOPS
# Each clk_core register becomes its scan twin before the power grid is built; the chains are
# stitched by place after the first global placement. The synchronisers' registers stay plain, so
# that no chain runs through or ends on a synchroniser's first stage.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set synchronisers $::env(SITE_SCAN_EXCLUDE)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  error "scan_swap.tcl: no net scan_en"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $name] } continue
  set skip 0
  foreach pattern $synchronisers {
    if { [string match $pattern [$inst getName]] } { set skip 1 }
  }
  if { $skip } {
    incr kept
    continue
  }
  # A master with more pins can't be swapped in place: rebuild the instance under its own name.
  set twin [$db findMaster [dict get $scan_twin $name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if { [dict exists $scan_twin [[$inst getMaster] getName]] } { incr left }
}
puts "Scan swap: $swapped registers to scan flops, $kept synchroniser registers kept plain"
if { $left != $kept } {
  error "scan_swap.tcl: [expr { $left - $kept }] plain registers left"
}
