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

![final layout of run 20, cells coloured by unit](runs/layout.png)

The picture is run 20's routed layout (scripts/layout_picture.py, cells only):
SRAMs hatched in the north-east, the condition tree in green, the sequencer
control in red, the stream buffers in blue in the west band and south of the
array, the capture registers in the read channels, the loader in orange, the
analog front in cyan and clock cells in black.

## Status

The block is **not signed off**, and no layout of its current RTL has been
through sign-off. RTL freeze was declared at commit 51121ce (outline and
areas in the plan, Floorplan), with later changes that the plan lists with
their reasons.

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

Run 20 (67179a6, the RTL before the change) is the last run through
sign-off, and the layout rows of the table below are its figures. Its
verdict was SIGNOFF FAIL on 153 nets that the ECO stage left unrouted, with
slack, clocks and electrical open. Run 21 (294a519, the same RTL) and run 22
both stopped in their ECO stage, where the kernel killed the detailed
router at 45 and 49 GB while it read the guides, with widened boxes (run
21) and with paths of guides (run 22, c64d02d) for the nets left without a
global route. The cause of that memory is not found. Run 22
is the release run of the current RTL (from 9943015). It finished its
route stage (after repair at global route, setup -0.011 ns
on 2 endpoints at ss and hold +0.101 ns; detailed route with 0 violations
in 32 minutes at 6.6 GB), and its ECO stage's sessions of repair ran, but
its routing session was killed as above, so it has no ECO or sign-off
figure.

