===========================================================================
r28 Release run of the ECO's swap stage and the streamed DEF without stubs
===========================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of commit e7c791e, on
r27's build folder: synthesis to the detailed route were kept by their
stamps (r27's, which are r26's), and the ECO ran at e7c791e. Its swap stage
crashed (below); the clone was brought to commit 12deb6e, which changes only
``flow/eco_swap.tcl``, and ``make signoff FLOW_THREADS=12`` kept the ECO by
its stamp and ran the swap stage, finish, the signoff run and the own
scripts at 12deb6e.

The changes of e7c791e
======================

- ``flow/eco.tcl`` (stage eco) repairs as before and routes the whole block
  again, then writes 5_4_eco.odb at once;
- ``flow/eco_swap.tcl`` (stage swap, section ROUTED SWAP of
  ``flow/config.mk``) reads 5_4_eco.odb in a session of its own, extracts
  it, swaps cells to their SLVT twins where setup at SS is under 3 ps (at
  e7c791e by ``repair_timing -sequence vt_swap``, at 12deb6e by
  ``replace_cell`` of every cell that drives a pin on the worst path to an
  endpoint under the margin), and
  compares every signal net's pins and the number of entries in its wire
  with their state before the swaps (FLW-984, FLW-985), then checks the
  route (FLW-986), and writes 5_5_swap.odb, which stands in for
  5_route.odb;
- ``flow/def_wires.py`` (stage finish) drops from 6_final.def the last
  point of each path that ends in a stub inside the segment before it,
  before KLayout streams the GDS.

Trials ahead of the run
=======================

On r27's databases, with the scripts of the repository run through ORFS's
``run`` target (objects in folders of their own):

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - ``replace_cell`` of a routed INVx1 and odb's ``swapMaster`` of a
       routed AO21x1 in a fresh session (5_4_eco.odb)
     - every net of both cells keeps its wire
   * - the swap stage on r27's final database, margin raised to 20 ps to
       force swaps (its 26 nets without wires are a bad input for FLW-986)
     - one round, 29 SLVT swaps, all kept, setup at SS from +13.2 to
       +20.3 ps; no net's pins or wire changed (no FLW-984); the stage
       stopped with FLW-986 on the 26 nets without wires
   * - the same, with a wrapper that destroys the wire of net _000000_
       after the round (a bad input for FLW-984)
     - FLW-984 for _000000_ alone, and the stage stopped with FLW-985
   * - ``flow/def_wires.py`` on r27's 6_final.def, streamed by ORFS's
       ``def2stream.py`` with the flow's layer file
     - 56 stubs dropped; 3 of KLayout's 38 joining warnings remain (stubs
       that end at a via, whose metal covers them); ``signoff run --only
       lvs`` on that GDS: gds/wires passes, opens fails on the same 26
       nets without wires alone (505 s)

On r28's own 5_4_eco.odb, at e7c791e, the swap stage's first
``repair_timing`` move crashed: a segmentation fault in
``grt::GlobalRouter::addDirtyNet``, called by the global router's callback
on the block (``GRouteDbCbk::instItermsDirty``) from ``dbInst::swapMaster``.
The same session with every net's guides cleared before ``repair_timing``
crashed the same way. r27's final database, which also holds the guides,
had not crashed in the trial above; what ties the callback to the block in
the one case and not the other has not been found. At 12deb6e the stage
calls ``replace_cell`` alone, which kept every wire in the first trial.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to detailed route
     - kept from r27 by their stamps
   * - post-route ECO, repair
     - as r27: setup at SS -16.5 ps before, 10 resized gates and 5 pin
       swaps, 726 hold endpoints; setup at SS +11.0 ps and hold at FF
       +10.0 ps on its estimate
   * - post-route ECO, new route (96 min in the router, 35.5 GB at the
       most)
     - 0 violations at the end (66,824 after the first iteration, 11,128
       after the second), as r27; 5_4_eco.odb written at once
   * - swap stage at e7c791e
     - on the new wires (own extraction) setup at SS -6.1 ps (22
       endpoints, 12.8 ps in all, worst u_send_context.read_count[193]),
       hold at FF +6.0 ps, as r27; crashed at the first swap (above)
   * - swap stage at 12deb6e (about 20 min on twelve threads)
     - one round: 120 cells on the worst paths to the 22 endpoints under
       3 ps swapped to their SLVT twins, all kept (no hold under 5 ps at
       their outputs); with the extraction read again setup at SS
       +16.5 ps, hold at FF +6.0 ps and at SS +25.6 ps; no net's pins or
       wire changed, every net routed; 5_5_swap.odb written
   * - finish
     - ``flow/def_wires.py`` dropped 56 end stubs from 6_final.def; 3 of
       KLayout's joining warnings remain (stubs that end at a via)

