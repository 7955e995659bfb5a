set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final
set handoff $::env(HANDOFF_DIR)
set name $::env(HANDOFF_NAME)

write_abstract_lef -bloat_occupied_layers $handoff/$name.lef
write_verilog -remove_cells $::env(FILL_CELLS) $handoff/$name.v
