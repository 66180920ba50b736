name,figure,value
pulse_compressor,bench_compressed_peak,5358
pulse_compressor,bench_pair_cycles,255.99
pulse_compressor,bench_read_latency,7
pulse_compressor,bench_read_rate,4
pulse_compressor,bench_transmit_cycles,4096
pulse_compressor,cell_area_um2,1.20297e+06
pulse_compressor,core_area_um2,4.55685e+06
pulse_compressor,die_area_um2,4.67575e+06
pulse_compressor,excepted_endpoints,770
pulse_compressor,exceptions,15
pulse_compressor,hold_slack_ns,0.007496
pulse_compressor,max_delays_ns,5
pulse_compressor,period_ns,9.524
pulse_compressor,power_mw,132.797
pulse_compressor,setup_slack_ns,0.231395
pulse_compressor,synth_cells,55863
pulse_compressor,timed_endpoints,54225
pulse_compressor,wire_length_um,3.23306e+06
pulse_compressor_1_1,bench_compressed_peak,5358
pulse_compressor_1_1,bench_pair_cycles,255.99
pulse_compressor_1_1,bench_read_latency,7
pulse_compressor_1_1,bench_read_rate,4
pulse_compressor_1_1,bench_transmit_cycles,4096
pulse_compressor_1_1,cell_area_um2,1.20303e+06
pulse_compressor_1_1,core_area_um2,4.55685e+06
pulse_compressor_1_1,die_area_um2,4.67575e+06
pulse_compressor_1_1,excepted_endpoints,776
pulse_compressor_1_1,exceptions,15
pulse_compressor_1_1,hold_slack_ns,0.008784
pulse_compressor_1_1,max_delays_ns,5
pulse_compressor_1_1,period_ns,9.524
pulse_compressor_1_1,power_mw,132.916
pulse_compressor_1_1,setup_slack_ns,0.099177
pulse_compressor_1_1,synth_cells,55691
pulse_compressor_1_1,timed_endpoints,54185
pulse_compressor_1_1,wire_length_um,3.27204e+06
