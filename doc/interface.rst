Interface specification
=======================

This document defines what is seen at the ports and registers of ``cbu``,
the conditional branch unit. It is written so that the block can be verified
from it alone. Times are given in rising edges of the named clock. "Edge n"
is the rising edge at which a register is loaded, and a value loaded at edge
n is seen by the outside world during cycle n, up to edge n+1.

Ports
-----

All inputs and outputs are synchronous to the clock given in the table,
except the resets, ``test_mode`` and the clocks themselves. The west-edge
ports are placed from north to south in the order of this table, with bit 0
of each bus at the north end.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (outside share of the period)
   * - vload_valid
     - in
     - 1
     - seq_clk
     - west
     - input 5.4 ns
   * - vload_ready
     - out
     - 1
     - seq_clk
     - west
     - output 5.4 ns
   * - vload_addr
     - in
     - 10
     - seq_clk
     - west
     - input 5.4 ns
   * - vload_data
     - in
     - 128
     - seq_clk
     - west
     - input 5.4 ns
   * - vout_valid
     - out
     - 1
     - seq_clk
     - west
     - output 4.8 ns
   * - vout_data
     - out
     - 128
     - seq_clk
     - west
     - output 4.8 ns
   * - pcap_data
     - in
     - 32
     - seq_clk
     - west
     - input 6.0 ns
   * - adc_valid
     - in
     - 1
     - adc_clk
     - west
     - input 4.0 ns
   * - adc_data
     - in
     - 144
     - adc_clk
     - west
     - input 4.0 ns
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb_clk
     - south
     - input 20 ns
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - south
     - input 20 ns
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - south
     - input 20 ns
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - south
     - output 20 ns
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - apb_clk
     - south
     - output 20 ns
   * - evt_valid, evt_taken
     - out
     - 1 each
     - seq_clk
     - south
     - output 6.0 ns
   * - evt_entry
     - out
     - 4
     - seq_clk
     - south
     - output 6.0 ns
   * - seq_clk, adc_clk, apb_clk, test_clk
     - in
     - 1 each
     - 
     - south
     - 
   * - seq_rst_n, adc_rst_n, apb_rst_n
     - in
     - 1 each
     - asynchronous
     - south
     - 
   * - test_mode
     - in
     - 1
     - static
     - south
     - 
   * - scan_en
     - in
     - 1
     - test_clk
     - south
     - input 10 ns
   * - scan_in
     - in
     - K
     - test_clk
     - south
     - input 10 ns
   * - scan_out
     - out
     - K
     - test_clk
     - south
     - output 10 ns

Every input sees a sky130_fd_sc_hd__buf_2 driver and every output a 15 fF
load. Every input holds for 0 ns after its clock edge. K, the number of scan
chains, is fixed by the netlist and given in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - seq_clk
     - 12.0 ns
     - sequencer, vector memory, loader, pin capture, condition tree
   * - adc_clk
     - 10.0 ns
     - sample registers, analog front, flag FIFO writer
   * - apb_clk
     - 40.0 ns
     - APB slave
   * - test_clk
     - 40.0 ns
     - scan shift

The four clocks are asynchronous to each other. Each domain has its own
active-low reset, which is asserted asynchronously and released
synchronously inside the block. Every reset must be held low for at least
320 ns (eight apb_clk cycles) with seq_clk, adc_clk and apb_clk running. This
is long enough for the APB slave to see a reset of either register domain,
for a pending request to fall in the target domain, and for the flag FIFO to
clear both of its sides. A shorter pulse leaves the block in an undefined
state. A domain leaves reset at the second rising edge of its clock after
its reset pin rises, or at the third when the rise comes close to an edge.
Samples at the first two adc_clk edges after adc_rst_n rises are not
counted, and vload_ready is low at the first two seq_clk edges after
seq_rst_n rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - seq_rst_n
     - the sequencer (it stops, vout_valid falls), the branch table, the
       conditions, the loop counters, every seq_clk register, the loader and
       its pending transfer, the flag FIFO (both sides)
     - the vector memory
   * - adc_rst_n
     - sample registers, delay lines' fill count and running sums, the
       threshold registers, the sample counter, the flag FIFO (both sides)
     - the seq_clk registers; a running sequence goes on and reads zero
       analog flags
   * - apb_rst_n
     - the APB slave and any access in progress
     - both register files

A reset of one domain alone never changes a register of another domain,
never writes the vector memory and never produces a branch that neither the
state before the reset nor the state after it allows.

Vector load port
----------------

