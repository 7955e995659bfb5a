read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_EXTRACT_DEF)

# The kit's contact resistances, as the sign-off takes them. The platform's RC script puts via3 and
# via4 at a ninth and a sixtieth of these, which alone read stepping B's setup 0.05 ns better.
foreach {layer ohms} $::env(KIT_VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
set rules [dict create ss $::env(RCX_RULES_MAX) tt $::env(RCX_RULES_NOM) ff $::env(RCX_RULES_MIN)]
foreach corner $::env(ECO_EXTRACT_CORNERS) {
  extract_parasitics -ext_model_file [dict get $rules $corner]
  write_spef $::env(ECO_EXTRACT_DIR)/6_final_$corner.spef
}
