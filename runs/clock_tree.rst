First clock trees
=================

Run 5 (commit 51121ce) was the first to go past placement. Its tree stage
was stopped in hold repair, and the tree was rebuilt four times on a copy of
its placed database to find the cause. Timing is read with the flow's
constraints at ss_100C_1v60 after the constraints were read again with
propagated clocks.

Run 5
-----

The setup repair after the tree reported

::

   final |  51 |  200 |  40 |  0 |  1 | +0.0% | -86.715 | -10405.5 | -114067.9 | 8121 | u_seq_occ/u_gate/u_cell/GATE
   [INFO RSZ-0046] Found 16121 endpoints with hold violations.

and hold repair was still at -42.5 ns after 7,000 iterations, so the run was
stopped. The worst recovery path showed why:

::

   1.366    2.433 ^ u_seq_occ/u_gate/u_cell/GCLK (sky130_fd_sc_hd__dlclkp_4)
   3.503    5.936 ^ u_seq_occ/u_mux/u_cell/X (sky130_fd_sc_hd__mux2_4)
   2.067    8.003 ^ delaybuf_97_seq_clk/X (sky130_fd_sc_hd__clkbuf_16)
   ...
   1.182   32.829 ^ delaybuf_29_seq_clk/X (sky130_fd_sc_hd__clkbuf_16)
   [INFO CTS-0036]  inserted 474 delay buffers

Two faults of the tree step combine here. The builder stops at the OCC's
clock multiplexer, a plain mux2 cell, and with the SRAM leaf buffers in
place it also skipped the multiplexer's output net:

::

   [WARNING CTS-0105] Net "seq_clock" already has clock buffer ...sram_clock_leaf_1511228. Skipping...

So 4,437 sinks hung on the mux2_4 (52 ns of delay and 74 ns of slew), and
latency balancing then added chains of delay buffers to match them.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Tree step
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Latest seq_clk sink (ns)
   * - stock (run 5)
     - -86.7 after repair
     - -42.5, repair stopped
     - 33.2
   * - no latency balancing (trial)
     - -69.1
     - not read
     - 78.9
   * - every clock net named with -clk_nets, balancing on (trial)
     - -77.1
     - -70.4
     - 87.8, with 339 delay buffers ahead of the OCC
   * - named nets, no balancing, SRAM leaves clkbuf_8 (trial)
     - -69.1
     - -70.3
     - 55.0, multiplexer net skipped
   * - named nets, no balancing, SRAM leaves buf_8 (trial)
     - -2.82
     - -1.83
     - 7.2

flow/scripts/clock_leaves.tcl now names every net that the timer finds on
a clock to the tree step, turns off latency balancing and makes the SRAM
leaves buf_8 cells. The trial figures are before repair, with wires estimated from placement.

Open
----

The tree of the last trial puts the seq_clk sinks between about 5.3 and
7.2 ns and the adc_clk sinks between 3.5 and 5.0 ns, against the
specification's 3.5 ns insertion and 0.6 ns skew. The OCC's gate and
multiplexer take about 1.4 and 0.6 ns before the first tree buffer, and the
192 gated condition words add a gate and a tree level of their own. The
trunk of the plan (Clock tree) has not been built yet; it is the next step
for both targets.

Netlist simulation after the tree
---------------------------------

The scan flush passed on the placed netlist of run 3 and failed on run 7's
netlist after the tree, with 20 of 26 chains short by 1 to 14 flops:

::

   chain 0: 513 flops in the chain file, observed length 507, 135 of 141 bits wrong
   scan_flush: 6 passed, 20 failed

The cell models were compiled with UNIT_DELAY of zero, so the tree's buffers
and the flops all switch in the same time step, and a flop on a deeper
branch takes its neighbour's new value. With UNIT_DELAY of 1 ns, which the
models give to flops and latches only, the same netlist passes: 26 chains,
12,749 flops, bit for bit, and the OCC simulation gives exactly two pulses
at 12.000 and 10.000 ns in each of 6 captures. The four-state check passes
on the synthesized netlist (989 samples, none unknown).

Clock tree on a moved OCC
-------------------------

A trial on run 7's placement moved each OCC next to its clock pin before
the tree. The seq_clk tree still started 3.03 ns after the port at the
OCC's multiplexer output (latest sink 7.52 ns, skew 2.10 ns), because the
tree step puts its root buffer at the centre of the sinks, about 1.6 mm
from the multiplexer, and the multiplexer drives that wire alone. A trunk
of placed buffers from the multiplexer is needed, as the plan's clock tree
section designs it.

Trunk from the OCC
------------------

The tree step moves the driver of every net that it is given to the centre of
that net's sinks. In run 7 it had moved the seq_clk multiplexer 1.6 mm from
the OCC's gate, which then drove the wire alone:

::

   1    0.324    1.501    1.317    1.983 ^ u_seq_occ/u_gate/u_cell/GCLK (sky130_fd_sc_hd__dlclkp_4)
                 1.579    0.278    2.261 ^ u_seq_occ/u_mux/u_cell/A0 (sky130_fd_sc_hd__mux2_4)
   1    0.009    0.132    0.821    3.082 ^ u_seq_occ/u_mux/u_cell/X (sky130_fd_sc_hd__mux2_4)

flow/scripts/clock_trunk.tcl now puts a buf_16 beside each OCC multiplexer
and more every 0.8 mm or less to the centre of the domain's sinks, keeps the
trunk nets and the free-running port nets from the tree step, and hands it
the trunk's last net. On run 7's placement (wires estimated from placement,
ss, func, before repair):

.. list-table::
   :header-rows: 1

   * - Tree
     - seq_clk sinks (ns)
     - adc_clk sinks (ns)
     - seq_clk multiplexer output (ns)
   * - run 7 (after repair)
     - 5.45 to 7.53
     - 3.88 to 4.99
     - 3.08
   * - trunk (trial)
     - 4.45 to 6.52
     - 3.32 to 4.43
     - 0.90
   * - trunk, gated nets left to their clock gates (trial)
     - 4.45 to 6.62, clock-pin slew up to 1.56 ns
     - 3.32 to 4.26
     - 0.90

The trunk is taken. Leaving the gated nets unbuffered broke the slew limit
on the branch table's gated words, so the tree step still buffers them. Of
the 6.52 ns to the latest seq_clk sink, 2.1 ns are before the tree's root,
2.7 ns in its five levels and the overloaded bottom stage (a clkbuf_16
driving 21 leaf buffers, 0.83 ns), and 1.0 ns in a condition word's clock
gate and its own two-level tree. Both targets are still missed.

