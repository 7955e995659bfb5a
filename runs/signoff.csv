name,figure,value
atemoya_sfa,bench_carrier_msym_per_s,200
atemoya_sfa,cell_area_um2,1.09326e+06
atemoya_sfa,core_area_um2,6.76799e+06
atemoya_sfa,die_area_um2,6.88175e+06
atemoya_sfa,die_aspect,1.60196
atemoya_sfa,die_plan_area_um2,6.88175e+06
atemoya_sfa,excepted_endpoints,300
atemoya_sfa,exceptions,14
atemoya_sfa,hold_slack_ns,0.148335
atemoya_sfa,max_delays_ns,10
atemoya_sfa,period_ns,10
atemoya_sfa,power_mw,230.632
atemoya_sfa,setup_slack_ns,0.543623
atemoya_sfa,synth_cells,73454
atemoya_sfa,timed_endpoints,111734
atemoya_sfa,wire_length_um,6.61405e+06
atemoya_sfa_b,bench_carrier_msym_per_s,200
atemoya_sfa_b,cell_area_um2,1.095e+06
atemoya_sfa_b,core_area_um2,6.76799e+06
atemoya_sfa_b,die_area_um2,6.88175e+06
atemoya_sfa_b,die_aspect,1.60196
atemoya_sfa_b,die_plan_area_um2,6.88175e+06
atemoya_sfa_b,eco_share_pct,0.817883
atemoya_sfa_b,excepted_endpoints,300
atemoya_sfa_b,exceptions,14
atemoya_sfa_b,hold_slack_ns,0.127884
atemoya_sfa_b,max_delays_ns,10
atemoya_sfa_b,period_ns,10
atemoya_sfa_b,power_mw,230.67
atemoya_sfa_b,setup_slack_ns,0.496709
atemoya_sfa_b,synth_cells,90514
atemoya_sfa_b,timed_endpoints,111734
atemoya_sfa_b,wire_length_um,6.60306e+06
