===========================================================
r10 Third pass: the router's memory and default clock wires
===========================================================

r09's detailed route was stopped at 20% of its first iteration at 35.6 GB,
twice r06's time to that mark. This record finds the cause and carries the
placement of r09 (variant v3) through a new tree, global and detailed route
as variant v4.

Cause of the slow route
=======================

Each probe ran the detailed router at eight threads on a global-route
database with its own guides until the first iteration reported 20%,
watching the resident memory every 5 s (``scripts/route_probe.sh``; the
first probes ran from an uncommitted draft of it, and the rule probe on r06
was repeated with the committed script at 26.7 GB and 7:36 while the
machine was shared). The time is from the start of the first iteration to
the 20% mark.

.. list-table::
   :header-rows: 1

   * - database and change
     - to 20%
     - peak memory
   * - r06 (variant base) as routed
     - 5:17
     - 14.4 GB
   * - r06 with the clock_wide rule defined in the block, on no net
     - 5:56
     - 27.5 GB
   * - r08's t8 (r08's tree on r06's placement, the rule on the nets above
       the leaves)
     - 9:52
     - 27.6 GB
   * - r09 with the rule taken off every net, still defined
     - 10:28
     - 35.0 GB
   * - r09 with every clock net typed as a signal net
     - over 6:50 at 10%
     - stopped
   * - r09 without the rule (written as DEF without it, read again with
       r09's guides; the machine was shared with a global route)
     - 6:50
     - 18.6 GB

The non-default rule of double width and spacing, which the tree script
created for the nets above the leaves (r08), doubles the router's memory by
its presence in the block alone, whether or not a net uses it, and with it
the time. r09's other changes (more clock leaves, more gate copies, the
denser grid) cost about a third more time and 4 GB. The grid probes of r09
had all kept the rule defined, which is why none of them was fast.

The tree script now leaves every clock net on default wires (commit
0a34800).

Spacing or width
================

A third probe on r06's database defined a rule of double width only, with
default spacing: 5:01 to the 20% mark and 14.4 GB, as without a rule. The
cost lies in the doubled spacing. A width-only rule is no way out either:
the kit's width tables allow only 0.024, 0.12, 0.216 um and up on M4 and
M5 (LEF58_WIDTHTABLE), so a wire of 0.048 um breaks them.

The tree on default wires
=========================

Without the rule, r09's tree on r09's placement read far worse (global
route by a short script, ``global_route`` and ``estimate_parasitics
-global_routing``, core_clk at SS in func):

.. list-table::
   :header-rows: 1

   * - variant (on v3's placement)
     - core_clk min / p95 / max (ps)
   * - t14, the tree of commit ad6022e with the wide rule (r09 record)
     - 275 / 342 / 364
   * - t15, the same tree on default wires, nets above the leaves on M4
       to M7 (the platform's clock layers)
     - 307 / 423 / 500
   * - t16, as t15 with the nets above the leaves on M6 and M7
       (MIN_CLK_ROUTING_LAYER = M6)
     - 300 / 407 / 458
   * - t17, as t16 with the trunk in pairs down to the zone buffers
     - 310 / 376 / 430
   * - t18, as t17 with eight zones
     - 331 / 466 / 500
   * - t19, as t17 with the second level bound to 60 um
     - 306 / 369 / 436
   * - t20, as t19 with level-one clusters within 30 um
     - 304 / 402 / 429
   * - t21, as t19 with level-one clusters within 40 um
     - 314 / 368 / 436

In t17 the latest sink (pkt_data[179], behind a gate copy) took 68, 82 and
69 ps in its second-level, first-level and gate-copy stages, against 43, 33
and 19 ps on the earliest path, although those nets span only 24 to 34 um.
Their global-route guides run far longer than the nets: the first-level net
clock_core_level1_49 (26 x 36 um) has 100 um of guides on M5, 44 on M6 and
11 on M7. The layer setting holds most but not all of the upper tree on
M6 and M7: over all nets above the leaves, global route gave 10,411 um of
guides on M6, 5,769 on M7 and 8,150 on M4 and M5 with
MIN_CLK_ROUTING_LAYER at M6, against 1,096, 84 and 20,145 um at the
platform's M4. The tail comes from detours and layer changes of short nets,
not from their span, which is why the span bounds did nothing. The flow keeps
t17's trunk of pairs and the M6 setting (commit cc8e26c) for this pass.

The pass
========

Variant v4 took r09's synthesis, floorplan and placement (variant v3, whose
inputs equal those of commit cc8e26c; ``flow_stamps.py record`` was run on
the copy) and ran the tree, global route and the later stages of commit
cc8e26c on twelve threads (``make finish FLOW_VARIANT=v4
FLOW_THREADS=12``).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 10 min
     - 2,607 core leaves, five levels above them; 4,042 hold buffers;
       +5.0 ps setup in the flow (placement parasitics)
   * - global route
     - 92 min (61 of them hold repair)
     - no overflow, no antenna violation; +5.5 ps setup after repair
       (u_window_table sum_low, a counter again); hold repair stopped at
       -35.3 ps on target_wdata[9]'s scan input (RSZ-0064); 8,130 hold
       buffers, 710 um2, 3.39% of the cell area (4,875 in r09)
   * - detailed route
     - 101 min on twelve threads (87 in the router's iterations)
     - 0 violations after eight iterations (57,714 after the first, 9,054,
       6,922, 255, 8, 3, 3, 0); peak 29.1 GB (r06: 105 min on eight threads,
       23.7 GB)

With global-route parasitics after repair (``estimate_parasitics
-global_routing`` on 5_1_grt.odb, each sink's latency taken as the own
clock tree check takes it) the trees read, at SS in func:

.. list-table::
   :header-rows: 1

   * - clock
     - min (ps)
     - p95 (ps)
     - max (ps)
   * - core_clk
     - 312
     - 397
     - 456
   * - mac_clk
     - 174
     - 227
     - 232
   * - ring_clk
     - 149
     - 166
     - 167

The core tree is 106 ps over the insertion target and spreads 144 ps, and
its skew shows as hold: 1,805 endpoints failed hold before repair, against
1,257 in r09, and repair took an hour and 3,255 more buffers than r09's.

Without the wide rule the block routes again, in about r06's time. Not
checked: the steps after detailed route, SPEF, FF and shift timing, and
signoff. The pass used the synthesis before commit 5c68466, so its
netlist is not the one that the rtl check now proves.
