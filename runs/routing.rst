First global routes
===================

Run 7 (commit 259f61c) was the first to reach global routing, with the
clock tree built and repaired (setup -0.28 ns, hold met with its 0.1 ns
margin, flow constraints, wires estimated from placement).

With met1 derated by 0.45, met2 by 0.35 and met3 and met4 by 0.1, the
derated resources were

::

   met1       Horizontal    1190020        608873          48.84%
   met2       Vertical      1095492        674565          38.42%
   met3       Horizontal     808960        717448          11.31%
   met4       Vertical       542482        458196          15.54%

and the router was still removing overflow after 30 extra iterations and a
second round with the clock nets' non-default rules dropped (about 25
minutes), so the stage was stopped. Commit a7ad7fe sets every layer to the
platform's 0.2 and lets the router finish with what overflow remains. That
stage started at 06:31 and was in its third round of 30 extra iterations at
landing (86 in all), so no overflow count, congestion map or detailed route
exists yet.

The stage was stopped at the end of the session, in its third round of
extra iterations, with overflow still on about 5,300 gcells.

Diagnosis
---------

The congestion reports that the router wrote every five iterations locate
the overflow (runs/congestion_run7.png, made by scripts/congestion_picture.py
from the report of iteration 10 and the placement dump; vertical overflow in
red, horizontal in blue, cells grey):

::

   congestion-10.rpt   5338 gcells, overflow 6529 (vertical 3739, horizontal 1599 gcells)

Three places hold most of it.

- Vertical overflow runs straight through the bank 1 macros next to the 60 um
  gap between the two columns, on gcells of capacity 0. The gap is the direct
  way south for the east fields' write data, the east macros' addresses and
  the read data of the east half of the read channel. Its 60 um give about 150
  vertical tracks after derating, against about 300 wires.
- Horizontal overflow fills the west mouth of the bank 1 read channel. The
  nets there are the stream buffers' slots, push data, the output select and
  vout_data: the placer had put the stream buffers and the output select into
  the open read channel next to the capture flops, so every one of their
  wires left through its west end.
- A patch about 400 um across in the middle of the condition tree, at 71%
  cell density after repair (47,763 um2 of cells in a 260 um square),
  crossed by the broadcast tree inputs, the configuration write data and the
  readback selects.

Fix
---

Commit 2cc0665 widens the column gap to 150 um, puts soft blockages on the
read channels as on every other channel, places the 256 capture flops before
global placement beside the dout1 pins that they sample
(flow/scripts/capture_flops.tcl, FIRM until global placement is done), and
makes global placement routability-driven. The floorplan check now requires
the blockages on the read channels and each capture flop within 30 um across
and 25 um out from its pin. On run 7's floorplan placed again without the
capture flop script it fails on both, with 175 of the 256 flops out of place
(up to 365 um across).

Each floorplan was judged by a global route of its global placement alone
(no repair buffers), with 15 congestion iterations:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Overflow
     - Router time
   * - run 7 floorplan, placement repeated with the flow's arguments, 2 iterations
     - 11,169
     - 23 s
   * - run 7 floorplan, 15 iterations
     - stopped with GRT-0228 (edge usage 65,535) in the first extra iteration
     -
   * - 150 um gap, capture flops placed, read channels blocked
     - 691
     - 69 s
   * - the same, routability-driven
     - 411
     - 20 s

A lower uniform density (0.35 in place of 0.5) was also tried on the
repeated placement of run 7's floorplan. It made the wires 13% longer and left more overflow after two
iterations (12,090), so it was not taken.

Run 8
-----

Run 8 is the release run of the new floorplan with the clock trunk (commit
1899788 for every stage up to the clock tree, started from a clean checkout
with ``make signoff``). Its global route converged:

::

   met2            841809        325674           38.69%             0 /  1 /  8
   met3            632096        128796           20.38%             1 /  0 /  7
   met4            396178         94482           23.85%             0 /  1 / 14
   Total          2789949        787485           28.23%             1 /  2 / 29
   [INFO GRT-0018] Total wirelength: 6799473 um
   [INFO GRT-0303] Global routing runtime = 00:05:36

The 29 overflows left after 30 iterations lie in 8 gcells along the top
edge of the bank 1 upper row (y 2118.3 to 2125.2 um), where that row's port
0 pins meet gcells of capacity 0.

Three later steps of the flow's global route stage then stopped on those 29
overflows, because each ends in an incremental route that does not let
congestion through:

.. list-table::
   :header-rows: 1

   * - Step
     - Stop
     - Change (route stage only, earlier stages reused)
   * - repair_design and repair_timing after the route (repair_design took
       28 minutes, 1,507 slew and 9 capacitance violations, 695 buffers)
     - GRT-0232
     - 3230e8b skips the flow's repair after global routing
   * - power recovery's incremental route, with no net changed
     - GRT-0116
     - 433114d gives every global_route call -allow_congestion
   * - antenna repair (758 violations, 1,013 diodes)
     - GRT-0232 in its own re-route
     - 546c448 leaves antenna repair to the detailed route stage

The skipped repair leaves the slew and capacitance violations that global
route parasitics show, and the timing of the tree stage's repair, to the
sign-off run and an ECO.

The detailed route then ended clean:

::

   [INFO DRT-0199]   Number of violations = 51058.    (first pass)
   [INFO DRT-0199]   Number of violations = 3293.     (third)
   [INFO DRT-0199]   Number of violations = 0.
   Took 2786 seconds: detailed_route ...

Its antenna repair found 711 violations, inserted 1,395 diodes and started
the whole route again (33,393 violations in the first pass), with up to five
such rounds to come and some nets that already hold diodes left
unrepaired. The stage was stopped, and 084a31a turns antenna repair after
detailed routing off, so run 8's route stage ran a third time without any
antenna repair. Its antenna figures are those of the sign-off run.

With antenna repair off, the route stage's third run gave the same clean
detailed route (0 violations, 51 minutes), and the block was filled and its
GDS merged. The sign-off run of the same ``make signoff`` then read it:

