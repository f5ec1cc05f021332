Integration notes
=================

``cbu`` is the conditional branch unit of the pattern generator, delivered
to the chip as one flat hard block on sky130_fd_sc_hd. It contains the eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros of its vector memory, four clock
inputs with an on-chip clock controller (OCC) for seq_clk and for adc_clk,
and full scan. What the block does at its ports and registers is defined in
the interface specification. These notes give what the chip needs to place,
supply, clock, time and test it.

The block is not signed off. The figures below come from run 24, the last
finished layout. Run 25, a release run of the current flow, stopped in its
ECO stage (see the run records), and only the note on the SRAM read nets
under Known limitations and open items comes from it. Run 24 is the release
run of commit 69c642e (``make signoff``). Its stages up to the clock tree
are those of run 22, run at 1580f6e, and its route stage is run 22's, run at
9943015. They were kept because their content keys were unchanged at
69c642e. The ECO stage, in two rounds, the final stage, sign-off and the
project's scripts ran at 69c642e. Each figure names its source. Figures
that rest on the typical-only SRAM view are marked as estimates, as are the
plan's own figures, and a figure that no report of run 24 gives is stated
as not measured on run 24.

Sign-off of run 24 gave SIGNOFF FAIL. Slack and electrical are open, with
the misses listed under Known limitations and open items. The record check
failed on one figure that moved, the count of excepted endpoints (83,500
against 83,444 recorded). Every other sign-off check passed. Of the
project's scripts, the clock-tree check failed on seq insertion and skew at
ss, and the final floorplan check failed on one capture flop (see Known
limitations and open items). The scan flush, the OCC simulation, the
four-state check and the scan_en fall passed.

Outline
-------

The block is a rectangle of 1.6:1 with its long edge to the west. The macros
form a two-by-four array in the north-east of the core, and the logic fills
a band along the west edge and the region south of the array.

.. list-table:: Outline, run 24 (69c642e), final database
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
check of run 24 found no signal net above met4, and its final floorplan
check found no signal shape on met5.

Pins
----

Signal pins lie on the west and south edges only. The west edge holds the
wide data interfaces in the order of the interface specification (Ports),
and the final floorplan check of run 24 found its 446 pins in that order.
The south edge holds the clocks, resets, test controls, events, APB and scan
pins in seven groups. The seq_clk and adc_clk pins are placed from the sinks
of their domains (the plan, Clock pins), and test_clk lies beside seq_clk.

.. list-table:: Pin edges and layers, run 24 (69c642e)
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

.. list-table:: Pin groups, run 24 (69c642e), positions from the pin table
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
     - x 140.99, 147.89
   * - test_mode, test_clk, scan_en
     - south
     - x 898.61, 905.51, 912.41
   * - seq_clk, seq_rst_n
     - south
     - x 933.11, 940.01
   * - evt_valid, evt_taken, evt_entry[0] to [3]
     - south
     - x 960.71 to 995.21
   * - apb_clk, apb_rst_n
     - south
     - x 1,015.91, 1,022.81
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata,
       apb_pready, apb_pslverr
     - south
     - x 1,043.51 to 1,595.51
   * - scan_in[i] and scan_out[i], alternating from i = 0
     - south
     - x 1,616.21 to 1,968.11

The positions above are those of the pin table of run 24's hand-off views.
Run 24 kept the floorplan and pins of run 22, and its pin table gives every
port at the position of run 22's. The final floorplan check of run 24 passed
the west-edge order and the south-edge groups, and the 594 signal pins of
run 24's final database, as the sign-off command exported it, lie at exactly
the positions of its pin table. The same check placed seq_clk at x = 933 um
against 968 um for the point nearest the farthest seq sink, adc_clk at
148 um against 149 um, and apb_clk at 1,016 um against 1,128 um for the centroid
of the apb domain.

The position of each port as built is in the pin table, build/views/pins.txt,
which scripts/pin_table.tcl writes from the final database with the other
hand-off views. The pin table and the abstract LEF are the references for
the chip's pin assignment. The groups above are only a guide.

Supply
------

The supply nets are VPWR and VGND. As built in run 24, the grid has met1
rails on the cell rows, 1.6 um met4 straps every 27.14 um and 1.6 um met5
straps that run east-west over the full width of the die. Each net has a
met5 strap every 27.2 um, and the two nets alternate 13.6 um apart. The met5
straps cross the macros and join each SRAM ring through via4.

