set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final
add_shift_mode
source $::env(SCRIPTS_DIR)/report.tcl

# one file a corner: max RC with the slow cells, nominal with typical, min with fast
# Faults of the wiring only warn here. The route checks of the final stage and of ci-flow judge them.
# An ECO's layout comes extracted as the sign-off extracts it (EXTRACTED set), and is only timed here.
if {![info exists ::env(EXTRACTED)]} {
  foreach {corner rules} [list ss $::env(RCX_RULES_MAX) tt $::env(RCX_RULES_NOM) ff $::env(RCX_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
    write_spef $::env(LAYOUT_DIR)/6_final_$corner.spef
  }
}

# both modes, slow and fast
foreach {scene corner} {slow ss fast ff shift_slow ss shift_fast ff} {
  read_spef -corner $scene $::env(LAYOUT_DIR)/6_final_$corner.spef
}
report_stage_timing "extracted"
report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(REPORTS_DIR)/6_final_hold.rpt
# limits with the scan controls free, whose nets case analysis would hide
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_drv.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_clock_latency -clock clk_sym -scenes slow -digits 3
