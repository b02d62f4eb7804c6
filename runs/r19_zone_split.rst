==========================================================
r19 Core tree: where the insertion goes, and zone splitting
==========================================================

The core tree of r18 missed the insertion limit of 350 ps at SS: 352.8 ps
in func and 356.2 ps in shift (own clock tree check). This record breaks
the latest path into its parts on r18's routed database, and judges one
change of the tree's structure at global route.

Breakdown on r18
================

``scripts/clock_breakdown.tcl`` on r18's ``6_final.odb`` with signoff's
parasitics (``build/signoff/full/parasitics/SS.spef`` of the r18 signoff
run), the signed-off SDC of each mode and the SS libraries, as the own
clock tree check loads them. Each delay is midway between the early and
the late arrival, as the check takes a sink's latency, so the steps add up
to it. Lengths are the routed wire of the whole net, with each layer that
holds more than 5% of it.

Func, core_clk: 26,828 sinks, 283.4 to 352.8 ps, mean 311.9 ps.

.. list-table::
   :header-rows: 1

   * - step
     - latest sink (u_replay_buffer.u_resend.beat_data[204])
     - ps
     - sink at the mean (u_tlp_parser.queue_data[1][138])
     - ps
   * - pin to port buffer, port buffer
     - BUFx24 at (257, 2)
     - 7.0 + 22.5
     - same
     - 7.0 + 22.5
   * - clock mux and its nets
     - AO22x2 at (269, 10)
     - 1.0 + 22.7 + 0.2
     - same
     - 1.0 + 22.7 + 0.2
   * - root (trunk5_0)
     - BUFx24 at (268, 10)
     - 26.5
     - same
     - 26.5
   * - root net
     - 260 um (M6 234, M7 23), 2 loads
     - 22.5
     - same
     - 22.5
   * - trunk4_0, its net
     - 118 um (M6 117)
     - 34.9 + 5.4
     - same
     - 34.9 + 5.4
   * - trunk3_1, its net
     - 86 um (M7 85) to the upper zone buffer
     - 26.3 + 10.8
     - to the lower zone buffer
     - 26.3 + 5.9
   * - zone buffer
     - zone1_1_0 at (209, 98)
     - 30.6
     - zone1_0_0 at (209, 34)
     - 28.4
   * - zone net
     - 205 um (M6 103, M5 99), 6 loads
     - **32.4**
     - 126 um (M6 81, M7 41), 5 loads
     - 5.4
   * - second level
     - level2_5 at (153, 100)
     - **39.9**
     - level2_9 at (211, 15)
     - 33.9
   * - second-level net
     - 106 um (M7 53, M5 37, M6 14), 8 loads
     - 10.9
     - 123 um (M4 58, M5 30, M7 24, M6 9), 16 loads
     - 9.2
   * - first level, its net
     - level1_22 at (153, 41), 41 um
     - 27.5 + 2.5
     - level1_54 at (217, 5), 17 um
     - 27.3 + 1.7
   * - leaf (clock gate copy), its net
     - ICGx5, 19 um, 13 sinks
     - 27.5 + 1.6
     - ICGx5, 25 um, 16 sinks
     - 29.2 + 1.7
   * - total
     - cells 258.5, wires 94.3
     - 352.8
     - cells 251.9, wires 60.0
     - 311.9

The two paths share everything down to trunk3_1 (169.1 ps). Of the 40.9 ps
between them, 27.0 ps is the zone net's wire and 6.0 ps the slower second
level, which sees that net's slew; the rest is trunk3_1's longer branch to
the upper zone buffer (4.9 ps) and small cell differences. The zone net of
zone 1's upper half runs from its buffer east of replay bank 3 (x = 209 um)
to three second-level buffers west of it (level2_5 at x = 153 um in the
channel between bank2_hi and bank3_lo, level2_7 and level2_8 at x = 175 to
177 um between bank3_lo and bank3_hi), and half of its 205 um lies on M6
across the columns, where the columns' buses fill the layer.

713 sinks are later than 340 ps, and all of them hang below zone1_1_0:

