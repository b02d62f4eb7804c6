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
       +11.1 ps at SS; 515 endpoints under 10 ps, 95 hold buffers, hold
       +10.0 ps; legalization moved 529 cells, at most 2.9 um; 1,055 nets
       changed
