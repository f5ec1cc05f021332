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

![final layout of run 14, cells coloured by unit](runs/layout.png)

The picture is run 14's routed layout (scripts/layout_picture.py, cells only):
SRAMs hatched in the north-east, the condition tree in green, the sequencer
control in red, the stream buffers in blue in the west band and south of the
array, the capture registers in the read channels, the loader in orange, the
analog front in cyan.

## Status

The block is **not signed off**. RTL freeze was declared at commit 51121ce
(outline and areas in the plan, Floorplan), with two later changes (259f61c,
and a4205a4, which adds an assertion only). The figures below are run 17's
unless a row names another run.

Run 17 is the release run of 73ade2f: `make signoff` from a clean checkout
at 8 threads, from synthesis and scan insertion through the floorplan,
placement, clock tree, global and detailed route, the ECO stage, fill and
GDS, then every check of the sign-off command in all three modes at ss, tt
and ff, and the project's scripts. The sign-off verdict is SIGNOFF OPEN.
Slack, clocks and electrical are open, and each of their failing items
matches a row in signoff/pending. The other 26 checks pass, among them the
bench, coverage, mutants, the bench on both netlists, equivalence, the RTL
and crossing checks, routing, DRC, LVS, antennas, IR drop and the record of
runs/signoff.csv. Five checks did not apply in this run: lock, since the
release checkout has no locked copy of the limits beside it to compare with
(`signoff run --only lock` passes where that copy is present), and frozen,
rebuilt, levels and faults, since no view is frozen or rebuilt, no macro is
a hardened block and no fault is listed. Of the project's scripts, the scan
flush, OCC simulation, four-state check and floorplan check pass, and the
clock tree script fails on seq insertion and skew (its own row in
signoff/pending), so `make signoff` ends with a non-zero status. Run 17 has
run 14's inputs and thread count and repeats it: the routed database has the
same checksum as run 14's, and the sign-off figures equal those of run 14's
finished build.

The misses are setup -0.121 ns at ss on 4 endpoints, hold in shift (scan_in,
2 endpoints, -0.138 ns at ss) and in capture at ff (apb_paddr, 7 endpoints,
-0.023 ns), 862 slew pins and 3 SRAM read pins over their capacitance,
port-register skew on seq_clk (0.526 ns) and test_clk (1.914 ns), one
register clock pin at 152.2 ps at tt, and clock insertion and seq skew.

Since run 17 the RTL and the flow have changed. Run 18, the release run of
6e62f89 (design 1 of the scripted clock distribution), stopped in the ECO
stage at the placement check after the fill (DPL-0033, a padding fault that
bf7f977 removes), so it has no sign-off figures (runs/routing.rst). Run 19,
the release run of 7a2e466 (design 2), had finished detailed routing and started
its ECO stage when this commit was made. The table below therefore still gives run 17's
figures. What changed:

- The clock distribution is built by the project's own script from the
  placed sinks (plan, Clock tree). In its second design the far sinks (SRAM
  clock pins, read channel registers, the west band and the loader) hang
  on lines of their own along the west channel, the column gap and the
  channels between macro rows, each with clkinv_16 repeaters about 1.25 mm
  apart, and the rest on a tree made by dividing them in four. The OCC's
  gate is a latch merged into the multiplexer's functional NAND, and
  test_clk sits beside seq_clk. At the tree step (wires estimated from
  placement, ss) the seq_clk sinks land between 2.84 and 3.26 ns in func
  and 2.91 and 3.33 ns in shift, with 0.42 ns of skew, adc between 2.01 and
  2.35 ns, and the worst clock pin slew at tt is 0.141 ns (trials d23c and
  d23d, runs/clock_tree.rst). Design 1 gave 4.05 to 4.48 ns at the same
  step and 4.03 to 4.81 ns routed and extracted; run 17's routed tree 5.56
  to 6.59 ns. At run 19's global route, with the router's parasitics, seq
  reads 2.79 to 3.39 ns in func and 2.98 to 3.58 ns in shift, with 0.60 ns
  of skew, and routed and extracted (maximum rules, ss) 2.80 to 3.46 ns in
  func and capture and 2.99 to 3.66 ns in shift, with 0.67 ns of skew
  (adc 2.02 to 2.37 ns). The second design was reviewed as the first was (doc/design_review.rst,
  K6 to K15).
- The branch decision reads decoded fields of the stream buffer's head and
  the loader hold compares full fetch addresses (8855eac), and the loader's
  registers are placed in a grid at the north end of the vout band. The
  three setup misses of run 17 have 3.2, 5.3 and 2.6 ns of slack at global
  placement (ss, ideal clocks).
- The output port buffers sit beside their pins before the placement
  stage's repair (6355f75, applied again): at the tree step the output
  ports' worst slew fell from 1.764 to 0.332 ns (runs/routing.rst).
