read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_ROUND_DIR)/6_final.def

# slow and fast corners only, for the next round's repair
define_process_corner -ext_model_index 0 X
foreach {corner rules} [list ss $::env(RCX_RULES_MAX) ff $::env(RCX_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ECO_ROUND_DIR)/6_final_$corner.spef
}
