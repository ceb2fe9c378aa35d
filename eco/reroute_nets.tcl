# NETS ROUTED AGAIN, NO CHANGE
# Edits for the refill stage that change no connection: the wires of every net named in ECO_NETS
# are removed and routed again.
set block [ord::get_db_block]
foreach name $::env(ECO_NETS) {
  if { [$block findNet $name] eq "NULL" } {
    error "eco: no net $name"
  }
  lappend ::eco_touched $name
}
