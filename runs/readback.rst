Configuration readback and port hold
====================================

Readback path
-------------

Run 11's worst setup path at sign-off ran from the sequencer's copy of the
read address to the condition tree's readback register, in func and
capture at ss:

::

   fail setup/func/ss_100C_1v60: -1.2488 ns (at least 0),
     u_sequencer/read_address[3]$_DFFE_PP_/Q to
     u_sequencer/u_cond_tree/config_rdata[15]$_DFF_P_/D; 162 of 29953 endpoints miss

The select leaves read_address near the centre of the tree region and
reaches configuration registers spread over about 1 mm by 1.5 mm. On the
routed database of the new clock tree (043a012, run 11's placement, no ECO)
the same path reads -0.800 ns, of which about 3.2 ns are eight buffers in
series on one select wire, and the capture register's clock arrives 0.69 ns
before the launch register's.

The register target takes read data two edges after its access strobe. The
address copy loads at the strobe and again at the next edge, and the bridge
keeps reg_addr steady for the whole request, so the copy has one value from
the strobe until the read data is taken. The readback register's value at
the second edge after the strobe is the one used. The constraints therefore
give the path from read_address to config_rdata two cycles (setup 2, hold
1), and an assertion in cbu_sequencer checks at the edge after each strobe
that the reloaded address equals the copy.

The assertion was run once on a bad input: a copy of the project whose
bridge inverts reg_addr[2] in every apb_clk cycle of a read request.
``signoff run signoff/cbu.toml --only design,bench`` on that copy:

::

   fail run/test=workload: %Error: cbu_sequencer.sv:97: Assertion failed in cbu_tb.dut.u_sequencer: 'assert' failed.
   FAIL  bench        0 of 11 items passed, 195 s

On the unchanged design every run passes (17 of 17 items, 217 s).

With the constraint, static timing on the same routed database (extracted,
ss, func) gives:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Worst setup (ns)
     - TNS (ns)
     - Worst path
   * - before
     - -0.800
     - -15.5
     - read_address[6] to config_rdata[3]
   * - readback in two cycles
     - -0.591
     - -10.3
     - u_loader read_pointer to write_enable[0]

The remaining misses before the ECO are the loader's write enable and the
stream buffers' slot registers (-0.27 ns and less), both wire-bound.

Port hold in the test modes
---------------------------

Run 11 missed hold at ff by 20 ps from pcap_data[0] in shift and by 22 ps
from apb_paddr[2] in capture (7 endpoints). The implementation flow runs
without a mode, and there the ports had input and output delays only
against their functional clocks. In shift the port registers take test_clk,
and in capture the APB registers do, so no repair step saw those hold paths.
Without a mode the ports are now timed against test_clk as well. The sign-off
modes read the same constraints as before, and the sdc, constrained and
exceptions checks pass on run 11's layout with the new file.

On the new tree's routed database, timing without a mode reads a worst hold
of -0.015 ns (in func mode +0.020 ns), so the ECO stage's hold repair now
sees these paths. At the tree step of a trial from the new constraints the
hold repair found the same 428 endpoints and inserted the same 503 buffers
as the release run of the old ones, so at placement estimates these paths
already had the 0.1 ns margin. At global route the trial's repair found 42
hold endpoints (run 12: 38) and ended at setup -0.118 ns on the loader's
write enable, as run 12 did with -0.098 ns. The trial ran at 4 threads and
run 12 at 8, so the two differ in their placement too.

The trial went on through detailed routing, and the ECO stage's first
report, on extracted parasitics without a mode, gave setup -0.061 ns (TNS
0.061 ns) and hold +0.029 ns, where run 12 at the same point read
-0.209 ns (TNS 0.519 ns) and -0.018 ns. The trial's ECO was stopped there.
