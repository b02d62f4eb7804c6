=======================================
r03 First placement of the whole design
=======================================

The first pass of the flow through detailed placement (variant ``base``),
run on the RTL as it stood before the RX units and the top level were
committed (WINDOWS = 8, 133,359 cells after synthesis). It decided the
outline and the macro placement, and showed that placed timing is close to
the period. It does not belong to a commit, so its figures are not carried
into the README's table.

The outline script sizes the core from the cells at their scan size and the
macros, at 52% and 4:1::

   [INFO FLW-0900] Outline: cells 18192 um2 at scan size, macros 14794 um2, core 503.14 x 126.09 um

After detailed placement (func constraints, slow corner, ideal clocks)::

   tns max -12.87
   wns max -12.87
   core_clk period_min = 1123.87 fmax = 889.78
   mac_clk period_min = 1035.71 fmax = 965.52
   ring_clk period_min = 2964.85 fmax = 337.29
   Design area 35182 um^2 52% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core outline
     - 503.14 x 126.09 um (first cut 445 x 111)
   * - setup WNS, core_clk, func, SS
     - -12.87 ps (1.2% of the period)
   * - setup WNS, shift, SS
     - +246.5 ps
   * - utilization after placement
     - 52%

The replay columns stand at the west end with their pins facing east, the
context macros of the send pipe near the middle of the south edge, ORT and
ctx1 in the shared zone and the FIFOs under the north edge (runs/place_base.png).
With the sign-off constraints of each mode read on the placed database
(scripts/place_timing.tcl, slow corner, placement parasitics)::

   mode func  setup WNS -12.9 ps  TNS -12.9 ps  hold WNS 11.0 ps
     core_clk WNS   -12.9 ps  TNS     -12.9 ps  failing endpoints      1
     mac_clk  WNS   140.3 ps  TNS       0.0 ps  failing endpoints      0
     ring_clk WNS  2037.2 ps  TNS       0.0 ps  failing endpoints      0
   mode shift  setup WNS 246.5 ps  TNS 0.0 ps  hold WNS 11.0 ps

Both modes are within 5% of their periods at placement. Hold was read with
ideal clocks only, and no clock tree was built in this run.
