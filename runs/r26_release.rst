===========================================================================
r26 Release run of the clock trees of f39f7b5
===========================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of main with an empty
build folder and the lock folder beside the checkout. Synthesis,
floorplan and placement ran at commit 482e2a2 (RTL of db5bba5, the RTL of
r25, and r25's flow); the checkout was then brought to commit f39f7b5,
whose only change to a stage's input is the clock tree script, and the
flow went on from the clock tree stage. Placement repeated r25's exactly
(same RTL, flow and thread count), so the tree trials below ran on r25's
placement.

Tree trials
===========

Each trial built the trees of one version of ``flow/clock_tree.tcl`` on
this run's 3_place.odb, legalized them and hung the macro clock pins as
the tree stage does, without repair, and was read by the own clock tree
check with placement parasitics (SS, func; shift in brackets). The
scripts that ran the trials are not part of the repository.

.. list-table::
   :header-rows: 1

   * - tree
     - core min / mean / max (ps)
     - core skew
     - ring skew
   * - r25's (commit 0f9dea4)
     - 294.6 / 336.2 / 371.1 (374.6)
     - 76.5
     - 47.1
   * - no port buffer beside a near mux, the ring's split top on the
       spine, zone buffers unsplit
     - 276.0 / 317.6 / 352.5 (354.4)
     - 76.5
     - 52.3
   * - as above, zone buffers of at most 8 loads
     - 276.0 / 320.3 / 368.8 (370.7)
     - 92.8
     - 52.3
   * - as above, zone buffers of at most 12 loads (commit f39f7b5)
     - 276.0 / 319.5 / 349.0 (350.9)
     - 73.0
     - 52.3

- Port buffer: the core mux sits 12 um from core_clk's pin, so the
  BUFx24 at the pin only added a stage. Without it the pin's BUFx2 drives
  the mux input over that wire: the mux output came 19.2 ps earlier (53.3
  to 34.1 ps), and with it every core sink. scan_clk's pin drives the core
  mux itself likewise. The ring and mac muxes, 130 um and more from their
  pins, keep their port buffers.
- Zone buffers: on r25's placement the upper zone buffer of zone 2 drove
  17 second-level buffers; its far loads came 36 ps after its output and
  set the latest core sink. At most 12 loads splits it in two and leaves
  the rest as they were; at most 8 gave zone 2's trunk buffer five zone
  buffers spread over the zone, 51 ps of wire on its net, and a later
  latest sink.
- Ring: the ring registers lie along y = 52 um from the west strip through
  the channels of the replay columns to the TX zone, and r25's ring tree
  sat among them, so its split and first-level nets crossed the columns at
  mid-height, where the columns' buses fill M6. r25 read 47.1 ps of ring
  skew at the tree stage and 84.6 ps routed; its east repeater's net, which
  crossed bank 3 hi, took 72 ps routed against 49 ps at the tree stage.
  A global route of r25's tree on this placement (no repair; rise
  arrivals at the register clock pins, read by a script outside the
  repository) spread the ring sinks over 48.5 ps, so neither estimate shows
  the routed detour. Now the root and both split
  repeaters sit on the spine and their nets climb the channels, and the
  leaves and first level keep to one side of each column. The ring's
  insertion at the tree stage grows by about 44 ps (242.0 to 286.0 ps),
  since its nets now climb from the spine; the limit leaves room for it.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis, floorplan, placement
     - as r25 (commit 482e2a2, same RTL and flow)
   * - clock tree (about 20 min)
     - core: 3,301 leaf drivers, 5 levels above them; zone 2's upper group
       of 17 loads split in two; ring: top net of 256 um split at a gap of
       93 um, on the spine, 25 leaf drivers; 9,486 hold buffers; setup
       +5.64 ps, hold +6.52 ps (the flow's estimates)
   * - global route
     - no overflow; setup +5.10 ps; 1,134 hold buffers
   * - detailed route (97 min, 95 of them in the router)
     - 65,997 violations after the first iteration, 11,191 after the
       second, 8,415 after the third, 0 at the end
   * - post-route ECO, repair
     - before: setup at SS -16.5 ps (79 endpoints, worst
       u_send_context.read_count[193]), hold at FF -1.3 ps (own
       extraction); 4 resized gates and 2 pin swaps for setup, 730 hold
       buffers; on its estimates setup +0.9 ps, hold at FF +10.0 ps
   * - post-route ECO, new route; finish; signoff run
     - ended by the session's stop during the ECO's new route; no final
       database

Own clock tree check on the tree stage's database (4_cts.odb, after
repair, placement parasitics), against r25's at the same stage:

.. list-table::
   :header-rows: 1

   * - mode, corner, clock
     - min / mean / max (ps)
     - skew (ps)
   * - func, SS, core_clk
     - 271.1 / 314.6 / 344.1
     - 73.0
   * - shift, SS, core tree
     - 272.9 / 316.4 / 346.0
     - 73.0
   * - func, SS, ring_clk
     - 229.5 / 265.2 / 281.7
     - 52.3
   * - func, SS, mac_clk
     - 173.6 / 194.4 / 209.4
     - 35.8

r25's tree read 366.9 ps at the latest core sink at this stage.

Own clock tree check on the routed database before the ECO
(5_3_fillcell.odb, with the SPEF that the ECO extracted from it at its
start); every item passes:

.. list-table::
   :header-rows: 1

   * - mode, corner, clock
     - min / mean / max (ps)
     - skew (ps)
     - r25 (final database)
   * - func, SS, core_clk
     - 263.9 / 298.3 / 333.6
     - 69.7
     - 286.8 / 321.9 / 365.1, 78.3
   * - shift, SS, core tree
     - 267.5 / 301.8 / 337.2
     - 69.7
     - 290.1 / 325.2 / 368.4, 78.3
   * - func, SS, ring_clk
     - 193.0 / 240.9 / 259.4
     - 66.5
     - 227.5 / 293.7 / 312.1, 84.6
   * - shift, SS, ring tree
     - 233.4 / 281.2 / 299.8
     - 66.5
     - 259.2 / - / 343.7, 84.6
   * - func, SS, mac_clk
     - 160.0 / 180.0 / 193.1
     - 33.1
     - 178.6 / 198.6 / 211.7, 33.1
   * - func, FF, core_clk
     - 184.3 / 211.0 / 241.6
     - 57.3
     - 199.9 / 227.3 / 264.3, 64.4
   * - func, FF, ring_clk
     - 135.3 / 176.3 / 189.5
     - 54.2
     - 169.7 / - / 241.0, 71.3

The core tree came 10.5 ps earlier routed than at the tree stage (344.1
to 333.6 ps), and the ring's skew grew from 52.3 to 66.5 ps, against 47.1
to 84.6 ps in r25.
