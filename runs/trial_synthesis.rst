Trial synthesis and sizing
==========================

The full RTL was synthesized with the flow's Yosys step (hierarchical, slang
front end, mapped at ss_100C_1v60) to fix the synthesis recipe, the number
of conditions and the number of scan chains. Logic cells are counted as
sign-off counts them: every cell of the synthesized netlist except buffers,
clock buffers and tie cells.

Recipe
------

With ABC_AREA = 1 and SYNTH_ARGS = -noabc, the netlist at 16 conditions had
59,747 cells. The same RTL mapped with the area script (ABC_AREA = 0, default
SYNTH_ARGS) had 32,237, with the same cell area (2.74 mm2 with the macros
in both). The delay script covers the same area with about twice as many
small cells, so it brings more instances and nets to place and route and no
gain that the 12.0 ns period needs at this point. The area script is used.

.. list-table::
   :header-rows: 1

   * - Recipe, NUM_CONDITIONS 16
     - Cells
     - Logic cells
     - Buffers and ties
   * - ABC_AREA = 1, -noabc
     - 59,747
     - about 55,800
     - about 3,900
   * - ABC_AREA = 0
     - 32,237
     - 29,739
     - 2,490
   * - ABC_AREA = 0, -noabc
     - 32,688
     - 30,123
     - 2,557

The condition words were first written with one clock gate for each
condition, which put a hold multiplexer in front of all 224 bits. One gate
for each 32-bit word removed those multiplexers: generic synthesis of the
whole block at 16 conditions fell from 39,292 to 34,072 cells.

Number of conditions
--------------------

.. list-table::
   :header-rows: 1

   * - NUM_CONDITIONS
     - Logic cells
     - Buffers and ties
   * - 16
     - 29,739
     - 2,490
   * - 20
     - 31,833
     - 2,634
   * - 22
     - 33,071
     - 2,690
   * - 24
     - 34,043
     - 2,801

24 conditions come nearest the planned 34,000 logic cells, so
NUM_CONDITIONS is 24. Each condition costs about 490 logic cells and 226
flops.

Scan chains
-----------

The netlist at 24 conditions has 12,653 flops. About 10,000 of them are in
the seq_clk domain, about 2,550 in the adc_clk domain and about 100 in the
apb_clk domain. At most 550 flops a chain, with each chain in one domain,
this needs at least 19, 5 and 1 chains. The block has 26 chains (20, 5
and 1), about 500 flops each, leaving room for the flops that the last RTL
changes may add.

Not yet measured: timing of the area-mapped netlist after placement.
