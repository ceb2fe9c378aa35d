# BAND FENCE OFF
# The fence over the band between the bank rows kept logic out of it during placement
# (read_registers.tcl). The tree builder and the repairs place no logic cones, only buffers on
# nets that already run there, and the lower banks' read registers need their leaf buffers beside
# them: with the fence kept, each of their clusters took its own clock wire through the gap.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if { [$region getName] eq "band" } {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    puts "Band: fence removed before the clock tree"
  }
}