Two checks of the layout were added and have not yet run on a final
layout: the fall of scan_en before the first capture pulse, timed in
capture at ss with the maximum-rule SPEF (scripts/scan_en_fall.tcl), with
the same bound given to the ECO stage's repair and to the hand-off views;
and the clock insertion and skew check, which now reads the maximum-rule
SPEF at ss and the minimum-rule SPEF at ff. Read that way, run 20's tree
misses shift insertion (3.51 ns) and seq skew (0.624 ns).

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
| Bench on the netlists | all runs pass | synthesized and final netlists, 24 of 24 items | run 20 (67179a6), the RTL before the update |
| Logic cells | planned 34,000, bar 68,000 | 39,800 (buffers and ties aside; 43,165 synthesized in all, 13,358 flops and latches) at 24 conditions with the update of held copies; 35,058 before it (run 20) | run 22's synthesis (9943015) |
| Equivalence, synthesized to final netlist | equal | equal | run 20 (67179a6) |
| Scan chains | at most 550 flops, one domain each | 26 chains, 12,797 flops (96 to 514 a chain), all flushed bit for bit | scripts/scan_flush.py and the final layout check on run 20 (67179a6) |
| Outline | rectangle 1.6:1, west edge long | 1,998.4 x 3,197.44 um die, 1.600:1 | same |
| Starting utilization | 46% | 46.0% at global placement (609,850 um2 of cells, 2,276,308 um2 of macros); 920,724 um2 of cells on run 20's routed layout | run 9 global placement (CI check), run 20 (67179a6) |
| Capture flops driven directly by their SRAM pin | all 256 | 256, each within 30 um across and 25 um out from its pin | final layout check on run 20 (67179a6) |
| Setup and hold after repair at global route | 0 | setup +0.003 ns (from -0.657 ns on 50 endpoints), hold +0.101 ns | run 20 route stage |
| Setup at sign-off, extracted, ss 100 C 1.60 V, 5% OCV, 3% uncertainty | 0 | func and capture -0.212 ns (14 of 32,149 endpoints, 2.025 ns in all; a stream buffer's fill pointer to its slots); tt +3.82 ns, ff +4.25 ns; shift met (+3.00 ns) | run 20 (67179a6), the sign-off command's layout checks |
| Hold at sign-off, all corners | 0 | met in every mode: +0.048 ns at ff in func and capture, +0.061 ns in shift | same |
| Slew, capacitance, fanout | Liberty and SDC limits | 1,260 pins over 0.5 ns at ss (90 at tt, 50 at ff), the worst SRAM din0[31] at 1.74 ns; SRAM wmask0 pins over the view's 0.04 ns at tt and ff (0.79 ns the worst); capacitance and fanout met; clock pins 155.2 ps at tt on 8 of 12,809 pins against 150 ps | same |
| Port-register skew | 0.5 ns at ports, 1.2 ns on test_clk | met: seq_clk 0.302 ns, adc_clk 0.170 ns at ss; test_clk 0.708 ns in shift | same |
| Insertion delay and skew, clock pin to flops and SRAM clock pins, ss | 3.5 ns, 0.6 ns | missed: with the ECO stage's maximum-rule SPEF, seq 2.78 to 3.41 ns in func and capture and 2.89 to 3.51 ns in shift (skew 0.624). On the final SPEF at nominal RC, which the check then read: seq 2.70 to 3.32 ns (0.613) and 2.83 to 3.44 ns in shift, adc 1.96 to 2.28 ns, apb 1.12 to 1.22 ns in func; adc 2.62 to 2.94 ns, apb 2.42 to 2.51 ns in shift | scripts/clock_tree.tcl on run 20 (67179a6) |
| Fall of scan_en to every scan enable pin in capture, ss | 25 ns from the port, 10 ns of it outside | not yet measured on a final layout; on the tree-step database with placement estimates, 18.009 ns at the latest of 15,240 SCE pins, slack +6.317 ns | scripts/scan_en_fall.tcl (2e7518f) on run 22's 4_cts |
| OCC pulses per capture | exactly 2 at 12.0 and 10.0 ns | 2 and 2 at every sink checked, 12.000 and 10.000 ns apart, in 6 captures | scripts/occ_sim.py on the final netlist of run 20 (67179a6) |
| Control outputs after reset, four-state | none unknown | 0 X or Z in 989 samples | scripts/xcheck.py on the synthesized netlist of run 20 (67179a6); Icarus does not elaborate the RTL |
| Static IR drop per rail | 3% | 0.30% (4.7 mV; 6 mW a macro, fed at both ends of every met5 strap) | run 20 (67179a6), the sign-off command's layout checks |
| Power | estimate | 166.9 mW at ss in func (SRAMs at 6 mW each; clock 27.7 mW) | same |
| Routing, DRC, LVS, antennas | clean | 0 router violations, DRC and antennas clean; routing and LVS find 153 open nets | same |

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
sign-off's view, one mode at one corner a session, and repairs antennas on
the detailed wiring, a filled GDS and the hand-off views, SRAM read nets
kept direct to their capture flops, the bench on both netlists, DRC and
antennas clean, hold in every mode at every corner, port-register skew in
every mode, SRAM read pin capacitance, the floorplan and scan check in CI,
and the project's scan flush, OCC and four-state simulation scripts and
clock insertion and skew script, each seen failing on its case under
tests/cases. The scan_en fall script was seen failing on its case
(tests/cases/delayed_scan_en.tcl: slack -19.548 ns at the delayed pin, 1 of
15,240 pins over) on run 22's tree-step database. The hand-off views are built from the final database and read
back (`make views`), with a pin table as built that the floorplan check
holds to the specified west-edge order and south-edge groups.

Open (each with a row in signoff/pending where sign-off judges it):

- No layout of the current RTL has been signed off. Run 22 is its release
  run; the layout rows of the table are run 20's, on the RTL before the
  update of held copies. The update adds about 4,700 logic cells (39,800
  against the planned 34,000) after the outline was fixed (46.4% at global
  placement in CI). Its update select is decoded once a slot and carried
  along the west band to the slot's 128 bits: run 22's global route read
  -1.189 ns on 597 endpoints before repair (run 20: -0.657 ns on 50) and
  -0.011 ns on 2 after it. Decoding the select a cycle earlier into a
  register copied for each slice is the fix that the path calls for
  (runs/routing.rst, Run 22); it is an RTL change and has not been made.
- 153 nets open in run 20 (routing, LVS and parasitics, and the views'
  readback of its SPEF), made by the ECO stage's first repair session and
  left without guides by its incremental global route (160 in run 21, 180
  in run 22). With widened boxes of guides for them (run 21) and with
  paths of guides (run 22, c64d02d) alike, the ECO stage's detailed router
  was killed past 45 GB while it read the guides; run 20's, which left them
  unguided, peaked at about 8 GB. Neither that memory nor why the router
  leaves those nets unguided is explained yet, and no layout since run 20
  has finished its ECO stage.
- Setup at ss, -0.212 ns on 14 endpoints in func and capture in run 20,
  from a stream buffer's fill count to its slots. The current RTL keeps the
  fill count one-hot, so that path loses its decode; its routed timing is
  not yet known.
- 1,260 slew pins at ss in run 20 (the worst an SRAM write data pin at 1.74
  ns), of which about 380 lie on the scan enable tree that the ECO stage
  now repairs, and SRAM write mask pins held to the view's 0.04 ns at tt and
  ff.
- 8 register clock pins at 155.2 ps at tt against 150 ps, in the condition
  tree's gated words.
- Shift insertion 3.51 ns and seq skew 0.624 ns on run 20 with the
  maximum-rule SPEF. The route stage's second balance (9f9094b) is not run:
  on run 22's database its first insert_buffer stopped with EST-0104
  (inconsistent parasitics state) in every form tried, and the cause is not
  found (runs/routing.rst). On run 22's router estimates the latest seq
  terminal lies at 3.55 ns, and on its tree-step database the clock-tree
  script reads seq 3.362 to 3.771 ns in shift at ss with placement
  estimates. Five settings of the near tree did not shorten
  the gated registers' path (review K7). Skew is read as the spread of the
  derated late arrivals; with the early derate on the earliest sink's own
  path the tree-step figure of 0.42 ns would read about 0.61 ns (review
  K9).
- The fall of scan_en in capture and the clock-tree check on rule-based
  extraction have not run on a final layout.
- A release run took 4 h 34 min (run 20), of which the ECO stage took 102
  minutes and the route stage's repair_design 28.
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
- The integration notes (doc/integration.rst) still give run 17's figures,
  with the clock pins and tree that have changed since marked there.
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