In the flow's constraints (both test inputs free) the trunk's tree left a
hold miss of -1.79 ns that repair could not remove (RSZ-0064, 452 buffers),
from an apb register to a seq register, both on test_clk in shift. The apb
domain's registers were clocked at 2.26 ns in shift, the seq sinks at 5.2 to
7.3 ns. With two dlygate4sd3_1 cells on the test_clk input of the apb clock
mux, the apb registers move to 5.15 ns in shift, repair meets hold with its
0.1 ns margin (60 buffers), and the sign-off modes read, before routing and
with wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst hold slack (ns), run 7 tree
     - Worst hold slack (ns), trunk and apb delay
   * - shift
     - -0.661 (apb outputs against the mean test_clk arrival)
     - -0.014
   * - func
     - not read
     - 0.080
   * - capture
     - not read
     - 0.024

Balanced tree with gate leaves
------------------------------

Run 10's routed tree put the seq_clk sinks between 5.50 and 7.43 ns and the
adc_clk sinks between 3.75 and 4.99 ns. Its latest seq_clk path shows where
the time goes (ss, extracted):

::

   0.467 ^ clkbuf_0_seq_clk/X          two tree levels on the port net
   0.668 ^ clkbuf_1_0__f_seq_clk/X
   1.241 ^ u_seq_occ/u_mux/u_cell/X
   2.544 ^ clock_trunk_seq_212377/X    last trunk buffer, 8 fF of load
   2.879 ^ clkbuf_0_seq_clock/X        the tree's root, beside it
   5.569 ^ clkbuf_leaf_303_seq_clock/X seven levels below the root
   5.900 ^ g_entry[3].u_gate/u_cell/GCLK
   6.706 ^ clkbuf_2_0__f_..entry_clk/X two more levels behind the gate

Every clkbuf_16 stage costs 0.3 to 0.45 ns at ss, however light its load.
Trials on run 10's placement changed one thing at a time and ran only the
tree step. The figures are scripts/clock_tree.tcl in func at ss, with wires
estimated from placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - seq_clk sinks (ns)
     - adc_clk sinks (ns)
   * - run 10's tree step
     - 5.47 to 7.34 (1.87)
     - 4.00 to 5.18 (1.19)
   * - gated nets left to their gates, sdlclkp_4
     - 5.47 to 7.78 (2.31)
     - 4.00 to 5.03 (1.03)
   * - clusters of 40 sinks within 120 um
     - 5.32 to 7.35 (2.03)
     - 4.03 to 5.35 (1.32)
   * - clusters of 64 sinks within 180 um
     - 5.56 to 7.68 (2.12)
     - 4.03 to 5.29 (1.26)
   * - one clkbuf_16 on each clock port net
     - 5.25 to 7.13 (1.87)
     - 3.77 to 4.96 (1.19)
   * - and latency balancing on
     - 5.22 to 6.72 (1.50)
     - 3.94 to 4.21 (0.26)
   * - and no trunk buffer at the root
     - 5.04 to 6.53 (1.50)
     - 3.76 to 4.03 (0.26)
   * - and one clkbuf_16 behind each clock gate
     - 5.04 to 6.48 (1.44)
     - 3.64 to 4.03 (0.39)
   * - and SRAM leaves joined after the tree, on the capture flops' net
     - 5.03 to 6.81 (1.79)
     - 3.64 to 4.03 (0.39)
   * - the same, one level above that net
     - 5.03 to 6.56 (1.54)
     - 3.64 to 4.03 (0.39)
   * - the same, two levels above
     - 5.59 to 7.15 (1.57)
     - 3.75 to 4.13 (0.38)
   * - no balancing, clock gates moved two levels up after the tree
     - 4.87 to 6.74 (1.87)
     - 3.64 to 3.95 (0.31)
   * - balancing, gate leaves, SRAM leaves one level up, gate delay cells
     - 5.67 to 6.56 (0.90)
     - 3.75 to 4.13 (0.38)

Latency balancing had been turned off in run 5 because it padded the
free-running port nets with 339 delay buffers. With those nets ending at
their port buffers and kept from the tree step, it inserted none. It then
hung the SRAM leaves, which it gathers into a tree of their own, on a
branch near the root with wires of 2 mm: one clkbuf_16 there drove 0.93 pF
for 1.2 ns, and the condition words on the same branch came 1.3 ns late.
Held out of the tree and joined afterwards one level above their capture
flops' clock net, the SRAM clock pins land at 6.18 to 6.41 ns. Balancing
also hangs every clock gate too high: the gated registers led the ungated
ones by 0.5 to 1.0 ns. A clock delay cell (clkdlybuf4s15, s25 or s50 by the
lead) now goes in front of each gate whose registers lead the median of the
domain's ungated registers by more than 0.2 ns, which 224 of the 232 gates
did.

Bigger clusters and gates without a tree made things worse, and so did
moving the gates up by hand, which loaded the upper nets. The last row is
what flow/scripts/clock_leaves.tcl, clock_trunk.tcl and post_cts.tcl now
build. The seq_clk skew of 0.90 ns comes from the ungated registers
themselves (prefetch and loader 5.67 to 6.56 ns, control 6.03 to 6.32 ns)
and still misses 0.6 ns. The insertion delay misses 3.5 ns by about 3 ns:
the OCC and trunk take 2.3 ns before the root, and the tree below it has
five to seven clkbuf_16 levels.

The flow's own tree step with these scripts (043a012), on run 11's placement,
gave the same figures before its repair (func at ss, wires
estimated from placement): seq_clk 5.68 to 6.57 ns (0.90), adc_clk 3.75 to
4.13 ns (0.38), apb_clk 1.14 ns; in shift the apb registers move to 5.93 ns
with three delay cells, against seq 5.73 to 6.62 and adc 3.80 to 4.18 ns.
Its repair then found 304 hold endpoints and inserted 383 hold buffers, where
run 11's own tree step found 3,676 and inserted 576, and ended at +0.01 ns
setup and +0.10 ns hold (run 11: -0.01 and +0.10).

Global routing and its repair on that tree (6 threads) left 39 overflows
(run 11: 28) and met setup, where run 11 ended at -0.068 ns on vload_ready:

