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

![final layout of run 8, cells coloured by unit](runs/layout.png)

The picture is run 8's routed layout (scripts/layout_picture.py, cells only):
SRAMs hatched in the north-east, the condition tree in green, the sequencer
control in red, the stream buffers in blue in the west band and south of the
array, the capture registers in the read channels, the loader in orange, the
analog front in cyan.

## Status

The block is **not signed off**. RTL freeze was declared at commit 51121ce
(outline and areas in the plan, Floorplan), with one later change (259f61c).
Run 8 is the release run (`make signoff` from a clean checkout; commit
1899788 for synthesis to the clock tree, 084a31a for the route stage). Its
new floorplan (150 um column gap, capture flops placed beside their pins,
every channel blocked) took global routing from thousands of overflows in
run 7 to 29 (runs/routing.rst), and its clock tree has a designed trunk from
each OCC (runs/clock_tree.rst). Three steps of the flow's global route stage
stopped on those 29 overflows, and antenna repair after detailed routing
re-routed the whole block in each of up to five rounds, so run 8 routes
without the flow's repair after global routing and without antenna repair.
Its detailed route is clean (0 violations after 51 minutes), and it has a
filled, merged GDS and hand-off views. Its sign-off run ended SIGNOFF FAIL:
it passed design, size, structure, equivalence, bench, crossings, placement,
coverage, grid, parasitics, corners, power, macros, rtl, IR drop, DRC (SRAMs
as black boxes, density not checked), constraints, exceptions, sdc, routing,
LVS, goals and mutants, and failed antenna, electrical, slack, clocks and
gatesim, each with a row in signoff/pending, and record, for want of
runs/signoff.csv, which a later `--record` run then wrote. Of the project's
scripts, the scan flush, OCC and four-state simulations pass on run 8's
netlists, the clock script reports the insertion and skew misses, and the
final layout check failed on its own fault (it counted filler cells), since
fixed. Commits after 084a31a change documents, the final layout check and
the clock tree on the port nets (7b1aa54), which no run has used yet.
Each figure below names its run and commit; runs/README.rst has the run
table and records, and signoff/pending lists the open sign-off items.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Vector throughput with branches 8 or more apart | 0 idle cycles | 0 idle cycles in 11,233 vectors | bench +test=workload, 259f61c |
| Branches in the workload | 100 taken, 100 untaken | 426 taken, 235 untaken | bench +test=workload, 259f61c |
| Branch latency, tree input to first target vector | at most 6 seq_clk cycles | 3 | bench +test=workload, 259f61c |
| ADC samples taken, samples missed | 8,192 or more, 0 | 13,840, 0 | bench +test=workload, 259f61c |
| Bench runs | all pass | 17 of 17 items, 11 runs | run 8 sign-off run (`make signoff`), 1899788 to the clock tree, 084a31a route |
| Line and branch coverage | 90% | 99.7% lines (580 of 582), 99.3% branches (266 of 268) | run 8 sign-off run (`make signoff`), 1899788 to the clock tree, 084a31a route |
| Mutants caught | 85% of 30, 70% of 20 control | 96.7% (29 of 30), 75% (15 of 20) | run 8 sign-off run (`make signoff`), 1899788 to the clock tree, 084a31a route |
| Logic cells | planned 34,000, bar 68,000 | 34,495 (buffers and ties aside; 37,246 in all, 12,759 registers) at 24 conditions; 50,172 placed cells after the tree | run 8 sign-off run (`make signoff`), 1899788 to the clock tree, 084a31a route |
| Bench on the netlists | all runs pass | synthesized netlist 11 of 11; final netlist 10 of 11, the capture test fails with 4 seeds (signoff/pending) | run 8 sign-off run (`make signoff`), 1899788 to the clock tree, 084a31a route |
| Scan chains | at most 550 flops, one domain each | 26 chains, 12,749 flops, 96 to 514 a chain | floorplan check on run 8's routed layout, 1899788 |
| Outline | rectangle 1.6:1, west edge long | 1,998.4 x 3,197.44 um die, 1.600:1 | floorplan check on run 8's routed layout |
| Starting utilization | 46% | 46.0% (609,850 um2 of cells, 2,276,308 um2 of macros); 49.9% on the routed layout, fill aside | run 8 global placement (CI check) and routed layout |
| West pin order | as the neighbour's | 446 pins in order, north to south | floorplan check on run 8's routed layout |
| Setup at placement, ss 100 C 1.60 V, 5% OCV, 3% uncertainty | within 5% of the period (-0.6 ns seq, -0.5 ns adc) | seq -0.078 ns (19 endpoints), adc +1.73 ns, apb +14.93 ns, test_clk +17.90 ns (flow constraints, both test inputs free) | run 8 detailed placement, 1899788 |
| Setup after the clock tree and repair, ss | 0 | 0.000 ns (flow constraints, estimated wires) | run 8 clock tree stage, 1899788 |
| Hold after the clock tree and repair, both corners | 0 (repaired to 0.1 ns margin) | +0.100 ns | run 8 clock tree stage, 1899788 |
| Setup at sign-off, ss, extracted | 0 | func and capture -1.126 ns (251 of 29,780 endpoints, loader read_pointer to write_enable); shift met | run 8 sign-off run (`make signoff`), 1899788 to the clock tree, 084a31a route |
| Hold at sign-off, all corners | 0 | output hold -0.563 ns in shift on the apb outputs; -0.029 ns at ff on vout_data[65]; -0.043 ns at ff in shift from pcap_data[0] | same |
| Slew, capacitance | Liberty and SDC limits | 6,773 pins over 0.5 ns at ss, 8 pins over their capacitance limit (no repair after global routing in run 8) | same |
| Equivalence, RTL to final netlist | equal | equal (with scan_en = 0) | same |
| Insertion delay, clock pin to flops and SRAM clock pins, ss | 3.5 ns | func seq 7.10 ns, adc 4.57 ns, apb 1.09 ns; shift seq 7.43, adc 4.97, apb 4.58 ns; capture as func, apb 4.58 ns | scripts/clock_tree.tcl on run 8's routed database and SPEF, 1899788 |
| Skew within a domain, ss | 0.6 ns | seq 1.96 ns, adc 1.25 ns, apb 0.01 ns | same |
| OCC pulses per capture | exactly 2 at 12.0 and 10.0 ns | 2 and 2 at all 55 sinks, 12.000 and 10.000 ns apart, in 6 captures | scripts/occ_sim.py on run 8's final netlist |
| Scan shift through every chain | every bit | 26 chains, 12,749 flops flushed bit for bit | scripts/scan_flush.py on run 8's final netlist |
| Control outputs after reset, four-state | none unknown | 0 X or Z in 989 samples | scripts/xcheck.py on run 8's synthesized netlist (Icarus does not elaborate the RTL) |
| Static IR drop per rail | 3% | VPWR 0.30%, VGND 0.29% (6 mW a macro, fed at both ends of every met5 strap) | run 8 sign-off run (`make signoff`), 1899788 to the clock tree, 084a31a route |
| Routing layers | signals met1 to met4, grid met4 and met5 | routing check passes | run 8 sign-off run (`make signoff`), 1899788 to the clock tree, 084a31a route |
| DRC, LVS, antennas | clean | DRC clean (SRAMs as black boxes, density not checked), LVS clean; 711 nets break an antenna rule (no antenna repair in run 8) | run 8 sign-off run (`make signoff`), 1899788 to the clock tree, 084a31a route |

