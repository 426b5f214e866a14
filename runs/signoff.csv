name,figure,value
wou_slice,bench_ack_rate,16
wou_slice,bench_ack_rate_uniform,9.755
wou_slice,bench_release_cycles,3
wou_slice,bench_write_rate,1
wou_slice,cell_area_um2,4673.27
wou_slice,core_area_um2,15956.4
wou_slice,die_area_um2,16146.7
wou_slice,excepted_endpoints,0
wou_slice,exceptions,1
wou_slice,hold_slack_ns,0.004632
wou_slice,period_ns,1
wou_slice,power_mw,39.2735
wou_slice,setup_slack_ns,0.003634
wou_slice,synth_cells,27366
wou_slice,timed_endpoints,28475
wou_slice,wire_length_um,250753
wou_top,bench_ack_rate,16
wou_top,bench_ack_rate_uniform,9.755
wou_top,bench_release_cycles,3
wou_top,bench_write_rate,1
wou_top,cell_area_um2,6318.42
wou_top,core_area_um2,240197
wou_top,die_area_um2,240670
wou_top,excepted_endpoints,0
wou_top,exceptions,1
wou_top,hold_slack_ns,0.005115
wou_top,period_ns,1
wou_top,power_mw,357.306
wou_top,setup_slack_ns,0.005724
wou_top,synth_cells,27953
wou_top,timed_endpoints,18416
wou_top,wire_length_um,1.20189e+06
