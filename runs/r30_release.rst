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
     - (running)
     - one round of 120 SLVT swaps, all kept: setup at SS +16.5 ps on the
       stage's extraction (r28's figures)