## Closed and open

Closed: the interface specification and plan, the design review table, the
stream pipeline model (`make model`), the full RTL at 24 conditions and its
freeze, the self-checking testbench (all runs pass), the constraints of the
three modes, coverage and mutants, the floorplan (with the column gap and
placed capture flops of run 8), the flow through detailed routing with a
converged global route and a clean detailed route, a filled GDS with LVS
clean and the hand-off views (run 8), the clock trunk from each OCC, the
floorplan and scan check in CI, and the project's scan flush, OCC and four-state
simulation scripts and clock insertion and skew script, each seen failing on
its case under tests/cases.

Open:

- Timing, slew, capacitance and antennas of run 8 (signoff/pending): the
  flow's repair after global routing and its antenna repair were left out,
  because they stopped on the global route's 29 remaining overflows or
  re-routed the whole block (runs/routing.rst). The fix is an ECO stage on
  the routed database (repair_design, repair_timing and repair_antennas with
  an incremental detailed route), which does not exist yet. The 29
  overflows lie along the top edge of the bank 1 upper row, whose port 0
  pins meet gcells of capacity 0.
- Clock insertion delay and skew (above, signoff/pending). The trunk took
  the seq_clk tree's root from 3.1 to 1.0 ns after the clock pin; the tree
  step's own levels and the condition words' clock gates still put the
  latest seq_clk sink at 7.1 ns.
- The capture test fails on run 8's final netlist. Run 8 kept the tree off
  the free-running clock port nets, which left the OCC's control registers
  and gate on the port with no buffer; commit 7b1aa54 gives those nets
  their tree again, which no run has tried yet.
- The project's final layout check counted the filler cells in run 8's
  sign-off run (97.3% utilization); the script now leaves them out and
  reports 49.9% on the same layout.
- One mutant survives (the read copy's enable inverted in
  rtl/cbu_sequencer.sv), which no port shows, since the copy settles before
  the request is seen; the mutants check passes at 29 of 30.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, results in build/flow; a stage reruns when the content of its inputs changes |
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