::

   0* | ... |   -0.524 |      -52.7 |      -11.1 |     53 | u_sequencer/u_ctrl/target_rank\[7\]$_SDFFE_PP0P_/D
   final | 32 | 19 | 26 | 1 | 5 | -0.0% |    0.000 |      -42.3 |        0.0 |      0 | ...config_rdata\[21\]$_DFF_P_/D
   [INFO RSZ-0046] Found 90 endpoints with hold violations.
   final |       6 |       0 |            0 |    +0.0% |   0.020 |   0.000 | ...word_bits[4]$_DFF_PN0_/SCD

Hold ends at +0.020 ns there, short of the flow's 0.1 ns margin but not
negative (run 11: +0.101 ns).

Run 12
------

Run 12 (955e599) is the first release run with this tree. At sign-off the
port-register skew on seq_clk came down from 0.985 to 0.577 ns at ss (64 of
447 port registers over 0.5 ns, met at tt), and test_clk in shift from
2.428 to 1.990 ns. The clock slew check failed far more widely than in
run 11:

::

   fail slew/func/tt_025C_1v80: 477.94 ps (at most 150),
     u_sequencer/u_ctrl/g_entry[10].control_word[7]$_DFFE_PN0P_/CLK; 5734 of 12759 pins over
   fail fanout/func/ss_100C_1v60: 112 pins over; worst
     u_sequencer/u_cond_tree/g_condition[0].g_word[0].u_gate/clock_gate_leaf_2412265/X 32 (at most 24)

Of the 5,734 pins, 5,160 are configuration registers of the condition tree,
496 the branch table and 78 the adc register file, all behind clock gates.
The tree gives each gate one clkbuf_16 leaf, and that net is kept from the
tree builder, so a leaf drives up to 32 registers over the whole spread of
its group. In run 11 the tree builder buffered those nets, and only 22 pins
missed. The slew was not measured in the trials above, which judged
insertion and skew alone. The gated nets need the tree builder's buffering
below the leaf, or leaves in clusters of fewer registers, while the delay
cells in front of the gates keep their registers level with the domain.

A trial on run 12's placement (955e599 with one change to
flow/scripts/clock_leaves.tcl, tree step only) named each gate leaf's
output net to the tree builder instead of holding it back. At the tree step
(ss, func, wires estimated from placement) the worst register clock slew was
0.599 ns with 4,868 register clock pins over 0.25 ns, against 0.592 ns and
4,794 on run 12's own tree step, so the builder left those nets as they
were; it does not buffer a net that a clock buffer already drives. The
change was not kept.

Gated nets back to the tree builder
-----------------------------------

The clkbuf_16 behind each clock gate was then taken out, so that the tree
builder clusters the gated registers under leaves of its own as it did in
run 11, and the delay cells in front of the gates now take the median
arrival of each gate's registers, found by walking down through the tree's
buffers. A trial on the placement of a4205a4 ran the tree step alone (4
threads) and was measured with wires estimated from placement, at ss:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Worst register clock slew at ss
     - Register clock pins over 0.25 ns at ss
     - seq_clk sinks (ns)
     - adc_clk sinks (ns)
     - Hold buffers
   * - run 12 (gate leaves)
     - 0.592 ns
     - 4,794
     - 5.68 to 6.57 (0.90)
     - 3.75 to 4.13 (0.38)
     - 383
   * - gated nets to the tree builder
     - 0.207 ns
     - 0
     - 5.56 to 6.53 (0.97)
     - 3.77 to 4.03 (0.26)
     - 722

The worst clock pin slew falls to about a third, and insertion and skew stay
where they were. The 208 delay cells in front of the gates keep the gated
registers level with the rest: the earliest and latest seq_clk sinks are
both ungated stream-buffer registers. The repair after the tree found 661
hold endpoints (run 12's tree step: 304) and added 722 hold buffers. Its
setup ended at +0.03 ns and hold at +0.10 ns. The slew at the typical
corner, which the sign-off check judges, was not read in this trial.

Port registers in shift and func
--------------------------------

Run 12 put 155 of 726 test_clk port registers more than 1.2 ns from the
mean test_clk arrival in shift (1.990 ns the worst, an adc register): the
adc tree is about 2 ns shorter than the seq tree, and test_clk reaches both.
Two dlygate4sd3_1 cells on the test_clk input of the adc OCC's multiplexer
(CLOCK_ADC_SHIFT_DELAYS) move the adc registers next to the seq registers
in shift and leave func and capture alone. After the tree, each port
register that leads its domain's mean arrival by more than 0.3 ns at ss
also gets a clock delay cell (30 cells, all seq).

A trial on run 14's placement (a707b40 with these changes, tree step only,
4 threads) was measured at ss with one corner loaded, wires estimated by
the platform's settings and the arrival taken midway between early and
late, as the port budgets take it:

.. list-table::
   :header-rows: 1

   * - Tree step
     - seq_clk port registers from the mean, func (ns)
     - test_clk port registers from the mean, shift (ns)
     - test_clk port registers over 1.2 ns
   * - a707b40
     - -0.317 to +0.487
     - -1.582 to +0.863
     - 155 of 715
   * - adc shift delays and port register delays
     - -0.300 to +0.486
     - -0.349 to +0.436
     - 0 of 715