::

   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 3085 s
   FAIL  antenna      0 of 1 items passed
           fail nets: 711 nets break an antenna rule: ... adc_flags[2] on met2 at u_flag_cdc/_272_/B (ratio 552.42, at most 400.00) ...
   FAIL  electrical   9 of 28 items passed
           fail slew/func/ss_100C_1v60: 6773 pins over; worst u_sequencer/u_cond_tree/_09129_/B1 2.23 ns (at most 0.5) ...
   FAIL  slack        55 of 66 items passed
           fail setup/func/ss_100C_1v60: -1.1258 ns (at least 0), u_sequencer/u_loader/read_pointer$_DFF_PN0_/Q to
           u_sequencer/u_loader/write_enable[0]$_DFF_P_/D; 251 of 29780 endpoints miss, by 78.75 ns in all

The run ended ``SIGNOFF FAIL cbu (not signed off): 23 passed; failed:
gatesim, antenna, slack, clocks, electrical, record``. The antenna, slew and
setup misses are those that the skipped repairs would
have addressed (the flow's repair at global route had found 1,507 slew
violations with route parasitics). They stand in signoff/pending, and an ECO
stage on the routed database is the next step.

Run 9: repair at global route and the ECO stage
-----------------------------------------------

Run 9 repeats run 8's stages up to the clock tree from a clean checkout
(commit e83f982, which adds only the port-net trees of 7b1aa54 to run 8's
settings) and routes with c0d32db. With every incremental global route and
repair_antennas call allowed to finish with congestion, the flow's repair
after global routing and its antenna repair ran to the end:

::

   Total          2789955        788843           28.27%             1 /  2 / 37
   [INFO RSZ-0034] Found 1536 slew violations.
   [INFO RSZ-0038] Inserted 713 buffers in 1410 nets.
   Took 1640 seconds: repair_design -verbose
   [INFO RSZ-0094] Found 69 endpoints with setup violations.
       0* | ... |   -0.735 |  ... | u_sequencer/u_ctrl/target_rank\[7\]$_SDFFE_PP0P_/D
   final | ... |   -0.172 |  ... |  1 | u_sequencer/u_loader/vload_ready$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 18 hold buffers.
   [INFO GRT-0012] Found 1355 antenna violations.
   [INFO GRT-0015] Inserted 2291 diodes.   (then 400, 154, 57 and 40)
   [INFO ANT-0002] Found 2 net violations.

The detailed route ended clean in 56 minutes (54,210 violations in the first
pass, 0 at the end). Its own antenna check found 153 nets (178 pins) over
the ratio, against run 8's 711, since the detailed router's wires differ from
the global route's.

The ECO stage
~~~~~~~~~~~~~

The ECO stage was first tried on run 8's routed database (8 threads for the
flow, 6 for the trial). With extracted parasitics the repair behaved as
expected:

.. list-table::
   :header-rows: 1

   * - Figure (flow constraints, both corners)
     - Before
     - After repair (estimated wires on changed nets)
   * - Setup WNS, TNS
     - -0.899 ns, -39.7 ns
     - -0.351 ns (37 endpoints)
   * - Hold WNS
     - -1.141 ns
     - +0.052 ns (21 buffers)
   * - Slew and capacitance violations
     - 4,612 and 7
     - 2,802 repaired (486 buffers, 2,317 cells resized)

Routing the 8,794 nets that the repair touched took three changes before the
detailed router ran through:

.. list-table::
   :header-rows: 1

   * - Trial
     - Stop
     - Change
   * - extraction, repair and route in one session
     - DRT-1010 (non-orthogonal wire) on 152 nets, 10% into the first pass
     - extraction orders the wires in place, and the router misreads some of
       the reordered wires; eco_extract.tcl extracts in a session of its own
   * - the same, after removing the wiring of every net whose wire starts
       with an extended point
     - DRT-1010 on 65 other nets
     - (the same fix; this guess at the pattern was wrong)
   * - extraction in its own session
     - DRT-1231 on two flop reset pins, 8 minutes in, on nets the repair had
       not touched
     - the route is repeated after removing those nets' wiring
   * - run 9's database, with the repeat
     - DRT-1231 on one reset pin, then on four others in the repeat
     - every net with a RESET_B pin is routed again with the touched nets

With the reset nets routed again as well, run 9's ECO stage (6a29cb2) ran
through:

::

   eco before repair
   worst slack max -0.728
   worst slack min -1.048
   tns max -30.842
   slew violations 1820, capacitance violations 3
   [INFO RSZ-0038] Inserted 371 buffers in 896 nets.
   final | ... |   -0.451 | ... |     40 | u_sequencer/u_loader/slot\[197\]$_DFFE_PN_/D
   [INFO RSZ-0032] Inserted 62 hold buffers.
   eco nets to route: 5769 with changed pins, 532 reset nets
   [INFO DRT-0199]   Number of violations = 37590.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:26:25, elapsed time = 00:20:34
   [INFO ANT-0002] Found 227 net violations.
   eco after repair, estimated parasitics on the changed nets
   worst slack max -0.451
   worst slack min 0.051
   tns max -6.496
   slew violations 214, capacitance violations 3

The incremental detailed route took 21 minutes and ended clean, with no
stop. Its antenna count rose from 153 to 227 nets, because the stage
checks antennas but does not repair them; a repair round inside the stage
(repair_antennas on the routed wires, then another incremental route) is
the next step. The remaining setup miss is in the loader, whose slot
registers take a select from one read_pointer flop across the loader, with
the seq_clk tree's skew on top. The figures above are the flow's, with the
flow's constraints; the sign-off figures of run 9 are in the README.

Run 9's sign-off run (``make signoff`` on the same build) then read the
ECO stage's layout:

