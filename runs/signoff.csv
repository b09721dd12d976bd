name,figure,value
rdoq,bench_lane_step_permille,908
rdoq,bench_ring_wrap_lane_step_permille,788
rdoq,bench_ring_wrap_steady_permille,979
rdoq,bench_saturation_lane_step_permille,542
rdoq,bench_small_blocks_lane_step_permille,984
rdoq,block_power_mw,21.7628
rdoq,cell_area_um2,10604.7
rdoq,core_area_um2,42034.1
rdoq,die_area_um2,43936.3
rdoq,excepted_endpoints,368
rdoq,exceptions,8
rdoq,hold_slack_ns,0.005432
rdoq,max_delays_ns,11
rdoq,period_ns,1
rdoq,power_mw,55.5003
rdoq,setup_slack_ns,0.030975
rdoq,synth_cells,51138
rdoq,timed_endpoints,66590
rdoq,wire_length_um,533141
rdoq_idle,bench_lane_step_permille,908
rdoq_idle,bench_ring_wrap_lane_step_permille,788
rdoq_idle,bench_ring_wrap_steady_permille,979
rdoq_idle,bench_saturation_lane_step_permille,544
rdoq_idle,bench_small_blocks_lane_step_permille,984
rdoq_idle,cell_area_um2,11368.4
rdoq_idle,core_area_um2,52801.3
rdoq_idle,die_area_um2,54930.2
rdoq_idle,excepted_endpoints,368
rdoq_idle,exceptions,8
rdoq_idle,hold_slack_ns,0.009866
rdoq_idle,max_delays_ns,11.111
rdoq_idle,period_ns,1.111
rdoq_idle,power_mw,56.2707
rdoq_idle,setup_slack_ns,0.036154
rdoq_idle,synth_cells,63459
rdoq_idle,timed_endpoints,65728
rdoq_idle,wire_length_um,543149