In shift the adc sinks move from 3.8 to 4.1 ns to 6.0 to 6.3 ns, which is
over the 3.5 ns insertion limit as before, and the seq sinks stay at 5.6 to
6.6 ns. The port register delay cells changed the func figures little at
this stage, where the spread is within 0.5 ns already; run 12 measured
0.577 ns on its routed tree. The repair after the tree ended at +0.03 ns
setup and +0.10 ns hold with 589 hold buffers (a707b40's tree step: 722).

These two changes were taken out of the flow again, together with the
output buffer change of runs/routing.rst, so that the flow's inputs equal
run 14's (a707b40). The next release run then repeats run 14 at the same
thread count, and its verdict shows the pending list and the recorded
figures as they were written from run 14. The changes stand in commits
ce8cd61 and 6355f75, to be applied again after that run.

Scripted distribution
---------------------

The tree step's own builder left run 17's seq_clk sinks between 5.56 and
6.59 ns at ss (skew 1.04 ns), seven to nine clkbuf_16 levels below a trunk
that ended 2.5 ns after the port. The flow now builds the whole
distribution itself (plan, Clock tree): leaves, register clock gate copies
and SRAM leaves from the placed sinks, regions and zones above them, and a
rectilinear Steiner tree of clkinv_16 repeaters from the OCC, followed by a
balance with delay cells at the region drivers. The OCC multiplexer became
two NAND stages, the loader registers a placed grid at the north end of the
vout band, and the seq_clk pin sits where the farthest sink is nearest.

The trials ran the tree step alone (flow/scripts/cts.tcl with the balance
and repair switched off unless stated) on the placement of these changes,
4 threads, and read the arrivals at ss with wires estimated from placement,
derated, in func mode. Each row keeps the changes of the rows above it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest seq_clk sink (ns)
     - Latest adc_clk sink (ns)
     - Cause of the latest path
   * - one Steiner tree to every region and zone, side branches tapped by
       reach
     - 5.05
     - not read
     - a near condition word behind 11 stages, the trunk re-driven for
       every side branch
   * - far and near regions in trees of their own, zones only near
     - 4.56
     - 4.19
     - a read channel leaf in the near tree; inverter pairs where a branch
       point added a repeater next to a branch's last one
   * - far regions within 2.2 mm of the farthest, repeaters moved off the
       macros
     - 4.60
     - 4.19
     - north-west SRAM clk0 (401, 3,082), three repeaters pushed into one
       read channel
   * - stage load 0.32 pF with 0.12 pF kept for taps
     - 4.46
     - 4.04
     - a loader slot, SRAM clk0 and clk1 at 4.06
   * - and the balance and repair (trial 7)
     - 4.36
     - 3.88
     - SRAM clk0 of g_bank[0].g_field[3], padded by a clkdlybuf4s50 that
       came out later than its lead
   * - the decision and collision RTL (8855eac) and the loader grid at y
       1,700 to 1,950 um, on a new placement (trial 8)
     - 4.53
     - 3.86
     - a stream buffer register in the west band
   * - the OCC control registers on a clkbuf_4 of their own and the apb
       clock mux beside its pin (trial 9)
     - 4.48
     - 3.82
     - the same stream buffer register

The first balance chose delay cells by their delay into a light load and
overshot: the seq latest rose from 4.45 to 4.74 ns over three passes. The
cells are now chosen by their delay into a clkinv_16 and never exceed the
lead. The first repair after the tree also found 503 hold endpoints and
-15.9 ns of hold on the NAND legs of the multiplexers, where the timer
infers clock gating checks against the free select, and 618 setup endpoints
on scan_en, whose nets the gate copies had loaded (24.4 ns to an SCE pin).
The constraints now cut the gating checks at the select pins, and the
repair after the tree runs repair_design before repair_timing.

scripts/clock_tree.tcl on trial 9's tree (ss, wires estimated from
placement):

::

   domain  clock      sinks  min (ns)  max (ns) skew (ns)  insertion skew
   seq     seq_clk    10151     4.052     4.482     0.430  over      pass
   adc     adc_clk     2566     3.391     3.819     0.428  over      pass
   apb     apb_clk       96     1.032     1.090     0.058  pass      pass
   seq root     1.003 ns at u_seq_occ/u_mux/u_out/Y
   seq latest   4.482 ns at u_sequencer/u_prefetch/g_stream[1].u_buffer/head_data[111]$_DFFE_PP_/CLK

.. list-table::
   :header-rows: 1

   * - Mode
     - seq (ns)
     - adc (ns)
     - apb (ns)
   * - func, run 17 routed
     - 5.56 to 6.59 (1.04)
     - 3.57 to 3.76 (0.19)
     - 1.10 to 1.11
   * - func, trial 9
     - 4.05 to 4.48 (0.43)
     - 3.39 to 3.82 (0.43)
     - 1.03 to 1.09
   * - shift, run 17 routed
     - 5.57 to 6.61
     - 3.73 to 3.93
     - 5.80 to 5.81
   * - shift, trial 9
     - 4.13 to 4.56 (0.43)
     - 3.89 to 4.32 (0.43)
     - 3.70 to 3.76
   * - capture, trial 9
     - as func
     - as func
     - 3.70 to 3.76 (test_clk)

Skew now meets 0.6 ns in every domain and mode, and the tree-step target
of 0.45 ns, and insertion comes down by about 2.1 ns, but it still misses
3.5 ns by about 1 ns, and the tree-step target of 3.2 ns by 1.3 ns. It is
the flow's tree from this commit on, as the best built so far, but it is
not judged ready for a release run.
In trial 9 the worst register clock pin slew at tt is 0.136 ns (none of
12,823 over 150 ps; in trial 8 the ten OCC control registers on the port
net reached 0.171 ns, which the leaf of their own removed). No seq or adc
port register leads its domain's mean arrival (4.31 and 3.62 ns in func)
by more than 0.3 ns, and with 0.43 ns of spread every port register lies
within 0.5 ns of the mean. In shift the domains' mean test_clk arrivals are
4.35 ns (seq), 4.10 ns (adc, one delay cell on its leg) and 3.72 ns (apb,
three cells), within 0.63 ns of each other. The repair after the tree
inserted 250 hold buffers (run 14's tree step: 589) and ended at +0.06 ns
setup and +0.10 ns hold. Trial 7, on the RTL before the decision and
collision changes and with the loader grid at y 2,150 to 2,450 um, had
ended at -1.60 ns setup on the loader's occupancy paths.

A further trial (12) added a trim to the balance: after the passes, a padded
region later than the latest unpadded region of its domain had its delay
cells swapped one step down the list. It found the latest unpadded seq
region at 4.24 ns, made 80 cells smaller or removed them, and left the seq
latest at 4.48 ns (the padded regions' steps were too coarse for their
0.25 ns excess) while the adc skew rose from 0.43 to 0.52 ns, so it was not
kept.

The floorplan check now holds seq_clk and adc_clk within 200 um of the
point nearest their domain's farthest sink. On a copy of the placement with
seq_clk moved to x = 1,500 um it fails (seq_clk 532 um from that point, and
the south groups split; exit 1).

scripts/occ_sim.py on trial 8's netlist after the tree (NAND multiplexer,
zero wire delay) gives exactly two pulses, 12.000 and 10.000 ns apart, at
the multiplexers and 46 flops in each of 6 captures, and fails on its case
with the second pulse register tied to the first (exit 1).

Global route of trial 9's tree (the flow's route stage, 8 threads, 60
minutes, of which repair_design took 2,449 s) left 37 gcells of overflow
after the first route (run 17: 43), 7,059,514 um of wire (run 17:
6,847,242 um), and met setup (+0.003 ns, 55 endpoints repaired) and hold
(+0.103 ns, 10 hold buffers) after its repair (run 17: -0.377 ns and
+0.101 ns with 159 buffers). Antenna repair then inserted 3,758 diodes in
five rounds. With the global router's parasitics the clock tree reads:

