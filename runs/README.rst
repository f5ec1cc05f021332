Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at ss_100C_1v60 with 5% OCV and 3% setup uncertainty,
from the flow's own report at the stage reached (no clock tree yet, so
clocks are ideal). A dash means the stage did not produce the figure.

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
     - Cell area (um2)
   * - trial synthesis, ABC_AREA 1, 16 conditions
     - 1f6b1d3
     - detailed placement
     - -10.72
     - -20,414
     - 
     - 
     - 
     - 
