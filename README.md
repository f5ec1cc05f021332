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

![final layout of run 9, cells coloured by unit](runs/layout.png)

The picture is run 9's routed layout (scripts/layout_picture.py, cells only):
SRAMs hatched in the north-east, the condition tree in green, the sequencer
control in red, the stream buffers in blue in the west band and south of the
array, the capture registers in the read channels, the loader in orange, the
analog front in cyan.

## Status

The block is **not signed off**. RTL freeze was declared at commit 51121ce
(outline and areas in the plan, Floorplan), with one later change (259f61c).
The figures below are run 10's where a row names it, and run 9's
otherwise.

Run 9 was built from a clean checkout stage by stage (`make cts` at
e83f982, `make route` at c0d32db, `make final` at 6a29cb2, then `make
signoff`, which found every stage current). Its sign-off run ended SIGNOFF
FAIL: it passed design, size, structure, equivalence, bench, placement,
grid, coverage, crossings, macros, power, parasitics, corners, rtl, IR drop,
LVS, constraints, exceptions, sdc, mutants, routing and DRC (SRAMs as black
boxes, density not checked), left antenna, electrical, slack, clocks and
gatesim open, each with a row in signoff/pending, and failed record, which a
later `--record` run fixed. Its ECO stage had read one SPEF and no
estimates, so the nets that its repair made had no wire; a clkbuf_1 sized
for none then drove 643 fF and put setup at -8.38 ns.