::

   OPEN  electrical   10 of 28 items passed
           fail slew/func/ss_100C_1v60: 1831 pins over; worst ANTENNA_183/DIODE 12.28 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 67 pins over; worst u_sequencer/u_cond_tree/wire14075/X 764.7 fF (at most 181.3)
   OPEN  slack        59 of 66 items passed
           fail setup/func/ss_100C_1v60: -8.3801 ns (at least 0), u_sequencer/read_address[3]$_DFFE_PP_/Q to
           u_sequencer/u_cond_tree/config_rdata[27]$_DFF_P_/D; 233 of 29994 endpoints miss, by 134.9 ns in all
        5  642.8781   11.8309    7.7398   18.7289 ^ wire14083/X (sky130_fd_sc_hd__clkbuf_1)
   OPEN  antenna      227 nets break an antenna rule

Slew pins fell from 6,773 to 1,831, but the worst nets are new ones. The
buffers wire14075 and wire14083 are not in the route stage's database, so
the ECO's repair_design inserted them. wire14075 (clkbuf_2) sits beside the
mux4 that drove u_cond_tree/_06297_ and now drives the single a32oi pin
280 um south of it through 765 fF, several times the capacitance of a
direct route. The repair sizes a new buffer for the wire length that it
estimates from placement, and the router then detoured the new net through
the crowded condition tree (run 8 showed the same kind of detour on a
270 um two-pin net at 281 fF). Why the router detours these nets so far was
not examined in this run. The ECO stage therefore
needs its new nets checked with routed parasitics before it is accepted, and
the condition tree needs room for direct routes. Both are open, and
signoff/pending carries the figures.

ECO with estimates under the extracted parasitics (run 10)
----------------------------------------------------------

Run 9's ECO log warned ``EST-0027 no estimated parasitics. Using wire load
models`` three times: after read_spef the only parasitics were the SPEF's,
so a net that repair_design made had no wire at all, and the buffers were
sized for their pins alone. The stage now extracts slow and fast SPEFs
(maximum and minimum rules, with the kit's contact resistances) and reads
them over placement estimates. Estimates from global routing were tried
first and stopped repair_design (GRT-0013, a net that the incremental
router does not hold), and buffer removal in repair_timing stopped on a
fresh buffer (GRT-0703), so repair_timing now keeps buffers.

The stage was tried on run 9's routed database (5_3_fillcell.odb) at 4
threads, with its new extraction:

::

   eco before repair
   worst slack max -0.953
   worst slack min -1.243
   tns max -73.086
   slew violations 3921, capacitance violations 3
   [INFO RSZ-0039] Resized 1718 instances.
   [INFO RSZ-0038] Inserted 480 buffers in 1422 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 59 hold buffers.
   eco nets to route: 7856 with changed pins, 499 reset nets
   [INFO DRT-0199]   Number of violations = 46500.   (first pass)
   [INFO DRT-0199]   Number of violations = 22.      (5th and 6th passes)
   [INFO DRT-0199]   Number of violations = 0.       (7th pass)
   eco after repair, estimated parasitics on the changed nets
   worst slack max -0.994
   worst slack min 0.050
   tns max -10.635
   slew violations 270, capacitance violations 1

The extraction with the kit's rules and contact resistances reads worse
than run 9's (setup -0.953 against -0.728 ns, 3,921 slew pins against
1,820). Setup repair did not move the worst endpoint (vload_ready, an input
port path). The detailed route took about 65 minutes at 4 threads.

The result was extracted again and read by a second round:

::

   eco before repair
   worst slack max -3.472
   worst slack min -0.004
   tns max -206.604
   slew violations 1779, capacitance violations 9
   u_sequencer/u_cond_tree/_16771_/A       0.50    4.80   -4.30 (VIOLATED)
   wire11062/X                             0.50    0.78   -0.28 (VIOLATED)

The placement estimates were far from the routed result. wire11062, a
buffer of the route stage, drives two fanout buffers of a 28-pin data net
within a box of 310 by 38 um, yet its routed net carries 780 fF, which is
several millimetres of wire. Its net was routed again because a sink had
been resized. The incremental global route finds the condition tree full
and detours such nets far around it, and the detailed router follows. The
ECO stage can only repair this in further rounds, each of which makes new
detours. Room for direct routes in the condition tree is the fix, and it
belongs to placement.

The detour is made by the incremental global route, not by the detailed
router. After round 1 of the trial, 72 of the 8,376 re-routed nets had
guides whose bounding box was more than twice their pins' half-perimeter
plus 100 um, and net11035 (pins within 310 by 38 um) had 263 guide boxes
reaching from x = 0 to 1,214 um. A second trial replaced the guides of
those 72 nets by one box over their pins, two gcells wider on each side, on
li1 to met4, and ran the detailed route again from round 1's repaired
database (3 threads):

::

   replaced guides of 72 nets
   [INFO DRT-0199]   Number of violations = 45188.   (first pass)
   [INFO DRT-0199]   Number of violations = 82.      (20th pass, the cap)
   [INFO GRT-0240] Net net11035 detailed route wire length: 367.83um   (4,267 um before)
   [INFO GRT-0240] Net net11014 detailed route wire length: 359.50um

The boxed nets routed at about their pins' span, but the route did not
converge in 20 passes (62 shorts and 20 spacing violations left), since two
gcells around the pins leave the router too little room in the condition
tree. A wider box, or a global route that sees the real use of the routed
wires, is the next trial; neither is in run 10.

Run 10's ECO stage
------------------

Run 10 (route stage at 4122c6f, ECO at ced1590, 8 threads) ran the stage
with its antenna rounds:

::

   eco before repair
   worst slack max -0.926
   worst slack min -1.232
   tns max -80.991
   slew violations 4013, capacitance violations 2
   [INFO RSZ-0039] Resized 1717 instances.
   [INFO RSZ-0038] Inserted 481 buffers in 1439 nets.
   final | ... |   -1.009 |      -48.7 | ... | u_sequencer/u_loader/vload_ready$_DFF_
   [INFO RSZ-0032] Inserted 61 hold buffers.
   eco nets to route: 7901 with changed pins, 501 reset nets
   [INFO DRT-0199]   Number of violations = 0.     (about 35 minutes)
   [INFO ANT-0002] Found 271 net violations.
   [INFO GRT-0015] Inserted 800 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 31 net violations.
   [INFO GRT-0015] Inserted 113 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 4 net violations.
   [INFO GRT-0015] Inserted 37 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 3 net violations.
   eco after repair, estimated parasitics on the changed nets
   worst slack max -1.009
   worst slack min 0.051
   tns max -11.591
   slew violations 273, capacitance violations 2