.. list-table::
   :header-rows: 1

   * - second-level buffer
     - sinks over 340 ps
     - latest (ps)
     - where (x, y in um)
   * - level2_5
     - 685
     - 352.8
     - 133 to 170, 24 to 129: the channels either side of bank3_lo
   * - level2_7
     - 25
     - 342.4
     - 175 to 177, 85 to 102: the channel between bank3_lo and bank3_hi
   * - level2_12
     - 3
     - 340.1
     - 186 to 187, 112 to 116: above bank3_hi

The script's zone column came out empty in this run: its pattern for the
zone buffers' names missed them (fixed in the same commit that added this
record). The three second-level buffers' zone was read from the database.

Shift, scan_clk below the core clock mux: 26,828 sinks, 286.8 to 356.2 ps,
mean 315.3 ps. The path is the same from the mux down. scan_clk reaches the
mux output 3.4 ps later than core_clk does in func (56.9 against 53.5 ps):
its pin net has two loads, the core mux's driver and the other muxes'
(10.3 against 7.0 ps), its buffer sees the slower edge (24.0 against
22.5 ps), and the mux arc from its input is 1.3 ps faster. 872
sinks are later than 340 ps: 697 below level2_5 (356.2 ps), 79 below
level2_12 (343.5), 57 below level2_8 (342.1) and 39 below level2_7 (345.8).

The table decides the change: the excess lies in one zone net that crosses
the columns. Removing a stage would take one stage's 27 to 35 ps off every
sink instead (an estimate from the cell delays above), and would move the mean arrival that the port budgets count from,
and the crossings to the mac and ring trees in shift; the scan_clk entry is
worth 3.4 ps in shift only.

Zone halves split at the replay columns
=======================================

Commit a2c11de: a zone half whose second-level buffers lie on both sides of
a replay column (a macro taller than half the core) is split at the column
as the lower levels are, and each part away from the zone's centre gets a
zone buffer of its own. The part nearest the centre keeps the zone buffer
at the centre. The trunk gets one buffer for each zone, placed at the
zone's centre as before, however many zone buffers it drives, so that the
H-tree keeps its depth and symmetry (paired by location, nine zone buffers
would have added a trunk level). Zone 1's upper half becomes three zone
buffers (level2_5 alone, level2_7 with level2_8, and the three east of
bank 3), and zone 0's upper half, which lies among the columns, four.

Judged on r18's placement (``3_place.odb`` of the r18 build), with the
tree built and legalized, then global route and global-route parasitics at
SS in func, without any repair (the tree stage's repairs and hold buffers
left out, so the figures compare trees and sit about 40 ps above the
routed ones). Same harness for every row, three threads each.

.. list-table::
   :header-rows: 1

   * - tree
     - latest core sink (ps)
     - leaf and gate copy sinks, p50 (ps)
     - latest zone
   * - r18's tree (script of 37c75eb)
     - 397.0
     - 356.7 and 360.0
     - zone1_1_0, 396.8
   * - new script with the split turned off (same as r18)
     - 397.0
     - 356.7 and 360.0
     - zone1_1_0, 396.8
   * - split, new zone buffers at the columns' ends (y = 109 um)
     - 388.0
     - 358.0 and 360.8
     - zone1_1_2 (east part), 387.2
   * - split, new zone buffers on the spine under their loads (a2c11de)
     - 379.1
     - 352.5 and 354.9
     - zone2_0_0, 378.7

With the new buffers at the columns' ends, trunk3_1 drives four zone
buffers spread over the zone, and its own branch came later: zone 1's east
part moved from 369.4 to 374.2 ps (p50). On the spine the trunk branches
stay short, and every new zone buffer's net climbs the channels on M5,
where the columns leave room: zone 1's three parts read 358.7, 356.0 and
366.6 ps at their latest, zone 0's four 343.0 to 350.0 ps. The latest core
sinks are now zone2_0_0's (378.7 ps) and zone3_1_0's (377.9 ps), 18 ps
earlier than r18's zone 1. The new script reproduced the probe's figures
exactly. It goes into release run r20.
