===========================================================================
r25 Release run of both QP repairs, the zone buffers and the V1 keep-outs
===========================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of main with an empty
build folder and the lock folder beside the checkout. Synthesis to the
clock tree stage ran at commit 0f9dea4, whose RTL is that of db5bba5 (down
marks; the resend keeps no header read after its QP went down; the
down-mark sweep in three register stages) and whose tree script places a
zone half's home buffer at the centre of its loads. The checkout was
brought to commit a7c860b (an interface note change, and V1 keep-outs at
the ICG*DC cells' cuts during both detailed routes) as the clock tree stage
ended, with none of that stage's inputs changed, so global route, route,
the ECO, finish and the signoff run are of a7c860b. Synthesis to global
route repeated r24's figures exactly (same RTL, tree and thread count).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.7 min
     - 137,239 cells, 33,200 um2 with macros
   * - floorplan
     - 2.1 min
     -
   * - placement
     - 24 min
     -
   * - clock tree
     - about 12 min
     - 9,549 hold buffers; setup +5.76 ps, hold +6.52 ps (the flow's
       estimates)
   * - global route
     - 50 min
     - no overflow; setup +7.92 ps, hold +9.46 ps; 1,474 hold buffers
   * - detailed route
     - 55 min (45.6 min in the router)
     - 17,024 V1 keep-outs at 896 ICGx8DC copies; 66,740 violations
       after the first iteration, 0 at the end; 30.9 GB at the most
   * - post-route ECO, repair
     - a few minutes
     - before: setup at SS -17.2 ps (30 endpoints, worst
       u_send_context.read_count[547]), hold at FF -3.2 ps (own
       extraction); a pin swap and two Vt swaps for setup, 4 hold
       buffers, 1,511 nets changed; on its estimates setup +5.2 ps,
       hold at FF +10.0 ps
   * - post-route ECO, new route of the whole block
     - 42 min in the router
     - 0 violations at the end, 35.6 GB at the most; after it setup at
       SS +1.0 ps, hold +22.8 ps at SS and +8.1 ps at FF (own extraction)
   * - finish
     - about 15 min
     -

After the pin swap the worst setup endpoint of the ECO was
u_replay_buffer.u_resend.old_end[10] (-6.2 ps before its Vt swaps): in
the cycle of PENDING the resend reads its QP's down mark through a 128-way
AND-OR, forms the 12-bit distance to the free position and loads old_end.

V1 keep-outs
============

Before each detailed route, flow/via_keepout.tcl puts a V1 obstruction
5 nm larger on each side over every cut of an ICG*DC cell, and takes them
away after the route. It was tried first on a small block outside the
repository (64 ICGx8DC gates, 1,024 flops, the same routing layers), routed
twice from one global route: without the keep-outs the router left one
VIA12 20.6 nm corner to corner from a gate's cut (the kind of r23's
markers); with them none stood nearer than 28.4 nm at a corner or 30 nm in
line. Both routes took four iterations to 0 violations (294 and 291 after
the first). The distances were read from the DEF with a short script that
is not part of the repository; the deck itself was not run on the trial.
On r25 the keep-outs cost no convergence: 66,740 violations after the
first iteration against r23's 65,598.

Clock trees
===========

Own clock tree check on the final database with the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - mode, corner, clock
     - min / mean / max (ps)
     - skew (ps)
     - r23
   * - func, SS, core_clk
     - 286.8 / 321.9 / 365.1
     - 78.3
     - 288.1 / 323.7 / 364.1, 76.1
   * - shift, SS, core tree
     - 290.1 / 325.2 / 368.4
     - 78.3
     - 290.9 / 326.5 / 367.0, 76.1
   * - func, SS, ring_clk
     - 227.5 / 293.7 / 312.1
     - 84.6 (over 80)
     - passes
   * - func, SS, mac_clk
     - 178.6 / 198.6 / 211.7
     - 33.1
     -
   * - func, FF, core_clk
     - 199.9 / 227.3 / 264.3
     - 64.4
     - 202.2 / 229.7 / 266.9, 64.6

