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

![final layout of run 24, cells coloured by unit](runs/layout.png)

The picture is run 24's routed layout (scripts/layout_picture.py, cells only):
SRAMs hatched in the north-east, the condition tree in green, the sequencer
control in red, the stream buffers in blue in the west band and south of the
array, the capture registers in the read channels, the loader in orange, the
analog front in cyan and clock cells in black.

## Status

The block is **not signed off**. Run 24 is the last finished layout of the
current RTL, and the layout rows of the table below are its figures. Its
stages ran at 1580f6e to the clock tree and at 9943015 for the route stage
(run 22's), whose content keys are unchanged at 69c642e, and it ran the ECO
stage, the final stage, sign-off and the project's scripts at 69c642e
(runs/routing.rst, Run 24). RTL freeze was declared at commit 51121ce
(outline and areas in the plan, Floorplan), with later changes that the
plan lists with their reasons.

Sign-off of run 24 gave SIGNOFF FAIL. Slack and electrical are open on
their pending rows (setup -0.071 ns at ss on 17 endpoints, and slew at
every corner), and record failed on one figure that moved, the count of
excepted endpoints (83,500 against 83,444 recorded). A second sign-off run
of the constrained, exceptions and record checks on the same build
(`signoff run --only constrained,exceptions,record --record`) passed both
checks and recorded the timed and excepted endpoints of run 24 in
runs/signoff.csv. Every other check passed, among them DRC, LVS, antennas,
hold in every mode at every corner, port-register skew, clock slew at tt
and IR drop, and so did the scan flush, OCC and four-state simulations and
the scan_en fall (+4.940 ns). The project's clock-tree script misses seq
insertion and skew, and the final floorplan check failed on one capture
flop, capture_data[88], which the ECO stage's second round fed through a
buffer from its SRAM pin because the first round had released the read
nets' do-not-touch.

The flow has changed since run 24, and no layout of the flow at HEAD has
finished. Run 25, a release run from a clean checkout (355186a to the
route stage, 852c361 from the ECO stage), ran the ECO stage with three
changes: the read nets held again after its antenna repair (60845d1), the
seq tree's delay cells set again on the route's extraction
(flow/scripts/eco_clock.tcl), and one round in place of two. It stopped in
the stage's report sessions on a SPEF syntax error, because the routing
session had kept the old wiring of two clock nets whose delay cells
exchanged masters in place (fixed at 9d0ffd7, not yet run). Read by hand
on its ECO routing, and not as sign-off figures, all 256 capture flops are
driven directly by their SRAM pin, and the seq tree reads 3.362 to 4.461 ns
in func at ss (runs/routing.rst, Run 25). The late end of that range comes
from a fault of the delay-cell session, which timed the nets that it
changed on their old extraction (fixed at 7c426f6). No layout has been
routed since.

The current RTL (d341975) updates the stream buffers' held copies of a
vector one edge after its memory write. Before it, a vector rewritten
while the sequencer ran could be output with the new contents on the
straight pass and then with the old ones when a branch replayed a copy
fetched before the write. The interface now bounds the output of a
rewritten vector (thirteen edges after the acceptance, and never back to
older contents). The bench's rewrite test (cases A, B and C) and the
stream model's version-order check fail on the RTL before the change and
pass on it, at NUM_CONDITIONS 24 and 12, with the workload's figures
unchanged.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput with branches 8 or more apart | 0 idle cycles | 0 idle cycles in 11,233 vectors | bench +test=workload under `make bench`, 85b9e94 (current RTL) |
| Branches in the workload | 100 taken, 100 untaken | 426 taken, 235 untaken | same |
| Branch latency, tree input to first target vector | at most 6 seq_clk cycles | 3 | same |
| ADC samples taken, samples missed | 8,192 or more, 0 | 13,840, 0 | same |
| Bench runs | all pass | 18 of 18 items; every run and the rewrite test also pass at NUM_CONDITIONS 12 (`make -f tb/tb.mk CONDITIONS=12`) | same |
| Output of a rewritten vector (interface, Vector load port) | contents of the transfer from the 13th edge after its acceptance, never back to older contents | rewrite test cases A, B and C pass (16 errors on the RTL before the update); stream model: no error in 11,217,980 states, and the version-order check fails in 7 s on the model before the update | bench on 85b9e94; `make model` on 991e9e0 |
| Line and branch coverage | 90% | 99.7% lines, 99.3% branches | `make bench`, 85b9e94 |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 85% (17 of 20); the four survivors change values only where the specification leaves them undefined | same |
| Bench on the netlists | all runs pass | synthesized and final netlists, 24 of 24 items | run 24 (ECO onward at 69c642e), the sign-off command |
| Logic cells | planned 34,000, bar 68,000 | 39,790 (buffers and ties aside; 43,157 synthesized in all) at 24 conditions with the update of held copies; 35,058 before it (run 20) | run 24 (ECO onward at 69c642e), the sign-off command's size check |
| Equivalence, synthesized to final netlist | equal | equal | run 24 (ECO onward at 69c642e) |
| Scan chains | at most 550 flops, one domain each | 26 chains, 13,100 flops (96 to 522 a chain), all flushed bit for bit | scripts/scan_flush.py and the final layout check on run 24 (ECO onward at 69c642e) |
| Outline | rectangle 1.6:1, west edge long | 1,998.4 x 3,197.44 um die, 1.600:1 | same |
| Starting utilization | 46% | 46.4% at global placement in CI; 978,370 um2 of cells (51.8% with the macros) on run 24's routed layout | CI check, run 24 (ECO onward at 69c642e) |
| Capture flops driven directly by their SRAM pin | all 256 | **missed**: 255; capture_data[88] is fed through a clkdlybuf4s15_1 that the ECO stage's second round inserted (fixed at 60845d1). On run 25's ECO routing, which did not finish, the check finds 256 | final layout check on run 24 (ECO onward at 69c642e); the same check run by hand on run 25's 5_route.odb (852c361) |
| Setup and hold after repair at global route | 0 | setup -0.011 ns on 2 endpoints (from -1.189 ns on 597), hold +0.101 ns | run 22 route stage (9943015) |
| Setup at sign-off, extracted, ss 100 C 1.60 V, 5% OCV, 3% uncertainty | 0 | **missed**: func and capture -0.071 ns (17 of 31,802 endpoints, 0.622 ns in all; capture_valid[0] through the slot-write decode to stream buffer 0's address registers); tt +3.741 ns, ff +4.591 ns; shift met (+2.998 ns). Run 23: -0.189 ns | run 24 (ECO onward at 69c642e), the sign-off command |
| Hold at sign-off, all corners | 0 | met in every mode: +0.052 ns at ff in capture, +0.094 ns in func and +0.093 ns in shift | same |
| Slew, capacitance, fanout | Liberty and SDC limits | **missed**: 572 pins over 0.5 ns at ss, 57 at tt and 14 at ff, the worst a condition tree gate input at 2.344 ns at ss on a net that the ECO stage's routing detoured (468 fF of wire against 57 fF estimated). Run 23: 358 at ss. Capacitance and fanout met; clock pins at most 147.59 ps at tt against 150 ps | same |
| Port-register skew | 0.5 ns at ports, 1.2 ns on test_clk | met: seq_clk 0.292 ns, adc_clk 0.158 ns at ss; test_clk 0.758 ns in shift | same |
| Insertion delay and skew, clock pin to flops and SRAM clock pins, ss | 3.5 ns, 0.6 ns | **missed** on seq: with the maximum-rule SPEF, seq 3.272 to 3.913 ns in func and capture and 3.391 to 4.032 ns in shift (skew 0.641 ns); adc 1.952 to 2.308 ns in func (2.822 to 3.178 ns in shift) and apb 2.782 to 2.958 ns in shift met. Run 25's ECO routing, read by hand in the same way: seq 3.362 to 4.461 ns in func, 3.464 to 4.563 ns in shift | scripts/clock_tree.tcl on run 24 (ECO onward at 69c642e); run 25 (852c361) by hand, not finished |
| Fall of scan_en to every scan enable pin in capture, ss | 25 ns from the port, 10 ns of it outside | met: 19.461 ns at the latest of 15,240 SCE pins, slack +4.940 ns, with the maximum-rule SPEF | scripts/scan_en_fall.tcl on run 24 (ECO onward at 69c642e) |
| OCC pulses per capture | exactly 2 at 12.0 and 10.0 ns | 2 and 2 at every sink checked, 12.000 and 10.000 ns apart, in 6 captures | scripts/occ_sim.py on the final netlist of run 24 (ECO onward at 69c642e) |
| Control outputs after reset, four-state | none unknown | 0 X or Z in 989 samples | scripts/xcheck.py on the synthesized netlist of run 24; Icarus does not elaborate the RTL |
| Static IR drop per rail | 3% | 0.31% (4.9 mV; 6 mW a macro, fed at both ends of every met5 strap) | run 24 (ECO onward at 69c642e), the sign-off command |
| Power | estimate | 174.0 mW at ss in func (SRAMs at 6 mW each) | same |
| Routing, DRC, LVS, antennas | clean | clean: 0 router violations and 0 open nets of 60,009, DRC clean (236 rules), LVS equal (505,515 instances), 0 antenna nets | same |

## Closed and open

Closed: the interface specification and plan, the design review table, the
stream pipeline model (`make model`, with the version-order and output-bound
checks), the full RTL at 24 conditions and its freeze, the update of held
copies after it, the self-checking testbench (all runs pass, with the
rewrite cases, at 24 and 12 conditions), the constraints of the
three modes, coverage and mutants, the floorplan (with the column gap and
placed capture flops of run 8), the scripted clock distribution, the flow
through detailed routing with the flow's repair and antenna repair after
global routing, an ECO stage on the routed database that repairs in
sign-off's view, one mode at one corner a session, and repairs antennas
on the detailed wiring, a filled GDS and the hand-off
views (built and read back for run 24), the bench on both netlists, routing,
LVS, parasitics, DRC and antennas clean, hold in every mode at every
corner, port-register skew in every mode, clock slew at tt, SRAM read pin
capacitance, the fall of scan_en in capture, the floorplan and scan check in CI,
and the project's scan flush, OCC and four-state simulation scripts and
clock insertion and skew script, each seen failing on its case under
tests/cases. The scan_en fall script was seen failing on its case
(tests/cases/delayed_scan_en.tcl: slack -19.548 ns at the delayed pin, 1 of
15,240 pins over) on run 22's tree-step database. The hand-off views are built from the final database and read
back (`make views`), with a pin table as built that the floorplan check
holds to the specified west-edge order and south-edge groups.

Open (each with a row in signoff/pending where sign-off judges it):

- Setup at ss, -0.071 ns on 17 of 31,802 endpoints in func and capture in run 24,
  from capture_valid[0] of the prefetch through the slot-write decode of
  stream buffer 0 and eleven buffers to its slot address registers. The
  ECO stage's repair sessions left this path as it was in both rounds.
  One of its nets (132 fF of wire against an estimate of 77 fF) is among
  those that the first session of each round takes off as detoured and
  estimates, so the sessions timed the path as met, and the routing
  session then routed that net the long way again (runs/routing.rst, Run
  24). Run 23, with one round, ended at -0.189 ns. The ECO stage now runs
  one round (its second doubled the stage's time and added slew pins), so
  a layout of HEAD is expected nearer run 23's figure; run 25's repair
  sessions ended at +0.056 ns in capture on their estimates.
- The update of held copies adds about 4,700 logic cells (39,790 against
  the planned 34,000) after the outline was fixed (46.4% at global
  placement in CI). Its update select is decoded once a slot and carried
  along the west band to the slot's 128 bits: run 22's global route read
  -1.189 ns on 597 endpoints before repair (run 20: -0.657 ns on 50), and
  the address registers of stream buffer 0 are run 24's sign-off misses.
  Decoding the select a cycle earlier into a register copied for each
  slice is the fix that the path calls for (runs/routing.rst, Run 22); it
  is an RTL change and has not been made.
- 572 slew pins at ss, 57 at tt and 14 at ff in run 24 (358, 22 and 12 in
  run 23), the worst a condition tree gate input at 2.344 ns at ss. Most
  are on nets that the ECO stage's repair made and its routing session
  then routed far round the condition tree: the worst net carries 468 fF
  of wire where the repair estimated 57 fF. The routing session's global
  route runs at zero derating with congestion allowed, and the repair
  sessions never see its detours. Timing and repairing the changed nets on
  that global route before detailed routing is the change that this calls
  for; it has not been made.
- The capture flop capture_data[88] of run 24 is fed through a buffer from
  its SRAM pin (final floorplan check). The fix (60845d1) holds the read
  nets' do-not-touch again after each antenna repair. Run 25 ran it, and
  the check run by hand on its ECO routing finds all 256 driven directly,
  but run 25 did not reach its final database. The route stage's antenna
  repair already held the nets again, and no other step releases them.
- Seq insertion and skew at ss with the maximum-rule SPEF: 3.913 ns in
  func and capture, 4.032 ns in shift, skew 0.641 ns (run 24), against 3.5
  and 0.6 ns. The latest sink is a pin capture register. The route stage's
  second balance (9f9094b) is not run: on run 22's database its first
  insert_buffer stopped with EST-0104 (inconsistent parasitics state) in
  every form tried, and the cause is not found (runs/routing.rst). Five
  settings of the near tree did not shorten the gated registers' path
  (review K7). Skew is read as the spread of the derated late arrivals;
  with the early derate on the earliest sink's own path, the tree-step
  figure of 0.42 ns would read about 0.61 ns (review K9).
  The tree step leaves every seq terminal with delay cells chosen for a
  target that the tree above them then beat by 0.4 ns or more, since the
  cells load it less than the terminal drivers did. The ECO stage now sets
  the cells again on the route's extraction (flow/scripts/eco_clock.tcl).
  In run 25 most seq sinks came out between 3.36 and 3.65 ns in func, but
  the session timed the nets that it changed on their old extraction and
  added cells in front of a few terminals that did not need them, and
  their sinks reach 4.46 ns (by hand, not a sign-off figure). 7c426f6 fixes
  the session (estimates made before the SPEF is read); run again on run
  25's routed database it ends with the latest seq terminal at 3.563 ns in
  func on its own reading, from 3.904 ns, and no layout has been routed
  from it. Shift reads about 0.1 ns later than func, so meeting 3.5 ns in
  shift needs the bulk of the tree about 0.15 ns faster as well.
- Run 25 took 2 h 29 min from a clean checkout to the end of the route
  stage and 1 h 58 min for its one-round ECO stage, so a release of HEAD
  takes about 5 h 40 min with the final stage and sign-off (56 minutes in
  run 24). The ECO stage's routing and five antenna rounds took 99 minutes
  of it.
- Run 24 is a continuation: its stages before the ECO stage are run 22's
  (9943015 and earlier), whose content keys are unchanged at 69c642e. No
  release of the current flow has finished from a clean checkout.
- Four mutants survive, and no directed test can catch them: the read
  copy's enable in rtl/cbu_sequencer.sv, two conditions on the APB
  bridge's read data and the bank 1 read tag's enable in the prefetch unit.
  Each changes a value only in cycles where the specification leaves it
  undefined (apb_prdata while apb_pready is low) or where nothing uses it;
  the plan (Register access, Stream buffers) says what each of these
  conditions serves. The mutants check passes (29 of 30, 17 of 20).
- The stream model holds one load at a time. The output bound for a
  transfer queued behind another rests on the plan's argument (Loader) and
  the bench, not on the model.
- The Liberty timing models of `make views` leave out the constraints'
  derates and clock uncertainty (about 0.7 ns optimistic on an input's
  setup at ss on run 17), so they are not fit for sign-off timing yet.
- The clock insertion table of run 24's views (`make views-only
  VIEWS_RUN=24 VIEWS_COMMIT=69c642e`, read back without a fault) gives
  seq_clk's latest rising arrival at ss as 3.485 ns, 3.659 ns derated,
  where the clock-tree script reads 3.913 ns. The table was read without
  the constraints' driving cells, so the clock pin saw an ideal edge; the
  buf_2 that the constraints put on every input adds 0.167 ns and a 0.217
  ns transition at ss, and the multiplexer output came 0.24 ns later with
  it (run 25's tree step). From 4657dda the table is read with the driving
  cells, as the script reads the tree. No views have been built with it
  yet. Run by hand on run 25's ECO routing with the same extraction, its
  insertion step gives seq_clk 4.461 ns derated in func at ss, the figure
  that a reading of the sinks made as the script makes it gives there (the
  script itself stops on that extraction, which lacks one clock net). Run 22's table
  gave 10.412 ns, from the OCC latch's falling edge carried into the tree,
  which the views leave out from 5e0138a on.
- The integration notes (doc/integration.rst) give run 24's figures, with
  its pin table and clock insertion table from run 24's views.
- The bench never shifts. test_clk gives no pulses in the capture test and
  scan_en is raised with test_mode only to arm the OCCs, so the captured
  state is read at vout_data and over APB (the ADC sample count) after
  leaving test mode and before the resets, in place of a scan unload. The
  corners test holds seq_rst_n and adc_rst_n low through capture mode and
  makes APB accesses there, which the interface leaves undefined (the
  resets are held high in test mode and the APB slave takes no access), to
  check that each ends with pslverr while a register domain is in reset.
- `make sim` builds the bench in Verilator with the kit's cell models at the
  stock -Os, which took over 100 minutes here; `make -f tb/tb.mk build
  OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0` builds it in about 4 minutes,
  and `make bench` builds it under `signoff`.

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
| `make scan-flush`, `occ-sim`, `xcheck`, `clock-tree`, `scan-en-fall` | the project's own checks on the final netlist and database; `sim-cases`, `clock-tree-case` and `scan-en-fall-case` run their failing cases |
| `make bench`, `make sim` | the testbench under `signoff`, or in Verilator alone |
| `make model` | the Murphi model of the stream pipeline (outside CI) |

## Documents

- doc/interface.rst: ports, registers and behaviour, the interface specification
- doc/plan.rst: structure, floorplan, clocking, power, sizes and budgets
- doc/design_review.rst: the design review table
- doc/model.rst: the stream pipeline model and its findings
- doc/integration.rst: notes for chip integration
- runs/: the run table and a record of each run that decided something
