Oxpecker-CBU plan
=================

The conditional branch unit streams 128-bit test vectors to the pin formatter
at one vector per seq_clk cycle and changes the stream on conditions computed
from 12 digitized analog channels and 32 captured pin states. It is one flat
block, ``cbu``, on sky130_fd_sc_hd with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros. What is seen at its ports and registers is defined in the interface
specification. This document gives the structure that implements it, with
its floorplan, clocking and budgets.

Figures marked as estimates come from the plan's own arithmetic. The trial
netlist and the routed block replace them, and the runs record the measured
values.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - cbu_adc_front
     - adc_clk
     - sample registers, raw and average windows, fill guard
   * - cbu_flag_cdc
     - adc_clk to seq_clk
     - asynchronous FIFO of flag pairs, 8 entries of 24 bits, Gray pointers
   * - cbu_pin_match
     - seq_clk
     - pcap register, expect and mask delay line, match register
   * - cbu_cond_tree
     - seq_clk
     - NUM_CONDITIONS conditions of two masked product terms, condition register
   * - cbu_seq_ctrl
     - seq_clk
     - start check, successor tables, branch decision, loop counters, stream
       assignment
   * - cbu_prefetch
     - seq_clk
     - two stream buffers with their fetch engines, bank read schedule,
       capture registers
   * - cbu_vout
     - seq_clk
     - stream select and vector output register
   * - cbu_loader
     - seq_clk
     - vload handshake, skid register, collision hold, write registers
   * - cbu_vmem
     - seq_clk
     - two banks of four SRAM wrappers
   * - cbu_events
     - seq_clk
     - branch event outputs
   * - cbu_seq_regs, cbu_adc_regs
     - seq_clk, adc_clk
     - register files
   * - cbu_sequencer
     - seq_clk
     - groups the seq_clk datapath units above
   * - cbu_apb_bridge
     - apb_clk
     - APB3 slave and four-phase requests to the register domains
   * - cbu_reg_target
     - seq_clk, adc_clk
     - target side of the four-phase handshake
   * - cbu_occ (two copies)
     - seq_clk, adc_clk
     - on-chip clock controller
   * - cbu_sram, cbu_clock_gate, cbu_clock_mux, cbu_gated_clock_mux,
       cbu_sync, cbu_reset_sync
     - any
     - wrappers of the SRAM macro, the register clock gates
       (sky130_fd_sc_hd__sdlclkp), the NAND clock multiplexers (with the
       gate latch in the OCCs) and the synchronizers

Size
----

The size is counted in logic cells as sign-off counts them, which are all
synthesized cells, flops included, with buffers and ties left out. The
estimate below is for 16 conditions. Each condition holds 224 configuration
bits (two terms of 56 care and 56 value bits) and adds about 224 flops and
570 cells.

.. list-table:: Cell estimate
   :header-rows: 1

   * - Unit group
     - Flops
     - Cells, flops included
   * - Condition tree with its configuration
     - 3,600
     - 7,000
   * - Register files, readback and bridge
     - 800
     - 6,000
   * - Sequencer control, prefetch, output, pin match, loader
     - 3,400
     - 8,900
   * - Analog front and flag crossing
     - 2,400
     - 5,500
   * - OCCs, synchronizers, events
     - 50
     - 350
   * - Total at 16 conditions
     - 10,250
     - 27,750
   * - Total at 24 conditions
     - 12,040
     - 32,310

The sequencer row is counted from the structure described below. The two stream
buffers hold six vectors each (1,536 bits) with their tags (about 180), the
capture registers take 256, the output register 129, the response delay line up
to nine stages of expect, mask and valid (585), pin capture and match 64, the
loader's skid and write registers 278, and the sequencer control with its
successor tables and loop counters about 350.

