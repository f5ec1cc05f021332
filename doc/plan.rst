Oxpecker-CBU plan
=================

The conditional branch unit streams 128-bit test vectors to the pin formatter
at one vector per seq_clk cycle and changes the stream on conditions computed
from 12 digitized analog channels and 32 captured pin states. It is one flat
block, ``cbu``, on sky130_fd_sc_hd with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros. What is seen at its ports and registers is defined in the interface
specification. This document gives the structure that implements it.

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
   * - cbu_sram, cbu_clock_gate, cbu_clock_mux, cbu_sync, cbu_reset_sync
     - any
     - wrappers of the SRAM macro, sky130_fd_sc_hd__sdlclkp,
       sky130_fd_sc_hd__mux2 and synchronizers

Sequencer
---------

Vector memory
~~~~~~~~~~~~~

Bank b (b = 0, 1) holds the vectors whose address bit 0 is b, at row
address[9:1]. Each bank has four macros, one for each 32-bit field. Port 1 of
all four macros of a bank shares one chip select and one row register, so a
bank reads one whole vector a cycle. Port 0 is used only to write (web0 and
the byte masks are tied active), with one chip select register for each bank
and one row and data register set shared by both banks.

A row register loaded at edge e is sampled by the macro at edge e+1. Read
data is valid after the falling edge in that cycle and is loaded into the
bank's 128-bit capture register at edge e+2. Nothing lies between dout1 and
the capture register.

Stream buffers and bank schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are two stream buffers, A and B, each a FIFO of six vectors with a
fetch engine. A free-running phase bit toggles every cycle. Buffer A may read
bank ``phase`` and buffer B bank ``~phase`` in each cycle, so the two buffers
never want the same bank in the same cycle. A buffer issues a read for its
next address only when the address's bank is the one it owns in that cycle
and the FIFO has room for the read, counting the reads in flight. A stream
that starts on the wrong bank waits one cycle. Once a buffer streams one
vector a cycle it stays in step with the schedule.

Each fetched vector carries a tag: whether it is the source of the next entry
along the buffer's stream, and that entry's index, kind, polarity, counter
and condition index. The fetch engine keeps the index of the next entry along
its stream. It starts at the entry that the successor table gives for the
stream's first address and moves to that entry's fall-through successor when
the fetch address passes the entry's source.

One buffer is active and feeds vout. The other holds the target stream of the
next branch along the active stream. Each buffer has an epoch bit that
toggles when it is flushed. Reads carry the epoch, and a read whose epoch is
stale when it reaches the FIFO is dropped.

Branch decision
~~~~~~~~~~~~~~~

When the active buffer's head carries a source tag and is loaded into
vout_data at edge d, the decision register is loaded at the same edge from
the head's tag, the condition register and the loop counters. From edge d+1
vout loads from the buffer that the decision selects. The buffer that is not
chosen is flushed and then fetches the target stream of the entry that
follows the decision (the successor of S after an untaken branch, the
successor of T after a taken one). With a 4-cycle fetch latency the target is
ready 6 or 7 cycles after the decision, so a segment of 8 vectors leaves one
cycle of margin. The decision register is replicated so that each copy drives
at most 16 select bits of the 128-bit output multiplexer.

Successor tables
~~~~~~~~~~~~~~~~

At start the sequencer walks the 16 entries, one a cycle, and computes for
each its fall-through successor (smallest valid source greater than S) and
target successor (smallest valid source at or after T), together with the
start successor and the error checks of the interface specification.

Loader
~~~~~~

vload is accepted into a skid register when vload_ready is high. The write
registers that drive the macros' port 0 take the skid register's contents
when the row differs from the row that the bank is read at in the same cycle,
and hold it otherwise. The row, data and port 1 registers have no reset, and
the chip-select registers are loaded from reset-cleared control registers.
An asynchronous seq_rst_n therefore can only cancel a whole write, never move
its address or change its data. One chip-select register drives all four
macros of a bank.

Register access
---------------

The APB bridge registers every APB output. A transfer to a register domain
raises a level request that the target synchronizes. The bridge holds the
address, write data and direction of the access in registers without reset,
which change only when a new request is prepared with the acknowledge low.
After its reset, a target accepts a request only after it has seen the
request low. It performs the access once, holds the read data and the error
flag in registers and raises the acknowledge, which the bridge synchronizes.
The bridge ends the access with apb_pready and drops the request, and the
target drops the acknowledge when it sees the request low. The bridge also
synchronizes each target's reset and ends an access with pslverr when the
target is or goes into reset.

Flag crossing
-------------

The writer pushes the OR of two cycles' flags every second adc_clk cycle. The
reader pops one entry a seq_clk cycle while the FIFO is not empty and holds
its output register otherwise. Both sides take seq_rst_n and adc_rst_n
through their own synchronizers, whose assertion is synchronous too. While
the reader sees either reset, it pops nothing, keeps its read pointer and
write-pointer synchronizer cleared, and loads zero flags. While the writer
sees either reset, it stops pushing and holds its write pointer until it sees
that the reader is in reset, and only then clears it. The write pointer
therefore never changes by more than one Gray step while the reader samples
it, and the flags at the condition tree change only at clock edges.

Clocks and test
---------------

Each OCC has a clock mux that selects test_clk when test_mode and scan_en
are high, and a clock gate (sky130_fd_sc_hd__dlclkp) on the functional clock
that is open in functional mode and, in capture mode, for exactly two pulses.
Its control registers run on the free-running functional clock, synchronize
scan_en, and open the gate for two cycles after seeing it fall. The APB
domain's clock is test_clk when test_mode is high.

Register groups that change rarely are clocked through
sky130_fd_sc_hd__sdlclkp gates whose scan enable is scan_en: each condition's
configuration, each branch table entry, and the adc thresholds.
