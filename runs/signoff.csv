name,figure,value
atemoya_sfa,bench_carrier_msym_per_s,200
atemoya_sfa,cell_area_um2,1.14567e+06
atemoya_sfa,core_area_um2,6.38909e+06
atemoya_sfa,die_area_um2,6.49949e+06
atemoya_sfa,die_aspect,1.58707
atemoya_sfa,die_plan_area_um2,6.49949e+06
atemoya_sfa,excepted_endpoints,300
atemoya_sfa,exceptions,14
atemoya_sfa,hold_slack_ns,0.120202
atemoya_sfa,max_delays_ns,10
atemoya_sfa,period_ns,10
atemoya_sfa,power_mw,245.761
atemoya_sfa,setup_slack_ns,0.009403
atemoya_sfa,synth_cells,72421
atemoya_sfa,timed_endpoints,113828
atemoya_sfa,wire_length_um,6.85918e+06
atemoya_sfa_a1,bench_carrier_msym_per_s,200
atemoya_sfa_a1,cell_area_um2,1.14567e+06
atemoya_sfa_a1,core_area_um2,6.38909e+06
atemoya_sfa_a1,die_area_um2,6.49949e+06
atemoya_sfa_a1,die_aspect,1.58707
atemoya_sfa_a1,die_plan_area_um2,6.49949e+06
atemoya_sfa_a1,excepted_endpoints,300
atemoya_sfa_a1,exceptions,14
atemoya_sfa_a1,hold_slack_ns,0.120202
atemoya_sfa_a1,max_delays_ns,10
atemoya_sfa_a1,period_ns,10
atemoya_sfa_a1,power_mw,246.368
atemoya_sfa_a1,setup_slack_ns,-4.23586
atemoya_sfa_a1,synth_cells,73017
atemoya_sfa_a1,timed_endpoints,114128
atemoya_sfa_a1,wire_length_um,6.99984e+06
atemoya_sfa_b,bench_carrier_msym_per_s,200
atemoya_sfa_b,cell_area_um2,1.1472e+06
atemoya_sfa_b,core_area_um2,6.38909e+06
atemoya_sfa_b,die_area_um2,6.49949e+06
atemoya_sfa_b,die_aspect,1.58707
atemoya_sfa_b,die_plan_area_um2,6.49949e+06
atemoya_sfa_b,eco_share_pct,0.823311
atemoya_sfa_b,excepted_endpoints,300
atemoya_sfa_b,exceptions,14
atemoya_sfa_b,hold_slack_ns,0.100202
atemoya_sfa_b,max_delays_ns,10
atemoya_sfa_b,period_ns,10
atemoya_sfa_b,power_mw,245.8
atemoya_sfa_b,setup_slack_ns,0.067235
atemoya_sfa_b,synth_cells,92643
atemoya_sfa_b,timed_endpoints,113828
atemoya_sfa_b,wire_length_um,6.86274e+06
