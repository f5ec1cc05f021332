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