.. list-table::
   :header-rows: 1

   * - Mode
     - seq (ns)
     - adc (ns)
     - apb (ns)
   * - func, trial 9 at global route
     - 4.06 to 4.73 (0.67)
     - 3.40 to 3.85 (0.45)
     - 1.06 to 1.13
   * - shift, trial 9 at global route
     - 4.16 to 4.83 (0.67)
     - 3.94 to 4.39 (0.45)
     - 3.75 to 3.82

The routed far branches are longer than the placement estimate: the latest
seq sink, a capture register of the northern read channel, moves from
about 4.45 to 4.73 ns, and seq skew rises from 0.43 to 0.67 ns, over 0.6 ns.
A tree must leave that margin at the tree step, as the 0.45 ns target
assumes, and the far branches are where it is spent.

The detailed route of the same database (the flow's route stage, 8 threads,
55 minutes) ended with 0 violations, 5,727,411 um of wire and 179 nets over
an antenna rule for the ECO stage to repair. Extracted with the kit's
maximum rules (flow/scripts/eco_extract.tcl) and read at ss:

.. list-table::
   :header-rows: 1

   * - Mode
     - seq (ns)
     - adc (ns)
     - apb (ns)
   * - func, run 17 routed
     - 5.56 to 6.59 (1.04)
     - 3.57 to 3.76 (0.19)
     - 1.10 to 1.11
   * - func, trial 9 routed
     - 4.03 to 4.81 (0.78)
     - 3.31 to 3.76 (0.45)
     - 1.01 to 1.07
   * - shift, trial 9 routed
     - 4.03 to 4.81 (0.78)
     - 3.73 to 4.18 (0.45)
     - 3.56 to 3.62

Routed, the seq insertion is 1.8 ns below run 17's and its skew 0.26 ns
lower, but both still miss, by 1.3 and 0.18 ns.

The far path of trial 7 shows why the stage budget is not met: from the root at
(896, 16) to the SRAM leaf at (1,232, 2,228) it takes the root, five
repeaters, a polarity inverter and the region driver, where the budget
counts four stages, and the OCC takes 1.03 ns to the multiplexer output.
The Steiner tree merges the far regions into a staircase of branch points
along the trunk, and each branch point whose branches together pass the
stage load adds a repeater. The next design replaces the far tree by spines
in the column gap and the west channel that carry only taps, with the read
channels and the north and south channels as ribs, so that no far sink is
more than four stages below the root.

Lines and a divided near tree
-----------------------------

The second design of the distribution was built on trial 9's placement
(same RTL, OCC and pins) and judged at the tree step before any balance, so
that each change shows in the raw arrivals. The probe reads the latest
register or SRAM clock pin of each sink group in func at ss with the
constraints' derate and wires estimated from placement.

.. list-table:: Latest arrival by group before balance, func, ss (ns)
   :header-rows: 1

   * - Trial
     - Change
     - South region
     - West band
     - Loader
     - North read channel
     - SRAM pins
     - adc
   * - base
     - design 1 (trial 9's tree)
     - 4.07
     - 4.34
     - 4.71
     - 4.30
     - 4.26
     - 4.04
   * - d2a
     - far terminals on spines and ribs, near terminals by division in four
     - 3.35
     - 4.30
     - 4.39
     - 4.15
     - 3.74
     - 2.66
   * - d2b
     - every spine and rib a line of its own from a driver beside the root
     - 3.46
     - 3.62
     - 3.71
     - 3.52
     - 3.25
     - 2.66
   * - d2d
     - read channel leaves straight on their rib, spines with more than 8
       terminals split in two
     - 3.58
     - 3.56
     - 3.76
     - 3.44
     - 3.41
     - 2.66
   * - d2e
     - clkinv_8 leaves and region drivers chosen by polarity, far region
       drivers at their centres
     - 3.52
     - 3.41
     - 3.95
     - 3.44
     - 3.66
     - 2.77
   * - d2f
     - far region drivers back on their line, regions of at most 10
     - 3.48
     - 3.32
     - 3.36
     - 3.44
     - 3.62
     - 2.75

In design 1 the latest SRAM pin was 11 stages below the root: the far tree
sent one branch up the column gap with a repeater every 300 to 700 um,
because at each branch point the side branches towards other far regions
(three to five of them, 38 fF each plus wire) filled the stage. The near tree
took seven stages from the root to a zone driver 1 mm away. In d2a the near
tree by division reached the same zones in three, and the adc domain came
down by 1.4 ns, but the spines still carried the ribs' drivers and their
taps. With a line of its own for each spine and rib (d2b) a stage covers
1.25 mm of bare wire, 0.37 to 0.42 ns, and every far group came within
0.5 ns of the others. The rest moved single groups by 0.1 to 0.4 ns: the
inverting leaves save about 0.15 ns on every plain leaf but put 20 fF on the
region drivers, so regions hold at most 10 leaves. A far region's driver on
its line keeps the stub off the line's load (d2e to d2f: loader 3.95 to
3.36 ns).

With the balance and the repair after the tree (d2f, 4 threads):

::

   balance pass 0, latest sink by domain at ss: seq 3.586068 adc 2.754466 apb 1.229375
   [INFO FLW-0987] clock delay cells: 423
   [INFO RSZ-0032] Inserted 168 hold buffers.
   worst slack max 0.03
   worst slack min 0.10

.. list-table:: scripts/clock_tree.tcl at ss, placement estimates (ns, skew in brackets)
   :header-rows: 1

   * - Mode
     - seq
     - adc
     - apb
   * - func, trial 9 (design 1)
     - 4.05 to 4.48 (0.43)
     - 3.39 to 3.82 (0.43)
     - 1.03 to 1.09
   * - func, d2f
     - 3.22 to 3.65 (0.43)
     - 2.36 to 2.72 (0.36)
     - 1.16 to 1.22
   * - shift, trial 9
     - 4.13 to 4.56
     - 3.89 to 4.32
     - 3.70 to 3.76
   * - shift, d2f
     - 3.31 to 3.74 (0.43)
     - 2.99 to 3.35 (0.36)
     - 2.85 to 2.91