Each antenna round re-ran the router's first passes over the whole block
(about 20 minutes a round at 8 threads) and ended clean. The worst setup
endpoint, vload_ready, is an input port path: the vload_valid port lies
about 2.5 mm from the loader behind a chain of nine buffers, and its budget
counts from the mean seq_clk arrival (7.4 ns in the flow), while the
register's clock arrives at 5.7 ns. Repair cannot recover that skew.

Widened guides for detoured nets
--------------------------------

Run 10 signed off at -2.66 ns through a net that the ECO's incremental
global route had sent round the condition tree. The boxed-guide trial on run
9's database had kept the guides to the pins' box plus two gcells, macros
included, and 82 violations were left, all shorts and spacing against SRAM
obstructions on met1 and met2 (nets net4538, net12035 and net13750, whose
pins lie beside a macro). A second trial on run 10's repaired database
(5_4_eco_repaired.odb, after the incremental global route, before detailed
routing) widened the box to six gcells on each side and left out every
gcell over a macro unless a pin of the net lies in it:

::

   replaced guides of 60 nets with 22041 guides, margin 6 gcells
   [INFO DRT-0199]   Number of violations = 45488.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   elapsed time = 00:53:03 (4 threads)

Both databases were then extracted as the ECO stage does (maximum and
minimum rules, contact resistances) and timed in func with the flow's
constraints, both corners loaded. Run 10's ECO result reproduces its
sign-off figures, so the comparison holds:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, ss (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Slew pins over
     - Capacitance pins over
   * - run 10, after the ECO's antenna rounds
     - -2.659
     - -135.7
     - 0.028
     - 1,275
     - 13
   * - widened guides, before antenna rounds (trial)
     - -1.250
     - -57.9
     - 0.021
     - 1,409
     - 2

The ECO stage now widens the guides of such nets before each of its
detailed routes (198168e). The slew count rose by 134 pins, which was not
examined; the trial has no antenna rounds and run 10's row has 950 diodes,
so the two rows differ in more than the guides.

Wire estimates against extraction
---------------------------------

Run 11's route stage ended its repair at -0.068 ns with almost no slew
misses on global-route estimates, and the ECO stage then read -0.981 ns and
4,175 slew pins on the same wiring, extracted. The two were compared net by
net on 47,872 signal nets (global-route estimates on 5_1_grt.odb with the
platform's layer values, against 5_4_eco_slow.spef on 5_3_fillcell.odb):

.. list-table::
   :header-rows: 1

   * - Routed length
     - Wire capacitance, extracted / estimated
     - Resistance
     - Elmore delay
     - Routed / global-route length
   * - under 20 um
     - 0.61
     - 0.74
     - 0.85
     - 0.51
   * - 100 to 200 um
     - 1.12
     - 1.18
     - 1.59
     - 0.79
   * - 500 to 1000 um
     - 1.17
     - 1.48
     - 1.56
     - 0.88
   * - over 1000 um
     - 1.15
     - 1.62
     - 1.60
     - 0.92

A least-squares fit per layer gives met1 and met2 1.65 ohm/um, 1.86 times
the platform's 0.89 (its value is the nominal sheet resistance, the kit's
maximum rules give 1.665), and capacitance 1.09, 1.29, 1.12 and 1.46 times
the platform's on met1 to met4, about half of it coupling. The routed wire
is 0.81 times the global route's length, and no net of 100 um or more is
longer than 1.2 times its global route, so detours are not the cause. The
new slew misses are long nets (median 190 um, 68% of the wire on met1 and
met2) that repair had sized to 0.40 to 0.50 ns on the estimates. With the
fitted values the estimates on 5_1_grt.odb read -0.927 ns and 3,809 slew
pins, against -0.981 ns and 4,175 extracted (about 400 of those are diode
pins). flow/scripts/layer_rc.tcl now sets them for the slow corner; the fast
corner keeps the platform's values. This is not yet in a run.

Run 11's ECO stage
------------------

Run 11 (route stage at 5c1a705, ECO at 198168e) widened the guides of 72
nets and re-routed 7,886 nets with changed pins and 495 reset nets. The
first detailed route stopped at its 20-pass cap with 74 violations, every
one on u_vmem/net9692, a net whose driver and loads lie 440 um apart along
the gap between the macro columns; its widened box took it along the east
edge of SRAM g_bank[1].g_field[1], where the router shorted it to the
macro's met1, to VPWR and to VGND in every pass (132, 194 and 258 after the
three antenna rounds). Sign-off then failed routing, DRC (35) and LVS on
that net alone:

::

   fail shorts: 3 shorts: VPWR to u_sequencer/u_vmem/net9692 on met3 at 1512.940 2113.470 um, ...
   fail rule/m1.2: 22 of 'm1.2 : min. m1 spacing : 0.14um' at (1513.75, 2054.91) in cbu, ...
   fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 277 faults at the macro's edge

The ECO stage now keeps each widened net's original guides, reads the nets
of the router's violation report after each detailed route, gives those
nets their global route's guides back, removes their wiring and routes
again (22720d0). On run 11's repaired database the net's 38 guides come back
unchanged; the full stage has not run with it. Everything else improved on
run 10: setup -1.249 ns (run 10 -2.659 ns), 44.2 ns in all (128.6), 1,073
slew pins (1,276), 2 capacitance pins (13) and one antenna net (3).

Run 12's route and ECO stages
-----------------------------

Run 12 (955e599, clean checkout) is the first run with the wire estimates
fitted to extraction. Global routing ended with 20 overflows and its repair
at -0.098 ns (u_loader write_enable[0]); detailed routing took 41 minutes
to 0 violations and 109 antenna nets. The ECO stage's first report on
extracted parasitics read

::

   worst slack max -0.209
   worst slack min -0.018
   tns max -0.519
   slew violations 2583, capacitance violations 3

