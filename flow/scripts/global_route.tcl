set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_cts
add_shift_mode
source $::env(SCRIPTS_DIR)/report.tcl
set reports $::env(REPORTS_DIR)

# The spare flops stayed free for the tree builder, which stops on a dont_touch flop (ODB-0370).
# From here on repair must leave them as they are, like the other spares.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_dfrtp_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# routing resources
set_macro_extension $::env(MACRO_EXTENSION)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_options {}
if {$::env(GRT_ALLOW_CONGESTION)} {
  lappend congestion_options -allow_congestion
}
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $reports/5_2_congestion.rpt -verbose {*}$congestion_options

# timing on the global routes
estimate_parasitics -global_routing
report_stage_timing "on global routes"

# Extraction gives some nets 20% more slew than these estimates, so the limits get a wider
# margin here. The scan controls are free for this repair, as in placement. Timing repair can
# leave long nets behind, so the limits are repaired again after it.
proc repair_limits {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_limits
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# antennas, with a margin below the ratios
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $reports/5_2_antennas.rpt

estimate_parasitics -global_routing
report_stage_timing "after repair on global routes"
save_stage 5_2_grt
