# one mode a session, written out whole so that the top needs no helper script
set constraints [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(LAYOUT_DIR)/6_final.odb

# The port budgets take their reference registers from the built tree. The constraints set
# variables of their own, so names are read from the environment after them.
set ::clock_tree_built 1
read_sdc [dict get $constraints $::env(VIEW_MODE)]
write_sdc $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)_$::env(VIEW_MODE).sdc