against run 11's -0.981 ns, TNS 72.5 ns and 4,175 slew pins at the same
point. Its repair resized 1,170 cells and inserted 396 buffers on 912 nets,
then 2 buffers and 19 resized cells for setup and 11 hold buffers. 29 nets
got widened guides. Every detailed route of the stage ended with 0
violations, so the guide fallback had nothing to do ("eco widened nets
given their global route back: 0"). The five antenna rounds took the
antenna nets from 157 to 18, 7, 4, 2 and 1, with 571, 126, 66, 35 and 22
diodes. The stage's own estimate after repair was setup +0.081 ns and hold
+0.050 ns with 801 slew pins. Sign-off measured -0.238 ns, 1,293 slew pins
and routing, DRC and LVS clean.

The three SRAM read pins over their capacitance limit at sign-off (165.3 fF
on g_bank[0].g_field[2] dout1[15]) each drive one capture flop beside the
pin, and dout1[15] also carries 30 and more antenna diodes (run 11's worst,
dout1[24], six). The SRAM's LEF gives its output pins no
diffusion area, so antenna repair takes each read net as unprotected and
adds diodes until the ratio holds. A diffusion area on the output pins of
the run-time LEF copy is the fix, not yet made.

Output buffers beside their pins
--------------------------------

Run 12's worst slew pins were the vout_data ports (1.742 ns at ss on
vout_data[60]). The flow's port buffer for that pin, output647 (buf_16),
stood 1.5 mm east of the pin, near its register, and drove 0.40 pF of wire
to the west edge. A repair_design on run 12's final database left the net
as it was, since repair does not buffer a net that drives a port. The port
buffers go in before global placement, and the placer sets each output
buffer anywhere on the line from its register to its pin.

After the placement stage's own repair, flow/scripts/place_repair.tcl now
moves each output port buffer to the core edge level with its pin, and
repairs again, so that the register's side of the net gets its buffers. A
trial of ce8cd61 with this change (4 threads, through the tree step) moved
173 buffers; repair then found 171 slew violations and added 418 buffers.
Measured at the tree step with the flow's wire estimates (slow and fast
corners loaded):

.. list-table::
   :header-rows: 1

   * - Tree step
     - Worst output port slew
     - Output ports over 0.5 ns
     - Slew violations in all
   * - a707b40 (run 14's design)
     - 1.764 ns (scan_out[21])
     - 76
     - 1,306
   * - output buffers at their pins
     - 0.332 ns (vout_data[103])
     - 0
     - 1,076

The tree step's repair ended at +0.01 ns setup and +0.09 ns hold. With this
placement the seq_clk port registers lie between -0.28 and +0.63 ns of the
mean at ss (11 over 0.5 ns, the latest loader slots), where ce8cd61's
placement had -0.30 to +0.49 ns.

The change was taken out of the flow again with the clock tree changes of
ce8cd61 (see runs/clock_tree.rst), so that the next release run repeats
run 14. It stands in commit 6355f75.

Run 14
------

Run 14 (a707b40) gave the SRAM output pins a diffusion area. After its
detailed route 133 nets broke an antenna rule (run 12: 109). At the ECO
stage's first report two of run 12's three overloaded read pins were
clean, with no diodes on their nets (g_bank[0].g_field[2] dout1[15] and
dout1[30]), but dout1[24] of the same macro carried 7 diodes and 0.10 pF:

::

   eco before repair
   worst slack max -0.186
   worst slack min 0.055
   tns max -0.316
   slew violations 2361, capacitance violations 3

The ECO's five antenna rounds found 178, 18, 6, 1 and 1 nets. The session
ended in the fifth round, before the final stage and the sign-off run.

Run 14's build finished
-----------------------

The route stage's database of run 14 was copied and the ECO stage, the
final stage, the sign-off command's layout checks (with ``--record``) and
the project's scripts were run on it with the same inputs and 8 threads.
The repeated ECO stage's log equals run 14's as far as run 14 got (5,684
nets with changed pins, 516 reset nets, 50 widened guides, then 178, 18, 6,
1 and 1 antenna nets), so a release run of these inputs gives the same
database. The fifth round removed the last antenna net:

::

   [INFO ANT-0002] Found 0 net violations.
   eco after repair, estimated parasitics on the changed nets
   worst slack max -0.004
   worst slack min 0.052
   tns max -0.004
   slew violations 293, capacitance violations 3

The sign-off command then read, on extraction of the whole routed block:

::

   OPEN  slack   setup/func/ss_100C_1v60: -0.1205 ns, head_tag[12] to u_vout select[0]; 4 of 30021 endpoints miss
                 hold/shift/ss_100C_1v60: -0.13834 ns, scan_in[11] to g_entry[11].address_word[1] SCD; 2 of 29773
                 hold/capture/ff_n40C_1v95: -0.022601 ns, apb_paddr[2] to u_apb_bridge reg_addr[2]; 7 of 23776
   OPEN  clocks  slew/func/tt_025C_1v80: 152.18 ps (at most 150); 1 of 12759 pins over
   PASS  antenna, routing, drc, lvs, ir

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 12
     - Run 14, finished
   * - Setup at ss, func and capture
     - -0.238 ns, 40 endpoints
     - -0.121 ns, 4 endpoints
   * - Worst hold
     - -0.026 ns (shift, ff)
     - -0.138 ns (shift, ss)
   * - Slew pins at ss
     - 1,293
     - 862
   * - SRAM read pins over capacitance
     - 3 (165.3 fF the worst)
     - 3 (101.3 fF the worst)
   * - Clock gate leaves over fanout
     - 112
     - 0
   * - Register clock pins over 150 ps at tt
     - 5,734 (477.9 ps)
     - 1 (152.2 ps)
   * - Antenna nets
     - 1
     - 0
   * - Port-register skew, seq_clk and test_clk
     - 0.577 ns, 1.990 ns
     - 0.526 ns, 1.914 ns

The hold misses in shift grew: the worst is now at ss on scan_in[11].
Sign-off times scan_in from the clock arrival at the port register nearest
test_clk's mean (u_prefetch slot[224], 5.287 ns at ss). The captured
register, g_entry[11].address_word[1], sits behind its entry's clock gate
and a clkdlybuf4s25 delay cell and gets test_clk at 6.642 ns, so its 0.519
ns hold time leaves the 0.748 ns scan data path 0.138 ns short:

::

   5.2872   input external delay (reference slot[224] CLK)
   6.0350   data arrival time at g_entry[11].address_word[1] SCD
   6.1733   data required time (clock 6.642, uncertainty 0.050, hold -0.519)
  -0.1383   slack (VIOLATED)

The ECO stage's own last report, with the flow's constraints and estimated
parasitics on the nets that it changed, read hold +0.052 ns. Which
reference register the flow's reading of the constraints chose, and so why
its repair saw these paths met, was not read. Of the SRAM
read pins over their capacitance, dout1[24] carried 7 diodes at the ECO
stage's first report; the diode counts on the final database were not read.
The bench, coverage, mutants, netlist bench,
equivalence, RTL and crossing checks were not run on this build.

The held changes through global route
-------------------------------------

A trial applied the flow parts of ce8cd61 and 6355f75 to 73ade2f (the adc
shift leg's two delay cells, the port register delay step and the output
buffers moved beside their pins) and ran the flow from synthesis at 8
threads, beside run 17. It was stopped in its detailed route so that run 17
kept the machine. With the output buffers at the west edge, the placement
stage's second repair added 418 buffers, and the port register delay step
found no port register more than 0.3 ns ahead of its domain's mean (seq_clk
mean 5.934 ns over 444 port registers, adc_clk 3.968 ns over 145, at ss).
From the route stage's log, against run 17's, which has run 14's inputs:

