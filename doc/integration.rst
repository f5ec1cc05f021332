Integration notes
=================

``cbu`` is the conditional branch unit of the pattern generator, delivered
to the chip as one flat hard block on sky130_fd_sc_hd. It contains the eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros of its vector memory, four clock
inputs with an on-chip clock controller (OCC) for seq_clk and for adc_clk,
and full scan. What the block does at its ports and registers is defined in
the interface specification. These notes give what the chip needs to place,
supply, clock, time and test it.

The block is not signed off. The figures below come from run 17, the release
run of commit 73ade2f (``make signoff`` from a clean checkout), whose
sign-off verdict is SIGNOFF OPEN with the misses listed under Known
limitations and open items. Each figure names its source. Figures that rest
on the typical-only SRAM view are marked as estimates, as are the plan's own
figures, and a figure that no report of run 17 gives is stated as not
measured.

Outline
-------

The block is a rectangle of 1.6:1 with its long edge to the west. The macros
form a two-by-four array in the north-east of the core, and the logic fills
a band along the west edge and the region south of the array.

.. list-table:: Outline of run 17 (73ade2f), from the final database
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1,998.4 um east-west by 3,197.44 um north-south, 6,389,764 um2
   * - Core
     - (10.12, 10.88) to (1,988.12, 3,185.12) um, 6,278,647 um2
   * - SRAM macro array
     - x 411.24 to 1,927.86 um, y 1,185.06 to 3,119.60 um
   * - Signal routing
     - met1 to met4, none on met5
   * - Supply grid
     - met1 rails, met4 and met5 straps

No chip wiring may cross the block, because its signals use met1 to met4
and its grid covers the core with met4 and met5 straps. The sign-off routing
check of run 17 found no signal net above met4, and the final floorplan
check found no signal shape on met5.

Pins
----

Signal pins lie on the west and south edges only. The west edge holds the
wide data interfaces in the order of the interface specification (Ports),
and the floorplan check of run 17 found its 446 pins in that order. The
south edge holds the clocks, resets, test controls, events, APB and scan
pins, with the seq_clk and adc_clk pins each beside their OCC.

.. list-table:: Pin edges and layers, run 17 (73ade2f)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pin shape
     - Pitch
   * - West
     - 446
     - met3
     - 2.0 um into the die by 0.3 um
     - 6.80 to 7.48 um, 7.04 um on average
   * - South
     - 148
     - met2
     - 0.3 um by 2.0 um into the die
     - 6.9 um within a group
   * - West and east
     - 466 supply pins
     - met5
     - 4.0 um into the die by 1.6 um
     - one at each end of each met5 strap (see Supply)

The groups lie as follows. Positions are pin centres, y from the south edge
for the west pins and x from the west edge for the south pins.

.. list-table:: Pin groups, run 17 (73ade2f)
   :header-rows: 1

   * - Group
     - Edge
     - Position (um)
   * - vload_valid, vload_ready, vload_addr[0] to [9]
     - west
     - y 3,165.06 to 3,087.54
   * - vload_data[0] to [127]
     - west
     - y 3,080.74 to 2,185.86
   * - vout_valid, vout_data[0] to [127]
     - west
     - y 2,179.06 to 1,277.38
   * - pcap_data[0] to [31]
     - west
     - y 1,270.58 to 1,052.30
   * - adc_valid, adc_data[0] to [143]
     - west
     - y 1,044.82 to 30.94
   * - adc_rst_n, adc_clk
     - south
     - x 143.75, 150.65
   * - test_mode, test_clk, scan_en
     - south
     - x 426.19, 433.09, 439.99
   * - seq_clk, seq_rst_n
     - south
     - x 715.99, 722.89
   * - evt_valid, evt_taken, evt_entry[0] to [3]
     - south
     - x 762.45 to 796.95
   * - apb_clk, apb_rst_n
     - south
     - x 972.67, 979.57
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata,
       apb_pready, apb_pslverr
     - south
     - x 1,000.27 to 1,552.27
   * - scan_in[i] and scan_out[i], alternating from i = 0
     - south
     - x 1,616.21 to 1,968.11

