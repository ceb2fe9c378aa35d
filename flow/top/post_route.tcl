# HOLD AFTER ROUTING
# The repairs ahead of routing see estimated wires. On extracted wires the table write data into
# the step tables' DIN pins ended 10 ps short of hold at the fast corner, so the routed database
# is repaired once more on its own extraction, with hold aimed at 0.05 ns. Any net it changes is
# routed again before the fill cells and the metal fill.
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)]
