source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_place
set reports $::env(REPORTS_DIR)

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

# congestion
set_macro_extension $::env(MACRO_EXTENSION)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/4_place_congestion.rpt -verbose
