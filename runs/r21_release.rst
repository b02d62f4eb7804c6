======================================================
r21 Release run of the repaired RTL
======================================================

``make signoff FLOW_THREADS=12`` in a clean clone of main at commit 80ee96a,
with an empty build folder and the lock folder beside the checkout, so
that signoff's lock check applies. The RTL carries the five repairs of
commits 5cd19f6, 8c8dd47 and 80ee96a (send context, window table, resend
sweep, completion TC and Attr, lead above 64 DWs). The flow is r20's
(commit a2c11de) unchanged. The run started at 08:13. Beside it ran bench
and mutant checks of up to four threads and one CI run of two flow
threads.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - about 5 min
     - 126,711 cells (r20's synthesis 125,782), 31,875 um2 with macros
   * - floorplan
     - 2.4 min
     - 52.8% utilization (check-floorplan in CI, same synthesis)
   * - placement
     - 29 min
     -
   * - clock tree
     - about 17 min
     - 8,250 hold endpoints under 10 ps, 5,607 hold buffers (r20: 7,985
       and 8,560)
   * - global route
     - 39 min
     - no overflow; worst setup slack +5.2 ps (r20 +6.9); 950 hold
       endpoints, 946 hold buffers (r20 838 and 875); 136,259 cells
   * - detailed route
     - 45 min
     - 55,612 violations after the first iteration, 0 after the eighth;
       29.1 GB at the most (r20: 1 h 42 min)
   * - post-route ECO, repair
     - a few minutes
     - before: hold at FF -11.4 ps, at SS +19.5 ps, setup at SS +7.7 ps
       (own extraction); 372 hold buffers, no endpoint left for an
       eco_hold buffer; hold at FF +10.0 ps; 1,695 nets changed
   * - post-route ECO, new route of the whole block
     - about 45 min
     - 55,227 violations after the first iteration, 0 at the end; after
       it hold +3.9 ps at FF, +22.5 ps at SS, setup +17.2 ps at SS (own
       extraction)
   * - finish
     - about 17 min
     -

The clock tree stage's hold buffers fell by a third against r20 on the
same flow, and the detailed route took less than half of r20's time. The
causes have not been read.

The release checkout was brought from 80ee96a to 3438cff (testbench,
model, run records and documents; no stage input) while the run went on,
but its signoff run had already built and run the bench of 80ee96a, whose
model does not know the repaired rules.

Signoff
=======

SIGNOFF FAIL: 23 groups pass (lock, size, structure, design, equiv,
crossings, lvs, rtl, drc, parasitics, electrical, corners, placement, grid,
power, exceptions, clocks, constrained, sdc, ir, macros, routing, goals),
and frozen, antenna, rebuilt, levels, faults and record are not
applicable. Failed:

- bench, coverage, mutants and gatesim: the runs parser and reset_sweep of
  the bench of 80ee96a fail on the repaired RTL (parser on the lead of
  65-DW MRds, reset_sweep on the fault of that bench's resets_together
  task, mended in d9a84d0). The bench of d9a84d0 passes every run on the
  same RTL, with coverage and mutants, in CI. These four groups are run
  again with the bench of 3438cff (``signoff run --only
  bench,coverage,gatesim,mutants`` in the release checkout), and all four
  then pass: bench 18 of 18 items, gatesim 24 of 24 (every run on the
  synthesized and the final netlist from three random starts and all
  ones), coverage, mutants 30 of 30 and 19 of 20 (survivor 100).
- slack: hold in shift at every corner on one endpoint, scan_in[15] to
  u_ring_node.node_id[5]/SI: -0.4 ps at SS, -5.2 ps at TT, -9.3 ps at FF.

Setup is met everywhere: func SS +17.2 ps (u_ack_context.update_hit_second
to u_ctx1.write_data[1]), shift SS +188.3 ps. Hold in func: SS +26.5 ps,
TT +15.6 ps, FF +3.9 ps. IR drop 1.86% on VDD and 2.70% on VSS, power
202.0 mW at TT on the workload (both estimates: typical-only macro views),
DRC 0, clock slew 35.4 ps.

Own scripts
===========

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan flush
     - pass, 28,791 flops in 16 chains, 4,172 cycles of scan_clk
   * - four-state reset check
     - pass
   * - cell checks
     - pass: SLVT 2.27% (3,111 of 137,114 cells), hold buffers 4.84%
       (10,635 buffers, 1,031.6 of 21,311.3 um2, all from repair_timing,
       none from the ECO), utilization 52.8% at floorplan
   * - clock tree
     - fails at SS: core_clk 274.6 to 360.6 ps in func and 278.4 to
       364.4 ps in shift, skew 86.1 ps (latest u_tx_fifo.crc_memory[61][22],
       earliest u_read_tracker.entry_qp[562]); mac 167.6 to 202.7 ps and
       ring up to 291.8 ps pass. At FF every tree passes (core 262.1 ps,
       skew 70.1 ps)
   * - skew schedule
     - 10 of 12 pass; the two core_clk items at SS fail on the 86.1 ps
       skew, no offset scheduled

The core tree is 25 ps later at SS than r20's on the same flow, and its
latest sink is a TX FIFO CRC register, not the zone r19 broke down. The
path has not been read yet.

Run record r22 reads the path: the ECO of r22 left the tree as it was
(359.5 ps), and its latest sinks hang below zone 1's second-level
buffers.
