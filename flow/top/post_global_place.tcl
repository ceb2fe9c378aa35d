# AFTER GLOBAL PLACEMENT
odb::dbRegion_destroy [[ord::get_db_block] findRegion centre]
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
source [file join [file dirname [info script]] table_registers.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