Signoff
=======

The signoff run of ``make signoff`` (twelve jobs, beside the reports
below): lock, size, structure, design, bench, equiv, coverage, mutants,
placement, power, gatesim (24 of 24), rtl (7 of 7), crossings, lvs (7 of
7: no wire of the database missing from the GDS, no open, no short),
parasitics, electrical (13 of 13), slack (42 of 42), corners, grid (7 of
7), exceptions, clocks (16 of 16), constrained, sdc, ir (2 of 2) and
macros (15 of 15) pass. The routing check had not ended 2 h after it
started, beside r29's stages, and the run was stopped then (at 9,433 s),
so routing, goals and the record have no result on r28.
From the slack check's tables: setup at SS +16.5 ps in func
(u_replay_buffer.u_free_walker.start_write_address[0] to window[17]) and
+248.1 ps in shift; hold at FF +6.0 ps in both modes
(u_read_tracker.tail_onehot[39] to [40]), at SS +27.0 and +26.6 ps.

**drc fails**, 3 of 8 items, on 146 of the 728 windows::

  fail rule/M2.S.6: 571 of 'Min. corner-to-corner spacing between two M2 : 20nm'
  fail rule/M3.S.6: 3526 of 'Min. corner-to-corner spacing between two M3 : 20nm'
  fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm'
  fail rule/V1.M2.EN.2: 34072 of 'enclosure of V1 by M2 on one side : 5nm'
  fail rule/V1.S.3: 24 of 'Min. corner-to-corner spacing between two V1 instances'

The markers lie all over the block. The first V1.M2.EN.2 marker, at
345.249, 72.981 um, is the V1 of net _108928_, whose route climbs from a
pin by VIA12 and VIA23, runs 0.162 um on M3 and comes down by VIA23 and
VIA12: in the GDS the only M2 there is the two vias' pads, 5 nm beyond the
cut, which the deck's 5 nm enclosure does not take. In the ECO's
5_4_eco.odb the same net carries an M2 patch at each stack, ``RECT ( -23
-9 0 9 )``, and in 5_5_swap.odb it has none: the swap stage extracted its
input before it wrote it, and the extraction writes every net's wire again
in path order without the detailed router's patches. r25's ECO wrote its
database before its last extraction; commit 6cfbe51 (r27) moved the write
after it, so r27's database had lost its patches too. Commit fb00968 writes
the swap stage's swaps to a list and applies it to 5_4_eco.odb in a
session without an extraction (run r29).

Own scripts (run beside the signoff run, on 6_final.odb with the flow's
SPEF)
================================================================

- clock tree check: every item passes in both modes at both corners; at SS
  core_clk 263.8 to 334.8 ps in func and 267.8 to 338.8 ps in shift
  (71.0 ps of skew), mac_clk 33.0 ps of skew, ring_clk 193.3 to 259.7 ps
  (66.4 ps); at FF core_clk 243.3 and 245.0 ps at the latest
- skew schedule (``make skew-table SKEW_RUN=r28``): 12 of 12 items; every
  path at a macro meets, setup 35 ps and hold 23 ps at the least
- cell checks: SLVT 2.88% (4,283 of 148,825 cells), hold buffers 4.70%
  (11,350, all from repair_timing); utilization at floorplan 55.1%
  (listed), 58.7% in the final database
- ``make port-report``: every port meets setup and hold in both modes at
  every corner (least hold 9.2 ps, pcie_rx_tdata[17] in shift at FF)
- scan flush and four-state reset check: run by ``make signoff`` after the
  signoff run (see below)

The routed block of r28 is drawn in ``runs/route_r28.png`` (``make
picture``).
