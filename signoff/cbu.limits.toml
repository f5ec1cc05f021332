kind = "block"
kit = "sky130hd"
cells = 68000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "seq_clk"
modes = ["func", "shift", "capture"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.port]]
name = "vload_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "vout_*"
modes = ["func"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "pcap_*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "adc_valid"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[power]
corner = "ss_100C_1v60"
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_vout_bubbles"
max = 0

[[goal]]
figure = "bench_vout_vectors"
min = 8192

[[goal]]
figure = "bench_branches_taken"
min = 100

[[goal]]
figure = "bench_branches_untaken"
min = 100

[[goal]]
figure = "bench_branch_latency_max"
max = 6

[[goal]]
figure = "bench_adc_samples"
min = 8192

[[goal]]
figure = "bench_adc_samples_missed"
max = 0

[[goal]]
figure = "die_area_um2"
min = 6380000
max = 6400000
