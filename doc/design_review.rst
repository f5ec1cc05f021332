Design review
=============

The plan was reviewed against the requirements before design work began.
Each case below was worked step by step through the plan and fails without
its fix. Rows R1 to R12 are the findings of that review, and rows C1 to C4
are further cases found in the plan itself. Every fix is in the plan or the
interface specification. A later change to the architecture is reviewed in
the same way and adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Loop with T = 100 and the next entry from S2 = 111 to T2 = 104. Both
       buffers read bank 0 row 52, at edges 3 and 4. A load of vector 104
       held for one cycle from edge 3 is written at edge 4 while the row is
       read, and the loop later outputs an undefined vector.
     - serious
     - A write is held while its row equals the row that either buffer reads
       from that bank in the same cycle. The stream model showed that a row
       can be read on four consecutive cycles (two streams and their
       refetches), so a write is held for up to four cycles.
       wmask0 is tied high.
     - make model, +test=loader
   * - R2
     - FIFO empty at pointer 5. adc_rst_n clears the write pointer from Gray
       0111 to 0000, the reader's synchronizer captures a mixed value such
       as 0100, and the reader pops entry 5, whose flags are 160 ns old.
     - serious
     - Both FIFO sides take both resets through their own synchronizers.
       While either reset is seen, the reader pops nothing and presents zero
       flags, and the writer clears its pointer only after the reader is in
       reset (see C3).
     - +test=flags, +test=resets
   * - R3
     - A write raises its request at APB edge A1 and seq_rst_n pulses from
       A1 + 2 ns to A2 + 1 ns. The bridge drops the request at A4, but the
       seq side leaves reset near A2 + 36 ns, still sees the request, writes
       and acknowledges. The bridge answers pslverr and a stale acknowledge
       meets the next access.
     - serious
     - After its reset a target accepts a request only once it has seen it
       low. The bridge raises a new request only with the acknowledge low
       and the target out of reset. The minimum reset length of 320 ns
       covers the bridge seeing the reset and the request falling in the
       target domain.
     - +test=access_resets, +test=resets
   * - R4
     - Window 1000 to 3000 (sums 8000 to 24000) with a steady input of
       2000. After adc_rst_n the sums are 2000, 4000 and 6000, so the
       average flag reads outside for three samples and a condition on it
       takes a wrong branch.
     - serious
     - The average flags stay low until eight valid samples have entered
       since the adc reset.
     - +test=flags
   * - R5
     - A clkbuf_16 driving 1 mm of met3 or met4 (about 0.18 pF) gives 0.19
       to 0.2 ns of rise time at tt_025C_1v80 at every pin on the net,
       against 150 ps at each clock pin.
     - serious
     - Every SRAM clock pin has its own leaf buffer within about 20 um, and
       the SRAM reach is about 4 mm of trunk (0.8 + 2.0 + 0.3 ns).
     - sign-off clock slew, insertion-delay script. The leaves were placed
       by a script of their own in runs 7 to 17 and are now placed with the
       whole distribution (flow/scripts/clock_tree_build.tcl); the slew is
       read by the sign-off runs.
   * - R6
     - The locked figure of 68,000 cells lets the synthesized netlist reach
       102,000 cells before the size check fails.
     - minor
     - None to the lock. The bar is a ceiling at twice the estimate because
       synthesis settings alone move the count by half. The planned size of
       about 34,000 is reached through NUM_CONDITIONS.
     - trial synthesis count in runs/
   * - R7
     - The size table read as logic cells without flops, which pointed
       NUM_CONDITIONS the wrong way.
     - minor
     - The table gives cells with flops included, as sign-off counts them,
       with the sequencer row corrected. NUM_CONDITIONS is set from the
       measured count.
     - trial synthesis count
   * - R8
     - addr1[2:6] and addr1[7:8] lie 320 to 480 um of route from the read
       channel (about 0.1 pF), where even clkinv_16 gives about 0.1 ns at ss
       against the 40 ps limit of the pin.
     - minor
     - A final driver is placed within about 50 um of each address pin.
       Pins that still miss the limit are listed as macro pins with their
       measured slew.
     - sign-off electrical check
   * - R9
     - The APB domain takes scan data in shift, but its clock in capture,
       test_clk, is idle, so faults in the bridge are not tested.
     - minor
     - None to the design. test_clk serves shift only and only seq_clk and
       adc_clk have OCCs. The limitation is stated.
     - plan, Scan and test
   * - R10
     - Sinks placed at 3.5 ns from the seq_clk pin reach 3.6 to 3.7 ns in
       shift once the route from the test_clk pin to each OCC is added.
     - minor
     - The test_clk pin sits between the seq and adc OCCs with a leg of at
       most 0.2 ns, and functional insertion is held to 3.3 ns.
     - sign-off clock slew, insertion-delay script in all three modes. On
       run 9's routed tree, with the trunk from each OCC, the script reads
       7.61 ns in func and 7.63 ns in shift for seq_clk, a miss listed in
       signoff/pending.
   * - R11
     - Channel 0 outside only at sample 2n and channel 1 only at 2n+1 make
       one entry with both flags set, and an alternating channel always
       reads outside.
     - minor
     - None to the design, since seq_clk is slower than adc_clk and no
       outside sample may be lost. A flag covers a two-sample window and a
       term sees a coincidence within 20 ns, as the interface specification
       states.
     - +test=flags
   * - R12
     - With two buffers, both are busy until the decision, so the next
       target stream cannot be fetched while the branch is open.
     - minor
     - The successor tables give the address of the next target stream at
       the decision, and the freed buffer fetches it afterwards. It is ready
       6 or 7 cycles later, within the 8-vector spacing.
     - make model, +test=branches
   * - C1
     - An asynchronous seq_rst_n clears the registers behind the port 0 pins
       at slightly different times, so a macro can take a cleared row with a
       live chip select and write an unrelated row.
     - serious
     - The row and data registers have no reset. One chip-select register
       per bank is loaded at clock edges from reset-cleared control, so a
       reset cancels a whole write or none.
     - argument in the plan (Loader), +test=resets. A simulation cannot show
       a partial write at an asynchronous edge.
   * - C2
     - The formatter and the capture path take several cycles, so pin
       responses are compared with the expect and mask of a later vector.
     - serious
     - PCAP_DELAY sets the response latency (2 to 9 cycles), and a delay
       line carries expect, mask and valid to the match register.
     - pin match alignment checks in +test=workload and +test=branches (every PCAP_DELAY)
   * - C3
     - A reset of the adc domain alone clears the FIFO reader
       asynchronously, so the one-cycle tree sees a mixture of old and zero
       flags and takes a branch that neither state allows.
     - serious
     - The reader and its flags are reset synchronously, and the writer
       holds its pointer until the reader is in reset.
     - +test=flags, +test=resets
   * - C4
     - apb_rst_n during a register write lets the target write a cleared or
       half-changed value or address.
     - serious
     - The bridge's address, data and direction registers have no reset and
       change only when a new request is prepared with the acknowledge low.
     - +test=access_resets

