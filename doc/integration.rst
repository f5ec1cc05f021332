Integration notes
=================

``cbu`` is the conditional branch unit of the pattern generator. It is
delivered to chip integration as a hard block on sky130_fd_sc_hd, with its
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros inside. The block is not
signed off yet. Figures in these notes that depend on the layout are the
plan's estimates unless a run is named, and the measured values are in the
README and runs/. Until sign-off passes, every open item stands in
signoff/pending.

Ports
-----

The interface specification lists every port with its direction, width,
clock and budget, and defines the behaviour at the ports. The groups are as
follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Clock
     - Outside share of the period
   * - Vector load
     - west
     - seq_clk
     - input 5.4 ns, vload_ready output 5.4 ns
   * - Vector out
     - west
     - seq_clk
     - output 4.8 ns
   * - Pin capture
     - west
     - seq_clk
     - input 6.0 ns
   * - ADC samples
     - west
     - adc_clk
     - input 4.0 ns
   * - APB
     - south
     - apb_clk
     - input and output 20 ns
   * - Branch events
     - south
     - seq_clk
     - output 6.0 ns
   * - Scan
     - south
     - test_clk
     - input and output 10 ns
   * - Clocks, resets, test_mode
     - south
     - none
     - none

The budgets count from the mean clock arrival at the block's port registers,
so the chip times its side of each path against that arrival. Each input is
timed with a sky130_fd_sc_hd__buf_2 driver and must hold for 0 ns after its
clock edge, and each output drives a 15 fF load. No APB input reaches an APB
output without a register.

The west-edge pins must be kept in the order as built, which is the
neighbour's order. From north to south they are the vector load, vector out,
pin capture and ADC sample ports, with bit 0 of each bus at the north end.
The LEF gives the order and position of every pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Use
   * - seq_clk
     - 12.0 ns
     - chip clock generator
     - sequencer, vector memory, loader, pin capture, condition tree
   * - adc_clk
     - 10.0 ns
     - converter front end
     - analog front, flag FIFO writer
   * - apb_clk
     - 40.0 ns
     - control fabric
     - APB slave
   * - test_clk
     - 40.0 ns
     - tester pins
     - scan shift only

The four clocks are asynchronous to each other, and every crossing is
synchronized inside the block. The chip may run them with any phase
relation. seq_clk must have a duty cycle of 50%, because the SRAM read data
follows its falling edge and the constraints assume that edge at 6.0 ns.

The insertion delay from each block clock pin through the OCC to every flop
and SRAM clock pin is specified at 3.5 ns in all three modes, so that it can
be balanced with the formatter. Run 9 misses it: its seq_clk sinks lie
between 5.5 and 7.6 ns and its adc_clk sinks between 3.7 and 5.0 ns at ss in
func. The as-built latency is given by the Liberty view and the run records.

Resets
------

seq_rst_n, adc_rst_n and apb_rst_n are active low, asserted asynchronously
and released synchronously inside the block. Each must be held low for at
least 320 ns while seq_clk, adc_clk and apb_clk run. The resets may be
asserted and released in any order and may overlap. Each reset alone may be
applied in mid-traffic, with the effects given in the interface
specification. The vector memory keeps its contents through every reset.
vload_ready stays low while seq_rst_n is low and for up to four seq_clk
cycles after it rises, and an APB access to a domain in reset ends with
pslverr.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the registers
   * - functional
     - 0
     - 0
     - seq_clk, adc_clk, apb_clk
   * - scan shift
     - 1
     - 1
     - test_clk at every scanned register
   * - at-speed capture
     - 1
     - 0
     - two pulses of seq_clk and of adc_clk from the OCCs, APB domain on
       idle test_clk

The chip's test controller must do the following.

- Set test_mode before the test starts and hold it static. It is changed
  only while the block's clocks are stopped low, and the three resets are
  asserted after leaving test mode, since the registers then hold scan data.
- Hold seq_rst_n, adc_rst_n and apb_rst_n high in shift and capture.
- Shift with scan_en high and test_clk at up to 25 MHz through the K chains
  (scan_in, scan_out). No chain holds more than 550 flops, and K is given with
  the netlist.
- For a capture, stop test_clk low, then lower scan_en. Keep seq_clk and
  adc_clk running at their functional periods and hold scan_en low for at
  least 16 seq_clk cycles (192 ns), with test_clk low throughout. Then raise
  scan_en before test_clk starts again. scan_en is timed to test_clk with a
  10 ns budget.

Each OCC gives exactly two pulses of its functional clock per capture. Paths
between domains are not captured.

Power
-----

The supply nets are VPWR and VGND, and the block's supply pins are on its met5
straps, which run east-west across the block. The chip grid must feed every
strap at both its west and east ends. Signals use met1 to met4 and the grid
uses met4 and met5, so no chip wiring may cross the block.

The static drop inside the block is held to 3% of the supply (48 mV at
1.60 V) on each net, counted from the block's own supply pins at the slow
corner, with 6 mW for each SRAM macro. This is the block's share. The chip's
own drop up to those pins adds to it, and the chip's limit must cover both.
The plan estimated the block's power at about 83 mW (52 mA) at the slow
corner and its drop at about 12 mV. Run 9's sign-off run gives 163 mW with
the bench's workload activity and 6 mW for each macro (85 mW in the macros,
25 mW in the clock tree), and a static drop of 0.30% on each net.

Hand-off views
--------------

``make`` (or ``make views``) builds every view from a clean checkout into
build/views. None of them is committed. They were last built from run 9,
which is routed but not signed off (README), so its Liberty views carry that
run's timing misses.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - routed block
   * - LEF
     - abstract with every pin as built and the obstructions
   * - Liberty
     - block timing at ss_100C_1v60 and ff_n40C_1v95
   * - Netlist
     - final Verilog netlist with scan
   * - SPEF
     - parasitics of the routed block, as the flow's final stage extracts them
   * - SDC
     - constraints for func, shift and capture

The pin order as built and the simulation of the OCC pulses are handed over
with the views. The SRAM macros have a typical-corner Liberty model only, so
every timing figure through a macro is an estimate.

Known limitations
-----------------

The APB domain is shifted but never captured. It has no OCC, and in capture
it runs on test_clk, which gives no capture pulse, so the logic of the APB
bridge is not covered by at-speed capture. The SRAM macros are outside the scan test.
They can be tested functionally by loading vectors through the vector load
port and streaming them out.
