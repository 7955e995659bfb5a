source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_place
add_shift_mode
source $::env(SCRIPTS_DIR)/report.tcl

# The flow's wire values put the routed tree 0.3 ns later than foretold. The tree is built and
# its root delay measured on estimates from the slow corner's extraction rules instead.
if {[info exists ::env(CTS_ESTIMATE_TCL)]} {
  source $::env(CTS_ESTIMATE_TCL)
}
estimate_parasitics -placement

# trees for both clocks
# The SRAM clock pins stay on clk_sym, so the tree builder balances them with the registers.
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
clock_tree_synthesis {*}$::env(CTS_ARGS) -apply_ndr $::env(CTS_NDR)
report_cts
estimate_parasitics -placement

# root delay
# The tree comes out shorter than the insertion window that the top level balances against. Delay
# cells between the pin and the root move every sink alike, so skew stays as built. The estimate
# counts the modelled driver at the pin. The clocks are propagated here, ahead of the constraints
# being read again, so that the arrivals are the tree's.
set ::clock_tree_built 1
set_propagated_clock [get_clocks {clk_sym clk_fab}]
set target $::env(CTS_INSERTION_TARGET)
set port_net [get_nets -of_objects [get_ports clk_sym]]
lassign [[[ord::get_db_block] findBTerm clk_sym] getFirstPinLocation] found pin_x pin_y
set location [list [expr {[ord::dbu_to_microns $pin_x] + 20}] [ord::dbu_to_microns $pin_y]]
set mean [mean_insertion clk_sym]
set inserted {}
foreach {cell step} [list $::env(CTS_ROOT_DELAY_CELL) 0.6 $::env(CTS_ROOT_TRIM_CELL) 0.1] {
  while {$target - $mean > 0.75 * $step && [llength $inserted] < 8} {
    insert_buffer -net $port_net -buffer_cell $cell -buffer_name clk_sym_root_delay \
      -net_name clk_sym_root_delay -location $location
    lappend inserted $cell
    estimate_parasitics -placement
    set step [expr {[mean_insertion clk_sym] - $mean}]
    set mean [expr {$mean + $step}]
  }
}
puts "clk_sym: root delay cells {$inserted}, mean insertion delay [format %.3f $mean] ns at the slow corner"

# repair goes on with the flow's wire values and the constraints' derates, as in the later stages
source $::env(PLATFORM_DIR)/setRC.tcl

# port budgets follow the tree
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
report_stage_timing "after the tree"

# limits with the scan controls free, so that their buffer trees are repaired too; then setup,
# and hold in both modes
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing "after repair"
report_clock_latency -clock clk_sym -scenes slow -digits 3
report_clock_latency -clock clk_fab -scenes slow -digits 3
save_stage 5_1_cts
