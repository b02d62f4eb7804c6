==========================================
r04 Placement of the committed RTL
==========================================

The flow through detailed placement (variant ``base``) on the RTL of commit
7c84981, which is unchanged up to this record (WINDOWS = 4, 118,148 cells
after synthesis, 26,596 flops swapped to scan flops, 282 clock gates).
Synthesis took 6 minutes, floorplan 3 and placement 28 on 8 threads.

::

   [INFO FLW-0900] Outline: cells 18192 um2 at scan size, macros 14794 um2, core 503.14 x 126.09 um
   mode func  setup WNS 59.7 ps  TNS 0.0 ps  hold WNS 11.1 ps
     core_clk WNS    59.7 ps  TNS       0.0 ps  failing endpoints      0
     mac_clk  WNS   141.7 ps  TNS       0.0 ps  failing endpoints      0
     ring_clk WNS  2193.7 ps  TNS       0.0 ps  failing endpoints      0
   mode shift  setup WNS 180.3 ps  TNS 0.0 ps  hold WNS 11.1 ps
     scan_clk WNS  5097.8 ps  TNS       0.0 ps  failing endpoints      0

.. list-table::
   :header-rows: 1

   * - figure
     - r03 (earlier RTL)
     - r04
   * - core outline (um)
     - 518.3 x 129.6
     - 503.1 x 126.1
   * - placed standard cells
     - 130,334
     - 115,484
   * - utilization
     - 52.4%
     - 52.4%
   * - func setup WNS, SS
     - -12.9 ps
     - +59.7 ps
   * - shift setup WNS, SS
     - +246.5 ps
     - +180.3 ps
   * - SLVT cells
     - 0
     - 1

The r03 miss was one read tracker path (decide_entry to decide_live, about 23
stages), which the final RX pipelining removed. The worst core path now ends
at the window translation register of send_context. The floorplan check
passes (8 of 8) and ``signoff run --early`` passes lock, taps, exceptions,
constrained and sdc on this database.

The 29,000-pin scan_en net stalled repair for over 25 minutes until
flow/scan_enable.tcl gave it a buffer tree, built at floorplan and rebuilt by
location after global placement. Hold was read with ideal clocks only. No
clock tree, routing or fast corner was run.
