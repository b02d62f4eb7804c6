=====================================
r05 Clock tree: stock builder and own
=====================================

The first clock tree run on the r04 placement used the stock tree builder
(BUFx12, macro clock pins taken off before the tree and hung on the nearest
leaf after it). Its post-tree hold repair was stopped after 16 minutes:

::

   [INFO RSZ-0046] Found 21395 endpoints with hold violations.
       15560 |       1 |   21286 |            0 |    +4.6% | -87.126 | -56807.922 | u_tlp_parser.queue_count[0]$_SDFF_PP0_/SI

Worst hold had not moved after 21,286 buffers. The core register tree was
eleven buffers deep, mostly with a fanout of one or two, and each clock gate
got a deep tree of its own below it, so gated and free registers ended up
150 to 300 ps apart. The clock pins also carried 46 ps of port driver and up
to 60 ps of clock mux, and the mac_clk mux sat 100 um from its pin.

We then built the trees with our own script (flow/clock_tree.tcl) and
compared the variants on the same placement, with one openroad session each
(placement parasitics, clock wires estimated on M5, SS, func mode, before
any repair). Insertion covers every register and macro clock pin.

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk min / mean / max (ps)
     - mac_clk (ps)
     - ring_clk (ps)
     - hold misses
   * - stock builder, BUFx12
     - 432 / 482 / 568
     - 312 to 370
     - 269 to 296
     - 5,690
   * - stock, clusters of 30 within 60 um, BUFx24 root
     - 411 / 460 / 556
     - 322 to 396
     - 281 to 305
     - 4,324
   * - own, LVT, clusters of 32, fanout 8 then 6
     - 309 / 365 / 446
     - 189 to 250
     - 177 to 209
     - 1,124
   * - own, SLVT cells
     - 271 / 321 / 398
     - 167 to 220
     - 157 to 185
     - 812
   * - own, SLVT, H-tree trunk on the core strip
     - 327 / 352 / 428
     - 167 to 220
     - 157 to 185
     - 735
   * - as above, each macro pin on a leaf buffer of its own
     - 327 / 352 / 388
     - 167 to 215
     - 157 to 185
     - 497
   * - as above, clusters of 40 within 48 um, fanout 10 then 6 (adopted)
     - 320 / 348 / 386
     - 162 to 196
     - 151 to 177
     - 568

Splitting the upper levels at the middle of their box rather than at the
median made no difference. Cloning the clock gates under the stock builder
did not help either, since it kept its binary register tree.

The adopted tree meets the 80 ps skew limit in all three domains at this
stage (core 66 ps), but core_clk insertion is still above 350 ps at SS with
placement parasitics. What remains is one buffer stage too many for the
strip (port driver, mux, root, two trunk levels, zone, two levels, leaf or
clock gate). Routing puts the long trunk wires on M6 and M7, which have about
60% of the resistance that the estimate assumes, so the routed figure is
measured before anything else is changed.
