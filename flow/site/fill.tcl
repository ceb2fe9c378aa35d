# METAL FILL OVER THE DIE
# The flow's own fill covers the core alone and would leave the ring between core and die bare.
# The die is filled first, and the flow's pass over the core then adds only where room is left.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
density_fill -rules $::env(FILL_CONFIG) -area [list [expr { [$die xMin] / double($dbu) }] \
  [expr { [$die yMin] / double($dbu) }] [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
