===================================
r06 First full pass, RTL of cefbba6
===================================

The whole flow of variant ``base`` from synthesis to GDS on the RTL of
commit cefbba6, with the clock tree script of commit c5cc0e1 (own trees,
clock muxes beside their pins, no scan_clk repeaters), on 8 threads. It was
followed by a whole ``signoff run`` (``--record``) and ``make own-scripts``
on the routed database.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 7 min
     - 123,500 cells
   * - floorplan
     - 5 min
     - core 510.19 x 127.71 um, 52.2%
   * - placement
     - 36 min
     - 53% after repair
   * - clock tree and repair
     - 6 min
     - 4,073 hold buffers, flow setup +5.3 ps, hold -1.4 ps
   * - global route and repair
     - 56 min
     - no overflow after 15 extra iterations, 53 more hold buffers, flow
       hold -40 ps on one scan path
   * - detailed route
     - 105 min, 24 GB
     - 50,853, 6,463 and then 0 violations in three iterations,
       1,123,484 um of wire, 1,479,414 vias
   * - fill, final report, GDS
     - 18 min
     - flow setup -7.4 ps (17 endpoints), hold -43.6 ps (191 endpoints),
       120 slew misses

The flow's own grid analysis reads 1.2% (VDD) and 1.3% (VSS) of drop, but it
feeds the grid over every strap, so it is not the figure that counts. The
signoff ir check feeds it at the adapter's 40 points instead.

Clock trees after routing
-------------------------

``make own-checks`` on 6_final.odb with its SPEF:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk (ps)
     - mac_clk (ps)
     - ring_clk (ps)
   * - func, SS
     - 271 to 410, skew 139
     - 149 to 181, skew 33
     - 247 to 328, skew 82
   * - func, FF
     - 176 to 299, skew 123
     - 97 to 123, skew 27
     - 191 to 265, skew 73
   * - shift, SS
     - 310 to 448, skew 139
     - 318 to 351, skew 33
     - 564 to 646, skew 82
   * - shift, FF
     - 193 to 316, skew 123
     - 196 to 223, skew 27
     - 401 to 475, skew 73

The routed core tree is 60 ps deeper and twice as skewed as the estimate
at the tree stage (308 to 374 ps). The latest sink hangs on a clock gate
copy that drives 17 registers over 33 fF, with 164 ps of slew and 52 ps of
wire after the gate; the earliest hangs on a leaf buffer with two loads.
Leaf loads between 1 and 33 fF, gated clusters that span up to 48 um, and
clock wires routed on M2 to M4 with the other signals are the causes. The
ring tree in shift mode is late because scan_clk reached the ring mux
through the placer's repair buffers (DR20), which r07's tree already
replaces. The next pass routes clock nets on M5 to M7, caps the span of a
gated cluster, and sizes each leaf driver to its load.

Cells after routing: 127,231 standard cells (fill and taps aside), 1.18%
SLVT, 5,567 hold buffers of 524 um2 (2.64% of the standard-cell area),
53.2% of the core.