Run 10 is the release run of this state, started from a clean checkout
(`make cts` at 65d7c04, then one `make signoff` from 4122c6f, with the ECO
fixes of ac99149 and ced1590 and the bench changes of 9996f42 pulled in
before the stages that read them; the ECO, final and sign-off steps ran on
ced1590, whose flow and bench match this commit). Its route stage keeps
the 256 SRAM read nets out of repair, and its ECO stage repairs with
extracted slow and fast parasitics over placement estimates, routes 8,402
nets again clean, and repairs antennas on the detailed wiring in three
rounds (271 nets to 31, 4 and 3, with 950 diodes, each routing clean).
Its sign-off run ended SIGNOFF FAIL: it passed design, size, structure,
equivalence, bench, crossings, grid, coverage, placement, macros, power,
parasitics, corners, rtl, IR drop, constraints, exceptions, sdc, LVS,
routing, mutants, DRC and goals; antenna (3 nets), slack (setup -2.66 ns),
clocks and electrical stay open with rows in signoff/pending; gatesim
failed only because its pending row was stale (every netlist run passes
now, the capture test included), and record failed because runs/signoff.csv
still holds run 9's setup slack and excepted endpoint count. Setup is still
set by the ECO's incremental global route, which detours some re-routed
nets by millimetres through the condition tree (the worst path crosses one
buffer that drives 656 fF). Of the project's scripts, the scan flush, OCC
and four-state simulations and the final layout check pass (all 256
capture flops driven directly), and the clock script reports the insertion
and skew misses. Each figure below names its run and commit; runs/README.rst
has the run table and records, and signoff/pending lists the open sign-off
items.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput with branches 8 or more apart | 0 idle cycles | 0 idle cycles in 11,233 vectors | bench +test=workload, run 9 sign-off run (`make signoff`), e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO |
| Branches in the workload | 100 taken, 100 untaken | 426 taken, 235 untaken | same |
| Branch latency, tree input to first target vector | at most 6 seq_clk cycles | 3 | same |
| ADC samples taken, samples missed | 8,192 or more, 0 | 13,840, 0 | same |
| Bench runs | all pass | 17 of 17 items, 11 runs | run 9 sign-off run (`make signoff`), e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO |
| Bench runs, run 10 | all pass | 17 of 17 items, 11 runs (two new checks) | run 10 sign-off run (`make signoff`), 65d7c04 to the clock tree, 4122c6f route, ced1590 ECO and sign-off |
| Line and branch coverage | 90% | 99.7% lines (580 of 582), 99.3% branches (266 of 268) | run 9 sign-off run (`make signoff`), e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 75% (15 of 20) | same |
| Mutants caught, run 10 | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 85% (17 of 20); four survivors change values only where the specification leaves them undefined | run 10 sign-off run (`make signoff`), 65d7c04 to the clock tree, 4122c6f route, ced1590 ECO and sign-off |
| Logic cells | planned 34,000, bar 68,000 | 34,495 (buffers and ties aside; 37,246 in all, 12,759 registers) at 24 conditions; 54,286 placed cells after the ECO stage | run 9 sign-off run (`make signoff`), e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO |
| Bench on the netlists | all runs pass | synthesized netlist 11 of 11; final netlist 10 of 11, the capture test fails with 4 seeds (signoff/pending) | same |
| Bench on the netlists, run 10 | all runs pass | synthesized and final netlists, every run passes (the capture test included); the check itself failed only on its stale pending row | run 10 sign-off run (`make signoff`), 65d7c04 to the clock tree, 4122c6f route, ced1590 ECO and sign-off |
| Scan chains | at most 550 flops, one domain each | 26 chains, 12,749 flops, 96 to 514 a chain | floorplan check on run 9's routed layout |
| Outline | rectangle 1.6:1, west edge long | 1,998.4 x 3,197.44 um die, 1.600:1 | same |
| Starting utilization | 46% | 46.0% (609,850 um2 of cells, 2,276,308 um2 of macros) at global placement; 51.5% on run 9's routed layout (892,741 um2 of cells, fill aside) | run 9 global placement (CI check) and run 9 sign-off run (`make signoff`), e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO |
| Capture flops driven directly by their SRAM pin | all 256 | 249; 7 have a cell between (signoff/pending) | final layout check on run 9 |
| Capture flops driven directly by their SRAM pin, run 10 | all 256 | 256, each within 30 um across and 25 um out from its pin | final layout check on run 10 |
| Setup at placement, ss 100 C 1.60 V, 5% OCV, 3% uncertainty | within 5% of the period (-0.6 ns seq, -0.5 ns adc) | seq -0.078 ns (19 endpoints), adc +1.73 ns, apb +14.93 ns, test_clk +17.90 ns (flow constraints, both test inputs free) | run 9 detailed placement, e83f982 (as run 8) |
| Setup and hold after the clock tree and repair | 0 (hold repaired to 0.1 ns margin) | setup -0.01 ns, hold +0.100 ns (estimated wires) | run 9 clock tree stage, e83f982 |
| Setup and hold after repair at global route | 0 | setup -0.172 ns (vload_ready), hold +0.100 ns (global route parasitics) | run 9 route stage, c0d32db |
| Setup and hold after repair at global route, run 10 | 0 | setup -0.193 ns (vload_ready), hold +0.100 ns (global route parasitics) | run 10 route stage, 4122c6f |
| Setup at sign-off, extracted | 0 | ss func and capture -8.380 ns (233 of 29,994 endpoints, through a buffer of the ECO stage); tt +0.41 ns, ff +2.79 ns; shift met | run 9 sign-off run (`make signoff`), e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO |
| Setup at sign-off, extracted, run 10 | 0 | ss func and capture -2.659 ns (278 of 30,017 endpoints, 128.6 ns in all, through an ECO buffer on a detoured net); tt and ff met | run 10 sign-off run (`make signoff`), 65d7c04 to the clock tree, 4122c6f route, ced1590 ECO and sign-off |
| Hold at sign-off, all corners | 0 | func and capture met; shift output hold -0.610 ns at ss on the apb outputs (-0.339 ns at ff); -0.046 ns at ff from pcap_data[0] | run 9 sign-off run (`make signoff`), e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO |
| Hold at sign-off, run 10 | 0 | func and capture met; shift output hold -0.510 ns at ss on the apb outputs (-0.471 tt, -0.308 ff); -0.037 ns at ff from pcap_data[0] | run 10 sign-off run (`make signoff`), 65d7c04 to the clock tree, 4122c6f route, ced1590 ECO and sign-off |
| Slew, capacitance | Liberty and SDC limits | 1,831 pins over 0.5 ns at ss (run 8: 6,773), 67 pins over their capacitance limit; clock pins 264 ps at tt on 36 pins against 150 ps | run 9 sign-off run (`make signoff`), e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO |
| Slew, capacitance, run 10 | Liberty and SDC limits | 1,276 pins over 0.5 ns at ss, 13 over their capacitance limit (two SRAM read pins at 101.3 and 44.2 fF against 27.56 fF at tt); clock pins 189.6 ps at tt on 13 pins against 150 ps | run 10 sign-off run (`make signoff`), 65d7c04 to the clock tree, 4122c6f route, ced1590 ECO and sign-off |
| Equivalence, RTL to final netlist | equal | equal (with scan_en = 0) | run 9 sign-off run (`make signoff`), e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO |
| Insertion delay, clock pin to flops and SRAM clock pins, ss | 3.5 ns | func seq 7.61 ns, adc 4.98 ns, apb 1.11 ns; shift seq 7.63, adc 5.06, apb 4.54 ns; capture as func | scripts/clock_tree.tcl on run 9's routed database and SPEF |
| Skew within a domain, ss | 0.6 ns | seq 2.08 ns, adc 1.24 ns, apb 0.01 ns | same |
| Insertion delay and skew, ss, run 10 | 3.5 ns, 0.6 ns | func seq 5.50 to 7.43 ns (skew 1.93), adc 3.75 to 4.99 ns (1.24); shift apb 4.56 to 4.58 ns | scripts/clock_tree.tcl on run 10's routed database and SPEF |
| OCC pulses per capture | exactly 2 at 12.0 and 10.0 ns | 2 and 2 at all 55 sinks, 12.000 and 10.000 ns apart, in 6 captures | scripts/occ_sim.py on run 9's final netlist |
| Scan shift through every chain | every bit | 26 chains, 12,749 flops flushed bit for bit | scripts/scan_flush.py on run 9's final netlist |
| Control outputs after reset, four-state | none unknown | 0 X or Z in 989 samples | scripts/xcheck.py on run 9's synthesized netlist (Icarus does not elaborate the RTL) |
| Static IR drop per rail | 3% | VPWR 0.30%, VGND 0.30% (6 mW a macro, fed at both ends of every met5 strap) | run 9 sign-off run (`make signoff`), e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO |
| Power, run 10 | estimate | 162.8 mW at ss in func (SRAMs at 6 mW each) | run 10 sign-off run (`make signoff`), 65d7c04 to the clock tree, 4122c6f route, ced1590 ECO and sign-off |
| Routing layers | signals met1 to met4, grid met4 and met5 | routing check passes | run 9 sign-off run (`make signoff`), e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO |
| DRC, LVS, antennas | clean | DRC clean (SRAMs as black boxes, density not checked), LVS clean; 227 nets break an antenna rule | same |
| DRC, LVS, antennas, run 10 | clean | DRC clean (SRAMs as black boxes, density not checked), LVS clean; 3 nets break an antenna rule (SRAM din0 pins on met4, about 20% over) | run 10 sign-off run (`make signoff`), 65d7c04 to the clock tree, 4122c6f route, ced1590 ECO and sign-off |