The worst register clock pin slew at tt is 0.142 ns (none of 12,823 over
150 ps), and no pin is over the 0.5 ns limit at ss on estimated wires. The
second design takes 0.83 ns off the seq insertion at the same skew and
0.97 ns off the shift insertion, but still misses 3.5 ns by 0.15 ns in func
and 0.24 ns in shift at the tree step, before the margin that routing takes
(0.33 ns in design 1). The multiplexer output is at 1.10 ns now that it
drives two roots. The next changes are the OCC gate merged into the
functional leg and test_clk beside seq_clk (below).

Merged OCC gate and test_clk beside seq_clk
-------------------------------------------

The OCC's dlclkp_4 gate took 0.35 to 0.47 ns ahead of the multiplexer. It is
now a dlxtn_1 latch whose output is the third input of a nand3b_4 on the
multiplexer's functional leg (rtl/cbu_gated_clock_mux.sv), so the clock
passes two NAND stages from the port. From the Liberty tables (rising
edge, the port's buf_2 driver included) the port to the multiplexer output
takes 0.69 ns against 0.88 ns before; OpenSTA on the synthesized netlist
gives 0.57 against 0.77 ns without the driver's fixed part. The bench (18 of
18), the design checks (14 of 14), the mutants check (29 of 30, 17 of 20
control) and the OCC simulation on the synthesized netlist (two pulses,
12.000 and 10.000 ns apart, in each of 6 captures) passed on the new RTL.
test_clk moved beside seq_clk, because the seq tree is the latest in shift,
and its port net drives the seq and apb test legs directly, with one
clkbuf_16 for the long way to the adc multiplexer.

The timer carries the latch's output through the functional leg and the
whole tree as data, so pin arrivals on the tree read the latch's launch (the
multiplexer output at 8.00 ns, the seq sinks at 10.0 to 10.4 ns). The
timing checks are not affected: the clock gating check at the leg is met
(setup +4.55 ns, hold +0.59 ns at ss), and the clock latencies that
sign-off's port budgets take come from clock paths only. The project's own
scripts (the balance, the port register delays and scripts/clock_tree.tcl)
now cut that arc while they read arrivals. The first tree of this design
was balanced with the contaminated arrivals; the figures below are from a
rebuild with the arc cut.

The latch's GATE_N then read 0.166 ns of slew at tt on the port net (one
register clock pin over 150 ps), so the latch moved onto the control
registers' clkbuf_4 leaf, whose registers also make its enable, and the leg
and the leaf are placed at the pin. The port net then reads 0.133 ns.

The design was placed from synthesis (4 threads) and the tree built on that
placement with the balance and the repair after the tree (trial d23c):

::

   [INFO FLW-0984] seq tree: 4279 ungated sinks, 208 gates and 1851 copies, 364 leaves, 192 regions, 86 far and 179 near terminals, 120 line and branch drivers
   [INFO FLW-0986] adc test_clk leg: lead 0.222 ns on the seq tree in shift, 0 delay cells
   [INFO FLW-0987] clock delay cells: 188
   [INFO RSZ-0032] Inserted 144 hold buffers.
   worst slack max 0.04
   worst slack min 0.10

.. list-table:: scripts/clock_tree.tcl at ss, placement estimates (ns, skew in brackets)
   :header-rows: 1

   * - Mode
     - seq
     - adc
     - apb
   * - func, trial 9 (design 1)
     - 4.05 to 4.48 (0.43)
     - 3.39 to 3.82 (0.43)
     - 1.03 to 1.09
   * - func, d2f (design 2)
     - 3.22 to 3.65 (0.43)
     - 2.36 to 2.72 (0.36)
     - 1.16 to 1.22
   * - func, d23c (design 2, merged gate)
     - 2.84 to 3.26 (0.42)
     - 2.01 to 2.35 (0.34)
     - 1.15 to 1.25
   * - shift, trial 9
     - 4.13 to 4.56
     - 3.89 to 4.32
     - 3.70 to 3.76
   * - shift, d2f
     - 3.31 to 3.74 (0.43)
     - 2.99 to 3.35 (0.36)
     - 2.85 to 2.91
   * - shift, d23c
     - 3.02 to 3.44 (0.42)
     - 2.74 to 3.08 (0.34)
     - 2.58 to 2.68 (0.10)

Every mode meets 3.5 ns and 0.6 ns at the tree step, with the worst register
clock pin slew at tt 0.141 ns, but shift misses the tree-step aim of 3.2 ns
by 0.24 ns, and routing took 0.33 ns in design 1. The multiplexer output
(nand2_8) now drives three roots and takes 0.40 ns with 0.38 ns of slew, the
largest single stage left. Routing and extraction of this tree have not
been run yet.

The review of this design (doc/design_review.rst, K6 to K15) found the test
leg shared by the seq and apb multiplexers 0.16 to 0.28 ns late. With the
port net on the seq test leg alone and one clkbuf_16 for the apb and adc
legs (trial d23d, same placement), shift reads seq 2.91 to 3.33 ns, adc
2.67 to 3.01 ns and apb 2.46 to 2.56 ns, and func is unchanged (seq 2.84 to
3.26 ns). The worst register clock pin slew at tt stays at 0.141 ns.

Two more trials on the same placement, before the balance, were not kept.
One far root for all eleven lines (in place of two roots of at most six)
lightened the multiplexer output from 0.84 to 0.75 ns, but the root then
drove 11 inputs at 0.48 ns with 0.44 ns of slew, close to the 0.5 ns limit,
and the latest sink moved only from 3.26 to 3.24 ns (trial d23f). Hanging
the near gate copies on the near tree without a region driver (review K7,
trial d23g) gave the near tree 2,107 terminals and a fourth branch level, so
the south region's latest register rose from 3.26 to 3.70 ns.

Run 19, the release run of 7a2e466, built the same tree as trial d23c on
its own placement (8 threads; the same cell counts and tree-step figures).
At its global route (82 gcells of overflow after the first route, setup
-0.087 ns after repair on 60 endpoints, hold +0.105 ns with 30 buffers),
scripts/clock_tree.tcl with the router's parasitics reads:

.. list-table:: Run 19 at global route, ss (ns, skew in brackets)
   :header-rows: 1

   * - Mode
     - seq
     - adc
     - apb
   * - func and capture
     - 2.79 to 3.39 (0.60)
     - 2.07 to 2.43 (0.36)
     - 1.17 to 1.28
   * - shift
     - 2.98 to 3.58 (0.60)
     - 2.77 to 3.13 (0.36)
     - 2.67 to 2.78