.. list-table::
   :header-rows: 1

   * - Route stage (flow estimates, ss)
     - Run 17
     - Trial
   * - Slew violations found by repair
     - 2,423
     - 2,304
   * - Setup endpoints before repair
     - 248
     - 225
   * - Setup after repair
     - -0.377 ns (u_loader write_enable[0])
     - +0.012 ns
   * - Hold endpoints before repair
     - 411
     - 26
   * - Hold buffers inserted
     - 159
     - 24
   * - Global route overflow
     - 43
     - 31
   * - Wire length
     - 6,847,242 um
     - 6,876,395 um

::

   run 17  final |  84 |  52 |  39 | 2 | 6 | -0.0% | -0.377 | -54.3 | -0.4 | 1 | u_loader/write_enable[0]
   trial   final |  74 |  45 |  38 | 1 | 6 | -0.0% |  0.012 | -52.4 |  0.0 | 0 | u_loader/vload_ready

The trial's detailed route, ECO stage and sign-off were not run, so its
effect on the sign-off slew, port-register skew and hold figures is not
known.

Run 17, the release run
-----------------------

Run 17 is `make signoff` on a clean checkout of 73ade2f with an empty build
folder, at 8 threads. Its flow inputs are run 14's. The stages ran as
follows (wall clock): synthesis and floorplan 8 minutes, placement 26, clock
tree 7, global route 68, detailed route 58, the ECO stage 132, the final
stage and GDS 5, the sign-off command 45 minutes at 8 jobs and the project's
scripts 9.

Run 17 repeats run 14. The detailed route's database has run 14's checksum
(5_2_route e696637ab0f5), the ECO stage's log matches that of run 14's
finished build line for line (antenna nets 178, 18, 6, 1, 1, then 0), and
the final netlist and DEF have the same checksums. The sign-off command's
summary:

::

   OPEN  electrical   10 of 28 items passed, 1132 s
   OPEN  slack        60 of 66 items passed, 1135 s
   OPEN  clocks       21 of 27 items passed, 1693 s
   PASS  drc          3 of 3 items passed, 2665 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN cbu (not signed off): 26 passed; open: slack, clocks, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults

Every failing item of slack, clocks and electrical matched its row in
signoff/pending, and the record check passed against the figures that run
14's finished build had written to runs/signoff.csv. The bench, coverage,
mutants, netlist bench, equivalence, RTL and crossing checks, which that
build had not run, pass with run 12's figures. The project's scripts:

::

   scan_flush: 26 passed, 0 failed
   occ_sim: 55 passed, 0 failed
   xcheck: 989 passed, 0 failed
   clock tree: FAIL in func-slow shift-slow capture-slow
   check_floorplan: all targets met

The clock tree script fails on seq insertion and skew, as listed under
clock-tree in signoff/pending, so `make signoff` ends with status 2.

The ECO stage in sign-off's view
--------------------------------

Run 17's ECO stage ended with hold +0.052 ns in its own report while
sign-off read -0.138 ns in shift at ss (scan_in[11] and [14]) and -0.023 ns
in capture at ff (apb_paddr[2]). The stage timed the design in the flow's
mode-free constraints with both corners loaded, so the port budgets took
other reference registers than sign-off's: scan_in was timed from
u_ctrl start_entry[3], clocked at 5.615 ns at ss, where sign-off takes
prefetch slot[224] at 5.287 ns, and the 0.328 ns between them turned
-0.138 into +0.190 ns. Loading several modes in one session did not help:
each mode's choice took in the other modes' arrivals.

The stage now repairs one mode at one corner a session
(flow/scripts/eco_repair.tcl). Report-only sessions on run 17's final
database agree with sign-off:

.. list-table::
   :header-rows: 1

   * - View
     - ECO stage
     - Sign-off
   * - func ss setup
     - -0.121 ns, -0.346 ns in all
     - -0.1205 ns, 0.346 ns in all
   * - shift ss hold
     - -0.138 ns
     - -0.13834 ns
   * - capture ff hold
     - -0.023 ns
     - -0.0226 ns
   * - slew pins, ss and ff
     - 860, 28
     - 862, 28