The two capture pulses of each OCC are shown by +test=capture, and the
throughput by +test=workload. Neither is a finding of the review.

Clock distribution
------------------

The plan's Clock tree section was rewritten for a distribution built by
script and reviewed once more in the same way, by one reviewer who had only
the requirements and the plan. The reviewer recomputed the stages from the
Liberty tables and worked the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - The test_clk pin drives a clkinv_16 pair for each of the three
       multiplexer legs, 122 fF on the constraints' buf_2. Its rising slew
       is 0.93 ns at ss, over the 0.5 ns limit, and the seq root is reached
       0.6 ns later in shift than in func, which puts the northern capture
       registers at 3.64 ns in shift.
     - serious
     - One clkbuf_16 beside the test_clk pin drives the three legs, about
       29 fF on the buf_2. The adc and apb legs are delayed from the seq
       tree's measured shift arrival.
     - scripts/clock_tree.tcl in shift at the tree step (runs/clock_tree.rst)
   * - K2
     - A register clock gate copy driving 12 flops over 100 um has 0.163 ns
       of rising slew at tt, over the 150 ps clock pin limit. An sdlclkp_4
       reaches the limit at 46.5 fF.
     - serious
     - A gate copy drives at most 8 flops within 80 um (0.138 ns at tt).
     - the clock slew figures of the sign-off run at tt
   * - K3
     - The farthest groups need at least 3.2 mm of distribution, which
       three clkinv_16 stages at 260 fF cannot reach, so a fourth stage and
       the polarity it reverses were missing from the budget (3.07 ns
       derated, not 2.98 ns).
     - minor
     - The budget counts the stages as built at the tree step, and each
       terminal driver restores the polarity with a clkinv_8 where needed.
     - scripts/clock_tree.tcl at the tree step (runs/clock_tree.rst)
   * - K4
     - The balancing delays were taken into a light load. Into a clkinv_16
       region driver the delay cells take 0.64 to 1.18 ns (the _2 cells),
       so a region leading by 0.15 to 0.5 ns could not be balanced.
     - minor
     - The _2 delay cells with their delay into a clkinv_16, a clkbuf_2 and
       a clkbuf_16 as the smaller steps, never more delay than the lead,
       and the arrivals read again after each pass.
     - scripts/clock_tree.tcl at the tree step (runs/clock_tree.rst)
   * - K5
     - In capture the OCC opens its gate two functional periods (20 ns at
       adc_clk) after its synchronizer sees scan_en fall, while the port
       budget allows scan_en 28.8 ns inside the block. A scan flop whose
       scan enable is still high at the launch pulse would shift.
     - minor
     - The implementation constraints bound scan_en to about 10 ns inside
       the block, so the flow repairs it to every scan enable pin.
     - the flow's timing after the tree (runs/clock_tree.rst)

