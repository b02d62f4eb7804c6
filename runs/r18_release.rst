=====================================================
r18 Third release run: ring tree, scan driver and ECO
=====================================================

A clean clone of main, ``make signoff`` on twelve threads. The flow carries
three changes over r17:

- The ring tree's top net is cut at its widest gap, with a repeater on
  each side (commit 0529bc0). In r17 one BUFx24 drove both groups of ring
  registers, 170 um apart, over 343 um of wire, 113 um of it on M4 under
  the replay columns: its far loads saw 110 ps of wire delay at SS and
  0.331 ns of slew, and the ring tree's insertion rose to 327.8 ps.
- The scan_clk driver of the mac and ring muxes is a BUFx12 in place of
  the BUFx4 (commit 0529bc0), which put the ring mux 57 ps behind the core
  mux at FF in r17.
- The post-route ECO is a stage between route and finish, and it routes
  the whole block again from its guides (commit 34e7edb).

The build folder started with synthesis, floorplan and placement copied
from r17's, whose content stamps equal this checkout's (the inputs of
those stages did not change since r17); ``make signoff`` kept them. The
run was started at commit 0529bc0 and stopped at the end of global route,
the ECO commit was pulled, and ``make signoff`` was started again in the
same checkout; the stamps kept the tree and global route.


The ECO's detailed route
========================

In r13 and r15 the ECO's detailed route read about two million violations
in its first iteration, whether the kept nets kept their guides or not
(run record r16). The same round on ORFS's gcd example on ASAP7 (routed by
the stock flow, 19 hold buffers at a 40 ps margin, 114 changed nets, two
threads) shows the cause:

.. list-table::
   :header-rows: 1

   * - detailed route after the edits
     - first iteration
     - result
   * - same session as the first route
     - 48 violations
     - 0 after three iterations, 66 s
   * - fresh session, kept nets keep wires and guides
     - 4,352 violations
     - open nets ("pin not visited")
   * - fresh session, kept nets keep wires, lose guides
     - 4,347 violations
     - open nets
   * - fresh session, every signal wire destroyed, guides kept
     - 73 violations
     - 0 after three iterations, 80 s

A detailed route in a fresh session does not take over a routed block's
wires: it plans every net that has a guide on top of them, and tears up
and leaves open a net without one. The ECO therefore destroys every signal
wire after its edits and routes the block from its guides, which costs as
much as the first route.

On r17's routed database (``5_3_fillcell.odb``, three threads, stopped
before the route), with the flow's extraction and both modes in one SDC:

.. code-block:: text

   before  fast  hold     -7.0 ps  tns     -48.0 ps   setup    329.6 ps
   [INFO RSZ-0046] Found 635 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 310 hold buffers.
   [INFO FLW-0961] 1325 nets changed.
   placed  fast  hold     10.0 ps  tns       0.0 ps   setup    329.6 ps
   placed  slow  hold     28.0 ps  tns       0.0 ps   setup      6.5 ps

Legalization moved 664 cells, at most 5.3 um, with every other cell
locked.