The position of each port as built is in the pin table, build/views/pins.*,
which scripts/pin_table.tcl writes from the final database with the other
hand-off views. The pin table and the abstract LEF are the references for
the chip's pin assignment. The groups above are only a guide.

The south groups move with the clock pins. From commit 209d2ed the seq_clk
pin sits where the farthest seq sink is nearest (about x = 930 um), and
from 7a2e466 the test group lies 40 um west of it, beside seq_clk, so run
17's positions above no longer hold for the current design. Its pin table
comes from the next release run.

Supply
------

The supply nets are VPWR and VGND. As built in
run 17, the grid has met1 rails on the cell rows, 1.6 um met4 straps every
27.14 um and 1.6 um met5 straps that run east-west over the full width of
the die. Each net has a met5 strap every 27.2 um, and the two nets
alternate 13.6 um apart. The met5 straps cross the macros and join each
SRAM ring through via4.

.. list-table:: met5 straps and supply pins, run 17 (73ade2f)
   :header-rows: 1

   * - Net
     - Straps
     - Strap centres (y, um)
     - Supply pins
   * - VGND
     - 117
     - 24.48 to 3,179.68
     - 234, one at the west and one at the east end of each strap
   * - VPWR
     - 116
     - 38.08 to 3,166.08
     - 232, one at the west and one at the east end of each strap

The block has no supply pin on the north or south edge and none inside the
outline. The chip must feed every met5 strap at both its west and its east
end. The IR-drop figure below assumes an ideal supply at each of those
points, 0.80 um inside the die edge (x = 0.80 and 1,997.60 um) at each strap
centre. The points are listed in signoff/cbu.toml under [power], where
scripts/power_sources.tcl prints them from the floorplanned database. A chip
that feeds fewer points is not covered by the figure, and the drop with one
end fed was not measured.

