include = "signoff/cbu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/cbu/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/cbu/base/6_final.odb"
gds = "build/flow/results/sky130hd/cbu/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"


# The chip feeds each met5 strap of the block at its west and east ends only.
# The feed points below are printed by scripts/power_sources.tcl from the
# floorplan, and the SRAM power is the specification's 6 mW a macro.
[power]
mode = "func"
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sources.VPWR = [
  ["met5", 0.80, 38.08], ["met5", 1997.60, 38.08], ["met5", 0.80, 65.28], ["met5", 1997.60, 65.28], ["met5", 0.80, 92.48], ["met5", 1997.60, 92.48],
  ["met5", 0.80, 119.68], ["met5", 1997.60, 119.68], ["met5", 0.80, 146.88], ["met5", 1997.60, 146.88], ["met5", 0.80, 174.08], ["met5", 1997.60, 174.08],
  ["met5", 0.80, 201.28], ["met5", 1997.60, 201.28], ["met5", 0.80, 228.48], ["met5", 1997.60, 228.48], ["met5", 0.80, 255.68], ["met5", 1997.60, 255.68],
  ["met5", 0.80, 282.88], ["met5", 1997.60, 282.88], ["met5", 0.80, 310.08], ["met5", 1997.60, 310.08], ["met5", 0.80, 337.28], ["met5", 1997.60, 337.28],
  ["met5", 0.80, 364.48], ["met5", 1997.60, 364.48], ["met5", 0.80, 391.68], ["met5", 1997.60, 391.68], ["met5", 0.80, 418.88], ["met5", 1997.60, 418.88],
  ["met5", 0.80, 446.08], ["met5", 1997.60, 446.08], ["met5", 0.80, 473.28], ["met5", 1997.60, 473.28], ["met5", 0.80, 500.48], ["met5", 1997.60, 500.48],
  ["met5", 0.80, 527.68], ["met5", 1997.60, 527.68], ["met5", 0.80, 554.88], ["met5", 1997.60, 554.88], ["met5", 0.80, 582.08], ["met5", 1997.60, 582.08],
  ["met5", 0.80, 609.28], ["met5", 1997.60, 609.28], ["met5", 0.80, 636.48], ["met5", 1997.60, 636.48], ["met5", 0.80, 663.68], ["met5", 1997.60, 663.68],
  ["met5", 0.80, 690.88], ["met5", 1997.60, 690.88], ["met5", 0.80, 718.08], ["met5", 1997.60, 718.08], ["met5", 0.80, 745.28], ["met5", 1997.60, 745.28],
  ["met5", 0.80, 772.48], ["met5", 1997.60, 772.48], ["met5", 0.80, 799.68], ["met5", 1997.60, 799.68], ["met5", 0.80, 826.88], ["met5", 1997.60, 826.88],
  ["met5", 0.80, 854.08], ["met5", 1997.60, 854.08], ["met5", 0.80, 881.28], ["met5", 1997.60, 881.28], ["met5", 0.80, 908.48], ["met5", 1997.60, 908.48],
  ["met5", 0.80, 935.68], ["met5", 1997.60, 935.68], ["met5", 0.80, 962.88], ["met5", 1997.60, 962.88], ["met5", 0.80, 990.08], ["met5", 1997.60, 990.08],
  ["met5", 0.80, 1017.28], ["met5", 1997.60, 1017.28], ["met5", 0.80, 1044.48], ["met5", 1997.60, 1044.48], ["met5", 0.80, 1071.68], ["met5", 1997.60, 1071.68],
  ["met5", 0.80, 1098.88], ["met5", 1997.60, 1098.88], ["met5", 0.80, 1126.08], ["met5", 1997.60, 1126.08], ["met5", 0.80, 1153.28], ["met5", 1997.60, 1153.28],
  ["met5", 0.80, 1180.48], ["met5", 1997.60, 1180.48], ["met5", 0.80, 1207.68], ["met5", 1997.60, 1207.68], ["met5", 0.80, 1234.88], ["met5", 1997.60, 1234.88],
  ["met5", 0.80, 1262.08], ["met5", 1997.60, 1262.08], ["met5", 0.80, 1289.28], ["met5", 1997.60, 1289.28], ["met5", 0.80, 1316.48], ["met5", 1997.60, 1316.48],
  ["met5", 0.80, 1343.68], ["met5", 1997.60, 1343.68], ["met5", 0.80, 1370.88], ["met5", 1997.60, 1370.88], ["met5", 0.80, 1398.08], ["met5", 1997.60, 1398.08],
  ["met5", 0.80, 1425.28], ["met5", 1997.60, 1425.28], ["met5", 0.80, 1452.48], ["met5", 1997.60, 1452.48], ["met5", 0.80, 1479.68], ["met5", 1997.60, 1479.68],
  ["met5", 0.80, 1506.88], ["met5", 1997.60, 1506.88], ["met5", 0.80, 1534.08], ["met5", 1997.60, 1534.08], ["met5", 0.80, 1561.28], ["met5", 1997.60, 1561.28],
  ["met5", 0.80, 1588.48], ["met5", 1997.60, 1588.48], ["met5", 0.80, 1615.68], ["met5", 1997.60, 1615.68], ["met5", 0.80, 1642.88], ["met5", 1997.60, 1642.88],
  ["met5", 0.80, 1670.08], ["met5", 1997.60, 1670.08], ["met5", 0.80, 1697.28], ["met5", 1997.60, 1697.28], ["met5", 0.80, 1724.48], ["met5", 1997.60, 1724.48],
  ["met5", 0.80, 1751.68], ["met5", 1997.60, 1751.68], ["met5", 0.80, 1778.88], ["met5", 1997.60, 1778.88], ["met5", 0.80, 1806.08], ["met5", 1997.60, 1806.08],
  ["met5", 0.80, 1833.28], ["met5", 1997.60, 1833.28], ["met5", 0.80, 1860.48], ["met5", 1997.60, 1860.48], ["met5", 0.80, 1887.68], ["met5", 1997.60, 1887.68],
  ["met5", 0.80, 1914.88], ["met5", 1997.60, 1914.88], ["met5", 0.80, 1942.08], ["met5", 1997.60, 1942.08], ["met5", 0.80, 1969.28], ["met5", 1997.60, 1969.28],
  ["met5", 0.80, 1996.48], ["met5", 1997.60, 1996.48], ["met5", 0.80, 2023.68], ["met5", 1997.60, 2023.68], ["met5", 0.80, 2050.88], ["met5", 1997.60, 2050.88],
  ["met5", 0.80, 2078.08], ["met5", 1997.60, 2078.08], ["met5", 0.80, 2105.28], ["met5", 1997.60, 2105.28], ["met5", 0.80, 2132.48], ["met5", 1997.60, 2132.48],
  ["met5", 0.80, 2159.68], ["met5", 1997.60, 2159.68], ["met5", 0.80, 2186.88], ["met5", 1997.60, 2186.88], ["met5", 0.80, 2214.08], ["met5", 1997.60, 2214.08],
  ["met5", 0.80, 2241.28], ["met5", 1997.60, 2241.28], ["met5", 0.80, 2268.48], ["met5", 1997.60, 2268.48], ["met5", 0.80, 2295.68], ["met5", 1997.60, 2295.68],
  ["met5", 0.80, 2322.88], ["met5", 1997.60, 2322.88], ["met5", 0.80, 2350.08], ["met5", 1997.60, 2350.08], ["met5", 0.80, 2377.28], ["met5", 1997.60, 2377.28],
  ["met5", 0.80, 2404.48], ["met5", 1997.60, 2404.48], ["met5", 0.80, 2431.68], ["met5", 1997.60, 2431.68], ["met5", 0.80, 2458.88], ["met5", 1997.60, 2458.88],
  ["met5", 0.80, 2486.08], ["met5", 1997.60, 2486.08], ["met5", 0.80, 2513.28], ["met5", 1997.60, 2513.28], ["met5", 0.80, 2540.48], ["met5", 1997.60, 2540.48],
  ["met5", 0.80, 2567.68], ["met5", 1997.60, 2567.68], ["met5", 0.80, 2594.88], ["met5", 1997.60, 2594.88], ["met5", 0.80, 2622.08], ["met5", 1997.60, 2622.08],
  ["met5", 0.80, 2649.28], ["met5", 1997.60, 2649.28], ["met5", 0.80, 2676.48], ["met5", 1997.60, 2676.48], ["met5", 0.80, 2703.68], ["met5", 1997.60, 2703.68],
  ["met5", 0.80, 2730.88], ["met5", 1997.60, 2730.88], ["met5", 0.80, 2758.08], ["met5", 1997.60, 2758.08], ["met5", 0.80, 2785.28], ["met5", 1997.60, 2785.28],
  ["met5", 0.80, 2812.48], ["met5", 1997.60, 2812.48], ["met5", 0.80, 2839.68], ["met5", 1997.60, 2839.68], ["met5", 0.80, 2866.88], ["met5", 1997.60, 2866.88],
  ["met5", 0.80, 2894.08], ["met5", 1997.60, 2894.08], ["met5", 0.80, 2921.28], ["met5", 1997.60, 2921.28], ["met5", 0.80, 2948.48], ["met5", 1997.60, 2948.48],
  ["met5", 0.80, 2975.68], ["met5", 1997.60, 2975.68], ["met5", 0.80, 3002.88], ["met5", 1997.60, 3002.88], ["met5", 0.80, 3030.08], ["met5", 1997.60, 3030.08],
  ["met5", 0.80, 3057.28], ["met5", 1997.60, 3057.28], ["met5", 0.80, 3084.48], ["met5", 1997.60, 3084.48], ["met5", 0.80, 3111.68], ["met5", 1997.60, 3111.68],
  ["met5", 0.80, 3138.88], ["met5", 1997.60, 3138.88], ["met5", 0.80, 3166.08], ["met5", 1997.60, 3166.08],
]
sources.VGND = [
  ["met5", 0.80, 24.48], ["met5", 1997.60, 24.48], ["met5", 0.80, 51.68], ["met5", 1997.60, 51.68], ["met5", 0.80, 78.88], ["met5", 1997.60, 78.88],
  ["met5", 0.80, 106.08], ["met5", 1997.60, 106.08], ["met5", 0.80, 133.28], ["met5", 1997.60, 133.28], ["met5", 0.80, 160.48], ["met5", 1997.60, 160.48],
  ["met5", 0.80, 187.68], ["met5", 1997.60, 187.68], ["met5", 0.80, 214.88], ["met5", 1997.60, 214.88], ["met5", 0.80, 242.08], ["met5", 1997.60, 242.08],
  ["met5", 0.80, 269.28], ["met5", 1997.60, 269.28], ["met5", 0.80, 296.48], ["met5", 1997.60, 296.48], ["met5", 0.80, 323.68], ["met5", 1997.60, 323.68],
  ["met5", 0.80, 350.88], ["met5", 1997.60, 350.88], ["met5", 0.80, 378.08], ["met5", 1997.60, 378.08], ["met5", 0.80, 405.28], ["met5", 1997.60, 405.28],
  ["met5", 0.80, 432.48], ["met5", 1997.60, 432.48], ["met5", 0.80, 459.68], ["met5", 1997.60, 459.68], ["met5", 0.80, 486.88], ["met5", 1997.60, 486.88],
  ["met5", 0.80, 514.08], ["met5", 1997.60, 514.08], ["met5", 0.80, 541.28], ["met5", 1997.60, 541.28], ["met5", 0.80, 568.48], ["met5", 1997.60, 568.48],
  ["met5", 0.80, 595.68], ["met5", 1997.60, 595.68], ["met5", 0.80, 622.88], ["met5", 1997.60, 622.88], ["met5", 0.80, 650.08], ["met5", 1997.60, 650.08],
  ["met5", 0.80, 677.28], ["met5", 1997.60, 677.28], ["met5", 0.80, 704.48], ["met5", 1997.60, 704.48], ["met5", 0.80, 731.68], ["met5", 1997.60, 731.68],
  ["met5", 0.80, 758.88], ["met5", 1997.60, 758.88], ["met5", 0.80, 786.08], ["met5", 1997.60, 786.08], ["met5", 0.80, 813.28], ["met5", 1997.60, 813.28],
  ["met5", 0.80, 840.48], ["met5", 1997.60, 840.48], ["met5", 0.80, 867.68], ["met5", 1997.60, 867.68], ["met5", 0.80, 894.88], ["met5", 1997.60, 894.88],
  ["met5", 0.80, 922.08], ["met5", 1997.60, 922.08], ["met5", 0.80, 949.28], ["met5", 1997.60, 949.28], ["met5", 0.80, 976.48], ["met5", 1997.60, 976.48],
  ["met5", 0.80, 1003.68], ["met5", 1997.60, 1003.68], ["met5", 0.80, 1030.88], ["met5", 1997.60, 1030.88], ["met5", 0.80, 1058.08], ["met5", 1997.60, 1058.08],
  ["met5", 0.80, 1085.28], ["met5", 1997.60, 1085.28], ["met5", 0.80, 1112.48], ["met5", 1997.60, 1112.48], ["met5", 0.80, 1139.68], ["met5", 1997.60, 1139.68],
  ["met5", 0.80, 1166.88], ["met5", 1997.60, 1166.88], ["met5", 0.80, 1194.08], ["met5", 1997.60, 1194.08], ["met5", 0.80, 1221.28], ["met5", 1997.60, 1221.28],
  ["met5", 0.80, 1248.48], ["met5", 1997.60, 1248.48], ["met5", 0.80, 1275.68], ["met5", 1997.60, 1275.68], ["met5", 0.80, 1302.88], ["met5", 1997.60, 1302.88],
  ["met5", 0.80, 1330.08], ["met5", 1997.60, 1330.08], ["met5", 0.80, 1357.28], ["met5", 1997.60, 1357.28], ["met5", 0.80, 1384.48], ["met5", 1997.60, 1384.48],
  ["met5", 0.80, 1411.68], ["met5", 1997.60, 1411.68], ["met5", 0.80, 1438.88], ["met5", 1997.60, 1438.88], ["met5", 0.80, 1466.08], ["met5", 1997.60, 1466.08],
  ["met5", 0.80, 1493.28], ["met5", 1997.60, 1493.28], ["met5", 0.80, 1520.48], ["met5", 1997.60, 1520.48], ["met5", 0.80, 1547.68], ["met5", 1997.60, 1547.68],
  ["met5", 0.80, 1574.88], ["met5", 1997.60, 1574.88], ["met5", 0.80, 1602.08], ["met5", 1997.60, 1602.08], ["met5", 0.80, 1629.28], ["met5", 1997.60, 1629.28],
  ["met5", 0.80, 1656.48], ["met5", 1997.60, 1656.48], ["met5", 0.80, 1683.68], ["met5", 1997.60, 1683.68], ["met5", 0.80, 1710.88], ["met5", 1997.60, 1710.88],
  ["met5", 0.80, 1738.08], ["met5", 1997.60, 1738.08], ["met5", 0.80, 1765.28], ["met5", 1997.60, 1765.28], ["met5", 0.80, 1792.48], ["met5", 1997.60, 1792.48],
  ["met5", 0.80, 1819.68], ["met5", 1997.60, 1819.68], ["met5", 0.80, 1846.88], ["met5", 1997.60, 1846.88], ["met5", 0.80, 1874.08], ["met5", 1997.60, 1874.08],
  ["met5", 0.80, 1901.28], ["met5", 1997.60, 1901.28], ["met5", 0.80, 1928.48], ["met5", 1997.60, 1928.48], ["met5", 0.80, 1955.68], ["met5", 1997.60, 1955.68],
  ["met5", 0.80, 1982.88], ["met5", 1997.60, 1982.88], ["met5", 0.80, 2010.08], ["met5", 1997.60, 2010.08], ["met5", 0.80, 2037.28], ["met5", 1997.60, 2037.28],
  ["met5", 0.80, 2064.48], ["met5", 1997.60, 2064.48], ["met5", 0.80, 2091.68], ["met5", 1997.60, 2091.68], ["met5", 0.80, 2118.88], ["met5", 1997.60, 2118.88],
  ["met5", 0.80, 2146.08], ["met5", 1997.60, 2146.08], ["met5", 0.80, 2173.28], ["met5", 1997.60, 2173.28], ["met5", 0.80, 2200.48], ["met5", 1997.60, 2200.48],
  ["met5", 0.80, 2227.68], ["met5", 1997.60, 2227.68], ["met5", 0.80, 2254.88], ["met5", 1997.60, 2254.88], ["met5", 0.80, 2282.08], ["met5", 1997.60, 2282.08],
  ["met5", 0.80, 2309.28], ["met5", 1997.60, 2309.28], ["met5", 0.80, 2336.48], ["met5", 1997.60, 2336.48], ["met5", 0.80, 2363.68], ["met5", 1997.60, 2363.68],
  ["met5", 0.80, 2390.88], ["met5", 1997.60, 2390.88], ["met5", 0.80, 2418.08], ["met5", 1997.60, 2418.08], ["met5", 0.80, 2445.28], ["met5", 1997.60, 2445.28],
  ["met5", 0.80, 2472.48], ["met5", 1997.60, 2472.48], ["met5", 0.80, 2499.68], ["met5", 1997.60, 2499.68], ["met5", 0.80, 2526.88], ["met5", 1997.60, 2526.88],
  ["met5", 0.80, 2554.08], ["met5", 1997.60, 2554.08], ["met5", 0.80, 2581.28], ["met5", 1997.60, 2581.28], ["met5", 0.80, 2608.48], ["met5", 1997.60, 2608.48],
  ["met5", 0.80, 2635.68], ["met5", 1997.60, 2635.68], ["met5", 0.80, 2662.88], ["met5", 1997.60, 2662.88], ["met5", 0.80, 2690.08], ["met5", 1997.60, 2690.08],
  ["met5", 0.80, 2717.28], ["met5", 1997.60, 2717.28], ["met5", 0.80, 2744.48], ["met5", 1997.60, 2744.48], ["met5", 0.80, 2771.68], ["met5", 1997.60, 2771.68],
  ["met5", 0.80, 2798.88], ["met5", 1997.60, 2798.88], ["met5", 0.80, 2826.08], ["met5", 1997.60, 2826.08], ["met5", 0.80, 2853.28], ["met5", 1997.60, 2853.28],
  ["met5", 0.80, 2880.48], ["met5", 1997.60, 2880.48], ["met5", 0.80, 2907.68], ["met5", 1997.60, 2907.68], ["met5", 0.80, 2934.88], ["met5", 1997.60, 2934.88],
  ["met5", 0.80, 2962.08], ["met5", 1997.60, 2962.08], ["met5", 0.80, 2989.28], ["met5", 1997.60, 2989.28], ["met5", 0.80, 3016.48], ["met5", 1997.60, 3016.48],
  ["met5", 0.80, 3043.68], ["met5", 1997.60, 3043.68], ["met5", 0.80, 3070.88], ["met5", 1997.60, 3070.88], ["met5", 0.80, 3098.08], ["met5", 1997.60, 3098.08],
  ["met5", 0.80, 3125.28], ["met5", 1997.60, 3125.28], ["met5", 0.80, 3152.48], ["met5", 1997.60, 3152.48], ["met5", 0.80, 3179.68], ["met5", 1997.60, 3179.68],
]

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

[[allow]]
what = "latch"
names = ["u_seq_occ*u_mux*u_latch", "u_adc_occ*u_mux*u_latch"]
reason = "each OCC's clock gate is a dlxtn latch, open while the functional clock is low, whose output is the third input of the multiplexer's functional NAND"