Every endpoint compared (the six worst setup and hold endpoints in func at
ss, shift at ss and capture at ff) agreed within 0.5 ps. A trial of the new
stage on run 17's routed database (4 threads, beside other jobs) repaired
func at ss from -0.186 to -0.004 ns (write_enable[0] not repairable) and
from 2,361 to 380 slew pins, shift at ss from -0.205 to +0.090 ns hold and
capture at ff from -0.022 to +0.055 ns. After its main detailed route, with
the antenna rounds not yet run, the six views read setup -0.090 ns (one
endpoint, u_vout select[0]), shift hold +0.319 ns at ss and +0.052 ns at ff,
capture hold +0.054 ns at ff, 973 slew pins at ss and one capacitance pin
(85.9 fF against 80.6 fF), which were not examined further. The first full
trial crashed in its first antenna round (a segmentation fault in
setDiodeLoc after diodes had been removed, since the repair names a new
diode after the count of diodes in the block); the stage no longer removes
diodes. The antenna rounds, the finished layout and sign-off of the new
stage have not been run.

dout1[24] of g_bank[0].g_field[2] carried 101.3 fF because its global
route went from x = 848 to 1,110 um and back for a pin and flop at about
866 um, and route-stage antenna repair put 7 diodes on the loop; the net
has no second load. Released by the first ECO session and routed inside its
pins' box, its wire fell from 92.6 to 7.1 fF (dout1[30] 72.8 to 4.1 fF,
dout1[29] 66.9 to 6.5 fF), so that no read pin is over its limit with its
diodes and flop pin (about 16 fF the worst).

Run 17's time went to repair_design in the route stage (2,629 s of its
68 minutes), six detailed routes in the ECO stage (32, 25, 8, 9, 6 and 6
minutes, each redoing pin access over 107,000 instances) and the DRC deck
in sign-off (34 minutes). The ECO routing session now runs no timing and
its antenna rounds use the route stage's 30% margin, the closing report
sessions run side by side, global route stops after 20 congestion
iterations (run 17 was at 9 gcells of overflow after 20, 8 after 25, on
SRAM pin edges of capacity 0) and the route, ECO and final stages run at
14 threads. A release is projected at about four hours; none of this has
been measured in a release run.

Run 18
------

Run 18 is the first release run of the ECO stage in sign-off's view:
`make signoff` from a clean checkout of 6e62f89 (design 1 of the clock
distribution), 8 threads to the tree step and 14 from global route on. It
stopped in the ECO stage, after the antenna rounds, at the placement check
that follows the fill:

::

   [INFO ANT-0002] Found 2 net violations.
   [INFO DPL-0001] Placed 390852 filler instances.
   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.
   Error: eco.tcl, 342 DPL-0033

The ECO stage had set the conb_1 padding for its own legalization, and a
cell that the antenna repair or the fill placed without it (both ignore
padding) lay beside a conb_1. The route stage's fill of the same run passes
the same check with and without the padding. bf7f977 clears the padding
before the fill. The finished layout, sign-off and the project's scripts of
run 18 were not reached.

.. list-table:: Run 18 by stage (elapsed)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 22 min (global placement 4, repair 12)
     - as run 17
   * - tree step
     - 8 min
     - setup +0.06 ns, hold +0.10 ns (placement estimates), as trial 9
   * - global route
     - 44 min (repair_design 33)
     - 53 gcells of overflow after 20 iterations, 7,045,714 um; 2,172 slew
       pins repaired (1,072 buffers), 9 hold buffers
   * - detailed route
     - 31 min
     - 0 violations, 5,714,412 um, 175 nets over an antenna rule
   * - ECO stage, six repair sessions
     - 8 min
     - func at ss from -0.189 to +0.094 ns setup, 3,182 to 650 slew pins;
       capture at ss +0.051 ns; 10 hold buffers at ff
   * - ECO stage, routing and antenna rounds
     - 84 min
     - 0 violations, 5,718,167 um; 229, 40, 10, 5 and 2 nets over an
       antenna rule before each of the five rounds, 2 left

To the end of the ECO stage the run took 3 h 16 min. Global route, detailed
route and the ECO stage took 2 h 47 min of it, against 4 h 18 min (route
126, ECO 132 minutes) in run 17. The time now goes to the ECO stage's detailed routes: the first,
after the repair, starts from 35,879 violations, and each antenna round is
a full detailed route of about 12 minutes. The route stage's repair_design
(33 minutes) examines all 52,234 nets at about 26 a second.

Run 19, the release run of 7a2e466, ran the ECO stage with bf7f977's script
(set in its checkout before that stage began). Its six repair sessions, each
in one of sign-off's modes at one corner on the extracted route (estimated
parasitics on the nets that a session changed), read:

.. list-table:: Run 19's ECO sessions, worst slack before and after repair (ns)
   :header-rows: 1

   * - View
     - Setup
     - Hold
     - Slew pins
   * - func, ss
     - -0.076 to +0.050
     - +0.408 to +0.295
     - 2,924 to 688
   * - capture, ss
     - -0.015 to +0.074
     - +0.335
     - 844
   * - shift, ss
     - +3.013
     - +0.477
     - 844
   * - func, ff
     - +4.243
     - +0.048 to +0.054
     - 0
   * - capture, ff
     - +4.220
     - +0.054
     - 0
   * - shift, ff
     - +4.220
     - +0.075
     - 0

The ECO's detailed route then ended with 0 violations, and 243 nets were
over an antenna rule before its first antenna round. The rest of the stage,
the finished layout and sign-off had not run when this record was written.
Run 19 stopped in its antenna rounds at the end of the session, so it has no
finished layout or sign-off figures.

Slew pins left by the ECO stage
-------------------------------

Of the 844 pins over the 0.5 ns slew limit after run 19's ECO sessions, 408
were scan enable pins of clock gate copies and 101 more were scan enable
pins of condition-tree flops and gates, all on the scan_en tree:

.. code-block:: text

   clock_gate_copy_seq_535/SCE             0.50    0.57   -0.07 (VIOLATED)
   net12957: fanout12984 (buf_6) to 24 SCE pins, 0.106 pF of wire, 0.466 ns at its output

