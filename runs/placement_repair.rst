Placement repair and the second netlist
=======================================

Runs 2 and 3 of the first placements (placement.rst) were left running and
finished. Their repair took most of the placement time, and run 4 changed
both the repair and the netlist. Timing is read by flow/scripts/checks.tcl
at ss_100C_1v60 with ideal clocks, 5% OCV and 3% setup uncertainty, with
the flow's constraints (no mode, both test inputs free).

Run time of repair_design
-------------------------

Runs 2 and 3 spent 85 and 104 minutes in repair_design:

::

   [INFO RSZ-0038] Inserted 10228 buffers in 4278 nets.
   Took 5132 seconds: repair_design -verbose -match_cell_footprint
   ...
   [INFO RSZ-0038] Inserted 9801 buffers in 4278 nets.
   Took 6223 seconds: repair_design -verbose -match_cell_footprint

Stack samples of a repair in progress showed the resizer timing the whole
design again inside its buffering of single nets. The widest nets of the
placed netlist are scan_en (12,880 loads), the seq_clk domain reset (6,365),
the register address bits (up to 2,004), adc_rst_n (1,292) and the sample
valid register (1,437). flow/scripts/fanout_trees.tcl now builds a tree of
buf_8 cells on every signal net of more than 64 loads before the repair,
splitting the loads by position into groups of at most 20. In run 4 it put
3,154 buffers on 102 nets, and repair_design then took 395 seconds.

Adders
------

In run 3 the worst adc_clk paths were the 32-bit sample counter (-4.19 ns),
the moving-average sums (-2.69 ns) and the differences (-2.64 ns). Each is
a ripple of full-adder cells from the platform's adder map, about 0.94 ns a
bit at the slow corner:

::

   u_adc_front/_8081_/COUT (sky130_fd_sc_hd__fa_1)   0.89    2.34
   u_adc_front/_8080_/COUT (sky130_fd_sc_hd__fa_1)   0.94    3.28
   u_adc_front/_8079_/COUT (sky130_fd_sc_hd__fa_1)   0.94    4.22

A synthesis with an empty ADDER_MAP_FILE maps the adders as carry
lookahead. On the synthesized netlist the sum path of channel 0 fell from
9.33 to 6.54 ns and the difference path from 10.54 to 5.72 ns, for 36,857
cells against 36,561. The sample counter now counts in bytes, each byte
stepping when the bytes below it are all ones.

Sequencer paths
---------------

The worst seq_clk paths of run 3 started at the register target's access
strobe and the bridge's address register and went through the CTRL decode
to the stream buffer pops (-1.85 ns), and from vload_valid to the enables
of the loader's 138 entry bits (-1.66 ns). The start and stop strobes are
now registered, and a free loader entry takes the port in every cycle.

Run 4 then showed the loader's entries placed at the vload pins, 2 mm north
of the collision hold that decides their enables (-5.79 ns, with about 5 ns
of repeaters), the stream buffer slots spread along the southern read
channel (-3.37 ns), and the register readback mux on the crossing from the
APB address register (-3.36 ns against the 10 ns bound, seen in a trial of
repair_timing at placement, which did not get past it in 1,000 iterations).
The commit after run 4 makes the loader a ring of two slots whose enables
come from the slot flags alone, and reads the seq register file from an
address register of the seq_clk domain through two register stages (see
the plan, Register access).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - repair_design
     - seq_clk WNS / TNS (ns)
     - adc_clk WNS / TNS (ns)
   * - 2
     - area script, 24 conditions, no fanout limit
     - 5,132 s
     - see the run table
     - see the run table
   * - 3
     - as run 2, fanout limit 24
     - 6,223 s
     - -1.853 / -303.2 (487 endpoints)
     - -4.187 / -200.0 (144 endpoints)
   * - 4
     - lookahead adders, fanout trees, registered strobes
     - 395 s
     - -5.795 / -924.1 (557 endpoints)
     - +0.662 / 0

Run 4 met adc_clk. Its seq_clk result is worse than run 3 because the
loader's enables moved to the collision hold. The repair at placement does
not rebuffer for delay, and the long nets keep the slew repair's chains of
small buffers until timing repair after the clock tree.
