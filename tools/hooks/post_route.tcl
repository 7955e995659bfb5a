# repair on extracted wires after detailed routing
# A few long nets are routed round macros and miss the slew limit by up to 1.6 ns, which the
# estimates before routing do not show. repair_routed_timing extracts, repairs, routes the
# changes again and keeps a round only if it gains. The scan controls are free for it, so that
# their buffer trees are held to the limits too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_routed_timing -rounds 2 -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES_MAX)] \
  -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
  -route_args [list -droute_time_limit $::env(DETAILED_ROUTE_TIME_LIMIT)]
set_case_analysis 0 [get_ports {scan_en test_mode}]
