Runs
====

One row for each run that decided something. Timing is at ss_100C_1v60 with
5% OCV and 3% setup uncertainty, from the flow's report at the stage
reached, with ideal clocks (no tree has been built yet). An empty cell means
that the stage reached does not give the figure. Records: trial_synthesis.rst
and placement.rst.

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
     - placement repair, unfinished
     - 
     - 
     - 
     - 
     - 
     - 2,947,066 at global placement
   * - placement run 3, area script, fanout limit
     - 540d9e0
     - placement repair, unfinished
     - 
     - 
     - 
     - 
     - 
     - 2,948,427 at global placement