- The ECO stage repairs in sign-off's own view, one mode at one corner a
  session, and routes SRAM read nets that detoured again inside their pins'
  box (runs/routing.rst). In run 18 its six sessions took func at ss from
  -0.189 to +0.094 ns of setup on its estimates, and its routing ended with
  0 violations and 2 nets over an antenna rule.
- `make views` builds and reads back the hand-off views (flow/views.mk).

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput with branches 8 or more apart | 0 idle cycles | 0 idle cycles in 11,233 vectors | bench +test=workload, run 17 (`make signoff`, 73ade2f) |
| Branches in the workload | 100 taken, 100 untaken | 426 taken, 235 untaken | same |
| Branch latency, tree input to first target vector | at most 6 seq_clk cycles | 3 | same |
| ADC samples taken, samples missed | 8,192 or more, 0 | 13,840, 0 | same |
| Bench runs | all pass | 17 of 17 items, 11 runs | run 17 (`make signoff`, 73ade2f) |
| Line and branch coverage | 90% | 99.7% lines (580 of 582), 99.3% branches (266 of 268) | same |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 85% (17 of 20); the four survivors change values only where the specification leaves them undefined | same |
| Bench on the netlists | all runs pass | synthesized and final netlists, 22 of 22 items | same |
| Logic cells | planned 34,000, bar 68,000 | 34,495 (buffers and ties aside; 37,246 in all, 12,759 registers) at 24 conditions; 55,877 placed cells | run 17 (73ade2f) |
| Equivalence, synthesized to final netlist | equal | equal | run 17 (`make signoff`, 73ade2f) |
| Scan chains | at most 550 flops, one domain each | 26 chains, 12,749 flops (96 to 514 a chain), all flushed bit for bit | scripts/scan_flush.py and the final layout check on run 17 (73ade2f) |
| Outline | rectangle 1.6:1, west edge long | 1,998.4 x 3,197.44 um die, 1.600:1 | same |
| Starting utilization | 46% | 46.0% at global placement (609,850 um2 of cells, 2,276,308 um2 of macros); 905,931 um2 of cells on run 17's routed layout | run 9 global placement (CI check), run 17 (73ade2f) |
| Capture flops driven directly by their SRAM pin | all 256 | 256, each within 30 um across and 25 um out from its pin | final layout check on run 17 (73ade2f) |
| Setup and hold after repair at global route | 0 | setup -0.377 ns (u_loader write_enable[0]), hold +0.101 ns | run 17 route stage (as run 14) |
| Setup at sign-off, extracted, ss 100 C 1.60 V, 5% OCV, 3% uncertainty | 0 | func and capture -0.121 ns (4 of 30,021 endpoints, 0.346 ns in all; a stream buffer tag to the output select); tt +2.89 ns, ff +4.08 ns; shift met (+4.41 ns) | run 17 (73ade2f), the sign-off command's layout checks |
| Hold at sign-off, all corners | 0 | func met (+0.041 ns at ff); shift -0.138 ns at ss, -0.074 ns at tt, -0.078 ns at ff (scan_in[11] and scan_in[14], 2 endpoints); capture -0.023 ns at ff (apb_paddr[2], 7 endpoints) | same |
| Slew, capacitance, fanout | Liberty and SDC limits | 862 pins over 0.5 ns at ss (113 at tt, 28 at ff), the worst vout_data[38] at 1.650 ns; 3 SRAM read pins over 27.56 fF (101.3 fF the worst); fanout met; clock pins 152.2 ps at tt on 1 of 12,759 pins against 150 ps | same |
| Port-register skew | 0.5 ns at ports, 1.2 ns on test_clk | seq_clk 0.526 ns at ss (met at tt and ff), test_clk 1.914 ns in shift at ss (met at tt and ff) | same |
| Insertion delay and skew, clock pin to flops and SRAM clock pins, ss | 3.5 ns, 0.6 ns | func seq 5.56 to 6.59 ns (skew 1.04), adc 3.57 to 3.76 ns (0.19, met), apb 1.10 to 1.11 ns; shift seq 5.57 to 6.61 ns, adc 3.73 to 3.93 ns, apb 5.80 to 5.81 ns | scripts/clock_tree.tcl on run 17 (73ade2f), with its SPEF |
| OCC pulses per capture | exactly 2 at 12.0 and 10.0 ns | 2 and 2 at all 55 sinks, 12.000 and 10.000 ns apart, in 6 captures | scripts/occ_sim.py on the final netlist of run 17 (73ade2f) |
| Control outputs after reset, four-state | none unknown | 0 X or Z in 989 samples | scripts/xcheck.py on the synthesized netlist of run 17 (73ade2f); Icarus does not elaborate the RTL |
| Static IR drop per rail | 3% | 0.30% (4.9 mV; 6 mW a macro, fed at both ends of every met5 strap) | run 17 (73ade2f), the sign-off command's layout checks |
| Power | estimate | 164.4 mW at ss in func (SRAMs at 6 mW each; clock 26.7 mW) | same |
| Routing, DRC, LVS, antennas | clean | routing (0 router violations), DRC, LVS and antennas clean | same |

## Closed and open

