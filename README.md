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

![final layout of run 12, cells coloured by unit](runs/layout.png)

The picture is run 12's routed layout (scripts/layout_picture.py, cells only):
SRAMs hatched in the north-east, the condition tree in green, the sequencer
control in red, the stream buffers in blue in the west band and south of the
array, the capture registers in the read channels, the loader in orange, the
analog front in cyan.

## Status

The block is **not signed off**. RTL freeze was declared at commit 51121ce
(outline and areas in the plan, Floorplan), with two later changes (259f61c,
and a4205a4, which adds an assertion only). The figures below are run 12's
unless a row names another run.

Run 12 is the release run of 955e599. Its sign-off run ended SIGNOFF FAIL
with every real miss on a row of signoff/pending: setup -0.238 ns at ss on
40 endpoints, hold 19 to 26 ps short at ff on input ports in the test modes,
1,293 slew pins, one antenna net, port-register skew and a clock slew
regression behind the clock gates (477.9 ps at tt on 5,734 register clock
pins). The verdict was FAIL and not OPEN because the checkout still listed
routing, DRC and LVS rows that nothing failed under.

Run 14 is the release run of a707b40: the readback in two cycles and the
ports timed against test_clk (a4205a4), the gated clock nets given back to
the tree builder, and a diffusion area on the SRAM output pins. Its flow
reached global route at -0.377 ns (u_loader write_enable[0], global route
parasitics; run 12: -0.098 ns) and hold +0.101 ns with 43 overflows, and
the detailed route ended with no violations and 133 antenna nets. The ECO
stage's first report on extracted parasitics read setup -0.186 ns (TNS
-0.316 ns; run 12: -0.209 ns, -0.519 ns), hold +0.055 ns (run 12: -0.018
ns), 2,361 slew and 3 capacitance pins, and its five antenna rounds found
178, 18, 6, 1 and 1 nets. Run 14 did not reach its sign-off
run within the working session in which it was started, so it has no
verdict, and the sign-off figures in the table are still run 12's.

The sign-off run of a design that a4205a4 changes cannot pass the record
check against runs/signoff.csv, which holds run 12's figures: a4205a4 adds
two exceptions (26 to 28), and signoff/pending lists that miss. The flow's
inputs are kept equal to run 14's (edb146c), so that the record and the
pending list can be written from run 14's finished build, and the next
release run, which repeats run 14 at 8 threads, is judged against them. Three flow changes made
during run 14 wait in ce8cd61 and 6355f75 until then:

