=======================================================
r12 Fourth pass: the trunk's detour and the new netlist
=======================================================

r10 left the core tree at 312 to 456 ps with global-route parasitics, and
put the tail on short nets with detoured guides. This record finds the
larger cause, in the trunk, changes the tree twice, and takes the synthesis
of commit 5c68466 (r11), which keeps every flop, through the whole flow as
variant v6.

The placement
=============

Variant v5 ran synthesis, floorplan and placement of commit 5c68466 (three
threads for global placement, twelve for detailed placement): 34,339 um2 of
cells at detailed placement, 53% of the core. Variant v6 is a copy of v5's
results up to placement with their stage stamps, so that every later stage
of v6 comes from the committed flow.

v5 then ran the tree of commit cc8e26c and global route (twelve threads):
2,518 core leaves with five levels above them, 3,669 hold buffers after the
tree, 930 endpoints failing hold at global route and 1,193 more buffers
there, setup +10.6 ps after repair. Its detailed route was stopped once the
tree below was ready, since v6 supersedes it.

The trunk's detour
==================

``stage_report.tcl`` (a short script outside the repository) routed v5's
tree database globally (``global_route``, ``estimate_parasitics
-global_routing``, func at SS, before repair) and listed each tree cell's
input and output arrival and its sinks' arrivals. The west half of the core
trunk arrived late: the pair clock_core_trunk4_0 to trunk3_0 and trunk3_1
took 64 to 77 ps of wire, against 14 ps for the same span on the east half
(103 against 109 um of net). Its guides ran from (177, 66) south to
y = 15 um on M2 and M4 and back up on M5, 330 um in all for a 103 um net:
the trunk ran along the strip's middle over the replay columns (x 14 to
197 um, y 24 to 108 um), where the columns' buses fill M6 and the macros
block M1 to M4. The west zones came 65 ps after the east ones.

The second cause lay in the channels between the replay columns: a
second-level or first-level buffer in one channel drove loads in the next
one over a macro, again on M6. clock_core_level1_49 in the channel at
x = 177 um fed its gate copies at x = 199 um 23 ps after those beside it,
and clock_core_level2_2 fed the first level at x = 130 um 43 ps late.

Fixes, each judged on v5's placement with the same script
==========================================================

.. list-table::
   :header-rows: 1

   * - tree
     - core sinks min / p50 / p95 / max (ps)
     - spread (ps)
   * - e0, commit cc8e26c (trunk along the middle)
     - 346 / 377 / 451 / 517
     - 172
   * - e1, the trunk's pairs on a spine at y = 13 um (experiment knob)
     - 327 / 352 / 367 / 416
     - 88
   * - e2, the committed spine (commit ff929d4: midway between the core's
       south edge and the lowest macro that straddles the strip's middle,
       13.1 um)
     - 325 / 350 / 363 / 409
     - 84
   * - e3, e2 with no cluster of the leaves and the two levels above them
       spanning a macro (commit 1e5aa3b, core tree only)
     - 326 / 358 / 380 / 403
     - 77

The p50 and p95 are over the registers, each taken at its leaf's mean. The
barriers raise the bulk by 8 ps and cut the tail by 6: the split at each
macro gives 356 first-level buffers instead of 256, so the second level
drives more of them. The insertion delay stays near 400 ps against the
350 ps target; the spread meets the 80 ps target at this estimate.

The tree stage of v6 (commit 1e5aa3b, four threads) built 2,328 core
leaves with five levels above them; 4,240 hold buffers after the tree
(placement parasitics, which do not see the detours). Its global route
found 468 endpoints failing hold before repair, half of v5's 930, and
setup was +6.3 ps after repair.

At global route after repair (5_1_grt.odb routed again by the same script)
v6's core sinks read 323 / 360 / 384 / 408 ps (min, p50, p95, max), a
spread of 85 ps.

Balancing by leaf size (tried, not kept)
----------------------------------------

A script (``bal.tcl``, outside the repository) took v6's tree database,
routed it globally, and swapped each core leaf driver whose sinks came more
than 60 ps before the latest sink one size down (BUFx16f to BUFx2, ICGx8DC
to ICGx1), for five rounds, skipping any whose sink slew passed 90 ps at
SS. It resized 2,631 drivers and left the spread at 93 ps against 90 before
(the earliest sink went from 320 to 317 ps): a smaller leaf driver loads
its first-level buffer less, which speeds its neighbours by about as much
as it slows itself. Delay has to be added in the wire or by an extra
stage, not by size.

The pass
========

v6 ran from the tree to GDS with the flow of commit 1e5aa3b (``make grt
FLOW_VARIANT=v6 FLOW_THREADS=4``, then ``make route``, ``make finish`` and
``make signoff FLOW_VARIANT=v6`` on twelve threads).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 10 min
     - 2,328 core leaves, five levels above them; 4,240 hold buffers; +7.6
       ps setup in the flow (placement parasitics)
   * - global route
     - 54 min on four threads
     - no overflow; setup +6.3 ps after repair; 468 endpoints failing hold
       before repair (v5: 930; r10: 1,805), 488 hold buffers
   * - detailed route
     - 89 min on twelve threads
     - 0 violations after six iterations (55,596 after the first, 7,901,
       5,900, 213, 15, 0); peak 29.8 GB (r10: 101 min, eight iterations)
   * - finish
     - 18 min
     - flow's setup at SS +3.2 ps (func, extracted)