The sign-off constraints hold scan_en and test_mode constant in every mode,
and the resizer's repair_design passes over the nets of a constant, so the
ECO stage never repaired them. The route stage's repair does see them, but
on the router's estimates. A repeat of the first session (func at ss) on
run 19's database with both constants lifted while repair_design runs, and
set again before the timing repair, left:

.. list-table:: First ECO session on run 19, slew pins over 0.5 ns at ss
   :header-rows: 1

   * - Session
     - Before repair
     - After repair
   * - run 19, constants held
     - 2,924
     - 688
   * - constants lifted for repair_design
     - 2,924
     - 114

The first session of flow/scripts/eco_repair.tcl now lifts them. The 114
pins left were not listed in that repeat. A second trial, which repaired
run 19's first-session database again with the constants lifted, left 154,
among them 30 antenna diodes, 18 SRAM write data pins (din0, up to 0.86 ns)
and 28 condition-tree gate outputs. Why the repair leaves these has not been
read yet. Run 20 was started before the change and does not have it.

Run 20
------

Run 20 is the release run of 67179a6 (`make signoff` from a clean checkout,
8 threads to the tree step and 14 from global route on), the second clock
design with the K8 test leg and bf7f977's ECO script. It reached sign-off:

.. list-table:: Run 20, stage times (started 22:05)
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis and floorplan
     - 22:08
     - 3
   * - placement
     - 22:29
     - 21
   * - tree step
     - 22:35
     - 6
   * - global route (repair_design 28 min) and detailed route (37 min)
     - 23:52
     - 77
   * - ECO stage (six repair sessions, routing, five antenna rounds, six
       report sessions)
     - 01:34
     - 102
   * - fill, final report and GDS
     - 01:39
     - 5

Global route left 76 gcells of overflow after its first route, and its
repair took setup from -0.657 ns on 50 endpoints to +0.003 ns, with hold
+0.101 ns. The detailed route ended with 0 violations, 5,750,280 um of
wire and 164 nets over an antenna rule. The ECO stage's first session, func
at ss in sign-off's view, took setup from -0.149 to +0.110 ns and slew pins
from 2,601 to 607; its routing session re-routed 5,776 nets with changed
pins and 497 reset nets, and its five antenna rounds started from 215,
40, 6, 2 and 1 nets over a rule and left none. Its closing reports, extracted again, read setup -0.212 ns at ss in
func and capture, hold at least +0.048 ns at ff and 1,260 slew pins at ss.

Sign-off gave SIGNOFF FAIL: routing, LVS and parasitics failed on the
unrouted nets below, record on three figures that the new tree moved, and
slack (setup -0.212 ns at ss in func and capture, from g_stream[0] fill[0]
to its slots), clocks (155.2 ps of clock slew at tt on 8 register clock
pins) and electrical (1,260 slew pins at ss) were open. DRC, antennas, IR
drop and hold in every mode at every corner passed, and so did
port-register skew, which run 17 missed. The scan flush, OCC simulation,
four-state check and final floorplan check passed; the clock tree script
read seq skew 0.613 ns. Sign-off took about 50 minutes, set by the DRC
deck, which ended 2,854 s after the start; the project's scripts took 10
minutes more.

Unrouted nets
~~~~~~~~~~~~~

Sign-off's parasitics, routing and LVS checks each found the same 153 open
nets:

.. code-block:: text

   fail ss_100C_1v60: 153 of 53087 loaded nets have no or partial parasitics (unrouted or open?)
   fail opens: 153 of 53089 signal nets open: u_sequencer/u_ctrl/net14441 (...)
   fail opens: 153 opens: u_adc_front/net14299 is in 6 pieces, ...

Every one is a net that the ECO stage's first repair session made (net14264
to net14441, driven by its new buffers). After the routing session's
incremental global route, those 153 nets had no guides at all, while the
other 6,123 nets that it had to route had theirs, so the detailed router
never routed them. Marking them again and repeating the incremental route
on run 20's routed database gave them no guides either; why the router
passes over them has not been found. flow/scripts/eco.tcl now gives a net
without guides the same widened box over its pins that a detoured net gets,
before each detailed route. It has not run yet: a detailed route of run
20's routed database in a session of its own, to test it, was stopped at
44 GB of memory before its first iteration (the ECO stage's own routes
peak at about 8 GB). The `make views` readback of run 20 failed on
the same 153 nets in each corner's SPEF.

Run 21
------

Run 21 is the release run of 294a519, the RTL before the update of held
copies, started from a clean checkout with 8 threads to the tree step and
14 from global route. It was the first run of the route stage's second
clock balance, the ECO stage's scan enable repair and its guides for nets
without a global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global route, with the second balance and repair
     - 42.6 min
     - balance passes 0 to 2: 102, 13 and 0 cells added, latest own seq
       arrival 3.486 to 3.498 ns on the router's estimates; after repair
       setup +0.008 ns, hold +0.101 ns, overflow 102
   * - detailed route
     - 35.2 min
     - 0 violations, 6.3 GB
   * - ECO, func at ss (first session)
     - 
     - extracted -0.028 ns before repair, +0.065 ns on its estimates after
   * - ECO, routing session
     - stopped
     - killed by the kernel at 45 GB while its detailed router read the
       guides

The ECO stage found 160 nets without a global route and gave them the
widened box over their pins, on five layers:

.. code-block:: text

   eco nets given widened guides: 296, 160 of them without a global route
   Out of memory: Killed process 1644 (openroad.bin) total-vm:46699968kB, anon-rss:45113932kB

The 160 nets are those of the first repair session's wire, slew and hold
buffers, 2 to 20 pins each, with pins up to 800 um apart (for example
u_vmem g_bank[0].g_field[0] u_sram net14625, 302 by 449 um, to an SRAM pin).
Their boxes held more guide area than the rest of the block's nets together,
and the detailed router's routes of run 20 had peaked at about 8 GB. Since
c64d02d each such net gets strips three gcells wide from its driver to each
sink along an L shape that stays off the macros. On run 21's repaired
database 158 of the 160 nets take a path, 3.1 mm2 of strips in all; two SRAM
pin nets, whose two L shapes both cross a macro, keep the box. The stage has
not run with it yet.