The reviewer found these cases working: the farthest SRAM clock pins at
2.86 ns derated against the plan's 2.87 ns, the OCC share at 0.93 ns, the
NAND multiplexer when the select changes with both clocks low, the OCC
gate's enable timing, and the SRAM half-cycle read with the new tree.

Second clock distribution
-------------------------

The distribution was built again with lines along the channels, a near tree
by division and the OCC gate merged into the multiplexer (plan, Clock tree),
and the rewritten section was reviewed in the same way by one reviewer who
had only the requirements and the plan. The reviewer's figures are hand
estimates from the Liberty tables, with the loads rebuilt from the plan's
rules.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K6
     - A leaf hung on a line takes the polarity of its line stage. As the
       plan described it (every leaf a clkinv_8), the capture leaves at
       x 1,580 to 1,730 um of the northern read channel hang on an even
       stage and clock their registers on the falling edge.
     - serious
     - The script makes each line-hung leaf a clkinv_8 or a clkbuf_16 by
       its stage's polarity, as it does for SRAM leaves. The plan now says
       so.
     - scripts/clock_tree.tcl, which reads each sink on its active edge;
       the bench on the final netlist
   * - K7
     - The gated registers of the south region take the near root, three
       branch levels, a clkbuf_16 region driver (0.49 to 0.52 ns) and the
       gate, 3.42 to 3.73 ns derated.
     - serious
     - None yet. The tree as built puts them at 3.26 to 3.30 ns before the
       balance (trials d23c and d23e). Hanging the gate copies on the near
       tree without a region driver (trial d23g) gave it 2,107 terminals
       and a fourth branch level, and put the south region's latest
       register at 3.70 ns, so it was not kept. Smaller or narrower
       regions and more terminals on lines (trials e1 to e3, e5 and e6) did not lower
       the latest register either.
     - scripts/clock_tree.tcl on the release run
   * - K8
     - Shift at 3.44 ns at the tree step leaves 0.06 ns for routing, which
       took 0.33 ns in design 1. The test leg reaches the seq multiplexer
       output 0.16 to 0.28 ns after the functional leg, because one
       clkbuf_16 drove the seq and apb test legs.
     - serious
     - The port net drives only the seq test leg, and one clkbuf_16 the apb
       and adc legs, which the balance delays.
     - scripts/clock_tree.tcl in shift (runs/clock_tree.rst)
   * - K9
     - Skew is read with the late derate on both sinks. With 0.95 on the
       early sink's own path the seq spread reads 0.61 ns.
     - minor
     - None to the design. The plan takes the specification's skew as the
       spread of the derated late arrivals at ss, and the early derate
       enters the setup and hold checks that sign-off judges. The reading
       with the early derate is listed in the README.
     - scripts/clock_tree.tcl
   * - K10
     - The test-leg rule (mean shift arrivals within 0.15 ns) is not met:
       apb is 0.34 ns or more from seq.
     - minor
     - The rule now aims at the test_clk port registers lying within the
       specification's 1.2 ns of their mean, as far as the delay cell steps
       allow. No chain crosses domains.
     - the sign-off command's clocks check in shift
   * - K11
     - A gate copy's group is bounded by its half-perimeter, not its wire.
       8 flops on 160 um of wire reach 0.174 ns of slew at tt.
     - minor
     - None yet. The worst register clock pin at the tree step is 0.141 ns
       at tt (trial d23c).
     - the sign-off command's clock slew at tt
   * - K12
     - A region driver has no load bound. A clkbuf_16 with 10 clkinv_8
       leaves and 600 um reaches 0.52 ns of slew at ss.
     - minor
     - None yet. No clock pin is over 0.5 ns at ss at the tree step.
     - the sign-off command's electrical check
   * - K13
     - The OCC control registers arrive at 0.62 ns, outside the stated
       insertion and skew.
     - minor
     - The plan states that they are counted in neither, since they clock
       only the OCC's control. scripts/clock_tree.tcl lists them apart.
     - scripts/clock_tree.tcl
   * - K14
     - If the select changes while test_clk is high, the NAND multiplexer
       passes an extra edge or cuts a pulse. The constraints bound
       scan_en's paths only as a whole, so they allow the select to change
       later than the 20 ns low phase of test_clk.
     - minor
     - None yet in the constraints. The interface specification requires
       scan_en to change only while test_clk is low, and the OCC simulation
       changes it 5.0 to 16.6 ns after a falling edge.
     - scripts/occ_sim.py
   * - K15
     - Stage figures of the plan: a line stage is 0.41 to 0.46 ns with its
       wire, wire adds about 30 ps a millimetre, the 260 fF stage limit
       contradicts the 0.32 pF rule, and the SRAM clkbuf_8 leaf is 0.25 to
       0.35 ns.
     - minor
     - The table and the text are corrected.
     - the plan, Clock tree