The earliest seq sink is now a capture register on a read channel rib
(2.79 ns) and the latest a pin match register of the near tree (3.39 ns):
the lines came out a little faster and the near tree slower than their
placement estimates, so the balance made on those estimates leaves 0.60 ns
of skew, at the limit, and shift over 3.5 ns by 0.08 ns. Run 19 has the
test leg that the review's K8 removed (0.11 ns in shift at the tree step).
Balancing again on the router's parasitics, as the review proposed, is the
next step.

Run 19's detailed route (35 minutes at 14 threads) ended with 0 violations,
5,753,907 um of wire and 180 nets over an antenna rule for the ECO stage.
Extracted with the kit's maximum rules by the ECO stage (5_4_eco_slow.spef)
and read at ss on the routed database:

.. list-table:: Run 19 routed and extracted, ss (ns, skew in brackets)
   :header-rows: 1

   * - Mode
     - seq
     - adc
     - apb
   * - func and capture, run 17 (routed)
     - 5.56 to 6.59 (1.04)
     - 3.57 to 3.76 (0.19)
     - 1.10 to 1.11
   * - func, trial 9 (design 1, routed)
     - 4.03 to 4.81 (0.78)
     - 3.31 to 3.76 (0.45)
     - 1.01 to 1.07
   * - func and capture, run 19 (design 2, merged gate)
     - 2.80 to 3.46 (0.67)
     - 2.02 to 2.37 (0.35)
     - 1.12 to 1.22
   * - shift, run 19
     - 2.99 to 3.66 (0.67)
     - 2.72 to 3.07 (0.35)
     - 2.55 to 2.65

Routed and extracted, the second design meets the 3.5 ns insertion limit in
func and capture (3.46 ns, 1.35 ns below design 1) but misses it in shift by
0.16 ns, and seq skew misses 0.6 ns by 0.07 ns. The earliest and latest seq
sinks are both stream buffer registers of the west band (slot[761] at
2.80 ns, slot[299] at 3.46 ns in func), so the spread comes from the
balance made on placement estimates. The ECO stage's first session read
setup -0.076 ns and hold +0.408 ns at ss in func before its repair, with
2,924 slew pins. Run 19's test leg is the one that the review's K8 removed
(about 0.11 ns in shift). A balance on the router's parasitics and a faster
near tree are the next steps.

A balance on the router's parasitics was tried on run 19's global route, in
a session of its own with the balance script reading global-route
parasitics. It put 113 delay cells ahead of the early terminals (latest seq
sink 3.57 ns with the flow's fitted slow RC), and the incremental route of
the changed nets then stopped:

::

   [ERROR GRT-0183] Net u_sequencer/u_cond_tree/_04137_: heap underflow during 3D maze routing.

so its result was not measured. The net is a signal net of the condition
tree, not one that the balance touched; the cause has not been found.

Estimates against the extraction
--------------------------------

Run 19's seq sinks in func at ss were read three ways on the same tree: on
the tree step's database with placement estimates (the flow's fitted slow
RC), on its global route with the router's estimates, and routed with the
ECO stage's extraction (maximum rules). Per sink, the extraction differs
from the estimates by:

.. list-table:: Run 19, seq sinks in func at ss, extracted less estimated (ns)
   :header-rows: 1

   * - Estimate
     - Range read
     - Mean
     - Standard deviation
     - Least to most
   * - placement (tree step)
     - 2.885 to 3.301
     - +0.071
     - 0.079
     - -0.184 to +0.234
   * - global route
     - 3.017 to 3.575
     - -0.123
     - 0.040
     - -0.332 to -0.038
   * - extracted
     - 2.797 to 3.462
     -
     -
     -

Scaling the clock wire's resistance in the placement estimate from 0.16 to
0.36 ohm/um moved the mean by 0.02 ns and left the deviation at 0.08 ns, so
the spread is not a matter of one wire constant. Stage by stage, the near
tree's branch inverters take 0.41 ns with 0.335 ns of output slew on
placement estimates and 0.46 ns with 0.42 ns routed, while the lines change
less, which is why a balance made on placement estimates spreads again
after routing. The router's estimates follow the extraction twice as
closely, which is what a second balance after global route would use.

Balance on the global route
---------------------------

Four trials balanced the tree again at the start of the route stage, on
run 19's tree-step database, with the block routed once, the balance run on
the router's parasitics and the flow's own global route after it (routing
repair left out, 4 threads). Figures are the router's estimates after that
second route, func at ss, against 3.017 to 3.575 ns (0.558 ns) for run 19's
own global route.

.. list-table:: Balance on the global route, seq in func at ss (ns)
   :header-rows: 1

   * - Trial
     - Change
     - seq
     - Skew
   * - run 19
     - none (tree-step balance only)
     - 3.017 to 3.575
     - 0.558
   * - g1
     - tree-step delay cells taken out, balance again
     - 3.022 to 3.663
     - 0.640
   * - g2
     - tree-step cells kept, cells added, or exchanged for smaller ones
     - 3.011 to 3.553
     - 0.542
   * - g3
     - as g2, cells added up to 80 ps past the target
     - 3.131 to 3.537
     - 0.406
   * - g4
     - as g3, with 50 ps, and region drivers made one size smaller where
       they lag by 0.1 ns or more
     - 3.171 to 3.629
     - 0.458

In g1 the resizer's remove_buffers, given the 186 delay cells, took out
every buffer of the block (13,288) at the first attempt, so the cells were
then taken out by moving their loads in the database. The balance's target
after the first route was 3.48 ns, but the own arrivals fell to 3.39 ns once
its delay cells were in, because a delay cell's input loads its line or
branch less than the terminal driver that it replaces there, and the
balance does not take cells back. g2 keeps the tree step's cells, so the
lines keep their loads, and exchanges cells for smaller ones where a
terminal is late. It gained 0.016 ns. Its own-arrival table after the
second route shows why: 241 of the 265 seq terminals lie 0.1 to 0.4 ns
behind the target, 182 of them by 0.15 to 0.33 ns, more than the tolerance
and less than the smallest delay cell (clkbuf_16, about 0.33 ns into a
clkinv_16), and a region's own sinks
spread by up to 0.22 ns (clock_region_seq_57, 3.01 to 3.23 ns), which a
balance on each region's latest sink leaves as it is.

g3 lets a cell carry a terminal up to 80 ps past the target, so that a
lag between the tolerance and the smallest cell is made up. It added 164
cells and exchanged 4, and took 0.15 ns off the skew and 0.04 ns off the
latest sink; in shift it reads 3.32 to 3.73 ns on the router's estimates,
with run 19's test leg from before the K8 change. g4 gave the finer step of
a smaller region driver (about 0.1 ns at 0.15 pF). A smaller driver raises
the terminal's own arrival, so the target rose with it (3.505 to 3.527 ns)
and the latest sink came out 0.09 ns later than in g3.

