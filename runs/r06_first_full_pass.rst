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

Whole signoff run
-----------------

``signoff run signoff/bago_rte.toml -j 11 --record`` took 68 minutes. The
pending list of that moment still named every layout check, so the verdict
was SIGNOFF FAIL on rows under which nothing failed (gatesim, equiv,
structure, crossings, placement, macros, grid, routing, antenna, power, drc,
lvs, corners, parasitics, sdc, constrained, exceptions, record); those checks
pass. What failed is now in ``signoff/pending``:

::

   fail setup/func/SS: -0.016438 ns (at least 0), parse_unexpected$_SDFF_PP0_/QN to u_ack_context.counter[3][30]$_SDFF_PN0_/D; 19 of 59528 endpoints miss
   fail hold/func/FF: -0.042242 ns (at least 0), u_replay_buffer.u_bank0_hi.wdata[116]$_DFF_P_/QN to replay_data[243]$_DFF_P_/SI; 133 of 59390 endpoints miss
   fail hold/shift/SS: -0.2856 ns (at least 0), scan_in[15] to u_ring_node.in_data[25]$_DFF_P_/SI; 88 of 59524 endpoints miss
   fail slew/func/SS: 120 pins over; worst u_ring_clock_mux.u_mux/A2 1.537 ns (at most 0.32)
   fail slew/func/TT: 161.17 ps (at most 60), replay_data[108]$_DFF_P_/CLK; 392 of 28202 pins over
   fail drop/VDD: 9.9584 % (at most 3), 69.7 mV at u_send_context.u_ctx3.u_macro (267.116, 29.136)
   fail drop/VSS: 10.193 % (at most 3), 71.4 mV at u_rx_fifo.g_ram[1].u_ram.u_macro (457.048, 105.792)
   fail registers: 11760 of 25395 registers' next states differ from the RTL: u_read_tracker.kept_cut[0], ...

The bench passes on both netlists from all four starts, DRC passes on 146
of the 728 windows of 10 um (76,758 markers in 18 rules that stock blocks
also break are not judged), and equivalence of the final netlist with the
synthesized one is proved. Power at the workload is 194 mW, an estimate
since the macros have typical-only views.

The rtl miss is not understood yet: 220 registers are found different and
11,540 are not matched, while equiv and both gate-level bench runs pass. The
IR drop needs a mesh sized for 40 feed points rather than one fed at every
strap. The hold misses in shift mode and the slew misses sit on the scan_clk
net to the ring mux, which r07's tree replaces.