The reviewer found these cases working: the OCC's functional leg at 0.70 ns
with one root, the north-west SRAM clock pin at 3.08 to 3.50 ns and the
north-east one at 2.97 to 3.07 ns derated, the loader at 3.07 to 3.36 ns,
the latch's hold at ff (+0.36 ns) and setup at ss, the gating checks at the
functional NAND (setup +3.7 ns, hold +0.14 ns at ff), two pulses at the
functional period with no glitch or runt, the balance's delay steps, the
clock pin formula and the SRAM half-cycle read.

Update of held copies
---------------------

The update of held copies in the stream buffers (plan, Stream buffers and
bank schedule, and Loader) and the interface's bound for a rewritten vector
were reviewed in the same way by one reviewer who had the requirements, the
plan and the interface specification. The cases were worked by hand against
the plan and the RTL, without simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - A transfer to vector 16 is accepted at edge a and seq_rst_n falls
       before edge a+1. The transfer is never written, and after a restart
       vector 16 is output with its old contents long after a+13, against
       the bound as first written.
     - minor
     - The interface states that a transfer is written when seq_rst_n is
       still high at the tenth edge after its acceptance. The plan's Loader
       section derives the ten edges.
     - +test=resets, the bench's reset window of ten edges
   * - U2
     - The update adds 295 flops and an update select on every slot data
       bit, which the plan's Size section did not count.
     - minor
     - The Size section gives the synthesized count with the update (run
       22). NUM_CONDITIONS stays at 24, since the outline was fixed at RTL
       freeze.
     - run 22's synthesis report

The reviewer found these cases working: reads in flight in each stage of
the read pipeline at the write edge, two writes to one vector on
consecutive edges, a write during a flush or refetch, two flushes on
consecutive edges, the collision hold's compare and bank bit, a write queued
behind a held one (vload_ready low for at most four cycles), seq_rst_n
between the write registers and the macro write, start, stop and halt, and
a FIFO shift during an update. The reviewer put the queued write at a+10
and the bound at twelve edges, one edge inside the plan's thirteen.