The branch decision fields and the loader hold add 2 x (NUM_CONDITIONS + 5)
+ 2 flops, 60 at 24 conditions. The update of held copies adds 120 slot
address bits, 139 bits of update registers and 36 row bits behind the read
ports, and an update select on each of the 1,536 slot data bits. The
synthesized netlist at 24 conditions had 12,819 flops in 37,843 cells
before the update, and has 13,358 flops and latches in 43,165 cells with
it (39,800 without buffers and ties, from run 22's synthesis), 17% above
the planned 34,000. NUM_CONDITIONS stays at 24, because the outline was
fixed at RTL freeze and the update came after it.

NUM_CONDITIONS may be set from 12 to 24. It is fixed at the trial netlist to
the value whose measured cell count comes nearest 34,000. The estimate puts
that value at 24, about 5% short of 34,000. If the measured count is still
off at the end of the range, the planned size is corrected in this plan, and
the design is neither padded nor cut. The
condition index in the branch table is five bits wide for every legal value.

The locked cell figure (68,000) is twice the planned size and serves as a
ceiling, because synthesis settings alone move the count by half. The planned
size is held through NUM_CONDITIONS, not through the lock.

Sequencer
---------

Vector memory
~~~~~~~~~~~~~

Bank b (b = 0, 1) holds the vectors whose address bit 0 is b, at row
address[9:1]. Each bank has four macros, one for each 32-bit field. Port 1 of
the four macros of a bank shares one chip select and one row register, so
the bank reads one whole vector a cycle. Port 0 is used only to write (web0
and the byte masks are tied active) and its read data is not used. Port 0
has one chip-select register for each bank and one row and data register
set shared by both banks.

A row register loaded at edge e is sampled by the macro at edge e+1. Read
data is valid after the falling edge in that cycle and is loaded into the
bank's 128-bit capture register at edge e+2. Nothing lies between dout1 and
the capture register.

Stream buffers and bank schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are two stream buffers, A and B, each a FIFO of six vectors with its
own fetch engine. A free-running phase bit toggles every cycle. Buffer A may
read bank ``phase`` and buffer B bank ``~phase`` in each cycle, so the two
buffers never want the same bank in the same cycle. A buffer issues a read
for its next address only when that address lies in the bank it owns in the
cycle and the FIFO has room for the read, counting the reads in flight. A
stream that starts on the wrong bank waits one cycle. Once a buffer streams
one vector a cycle it stays in step with the schedule.

The phase bit is held in two registers, each toggled from its own output so
that synthesis keeps both. One drives the read issue of both buffers and the
bank owner muxes. The other drives the arrival muxes behind the capture
registers, whose 300 selects are spread over the west band and the read
channels.

Each fetched vector carries a tag. The tag tells whether the vector is the
source of the next entry along the buffer's stream and gives that entry's
index, kind, polarity, counter and condition index. The fetch engine keeps
the index of the next entry along its stream. It starts at the entry that
the successor table gives for the stream's first address and moves to that
entry's fall-through successor when the fetch address passes the entry's
source.

Each buffer keeps the decision fields of its head in a register beside slot
0. The register is loaded at the same edges as slot 0, from the decoded tag
that enters the slot.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - condition select
     - NUM_CONDITIONS
     - one-hot of the condition index for a conditional entry, zero for
       every other kind and for an index of NUM_CONDITIONS or more
   * - counter select
     - 4
     - one-hot of the counter for a loop entry, zero otherwise
   * - fixed
     - 1
     - the polarity for a conditional entry, 1 for an unconditional entry,
       0 for a loop or halt entry

An assertion in the stream buffer checks in every bench run that the fields
equal the decode of the head's tag while the buffer holds a vector.

One buffer is active and feeds vout. The other holds the target stream of
the next branch along the active stream. Each buffer has a two-bit epoch
count that advances when the buffer is flushed. Reads carry the epoch, and a
read whose epoch is stale when it reaches the FIFO is dropped. A one-bit
epoch is not enough, because a buffer can be flushed on two consecutive
edges (a taken branch followed at once by an untaken one) while a read is
still in flight, and that read would then match again.

Each slot also keeps the vector address of its vector. A port 0 write is
copied into an update register set (valid, address, data) at the edge at
which the macro writes, and at the next edge every slot of either buffer
that holds the written vector takes the new data. So does a vector that
enters a FIFO at that edge from a capture register, since it was read one
edge before the write. A read sampled at the write edge is of another row
(the loader's hold), and every later read returns the new contents, so no
copy older than the write survives it by more than one edge. Without the
update, the buffer holding the next target stream could replay a copy
fetched before the write after the active stream had output the new
contents.

The fill count of each FIFO is one-hot, so the push slot enables and the
head valid flag come from flops with one gate between.

A read tag is used only when its vector is pushed, which needs the capture
valid flag, and that flag follows the bank's read enable through the same
three stages as the tag. The enable on the bank 1 tag register therefore
only saves switching: a formal check of the prefetch unit with free inputs,
run once by hand and not kept in the repository, found every output equal
with the enable tied high, which is why its mutant survives.

Branch decision
~~~~~~~~~~~~~~~

When the head of the active buffer carries a source tag and is loaded into
vout_data at edge d, the decision register is loaded at the same edge from
the head's decision fields, the condition register and the loop counters. A
head is taken when the OR of the condition register masked by the condition
select differs from the fixed bit, or when the counter named by the counter
select is not zero. The decision is therefore an AND-OR of NUM_CONDITIONS
inputs with no mux on the condition index (run 17's path from the tag
through the index mux missed setup by 0.121 ns). From edge d+1
vout loads from the buffer that the decision selects. The buffer that is not
chosen is flushed and then fetches the target stream of the entry that
follows the decision (the successor of S after an untaken branch, the
successor of T after a taken one). With a fetch latency of 4 cycles the
target is ready 6 or 7 cycles after the decision, so a segment of 8 vectors
leaves one cycle of margin. The decision register is replicated so that each
copy drives at most 16 select bits of the 128-bit output multiplexer.

Successor tables
~~~~~~~~~~~~~~~~

At start the sequencer walks the 16 entries, one a cycle, and computes for
each entry its fall-through successor (the smallest valid source greater
than S) and its target successor (the smallest valid source at or after T).
The same walk finds the start successor and makes the error checks of the
interface specification.

Loader
~~~~~~

A vload transfer is accepted into a two-entry skid queue when vload_ready is
high. The head entry is written when its row differs from the row that its
bank is read at in the same cycle, and held otherwise. The hold compares the
vector address of each of the two slots with the fetch address of each
stream that issues a read in the cycle, and a copy of the read pointer kept
for the hold selects the head slot's result. A stream issues only in the
bank that it owns, so a match on the whole 10-bit address is a match on
the row of the head's bank, and the hold is the same in every cycle as the
compare with the bank's row. Neither the bank owner mux nor the 138 selects
of the head mux lie on the path to the chip-select registers (run 17's path
through them missed setup by 0.103 ns). The row and data
registers that drive port 0 of the macros take the head entry at every edge,
and one chip-select register for each bank, which drives all four macros of
the bank, is set for the cycle of the write. The queue is a ring of two slots
with a flag for each. A free slot takes the port at every edge whether
vload_valid is high or not, so the enables of the 276 slot bits come from the
flags alone, and vload_valid and the collision hold reach only the flags and
pointers.

A transfer alone in the queue moves to the write registers at the latest
in the cycle that starts four edges after its acceptance (four cycles of
hold), and the macro writes it two edges later. A transfer accepted behind
another finds that one at the head of the queue, where it waits at most
five cycles, and then waits its own four. The write of a transfer accepted
at edge a therefore lands by edge a+6 when it is alone and by a+11 in any
case. With the update of held copies, every vector loaded into vout_data
from the second edge after the write carries the new contents, which is
the interface specification's bound of thirteen edges. The stream model
holds one load at a time and checks the bound of eight for that case. The
write registers are loaded by edge a+10 at the latest, and the chip
selects have no reset, so a seq_rst_n that falls after that edge leaves
the write to complete, and one that falls earlier can drop the transfer.

The row and data registers of port 0 and the port 1 row registers have no
reset. The chip-select registers have no reset either and are loaded at
clock edges from control registers that seq_rst_n clears. Every register
that drives a port 0 pin therefore changes only at a clock edge, whatever the
timing of the reset. A reset that clears the control before the edge that
would load the chip select cancels the write. A reset after that edge lets
the write complete with its own row and data. Because a single flop per
bank decides the write, an asynchronous seq_rst_n cancels a whole write or
none, and it never moves the address or changes the data. A simulation
cannot show a partial write at an asynchronous edge, so this argument is the
check for that case.

Register access
---------------

The APB bridge registers every APB output. A transfer to a register domain
raises a level request that the target synchronizes. The bridge holds the
address, write data and direction of the access in registers without reset,
which change only when a new request is prepared with the acknowledge low.
After its reset, a target accepts a request only once it has seen the
request low. It performs the access once, holds the read data and the error
flag in registers and raises the acknowledge, which the bridge synchronizes.
The bridge ends the access with apb_pready and drops the request, and the
target drops the acknowledge when it sees the request low. The bridge also
synchronizes the reset of each target and ends an access with pslverr when
the target is in reset or enters it.

The seq_clk register file reads from its own copy of the address, which
loads while the synchronized request is high, through a registered readback
of the branch table, of the condition words and of the low block, and then a
final select. A target takes the read data two edges after its access
strobe. The copy loads at the strobe and again, with the same address, at
the next edge. The readback of the condition words, whose select reaches
configuration registers across the whole tree region (run 11: -1.249 ns at
sign-off), is therefore constrained as a two-cycle path from the copy, and
an assertion in the sequencer checks in every bench run that the copy does
not change at the edge after the strobe. The branch table and the low block
keep one edge each. Writes decode the bridge's address directly at the
access strobe.

Three conditions in this path change nothing that the interface
specification defines, so the bench's mutants of them survive. The bridge
loads apb_prdata only at the edge that completes an access and clears it
only at the edge that refuses one. The loads in the other request cycles,
which the two APB mutants force or invert, change apb_prdata only while
apb_pready is low, where the specification leaves it undefined. A formal
check of the bridge with free inputs, run once by hand and not kept in the
repository, showed apb_pready, apb_pslverr and every other output equal,
and apb_prdata equal whenever apb_pready is high. The
conditions keep apb_prdata steady while an access waits and serve no
specified function. The seq register file's address copy loads only while
the synchronized request qualifies reg_addr. Its mutant loads it on every
other edge instead, and both hold the same stable address from the access
strobe until the read data is taken, because the bridge changes reg_addr
only after the acknowledge has fallen. The qualification is what the
crossing check and the two-cycle path rely on, so it serves the crossing,
not a function that a port shows.

Flag crossing
-------------

The writer pushes the OR of two cycles' flags every second adc_clk cycle, so
it writes at 50 MHz into a reader that pops at up to 83.3 MHz. The reader pops
one entry a seq_clk cycle while the FIFO is not empty and holds its output
register otherwise. Both sides take seq_rst_n and adc_rst_n through their own
synchronizers, which assert synchronously as well. While the reader sees
either reset, it pops nothing, keeps its read pointer and its write-pointer
synchronizer cleared, and loads zero flags. While the writer sees either
reset, it stops pushing and holds its write pointer until it sees that the
reader is in reset, and only then clears it. The write pointer therefore
never changes by more than one Gray step while the reader samples it, and
the flags at the condition tree change only at clock edges.

Resets
------

Each domain has its own active-low reset (seq_rst_n, adc_rst_n, apb_rst_n).
It is asserted asynchronously at the registers of its domain and released
through a reset synchronizer. The exceptions are the registers without reset
on the write paths (see Loader and Register access) and the flag FIFO, whose
sides take both resets through synchronizers that assert synchronously. The
resets may be asserted and released in any order and may overlap.

The minimum length of 320 ns (eight apb_clk cycles) is set by the longest
sequence that must finish while a reset is low. It assumes seq_clk, adc_clk
and apb_clk running at their nominal periods, and each synchronizer taking up
to three edges of its clock.

.. list-table:: Sequences that a reset must cover
   :header-rows: 1

   * - Reset
     - Sequence
     - Worst time
   * - seq_rst_n or adc_rst_n
     - the bridge's synchronizer sees the target's reset (3 apb_clk edges),
       the bridge ends the access and drops the request (1 edge), and the
       target sees the request low (3 seq_clk edges)
     - 120 + 40 + 36 = 196 ns
   * - seq_rst_n or adc_rst_n
     - the FIFO reader sees the reset (3 seq_clk edges), and the writer sees
       the reader in reset and clears its pointer (4 adc_clk edges)
     - 36 + 40 = 76 ns
   * - apb_rst_n
     - each target sees the request low (3 seq_clk edges) and drops its
       acknowledge (1 edge) before the bridge's acknowledge synchronizers
       are released
     - 48 ns

The longest sequence takes 196 ns. The 320 ns minimum covers it with 124 ns
to spare, and it spans at least 26 cycles of seq_clk and 32 of adc_clk, so
every synchronizer and pipeline of the other domains sees it.

What each reset alone does is defined in the interface specification. The
table below gives how the structure achieves it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect inside the block
   * - seq_rst_n
     - The sequencer stops and vout_valid falls. The seq register file, the
       loop counters and every other seq_clk register with a reset are
       cleared. vload_ready is
       held low and a pending transfer is dropped, while a write already
       loaded into the chip-select register completes (see Loader). Both
       sides of the flag FIFO are cleared. The bridge ends an access to the
       seq domain with pslverr. The vector memory keeps its contents.
   * - adc_rst_n
     - The sample registers, fill counts, running sums, thresholds and the
       sample counter are cleared, and the average flags stay low until
       eight valid samples have entered. Both sides of the flag FIFO are
       cleared, so from the third seq_clk edge after the fall a running
       sequence goes on with zero analog flags until the first pair taken
       after the later release of the two resets arrives. The bridge ends an access
       to the adc domain with pslverr.
   * - apb_rst_n
     - The bridge and its request are cleared. A target that has taken the
       request completes the access with the unchanged address and data,
       and a target that has not taken it never does, so a cut write is
       done whole or not at all. Both register files keep their contents.

Clocks and test
---------------

Each OCC has a clock mux that selects test_clk when test_mode and scan_en are
high, with a clock gate on its functional leg. The mux is built from NAND
cells for its delay (see Clock tree). The gate is a latch
(sky130_fd_sc_hd__dlxtn) that is transparent while the functional clock is
low, and its output is the third input of the functional leg's NAND
(sky130_fd_sc_hd__nand3b), beside the clock and the inverted select. The latch
output changes only while the clock is low, when that NAND holds its output
high, so the gated clock has no glitch. The gate is open in functional mode
and, in capture mode, for exactly two pulses. Its control registers run on the
free-running functional clock, synchronize scan_en, and open the gate for two
cycles after seeing it fall. The APB domain's clock is test_clk when test_mode
is high.

Register groups that change rarely are clocked through
sky130_fd_sc_hd__sdlclkp gates whose scan enable is scan_en. These are each
32-bit word of a condition's configuration, each branch table entry and each
adc threshold word. A gate for each word lets a write load the word's
registers directly, without a hold multiplexer in front of every bit.

Scan and test
-------------

The block is full scan. Every flop is a scan flop except the control
registers of the two OCCs. The reset synchronizers are on the chains too. The resets are held
high by the tester in shift and capture, so no shifted value can reset a
domain. The SRAM macros are outside the scan test, and their read data is an
unknown value to the pattern generator in capture.

.. list-table::
   :header-rows: 1

   * - Mode
     - OCC mux
     - OCC gate
     - APB domain
   * - functional
     - functional clock
     - open
     - apb_clk
   * - scan shift
     - test_clk
     - closed
     - test_clk
   * - at-speed capture
     - gated functional clock
     - two pulses after scan_en falls
     - test_clk, idle

In capture, each OCC's control registers see the fall of scan_en through a
two-flop synchronizer and open the gate for one launch and one capture pulse
at the functional period. The gate then stays closed until scan_en has risen
and fallen again. Synchronization, the two pulses and margin fit well inside
the 16 cycles of seq_clk (192 ns) for which the interface specification
requires scan_en to stay low. test_clk is held low while scan_en changes, so
the mux never switches on a high clock. Paths between domains are not
captured.

Scan chains hold at most 550 flops each, against a limit of 600, and the
margin leaves room for ECO flops. A chain never leaves its domain. All flops
of a domain are clocked in shift from test_clk through that domain's own tree,
with skew held to 0.6 ns, so no lockup element is needed. The number of
chains K is fixed at the trial netlist as the sum over the domains of the
flop count divided by 550, rounded up.

.. list-table:: Scan chains at 24 conditions (estimate)
   :header-rows: 1

   * - Domain
     - Scanned flops
     - Chains
   * - seq_clk
     - 9,440
     - 18
   * - adc_clk
     - 2,450
     - 5
   * - apb_clk
     - 110
     - 1
   * - Total
     - 12,000
     - K = 24

A load of a 550-flop chain takes 22 us at the 40 ns test_clk period.

The APB domain is shifted but never captured. It has no OCC, and test_clk,
its clock in test mode, is used for shift only and stays idle in capture.
Shift tests the domain's chain, but the logic between the bridge's registers
is not covered by capture. This is a known test limitation of the block.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers of the
domain. The share inside the block is the period less the outside delay and
the setup uncertainty (3% of the period). It covers the clock-to-output or
setup time of the port register and the wire to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock and period
     - Outside
     - Uncertainty
     - Inside
   * - vload_valid, vload_addr, vload_data
     - seq_clk, 12.0 ns
     - 5.4 ns
     - 0.36 ns
     - 6.24 ns
   * - vload_ready
     - seq_clk, 12.0 ns
     - 5.4 ns
     - 0.36 ns
     - 6.24 ns
   * - vout_valid, vout_data
     - seq_clk, 12.0 ns
     - 4.8 ns
     - 0.36 ns
     - 6.84 ns
   * - pcap_data
     - seq_clk, 12.0 ns
     - 6.0 ns
     - 0.36 ns
     - 5.64 ns
   * - evt_valid, evt_taken, evt_entry
     - seq_clk, 12.0 ns
     - 6.0 ns
     - 0.36 ns
     - 5.64 ns
   * - adc_valid, adc_data
     - adc_clk, 10.0 ns
     - 4.0 ns
     - 0.30 ns
     - 5.70 ns
   * - APB inputs and outputs
     - apb_clk, 40.0 ns
     - 20 ns
     - 1.20 ns
     - 18.8 ns
   * - scan_en, scan_in, scan_out
     - test_clk, 40.0 ns
     - 10 ns
     - 1.20 ns
     - 28.8 ns

An APB input and an APB output together take the whole 40 ns period, so no
combinational path may run from an APB input to an APB output, and the
bridge registers every output. Every input holds for 0 ns, so an input path
must be longer than the hold time of its register plus 50 ps and the
register's offset from the mean arrival. In shift and capture the port
registers are clocked by test_clk or through the OCCs, so the implementation
flow, which runs without a mode, times every port against test_clk as well
and repairs those hold paths too (run 11 missed them by 20 ps at ff). The
loader registers sit up to
about 1.2 mm of wire south of the vload pins (see Clock tree), which the
6.24 ns share covers with buffering.

SRAM read
~~~~~~~~~

The read data of port 1 follows the falling edge of clk1, so the path from
dout1 to the capture register has half a cycle. The typical-only Liberty
model of the macro gives 0.38 to 0.53 ns from the falling edge to dout1, and
sign-off adds 10% to instances that have only a typical view.

.. list-table:: Half-cycle read at seq_clk (estimate)
   :header-rows: 1

   * - Item
     - Time
   * - Falling edge to rising edge
     - 6.00 ns
   * - Setup uncertainty
     - -0.36 ns
   * - dout1 delay with derate
     - -0.58 ns
   * - Capture register setup at ss
     - -0.20 ns
   * - Left for wire and for skew between clk1 and the capture register
     - 4.86 ns

dout1 can drive at most 27.6 fF, which is about 100 um of route and one flop
input, so the capture register is placed in the read channel next to the
pins. The margin also absorbs duty-cycle distortion of the falling edge in
the tree. The real slow-corner delay of the macro is not modelled, so these
figures are estimates. The address and chip-select paths of both ports are
full-cycle paths from registers in the channels, limited by the 40 ps slew
of the address pins (see Floorplan).

Branch pipeline
~~~~~~~~~~~~~~~

The branch latency counts seq_clk edges from the condition tree input
registers to the first vector after the branch at vout_data. With d the edge
at which vout_data loads the source vector S, the pipeline is as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - d-2
     - condition tree inputs (24 analog flags from the FIFO reader and 32
       pin match bits)
   * - d-1
     - condition register, one bit a condition
   * - d
     - decision register copies, and vout_data with S
   * - d+1
     - vout_data with the first vector after S

The latency is 3 cycles against the limit of 6. The 3 spare cycles are kept
for retiming the select fan-out if placement needs it, and are not used by
the present structure.

The decision path runs from the condition register and the head's decision
fields through the AND-OR, the polarity, the active buffer's select and the
branch term to the decision copies in the west band. At global placement
(the place stage's buffering, ideal clocks, ss) it has 3.20 ns of slack,
where run 17's structure had 1.04 ns there and -0.121 ns at sign-off.

Condition tree
~~~~~~~~~~~~~~

The condition tree turns the 56 inputs into NUM_CONDITIONS sums in one
cycle. A term compares each input with its value bit under its care bit (one
complex gate a bit), ANDs the 56 results in three levels of four-input
gates, and the condition ORs its two terms. Each input fans out to
2 x NUM_CONDITIONS term inputs (48 at 24 conditions) through two buffer
levels. About eight gate levels at roughly 0.3 ns each at ss, with clock to
output and setup, take about 3.1 ns of the 11.64 ns left after uncertainty
(estimate). The tree is therefore limited by its wiring, not by its depth,
and is placed beside the pin match and the FIFO reader with its
configuration registers around it. The path from the condition register
through the 5-bit condition select, the polarity and the loop counter test to
the decision copies is equally short.

Crossings
~~~~~~~~~

Every path between clocks passes through a synchronizer or the flag FIFO.
Each is bounded by a maximum delay of 10 ns with its hold check removed, and
no clock groups are used. The bound is below the 12 ns and 20 ns intervals
at which the FIFO's read and write pointers can change, so the bits of a
Gray pointer settle before its next step.

Floorplan
---------

Outline
~~~~~~~

The outline is rectangular, 1.6:1 with the west edge long. It is fixed at RTL
freeze from the synthesized area at a starting utilization of 46%, counting
macros and cells over the core. The first estimate uses the macro area and
the cell area at 24 conditions.

.. list-table:: First outline estimate (estimate)
   :header-rows: 1

   * - Item
     - Value
   * - Macro area, 8 x 683.1 x 416.54 um
     - 2.276 mm2
   * - Cell area, 12,040 flops at 28 um2 and 20,270 other cells at 6.5 um2,
       plus 5% for buffers, ties and clock tree
     - 0.49 mm2
   * - Core area at 46%, (2.276 + 0.49) / 0.46
     - 6.02 mm2
   * - Core, 1.6:1
     - 1.94 mm east-west by 3.11 mm north-south
   * - Die, with a 10 um margin on each side
     - 1.96 mm by 3.13 mm

At 16 conditions the cell area is about 0.42 mm2 and the core about 1.91 by
3.07 mm. Well taps add a further 1 to 2% of the core to the utilization that
sign-off reports after placement.

The RTL was frozen at commit 51121ce, and the outline was fixed then from
the scan-inserted netlist at 24 conditions, as the flow's floorplan reads it.
A later RTL change needs a reason from a report, a review or a failing test,
named with the change. The die is on the
site and row grid, with the core about 10 um inside it.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cell area, macros excluded
     - 538,940 um2 (37,267 cells)
   * - Scan-inserted cell area at the floorplan, taps excluded
     - 609,170 um2
   * - Macro area
     - 2,276,308 um2
   * - Core at 46%, (0.609 + 2.276) / 0.46
     - 6.273 mm2 needed, 6.279 mm2 built (1,978.0 by 3,174.2 um)
   * - Die, 1.6:1 with the west edge long
     - 1,998.4 um east-west by 3,197.44 um north-south, 6.390 mm2

The read path change after the freeze (commit 259f61c, for the crossings
check) gives 539,545 um2 at synthesis (37,246 cells) and 609,850 um2 at the
floorplan, still 46.0% of the same core.

The update of held copies in the stream buffers (Stream buffers and bank
schedule) is a later change with a failing case as its reason. A vector
rewritten while the sequencer ran was output with the new contents on the
straight pass and then with the old contents when a branch replayed a copy
that the other buffer had fetched before the write (the bench's rewrite
test, and case 3 of the stream pipeline model). The same change makes the
FIFO fill count one-hot, for the setup path from the fill count into the
slots that run 20 missed at ss.

Macro array
~~~~~~~~~~~

The macros form a two-by-four array in the north-east corner of the core.
Each macro has pins on all four edges (port 1 data on the top edge in R0,
port 0 data on the bottom edge, controls on the sides), so every macro edge
faces a channel. Each bank takes two rows. The two rows of a bank face each
other with their port 1 edges, the upper row in MX above the lower row in R0,
across a read channel that holds the bank's 128 capture flops and the leaf
clock buffers of its macros.

A channel is sized for the wires that run along it, on met3 alone. The read
channel carries the 128 captured bits west together with about 12 address,
select and clock wires east, about 140 wires at the 0.68 um met3 pitch, or
95 um. The capture flops take the met1 tracks there, so the read channel is
100 um high. The north, middle and south channels carry at most about 80
wires (the 64 write data bits of a row's two macros with address and
controls) in 54 um, and are 60 um wide, as are the west and east channels.

The gap between the two columns is 150 um. It is the only way south for the
east fields' write data, addresses and read data other than the long way
round the west end of the array, and at 60 um global routing overflowed into
the macros on both sides of it (runs/routing.rst). At 150 um it has about 390
vertical tracks on met2 and met4 after derating.

.. list-table:: Array size
   :header-rows: 1

   * - Direction
     - Arithmetic
     - Size
   * - East-west
     - 2 x 683.1 + 60 (west channel) + 150 (column gap) + 60 (east channel)
     - 1,636 um
   * - North-south
     - 4 x 416.54 + 2 x 100 (read channels) + 3 x 60 (north, between the
       banks, south)
     - 2,046 um

The port 0 edges face the north channel, the channel between the banks and
the south channel. The SRAM address pins carry a 40 ps slew limit. Each is
driven by a final stage placed within about 50 um of the pin, and only pins
that still miss the limit after that are listed as macro pins, with their
measured slew. No signal or clock uses met5.

Soft blockages cover every macro channel, the read channels included, so
that the placer puts no logic there and only repair and clock buffers enter.
The capture flops are placed before global placement, each in the first free
site of the nearest row beside the dout1 pin that it samples, and are held
FIRM until global placement is done. With the read channels open, the placer had
filled the southern one with the stream buffers and the output select, whose
wires then overflowed its west mouth.

Logic regions
~~~~~~~~~~~~~

The array leaves a band about 0.34 mm wide along the west edge beside it and
a region about 1.06 mm high across the south of the core. These give about
2.9 mm2 for 0.61 mm2 of cells, about 21% density, which leaves room for the
buffers of the long west-edge buses. The placer is routability-driven, so
that it spreads the condition tree, whose broadcast inputs and configuration
writes overflowed at a uniform density.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band, beside the vload pins
     - buffers of the vload buses only, since it lies beyond the clock reach
   * - West band, beside the vout pins
     - the loader at the north end (see below), stream buffers, output
       select, decision copies, vout register
   * - Read channels
     - capture registers, address drivers and clock leaves placed by repair
       and the tree
   * - South region, west part
     - pin match and condition tree beside the pcap pins, analog front and
       FIFO writer beside the ADC pins, FIFO reader
   * - South region, middle and east
     - sequencer control and successor tables, register files, APB bridge,
       OCCs, events, clock entry points

The loader's 420 registers are set out before global placement on a grid
in the west band, x = 10 to 340 um and y = 1,700 to 1,950 um, and held FIRM
through it as the capture flops are (flow/scripts/loader_region.tcl). They
are released afterwards, and the loader's gates follow them. The grid lies
south of the vload pins, beside the vout pins. Without it, run 17's loader
registers lay anywhere from y = 362 to 3,055 um: vload_data[62] ran 4.73 ns
of buffered wire to a slot at x = 1,239 um, y = 362 um (-0.063 ns at
sign-off), and the slots beside the vload pins in the north-west corner
were the latest seq_clk sinks. A placement region (INCLUSIVE fence) there
made global placement diverge (GPL-0305).

Pins
~~~~

The west edge holds the 446 wide-interface pins (vload 140, vout 129, pcap 32,
adc 145) from north to south in the order of the interface specification,
bit 0 of each bus at the north end. On the 3.13 mm edge this is a pitch of
about 7.0 um, about ten met3 tracks a pin. The vload pins take the northern
0.98 mm, beside the northern read channel, the vout pins the next 0.90 mm,
beside the southern read channel, the pcap pins the next 0.22 mm, and the
adc pins the southern 1.02 mm beside the south region.

The south edge holds the other 96 pins and the 2K scan pins. With K = 24
(estimate) the 144 pins on 1.96 mm have a pitch of about 13.6 um, and K could
reach 114 before the pitch fell to 6 um. The clock pins are placed from the
sink locations, as the Clock tree section gives, each OCC beside its pin.
The APB ports, apb_clk and apb_rst_n lie beside the bridge, and the other
pins beside their logic.

Data flow
~~~~~~~~~

Vectors enter at the north of the west edge and run south to the loader,
whose write registers drive port 0 of all eight macros through the north
channel, the channel between the banks and the south channel. Read addresses
go from the sequencer control to the row registers at the read channels. Read
data is captured in the read channels, runs west along them to the stream
buffers in the west band, and leaves through the output select and the vout
register at the vout pins. The pcap pins lie at the south end of the vout
pins, and the expect and mask delay line runs from the vout register south to
the pin match. ADC samples enter in the south-west, where the analog front
and the FIFO writer sit, and the flags reach the condition tree beside the
pin match. The decision copies sit at the output select.

Clock tree
----------

Insertion delay is at most 3.5 ns at the slow corner from the block clock pin
through the OCC to every flop and SRAM clock pin, in all three modes, and skew
within a domain is at most 0.6 ns. Sign-off also limits the slew at register
and SRAM clock pins to 150 ps at the typical corner, every pin to 0.5 ns at
ss, and every net to a fanout of 24. The arrivals are taken late and derated
by 1.05, as the constraints set them, so the raw delay allowed is 3.33 ns.
Skew is the spread of these derated late arrivals within a domain, which is
1.05 times the raw spread. The early derate of 0.95 enters the setup and
hold checks, which sign-off judges. The five control registers of each OCC
are clocked ahead of its gate, clock only the OCC's own control and have no
paths to the domain's registers, so they are counted in neither insertion
nor skew.
The tree is judged at the tree step against 3.2 ns and 0.45 ns, which leaves
margin for routing and extraction.

The whole distribution is built by script from the placed sinks
(flow/scripts/clock_tree_build.tcl), and the tree step of the flow adds no
clock buffers of its own. The stock builder's H-tree and latency balancing
gave the seq_clk sinks 7 to 9 clkbuf_16 stages below the OCC, at 0.3 to 0.6
ns a stage, and 5.6 to 6.6 ns of insertion on this floorplan (runs 12 to 17).

Stage delays
~~~~~~~~~~~~

The table gives delays at ss_100C_1v60 from the Liberty tables, with clock
wire at 0.225 fF/um and 0.16 ohm/um, the flow's slow-corner value for met3
and met4. Wire resistance adds about 30 ps a millimetre at these lengths, so
a stage is set mostly by its driver and the capacitance that it drives.

.. list-table:: Clock stage delays at ss (estimate)
   :header-rows: 1

   * - Stage
     - Load
     - Delay
     - Output slew
   * - buf_2 driving the clock port (the constraints' driver)
     - 40 um, the OCC latch, the nand3b_4 clock pin and the control
       registers' clkbuf_4
     - 0.25 ns
     - 0.18 ns
   * - mux2_4, a single-cell OCC multiplexer
     - one clkinv_16 (38 fF)
     - 0.63 ns
     - 0.23 ns
   * - nand3b_4 and nand2_8, the OCC gate and multiplexer as built
     - one clkinv_16 (38 fF) and 20 um
     - 0.44 ns
     - 0.14 ns
   * - clkinv_16, tree stage
     - 800 um and the next clkinv_16
     - 0.33 ns
     - 0.25 ns
   * - clkinv_16, tree stage
     - 1,000 um and the next clkinv_16
     - 0.37 ns
     - 0.29 ns
   * - clkbuf_16, tree stage
     - 1,000 um and the next clkbuf_16
     - 0.58 ns
     - 0.37 ns
   * - clkinv_16, region driver
     - 500 um and 10 clkinv_8 leaves
     - 0.43 ns
     - 0.35 ns
   * - clkbuf_16, region driver
     - 500 um and 10 clkinv_8 leaves
     - 0.67 ns
     - 0.49 ns
   * - clkinv_8, leaf
     - 150 um and 20 scan flops
     - 0.25 to 0.31 ns
     - 0.17 ns (0.14 ns at tt)
   * - clkbuf_8 or clkinv_8, SRAM leaf
     - 20 um and one SRAM clock pin
     - 0.35 or 0.14 ns
     - 0.07 ns
   * - sdlclkp_4, register clock gate as a leaf
     - 80 um and 8 scan flops
     - 0.48 ns (0.26 ns at tt)
     - 0.21 ns (0.12 ns at tt)

A clkbuf_16 is two inverters, and its first one adds about 0.2 ns to every
stage without driving the wire. Over the 3 to 3.6 mm from the south edge to
the northern sinks, clkinv_16 stages of about 1 mm cost about 0.37 ns/mm and
clkbuf_16 stages 0.58 ns/mm, so the long branches are built from clkinv_16
and buffers are used only where a stage drives no long wire (leaves, and
region drivers that need the polarity). A clkinv_16 stage is limited to
0.32 pF of load, about 1.25 mm of bare wire, which takes 0.40 to 0.46 ns with
its wire and keeps its output slew under 0.36 ns at ss.

Sink groups
~~~~~~~~~~~

The seq_clk domain has about 10,100 flops and 16 SRAM clock pins, the
adc_clk domain about 2,570 flops and the apb domain 96. The groups below
are as placed in the first placement with the scripted tree (counts are
rounded).

.. list-table:: Sink groups
   :header-rows: 1

   * - Group
     - Sinks
     - Place (um)
     - Wire from the seq OCC (x 970)
   * - Sequencer control, condition tree, pin match, register files
     - about 3,000 ungated flops and 208 register clock gates with 5,800
       flops (24 to 32 a gate, spread over a median of 280 um)
     - south region, x 300 to 1,800, y 0 to 1,100
     - 0.1 to 1.9 mm
   * - Stream buffers, output select, vout register
     - about 1,300 flops
     - west band, x 200 to 400, y 1,100 to 2,200
     - 1.7 to 2.9 mm
   * - Loader slots and write registers
     - about 420 flops
     - west band, x 10 to 340, y 1,700 to 1,950 (placed grid)
     - 2.3 to 2.9 mm
   * - Capture registers, southern read channel
     - 128 flops
     - y 1,650, x 500 to 1,850
     - 1.9 to 2.5 mm
   * - Capture registers, northern read channel
     - 128 flops
     - y 2,650, x 500 to 1,850
     - 2.9 to 3.5 mm
   * - SRAM clock pins
     - 16 pins, each with its own leaf within 20 um
     - macro sides at x 412, 1,066, 1,245 and 1,899, y 1,227 to 3,078
     - 1.9 to 3.63 mm
   * - adc domain
     - about 1,900 ungated flops and 24 gates with 670 flops
     - south-west, x 0 to 350, y 0 to 1,300
     - 0.1 to 1.4 mm from the adc OCC

Structure
~~~~~~~~~

The whole distribution is built at the tree step by
flow/scripts/clock_tree_build.tcl, from the placed sinks, and balanced by
flow/scripts/clock_tree_balance.tcl. Its sizes are settings of the flow
(CLOCK_* in flow/config.mk). This is the second design of the distribution.
The first, a Steiner tree over the far regions, is described in
runs/clock_tree.rst with the reason it was replaced.

Each OCC is moved beside its clock pin before the tree is built. The clock
port drives only the OCC's gate latch, its functional leg and a clkbuf_4 for
its five control registers, so the port net is about 40 um long. The OCC's
gate and multiplexer are one wrapper (cbu_gated_clock_mux) with two NAND
stages on the clock path. A nand3b_4 on the functional leg takes the clock,
the inverted select and the output of a dlxtn_1 latch that holds the gate
enable, a nand2_4 takes test_clk, and a nand2_8 joins them. From the input of
the port's buf_2 driver to the multiplexer output this is about 0.69 ns at ss,
against 0.88 ns for the earlier dlclkp_4 gate ahead of a nand2b_4 leg, with
the same port driver and loads (estimates from the Liberty tables, rising
edge). The apb clock multiplexer has no gate and is the two-input wrapper
(cbu_clock_mux, nand2b_4 on the functional leg).

The test_clk pin sits beside seq_clk, because the seq tree is the latest in
shift. The port net drives the seq multiplexer's test leg alone, and a
clkbuf_16 beside the pin drives the test legs of the apb and adc
multiplexers, whose trees are earlier and whose legs the balance delays.

Below each multiplexer the tree is built from the bottom:

1. Leaves. The domain's ungated flops are split by location, along the
   longer side, until a group has at most 20 flops within 150 um
   (half-perimeter), and each group gets a clkinv_8 at its centre (0.23 to
   0.31 ns at ss, about 0.14 ns of slew at tt). A register clock gate is
   a leaf itself. Its flops are split the same way into groups of at most 8
   within 80 um, which keeps an sdlclkp_4 under 150 ps at tt, and each group
   gets its own copy of the gate (same GATE and SCE nets, so the logic is
   unchanged) at its centre. Each SRAM clock pin gets a leaf 9 um outside
   the macro's halo, level with the pin.
2. Regions. The leaves and gates are split again into regions within
   300 um, of at most 10 leaves (20 fF each) or 16 gates (4 fF each), gates
   apart from the others. A region driver is a
   clkinv_16 or a clkbuf_16, whichever leaves the sinks on the rising edge
   given the inversions above it, and the leaves' own. An SRAM leaf is a
   clkinv_8 or a clkbuf_8 by the same rule.
3. Far lines (seq_clk). Far terminals are the SRAM leaves, the leaves in
   the read channels and the regions north of the macro array's south edge
   (less 60 um). Each hangs on the nearest of two spines (the west channel,
   12 um outside the array, and the centre of the column gap) or of the
   ribs, which run along the channels between macro rows within the array's
   width. A spine runs from the root across the south edge and then north,
   and a rib up the column gap and then east or west along its channel.
   Every spine and every side of a rib is a line of its own, and a line with
   more than 8 terminals is split in two at its middle. Each line has a
   clkinv_16 driver beside the root, and each root inverter on the
   multiplexer output drives at most 6 lines, so the way to a channel
   carries no load but its wire. Along a line a
   clkinv_16 repeater goes wherever the next stage would pass 0.32 pF, which
   is about 1.25 mm of bare wire. A region's driver sits on the line and
   drives the way to its region. Leaves and SRAM leaves stay where they are
   and hang on the line by a short wire. Each is made an inverter or a
   buffer by the polarity of the line stage that it hangs on (a clkinv_8 or
   a clkbuf_16 for a leaf, a clkinv_8 or a clkbuf_8 for an SRAM leaf), so
   that its sinks see the rising edge.
4. Near tree. The other terminals are divided in four by location (halves
   along the longer side, then each half again) until a driver can take its
   part directly within 0.32 pF. Each part gets a clkinv_16 at its centre,
   pulled towards its parent where the parent's wire would not fit. The near
   tree has its own root inverter on the multiplexer output.

Every net of the tree is a clock net routed on met3 and met4. No
non-default rule is applied yet.

Stage budget
~~~~~~~~~~~~

The table counts the stages to each sink group in func at ss, as built at
the tree step with the merged OCC gate, before the balance (placement
estimates, derated). The multiplexer output is at 0.84 ns, because it
drives the near root and two far roots. Each clkinv_16 line stage drives
about 1.25 mm, and its cell takes 0.36 to 0.42 ns and its wire about
0.04 ns more.

.. list-table:: Stages by sink group at ss (tree step, estimate)
   :header-rows: 1

   * - Group
     - Path below the multiplexer
     - Latest before balance (ns)
   * - Capture registers, northern read channel
     - far root, line driver, two repeaters, leaf on the rib
     - 3.2
   * - SRAM clock pins at the ends of the read channels
     - far root, line driver, two or three repeaters, SRAM leaf
     - 3.2
   * - Loader and west band
     - far root, line driver, one repeater, region, leaf
     - 3.2
   * - Gated registers in the south region
     - near root, three branch levels, region, gate
     - 3.3
   * - adc domain
     - root, two branch levels, region, leaf or gate
     - 2.4

Balancing
~~~~~~~~~

After the tree is built, the arrival at every sink is read at ss in func
mode with wires estimated from placement. The latest sink of a domain sets
its arrival. Each region, line-hung leaf or SRAM leaf whose latest sink
leads it by more than 0.15 ns gets clock delay cells at its driver's input,
chosen from clkdlybuf4s50_2, s25_2, s15_2, clkbuf_2 and clkbuf_16 (1.18,
0.78, 0.64, 0.46 and 0.33 ns into a clkinv_16), never more than the lead.
The arrivals are read again after each of up to four passes, because a delay
cell lightens the net above it. After the tree and the register clock gates,
each port register that leads its domain's mean by more than 0.3 ns gets a
delay cell of its own, as before.

A second balance at the route stage, on the global router's parasitics
(flow/scripts/clock_tree_route_balance.tcl), is written but not run. On run
22's database its first pass stopped at every insert_buffer with EST-0104
(inconsistent parasitics state), for a cause not yet found, and the route
stage runs without it. The method is as follows. On run 19 the
extraction differed from the placement estimates by 0.08 ns from sink to
sink (one standard deviation) and from the router's estimates by 0.04 ns.
The block is routed once, and each terminal's own arrival (its latest sink
less its delay cells) is read. A terminal that lags the domain's latest own
arrival by more than 0.15 ns gets delay cells up to 80 ps past it, because
the smallest cell, 0.33 ns, would otherwise leave most terminals short, and
a terminal whose cells make it more than 50 ps late has them exchanged for
smaller ones. Cells are not taken out, since a terminal's driver loads its
line more than a delay cell does. The flow's own global route follows. The
tree step's balance stays, because the setup and hold repair of that stage
needs a balanced tree.

The delay cells are set again in the ECO stage, on the extraction of the
routed database (flow/scripts/eco_clock.tcl). The tree step's balance gives
every terminal cells up to the latest terminal as it stood before any cell
was added, and since a delay cell loads the net above it far less than a
clkinv_16 driver does (0.002 to 0.007 pF against 0.038 pF), the tree above
then gets faster. On run 25's tree step every seq terminal's own arrival
was 0.4 ns or more ahead of the target that its cells were chosen for. The
ECO session takes the latest own arrival with a clkbuf_16 in front as the
new target, allowing the eight latest terminals to be driven directly.
Each terminal outside the target's 0.15 ns tolerance gets the chain of at
most three cells whose expected delay, from the medians of the block's own
chains, brings it nearest the target. The arrivals are read again with the
changed nets estimated, in up to six passes, and from the third pass on
only late terminals move. Cells are exchanged in place,
removed, or added at the terminal, and the routing session of the stage
routes the changed nets. The edits are made in the database rather than
with the resizer, which stopped with EST-0104 in the route-stage balance.

Test clock legs
~~~~~~~~~~~~~~~

In shift, test_clk reaches each multiplexer from its own pin and skips the
OCC gate. The adc and apb trees are shorter than the seq tree, so after the
balance the test_clk legs of the adc and apb multiplexers get delay cells
that bring their trees' mean shift arrival towards the seq tree's, as far as
the cell steps allow (0.33 ns the smallest). The aim is that every test_clk
port register lies within the specification's 1.2 ns of their mean. Scan
chains stay within their domain, so no path needs the trees closer. The
functional inputs are not delayed.

The NAND legs make the timer infer clock gating checks against the select,
which changes only while test_clk is low and the functional clock is gated
off, so the constraints cut those checks at the select pins. The check between
the gate latch and the clock at each OCC's functional leg is kept. In capture
each OCC passes its first pulse at the fourth functional edge after its
synchronizer first samples scan_en low, about three periods (30 ns at
adc_clk) after the fall, so the implementation constraints bound scan_en to
about 10 ns inside the block. scripts/scan_en_fall.tcl times that bound in
capture on the final layout.

Clock pins
~~~~~~~~~~

The clock pins stay on the south edge. The seq_clk and adc_clk pins are
placed at the x that makes the farthest sink of the domain (flop or SRAM
clock pin) nearest in wire, x = (max(x + y) - max(y - x)) / 2, about x = 970
um for seq_clk and 135 um for adc_clk. The test group is placed 40 um from
seq_clk on the adc side, between the two, which puts test_clk 27.6 um from
seq_clk as built (run 23), and apb_clk lies beside the bridge.

Measured
~~~~~~~~

At the tree step on the placement of this design (wires estimated from
placement, ss, derated), scripts/clock_tree.tcl reads:

.. list-table:: Insertion at the tree step, ss (ns, skew in brackets)
   :header-rows: 1

   * - Mode
     - seq
     - adc
     - apb
   * - func and capture
     - 2.84 to 3.26 (0.42)
     - 2.01 to 2.35 (0.34)
     - 1.15 to 1.25 (capture: test_clk, as shift)
   * - shift
     - 2.91 to 3.33 (0.42)
     - 2.67 to 3.01 (0.34)
     - 2.46 to 2.56 (0.10)

Every mode meets 3.5 ns and 0.6 ns here, but func and shift miss the
tree-step aim of 3.2 ns by 0.06 and 0.13 ns. In design 1 the seq tree read 4.05
to 4.48 ns at the same step and 4.03 to 4.81 ns routed and extracted, so
routing took about 0.33 ns of margin there. The worst register clock pin
slew at tt is 0.141 ns.

At the global route of run 19 (the test leg before the K8 fix), with the
router's parasitics, seq reads 2.79 to 3.39 ns in func and 2.98 to 3.58 ns
in shift, with 0.60 ns of skew, and adc 2.07 to 2.43 ns. The lines came out
faster and the near tree slower than their placement estimates, so the
balance, made on those estimates, no longer holds the domain together.
Routed and extracted (maximum rules, ss) run 19 reads seq 2.80 to 3.46 ns in
func and capture and 2.99 to 3.66 ns in shift, with 0.67 ns of skew, and adc
2.02 to 2.37 ns, so shift insertion and seq skew miss the specification's
limits by 0.16 and 0.07 ns. On run 19's tree the second balance, at the
route stage, took seq from 3.02 to 3.58 ns (0.56 ns) to 3.13 to 3.54 ns
(0.41 ns) in func on the router's estimates, which read about 0.12 ns later
than the extraction (trial g3). Run 21 ran it (102 and 13 cells added),
but stopped before extraction.
Run 22, with the update of held copies and without the second balance,
reads seq 3.267 to 3.916 ns in func and capture and 3.356 to 4.005 ns in
shift, with 0.649 ns of skew, on the maximum-rule SPEF at ss, so the seq
tree misses both targets. Its latest sink is a pin capture register. Run
25 set the delay cells again in its ECO stage and did not finish. On its
ECO routing, read by hand in the same way, 9,098 of the 10,454 seq sinks
lie between 3.36 and 3.65 ns in func, but the session timed the nets that
it changed on their old extraction, gave a few terminals cells that they
did not need, and their sinks reach 4.46 ns. With that fixed (7c426f6) the
session, run again on run 25's routed database, ends with the latest seq
terminal at 3.563 ns in func on its own reading, from 3.904 ns. The trials
and their figures are in runs/clock_tree.rst.

Routing and repair
------------------

Signals route on met1 to met4 and clock nets on met3 and met4, with the
platform's derating of 0.2 on every layer. The first global route leaves a
few overflows, one wire each, in gcells along an SRAM pin edge that the macro
blocks (29 in run 8), and the detailed router resolves them. Every
incremental global route of the route stage, and its antenna repair, is
therefore allowed to finish with that congestion instead of stopping the
flow.

After global routing, slew, capacitance, setup and hold are repaired with the
global router's parasitics, and diodes are inserted where a net breaks an
antenna rule, with a ratio margin of 30%, before detailed routing. The SRAM
LEF has no antenna data, so the flow's run-time copy gives each input pin a
gate area of 0.06 um2, which lets the repair see the nets into the macros,
and each output pin the diffusion area of a buf_2 output (0.4455 um2). The
macro's own output drivers are larger than that, and without any diffusion
area the repair took the read nets as undriven and loaded them with diodes.
The route stage does not repair antennas after detailed routing, because
each of the flow's rounds routed the whole block again. The ECO stage does
it instead, on the nets that still break a rule.

The ECO stage works on the routed database and times it as sign-off does.
It extracts the routed wires at the slow and fast corners with the kit's
maximum and minimum rules and its contact resistances, in a session of its
own (flow/scripts/eco_extract.tcl), because extraction orders the
database's wires in place and the detailed router misreads some of the
reordered wires (DRT-1010). flow/scripts/eco_repair.tcl then repairs one
mode at one corner a session (func, capture and shift at ss, then at ff),
each from the last one's database, with only that corner's libraries and
the constraints read with the mode set, so that the port budgets take the
same reference registers as sign-off's. With both corners and no mode
loaded, as before, run 17's final database timed scan_in from a register
0.33 ns later than sign-off's and read hold +0.190 ns where sign-off found
-0.138 ns; in one session a mode, the stage's report agrees with sign-off
within 0.5 ps on every endpoint compared. Each session repairs setup and
hold with margins of 50 ps, and the first also slew and capacitance.
Setup repair may remove buffers, because chains of wire buffers about 100
um apart crossed the south band on run 22's worst paths, and sizing alone
left its first session at -0.250 ns where removal reached -0.032 ns. No
session uses the sedfxtp_4, whose output at ss falls about 0.3 ns later
than the sedfxtp_2's at the loads that it drives, and the first session
swaps every sedfxtp_4 to the sedfxtp_2 before it repairs. The
repair passes over the nets of a constant, and test_mode and scan_en are
constant in every mode, so the first session lifts their constants while it
repairs slew and capacitance. Without that, the scan enable tree of the
clock gate copies kept 408 pins over the slew limit after run 19's first
session, and 688 pins were left in all; with it, a repeat of that session
left 114. Nets
that an earlier session changed, and nets without wiring, are estimated
from placement, so that a net made by the repair has a wire. At ss the
estimate's wire resistance and capacitance are 1.3 times the route stage's.
On run 22's routed database the unscaled estimate gave 1.29 times less wire
capacitance than the maximum-rule extraction on the nets that the router
had not detoured, and near-critical seq_clk endpoints read 0.69 ns more
slack on estimates than extracted (0.03 ns at 1.3). That gap was why run
22's repair ended at +0.022 ns estimated and routed to -0.233 ns. The
routing session (flow/scripts/eco.tcl)
legalizes only new and resized cells, removes the wiring of every net whose
pins changed or moved, routes those nets again and repairs antennas on the
detailed wiring in up to five rounds with the route stage's 30% margin. The
router lost the access to flop reset pins on reset nets that the repair had
not touched (DRT-1231), so every net with a RESET_B pin is routed again with
the touched nets, and the route is repeated if a pin still has no access
point. The nets without wiring then get a global route of their own, in
which the wiring of every other net is blockage. The capacity that this
route sees is already net of the routed wires, so its derating is zero.
With the route stage's 0.2, 34 nets of run 22 took detours of up to 2.6 mm
for pins 0.4 mm apart. The stage stops if a net is left with neither
wiring nor guides. The stage can make several such rounds of extraction,
repair sessions and routing (ECO_ROUNDS in flow/flow.mk), each starting from
the last round's routed database and its extraction. It makes one. A second
round took run 24's setup slack at ss to -0.071 ns, against run 23's -0.189
ns in one round, but left 572 slew pins against 358, on nets that its own
routing detoured, and took the stage from 90 minutes to three hours. The
result is extracted again and reported in all six views, which is the
stage's last report. Route, ECO and final stages run at
14 threads.

The 256 SRAM read nets into the capture flops are do-not-touch from the route
stage on. The global router detoured some of them around the crowded pin
edge, and repair put buffers between pin and flop (7 in run 9). Antenna
repair cannot put a diode on a do-not-touch net, so the route stage's and
the ECO routing session's antenna repairs release the read nets while they
run and hold them again after. No other step of the flow releases them.

The route stage's global router also sends some nets far round crowded
gcells, and the detailed wire follows. On run 22 a two-pin net of the
condition tree with pins 350 um apart had 1,623 um of wire, 724 um of it on
met1, and a seven-pin net on the worst setup path had 0.31 pF of wire
against an estimate of 0.11 pF. The ECO stage's first session therefore
takes the wiring off every signal net whose extracted wire capacitance is
more than 1.5 times its scaled estimate and more than 30 fF (285 nets on
run 22's routed database, SRAM read nets among them), and the routing
session routes them again. In a trial on run 22's routed database, a global
route at zero derating of the 252 nets over twice their unscaled estimate
was about a third shorter than their old wires.

Power grid and IR drop
----------------------

The grid uses the met1 rails of the cell rows, vertical met4 straps in the
logic regions and channels, and horizontal met5 straps across the whole core.
The macros obstruct met4, so each SRAM ring (met3 and met4) is joined by the
met5 straps that cross the macro, through via4 onto the ring's vertical
sides. The supply nets are VPWR and VGND, and the block's supply pins are on
its met5 straps. As built (flow/scripts/pdn.tcl) the met4 and met5 straps are
1.6 um wide at a pitch of 27.1 and 27.2 um, much denser than the estimate
below assumes, and the estimate is kept as the bound. The static drop must stay within 3% of the 1.60 V supply
(48 mV) on each net at the slow corner, with 6 mW added for each SRAM macro,
and the grid is fed only at the block's own supply pins. The estimate takes
the worst case, in which the chip feeds each met5 strap only at its west and
east ends.

.. list-table:: Supply current (estimate)
   :header-rows: 1

   * - Load
     - Arithmetic
     - Power
   * - SRAM macros
     - 8 x 6 mW
     - 48 mW
   * - Clock pins and tree
     - about 6,000 flops clocked every cycle, 0.045 pJ each for the clock
       pin and its share of the tree, at about 85 MHz
     - 23 mW
   * - Data switching and leakage
     - about 20,000 other cells at low activity
     - 12 mW
   * - Total
     - 48 + 23 + 12 mW, 52 mA at 1.60 V
     - 83 mW

The configuration registers sit behind clock gates that open only for a
write, so they are left out of the clock load. The grid is sized for 60 mA.

A met5 strap of width w and length L, fed at both ends and loaded evenly with
current I, drops I x R / 8 at its middle, with R = 0.0285 ohm/sq x L / w. With
3.2 um straps over 1.96 mm, R is 17.4 ohm. Two straps of each net cross
every macro (416.54 um high), so that each ring is fed twice on each net.
This sets the met5 pitch of each net to about 200 um and gives 15 straps a
net, each carrying 4 mA and dropping about 9 mV. Even if the chip fed only
one end, the drop would be 4 mA x 17.4 ohm / 2, about 35 mV.

A met4 strap between two met5 straps 200 um apart collects the rails of a
150 um wide band, about 0.3 mA at 10 mA/mm2, and drops well under 1 mV over
the 5.9 ohm of a 1.6 um strap. A met1 rail (0.48 um, 0.26 ohm/um) between
met4 straps 150 um apart carries about 4 uA and drops about 20 uV. The
met4 pitch is therefore set by the routing that the straps take from met4,
about 4% of its tracks for a pair of 1.6 um straps every 150 um, not by the
drop.

.. list-table:: Static drop on each net (estimate)
   :header-rows: 1

   * - Part
     - Drop
   * - met5 straps, fed at both ends
     - 9 mV
   * - met4 straps
     - below 1 mV
   * - met1 rails
     - below 0.1 mV
   * - Via stacks and SRAM ring connections
     - a few mV
   * - Total, against 48 mV
     - about 12 mV
