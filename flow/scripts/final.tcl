set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_route
source $::env(SCRIPTS_DIR)/report.tcl
set reports $::env(REPORTS_DIR)

source $::env(SCRIPTS_DIR)/pin_vias.tcl
remove_redundant_pin_vias

# fill, then the supply pins of every cell
filler_placement $::env(FILL_CELLS)
global_connect

# checks of the finished layout
check_placement -verbose
puts "wiring faults: [check_wiring]"
drt::check_drc -output_file $reports/6_final_drc.rpt
puts "antenna violations: [check_antennas -report_file $reports/6_final_antennas.rpt]"
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/6_final_grid_$net.rpt
}

# extraction drops the router's patches, so it runs on this database in a later session
save_stage 6_final

