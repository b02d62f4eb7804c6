==========================================================================
r24 Release run of the resend repair and the zone buffers (not finished)
==========================================================================

``make signoff`` in a clean clone of main with an empty build folder and
the lock folder beside the checkout, twelve flow threads. Synthesis,
floorplan and placement ran at commit db5bba5 (the resend keeps no header
read after its QP went down; the down-mark sweep in three register
stages); the checkout was brought to commit 0f9dea4 (a zone half's home
buffer at the centre of its loads) before the clock tree stage began.

The machine's session ended during the ECO's detailed route, which ended
the run, and the build folder was lost with the machine. No final database,
signoff report or own check exists. The figures below were read from the
stage logs while the run went on.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 9,549 hold buffers; setup +5.76 ps, hold +6.52 ps (the flow's
       estimates after repair)
   * - global route
     - 48 min; no overflow; worst setup slack +7.92 ps; 1,474 hold
       buffers
   * - detailed route
     - 50 min; 0 violations at the end; 31.2 GB at the most
   * - post-route ECO, repair
     - before: setup at SS -9.6 ps at 17 endpoints, hold at FF -3.0 ps
       (the ECO's own extraction); after repair, on its estimates of the
       changed nets: setup +4.7 ps, hold at FF +10.0 ps
   * - post-route ECO, new route
     - running when the session ended

The worst setup endpoint before the ECO was
u_replay_buffer.u_resend.old_end[10]: in the cycle of PENDING the resend
reads its QP's down mark through a 128-way AND-OR, forms the 12-bit
distance to the free position and loads old_end. The sweep path that r23
missed (sweep_qp to down_marked) no longer appeared among the worst
endpoints. The core tree was not measured on routed wires.