Signoff
=======

``make signoff FLOW_VARIANT=v6`` ran the whole ``signoff run`` on v6's
final database (twelve jobs, about 70 minutes). The checks that pass
include rtl (the routed netlist against the RTL, 7 of 7 items; 83 of 89,537
compare points rest on 20,000 random cycles), equiv, lvs, structure,
placement, grid, macros, crossings, gatesim, corners, parasitics, sdc,
power, the clocks group (clock-pin slew at TT now met) and the bench,
coverage and mutant checks. The rest, from its lines:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, every corner and mode
     - met; worst func SS +3.2 ps, shift SS +248.8 ps
   * - hold/func/FF
     - -3.3 ps, 2 of 61,116 endpoints (skid_data[282] to
       u_send_context.read_count[538]/SI, a scan shift path)
   * - hold/shift/SS, TT, FF
     - -57.3, -58.5 and -64.4 ps on 68, 68 and 70 endpoints; the worst five
       are first stages of the RX FIFO's packet_seen synchronizers, launched
       on the mac tree and captured on the core tree, both clocked by
       scan_clk in shift
   * - electrical slew, func and shift
     - 126 pins over at SS, 73 at TT, 96 at FF: the two top buffers of the
       scan enable tree (1.43 ns, driven from the scan_en pin), the clock
       muxes' selects (1.30 ns, driven from the test_mode pin), and data
       nets up to 0.37 ns against 0.32 ns
   * - ir
     - 1.32% VDD, 1.40% VSS with the adapter's 20 feed points per rail
       (estimate: typical-only macro views); r06 read 9.96% and 10.19%
   * - drc rule M9.W.5
     - 44 markers on the 146 of 728 windows that the deck ran: the M9 straps
       are 8 um wide, and the deck allows 2 um

Causes and fixes
================

- The test pins: port buffering leaves out inputs under case analysis, so
  scan_en and test_mode drove their loads from the pin. Commit dfcf356
  puts a buffer beside each pin in the tree stage, and has repair_design aim
  20% under the slew and capacitance limits after the tree and after global
  route, for the data nets that the extracted wires load more than the
  estimate. Variant v7 runs it from v6's placement; not yet routed.
- Shift hold: the flow repairs hold against the functional constraints
  only, where these crossings are false paths. The post-route ECO
  (``make eco``, flow/eco.tcl, one mode a round) is the planned fix. Run
  on v6's routed database beside the signoff run, its functional round
  found 190 endpoints under the 5 ps margin (func FF -3.3 ps with the flow's
  extraction), added 191 hold buffers and 19 repair buffers and reached
  +5.0 ps at FF and +19.2 ps setup at SS before rerouting 430 nets; its
  detailed route then grew to 34 GB resident on four threads and was killed
  by the kernel's out-of-memory killer while the signoff run held about
  10 GB. The router's pin access and
  first iteration cover the whole block even for an ECO, so each round
  costs about a full route's memory: the ECO has to run alone, with both
  modes repaired before one detailed route.
- M9: groups of 2 um straps 1 um apart (the deck's spacing for wide metal),
  with the middle strap of each group centred where the feed points are,
  keep three quarters of the metal. Not yet built.

The routed trees
================

The own clock tree check (``make own-checks`` inside ``make signoff``) on
v6's final database with its extracted SPEF, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk min / mean / max, skew
     - mac_clk max, skew
     - ring_clk max, skew
   * - func, SS
     - 283.2 / 311.8 / 357.2, 74.1
     - 192.2, 38.0
     - 332.3, 48.6
   * - func, FF
     - 195.6 / 218.3 / 259.9, 64.3
     - 130.1, 29.4
     - 269.1, 41.7
   * - shift, SS
     - 290.3 / 319.0 / 364.4, 74.1
     - 278.3, 38.0
     - 297.4, 48.6
   * - shift, FF
     - 200.7 / 223.4 / 265.0, 64.3
     - 192.4, 29.4
     - 225.1, 41.7

Routed, the core tree reads about 50 ps below the global-route estimate.
Its skew meets the 80 ps target in every mode and corner; its insertion
misses 350 ps by 7.2 ps in func and 14.4 ps in shift at SS. In shift the
three trees together spread 124 ps at SS (mac_clk's tree 240 to 278 ps,
the core's 290 to 364 ps), which is the hold miss on the crossings from
the mac tree into the core tree: a later scan_clk to the mac mux would
close it without touching func. The cell check reads 2.27% SLVT cells and
4,728 hold buffers, 2.28% of the cell area.