## Closed and open

Closed: the interface specification and plan, the design review table, the
stream pipeline model (`make model`), the full RTL at 24 conditions and its
freeze, the self-checking testbench (all runs pass), the constraints of the
three modes, coverage and mutants, the floorplan (with the column gap and
placed capture flops of run 8), the flow through detailed routing with the
flow's repair and antenna repair after global routing, an ECO stage on the
routed database that routes clean, a filled GDS with LVS clean and the
hand-off views (run 9), antenna repair on the detailed wiring in the ECO
stage, SRAM read nets kept direct to their capture flops, the bench on the
final netlist (run 10), the clock trunk from each OCC, the
floorplan and scan check in CI, and the project's scan flush, OCC and four-state
simulation scripts and clock insertion and skew script, each seen failing on
its case under tests/cases.

Open:

- runs/signoff.csv still holds run 9's figures, so the record check fails
  on run 10's setup slack and excepted endpoint count until a `--record`
  run renews them.
- Antennas: 3 SRAM din0 nets on met4 in run 10, about 20% over their
  cumulative ratio after three repair rounds.
- The ECO stage's incremental global route detours some re-routed nets by
  millimetres through the condition tree (on run 9's database, 72 of 8,376
  nets had guides more than twice their pins' span; net11035 took 4,267 um
  for pins 350 um apart), so its result reads far worse extracted than its
  estimate (-3.47 ns and 1,779 slew pins against -0.99 ns and 270), and
  run 10 signed off at -2.66 ns with 1,276 slew pins. Guides
  boxed to the pins routed those nets at their span but left 82 violations
  after 20 passes. A wider box, or a global route that sees the real use of
  the routed wires, and room in the condition tree are the next steps
  (runs/routing.rst).
- Setup at vload_ready and the loader's slot registers (-1.0 ns in the
  flow): the vload input ports sit about 2.5 mm from the loader, and their
  budget counts from the mean seq_clk arrival (7.4 ns in the flow), while
  these registers are clocked at 5.7 ns.
- Clock insertion delay and skew (signoff/pending). The trunk took the
  seq_clk tree's root from 3.1 to 1.0 ns after the clock pin; the tree
  step's own levels and the condition words' clock gates still put the
  latest seq_clk sink near 7 ns. In shift the apb domain's test_clk arrives
  about 1.7 ns before the seq and adc domains' mean, which breaks output
  hold on the apb outputs (-0.51 ns at ss in run 10): a third delay cell on
  the apb shift leg is the likely fix. 13 register clock pins have up to
  190 ps of clock slew at tt in run 10.
- Four mutants survive: the read copy's enable in rtl/cbu_sequencer.sv and
  three in the APB bridge's read data and the prefetch tag, each of which
  changes a value only in cycles where the specification leaves it
  undefined or unused; the mutants check passes.
- The capture test now gives no scan shift before its window, and it still
  changes test_mode while the bench's free-running clocks run, which the
  integration guide forbids for the chip's test controller.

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
