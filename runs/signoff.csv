name,figure,value
rdoq,bench_lane_step_permille,908
rdoq,bench_ring_wrap_lane_step_permille,788
rdoq,bench_ring_wrap_steady_permille,979
rdoq,bench_saturation_lane_step_permille,544
rdoq,bench_small_blocks_lane_step_permille,984
rdoq,cell_area_um2,11368.4
rdoq,core_area_um2,52801.3
rdoq,die_area_um2,54930.2
rdoq,excepted_endpoints,368
rdoq,exceptions,8
rdoq,hold_slack_ns,0.009866
rdoq,max_delays_ns,11.111
rdoq,period_ns,1.111
rdoq,power_mw,56.2703
rdoq,setup_slack_ns,0.036154
rdoq,synth_cells,63363
rdoq,timed_endpoints,65728
rdoq,wire_length_um,542734
