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

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "chain ends reach the scan outputs, which the tester samples only in shift; in the other modes they carry functional data that nothing samples, and the constraints only bound them"

[[crossing]]
scheme = "other"
from = ["seq_rst_n", "adc_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes each reset bypasses its synchronizer and reaches the registers straight from the port, which the tester holds steady while clocks run"

[[crossing]]
scheme = "reset"
from = ["seq_rst_n", "adc_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["*u_apb_bridge*seq_request*", "*u_apb_bridge*adc_request*"]
reason = "level request of the four-phase handshake, two stages in each register domain"

[[crossing]]
scheme = "synchroniser"
from = ["*u_seq_target*acknowledge*", "*u_adc_target*acknowledge*"]
reason = "level acknowledge of the four-phase handshake, two stages in the bridge"

[[crossing]]
scheme = "qualified"
from = ["*u_apb_bridge*reg_write*", "*u_apb_bridge*reg_addr*", "*u_apb_bridge*reg_wdata*"]
reason = "held by the bridge while the request is high, and taken by the target only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*u_seq_target*read_data*", "*u_seq_target*read_error*", "*u_adc_target*read_data*", "*u_adc_target*read_error*"]
reason = "held by the target while the acknowledge is high, and taken by the bridge only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["*u_flag_cdc*write_gray*"]
gated_by = ["*u_flag_cdc*reader_held*"]
reason = "Gray write pointer of the flag FIFO, whose synchronizer the reader clears while it is held"

[[crossing]]
scheme = "synchroniser"
from = ["*u_flag_cdc*reader_held*"]
reason = "reader hold flag, which the writer sees before it clears its pointer"

[[crossing]]
scheme = "qualified"
from = ["*u_flag_cdc*entry*"]
reason = "FIFO entries, read only once the synchronized write pointer shows them written"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the two low address bits are ignored"
