================================================
r14 The second level's span on r13's placement
================================================

In r13 the latest core sink (u_tlp_parser.stage1_data[207], 369.7 ps at SS
in func, routed) hung below clock_core_level2_6, a second-level buffer with
16 first-level buffers as loads. Its wire to clock_core_level1_30 took
27.7 ps with an 88 ps slew at FF in the flow's routed timing. The tree
script bounded the span of the first level (60 um, half-perimeter) but not
the second, whose clusters of 16 reached across half a zone.

Each variant below rebuilt the trees on the placement of r13 (variant v8,
3_place.odb) with the tree stage's own scripts and no repair, then routed
the database globally and timed it at SS in func (``stage_report.tcl`` and
``analyze.py``, short scripts outside the repository, three threads each).
The figures are the core registers' clock arrivals in ps, for registers
behind gate copies and behind leaf buffers.

.. list-table::
   :header-rows: 1

   * - variant
     - second-level buffers
     - behind gate copies p50 / p95 / max
     - behind leaf buffers max
   * - e3b, the tree of r13 (span unbounded)
     - 32
     - 359.3 / 388.0 / 412.1
     - 399.2
   * - e5, span at most 150 um
     - 32
     - 358.0 / 383.7 / 408.1
     - 395.2
   * - e4, span at most 100 um
     - 36
     - 356.9 / 374.3 / 391.6
     - 382.0
   * - e6, span at most 75 um
     - 63, and a sixth level
     - 374.9 / 438.4 / 458.6
     - 449.9

At 75 um the clusters outnumber the 40 inputs that the zone buffers take,
and the script adds a level. The committed tree takes 100 um on the core
tree only. The variants above bounded the small trees' second level too,
which gave the ring tree a third level (23 leaves), so the committed script
leaves them unbounded.

The committed script (e7, same method) gives 36 second-level buffers, core
registers behind gate copies at 359.7 / 377.7 / 395.0 ps and behind leaf
buffers at most 384.9 ps, with the mac and ring trees at three and two
levels as in r13. Against e3b the latest core sink comes 17 ps earlier and
the p95 10 ps earlier. This estimate reads well above the routed figure
at the tail (r12: 408 ps after repair at global route, 357.2 ps routed), so
it does not say whether the routed tree meets 350 ps.

Not yet routed: the bound changes the tree stage, so it takes a new pass
from the tree on.