.. list-table:: Static IR drop, run 17 (73ade2f), ss_100C_1v60, func
   :header-rows: 1

   * - Net
     - Drop
     - Limit (the specification's 3%)
     - Worst at
   * - VPWR
     - 4.86 mV (0.304%)
     - 48 mV
     - SRAM g_bank[1].g_field[2] at (752.79, 1,393.33) um
   * - VGND
     - 4.80 mV (0.300%)
     - 48 mV
     - same

The limit is the block's share, counted from its supply pins. The
chip's drop up to those pins adds to it. The power behind the drop is
164.4 mW at ss in func with the activity of the bench's workload run, of
which 85.1 mW is in the macros and 26.7 mW in the clock tree (run 17,
sign-off power check). Both figures are estimates, because the macro power
comes only from its typical Liberty view and the specification's 6 mW a
macro, and glitch power is left out.

Clocks
------

The four clocks, their periods and their relation are given in the
interface specification (Clocks and resets). seq_clk must run at a 50% duty
cycle, because the SRAM read data follows its falling edge and the
constraints place that edge at 6.0 ns.

seq_clk and adc_clk each drive the OCC beside their pin, apb_clk drives the
apb clock multiplexer, and test_clk reaches all three multiplexers. A buffer
trunk runs from each OCC multiplexer to its domain's tree. The table gives
the late arrival of the active edge from the clock pin to each flop and SRAM
clock pin, as scripts/clock_tree.tcl measured it on the final database of
run 17 with its SPEF.
The seq domain holds 10,103 sinks (16 of them SRAM clock pins), adc 2,566
and apb 96. The specification's limits are 3.5 ns of insertion delay and
0.6 ns of skew at ss.

.. list-table:: Clock insertion delay, run 17 (73ade2f), ns, skew in brackets
   :header-rows: 1

   * - Mode
     - Domain
     - Clock at the pin
     - ss_100C_1v60
     - ff_n40C_1v95
   * - func
     - seq
     - seq_clk
     - 5.557 to 6.592 (1.035)
     - 2.139 to 2.573 (0.434)
   * - func
     - adc
     - adc_clk
     - 3.572 to 3.763 (0.191)
     - 1.326 to 1.453 (0.127)
   * - func
     - apb
     - apb_clk
     - 1.098 to 1.113 (0.015)
     - 0.411 to 0.420 (0.009)
   * - shift
     - seq
     - test_clk
     - 5.572 to 6.607 (1.035)
     - 2.177 to 2.611 (0.434)
   * - shift
     - adc
     - test_clk
     - 3.734 to 3.925 (0.191)
     - 1.421 to 1.548 (0.127)
   * - shift
     - apb
     - test_clk
     - 5.797 to 5.813 (0.015)
     - 2.121 to 2.130 (0.009)
   * - capture
     - seq
     - seq_clk
     - 5.557 to 6.592 (1.035)
     - 2.139 to 2.573 (0.434)
   * - capture
     - adc
     - adc_clk
     - 3.572 to 3.763 (0.191)
     - 1.326 to 1.453 (0.127)
   * - capture
     - apb
     - test_clk, idle
     - 5.797 to 5.813 (0.015)
     - 2.121 to 2.130 (0.009)

The OCC multiplexer output is at 1.240 ns (seq) and 1.096 ns (adc) at ss in
func, and the ten OCC control registers, which belong to no domain, are
clocked at 0.460 to 0.603 ns. At ss the seq domain misses both limits in
all three modes, the adc domain misses the insertion limit, and the apb
domain misses it in shift and capture. The script runs the slow and fast
corners only, and the insertion range at tt_025C_1v80 was not measured.
Run 17's figures were read from the one SPEF that the final stage writes,
extracted at nominal RC, at both corners. The script now reads a SPEF
extracted with the kit's maximum rules at ss and one extracted with its
minimum rules at ff, as the hand-off views are, and refuses a SPEF that
names no rules.

Port timing counts from the mean clock arrival at the port registers of a
domain, which the sign-off clocks check gives at every corner. The spread is
the largest offset of a port register from that mean.

.. list-table:: Port registers, run 17 (73ade2f), sign-off clocks check, ns
   :header-rows: 1

   * - Mode
     - Clock
     - Registers
     - Mean arrival ss / tt / ff
     - Spread ss / tt / ff
     - Spread limit
   * - func and capture
     - seq_clk
     - 447
     - 6.033 / 3.309 / 2.157
     - 0.526 / 0.266 / 0.160
     - 0.5
   * - func and capture
     - adc_clk
     - 145
     - 3.604 / 1.975 / 1.311
     - 0.088 / 0.059 / 0.040
     - 0.5
   * - func
     - apb_clk
     - 86
     - 1.072 / 0.581 / 0.389
     - 0.009 / 0.006 / 0.005
     - 1.2
   * - shift
     - test_clk
     - 726
     - 5.572 / 3.085 / 2.010
     - 1.914 / 1.069 / 0.687
     - 1.2
   * - capture
     - test_clk (apb)
     - 86
     - 5.522 / 2.913 / 1.946
     - 0.009 / 0.006 / 0.005
     - 1.2

Port budgets
------------

The outside share of each interface is the interface specification's
(Ports), with its driver, load and 0 ns input hold. The block keeps the rest
of the period less a setup uncertainty of 3%, as derived in the plan
(Timing budgets, Port budgets), and both sides count from the mean arrival
in the table above. The slack columns are run 17's sign-off figures at the
ports, the setup slack at ss over all modes and the hold slack at the worst
mode and corner.

.. list-table:: Port budgets and run 17 (73ade2f) slack, ns
   :header-rows: 1

   * - Interface
     - Clock
     - Block's share (plan)
     - Worst setup slack at ss
     - Worst hold slack
   * - vload_valid, vload_addr, vload_data
     - seq_clk
     - 6.24
     - -0.063 (vload_data[62], func and capture)
     - +0.006 (shift, ff)
   * - vload_ready
     - seq_clk
     - 6.24
     - +2.742
     - +1.130 (func, ff)
   * - vout_valid, vout_data
     - seq_clk
     - 6.84
     - +3.681
     - +0.216 (func, ff)
   * - pcap_data
     - seq_clk
     - 5.64
     - +2.093
     - +0.151 (shift, ff)
   * - evt_valid, evt_taken, evt_entry
     - seq_clk
     - 5.64
     - +3.897
     - +0.359 (func, ff)
   * - adc_valid, adc_data
     - adc_clk
     - 5.70
     - +2.428
     - +0.041 (func, ff)
   * - APB inputs
     - apb_clk, test_clk in shift and capture
     - 18.8
     - +14.007 (shift)
     - -0.023 (apb_paddr[2], capture, ff)
   * - APB outputs
     - apb_clk, test_clk in shift and capture
     - 18.8
     - +16.064
     - +0.295 (shift, ff)
   * - scan_in
     - test_clk
     - 28.8
     - +22.405 (shift)
     - -0.138 (scan_in[11], shift, ss)
   * - scan_out
     - test_clk
     - 28.8
     - +24.168 (shift)
     - +0.391 (shift, ff)
   * - scan_en, shift
     - test_clk
     - 28.8
     - not measured
     - not measured
   * - scan_en, fall in capture
     - test_clk
     - bound of 25.0, of which 10.0 outside
     - +5.114 (run 22, 19.284 at the latest of 15,240 pins)
     - none, bound only

The vload inputs miss their share by 63 ps at ss. scan_in[11] and
scan_in[14] miss hold in shift at every corner (-0.138 ns at ss, -0.074 ns
at tt, -0.078 ns at ff), and apb_paddr[2] misses hold by 23 ps at ff in
capture. The constraints time the APB ports to test_clk in capture, though
test_clk stays low there and the APB slave takes no access in test mode, so
the capture miss has no effect. Until the block is repaired, the chip can
cover the scan_in misses by holding those inputs for at least the missing
time after the clock edge at the mean arrival. Run 17 gives no slack for scan_en, because sign-off holds
scan_en constant in each mode. The resets and test_mode have no budget.

In capture the fall of scan_en must reach every scan enable pin (SCE of
the scan flops and of the sdlclkp clock gates) before the first capture
pulse, which each OCC passes about three functional periods after its
synchronizer first samples scan_en low. The constraints bound the fall
from scan_en as the table above gives it. The bound counts the outside
delay and the test_clk arrival at the reference register, which leaves the
block about 10 ns. scripts/scan_en_fall.tcl (``make scan-en-fall``) times the fall on
the final database at ss with the maximum-rule SPEF, in capture with
scan_en free, and fails where a pin is over the bound or cannot be timed.
The chip can check the same fall with the scan_en fall constraints of the
hand-off views (see Hand-off views).

Resets
------

The reset rules, the minimum reset length and the release timing are the
interface specification's (Clocks and resets). The minimum length assumes
that seq_clk, adc_clk and apb_clk run at their nominal periods while the
reset is low, as the plan derives it (Resets). The bench holds each reset
low for that minimum length, and its reset runs pass on the RTL and on the
synthesized and final netlists of run 17. After 400 ns of reset the
four-state check (scripts/xcheck.py) found no unknown value in 989 samples of
the control outputs on the synthesized netlist of run 17. Recovery and
removal are met in all modes and corners of run 17. The worst recovery slack is
+4.406 ns in shift and capture at ss, and the worst removal slack +0.178 ns
in func at ff.

In shift and capture each reset bypasses its synchronizer and reaches the
registers straight from its pin. The chip's test controller must therefore
hold seq_rst_n, adc_rst_n and apb_rst_n high in both modes. All three resets
must be asserted after the block leaves test mode, because the registers
then hold scan data.

Test
----

The three modes and the pin settings that select them are given in the
interface specification (Test modes). test_mode is static. It must be
changed only while seq_clk, adc_clk, apb_clk and test_clk are stopped low.

Scan chains
~~~~~~~~~~~

The block has 26 chains. Chain i runs from scan_in[i] to scan_out[i], and no
chain leaves its clock domain. All registers are on chains except the ten
control registers of the two OCCs, 12,749 flops in all. The SRAM macros are
outside the scan test, and their read data is unknown in capture.

.. list-table:: Scan chains, run 17 (73ade2f)
   :header-rows: 1

   * - Chains and ports
     - Domain
     - Flops a chain
   * - 0 to 3
     - adc
     - 513
   * - 4
     - adc
     - 514
   * - 5
     - apb
     - 96
   * - 6 to 25
     - seq
     - 505 on chains 8, 11, 14, 17, 20, 23 and 25, 504 on the others

The scan flush (scripts/scan_flush.py) shifted all 26 chains of the final
netlist of run 17 bit for bit in 653 shift cycles at 40 ns, with seq_clk,
adc_clk and apb_clk stopped and the resets high. The floorplan check found
the same chains in the final database.

Shift
~~~~~

Shift needs test_mode and scan_en high, the three resets high and test_clk
at a period of 40 ns or more. scan_in should change, and scan_out be
sampled, while test_clk is low, as in the scan flush. The functional clocks
may be stopped. A full load takes 514 test_clk cycles on the longest chain
of run 17 (20.56 us at 40 ns).

Capture
~~~~~~~

A capture is driven as follows.

1. Shift the pattern in with scan_en high, then stop test_clk low.
2. Run seq_clk and adc_clk at their functional periods for at least four
   of their cycles while scan_en is still high, and keep them running. The
   OCC control registers have no reset and are flushed by scan_en high
   within four cycles of their clock.
3. Lower scan_en while test_clk is low.
4. Each OCC passes two pulses of its functional clock. The first rising edge
   at the OCC output comes 3.06 to 3.97 seq_clk cycles (36.7 to 47.6 ns)
   and 3.28 to 3.99 adc_clk cycles (32.8 to 39.9 ns) after scan_en falls
   (run 17, OCC simulation).
5. Hold scan_en low for the time that the interface specification (Test
   modes) requires, with test_clk low throughout.
6. Raise scan_en while test_clk is low, then shift the response out.

The OCC simulation (scripts/occ_sim.py) ran the final netlist of run 17
through six captures. Between captures it shifted 12 cycles at 40 ns, lowered
scan_en 5.0 to 16.6 ns after the last falling edge of test_clk, and raised it
240 ns later, with both functional clocks running throughout. It probes each
clock multiplexer and flops near both ends of every chain that are clocked
from the multiplexer through buffers only. All 55 sinks passed.

.. list-table:: OCC simulation on run 17 (73ade2f), six captures
   :header-rows: 1

   * - Sink group
     - Sinks
     - Pulses a capture
     - Pulse spacing
     - High time
   * - seq multiplexer (u_seq_occ)
     - 1
     - 2
     - 12.000 ns
     - 6.000 ns
   * - seq flops
     - 40
     - 2
     - 12.000 ns
     - 6.000 ns
   * - adc multiplexer (u_adc_occ)
     - 1
     - 2
     - 10.000 ns
     - 5.000 ns
   * - adc flops
     - 10
     - 2
     - 10.000 ns
     - 5.000 ns
   * - apb multiplexer (u_apb_clock_mux)
     - 1
     - 0
     - none
     - none
   * - apb flops
     - 2
     - 0
     - none
     - none

In the shifts between captures each sink followed test_clk pulse for pulse.
The cell models give delay only to flops and latches, and the simulation
checks the number and spacing of the pulses, not the delay of the tree. The
functional clocks ran through the whole of each shift, and the shortest
run-in of step 2 was not simulated.

The APB domain is shifted on chain 5 but not captured. It has no OCC, and
its clock in capture is test_clk, which stays idle. The simulation shows no
pulse at the apb multiplexer or its flops in any capture. The logic
between the APB bridge's registers is therefore not covered by at-speed
capture, and paths between domains are not captured either.

SRAM views
----------

The flow and sign-off use the kit's views of sky130_sram_2kbyte_1rw1r_32x512_8
from $PDK_ROOT, through run-time copies that are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - LEF
     - the kit's LEF with an antenna gate area of 0.06 um2 on each input pin
       and the diffusion area of a buf_2 output (0.4455 um2) on each output
       pin, which the kit's file does not give
   * - Liberty
     - the kit's only view, TT_1p8V_25C, copied for the slow and the fast
       corner without its 0.04 ns limit on the address pins
   * - GDS
     - the kit's GDS, merged into the block's GDS
   * - Verilog model
     - a copy of the kit's model in the project's netlist simulations
   * - SPICE and layout
     - not used, since DRC and LVS treat the macros as black boxes

Since the macro has a typical view only, the constraints derate its cell
delays by 10% (against 5% for the standard cells), and sign-off marks each
path through it as an estimate. The following run 17 figures rest on that
view.

.. list-table:: Run 17 (73ade2f) figures that are estimates
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Read path, dout1 to the capture registers (half a cycle), worst setup
       slack
     - +4.217 ns (g_bank[0].g_field[2] dout1[24])
     - +4.483 ns
   * - Address, select and write data pins of both ports, worst setup
       slack
     - +6.310 ns
     - +9.641 ns
   * - The same pins, worst hold slack
     - +0.472 ns
     - +0.176 ns
   * - Read pins over the view's 27.56 fF limit
     - 3, worst 101.3 fF
     - 3, worst 87.7 fF
   * - Power in the macros and in total, func
     - 85.1 mW, 164.4 mW
     - not measured
   * - Static IR drop, worst net
     - 0.304%
     - not measured

The plan's half-cycle read budget (SRAM read) leaves 4.86 ns for wire and
skew (estimate). Run 17 measured +4.217 ns of slack on that path with its
wire and skew included. Both figures rest on the typical view.

Hand-off views
--------------

``make views`` builds the hand-off views from the final database into
build/views and reads each one back; ``make views-only`` does the same from
a final database already in build/ without running the flow, and ``make
views-check`` runs only the readback. None of the views is committed. Every
text view begins with the run and commit that made it (VIEWS_RUN and
VIEWS_COMMIT, or "run local" and the checkout's commit).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - cbu.gds
     - the filled, routed block with the SRAM macros (the flow's
       6_final.gds)
   * - Abstract LEF
     - cbu.lef
     - outline, every signal and supply pin as built, obstructions over the
       whole block on li1 and met1 to met4
   * - Netlist
     - cbu.v, cbu.pg.v
     - the final netlist with scan and antenna diodes, without and with
       supply pins (fill and tap cells left out)
   * - SPEF
     - cbu_ss_100C_1v60.spef, cbu_tt_025C_1v80.spef, cbu_ff_n40C_1v95.spef
     - extracted with the kit's maximum, nominal and minimum rules
   * - SDC
     - cbu_MODE_CORNER.sdc
     - the constraints of func, shift and capture at each corner, as the
       sign-off command reads them (the reference pins of the port budgets
       differ by corner)
   * - scan_en fall SDC
     - cbu_scan_en_fall_CORNER.sdc
     - the capture constraints at each corner with scan_en free and the
       bound on its fall, under which the chip's STA times the fall from
       scan_en to every SCE pin
   * - Liberty
     - cbu_MODE_CORNER.lib
     - a timing model for each mode and corner, written in a session with
       one corner loaded, with the clock insertion from each clock pin as
       minimum and maximum clock tree paths
   * - Clock insertion
     - cbu_clock_insertion.txt
     - earliest and latest clock arrival at the register and SRAM clock
       pins behind each clock pin, in each mode and corner
   * - Pin table
     - pins.txt
     - each port with its direction, edge, layer and position in um, written
       by scripts/pin_table.tcl

The readback (scripts/check_views.tcl and scripts/check_views.py) fails the
target when a view is missing or empty, when the netlists do not link with
the LEF's ports or leave a cell supply pin unconnected, when a SPEF leaves a
loaded net without parasitics, when a Liberty model does not read against
the netlist, or when KLayout finds a LEF pin without its shape and label in
place in the GDS. It was seen failing on a copy of run 17's views with a
SPEF removed, a Liberty file cut short and two pin shapes swapped. The
scan_en fall constraints are only checked to be there and not empty, and
are not read back.

The Liberty models are optimistic and must not be used for sign-off timing
yet. OpenSTA's model writer leaves out the constraints' derates and clock
uncertainty: on run 17, func at ss, the model gives -3.380 ns of setup on
vload_data[0] where flat timing gives -2.680 ns, and a clock-to-output on
vout_data[38] of 7.23 ns where flat timing gives 7.70 ns without derates.
The clock insertion figures take an ideal edge at the clock pin.

Built from run 17's final database (VIEWS_RUN=17, VIEWS_COMMIT=73ade2f),
the clock insertion table gives at ss, without derates:

.. list-table:: Clock insertion at ss, run 17 (73ade2f)
   :header-rows: 1

   * - Mode
     - Clock
     - Earliest (ns)
     - Latest (ns)
   * - func
     - seq_clk
     - 5.137
     - 6.170
   * - func
     - adc_clk
     - 3.223
     - 3.439
   * - func
     - apb_clk
     - 0.934
     - 0.952
   * - shift
     - test_clk
     - 3.113
     - 6.049
   * - capture
     - test_clk (apb registers)
     - 5.022
     - 5.041

Since run 17 the flow has changed (the README, Status): the clock tree is
now built by the project's own script, the OCC multiplexer is two NAND
stages, the loader registers are placed in a grid, the branch decision and
the loader hold were rebuilt, and the output port buffers sit beside their
pins. Run 20, the release run of 67179a6 with these changes, reached
sign-off with 153 nets that its ECO stage left unrouted, so its figures are
not carried into these notes. Its clocks, read by scripts/clock_tree.tcl on
the final SPEF at ss, arrive much earlier than run 17's: seq at 2.70 to 3.32
ns in func and capture and 2.83 to 3.44 ns in shift, adc at 1.96 to 2.28 ns
and apb at 1.12 to 1.22 ns in func. Hold and port-register skew are met
there in every mode at every corner (the README gives its other figures).
The views and figures of these notes will be taken again from the next
release whose routing is complete.

Known limitations and open items
--------------------------------

The items that sign-off judges stand in signoff/pending, each with its
figures. On run 17 they are as follows.

.. list-table:: Open items, run 17 (73ade2f)
   :header-rows: 1

   * - Item
     - Figures
     - Effect at the chip
   * - Setup at ss, func and capture
     - -0.121 ns on 4 of 30,021 endpoints (0.346 ns in all), worst from a
       stream buffer's head tag to u_vout select[0], met at tt (+2.89 ns)
       and ff (+4.08 ns)
     - vload inputs short of their share by 63 ps at ss
   * - Hold in shift
     - -0.138 ns at ss, -0.074 ns at tt, -0.078 ns at ff, from scan_in[11]
       and scan_in[14] (2 endpoints)
     - the chip can hold these two inputs longer to cover the miss (see
       Port budgets)
   * - Hold in capture
     - -0.023 ns at ff from apb_paddr[2] (7 endpoints)
     - none, since the APB slave takes no access in test mode
   * - Slew
     - 862 pins over 0.5 ns at ss (113 at tt, 28 at ff), the worst on
       vout_data[38] at 1.650 ns at ss
     - slow edges at the vout_data pins
   * - SRAM read pin capacitance
     - 3 dout1 pins over 27.56 fF, 101.3 fF on g_bank[0].g_field[2]
       dout1[24] and 76.5 fF on g_bank[0].g_field[3] dout1[30] at ss
     - inside the block
   * - Port-register spread
     - seq_clk 0.526 ns at ss against 0.5 ns (41 of 447), test_clk in shift
       1.914 ns at ss against 1.2 ns (155 of 726), both met at tt and ff
     - the port budgets count from the mean arrival, and these registers
       lie further from it than the limit
   * - Register clock slew
     - 152.2 ps at tt against 150 ps on 1 of 12,759 pins
     - inside the block
   * - Clock insertion and skew
     - at ss in func, seq 5.56 to 6.59 ns (skew 1.04 ns) and adc 3.57 to
       3.76 ns, and in shift, seq 5.57 to 6.61 ns, adc 3.73 to 3.93 ns and
       apb 5.80 to 5.81 ns, against the specification's 3.5 ns and 0.6 ns
     - the chip must balance against the measured insertion, not 3.5 ns

Further limitations, which sign-off does not judge:

- The APB domain is not captured and the SRAM macros are outside the scan
  test (see Test).
- All figures through the SRAM macros, the macro power and the IR drop are
  estimates on the typical view (see SRAM views).
- The clock insertion range at tt and the scan_en budget were not measured
  on run 17.
- The sign-off DRC of run 17 did not check metal density, and DRC and LVS
  treat the SRAM macros as black boxes. The routing check notes that the
  router's checker skips some LEF58_ENCLOSURE rules and held nets with a
  non-default rule to the LEF's spacing.
- The equivalence checks compare the netlists with scan_en low only. The
  scan paths are covered by the scan flush instead.
- The bench does not shift. Shift is covered by the scan flush and the
  capture pulses by the OCC simulation, both on the final netlist of run 17.
