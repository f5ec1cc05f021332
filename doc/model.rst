Stream pipeline model
=====================

The stream pipeline of the sequencer is modelled cycle by cycle in Murphi
(``model/stream.m``) and checked exhaustively with rumur. The model follows
the plan's sequencer sections (vector memory, stream buffers and bank
schedule, branch decision, successor tables, loader) at the smallest size at
which reads of the two buffers and the loader's write collide. It is built
and run with ``make model``, which fails on any error, invariant failure or
crash of the verifier. The target runs outside CI.

Model
-----

Every rule firing is one seq_clk edge. The model contains the following
registers, with the sizes given in the next section:

- the phase bit, with buffer A reading bank ``phase`` and buffer B bank
  ``~phase``;
- two stream buffers, each a FIFO of six vectors with a count of the reads
  in flight, an epoch, and a fetch engine holding the fetch address and the
  index of the next entry along its stream;
- for each bank the row register (loaded at edge e), the macro output
  (sampled at edge e+1) and the capture register (edge e+2), followed by the
  FIFO write at edge e+3, each stage carrying buffer, epoch, address and tag;
- vout_data, the active buffer, and the decision register, which selects the
  buffer that feeds vout from edge d+1 and flushes the other buffer at edge
  d+1;
- the loader's skid register and write register, with the collision hold;
- a version bit for every vector (old or new contents).

The program is chosen nondeterministically at start. Branch outcomes of
conditional entries and every load (address and cycle) are nondeterministic
inputs. A reference next address is kept alongside, from the decision that
the model takes at each source.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value in the model
     - Value in the plan
   * - Vector addresses
     - 16 (8 rows a bank)
     - 1024
   * - Branch table entries
     - 2
     - 16
   * - FIFO depth
     - 6
     - 6
   * - Read latency, row register to vout
     - 4 cycles
     - 4 cycles
   * - Epoch
     - 2 bits
     - 1 bit
   * - Programs with loads
     - up to 5 vectors, first entry conditional
     - all
   * - Loads in their read window at a time
     - 1
     - 1 (one skid register)

Entry 0 is conditional or unconditional, and entry 1 is unconditional and
closes the path (every target lies at or before its source). Sources and
targets take every value allowed by the start check, so targets are odd and
even, loops go backward and forward, and segments are 1 to 16 vectors long.
The start address is 0 and the starting phase is either value.

Checks
------

Each check ends the run with an error statement or a failed invariant.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule in the model
   * - Program order
     - every vector loaded into vout_data has the reference next address
   * - No read meets a write
     - the macro never samples a read and a write of the same row of a bank
       at one edge
   * - Load effect
     - every output vector carries the version it was read with, and a read
       issued ``READ_AFTER`` (6) or more edges after the load was accepted
       carries the new version
   * - Hold bound
     - a write is held at most ``HOLD_LIMIT`` (4) cycles
   * - Throughput
     - after the first vector, an output cycle is idle only when the segment
       of the last branch was shorter than 8 vectors
   * - Idle bound
     - at most 8 idle cycles for each branch
   * - Start
     - the first vector is output within 8 cycles of the first fetch
   * - Reads in flight
     - each buffer's count equals the reads of its current epoch in the
       pipeline, and a FIFO never overflows
   * - Protocol
     - no FIFO write without a read in flight, at most one FIFO write a cycle
       to each buffer, no output from a buffer being flushed, tags only on
       sources, no fetch past the address space

The two bounds make the usual deadlock check stronger: the sequencer always
outputs again within 8 cycles and a held write is always written.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``make model`` (2-bit epoch, hold 4, read after 6, loads up to 5
       vectors)
     - 13 290 106
     - 280 s
     - no error
   * - 1-bit epoch, loads up to 8 vectors
     - 20 415 897
     - 184 s
     - reads in flight miscounted (case 1)
   * - 1-bit epoch, no loads, reads-in-flight invariant removed
     - 530 333
     - 12 s
     - FIFO write with no read in flight (case 1, phase high at start)
   * - 2-bit epoch, hold 2, read after 4, loads up to 8 vectors, two loads
     - 4 002 820
     - 58 s
     - write held for a third cycle (case 2)
   * - 2-bit epoch, hold 3, read after 5, loads up to 6 vectors
     - 19 444 066
     - 422 s
     - no error
   * - 2-bit epoch, no loads
     - 9 885 085
     - 105 s
     - no error

The runs use two threads and need at most 2 GB. Only the first row is
repeated by ``make model``. The others were made with the constants changed
as listed and are kept here because they fix the two changes below.

Counterexamples
---------------

Edges are counted from the first fetch after the start (edge 1 loads the
first row registers). Vector n is the vector at address n.