The check fails on two items at SS, in both modes: the core tree's
insertion (365.1 ps in func and 368.4 ps in shift, later than r23 and than
release 1.1's listed 352.8 and 356.2 ps) and the ring tree's skew (84.6 ps,
a new miss). Every FF figure passes.

At the tree stage, with placement parasitics, the core tree read 366.9 ps
at the latest sink against r23's 369.7 ps: the zone buffers at the centre
of their loads gained 2.8 ps there, not the 31 ps of the trial without
repair on global-route parasitics, and nothing on the routed wires.

Latest core sink, u_tx_fifo.crc_memory[39][0] (365.1 ps), traced driver by
driver on the routed database (arrival of the late rising edge at each
driver's output, SS):

.. list-table::
   :header-rows: 1

   * - driver
     - place (um)
     - loads
     - arrival (ps)
   * - u_core_clock_mux.u_mux
     - 262.8, 10.0
     - 1
     - 57.6
   * - clock_core_trunk5_0
     - 262.0, 10.3
     - 2
     - 87.5
   * - clock_core_trunk4_0
     - 144.9, 13.2
     - 2
     - 168.5
   * - clock_core_trunk3_1
     - 203.5, 13.0
     - 5
     - 214.0
   * - clock_core_zone1_1_0
     - 164.5, 13.2
     - 2
     - 257.1
   * - clock_core_level2_11
     - 177.3, 118.8
     - 8
     - 319.5
   * - clock_core_level1_51
     - 173.3, 123.1
     - 8
     - 357.8
   * - ICGx5 copy _233245__copy_1
     - 171.3, 125.0
     - 8
     - 393.2

The whole trunk lies along the south edge, where the clock port and the
core mux are, so a sink under the north edge is reached through one
vertical run of about 106 um (zone1_1_0 to level2_11: 62 ps). Zone 2's
latest sinks at the tree stage had the same shape (zone2_1_0 at y = 80 um
to level2_51 at y = 123 um, 82 ps). A trunk at the block's middle height
would halve that run for the sinks under either edge; it was not tried.

The ring tree splits at clock_ring_level2_0 (x = 127 um) into two halves.
split_0 (x = 82 um) drives two loads, and through one level-1 buffer with a
single load and a leaf of two it clocks the ring_out_data registers at
x = 59 um, the earliest ring sinks (227.5 ps). split_1 (x = 175 um) drives
five loads; its level-1 buffer at x = 247 um (72 um away, 72 ps from split
to level-1 output) feeds a leaf of 15 ring node registers, the latest ring
sinks (312.1 ps at u_ring_node.scratch[16]). The change of commit 0f9dea4
touches only the core tree's zones, so the ring tree is built as in r23,
whose ring skew passed; the two halves differ by the placement of the ring
registers, which moved with the RTL of db5bba5. The ring tree's split
buffers are placed without regard to the load of each half; balancing them
(or a leaf delay on the near half) is the mend to try. It has not been
tried.

The routed block of r25 is drawn in ``runs/route_r25.png`` (``make
picture``).

Signoff
=======

The signoff run of ``make signoff`` ends in SIGNOFF PASS, 28 groups (1 h
51 min with twelve jobs); these lines are from its log and report:

::

  PASS  slack        42 of 42 items passed
    setup/func/SS: 0.000996 ns, u_replay_buffer.u_resend.slot_qp[5]$_DFF_P_/QN
    to u_replay_buffer.u_resend.old_end[10]$_DFF_P_/D
    hold/func/FF:  0.008079 ns, beat_data[161]$_DFF_P_/QN to beat_data[172]$_DFF_P_/SI
  PASS  drc          3 of 3 items passed   (146 of 728 windows)
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed   (VDD 2.21%, VSS 2.55%; estimates)
  PASS  power        5 of 5 items passed   (213.0 mW at TT; estimate)
  SIGNOFF PASS bago_rte: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Hold at SS is +27.0 ps in func and +24.5 ps in shift, at TT +16.0 ps. The
rtl check proves 7 of 7 items (90 of 95,444 compare points on 20,000
random cycles), gatesim passes 24 of 24, mutants 30 of 30 and 19 of 20.
No V1.S.2 marker remains in the windows read.

Setup at SS is met by 1.0 ps on the resend's old_end path, the path that
was worst before the ECO. A register stage on the down mark's read there
would give margin; it has not been written.

Own scripts
===========

- clock tree check: fails at SS on the core tree's insertion and the ring
  tree's skew (table above); passes at FF
- skew schedule (``make skew-table SKEW_RUN=r25``): 10 of 12 items; the
  two ring_clk items at SS fail on its 84.6 ps of skew; every path at a
  macro meets (setup 45 ps, hold 24 ps at the least)
- cell checks: SLVT 2.79% (4,172 of 149,369 cells), hold buffers 4.83%
  (11,777, all from repair_timing); utilization at floorplan 55.1%
  (listed); 58.8% in the final database
- scan flush: 16 of 16 chains, 30,543 flops, 4,442 cycles of scan_clk
- four-state reset check: 10 of 10 outputs
- ``make views``: every view written and read back; ``make port-report``:
  every port meets setup and hold in both modes at every corner (least
  hold 9.8 ps, mac_tx_tdata[212] in shift at FF)

The misses of the clock tree and skew schedule checks and the utilization
at floorplan stand in signoff/pending, so r25 is not signed off.
