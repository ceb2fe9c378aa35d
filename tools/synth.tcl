# REGISTERS
# Every register of the source stays under its own name and polarity, so that the sign-off rtl check
# and the equivalence check pair them one to one (about 5% more cells).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# MACROS
# The SRAM abstracts give the macros' sizes and pin places to the wire estimate.
if { [info exists ::env(ADDITIONAL_LEFS)] } {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# RESET
# Every level has the one asynchronous reset rst_n, active low.
set_reset_inputs rst_n

# SIGN-OFF HELPER
# The SDC sources the port-budget helper from /opt/signoff, and synthesis lets an SDC read only
# from folders that it is given. Reading the SDC here grants the folder to the flow's own read too.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