**Case 1, stale read after two flushes.** Program: START_ADDR 0, entry 0
conditional with S = 0 and T = 0, entry 1 unconditional with S = 4 and
T = 0. The phase is low before edge 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 5
     - buffer A issues vector 4. Vector 0 is loaded into vout_data and
       entry 0 is taken, so B becomes active.
   * - 6
     - A is flushed for the decision at edge 5 (epoch 0 to 1). Vector 0 from
       B is loaded into vout_data and entry 0 is not taken.
   * - 7
     - A is flushed for the decision at edge 6 (epoch 1 to 0) and refetches
       from T of entry 1. Vector 1 is output.
   * - 8
     - A's read of vector 4 from edge 5 reaches the FIFO with epoch 0, which
       matches, and is kept as the head of A's new stream although A counts
       no read in flight.

When entry 1 is taken, A's head (vector 4) is output where vector 0 is
expected. The output sequence is 0, 0, 1, 2, 3, 4, 4 instead of 0, 0, 1,
2, 3, 4, 0. A testbench replays it with the condition of entry 0 true at the
first decision and false at the second. A read is in flight for three edges
after its row register is loaded, and two decisions on consecutive edges
flush the same buffer twice in that time, which a segment of one vector
(a conditional self loop) allows.

Change: the epoch is a 2-bit count that advances at every flush, and a
flush also drops the FIFO write at its own edge and blocks the read issue of
the flushed buffer at that edge. At most two flushes fall inside a read's
flight, so three epoch values are enough. This is checked by ``make model``.

**Case 2, write held for three cycles.** Program: START_ADDR 0, entry 0
conditional with S = 0 and T = 1, entry 1 unconditional with S = 5 and
T = 5. The phase is low before edge 1. A load of vector 5 is accepted at
edge 4, the edge before vector 0 is loaded into vout_data.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 5
     - B (target stream 1 to 5) loads row 2 of bank 1 for vector 5, so the
       write is held. Vector 0 is output and entry 0 is not taken.
   * - 6
     - A (fall-through stream 0 to 5) loads row 2 of bank 1, so the write is
       held again. B is flushed and refetches T of entry 1, which is 5.
   * - 7
     - B loads row 2 of bank 1 once more and the write is held a third time.
   * - 8
     - the write register is loaded and the write takes place at edge 9.

vload_ready is low for four cycles, one more than the interface allows. The
plan's bound of two holds counts the two buffers but not a refetch that
starts on the same row. A refetch read of a row needs a flush at the edge
before, so the flushed buffer's previous read of that row is two cycles
earlier. Flushes on consecutive edges alternate between the buffers only
when the second decision selects the buffer just flushed, and that buffer
is empty at the next edge, so no third decision follows. Four reads of a row
on consecutive cycles are therefore the most possible (two stream reads and
two refetches). The case with four needs a third entry, which the model does
not explore, and the model at its size reaches three.

Change: a write can be held for up to four cycles. The interface then gives
vload_ready low for at most five cycles at a time while a write waits, and a
read that starts at least six seq_clk cycles after the acceptance returns
the new contents. Reads keep their priority, so throughput and the bank
schedule are unchanged. ``make model`` checks hold 4 and read after 6, and
the run with hold 3 and read after 5 shows that no smaller bound is needed
at the model's size.

Decisions
---------

These points are not fixed by the plan. The model takes them as follows.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision in the model
   * - Flush timing
     - the losing buffer is flushed at edge d+1 from the decision register,
       and its first refetch read is issued at edge d+2 or d+3
   * - Flush against other events
     - a flush clears the FIFO, the in-flight count and the fetch engine,
       drops a FIFO write at the same edge and blocks the read issue of that
       buffer at that edge
   * - In-flight count
     - cleared at a flush and decremented only by FIFO writes of the current
       epoch, and stale reads are dropped without changing it
   * - Room check
     - FIFO count plus reads in flight below 6, from the values before the
       edge
   * - FIFO
     - no bypass, a vector written at edge e can be output at edge e+1
   * - Fetch engine stop
     - the engine stops after fetching the source of an unconditional (or
       halt) entry, and after the source of a conditional entry it continues
       with the fall-through successor
   * - Collision compare
     - the skid register's row is compared with the row register value
       loaded at the same edge as the write register, since both are sampled
       at the next edge
   * - vload_ready
     - the registered inverse of the skid register's valid bit, so it is low
       for the cycle after each transfer as well and a continuous load runs
       at one vector every two cycles
   * - Reads of stale epochs
     - they still read the bank and take part in the collision hold
   * - Read start
     - a read starts at the edge that loads its row register
