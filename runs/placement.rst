First placements
================

Three placements were run on the full RTL with the flow of the repository,
8 threads, timing read from the flow's detailed placement report at
ss_100C_1v60 with ideal clocks, 5% OCV and 0.36 ns setup uncertainty on
seq_clk.

Run 1: delay-script synthesis, 16 conditions
--------------------------------------------

The first run used ABC_AREA = 1 with SYNTH_ARGS = -noabc (59,747 cells at
16 conditions). repair_design at placement took 59 minutes:

::

   [INFO RSZ-0034] Found 5712 slew violations.
   [INFO RSZ-0038] Inserted 10225 buffers in 4857 nets.
   Took 3349 seconds: repair_design -verbose -match_cell_footprint
   wns max -10.72
   tns max -20413.59

By clock, setup at detailed placement was as follows.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - seq_clk
     - -6.047
     - -1,272.2
     - 884
   * - adc_clk
     - -1.553
     - -104.7
     - 149
   * - apb_clk
     - +16.064
     - 0
     - 0
   * - test_clk
     - +12.529
     - 0
     - 0

The worst setup path on seq_clk runs from the seq register target's access
strobe through 30 buf_2 stages to the enable pins of the stream buffer
slots, and the worst on adc_clk is the fanout of the sample valid register.
The worst path overall is the recovery check of the seq_clk reset, from the reset
synchronizer's output to the reset pin of a vout_data register, through a
chain of 35 buf_6 and buf_8 stages of about 0.38 ns each (14.75 ns arrival
against 11.64 ns required). Slew repair on a net of several thousand loads
across the die strings buffers one after another along the Steiner tree
instead of building a tree.

Fixes for the next runs: synthesis with the area script (33,847 logic cells
at 24 conditions, trial synthesis record), and a fanout limit of 24 in the
SDC (set_max_fanout), so that repair_design builds the reset and
configuration nets as buffer trees.

Run 2 and run 3: area-script synthesis, 24 conditions
-----------------------------------------------------

Run 2 is the area-script netlist without the fanout limit, run 3 with it
(commit 540d9e0). Both reached global placement at 47% design
utilization and scan chains of 96 to 513 flops. Their repair_design at
placement had not finished when these records were written: after about 70
minutes each stood at 32,000 and 31,000 of 37,523 nets, with 3,866 and
4,407 instances resized, so neither has a placed timing figure yet. Timing
at placement, and whether the fanout limit removed the chain, are not
measured.

What was not run: timing repair (repair_timing) at placement, the clock
tree, routing, and the fast corner.