- Two delay cells on the test_clk input of the adc OCC's multiplexer bring
  the adc registers level with the seq registers in shift. At the tree step
  the test_clk port registers lay within -0.35 to +0.44 ns of the mean
  (run 14's tree step: -1.58 to +0.86 ns, 155 over 1.2 ns). Port registers
  that lead their domain's mean by more than 0.3 ns get a clock delay cell
  (runs/clock_tree.rst).
- Each output port buffer is moved beside its pin before the placement
  stage's repair, which then buffers the register's side. At the tree step
  the output ports' worst slew fell from 1.764 to 0.332 ns (runs/routing.rst).

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput with branches 8 or more apart | 0 idle cycles | 0 idle cycles in 11,233 vectors | bench +test=workload, run 12 sign-off run (`make signoff`, 955e599) |
| Branches in the workload | 100 taken, 100 untaken | 426 taken, 235 untaken | same |
| Branch latency, tree input to first target vector | at most 6 seq_clk cycles | 3 | same |
| ADC samples taken, samples missed | 8,192 or more, 0 | 13,840, 0 | same |
| Bench runs | all pass | 17 of 17 items, 11 runs | run 12 sign-off run (`make signoff`, 955e599) |
| Line and branch coverage | 90% | 99.7% lines (580 of 582), 99.3% branches (266 of 268) | same |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 85% (17 of 20); the four survivors change values only where the specification leaves them undefined | same |
| Bench on the netlists | all runs pass | synthesized and final netlists, 22 of 22 items | same |
| Logic cells | planned 34,000, bar 68,000 | 34,495 (buffers and ties aside; 37,246 in all, 12,759 registers) at 24 conditions; 54,568 placed cells | same |
| Equivalence, synthesized to final netlist | equal | equal | same |
| Scan chains | at most 550 flops, one domain each | 26 chains, 12,749 flops (96 to 514 a chain), all flushed bit for bit | scripts/scan_flush.py and the final layout check on run 12 |
| Outline | rectangle 1.6:1, west edge long | 1,998.4 x 3,197.44 um die, 1.600:1 | same |
| Starting utilization | 46% | 46.0% at global placement (609,850 um2 of cells, 2,276,308 um2 of macros); 878,135 um2 of cells on run 12's routed layout | run 9 global placement (CI check), run 12 sign-off run (`make signoff`, 955e599) |
| Capture flops driven directly by their SRAM pin | all 256 | 256, each within 30 um across and 25 um out from its pin | final layout check on run 12 |
| Setup and hold after repair at global route | 0 | setup -0.098 ns (u_loader write_enable[0]), hold +0.067 ns | run 12 route stage, 955e599 |
| Setup at sign-off, extracted, ss 100 C 1.60 V, 5% OCV, 3% uncertainty | 0 | func and capture -0.238 ns (40 of 30,059 endpoints, 3.12 ns in all; vload_data[46] to a loader slot); tt +2.78 ns, ff +4.03 ns; shift met (+4.87 ns) | run 12 sign-off run (`make signoff`, 955e599) |
| Hold at sign-off, all corners | 0 | func met (+0.040 ns at ff); -0.026 ns at ff in shift (scan_in[14]); -0.019 ns at ff in capture (apb_paddr[2], 6 endpoints) | same |
| Slew, capacitance, fanout | Liberty and SDC limits | 1,293 pins over 0.5 ns at ss (90 at tt, 12 at ff); 3 SRAM read pins over 27.56 fF (165.3 fF the worst); 112 clock gate leaves over a fanout of 24; clock pins 477.9 ps at tt on 5,734 pins against 150 ps | same |
| Port-register skew | 0.5 ns at ports, 1.2 ns on test_clk | seq_clk 0.577 ns at ss (met at tt), test_clk 1.990 ns in shift | same |
| Insertion delay and skew, clock pin to flops and SRAM clock pins, ss | 3.5 ns, 0.6 ns | func seq 5.51 to 6.67 ns (skew 1.15), adc 3.53 to 3.90 ns (0.37, met), apb 1.11 to 1.13 ns; shift seq 5.55 to 6.70 ns, adc 3.70 to 4.07 ns, apb 5.69 to 5.71 ns | scripts/clock_tree.tcl on run 12's routed database and SPEF |
| OCC pulses per capture | exactly 2 at 12.0 and 10.0 ns | 2 and 2 at all 55 sinks, 12.000 and 10.000 ns apart, in 6 captures | scripts/occ_sim.py on run 12's final netlist |
| Control outputs after reset, four-state | none unknown | 0 X or Z in 989 samples | scripts/xcheck.py on run 12's synthesized netlist (Icarus does not elaborate the RTL) |
| Static IR drop per rail | 3% | 0.30% (4.9 mV; 6 mW a macro, fed at both ends of every met5 strap) | run 12 sign-off run (`make signoff`, 955e599) |
| Power | estimate | 164.0 mW at ss in func (SRAMs at 6 mW each; clock 26.3 mW) | same |
| Routing, DRC, LVS, antennas | clean | routing (0 router violations), DRC and LVS clean; 1 antenna net (an SRAM din0 net on met4) | same |

## Closed and open

Closed: the interface specification and plan, the design review table, the
stream pipeline model (`make model`), the full RTL at 24 conditions and its
freeze, the self-checking testbench (all runs pass), the constraints of the
three modes, coverage and mutants, the floorplan (with the column gap and
placed capture flops of run 8), the flow through detailed routing with the
flow's repair and antenna repair after global routing, an ECO stage on the
routed database with extracted parasitics and antenna repair on the detailed
wiring, a filled GDS and the hand-off views, SRAM read nets kept direct to
their capture flops, the bench on both netlists, routing, DRC and LVS clean
(run 12), the apb shift leg (output hold met since run 11), the floorplan
and scan check in CI, and the project's scan flush, OCC and four-state
simulation scripts and clock insertion and skew script, each seen failing
on its case under tests/cases.

Open (each with a row in signoff/pending where sign-off judges it):

- Setup at ss, -0.238 ns in run 12 on 40 endpoints: the loader's vload
  inputs and write enable, the stream buffers' slots behind the bank phase,
  and the condition readback, which has two cycles since a4205a4 (not yet in
  a release run).
- Hold at ff of 26 ps on scan_in[14] in shift and 19 ps on apb_paddr[2] in
  capture. The flow now repairs the ports against test_clk as well
  (a4205a4); the scan_in path was already timed in the flow and met its
  0.05 ns margin there, which sign-off's extraction does not confirm.
- 1,293 slew pins at ss, the worst on the vout_data ports, whose buffers
  the placer left up to 1.5 mm from their pins (fix held in 6355f75), three
  SRAM read pins over their capacitance through antenna diodes (run 14 gives
  the SRAM outputs a diffusion area; its ECO stage's first report still had
  3 capacitance pins, the worst an SRAM read pin at 0.10 pF), and 112 clock
  gate leaves over the fanout limit of 24 (gone in a707b40, not yet signed
  off).
- Clock slew behind the clock gates, 477.9 ps at tt on 5,734 register pins
  in run 12. a707b40 gives the gated nets back to the tree builder: at the
  tree step the worst register clock slew fell from 0.592 to 0.207 ns at ss,
  not yet measured at sign-off. Port-register skew 0.577 ns on seq_clk and
  1.99 ns on test_clk (the adc shift delay in ce8cd61 is held).
- Clock insertion delay (3.5 ns) is missed by about 3 ns: the OCC and trunk
  take 2.3 ns before the tree's root, and each clkbuf_16 level costs 0.3 to
  0.45 ns at ss.
- One antenna net in run 12, an SRAM din0 net on met4. Run 14's build,
  finished from its routed database with the same inputs and 8 threads,
  ended its fifth ECO antenna round with no antenna nets in the router's
  check, so signoff/pending no longer lists the antenna check.
- Setup after run 14's global route, -0.377 ns on u_loader write_enable[0]:
  the path runs from the loader's read pointer through the slot multiplexer
  and the collision compare against the bank rows to the SRAM chip selects,
  about 10 ns of mostly wire across the die.
- No release run has a verdict since run 12. Run 14 (a707b40) reached its
  ECO stage; its record and pending list are to be written from its build,
  and the next release run of these inputs then repeats it. The record
  check fails on runs/signoff.csv (run 12's figures) for any run after
  a4205a4, and has a pending row.
- Four mutants survive: the read copy's enable in rtl/cbu_sequencer.sv and
  three in the APB bridge's read data and the prefetch tag, each of which
  changes a value only in cycles where the specification leaves it
  undefined or unused; the mutants check passes.
- The bench never shifts. test_clk gives no pulses in the capture test and
  scan_en is raised with test_mode only to arm the OCCs, so the captured
  state is read at vout_data and over APB (the ADC sample count) after
  leaving test mode and before the resets, in place of a scan unload. The
  corners test holds seq_rst_n and adc_rst_n low through capture mode, where
  the test controller holds them high, to check that the APB slave ends every
  access with pslverr while a register domain is in reset.
- `make sim` builds the bench in Verilator with the kit's cell models at the
  stock -Os, which took 98 minutes in this state; `make bench` builds it
  in minutes under `signoff`.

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
