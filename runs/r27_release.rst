===========================================================================
r27 Release run of the ECO with setup margins and routed Vt swaps
===========================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of main with an empty
build folder and the lock folder beside the checkout, started at commit
b13ad8e (r26's RTL and flow). The checkout was brought to commit 6cfbe51
during the global route; that commit changes only the ECO's inputs
(``flow/eco.tcl`` and the ECO section of ``flow/config.mk``), so synthesis
to the detailed route are of b13ad8e and the ECO, finish and the signoff
run are of 6cfbe51. Synthesis to the ECO's first timing repeated r26's
figures exactly (same RTL, flow and thread count).

The ECO of 6cfbe51
==================

- setup is repaired to a margin of 10 ps (ECO_SETUP_MARGIN) ahead of the
  new route, as hold is (ECO_HOLD_MARGIN);
- after the new route and its extraction, where setup at SS is under 3 ps
  (ECO_ROUTED_SETUP_MARGIN), up to three rounds of ``repair_timing
  -sequence vt_swap`` swap cells on the failing paths to their SLVT twins.
  In ASAP7's LEF a cell and its SLVT twin differ only in the implant
  layers of their obstructions, so the routes stand; the extraction is
  read again after each round. A cell added, removed or changed other than
  to its SLVT twin stops the stage (FLW-980 to 982), and a swap that
  leaves hold at its output under 5 ps is taken back.

Trials of the swap block on this run's 3_4_place_resized.odb (placement
parasitics, ideal clocks, the block's text run from a script outside the
repository, margin raised to 40 ps to force swaps):

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - as written, hold threshold 5 ps
     - 7 VT swaps and no other move; worst setup at SS +10.2 to +41.2 ps,
       the same on the wires estimated again afterwards; all 7 kept
   * - hold threshold 1000 ps (a bad input)
     - all 7 swaps taken back; every master as before, worst setup
       +10.2 ps again
   * - ``-sequence sizeup`` in place of ``vt_swap`` (a bad input)
     - the stage stopped with FLW-981 (NAND2x1 to NAND2x2)

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis, floorplan, placement, clock tree, global route
     - as r26: setup +5.64 ps and hold +6.52 ps after the tree stage's
       repair, no overflow and 1,134 hold buffers at global route (the
       flow's estimates)
   * - detailed route (about 125 min)
     - 65,997 violations after the first iteration, 8,415 after the
       third, 0 at the end
   * - post-route ECO, repair (about 10 min)
     - before: setup at SS -16.5 ps (134 endpoints under 10 ps), hold at
       FF -1.3 ps (own extraction), as r26; 10 resized gates (8 of them Vt
       swaps) and 5 pin swaps for setup, 730 hold buffers, 1,487 nets
       changed; on its estimates setup at SS +11.0 ps, hold at FF
       +10.0 ps
   * - post-route ECO, new route (97 min in the router)
     - 0 violations at the end, 35.7 GB at the most; on the new wires
       (own extraction) setup at SS -6.1 ps (22 endpoints under 3 ps,
       12.8 ps in all, worst u_send_context.read_count[193]), hold at FF
       +6.0 ps: the new route took 17.1 ps of setup from the repair's
       estimate
   * - post-route ECO, SLVT swaps on the new route
     - one round of ``repair_timing -sequence vt_swap``: 3 cells swapped,
       all kept (no hold under 5 ps at their outputs), no other change;
       with the extraction read again setup at SS +12.4 ps (worst
       u_replay_buffer.u_resend.old_end[10]), hold at FF +6.0 ps and at
       SS +25.6 ps
   * - ``signoff run --only slack`` on 5_4_eco.odb (a copy of the
       configuration naming it, beside the finish stage; 2,638 s)
     - PASS, 42 of 42 items; setup +13.2 ps, hold +6.0 ps at the least
   * - finish
     - 6_final.odb and 6_final.gds written
   * - full signoff run (``make signoff``'s, twelve jobs)
     - PASS for lock, size, structure, design, bench, equiv, placement,
       coverage and mutants; **FAIL** for lvs (862 s): 35 wire shapes of
       the database missing from the GDS and 26 of 151,396 nets open. The
       session's stop ended the run after lvs, so the other groups and the
       own scripts have no result on r27.

``signoff run --only lvs`` on the same database and GDS, in the next
session (408 s), failed on the same two items. Two causes:

- **Nets without wires.** The 26 open nets have no wires at all in
  5_4_eco.odb: every net of the three swapped flops (read_done_qp[0],
  u_replay_buffer.u_resend.slot_qp[1] and slot_qp[3], SDFHx4 and SDFHx2 to
  their SLVT twins), among them a core clock leaf net and three scan enable
  nets, and nets of cells next to them. 5_3_fillcell.odb has none such. The
  ECO's route check ran after its detailed route and before the swaps, and
  its own extraction, read again after the swaps, still held those nets,
  so the stage's timing did not show them. In a fresh session on the same
  database, ``replace_cell`` and odb's ``swapMaster`` of a routed cell keep
  its nets' wires; so does a round of the same ``repair_timing -sequence
  vt_swap`` (see the swap stage below). The loss comes from the state of
  the ECO's session after its detailed route.
- **Stubs that KLayout reads short.** KLayout's DEF reader warned 38 times
  "Joining path because of short-edged begin or end segments" while
  streaming 6_final.def. Each such path ends in a stub of 3 to 9 nm whose
  last point has an extension of 0, ``( 272601 * ) ( 272460 * ) ( 272457 *
  0 )``; OpenDB keeps the half-width extension of the segment before the
  stub, to 272451, and KLayout ends the joined path at 272457. The
  reported places are those 6 nm pieces (M2 at 272.454, 3.663 um).

repair_timing's summary of the swap round prints 2 sizing moves and 5 pin
swaps besides the 3 Vt swaps. Both counts carry over from the ECO's first
repair_timing call in the same session: the round's table starts, before
its first move, at 2 resized gates and 5 pin swaps, the pin swap count
stays at 5 to the end, and the resized count rises by 3. The stage's own
comparison of every cell's master found the 3 SLVT swaps and no other
change.