Closed: the interface specification and plan, the design review table, the
stream pipeline model (`make model`), the full RTL at 24 conditions and its
freeze, the self-checking testbench (all runs pass), the constraints of the
three modes, coverage and mutants, the floorplan (with the column gap and
placed capture flops of run 8), the flow through detailed routing with the
flow's repair and antenna repair after global routing, an ECO stage on the
routed database with extracted parasitics and antenna repair on the detailed
wiring, a filled GDS and the hand-off views, SRAM read nets kept direct to
their capture flops, the bench on both netlists, routing, DRC, LVS and
antennas clean (runs 14 and 17), the fanout of the clock gate leaves, the
apb shift leg (output hold met since run 11), the floorplan and scan check
in CI, and the project's scan flush, OCC and four-state simulation scripts
and clock insertion and skew script, each seen failing on its case under
tests/cases. A release run, `make signoff` from a clean checkout to its
verdict with every miss listed, ran as run 17. The hand-off views are built
from the final database and read back (`make views`), with a pin table as
built that the floorplan check holds to the specified west-edge order and
south-edge groups.

Open (each with a row in signoff/pending where sign-off judges it):

- Setup at ss, -0.121 ns on 4 endpoints in run 17: u_vout select[0] from a
  stream buffer's head tag, u_loader write_enable[0] from the prefetch
  phase (-0.103 ns), and two loader slots from vload_data[62] (-0.063 ns).
  The RTL and placement changes above remove the causes at global
  placement; a routed run has not confirmed it yet.
- Hold in shift of up to 138 ps at ss on scan_in[11] and scan_in[14], and
  of 23 ps at ff in capture on apb_paddr[2], in run 17. Its ECO stage timed
  the design without a mode and with both corners loaded, so its port
  budgets took other reference registers than sign-off's. The ECO stage now
  repairs one mode at one corner a session, and its reports agree with
  sign-off within 0.5 ps on run 17's final database; a trial on run 17's
  routed database cleared both hold misses, but the stage has not yet run
  end to end (runs/routing.rst).
- 862 slew pins at ss in run 17, the worst on the vout_data ports, whose
  buffers the placer left up to 1.5 mm from their pins (6355f75 now moves
  them beside their pins), and three SRAM read pins over their
  capacitance (101.3 fF the worst, on dout1[24], whose global route
  detoured 240 um and took 7 antenna diodes on the loop; the ECO stage now
  routes such nets again inside their pins' box, 7.1 fF of wire in the
  trial).
- A release run took 5 h 57 min at 8 threads (run 17). Run 18 reached the
  end of the ECO stage in 3 h 16 min (global route 44, detailed route 31
  and the ECO stage 92 minutes, 84 of them in its detailed routes and five
  antenna rounds), so with the fill, the final report and sign-off (45
  minutes in run 17) a release is estimated at about four and a half
  hours, not yet measured to its end.
- Port-register skew 0.526 ns on seq_clk at ss in run 17 (41 of 447 port
  registers, a loader slot the earliest) and 1.914 ns on test_clk in shift
  (the adc registers early). One register clock pin is at 152.2 ps at tt
  against 150 ps. At the tree step of trial 9 every seq and adc port
  register lies within 0.5 ns of its domain's mean, the domains' mean
  test_clk arrivals lie within 0.63 ns of each other, and no clock pin is
  over 150 ps at tt.
- Clock insertion delay (3.5 ns) is missed by about 3 ns on seq_clk in
  run 17, and seq skew is 1.04 ns. The second design of the distribution
  meets both at the tree step (seq 3.26 ns in func, 3.33 ns in shift, skew
  0.42 ns), but routed and extracted in run 19 shift reads 3.66 ns and
  seq skew 0.67 ns (func and capture 3.46 ns, within the limit), because
  the balance was made on placement estimates. A balance on the router's
  parasitics is the next step; the second design's sign-off is not yet
  measured. Skew is read as the
  spread of the derated late arrivals; with the early derate on the
  earliest sink's own path the tree-step seq figure would read about
  0.61 ns (review K9).
- Four mutants survive, and no directed test can catch them: the read
  copy's enable in rtl/cbu_sequencer.sv, two conditions on the APB
  bridge's read data and the bank 1 read tag's enable in the prefetch unit.
  Each changes a value only in cycles where the specification leaves it
  undefined (apb_prdata while apb_pready is low) or where nothing uses it;
  the plan (Register access, Stream buffers) says what each of these
  conditions serves. The mutants check passes (29 of 30, 17 of 20).
- The Liberty timing models of `make views` leave out the constraints'
  derates and clock uncertainty (about 0.7 ns optimistic on an input's
  setup at ss on run 17), so they are not fit for sign-off timing yet.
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
| `make views` | hand-off views in build/views from the final database, each read back: GDS, abstract LEF, netlists with and without supply pins, SPEF, SDC and Liberty for each mode and corner (one corner a session), the clock insertion table and the pin table; `views-only` builds them from a database already in build/, `views-check` only reads them back |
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
