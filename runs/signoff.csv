name,figure,value
pds_slice,bench_lane_use_pct,96.8
pds_slice,bench_pair_rate_pct,72.6
pds_slice,bench_solve_from_ns,11065.6
pds_slice,bench_solve_to_ns,246815
pds_slice,cell_area_um2,13445.5
pds_slice,core_area_um2,42578.9
pds_slice,die_area_um2,43902.9
pds_slice,excepted_endpoints,4
pds_slice,exceptions,6
pds_slice,hold_slack_ns,0.008526
pds_slice,max_delays_ns,0.47
pds_slice,period_ns,0.943
pds_slice,power_mw,69.5555
pds_slice,setup_slack_ns,0.014744
pds_slice,synth_cells,93377
pds_slice,timed_endpoints,50692
pds_slice,wire_length_um,641701
