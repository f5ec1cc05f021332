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

The block is **not signed off**. The RTL, the testbench, the reference and
stream models, the constraints of all three modes and the flow through
detailed placement exist. Clock tree, routing, GDS and the full sign-off run
have not been run yet. Each figure names its run and commit; runs/README.rst
has the run table and records.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput with branches 8 or more apart | 0 idle cycles | 0 idle cycles in 11,853 vectors | bench +test=workload, 14a76b3 |
| Branches in the workload | 100 taken, 100 untaken | 411 taken, 259 untaken | bench +test=workload, 14a76b3 |
| Branch latency, tree input to first target vector | at most 6 seq_clk cycles | 3 | bench +test=workload, 14a76b3 |
| ADC samples taken, samples missed | 8,192 or more, 0 | 14,568, 0 | bench +test=workload, 14a76b3 |
| OCC pulses per capture | exactly 2 at 12.0 and 10.0 ns | 2 and 2, seen at the ports on RTL | bench +test=capture, 14a76b3; netlist simulation not yet written |
| Line and branch coverage | 90% | 98.8% lines, 98.5% branches | signoff coverage, 14a76b3 |
| Mutants caught | 85% of 30, 70% of 20 control | 83.3% (25 of 30, open), 80% (16 of 20) | signoff mutants, 14a76b3 |
| Logic cells | planned 34,000, bar 68,000 | 33,847 at 24 conditions | flow synthesis, 540d9e0 |
| Scan chains | at most 550 flops, one domain each | 26 chains, 96 to 513 flops | flow placement, 540d9e0 |
| Outline | rectangle 1.6:1, west edge long | 1,986.0 x 3,177.6 um die | flow floorplan, 540d9e0 |
| Starting utilization | 46% | 45.4% (effective, after scan replacement) | flow floorplan, 540d9e0 |
| seq_clk setup at ss 100 C 1.60 V, 5% OCV, 0.36 ns uncertainty | WNS 0 at sign-off; -0.6 ns at placement | -10.72 ns at detailed placement of the first netlist (reset recovery through a 35-buffer chain); not yet measured on the present netlist | runs/placement.rst, run 1 |
| Hold at ff -40 C 1.95 V | 0 | not yet measured | |
| Skew within a domain | 0.6 ns | not yet measured (no clock tree) | |
| Insertion delay, clock pin to flops and SRAM clock pins | 3.5 ns | not yet measured (no clock tree) | |
| Static IR drop per rail | 3% | not yet measured | |
| Routing layers | signals met1 to met4, grid met4 and met5 | set in the flow, not yet routed | |

## Closed and open

Closed: the interface specification and plan, the design review table, the
stream pipeline model (`make model`, with its two findings in the plan), the
full RTL at 24 conditions, the self-checking testbench with eleven runs, all
passing on the RTL, coverage, the constraints of the three modes and the flow
through placement with the floorplan and scan check in CI.

Open: 5 mutant survivors (signoff/pending), setup timing at placement (see
runs/README.rst), and everything from the clock tree on: routing, GDS, the
full sign-off run, the project's own scan, OCC, four-state and
insertion-delay scripts, and RTL freeze.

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
