# Oxpecker-CBU

The conditional branch unit (CBU) of a mixed-signal pattern generator. It
streams 128-bit test vectors to the pin formatter at one vector per seq_clk
cycle (83.3 MHz) from two banks of four sky130_sram_2kbyte_1rw1r_32x512_8
macros, and branches on 16 programmable conditions computed in one cycle
from 12 digitized analog channels (raw and 8-sample average windows, on
adc_clk at 100 MHz) and 32 captured pin states. Control is over APB on
apb_clk. The block is `cbu`, one flat block on sky130_fd_sc_hd, with full
scan and an on-chip clock controller for at-speed capture on seq_clk and
adc_clk.

![placed layout](runs/layout.png)

## Status

The block is **not signed off**. The RTL, testbench, constraints and the
flow through placement exist; clock tree, routing and sign-off have not been
run. Figures below name the run and commit that produced them.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| seq_clk period, setup at ss 100 C 1.60 V with 5% OCV | 12.0 ns, WNS >= 0 | see runs/README.rst | placement |
| adc_clk period | 10.0 ns | see runs/README.rst | placement |
| Hold at ff -40 C 1.95 V | >= 0 | not yet measured | |
| Skew within a domain | <= 0.6 ns | not yet measured | |
| Insertion delay, clock pin to flops and SRAM clock pins | <= 3.5 ns | not yet measured | |
| Outline | rectangle 1.6:1, west edge long | see runs/README.rst | floorplan |
| Starting utilization | 46% | see runs/README.rst | floorplan |
| Static IR drop per rail | <= 3% | not yet measured | |
| Branch latency | <= 6 cycles | see runs/README.rst | bench workload |
| Vector throughput, branches >= 8 apart | 0 bubbles | see runs/README.rst | bench workload |
| ADC samples missed | 0 | see runs/README.rst | bench workload |
| OCC pulses per capture | exactly 2 at 12.0 and 10.0 ns | bench run only, netlist simulation not yet written | |
| Scan chains | <= 550 flops, one domain each | see runs/README.rst | placement |
| Routing layers | signals met1 to met4, grid met4 and met5 | set in the flow; not yet routed | |

## Closed and open

See runs/README.rst for the run table and the records. Open items are listed
in signoff/pending with their figures.

## Using the repository

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command), Verilator, Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Magic, Netgen, Icarus Verilog,
rumur (for `make model` only), and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros (`PDK_ROOT`). Nothing from the PDK is copied into the
repository.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | sign-off lock, design and bench checks; the flow through placement; `signoff run --early` on the placed database; the floorplan and scan check |
| `make bench` | the testbench on the RTL under `signoff` |
| `make sim` | the testbench in Verilator outside `signoff` |
| `make model` | the Murphi model of the stream pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages, results in build/flow |

## Documents

- doc/interface.rst: ports, registers and behaviour, the interface specification
- doc/plan.rst: structure, floorplan, clocking, power, sizes and budgets
- doc/design_review.rst: the design review table
- doc/model.rst: the stream pipeline model and its findings
- doc/integration.rst: notes for chip integration
