# One case of scripts/fill_model.py: read, extract with every coupling kept, write the SPEF
foreach name {FILL_MODEL_TECH FILL_MODEL_DEF FILL_MODEL_RULES FILL_MODEL_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "fill_model: FAIL $name is not set"
    exit 1
  }
}

read_lef $::env(FILL_MODEL_TECH)
read_def $::env(FILL_MODEL_DEF)
set block [ord::get_db_block]
puts "fill_model: [llength [$block getFills]] fill shapes, [llength [$block getNets]] nets"

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FILL_MODEL_RULES) -coupling_threshold 0 {*}$::env(FILL_MODEL_OPTIONS)
write_spef $::env(FILL_MODEL_SPEF)
