=========================================================
r22 Release run: r21's route with hold on the scan ports
=========================================================

r21's signoff run missed hold in shift at one endpoint, scan_in[15] to
u_ring_node.node_id[5]/SI (-0.4 ps at SS, -9.3 ps at FF). Cause: the
functional SDC bounds the scan ports by set_max_delay and takes them out of
hold, and the flow's shift budgets (flow/test_ports.tcl) leave the scan
ports out, so no step of the flow timed hold from scan_in in shift. On
r21's final database with signoff's SPEF, the ECO's constraints read no
hold path from scan_in[15]; with the scan ports given shift.sdc's min
budget they read the path at -10.0 ps at FF, against signoff's -9.3 ps.
The ring tree delivers scan_clk to that flop 21 ps after the mean arrival
(224.7 against 203.4 ps at FF), the input buffer and wire give 24 ps, and
the hold time and uncertainty take 12.8 ps.

flow/scan_hold.tcl (commit 7649248) lifts the functional hold exceptions on
the scan ports and gives them shift.sdc's budget of 0 against the mean
arrival, on the min side and the max side. With the min side alone the
ports dropped out of max analysis and lost their max_delay bound (tried on
r21's database); with 0 on the max side too, the bound counts from the
reference pin's clock arrival and scan_in[15] keeps 583 of its 925 ps at
SS. Only the ECO sources it, so the stage key of the ECO changed and
those of synthesis to route did not.

Run: r21's release checkout, brought to commit 7649248, ``make signoff
FLOW_THREADS=12``. The stamps kept synthesis to detailed route, so the ECO
ran again from r21's routed database (5_3_fillcell.odb), then finish and
signoff. The first signoff run failed only on the three pending rows of
hold in shift, which had nothing under them any more; the rows were taken
out (commit 16f1a27) and ``make signoff`` was run again in the same
checkout, which kept every stage and ran signoff and the own scripts.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed route
     - kept from r21
     - 126,711 cells after synthesis; detailed route 0 violations
   * - post-route ECO, repair
     - a few minutes
     - before: hold at FF -11.4 ps (TNS -419.0 ps, r21 -411.6), at SS
       +1.9 ps (r21 +19.5: the scan_in[15] path, now timed), setup at SS
       +7.7 ps (own extraction); 372 hold buffers, no endpoint left for
       an eco_hold buffer; hold at FF +10.0 ps; 1,699 nets changed (r21
       1,695)
   * - post-route ECO, new route of the whole block
     - 40 min
     - 55,302 violations after the first iteration, 0 after the ninth,
       33.5 GB at the most; after it hold +6.9 ps at FF (r21 +3.9), +24.2
       ps at SS, setup +11.6 ps at SS (r21 +17.2), own extraction
   * - finish
     - 15 min
     -

Signoff
=======

The second signoff run (``make signoff``, 18:08 to 20:03) ends in SIGNOFF
PASS: 28 groups pass (lock, size, structure, design, bench, coverage,
equiv, grid, placement, crossings, mutants, lvs, macros, rtl, gatesim,
drc, power, ir, electrical, parasitics, slack, corners, constrained,
clocks, exceptions, sdc, routing, goals), and frozen, antenna, rebuilt,
levels, faults and record are not applicable. It was run without
``--release``, since the own clock tree check stays open (below).

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r21
   * - setup, func SS
     - +11.6 ps (u_ack_context.update_hit_second to u_ctx1.write_data[1])
     - +17.2 ps (same path)
   * - setup, shift SS
     - +186.8 ps
     - +188.3 ps
   * - hold, func SS, TT, FF
     - +27.1, +16.0, +6.9 ps (FF: tlp_byte_len[2] to
       u_send_context.spare_data[73])
     - +26.5, +15.6, +3.9 ps
   * - hold, shift SS, TT, FF
     - +25.1, +16.0, +6.9 ps
     - -0.4, -5.2, -9.3 ps (scan_in[15])
   * - static IR drop (estimate)
     - VDD 1.86% (13.0 mV), VSS 2.70% (18.9 mV), both worst at
       clock_macro_34 (298.7, 117.5 um), beside the TX FIFO macros
     - 1.86%, 2.70%
   * - power at the workload, func TT (estimate)
     - 202.0 mW, 167.0 mW of it in the macros
     - 202.0 mW
   * - clock pin slew, TT
     - 35.5 ps
     - 35.4 ps
   * - cells, cell area
     - 137,116 placed, 21,311.4 um2 (55.9% with macros)
     - 137,114, 21,311.3 um2

runs/signoff.csv is r22's record (``--record``).

Own scripts
===========

``make own-scripts`` after the signoff run: scan flush, the reset check and
the cell checks pass; the clock tree check and the skew schedule check
fail on the core tree at SS, so ``make signoff`` ends with status 2 and
r22 is not signed off.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan flush
     - pass, 28,791 flops in 16 chains, 4,172 cycles of scan_clk
   * - four-state reset check
     - pass, 10 of 10 outputs in each run
   * - cell checks
     - pass: SLVT 2.27% (3,111 of 137,116 cells), hold buffers 4.84%
       (10,637 buffers, 1,031.8 of 21,311.4 um2, all from repair_timing,
       none from the ECO), utilization 52.8% at floorplan
   * - clock tree
     - fails at SS: core_clk 275.2 to 359.5 ps in func and 279.0 to
       363.3 ps in shift, skew 84.3 ps (latest
       u_tx_fifo.crc_memory[61][22], earliest u_read_tracker.entry_qp[562]);
       mac 167.4 to 204.2 ps, ring 265.8 to 293.2 ps pass. At FF every
       tree passes (core 260.8 ps, skew 68.3 ps)
   * - skew schedule
     - 10 of 12 pass; the two core_clk items at SS fail on the 84.3 ps
       skew; no offset is scheduled, and every path at a macro meets
       (setup 47 ps at the least, u_send_context.u_ctx0; hold 24 ps)

``make views`` (three sessions, about 15 min), ``make port-report``,
``make clock-breakdown`` and ``make skew-table SKEW_RUN=r22`` ran on the
same database once the second signoff run had written its parasitics;
views read back every view.

Core tree
=========

``make clock-breakdown`` on r22 (signoff's SS parasitics): the core tree
reaches 359.5 ps in func and 363.3 ps in shift at its latest sink,
u_tx_fifo.crc_memory[61][22], against a mean of 313.9 and 317.7 ps; 4,550
of 27,045 sinks are over 340 ps in shift, all below the zone buffers of
zone 1 (x 133 to 271 um, the middle of the block). The latest path in func:

- The port buffer and clock mux take 52.8 ps, as in every run since r17.
- The trunk reaches zone 1 through trunk4_0 at x = 148 um and trunk3_1 at
  x = 207 um, 205.7 ps at trunk3_1's output (the mean sink's path is at
  199.6 ps at the same depth, on trunk3_0).
- zone1_1_2 and level2_12 add 70.6 ps; level2_12's net is 147 um long
  (M4 to M6) with 16 loads over x 181 to 246 um, 20.7 ps of wire, against
  17 um and 1.0 ps on the mean sink's second level.
- Below the first level an ICG copy drives the sinks (30.4 ps), where the
  mean sink's path has a leaf buffer (22.0 ps).

So about 20 ps of the 46 ps over the mean lie on one second-level net of
zone 1 and 8 ps on the gate in place of a leaf; zone 1's second-level
buffers, with 1,279 sinks over 340 ps below level2_12 alone, are the place
for the next tree round. r21 read the same tree 1.1 ps later (360.6 ps),
so the ECO's buffers moved it little. r20, on the same tree script, read
335.3 ps after its ECO; the placement of the repaired RTL differs, and the
two have not been compared cluster by cluster.
