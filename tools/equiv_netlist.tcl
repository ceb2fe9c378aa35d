# NETLIST OF A LAYOUT
# Writes the logic of the database EQUIV_ODB to EQUIV_VERILOG for the equivalence check.
read_db $::env(EQUIV_ODB)

# Masters with supply pins alone (fill, tap, decap) hold no logic and have no function to compare
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend supply_only [$master getName]
    }
  }
}
write_verilog -remove_cells $supply_only $::env(EQUIV_VERILOG)
