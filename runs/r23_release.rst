=========================================================================
r23 Release run: stored packets of a QP set up again, and the tree levels
=========================================================================

``make signoff`` in a clean clone of main with an empty build folder and
the lock folder beside the checkout. The RTL is that of commit 0c859ee,
which gives each QP a down mark in the replay buffer (128 x 13 flops), and
the tree script that of commit 5b8a42d. Synthesis, floorplan and placement
ran with ten flow threads at 0c859ee; from the clock tree stage on the
checkout was at 5b8a42d and the run had fourteen threads. Before that, two
tree variants were built and read at the tree stage on the same placement
(own clock tree check with placement parasitics, func at SS):

.. list-table::
   :header-rows: 1

   * - tree script
     - core_clk min / mean / max (ps)
     - skew (ps)
     - note
   * - as in r22 (commit 6dbef98)
     - 313.7 / 346.6 / 388.4
     - 74.8
     - a third level whose buffers each drove one zone buffer's only load
   * - levels end at 20 inputs per zone, gate copies a size larger (kept)
     - 283.5 / 330.9 / 369.7
     - 86.2
     - latest under zone 2's upper zone buffer (12 loads, 31 ps of wire)
   * - the same, and zone buffers of at most six loads
     - 283.5 / 330.9 / 376.0
     - 92.5
     - the trunk net above them grew to 39 ps of wire; not kept

The earliest sinks hang on small isolated branches: a zone buffer with one
load over a second level of two, a first level of three and a one-sink
leaf (283.5 ps at access_rdata[3]).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4.3 min
     - 137,312 cells, 33,200 um2 with macros (r21 126,711)
   * - floorplan
     - 1.5 min
     - 55.1% utilization (52.8% in r21), over the starting 52% within 2
       points; listed in signoff/pending
   * - placement
     - 32 min (ten threads)
     -
   * - clock tree
     - about 12 min
     - 3,370 leaf drivers and five levels above them on the core; 9,358
       hold endpoints under 10 ps, 9,943 hold buffers (r21 8,250 and 5,607)
   * - global route
     - 38 min
     - no overflow; worst setup slack +5.1 ps; 1,050 hold endpoints,
       1,066 hold buffers
   * - detailed route
     - 42 min
     - 65,598 violations after the first iteration, 0 at the end; 31.6 GB
       at the most
   * - post-route ECO, repair
     - a few minutes
     - before: setup at SS -27.5 ps (133 endpoints, TNS -1,048.5 ps), hold
       at FF -3.3 ps (own extraction); 27 cells resized for setup, 506
       hold buffers, 1,612 nets changed
   * - post-route ECO, new route of the whole block
     - about 50 min
     - 64,636 violations after the first iteration, 0 at the end; after it
       setup at SS -25.1 ps (TNS -1,029.0 ps), hold +26.4 ps at SS and
       +6.3 ps at FF (own extraction)
   * - finish
     - about 10 min
     -

Setup
=====

The routed block misses setup at SS in func by about 25 ps on the flow's
own extraction, before and after the ECO. The setup repair of the ECO
stalled at -7.9 ps on its estimates of the changed nets, and the new route
gave back the rest. Its worst endpoints were u_send_context.read_count and
entry_data and the new u_replay_buffer.down_marked flops, whose sweep path
runs from the sweep counter through a 128-way read of the marks and a
12-bit compare to the decoded clear. At global route the worst slack was
+5.1 ps; r21 went from +5.2 ps there to +7.7 ps on the routed wires, r23
to -27.5 ps. The tree of this run spreads the core sinks wider than r21's
at the tree stage (86.2 against 66.2 ps with placement parasitics), which
takes margin from paths whose capture clock is early. The paths have not
been read one by one, and no second setup round was run.

Core tree
=========

Own clock tree check on the final database with the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk min / mean / max (ps)
     - skew (ps)
     - r22
   * - func, SS
     - 288.1 / 323.7 / 364.1
     - 76.1
     - 275.2 / 313.9 / 359.5, 84.3
   * - shift, SS
     - 290.9 / 326.5 / 367.0
     - 76.1
     - 279.0 / 317.7 / 363.3, 84.3
   * - func, FF
     - 202.2 / 229.7 / 266.9
     - 64.6
     - 260.8 at the most, 68.3

The skew is back within 80 ps, but the latest core sink is 4.6 ps later
than r22's and 11.3 ps later than release 1.1's listed 352.8 ps, with
1,723 more sinks. The mac and ring trees pass (mac 214.7 ps, ring 147.1 ps
at SS in func).

The latest core sink is the write clock of a TX FIFO macro,
u_tx_fifo.g_ram[1].u_ram.u_macro/wclk (364.1 ps), and the earliest is
access_rdata[3] (288.1 ps). ``make skew-schedule SKEW_RUN=r23`` on the
final database passes 12 of 12 items with no offset scheduled, so the
skew schedule row left signoff/pending.

The routed block of r23 is drawn in ``runs/route_r23.png`` (``make
picture``).

Signoff
=======

The signoff run of ``make signoff`` fails on two groups; these lines are
from its log:

::

  FAIL  slack  41 of 42 items passed
    fail setup/func/SS: -0.025106 ns (at least 0), u_replay_buffer.sweep_qp[1]$_SDFF_PP0_/QN
    to u_replay_buffer.down_marked[96]$_SDFFE_PP0P_/D; 125 of 66160 endpoints miss, by 1.029 ns in all
  FAIL  drc    3 of 4 items passed
    fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances' at
    (489.89, 58.15) in bago_rte, (225.13, 3.95) in bago_rte; stock blocks have none

lock, size, structure, design, bench, coverage, equiv, mutants, placement,
grid, rtl, gatesim (24 of 24), lvs, power, crossings, electrical, macros,
parasitics and corners pass. The groups still running when this record
was written are not reported here. Hold is met at every corner in both
modes (+6.3 ps at FF, +14.7 ps at TT, +26.4 ps at SS, worst path of the
first group in each report).

Every core_clk path over the limit ends at the down marks' clear: from
sweep_qp through the 128-way read of a mark, the 12-bit distance to the
free position and the decoded clear of down_marked. The launching sweep
counter sits at 348 ps on the tree. The fix is in the RTL: register the
read mark and its compare, and clear one cycle later only for a QP that
was up in both cycles (a mark changes only while its QP is down, and the
free position only moves on). It has not been written or laid out here.

The two V1.S.2 markers were read afterwards on r23's GDS with KLayout (a
reading of shapes to find the markers' cause, not a check). Each is a VIA12
that the router put on a first-level core clock net at the CLK pin of an
ICGx8DC clock gate copy, 18.5 and 20.5 nm corner to corner from a V1 inside
the cell itself (the kit's ICGx8DC draws V1 and M2 of its own). Of the 839
ICGx8DC copies in the block, only these two have a router via at a corner
of the cell's V1; at the other copies the router's via stands 18 nm from
it, edge to edge in line, which the rule allows. ICGx8DC became common with
the gate sizes of commit 5b8a42d, where a clock gate copy takes it from 15
loads on (from 25 before), so the marker can come back on any layout with
this tree. The router's own check reported no violation at either via.
