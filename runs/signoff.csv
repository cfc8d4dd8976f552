name,figure,value
fec_tile,bench_cycles_per_codeword,55
fec_tile,bench_output_latency_cycles,164
fec_tile,bench_retry_latency_cycles,4
fec_tile,cell_area_um2,4932.46
fec_tile,core_area_um2,8489.06
fec_tile,die_area_um2,8844.34
fec_tile,excepted_endpoints,0
fec_tile,exceptions,4
fec_tile,hold_slack_ns,0.005214
fec_tile,period_ns,0.889
fec_tile,power_mw,13.045
fec_tile,setup_slack_ns,0.01864
fec_tile,synth_cells,33880
fec_tile,timed_endpoints,12110
fec_tile,wire_length_um,159787
fec_top,bench_cycles_per_codeword,55
fec_top,bench_output_latency_cycles,164
fec_top,bench_retry_latency_cycles,4
fec_top,cell_area_um2,10260
fec_top,core_area_um2,120487
fec_top,die_area_um2,121568
fec_top,excepted_endpoints,864
fec_top,exceptions,10
fec_top,hold_slack_ns,0.008064
fec_top,max_delays_ns,0.889
fec_top,period_ns,0.889
fec_top,power_mw,200.722
fec_top,setup_slack_ns,0.012711
fec_top,synth_cells,56641
fec_top,timed_endpoints,38315
fec_top,wire_length_um,1.22169e+06