A transfer takes place at a rising edge of seq_clk at which vload_valid and
vload_ready are both high. The transfer writes vload_data into vector
vload_addr of the vector memory. vload_ready is a register output. It is low
while seq_rst_n is low and for at most four seq_clk cycles after seq_rst_n
rises, and it is low for at most five cycles at a time while a write waits
for reads of the same memory row to pass. A row can be read on up to four
consecutive cycles, by two streams and by their refetches after a branch.
Otherwise the port accepts one transfer every cycle. vload_data is laid out
as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - drive data, one bit a pin
   * - 63:32
     - drive enable
   * - 95:64
     - expected pin state
   * - 127:96
     - compare mask (1: the pin is compared)

Ordering rules:

- Transfers are written in the order in which they are accepted. An output
  of vector V after a transfer to V has been accepted returns either the old
  or the new contents of V, never a mixture. Every output of V loaded into
  vout_data at the thirteenth seq_clk edge after the acceptance, or later,
  carries the contents of that transfer or of a later one. Once an output
  of V has carried the contents of a transfer, no later output of V carries
  contents accepted before it.
- Bank 0 of the vector memory holds the even vectors and bank 1 the odd
  ones, and the row of vector V is V[9:1]. A write is held while its row is
  the row that either stream buffer reads from that bank in the same cycle,
  so no read ever meets a write of its row.
- A transfer accepted before seq_rst_n falls is written completely or not at
  all. It is written when seq_rst_n is still high at the tenth seq_clk edge
  after its acceptance, and the bound above then applies to the outputs
  after the reset. No write ever changes a vector other than the one
  addressed.

Vector output port
------------------

vout_valid is high in every cycle in which vout_data holds a vector of the
running sequence. While vout_valid is low, vout_data holds the last vector
that was output (all zeros after reset). The sequence of vectors output is
defined by the sequencer below.

Sequencer
---------

The branch table has 16 entries. Each entry holds a source address S, a
target address T, a kind, a condition index, a polarity and a loop counter
select. The four loop counters are 16 bits wide and each has a reload
register.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Decision at S
   * - conditional
     - 0
     - taken when condition[index] XOR polarity is 1
   * - loop
     - 1
     - taken when the selected counter is not zero, and the counter is then
       decremented. When the counter is zero the branch is not taken and the
       counter is loaded from its reload register.
   * - unconditional
     - 2
     - always taken
   * - halt
     - 3
     - the sequence ends after S

Along a path, the next entry after address A is the valid entry with the
smallest source that is greater than or equal to A. Vectors are output in
address order from the start address until the source S of the next entry.
After S the sequence continues at T when the branch is taken and at S+1 when
it is not. A loop executes its body reload+1 times.

**Start.** Writing 1 to CTRL.start while the sequencer is stopped loads every
loop counter from its reload register and checks the table. The start is
refused, STATUS.start_error is set and the sequencer stays stopped when any
of the following holds:

- two valid entries have the same source;
- a conditional entry has a condition index of NUM_CONDITIONS or more;
- no valid entry lies at or after START_ADDR;
- a conditional or loop entry has no valid entry after S;
- a conditional, loop or unconditional entry has no valid entry at or
  after T.

The check takes 18 seq_clk cycles from the seq_clk edge at which the
sequencer takes the CTRL write, and STATUS changes only at its end. At the
rated clocks it ends before a later APB access reaches the seq_clk domain. A
start that is accepted clears STATUS.start_error and STATUS.halted and sets
STATUS.running. A refused start sets STATUS.start_error and leaves
STATUS.halted as it was. START_ADDR and the loop reload values are copied
when CTRL.start is written. From that write until the end of the check,
table and condition writes are refused as if the sequencer were running, and
a CTRL.stop cancels the start without changing STATUS. A CTRL write with both
bits set starts a stopped sequencer and stops a running one. The first vector
appears at vout within 64 seq_clk cycles of the end of the CTRL write at the
APB port. The sequence then runs until a halt entry or a stop.

**Stop.** Writing 1 to CTRL.stop while running ends the sequence. The last
vector output is a vector of the sequence (the sequence is cut, never
altered), and vout_valid is low from at most 8 cycles after the write
completes at the APB port. A halt ends the sequence after its S. It sets
STATUS.halted and clears STATUS.running at the edge that loads its S into
vout_data, which evt_valid marks. A stop that takes effect earlier ends the
sequence before S.

**Throughput.** The segment of a branch is the run of vectors from the first
vector after the previous branch (or the start vector) up to and including
its S. When every segment holds at least 8 vectors, vout_valid stays high in
every cycle from the first vector to the end of the sequence. A shorter
segment may be followed by idle cycles (vout_valid low) before the next
vector, at most 8 idle cycles for each branch. The order of the vectors is
the same in both cases.

