name,figure,value
atemoya_sfa,bench_carrier_msym_per_s,200
atemoya_sfa,cell_area_um2,1.10309e+06
atemoya_sfa,core_area_um2,6.38909e+06
atemoya_sfa,die_area_um2,6.49949e+06
atemoya_sfa,die_aspect,1.58707
atemoya_sfa,die_plan_area_um2,6.49949e+06
atemoya_sfa,excepted_endpoints,300
atemoya_sfa,exceptions,14
atemoya_sfa,hold_slack_ns,0.150626
atemoya_sfa,max_delays_ns,10
atemoya_sfa,period_ns,10
atemoya_sfa,power_mw,244.945
atemoya_sfa,setup_slack_ns,0.643304
atemoya_sfa,synth_cells,71122
atemoya_sfa,timed_endpoints,111092
atemoya_sfa,wire_length_um,6.76847e+06
atemoya_sfa_b,bench_carrier_msym_per_s,200
atemoya_sfa_b,cell_area_um2,1.10452e+06
atemoya_sfa_b,core_area_um2,6.38909e+06
atemoya_sfa_b,die_area_um2,6.49949e+06
atemoya_sfa_b,die_aspect,1.58707
atemoya_sfa_b,die_plan_area_um2,6.49949e+06
atemoya_sfa_b,eco_share_pct,0.727835
atemoya_sfa_b,excepted_endpoints,300
atemoya_sfa_b,exceptions,14
atemoya_sfa_b,hold_slack_ns,0.131036
atemoya_sfa_b,max_delays_ns,10
atemoya_sfa_b,period_ns,10
atemoya_sfa_b,power_mw,244.979
atemoya_sfa_b,setup_slack_ns,0.094333
atemoya_sfa_b,synth_cells,88411
atemoya_sfa_b,timed_endpoints,111092
atemoya_sfa_b,wire_length_um,6.76036e+06