.. list-table:: met5 straps and supply pins, run 24 (69c642e), final database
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
end. Each supply pin holds a 1.6 um square at the die edge, centred 0.80 um
inside the die (x = 0.80 and 1,997.60 um) at the strap centre, and the
IR-drop figure below assumes an ideal supply at each of those points. The
pin table lists the pin and its square as two rows, so it has 468 VGND and
464 VPWR rows. The points are listed in signoff/cbu.toml under [power],
where scripts/power_sources.tcl prints them from the floorplanned database.
A chip that feeds fewer points is not covered by the figure, and the drop
with one end fed was not measured on run 24.

.. list-table:: Static IR drop, run 24 (69c642e), ss_100C_1v60, func (estimate)
   :header-rows: 1

   * - Net
     - Drop
     - Limit (the specification's 3%)
     - Worst at
   * - VPWR
     - 4.90 mV (0.307%)
     - 48 mV
     - SRAM g_bank[1].g_field[2] at (752.79, 1,393.33) um
   * - VGND
     - 4.85 mV (0.303%)
     - 48 mV
     - same

The limit is the block's share, counted from its supply pins. The chip's
drop up to those pins adds to it. The power behind the drop is 174.0 mW at
ss in func with the activity of the bench's workload run, of which 85.0 mW
is in the macros and 30.0 mW in the clock tree (run 24, sign-off power
check). Both figures are estimates, because the macro power comes only from
its typical Liberty view and the specification's 6 mW a macro, and glitch
power is left out.

Clocks
------

The four clocks, their periods and their relation are given in the
interface specification (Clocks and resets). seq_clk must run at a 50% duty
cycle, because the SRAM read data follows its falling edge and the
constraints place that edge at 6.0 ns.

seq_clk and adc_clk each drive the OCC beside their pin, apb_clk drives the
apb clock multiplexer, and test_clk reaches the test leg of all three
multiplexers. Each multiplexer drives the tree of its domain. The table
gives the late arrival of the active edge from the clock pin to each flop
and SRAM clock pin, derated as the constraints set, as scripts/clock_tree.tcl
measured it on the final database of run 24. The script reads a SPEF
extracted with the kit's maximum rules at ss and one extracted with its
minimum rules at ff, as the hand-off views are, and refuses a SPEF that
names no rules. The seq domain holds 10,454 sinks (16 of them SRAM clock
pins), adc 2,566 and apb 96. The specification's limits are 3.5 ns of
insertion delay and 0.6 ns of skew at ss.

.. list-table:: Clock insertion delay, run 24 (69c642e), clock-tree script, ns, skew in brackets
   :header-rows: 1

   * - Mode
     - Domain
     - Clock at the pin
     - ss_100C_1v60
     - ff_n40C_1v95
   * - func
     - seq
     - seq_clk
     - 3.272 to 3.913 (0.641)
     - 1.219 to 1.463 (0.244)
   * - func
     - adc
     - adc_clk
     - 1.952 to 2.308 (0.356)
     - 0.709 to 0.893 (0.183)
   * - func
     - apb
     - apb_clk
     - 1.071 to 1.246 (0.176)
     - 0.402 to 0.480 (0.078)
   * - shift
     - seq
     - test_clk
     - 3.391 to 4.032 (0.641)
     - 1.266 to 1.510 (0.244)
   * - shift
     - adc
     - test_clk
     - 2.822 to 3.178 (0.356)
     - 1.042 to 1.225 (0.183)
   * - shift
     - apb
     - test_clk
     - 2.782 to 2.958 (0.176)
     - 1.037 to 1.115 (0.078)
   * - capture
     - seq
     - seq_clk
     - 3.272 to 3.913 (0.641)
     - 1.219 to 1.463 (0.244)
   * - capture
     - adc
     - adc_clk
     - 1.952 to 2.308 (0.356)
     - 0.709 to 0.893 (0.183)
   * - capture
     - apb
     - test_clk, idle
     - 2.782 to 2.958 (0.176)
     - 1.037 to 1.115 (0.078)

At ss in func the multiplexer outputs are at 0.816 ns (seq), 0.584 ns (adc)
and 0.415 ns (apb). The twelve clock pins of the two OCCs ahead of their
gates (ten control registers and two gate latches), which belong to no
domain, are clocked at 0.498 to 0.590 ns. At ss the seq domain misses both
limits in all three modes, and the adc and apb domains meet them. The
latest seq sink is u_pin_match capture[7] in every mode. The script runs the
slow and fast corners only, and it did not measure the insertion range at
tt_025C_1v80 on run 24. The clock insertion table of the hand-off views
gives tt figures from an ideal edge at the pin (see Hand-off views).

Port timing counts from the mean clock arrival at the port registers of a
domain, which the sign-off clocks check gives at every corner. The spread is
the largest offset of a port register from that mean.

.. list-table:: Port registers, run 24 (69c642e), sign-off clocks check, ns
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
     - 3.434 / 1.916 / 1.287
     - 0.292 / 0.171 / 0.106
     - 0.5
   * - func and capture
     - adc_clk
     - 145
     - 2.041 / 1.142 / 0.775
     - 0.158 / 0.100 / 0.073
     - 0.5
   * - func
     - apb_clk
     - 86
     - 1.144 / 0.643 / 0.437
     - 0.122 / 0.077 / 0.056
     - 1.2
   * - shift
     - test_clk
     - 726
     - 3.407 / 1.910 / 1.281
     - 0.758 / 0.433 / 0.297
     - 1.2
   * - capture
     - test_clk (apb)
     - 86
     - 2.770 / 1.555 / 1.040
     - 0.122 / 0.077 / 0.056
     - 1.2

Port budgets
------------

The outside share of each interface is the interface specification's
(Ports), with its driver, load and 0 ns input hold. The block keeps the rest
of the period less a setup uncertainty of 3%, as derived in the plan
(Timing budgets, Port budgets), and both sides count from the mean arrival
in the table above. The slack columns are run 24's sign-off figures at the
ports, the worst setup slack at ss over all modes and the worst hold slack
over all modes and corners. Every port meets its share on run 24.

.. list-table:: Port budgets and slack, run 24 (69c642e), ns
   :header-rows: 1

   * - Interface
     - Clock
     - Block's share (plan)
     - Worst setup slack at ss
     - Worst hold slack
   * - vload_valid, vload_addr, vload_data
     - seq_clk
     - 6.24
     - +1.236 (vload_valid, func and capture)
     - +0.123 (vload_data[127], shift, ff)
   * - vload_ready
     - seq_clk
     - 6.24
     - +4.065 (func and capture)
     - +0.636 (func and capture, ff)
   * - vout_valid, vout_data
     - seq_clk
     - 6.84
     - +2.513 (vout_data[50], func and capture)
     - +0.419 (func and capture, ff)
   * - pcap_data
     - seq_clk
     - 5.64
     - +2.384 (func and capture)
     - +0.093 (pcap_data[5], shift, ff)
   * - evt_valid, evt_taken, evt_entry
     - seq_clk
     - 5.64
     - +2.375 (func and capture)
     - +0.619 (func and capture, ff)
   * - adc_valid, adc_data
     - adc_clk
     - 5.70
     - +2.943 (func and capture)
     - +0.094 (adc_data[3], func and capture, ff)
   * - APB inputs
     - apb_clk, test_clk in shift and capture
     - 18.8
     - +13.489 (apb_penable, shift)
     - +0.052 (apb_pwdata[6], capture, ff)
   * - APB outputs
     - apb_clk, test_clk in shift and capture
     - 18.8
     - +16.824 (func and capture)
     - +0.143 (shift, ff)
   * - scan_in
     - test_clk
     - 28.8
     - +22.898 (shift)
     - +0.138 (scan_in[9], shift, ff)
   * - scan_out
     - test_clk
     - 28.8
     - +23.496 (shift)
     - +0.274 (shift, ff)
   * - scan_en, shift
     - test_clk
     - 28.8
     - not measured on run 24
     - not measured on run 24
   * - scan_en, fall in capture
     - test_clk
     - bound of 25.0, of which 10.0 outside
     - +4.940 (19.461 at the latest of 15,240 pins)
     - none, bound only

In func and capture the constraints only bound the scan pins with a 10 ns
maximum delay, which run 24 meets by 1.348 ns at the least (scan_in[25],
capture, ss). Run 24 gives no slack for scan_en in shift, because sign-off
holds scan_en constant in each mode. The resets and test_mode have no
budget.

In capture the fall of scan_en must reach every scan enable pin (SCE of
the scan flops and of the sdlclkp clock gates) before the first capture
pulse, which each OCC passes about three functional periods after its
synchronizer first samples scan_en low. The constraints bound the fall
from scan_en as the table above gives it. The bound counts the outside
delay and the test_clk arrival at the reference register, which leaves the
block about 10 ns. scripts/scan_en_fall.tcl (``make scan-en-fall``) times
the fall on the final database at ss with the maximum-rule SPEF, in capture
with scan_en free, and fails where a pin is over the bound or cannot be
timed. On run 24 it timed all 15,240 pins (13,100 scan flops and 2,140
sdlclkp gates), with the latest at u_prefetch capture_data[191]. The chip
can check the same fall with the scan_en fall constraints of the hand-off
views (see Hand-off views).

Resets
------

The reset rules, the minimum reset length and the release timing are the
interface specification's (Clocks and resets). The minimum length assumes
that seq_clk, adc_clk and apb_clk run at their nominal periods while the
reset is low, as the plan derives it (Resets). The bench holds each reset
low for that minimum length, and its reset runs pass on the RTL and on the
synthesized and final netlists of run 24. After 400 ns of reset the
four-state check (scripts/xcheck.py) found no unknown value in 989 samples
of the control outputs on the synthesized netlist of run 24. Recovery and
removal are met in all modes and corners of run 24. The worst recovery
slack is +5.595 ns in shift and capture at ss, and the worst removal slack
+0.254 ns in func at ff. Removal is timed in func only, because the
constraints cut hold from the reset pins.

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
control registers of the two OCCs, 13,100 flops in all. The SRAM macros are
outside the scan test, and their read data is unknown in capture.

.. list-table:: Scan chains, run 24 (69c642e)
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
     - 521 on chains 6 and 16, 522 on the others

The scan flush (scripts/scan_flush.py) shifted all 26 chains of the final
netlist of run 24 bit for bit in 661 shift cycles at 40 ns, with seq_clk,
adc_clk and apb_clk stopped and the resets high. The final floorplan check
found the same chains in the final database.

Shift
~~~~~

Shift needs test_mode and scan_en high, the three resets high and test_clk
at a period of 40 ns or more. scan_in should change, and scan_out be
sampled, while test_clk is low, as in the scan flush. The functional clocks
may be stopped. A full load takes 522 test_clk cycles on the longest chain
of run 24 (20.88 us at 40 ns).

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
   (run 24, OCC simulation).
5. Hold scan_en low for the time that the interface specification (Test
   modes) requires, with test_clk low throughout.
6. Raise scan_en while test_clk is low, then shift the response out.

The OCC simulation (scripts/occ_sim.py) ran the final netlist of run 24
through six captures. Between captures it shifted 12 cycles at 40 ns,
lowered scan_en 5.0 to 16.6 ns after the last falling edge of test_clk, and
raised it 240 ns later, with both functional clocks running throughout. It
probes each clock multiplexer and, at both ends of every chain, the nearest
flop that is clocked from the multiplexer through buffers and inverters
only. Chains 6 and 7 have no such flop and are not probed. All 51 sinks
passed.

.. list-table:: OCC simulation, run 24 (69c642e), six captures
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
     - 36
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
path through it as an estimate. Sign-off holds the 144 address pins to the
constraints' 0.5 ns slew limit in place of the view's 0.04 ns. The following
figures of run 24 rest on that view.

.. list-table:: Estimates on the SRAM view, run 24 (69c642e)
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Read path, dout1 to the capture registers (half a cycle), worst setup
       slack
     - +4.352 ns (g_bank[0].g_field[2] dout1[24])
     - +4.930 ns
   * - Address, select and write data pins of both ports, worst setup
       slack
     - +5.659 ns
     - +9.401 ns
   * - The same pins, worst hold slack
     - +0.899 ns
     - +0.325 ns
   * - Slew at the 144 address pins, all over the view's 0.04 ns
     - 0.170 to 0.441 ns
     - 0.081 to 0.187 ns
   * - Read pins over the view's 27.56 fF limit
     - none, worst 20.18 fF (g_bank[1].g_field[2] dout1[20])
     - none, worst 16.77 fF
   * - Power in the macros and in total, func
     - 85.0 mW, 174.0 mW
     - not measured on run 24
   * - Static IR drop, worst net
     - 0.307%
     - not measured on run 24

The plan's half-cycle read budget (SRAM read) leaves 4.86 ns for wire and
skew (estimate). Run 24 measured +4.352 ns of slack on that path with its
wire and skew included, to the capture register that the final floorplan
check flags (see Known limitations and open items). Both figures rest on the
typical view.

Hand-off views
--------------

``make views`` builds the hand-off views from the final database into
build/views and reads each one back. ``make views-only`` does the same from
a final database already in build/ without running the flow, and ``make
views-check`` runs only the readback. None of the views is committed. Every
text view begins with the run and commit that made it (VIEWS_RUN and
VIEWS_COMMIT, or "run local" and the checkout's commit). The views of run 24
were built from its final database with ``make views-only`` (VIEWS_RUN 24,
VIEWS_COMMIT 69c642e), and their readback found no fault.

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
       pins behind each clock pin, for a rising and a falling edge at the
       pin without derates, and the latest rising arrival with the late
       derate, in each mode and corner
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
uncertainty. This was not measured on run 24. On run 17, func at ss, the
model gave -3.380 ns of setup on vload_data[0] where flat timing gave
-2.680 ns, and a clock-to-output on vout_data[38] of 7.23 ns where flat
timing gave 7.70 ns without derates. The Liberty's clock tree paths take an
ideal edge at the clock pin, since the tool that reads the model adds its
own driver.

The clock insertion table of run 24 gives seq_clk a latest rising arrival of
3.485 ns at ss in func, and 3.659 ns with the late derate, where the
clock-tree script measures 3.913 ns on the same final database. The table of
run 24 was read without the constraints' driving cells, so the clock pin saw
an ideal edge. The script reads the pin through the buf_2 that the
constraints put on every input, which at ss adds 0.167 ns of the driver's
own delay and a 0.217 ns transition at the pin, and puts the seq
multiplexer output 0.24 ns later (run 25's tree step, placement
estimates). From commit 4657dda the table is read in a session of its own
with the driving cells, as the script reads the tree, and no views have
been built with it yet. Run by hand on run 25's ECO routing, its rows and
a reading of the sinks made as the script makes it give seq_clk the same
4.461 ns derated in func at ss. The views script cuts the enable arc of each OCC gate latch, as the
clock-tree script does. Tables built before commit 5e0138a carry the latch's
falling edge into the tree (run 22's views give seq_clk a latest rising
arrival of 10.412 ns at ss) and must not be used.

Known limitations and open items
--------------------------------

The items that sign-off judges stand in signoff/pending, each with its
figures. On run 24 they are as follows, together with the two misses of the
project's scripts.

.. list-table:: Open items, run 24 (69c642e)
   :header-rows: 1

   * - Item
     - Figures
     - Effect at the chip
   * - Setup at ss, func and capture
     - -0.071 ns on 17 of 31,802 endpoints (0.622 ns in all), all of them
       registers of stream buffers 0 and 1. Twelve paths start at the
       prefetch's capture_valid[0], three at its update_address[7] and two
       at u_ctrl restart_entry[2], and the worst runs from capture_valid[0]
       to stream buffer 0's slot_address registers. Setup is met at tt
       (+3.741 ns), at ff (+4.591 ns in func, +4.215 ns in capture) and in
       shift at ss (+2.998 ns).
     - none at the ports, which meet their shares (see Port budgets), but
       the block is not timed clean at 12 ns at ss
   * - Slew
     - 572 pins over 0.5 ns at ss, 57 at tt and 14 at ff in every mode, the
       worst two at 2.344 ns at ss (1.540 ns at tt, 1.054 ns at ff), the B1
       input of u_cond_tree _10521_ and the antenna diode ANTENNA_284
     - inside the block, no port pin among them
   * - Clock insertion and skew (clock-tree script)
     - at ss, seq 3.272 to 3.913 ns in func and capture and 3.391 to
       4.032 ns in shift (skew 0.641 ns), against the specification's
       3.5 ns and 0.6 ns, with adc and apb met
     - the chip must balance against the measured insertion, not 3.5 ns
   * - SRAM read net of one capture register (final floorplan check)
     - the SRAM read data of u_prefetch capture_data[88] passes a
       clkdlybuf4s15_1 that the second round of the ECO stage inserted,
       because the first round released the do-not-touch on the SRAM read
       nets. Commit 60845d1 fixes this. Run 25, which ran it, did not
       finish, but the floorplan check found all 256 capture registers
       driven directly by their SRAM pin on its ECO stage's routing.
     - none at the ports, and sign-off times the read path to that register
       with the buffer in place (see SRAM views)

Further limitations, which sign-off does not judge:

- The APB domain is not captured and the SRAM macros are outside the scan
  test (see Test).
- All figures through the SRAM macros, the macro power and the IR drop are
  estimates on the typical view (see SRAM views).
- The clock-tree script's insertion range at tt, the scan_en budget in
  shift and the Liberty models' optimism were not measured on run 24.
- The sign-off DRC of run 24 did not check metal density, and DRC and LVS
  treat the SRAM macros as black boxes. The routing check notes that the
  router's checker skips some LEF58_ENCLOSURE rules.
- The equivalence checks compare the netlists with scan_en low only. The
  scan paths are covered by the scan flush instead.
- The bench does not shift. Shift is covered by the scan flush and the
  capture pulses by the OCC simulation, both on the final netlist of run 24.
