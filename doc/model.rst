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
- the update registers (update_valid, update_address), loaded at the write
  edge W, which give the new version at edge W+1 to every FIFO slot of
  either buffer that holds the written vector (after the head has left for
  vout_data) and to the FIFO write from a capture register;
- a version bit for every vector (old or new contents), carried by every
  read and FIFO slot, and for every vector the newest version output so far.

A load is forgotten once its read window has passed, its write has taken
place and no old copy of the vector is held in a FIFO or in flight. The new
contents then count as the old version, which keeps the state space small.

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
     - 2 (a two-entry queue)

With one load at a time the model does not explore a transfer that waits
behind another in the loader's queue. The interface bound of thirteen edges
for that case rests on the hold bound and the argument in the plan (Loader).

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
   * - Version order
     - no vector loaded into vout_data carries a version older than the
       newest one already output for that vector
   * - Output bound
     - for a load accepted at edge a, every vector loaded into vout_data at
       edge a+``OUTPUT_AFTER`` (8) or later carries the new version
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
   * - ``make model`` (2-bit epoch, hold 4, read after 6, write update,
       output after 8, loads up to 5 vectors)
     - 11 217 980
     - 246 s
     - no error
   * - no write update, output bound not checked
     - 573 789
     - 11 s
     - vector output older than an earlier output (case 3, one-vector loop)
   * - no write update, output bound not checked, target of entry 0 below
       its source
     - 256 218
     - 7 s
     - vector output older than an earlier output (case 3)
   * - no write update
     - 574 091
     - 13 s
     - old vector output at a+8, a copy of a target stream read before
       the write
   * - write update of FIFO slots only, none of the capture registers
     - 564 124
     - 12 s
     - old vector output at a+8, read sampled at W-1
   * - output after 7
     - 11 217 980
     - 256 s
     - no error
   * - output after 6
     - 11 217 980
     - 247 s
     - no error
   * - output after 5
     - 435 789
     - 8 s
     - old vector output at a+5, the edge after a write at a+4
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
repeated by ``make model``. The others were made with the constants or the
write update changed as listed and are kept here because they fix the three
changes below.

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
vload_ready low for at most five cycles at a time while a write waits, and
in the model a read that starts at least six seq_clk cycles after the
acceptance returns the new contents (the interface states the bound at the
output port, Vector load port). Reads keep their priority, so throughput and the bank
schedule are unchanged. ``make model`` checks hold 4 and read after 6, and
the run with hold 3 and read after 5 shows that no smaller bound is needed
at the model's size.

**Case 3, vector output new and then old.** Program: START_ADDR 0, entry 0
conditional with S = 3 and T = 2, entry 1 unconditional with S = 4 and
T = 0. The phase is high before edge 1. A load of vector 2 is accepted at
edge 1 (a = 1), and entry 0 is taken at its first decision.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - B issues vector 2, the first vector of the target stream of entry 0.
       The load of vector 2 is accepted.
   * - 2
     - the macro samples B's read of vector 2 (old). The write register is
       loaded.
   * - 3
     - the macro writes vector 2.
   * - 4
     - A issues vector 2. B's old copy of vector 2 is written into B's FIFO.
   * - 5
     - the macro samples A's read of vector 2 (new).
   * - 6, 7
     - vectors 0 and 1 are loaded into vout_data.
   * - 8
     - vector 2 is loaded into vout_data with the new version.
   * - 9
     - vector 3 is loaded into vout_data and entry 0 is taken, so B becomes
       active.
   * - 10
     - vector 2 is loaded into vout_data from B with the old version.

The output sequence is 0, 1, 2, 3, 2 with vector 2 new and then old. Both
reads of vector 2 start less than 6 edges after the acceptance and every
output carries the version it was read with, so the load-effect check passes
the case. The case comes from the run with the target of entry 0 below its
source. Without that restriction the model finds the same sequence one edge
earlier with S = T = 2 in entry 0 and S = 3 in entry 1, where vector 2 is
output new at edge 8 and old at edge 9. The buffer that is not active holds
such copies from the start and again after every decision, when it fetches
the target stream of the next branch.

Change: the write update of held copies, with the update registers listed
under Model. A read sampled at W-2 or earlier is in a FIFO by W, a read
sampled at W is of another row because of the collision hold, and a later
read returns the new contents. Every vector loaded into vout_data at W+2 or
later is therefore new, while the head loaded at W+1 can still be old. The
write takes place at a+2 after no hold and at a+6 after four holds, so every
output from a+8 on is new. Throughput, the branch latency and the
vload_ready bound are unchanged, because nothing is refetched or held.
``make model`` checks the version order and output after 8. The runs with
output after 7 and 6 show no error, because the model reaches three holds
(case 2) and no old copy reaches the FIFO head at the edge after a write at
a+5. The run with output after 5 fails with two holds, a write at a+4 and
the old head loaded at a+5. The update of FIFO slots alone misses the
capture register written at W+1.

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
