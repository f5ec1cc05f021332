Runs
====

One row for each run that decided something. Timing is at ss_100C_1v60 with
5% OCV and 3% setup uncertainty, from the flow's report at the stage
reached, with ideal clocks up to placement. An empty cell means that the
stage reached does not give the figure. runs/signoff.csv is written by
``signoff run --record`` and holds the figures that the sign-off record
check compares: run 14's, recorded on its finished build (a707b40 inputs)
with the size, placement, macros, grid, routing, antenna, DRC, LVS,
parasitics, corners, slack, clocks, electrical, power, IR drop, SDC,
constrained and exceptions checks (the bench figures, which that run left
as they were, are run 9's and equal run 12's), except the timed and
excepted endpoints, exceptions, multicycles, maximum delays and wire
length, which were recorded on run 20's build with the constrained,
exceptions and routing checks after run 20 moved three of them (timed and
excepted endpoints, wire length) beyond the check's 2%. The timed and
excepted endpoints were recorded again on run 24's build with the
constrained and exceptions checks. Run 20's other
figures lay within 2% of run 14's. Records: trial_synthesis.rst, placement.rst,
placement_repair.rst, clock_tree.rst, routing.rst and readback.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2, with macros)
   * - trial synthesis, generic mapping
     - 34192d3
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - placement run 1, delay script, 16 conditions
     - RTL of 34192d3, flow settings before 540d9e0
     - detailed placement
     - -6.05 setup, -10.72 recovery
     - -1,272 setup
     - 
     - 
     - 
     - 3,051,382
   * - placement run 2, area script, 24 conditions
     - 540d9e0 without the fanout limit
     - detailed placement (repair 85 min)
     - -13.386 seq_clk, -4.370 adc_clk
     - -3,334 seq_clk, -959 adc_clk
     - 
     - 
     - 
     - 3,092,647
   * - placement run 3, area script, fanout limit
     - 540d9e0
     - detailed placement (repair 104 min)
     - -1.853 seq_clk, -4.187 adc_clk
     - -303 seq_clk, -200 adc_clk
     - 
     - 
     - 
     - 3,104,419
   * - placement run 4, lookahead adders, fanout trees
     - working tree before 51121ce
     - detailed placement (repair 7 min)
     - -5.795 seq_clk, +0.662 adc_clk
     - -924 seq_clk
     - 
     - 
     - 
     - 
   * - run 5, loader ring, registered readback
     - 51121ce
     - clock tree, stopped in hold repair
     - -2.387 seq_clk, +0.825 adc_clk at placement
     - -294 seq_clk at placement
     - -42.5 in repair
     - 
     - 
     - 
   * - trial: setup repair on the run 5 placement
     - 51121ce and the repair of 190eac3
     - placement
     - +0.014
     - 0
     - 
     - 
     - 
     - 
   * - run 7, read copy qualified, tree on every clock net
     - 259f61c
     - detailed placement (see below for later stages)
     - +0.035 seq_clk, +1.728 adc_clk, +14.974 apb_clk, +14.848 test_clk
     - 0
     - 
     - 
     - 
     - 

   * - run 7, clock tree and repair
     - 259f61c
     - clock tree (4_1_cts)
     - -0.28 (vload_ready)
     - -0.44
     - +0.10 (margin 0.1, both corners)
     - 
     - 
     - 
   * - run 7, first global route, met1 0.45, met2 0.35
     - 259f61c, route settings before a7ad7fe
     - global route, stopped after 60 extra iterations
     - 
     - 
     - 
     - overflow not cleared
     - 
     - 
   * - run 7, global route at 0.2, congestion let through
     - 259f61c with a7ad7fe
     - global route, stopped at the end of the session in its third round of extra iterations
     - 
     - 
     - 
     - 
     - 
     - 
   * - run 8, new floorplan, capture flops placed, clock trunk (release run)
     - 1899788
     - detailed placement
     - -0.078 seq_clk, +1.728 adc_clk, +14.934 apb_clk, +17.901 test_clk
     - -1.108 seq_clk
     - 
     - 
     - 
     - 
   * - run 8, clock tree and repair
     - 1899788
     - clock tree (4_1_cts)
     - 0.000
     - 0
     - +0.100 (margin 0.1, both corners)
     - 
     - 
     - 
   * - run 8, global route
     - 1899788, route stage 084a31a
     - global route, 30 iterations, 5.6 minutes
     - 
     - 
     - 
     - 29 (8 gcells)
     - 
     - 
   * - run 8, detailed route, fill, GDS and sign-off run
     - 1899788, route stage 084a31a
     - sign-off (``make signoff`` from a clean checkout)
     - -1.126 func and capture at ss, extracted
     - -78.75
     - -0.563 (apb outputs in shift), -0.043 at ff
     - 29 at global route
     - 0 (detailed router and sign-off DRC)
     - 3,133,108 (856,800 of cells, fill aside)
   * - run 9, repair after global routing, antenna repair, ECO stage (release run)
     - e83f982 to the clock tree, c0d32db route, 6a29cb2 ECO
     - global route and repair (46 minutes)
     - -0.172 (vload_ready, global route parasitics)
     - -0.2
     - +0.100
     - 37 (first route)
     - 
     - 
   * - run 9, detailed route
     - same
     - detailed route, 56 minutes
     - 
     - 
     - 
     - 
     - 0 (153 antenna nets)
     - 
   * - run 9, ECO stage
     - same
     - ECO (repair, 6,301 nets re-routed in 21 minutes)
     - -0.728 extracted before, -0.451 after (estimated)
     - -30.8 before, -6.5 after
     - -1.048 before, +0.051 after
     - 
     - 0 (227 antenna nets)
     - 
   * - run 9, sign-off run
     - same
     - sign-off (``make signoff``)
     - -8.380 func and capture at ss (through an ECO buffer, see routing.rst)
     - -134.9
     - -0.610 (apb outputs in shift), -0.046 at ff
     - 
     - 0 (sign-off DRC), 227 antenna nets
     - 
   * - run 10, route stage (release run)
     - 65d7c04 to the clock tree (as run 9), 4122c6f route
     - global route and repair (42 minutes)
     - -0.193 (vload_ready, global route parasitics)
     - -42.5
     - +0.100
     - 37 (first route)
     - 
     - 
   * - run 10, detailed route
     - same
     - detailed route, 51 minutes
     - 
     - 
     - 
     - 
     - 0 (165 antenna nets)
     - 
   * - run 10, ECO stage
     - ced1590 ECO
     - ECO (repair, 8,402 nets re-routed clean in about 35 minutes, then antenna rounds)
     - -0.926 extracted before, -1.009 after (vload_ready, estimated)
     - -81.0 before, -11.6 after
     - -1.232 before, +0.051 after
     - 
     - 0 before the antenna rounds (271 antenna nets), 0 after each of three rounds (31, 4 and 3 antenna nets)
     - 
   * - run 10, sign-off run
     - ced1590 ECO and sign-off
     - sign-off (``make signoff``)
     - -2.659 func and capture at ss (through an ECO buffer on a detoured net)
     - -128.6
     - -0.510 (apb outputs in shift), -0.037 at ff
     - 
     - 0 (sign-off DRC), 3 antenna nets
     - 6,389,800 die; 901,110 of cells
   * - run 11, route stage (release run)
     - 5c1a705 (run 10's flow with a third apb shift delay cell)
     - global route and repair
     - -0.068 (vload_ready, global route parasitics)
     - -42.4 at startpoints, -0.1 at endpoints
     - +0.101
     - 28 (first route)
     - 
     - 
   * - run 11, detailed route
     - same
     - detailed route, 56 minutes
     - 
     - 
     - 
     - 
     - 0 (141 antenna nets)
     - 
   * - run 11, ECO stage
     - 198168e ECO (widened guides)
     - ECO (72 nets given widened guides; 8,381 nets re-routed; three antenna rounds)
     - -0.981 extracted before, -0.613 after (estimated)
     - -72.5 before, -10.0 after
     - -0.085 before, +0.054 after
     - 
     - 74 after the first route, 132, 194 and 258 after the antenna rounds, all on u_vmem/net9692 (200, 17, 3 and 1 antenna nets)
     - 
   * - run 11, sign-off run
     - same
     - sign-off (``make signoff``)
     - -1.249 func and capture at ss
     - -44.2
     - -0.022 at ff in capture (apb_paddr[2]), -0.020 at ff in shift
     - 
     - 35 (sign-off DRC, all on u_vmem/net9692), 1 antenna net
     - 6,389,764 die; 899,854 of cells
   * - trial: new clock tree on run 11's placement
     - 043a012 tree step, route stage as run 11
     - global route and repair (44 minutes at 6 threads)
     - 0.000 (global route parasitics)
     - -42.3 at startpoints, 0.0 at endpoints
     - +0.020
     - 39 (first route)
     - 
     - 
   * - run 12, route stage (release run)
     - 955e599 (new clock tree, fitted wire estimates, guide fallback, five antenna rounds)
     - global route and repair (63 minutes), detailed route (41 minutes)
     - -0.098 (u_loader write_enable[0], global route parasitics)
     - -42.5 at startpoints, -0.1 at endpoints
     - +0.067
     - 20 (first route)
     - 0 (109 antenna nets)
     - 
   * - run 12, ECO stage, before repair
     - same
     - ECO, extracted
     - -0.209
     - -0.5
     - -0.018
     - 
     - 
     - 
   * - run 12, ECO stage, after repair
     - same
     - ECO (29 nets given widened guides; five antenna rounds, 157 to 1 antenna nets)
     - +0.081 (estimated on the changed nets)
     - 0.0
     - +0.050
     - 
     - 0 after every detailed route
     - 
   * - run 12, sign-off run
     - same
     - sign-off (``make signoff``), SIGNOFF FAIL on three stale pending rows
     - -0.238 func and capture at ss (vload_data[46] to a loader slot)
     - -3.12
     - -0.026 at ff in shift (scan_in[14]), -0.019 at ff in capture
     - 
     - 0 (sign-off DRC), 1 antenna net
     - 6,389,764 die; 878,135 of cells
   * - trial: readback in two cycles, ports against test_clk without a mode
     - a4205a4 (4 threads)
     - global route and repair
     - -0.118 (u_loader write_enable[0], global route parasitics)
     - -53.4 at startpoints, -0.1 at endpoints
     - +0.053
     - 22 (first route)
     - 
     - 
   * - trial: readback in two cycles, detailed route, ECO stage before repair
     - a4205a4 (4 threads)
     - detailed route, extracted (ECO stopped after its first timing report)
     - -0.061
     - -0.1
     - +0.029
     - 
     - 
     - 
   * - trial: gated nets to the tree builder
     - a707b40 tree step on a4205a4's placement (4 threads)
     - tree step and its repair
     - +0.03 (placement estimates)
     - 0.0
     - +0.10
     - 
     - 
     - 
   * - run 14, route stage (release run)
     - a707b40 (gated nets to the tree builder, SRAM output diffusion area, readback in two cycles, ports against test_clk)
     - global route and repair (about 80 minutes), detailed route (60 minutes)
     - -0.377 (u_loader write_enable[0], global route parasitics)
     - -54.3 at startpoints, -0.4 at endpoints
     - +0.101
     - 43 (first route)
     - 0 (133 antenna nets)
     - 
   * - run 14, ECO stage, before repair
     - same as run 14's route stage
     - ECO, extracted; stopped in the fifth antenna round (178, 18, 6, 1 and 1 nets at the start of each)
     - -0.186
     - -0.3
     - +0.055
     - 
     - 
     - 
   * - run 14, finished build
     - a707b40 inputs; the route stage's database copied and finished at 8 threads
     - ECO (antenna nets 178, 18, 6, 1, 1, then 0), final stage, the sign-off command's layout checks with --record, project scripts
     - -0.121 (sign-off, extracted; tt +2.89, ff +4.08)
     - -0.35 (4 endpoints)
     - -0.138 (shift, ss); -0.023 (capture, ff); func +0.041
     - 
     - 0 (DRC, LVS, routing and antennas clean)
     - 3,182,239 (905,931 of cells)
   * - run 15 (release run)
     - b7a7de6
     - detailed route, stopped: the pending row of the antenna check would have failed
     - -0.377 (global route, as run 14)
     - 
     - +0.101
     - 43
     - 
     - 
   * - run 16 (release run)
     - 174608b (b7a7de6 without the antenna row)
     - global route, cut off with no verdict; its figures up to there equal run 14's
     - 
     - 
     - 
     - 
     - 
     - 
   * - run 17 (release run)
     - 73ade2f (run 14's flow inputs)
     - `make signoff` from a clean checkout: GDS, SIGNOFF OPEN (slack, clocks, electrical, each listed), every project script passes but the clock tree script
     - -0.121 (sign-off, extracted; tt +2.89, ff +4.08); -0.377 at global route
     - -0.35 (4 endpoints)
     - -0.138 (shift, ss); -0.023 (capture, ff); func +0.041
     - 43
     - 0 (DRC, LVS, routing and antennas clean)
     - 3,182,239 (905,931 of cells)
   * - trial: held changes through global route
     - 73ade2f with the flow parts of ce8cd61 and 6355f75 (8 threads)
     - detailed route, stopped so that run 17 kept the machine
     - +0.012 (global route)
     - 0.0
     - +0.100
     - 31
     - 
     - 
   * - trial: adc shift leg and port register delays
     - ce8cd61 tree step on run 14's placement (4 threads)
     - tree step and its repair
     - +0.03 (placement estimates)
     - 0.0
     - +0.10
     - 
     - 
     - 
   * - trial: output buffers beside their pins
     - 6355f75 (4 threads)
     - tree step and its repair
     - +0.01 (placement estimates)
     - 0.0
     - +0.09
     - 31 (first route)
     - 
     - 
   * - trial 7: scripted clock distribution
     - 209d2ed's tree on a placement before 8855eac, loader grid at y 2,150
       to 2,450 um (4 threads)
     - tree step and its repair
     - -1.60 (placement estimates; loader occupancy)
     - -8.67
     - +0.10
     - 
     - 
     - 
   * - trial 9: scripted clock distribution
     - 209d2ed (4 and 8 threads)
     - tree step and its repair
     - +0.06 (placement estimates)
     - 0.0
     - +0.10
     - 
     - 
     - 
   * - trial 9 through global route
     - 209d2ed's flow on trial 9's tree (8 threads)
     - global route, its repair and antenna repair
     - +0.003 (global route)
     - 0.0
     - +0.103
     - 37
     - 
     - 
   * - trial 9 through detailed route
     - 209d2ed's flow on trial 9's tree (8 threads)
     - detailed route, before the ECO stage
     - 
     - 
     - 
     - 
     - 0 (179 antenna nets left for the ECO stage)
     - 
   * - trial d2f: clock distribution design 2
     - 7a2e466's tree builder (old OCC) on trial 9's placement (4 threads)
     - tree step and its repair
     - +0.03 (placement estimates)
     - 0.0
     - +0.10
     - 
     - 
     - 
   * - trial d23c: design 2 with the merged OCC gate
     - 7a2e466 placed from synthesis (4 threads)
     - tree step and its repair
     - +0.04 (placement estimates)
     - 0.0
     - +0.10
     - 
     - 
     - 
   * - run 18, release run
     - 6e62f89 (8 threads, 14 from global route)
     - ECO stage, stopped at the placement check after the fill (DPL-0033)
     - +0.094 at ss in func (ECO session estimate)
     - 0.0
     - +0.05 at ff
     - 53 (first route)
     - 0 (2 antenna nets left)
     - 
   * - run 19, release run
     - 7a2e466, with bf7f977's ECO script set in its checkout before that
       stage (8 threads, 14 from global route)
     - global route
     - -0.087 (global route, 60 endpoints at -0.681 before its repair)
     - -1.0
     - +0.105
     - 82 (first route)
     - 
     - 
   * - run 19, detailed route
     - as above
     - ECO stage, stopped in its antenna rounds when the session ended
     - -0.076 (ECO stage's first session, extracted, func at ss)
     - 
     - +0.408
     - 
     - 0 (180 antenna nets left for the ECO stage)
     - 
   * - run 20, release run
     - 67179a6 (8 threads, 14 from global route)
     - sign-off, SIGNOFF FAIL (153 open nets), in 4 h 34 min
     - -0.212 at ss in func and capture (14 endpoints)
     - -2.025
     - +0.048 at ff
     - 76 (first route)
     - 0 (153 nets unrouted)
     - 3,197,032 (920,724 of cells)
   * - run 21, release run
     - 294a519 (8 threads, 14 from global route)
     - ECO stage, stopped by the kernel at 45 GB in its detailed route
     - +0.008 after repair at global route; -0.028 extracted before the ECO
     - 
     - +0.101 at global route
     - 102 (first route)
     - 0 after the route stage
     - 
   * - run 22, release run of the update of held copies
     - 1580f6e to the tree step, 9943015 from the route stage
     - ECO stage, stopped by the kernel at 49 GB in its detailed route
     - -0.011 after repair at global route (from -1.189, 597 endpoints)
     - 
     - +0.101 at global route
     - 225 (first route), 94 after repair
     - 0 after the route stage
     - 2,842,219 at synthesis (565,911 of cells)
   * - run 22 from the ECO stage
     - a7c5e8f (14 threads)
     - sign-off, SIGNOFF FAIL (stale pending rows and record; slack and electrical open)
     - -0.233 at ss in func and capture (33 endpoints)
     - -2.949
     - +0.053 at ff
     - 40 (ECO global route)
     - 0
     - 3,246,310 (970,002 of cells)
   * - run 23 from the ECO stage, estimates scaled and detours routed again
     - aefe349 (14 threads), stages before it from run 22
     - sign-off, SIGNOFF FAIL (record on one moved figure; slack and electrical open)
     - -0.189 at ss in func and capture (41 endpoints)
     - -3.380
     - +0.053 at ff
     - 
     - 0
     - 3,250,173 (973,865 of cells)
   * - run 24 from the ECO stage, two rounds, no sedfxtp_4
     - 69c642e (14 threads), stages before it from run 22
     - sign-off, SIGNOFF FAIL (record on one moved figure; slack and electrical open); final floorplan check missed one capture flop
     - -0.071 at ss in func and capture (17 endpoints)
     - -0.622
     - +0.052 at ff
     - 
     - 0
     - 3,254,678 (978,370 of cells)
   * - run 25, release run, delay cells set again in the ECO stage, one round
     - 355186a to the route stage, 852c361 from the ECO stage (14 threads)
     - ECO stage, report sessions stopped on its extraction (STA-1670); final stage, sign-off and scripts not run
     - -0.195 in func and +0.056 in capture at ss after the repair sessions (estimated, before routing)
     - 
     - +0.053 at ff (estimated, before routing)
     - 
     - 0 (ECO routing)
     - 

Run 7 by mode at detailed placement, each mode's constraints alone (ss,
ideal clocks): func and capture +0.04 ns on seq_clk (a stream buffer slot)
and +1.73 ns on adc_clk (the sample counter), shift +7.96 ns on the OCC
gate enables and +14.85 ns on test_clk.

