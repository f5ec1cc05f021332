include = "signoff/cbu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/cbu/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/cbu/base/6_final.odb"
gds = "build/flow/results/sky130hd/cbu/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["flow/sdc/cbu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cbu.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/cbu.sdc"]

[[timing.port]]
name = "evt_*"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "vload_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "vout_*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "pcap_*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "adc_valid"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "adc_data*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_p*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1"]
reason = "the SRAM view limits its address pins to 0.04 ns, the end of its own tables, which no cell reaches at the slow corner; they are held to the design limit of the SDC instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched to the existing scan ports during placement"
