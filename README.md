# Oxpecker-CBU

The conditional branch unit (CBU) of a mixed-signal pattern generator. It
streams 128-bit test vectors to the pin formatter at one vector per seq_clk
cycle (83.3 MHz) from two banks of four sky130_sram_2kbyte_1rw1r_32x512_8
macros, and branches on 24 programmable conditions computed in one cycle
from 12 digitized analog channels (raw and 8-sample average windows, on
adc_clk at 100 MHz) and 32 captured pin states. Control is over APB on
apb_clk. The block is `cbu`, one flat block on sky130_fd_sc_hd, with full
scan and an on-chip clock controller for at-speed capture on seq_clk and
adc_clk.

![final layout of run 11, cells coloured by unit](runs/layout.png)

The picture is run 11's routed layout (scripts/layout_picture.py, cells only):
SRAMs hatched in the north-east, the condition tree in green, the sequencer
control in red, the stream buffers in blue in the west band and south of the
array, the capture registers in the read channels, the loader in orange, the
analog front in cyan.

## Status

The block is **not signed off**. RTL freeze was declared at commit 51121ce
(outline and areas in the plan, Floorplan), with one later change (259f61c).
The figures below are run 11's unless a row names another run.

Run 11 is the release run of this state. It started from a clean checkout
at 5c1a705 with one `make signoff`; the ECO script of 198168e (widened
guides for nets that the incremental global route detours) was pulled in
before the ECO stage read it. Its sign-off run ended SIGNOFF FAIL: setup
-1.249 ns at ss (run 10: -2.659 ns), 1,073 slew pins (1,276), one antenna
net (3), and the apb output hold in shift met (run 10: -0.510 ns), but one
net that the widened guides sent along an SRAM edge, u_vmem/net9692, kept
its shorts through every router pass, and the routing and LVS checks fail
on it, as does DRC (35 spacing and area faults along the same SRAM edge).
Every other failure has a row in signoff/pending. The record check fails
because runs/signoff.csv still holds run 9's figures. Of the project's
scripts, the scan flush, OCC and four-state simulations and the final
layout check pass, and the clock script reports the insertion and skew
misses of run 11's tree.

Four changes came after run 11 and are in no release run yet; each was
judged at its own stage on run 10's or run 11's databases
(runs/clock_tree.rst, runs/routing.rst):

- The clock tree (043a012): a clkbuf_16 on each clock port net, no trunk
  buffer at the tree's root, one clkbuf_16 behind each clock gate, latency
  balancing on, the SRAM leaves joined after the tree, and a clock delay cell
  in front of each gate whose registers lead their domain. On run 11's
  placement the tree step gives seq_clk 5.68 to 6.57 ns (skew 0.90) and
  adc_clk 3.75 to 4.13 ns (skew 0.38, met), and global routing meets setup
  (run 11: -0.068 ns). After detailed routing, extracted, setup reads
  -0.800 ns and 15.5 ns in all against run 11's -0.981 and 72.5.
- The ECO gives a widened net that the router cannot finish its global
  route's guides back and routes it again (22720d0).
- Up to five antenna rounds in the ECO (d20841d).
- Wire estimates fitted to the kit's maximum extraction at the slow corner
  (3d0aba2), which on run 11's wiring read -0.93 ns and 3,809 slew pins
  where the extraction gives -0.98 ns and 4,175 and the platform's values
  -0.53 ns and 921.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput with branches 8 or more apart | 0 idle cycles | 0 idle cycles in 11,233 vectors | bench +test=workload, run 11 sign-off run (`make signoff`, 5c1a705, ECO 198168e) |
