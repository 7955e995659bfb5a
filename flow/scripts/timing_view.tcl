# one corner a session: with several loaded, a view can take another corner's clock-to-output
set corner $::env(VIEW_CORNER)
set libraries [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]
set handoff $::env(HANDOFF_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
  read_lef $lef
}
read_liberty [dict get $libraries $corner]
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/6_final.odb

# The port drivers are the parent's to model, so the view is made from constraints without them.
# The constraints set variables of their own, so names are read from the environment after them.
set ::clock_tree_built 1
read_sdc $handoff/view.sdc
read_spef $::env(LAYOUT_DIR)/6_final_$::env(VIEW_CORNER).spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(HANDOFF_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)_$::env(VIEW_CORNER).lib
