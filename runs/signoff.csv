name,figure,value
cbu,bench_adc_samples,13840
cbu,bench_adc_samples_missed,0
cbu,bench_branch_latency_max,3
cbu,bench_branches_taken,426
cbu,bench_branches_untaken,235
cbu,bench_cycles,14417
cbu,bench_vout_bubbles,0
cbu,bench_vout_vectors,11233
cbu,cell_area_um2,970002
cbu,core_area_um2,6.27865e+06
cbu,die_area_um2,6.38976e+06
cbu,excepted_endpoints,83500
cbu,exceptions,28
cbu,hold_slack_ns,-0.13834
cbu,max_delays_ns,10
cbu,multicycles,3
cbu,period_ns,12
cbu,power_mw,173.669
cbu,setup_slack_ns,-0.120501
cbu,synth_cells,43157
cbu,timed_endpoints,118781
cbu,wire_length_um,6.22956e+06