| Branches in the workload | 100 taken, 100 untaken | 426 taken, 235 untaken | same |
| Branch latency, tree input to first target vector | at most 6 seq_clk cycles | 3 | same |
| ADC samples taken, samples missed | 8,192 or more, 0 | 13,840, 0 | same |
| Bench runs | all pass | 17 of 17 items, 11 runs | run 11 sign-off run (`make signoff`, 5c1a705, ECO 198168e) |
| Line and branch coverage | 90% | 99.7% lines (580 of 582), 99.3% branches (266 of 268) | same |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 85% (17 of 20); the four survivors change values only where the specification leaves them undefined | same |
| Bench on the netlists | all runs pass | synthesized and final netlists, 22 of 22 items | same |
| Logic cells | planned 34,000, bar 68,000 | 34,495 (buffers and ties aside; 37,246 in all, 12,759 registers) at 24 conditions; 55,363 placed cells | same |
| Equivalence, synthesized to final netlist | equal | equal (12,760 registers, 170 outputs) | same |
| Scan chains | at most 550 flops, one domain each | 26 chains, 12,749 flops, all flushed bit for bit | scripts/scan_flush.py and the final layout check on run 11 |
| Outline | rectangle 1.6:1, west edge long | 1,998.4 x 3,197.44 um die, 1.600:1 | same |
| Starting utilization | 46% | 46.0% at global placement (609,850 um2 of cells, 2,276,308 um2 of macros); 899,854 um2 of cells on run 11's routed layout | run 9 global placement (CI check), run 11 sign-off run (`make signoff`, 5c1a705, ECO 198168e) |
| Capture flops driven directly by their SRAM pin | all 256 | 256, each within 30 um across and 25 um out from its pin | final layout check on run 11 |
| Setup and hold after repair at global route | 0 | setup -0.068 ns (vload_ready), hold +0.101 ns; with the new tree setup 0.000 ns, hold +0.020 ns | run 11 route stage, 5c1a705; new tree 043a012 on run 11's placement |
| Setup at sign-off, extracted, ss 100 C 1.60 V, 5% OCV, 3% uncertainty | 0 | func and capture -1.249 ns (162 of 29,953 endpoints, 44.2 ns in all; read_address[3] to the condition tree's readback register); tt +2.56 ns, ff +3.85 ns; shift met | run 11 sign-off run (`make signoff`, 5c1a705, ECO 198168e) |
| Hold at sign-off, all corners | 0 | func met; -0.020 ns at ff in shift (pcap_data[0]); -0.022 ns at ff in capture (apb_paddr[2], 7 endpoints); apb outputs in shift met | same |
| Slew, capacitance | Liberty and SDC limits | 1,073 pins over 0.5 ns at ss (110 at tt, 41 at ff); 2 SRAM read pins over 27.56 fF (101.8 and 60.5 fF); clock pins 316.6 ps at tt on 22 pins against 150 ps | same |
| Port-register skew | 0.5 ns at ports, 1.2 ns on test_clk | seq_clk 0.985 ns at ss, test_clk 2.428 ns in shift | same |
| Insertion delay and skew, clock pin to flops and SRAM clock pins, ss | 3.5 ns, 0.6 ns | func seq 5.49 to 7.62 ns (skew 2.13), adc 3.73 to 4.99 ns (1.27), apb 1.09 to 1.11 ns; shift apb 5.67 ns | scripts/clock_tree.tcl on run 11's routed database and SPEF |
| Insertion delay and skew, new tree, ss | 3.5 ns, 0.6 ns | func seq 5.68 to 6.57 ns (skew 0.90), adc 3.75 to 4.13 ns (0.38); placement estimates, before routing | scripts/clock_tree.tcl on the tree step of 043a012, run 11's placement |
| OCC pulses per capture | exactly 2 at 12.0 and 10.0 ns | 2 and 2 at all 55 sinks, 12.000 and 10.000 ns apart, in 6 captures | scripts/occ_sim.py on run 11's final netlist |
| Control outputs after reset, four-state | none unknown | 0 X or Z in 989 samples | scripts/xcheck.py on run 11's synthesized netlist (Icarus does not elaborate the RTL) |
| Static IR drop per rail | 3% | VPWR 0.30%, VGND 0.30% (6 mW a macro, fed at both ends of every met5 strap) | run 11 sign-off run (`make signoff`, 5c1a705, ECO 198168e) |
| Power | estimate | 162.7 mW at ss in func (SRAMs at 6 mW each) | same |
| Routing, DRC, LVS, antennas | clean | one net (u_vmem/net9692) shorts an SRAM edge and both rails: routing, DRC (35) and LVS fail on it; 1 antenna net | same |

## Closed and open

Closed: the interface specification and plan, the design review table, the
stream pipeline model (`make model`), the full RTL at 24 conditions and its
freeze, the self-checking testbench (all runs pass), the constraints of the
three modes, coverage and mutants, the floorplan (with the column gap and
placed capture flops of run 8), the flow through detailed routing with the
flow's repair and antenna repair after global routing, an ECO stage on the
routed database with extracted parasitics and antenna repair on the detailed
wiring, a filled GDS and the hand-off views, SRAM read nets kept direct to
their capture flops, the bench on both netlists, the apb shift leg (output
hold met in run 11), the floorplan and scan check in CI, and the project's
scan flush, OCC and four-state simulation scripts and clock insertion and
skew script, each seen failing on its case under tests/cases.

Open (each with a row in signoff/pending where sign-off judges it):

- Setup at ss, -1.249 ns in run 11, on the condition tree's configuration
  readback, and 1,073 slew pins. The route stage's wire
  estimates had half the extracted resistance on met1 and met2, so its
  repair left thousands of slew misses for the ECO stage; the fitted values
  (3d0aba2) are the fix, not yet in a run.
- Routing, DRC and LVS fail on one net of run 11 that the ECO's widened
  guides sent along an SRAM edge; the ECO now restores the global route's
  guides for such a net (22720d0), not yet in a run.
- Clock insertion delay (3.5 ns) is missed by about 3 ns: the OCC and trunk
  take 2.3 ns before the tree's root, and each clkbuf_16 level costs 0.3 to
  0.45 ns at ss. Skew, port-register skew and clock slew are missed in run
  11; the new tree (043a012) meets the adc skew and halves the seq skew at
  the tree step.
- One antenna net in run 11 (1 of 200 after three rounds); five rounds are
  now allowed (d20841d).
- Hold at ff of 20 ps on pcap_data[0] in shift and 22 ps on apb_paddr[2] in
  capture.
- runs/signoff.csv holds run 9's figures; a `--record` run on run 11 was
  stopped when the machine ran out of memory beside the sign-off run.
- Four mutants survive: the read copy's enable in rtl/cbu_sequencer.sv and
  three in the APB bridge's read data and the prefetch tag, each of which
  changes a value only in cycles where the specification leaves it
  undefined or unused; the mutants check passes.
- The capture test changes test_mode while the bench's free-running clocks
  run, which the integration guide forbids for the chip's test controller.

## Using the repository

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command), Verilator, Icarus Verilog, Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, rumur (for `make
model` only), and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros
(`PDK_ROOT`). Nothing from the PDK is copied into the repository.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | sign-off lock, design, bench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan check |
| `make signoff` | the flow to GDS, `signoff run signoff/cbu.toml` with every check, then the project's scripts (`make signoff-scripts`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | flow stages, results in build/flow; a stage reruns when the content of its inputs changes; `eco` repairs the routed database and routes the touched nets again |
| `make views` | hand-off views in build/views: GDS, abstract LEF, Liberty for the slow and fast corners (one corner a session), netlist, SPEF, SDC |
| `make scan-flush`, `occ-sim`, `xcheck`, `clock-tree` | the project's own checks on the final netlist and database; `sim-cases` and `clock-tree-case` run their failing cases |
| `make bench`, `make sim` | the testbench under `signoff`, or in Verilator alone |
| `make model` | the Murphi model of the stream pipeline (outside CI) |

## Documents

- doc/interface.rst: ports, registers and behaviour, the interface specification
- doc/plan.rst: structure, floorplan, clocking, power, sizes and budgets
- doc/design_review.rst: the design review table
- doc/model.rst: the stream pipeline model and its findings
- doc/integration.rst: notes for chip integration
- runs/: the run table and a record of each run that decided something