**Condition sampling.** Let edge d be the edge at which vout_data is loaded
with a branch's source vector S. The branch is decided from the condition
register loaded at edge d-1, which the condition tree computes from the tree
inputs loaded at edge d-2. The first vector after S is loaded at edge d+1
when no idle cycles are inserted. The branch latency, from the tree inputs
to the first vector after the branch at vout, is therefore 3 seq_clk
cycles. Loop counters are read and updated at edge d.

**Writes while running.** The branch table and the conditions can be written
only while the sequencer is stopped. A write to them while it runs ends with
pslverr and changes nothing. START_ADDR and the loop reload registers can be
written at any time and take effect at the next start. PCAP_DELAY takes
effect at once.

Branch events
-------------

For each branch decided, evt_valid is high for one cycle, the cycle in which
vout_data holds the branch's source vector S (loaded at edge d). evt_entry
gives the entry index and evt_taken the decision. A halt entry gives
evt_taken low. evt_valid is low in every other cycle. evt_taken and
evt_entry hold their last values while evt_valid is low, and are zero after
seq_rst_n. VOUT_COUNT, TAKEN_COUNT and UNTAKEN_COUNT are 32 bits wide, wrap,
and count one cycle after the vector or event that they count.

Pin capture and match
---------------------

pcap_data is registered at every seq_clk edge. The response to the vector
loaded into vout_data at edge n is the pcap_data value sampled at edge n+P,
where P = PCAP_DELAY + 2 (2 to 9 cycles). The match register is loaded at
edge n+P+1 with

    match[i] = valid(n) AND (NOT mask(n)[i] OR pcap(n+P)[i] = expect(n)[i])

where valid(n) is vout_valid in cycle n. The match bits of an idle cycle are
therefore zero. The match register is part of the condition tree inputs.

Analog flags
------------

adc_data carries channel c in bits 12c+11 to 12c, as unsigned samples. At
every adc_clk edge at which adc_valid is high, each channel takes one
sample. A cycle with adc_valid low changes no state and leaves the flags as
they were.

- raw flag of channel c: the newest sample s is below RAW_LOW[c] or above
  RAW_HIGH[c];
- average flag of channel c: the sum of the newest eight samples is below
  8 x AVG_LOW[c] or above 8 x AVG_HIGH[c]. It is zero until eight valid
  samples have been taken since adc_rst_n was released.

A threshold write changes no flag by itself. It applies to every sample
taken after its APB access has ended.

The flags of consecutive adc_clk cycles are taken in pairs, counted from the
later release of adc_rst_n and seq_rst_n, and each pair is sent to seq_clk as
the OR of its two flag sets. A flag therefore covers a window of two samples,
and two channels that are outside in the two different samples of one pair
read as outside together. The pairs reach the condition tree inputs in
order, one per seq_clk cycle, between 40 ns and 140 ns after the adc_clk
edge that registered the later sample of the pair. Between pairs the inputs
hold the last pair. From the third seq_clk edge after either reset falls
(the fourth when the fall comes close to an edge), and until the first pair
taken after both are high has arrived, the analog flags at the condition
tree inputs are zero.

Condition tree
--------------

The 56 tree inputs x are ordered as follows.

.. list-table::
   :header-rows: 1

   * - Bits of x
     - Input
   * - 11:0
     - raw flags of channels 0 to 11
   * - 23:12
     - average flags of channels 0 to 11
   * - 55:24
     - pin match bits 0 to 31

