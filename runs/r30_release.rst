===========================================================================
r30 Release run of commit 0850b5d from a clean checkout
===========================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of commit 0850b5d with an
empty build folder (a link to a new folder under /var/cache) and no other
run on the machine: every stage from synthesis to the own scripts runs in
this one run. The flow's inputs are those of r29 (commit fb00968; the
commits after it change documents and the pending list only), and the
RTL, trees and route those of r26 to r29.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5.1 min
     - 137,239 cells, 33,238 um2 with macros (as r25 and r26)
   * - floorplan
     - 4.2 min
     -
   * - placement
     - 38 min
     -
   * - clock tree
     - about 20 min
     - 9,486 hold buffers; setup +5.64 ps, hold +6.52 ps (the flow's
       estimates; r26's figures)
   * - global route
     - 59 min
     - no overflow; setup +5.10 ps; 1,134 hold buffers (r26's figures)
   * - detailed route
     - 95 min
     - 65,997 violations after the first iteration, 11,191 after the
       second, 8,415 after the third, 0 at the end (r26's figures);
       31.6 GB at the most
   * - post-route ECO, repair
     - about 12 min
     - before: setup at SS -16.5 ps (134 endpoints under 10 ps), hold at
       FF -1.3 ps (own extraction); 10 resized gates (8 of them Vt swaps)
       and 5 pin swaps for setup, 730 hold buffers, 1,487 nets changed;
       on its estimates setup at SS +11.0 ps, hold at FF +10.0 ps (r27's
       figures)
   * - post-route ECO, new route
     - 81 min in the router
     - 66,824 violations after the first iteration, 0 at the end, 35.5 GB
       at the most; setup at SS -6.1 ps, hold at SS +25.6 ps and at FF
       +6.0 ps (own extraction; r28's figures)
   * - swap stage
     - about 20 min
     - one round of 120 SLVT swaps, all kept: setup at SS +16.5 ps on the
       stage's extraction (r28's figures); listed and applied to
       5_4_eco.odb without an extraction
   * - finish
     - about 25 min
     - ``flow/def_wires.py`` found no end stub in 6_final.def; the layout
       picture (``make picture``) is byte for byte r29's
   * - signoff run (twelve jobs)
     - still running when this record was written. Until then: lock,
       size, structure, design, bench (18 of 18), placement, equiv,
       coverage, grid, crossings, mutants (survivor 100 as before), lvs
       (7 of 7, 1,411 s), rtl (7 of 7; 87 of 95,444 compare points rest
       on 20,000 random cycles), gatesim (24 of 24), macros, electrical,
       parasitics, corners, power and slack (42 of 42, 4,367 s: setup at SS
       +16.5 ps in func and +248.1 ps in shift, hold at FF +6.0 ps, at TT
       +14.8 ps and at SS +27.0 ps in func and +26.6 ps in shift, r29's
       figures) pass. drc passes
       its three items on 146 of the 728 windows and **fails** on the
       five pending rows of r28's markers (V1.M2.EN.2, M3.S.6, M2.S.6,
       V1.S.3, M4.S.2): nothing fails under them, and signoff asks for
       their removal (2,734 s). Commit 7c9f595 removes the rows
   * - own scripts (beside the signoff run, on 6_final.odb)
     - clock tree check: every item passes, with r28's figures (core_clk
       334.8 ps in func and 338.8 ps in shift at SS, 71.0 ps of skew;
       mac_clk 33.0 ps; ring_clk 66.4 ps); skew schedule 12 of 12; scan
       flush 16 of 16 chains (30,543 flops); four-state reset check 10 of
       10 outputs in each run; SLVT 2.88%, hold buffers 4.70%;
       utilization at floorplan 55.1% (listed)

drc without r28's rows
======================

``signoff run signoff/bago_rte.toml --only drc -j 3`` in a clean clone of
commit 7c9f595 (the pending list without r28's five drc rows), on r30's
build folder with an output folder of its own, ran beside r30's signoff
run: **PASS drc, 3 of 3 items** on the same 146 of 728 windows (3,293 s),
with no row for it in the pending list.