g3 is the route stage's second balance (flow/scripts/clock_tree_route_balance.tcl).
On run 19 the router's estimates read the seq sinks 0.12 ns later than the
extraction on average. Applied to g3, that offset gives about 3.0 to 3.4 ns
routed in func, which has not been measured: the balance has not yet been
through a release run. The extra global route and the
balance took 471 s at 4 threads beside other runs.

Near tree settings
------------------

Five settings of the near tree were tried at the tree step on the same
placement as d23d, to shorten the gated registers' path (review case K7).
None lowered the latest seq sink:

.. list-table:: Near tree settings at the tree step, func at ss (ns)
   :header-rows: 1

   * - Trial
     - Setting
     - seq
     - Latest gated, own
   * - e0
     - as committed
     - 2.885 to 3.301
     - 3.243
   * - e1
     - CLOCK_GATED_REGION_SIZE 8
     - 3.000 to 3.471
     - 3.151
   * - e2
     - CLOCK_REGION_SPAN 200
     - 2.939 to 3.363
     - 3.254
   * - e3
     - CLOCK_FAR_MARGIN 500, CLOCK_ROOT_LINES 8
     - 3.081 to 3.492
     - 3.137
   * - e5
     - CLOCK_GATED_REGION_SIZE 8, CLOCK_REGION_SIZE 16
     - 2.952 to 3.387
     - 3.177
   * - e6
     - CLOCK_GATED_REGION_SIZE 12
     - 2.803 to 3.311
     - 3.204

Smaller gated regions make the gated path up to 0.09 ns shorter but give
the near tree more terminals, and its ungated registers then reach 3.34 to
3.42 ns.
The latest gated register of e0 lies 700 um from the multiplexer and still
takes three branch levels, a region driver (0.43 ns) and its gate (0.47
ns). The division in four sets the depth by the number of terminals (179
near terminals, three levels) rather than by distance.

Delay cells set again on the routed tree (run 25)
-------------------------------------------------

Run 25's tree step (the flow of 355186a from a clean checkout) logged::

   balance pass 0, latest sink by domain at ss: seq 3.593945 adc 2.335424 apb 1.274266
   balance pass 1, latest sink by domain at ss: seq 3.614012 adc 2.335424 apb 1.274266
   [INFO FLW-0987] clock delay cells: 508

With placement estimates, seq read 3.274 to 3.682 ns in func. Every one of
the 266 seq terminals had delay cells, and the latest sink, a condition
register, sat behind a clkdlybuf4s50_2 of 1.18 ns. Each terminal's own
arrival (its latest sink less the delay from its first cell's input to its
driver's input) was at most 3.198 ns, at least 0.4 ns ahead of the target
of 3.594 ns that the cells were chosen for. The cells load the tree above
them with 0.002 to 0.007 pF where the clkinv_16 terminal drivers loaded it
with 0.038 pF, so once they were in, the tree above them got faster, and the
balance never takes cells back.

The port's modelled driver accounts for the other gap of the issue. The
SDC drives every input with a buf_2, and at ss its delay into the seq_clk
pin's net is 0.167 ns, with a 0.217 ns transition at the pin. The
multiplexer output rose at 0.815 ns with the driver and at 0.572 ns without
it. The views' model step reads the SDC without driving cells, which is
why run 24's insertion table gave seq_clk 0.25 ns less than the clock-tree
check. From 4657dda the table is read in a session of its own with the
driving cells, as the check reads the tree. The check's reading, with the
modelled driver's delay inside the insertion, is kept. On run 25's ECO
routing, with the stage's extraction, the new insertion step gave seq_clk
4.461 ns derated in func at ss and adc_clk 2.307 ns, and a reading of the
seq sinks made as the check makes it gave the same 4.461 ns. The check
itself stops on that extraction, which lacks one clock net.

flow/scripts/eco_clock.tcl (4657dda) sets the cells again at the start of
the ECO stage, on the extraction of the routed database. Tried first on
run 25's tree-step database with placement estimates in place of the
extraction (seq, ss, derated). The rows give the sinks' late arrivals read
as the clock-tree check reads them, with the platform's wire values, except
the third, which gives the session's own reading of the terminals' latest
sinks with the ECO stage's wire values (3.720 ns latest before it):

.. list-table:: Delay cells set again, run 25's tree step, placement estimates (ns)
   :header-rows: 1

   * - Trial
     - func
     - shift
   * - as built
     - 3.274 to 3.682
     - 3.362 to 3.771
   * - every late terminal's chain cut to the cell nearest its driver,
       one pass
     - 2.85 to 3.545
     -
   * - target from the latest clkbuf_16, no terminal direct, six passes
     - terminals 3.287 to 3.572
     -
   * - as committed: eight terminals may be direct, six passes
     - 2.984 to 3.418
     - 3.072 to 3.506

In the first trial the predicted delay of a cut chain missed by up to 0.2
ns, since the cell left at the driver then sees a faster edge, and the
moved terminals came out up to 0.5 ns early. The committed session
predicts from the medians of the block's own chains for each kind of
terminal driver and reads the arrivals again after each pass. Without
direct terminals the target is the latest line terminal with a clkbuf_16
(own 3.198 ns plus 0.315 ns). With up to eight the target fell to 3.348
ns, although the session's passes then swing by about 0.03 ns around it.

In run 25's ECO stage, on the maximum-rule extraction of the routed
database, the session logged::

   eco clock pass 0: seq terminals latest 3.904 ns, earliest 3.277 ns, target 3.543 ns
   eco clock pass 0: 159 terminals given new chains
   ...
   eco clock: seq terminals latest 3.563 ns, earliest 3.194 ns, 102 cells added, 378 nets changed

Run 25 did not reach its final stage. The readings taken by hand on its
ECO stage's routing are in runs/routing.rst (Run 25). Most seq sinks came
out between 3.36 and 3.65 ns in func, but a few terminals carry cells that
the session added after misreading its own edits, and their sinks reach
4.46 ns. The session had never given the estimator a source, so the nets
that it changed kept their old extraction. 7c426f6 fixes that, and on run
25's routed database the session then ends with the latest seq terminal at
3.563 ns in func, from 3.904 ns (runs/routing.rst, Run 25).