Each of the NUM_CONDITIONS conditions has two product terms. A term is true
when x[i] equals VALUE[i] for every i at which CARE[i] is 1, so a term with
no care bit is true. The condition is the OR of its two terms and is loaded
into the condition register at every seq_clk edge.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read as zero
and are ignored on write. A write to a read-only register and a read of
CTRL are ignored without an error. apb_prdata is zero for a write and for
every access that ends with pslverr. An access to an address that is not listed ends
with pslverr, reads zero and changes nothing. Addresses 0x000 to 0x7FF are
in the seq_clk register file and 0x800 to 0xFFF in the adc_clk register file.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - W
     - 0
     - bit 0 start, bit 1 stop (write 1; read as 0)
   * - 0x004
     - STATUS
     - R
     - 0
     - bit 0 running, bit 1 start_error, bit 2 halted
   * - 0x008
     - START_ADDR
     - RW
     - 0
     - bits 9:0 start address
   * - 0x00C
     - PCAP_DELAY
     - RW
     - 0
     - bits 2:0, the pin response latency minus 2
   * - 0x010
     - VOUT_COUNT
     - R
     - 0
     - vectors output since the last accepted start
   * - 0x014
     - TAKEN_COUNT
     - R
     - 0
     - branches taken since the last accepted start
   * - 0x018
     - UNTAKEN_COUNT
     - R
     - 0
     - branches not taken since the last accepted start (halts excluded)
   * - 0x01C
     - NUM_CONDITIONS
     - R
     - 
     - the number of conditions built
   * - 0x020 + 4c
     - LOOP_RELOAD[c]
     - RW
     - 0
     - bits 15:0, c = 0 to 3
   * - 0x030 + 4c
     - LOOP_COUNT[c]
     - R
     - 0
     - bits 15:0, the counter's present value
   * - 0x100 + 8e
     - ENTRY_ADDR[e]
     - RW
     - 0
     - bits 9:0 source S, bits 25:16 target T, e = 0 to 15
   * - 0x104 + 8e
     - ENTRY_CTRL[e]
     - RW
     - 0
     - bits 1:0 kind, bit 2 polarity, bits 5:4 counter, bits 12:8
       condition index, bit 31 valid
   * - 0x400 + 32c + 8t
     - CARE_LOW[c][t]
     - RW
     - 0
     - bits 31:0 of term t's care mask (x[31:0]), t = 0 or 1
   * - 0x404 + 32c + 8t
     - CARE_HIGH[c][t]
     - RW
     - 0
     - bits 23:0 hold x[55:32] of the care mask
   * - 0x410 + 32c + 8t
     - VALUE_LOW[c][t]
     - RW
     - 0
     - bits 31:0 of term t's value
   * - 0x414 + 32c + 8t
     - VALUE_HIGH[c][t]
     - RW
     - 0
     - bits 23:0 hold x[55:32] of the value
   * - 0x800 + 8c
     - RAW_WINDOW[c]
     - RW
     - 0x0FFF0000
     - bits 11:0 RAW_LOW, bits 27:16 RAW_HIGH, c = 0 to 11
   * - 0x804 + 8c
     - AVG_WINDOW[c]
     - RW
     - 0x0FFF0000
     - bits 11:0 AVG_LOW, bits 27:16 AVG_HIGH
   * - 0x880
     - ADC_SAMPLES
     - R
     - 0
     - valid samples taken since adc_rst_n was released (wraps)
   * - 0x884
     - ADC_FLAGS
     - R
     - 0
     - bits 23:0, the newest flag set, in the order of x[23:0]

Condition c occupies 0x400 + 32c to 0x41F + 32c for c below NUM_CONDITIONS.
Addresses of conditions that are not built are not listed.

APB slave
---------

The slave is an APB3 slave with a 12-bit byte address. apb_paddr[1:0] are
ignored. Every access has a setup cycle and at least one wait cycle, and
ends in the cycle in which apb_pready is high, which lasts one cycle.
apb_prdata and apb_pslverr are valid in that cycle. An access completes
within 64 apb_clk cycles when its target domain is out of reset. A write
takes effect in its register domain at one clock edge during the access,
before apb_pready.

- An access to a register domain whose reset is low when the access starts
  ends with pslverr, reads zero and has no effect. The target's reset is seen
  through a two-stage synchronizer, so an access that starts within two
  apb_clk cycles before the reset rises may instead be served normally.
- An access during which the target domain's reset falls ends with pslverr,
  except that a reset falling within the last three apb_clk cycles of the
  access may let it end normally. Either way it has no lasting effect, since
  the reset clears the register file.
- A write that is cut by apb_rst_n is either performed completely, with the
  address and data of the access, or not at all.
- The first access after any reset ends is served normally, provided its
  target domain is out of reset.

While apb_rst_n is low, apb_pready and apb_pslverr are low.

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
     - two pulses of seq_clk and of adc_clk at their functional periods
       from the on-chip clock controllers; apb_clk registers on test_clk,
       which stays low

Each on-chip clock controller (OCC) passes exactly two functional clock
pulses per capture, starting about four functional cycles after it has seen
scan_en fall. scan_en must change only while test_clk is low, to avoid a
runt pulse at the clock multiplexer. scan_en must stay low for
at least 16 cycles of the slower functional clock for the capture to finish.
The OCCs' own control registers are not scanned. Paths between domains are
not captured. The APB domain is shifted but never captured, because test_clk
is used for shift only and the APB domain has no OCC, so its logic is not
covered by at-speed capture. The three resets must be held high in shift
and capture, and test_clk stays low during a capture, so the APB slave takes
no access in test mode.