The flow
========

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement
     - kept from r17's build
     - database checksums of r15 and r17
   * - clock tree
     - about 20 min
     - ring: top net of 225 um split at a gap of 169 um (FLW-0964);
       7,997 endpoints under the hold margin, 8,526 hold buffers
   * - global route
     - 57 min
     - no overflow, no antenna violation; setup -50.8 ps at a gate
       copy's enable before repair, +5.5 ps after; 891 endpoints under
       the hold margin, 998 hold buffers, hold +10.0 ps
   * - detailed route
     - 92 min on twelve threads
     - 0 violations after five iterations (55,222 after the first, 8,318,
       6,047, 203, 0); peak 30.2 GB
   * - ECO, repair
     - about 15 min
     - before: hold -6.5 ps at FF (worst u_ring_node.node_id[1]/D), setup
       +11.1 ps at SS; 515 endpoints under 10 ps, 529 hold buffers
       (BUFx2; the repair's own message counts 95), hold +10.0 ps;
       legalization placed them within 2.9 um, every other cell locked;
       1,055 nets changed
   * - ECO, detailed route of the whole block
     - 84 min (pin access 10 min)
     - 0 violations after six iterations (55,409 after the first, 8,228,
       6,182, 156, 3, 0); peak 33.6 GB
   * - ECO, after the route (flow's extraction, both modes in one SDC)
     - 
     - hold +5.9 ps at FF, +26.0 ps at SS; setup +12.3 ps at SS

The new route took 4.1 ps off the ECO's 10 ps of hold margin. Before the
ECO, the mode SDCs on the routed database with the ECO's extraction read
hold at FF +4.7 ps in func and -3.5 ps in shift (4 endpoints: three ring
node held_data flops on core-to-ring crossings, -3.5 to -1.7 ps, and the
output mac_rx_tready at -2.2 ps). The BUFx12 halved the ring crossings'
miss of r17 (-6.2 ps); the ECO closed the rest.
   * - finish
     - 22 min
     - fill, GDS merge and the final report (20.9 min)

From the restart at the end of global route to the end of finish the run
took 3 h 33 min, of which the two detailed routes took 2 h 56 min.


Sign-off
========

``signoff run --record`` on twelve jobs.

.. list-table::
   :header-rows: 1

   * - item
     - r17
     - r18
   * - setup, worst (func SS)
     - +6.5 ps at u_read_tracker.fetch_entry_q[0]
     - +12.3 ps at u_read_tracker.fetch_entry_q[3]; shift SS +287.9 ps
   * - hold/func/FF
     - -2.5 ps, 1 flop
     - +8.1 ps at u_tlp_parser.stage1_data[174]
   * - hold/shift/FF
     - -6.2 ps, 12 endpoints
     - +5.9 ps at the output mac_rx_tready
   * - hold at SS and TT, both modes
     - met
     - SS +26.0 ps, TT +14.7 ps in both modes
   * - electrical slew
     - 2 pins at 0.331 ns (ring tree)
     - met at every corner in both modes

Groups of the signoff run that passed, in the order they finished: size,
structure, design, bench, equiv, coverage, mutants, lvs, placement,
crossings, gatesim, rtl, drc, parasitics, electrical, slack (42 of 42
items), corners, grid, power, macros, exceptions, constrained, clocks, sdc
ir (2.40% on VSS, 1.85% on VDD, estimate), routing and goals. The verdict:

.. code-block:: text

   SIGNOFF PASS bago_rte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock is not applicable because no lock folder sits beside the release
checkout, and the kit has no antenna rules. Power reads 201.5 mW
(estimate). The shift and func timing audits at SS took about 30 minutes
each, and the signoff run took 2 h 34 min. The own scripts ran once beside
the end of the signoff run, from the same database and parasitics, and
again after it inside ``make signoff``, which then fails on the clock tree
check.


Own scripts
===========

``make own-scripts`` on r18's final database with signoff's parasitics.

.. list-table::
   :header-rows: 1

   * - check
     - r17
     - r18
   * - core tree at SS, func: insertion, skew
     - 350.0 ps (fail), 74.3 ps
     - 352.8 ps (fail), 69.4 ps
   * - core tree at SS, shift: insertion
     - 351.3 ps (fail)
     - 356.2 ps (fail)
   * - core tree at FF, func and shift
     - 255.3 ps, skew 64.0 ps
     - 256.8 and 258.1 ps, skew 58.9 ps
   * - mac tree at SS, func and shift
     - 188.4 ps, 295.3 ps
     - 188.4 ps, 283.3 ps
   * - ring tree at SS, func and shift
     - 327.8 ps, 337.2 ps
     - 311.2 ps, 334.4 ps; skew 31.2 ps
   * - SLVT share, hold buffer area
     - 2.22%, 4.48% (9,546 buffers)
     - 2.20%, 4.65% (10,053 buffers)
   * - utilization at floorplan, final
     - 52.6%, 55.0%
     - 52.6%, 55.1%
   * - scan flush, reset check
     - pass, pass
     - pass (16 of 16 chains, 28,574 flops), pass (10 of 10 outputs)

The latest core sink is u_replay_buffer.u_resend.beat_data[204], below
the zone buffer of zone 1's upper half. In r17 that buffer's net took 38
ps of wire at SS to its second-level loads west of the replay bank 3
columns (the route climbs over the columns on M5 and M6), against 14 to 18
ps in the other zones. The ECO's new route left the core tree 2.8 ps later
in func than r17's route.

A probe on r18's placement (tree stage without repair, global route,
SS, func, three threads) placed each zone buffer at its loads' centre
instead of the zone's centre. Zones 2 and 3 came earlier (zone 3's upper
half: latest sink 381.7 -> 367.2 ps), but zone 1's upper half came later
(396.8 -> 410.7 ps), since its trunk wire grew longer. It was not
adopted.


What is still open
==================

- The core tree's insertion at SS (352.8 ps func, 356.2 ps shift), set by
  zone 1's upper half.
- The ECO doubles the detailed routing time (84 min more on twelve
  threads). A route that keeps the unchanged nets' wires would need the
  router to take them over, which a fresh session does not.
