==========================================================
r20 Fourth release run: core tree split at the replay columns
==========================================================

``make signoff FLOW_THREADS=12`` in a clean clone of main at commit a2c11de,
with an empty build folder and the lock folder beside the checkout, as CI
has it, so that signoff's lock check applies. The flow carries one change
over r18: the core tree's zone halves are split at the replay columns, and
each part away from the zone's centre gets its own zone buffer on the spine
(the run record r19). Commits after a2c11de change only reports, documents
and run records. The run started at 18:49 and had nothing beside it but
short report sessions of two threads at most.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 6 min
     - no synthesis input changed since r18
   * - floorplan
     - 4.5 min
     -
   * - placement
     - 39 min
     -
   * - clock tree
     - about 15 min (the time left between placement's end and global
       route's start)
     - the zone split as in the probe (zone 0's upper half in four parts,
       zone 1's in three); 7,985 hold endpoints under 10 ps, 8,560 hold
       buffers (r18: 8,526)
   * - global route
     - 54 min
     - no overflow; setup +6.9 ps (r18 +5.5); 838 hold endpoints, 875 hold
       buffers (r18 998)
   * - detailed route
     - 1 h 42 min
     - 55,108 violations after the first iteration (r18 about 54,500), 0
       at the end; 29.7 GB at the most
   * - post-route ECO, repair
     - a few minutes
     - before: hold at FF -6.5 ps (r18 -6.5 ps), at SS +23.3 ps, setup at
       SS +18.7 ps (own extraction); 520 hold endpoints, 531 hold buffers
       (r18 529) and 2 slew buffers; after: hold at FF +10.0 ps; 1,060
       nets changed
   * - post-route ECO, new route of the whole block
     - about 1 h 45 min
     - 55,068 violations after the first iteration, 0 at the end; 33.5 GB
       at the most; own extraction after it: hold +8.7 ps at FF, +25.4 ps
       at SS, setup +17.1 ps at SS

The routed tree before the ECO
==============================

The own clock tree check (``make clock-tree-func-slow`` and
``clock-tree-shift-slow``, run from the main checkout) on
``5_3_fillcell.odb``, the ECO's input, with the ECO's extraction of it
(``eco/input.spef``), at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - func (ps)
     - shift (ps)
     - r18 final, func and shift (ps)
   * - core
     - 280.0 to 335.5, mean 311.0, skew 55.5
     - 283.7 to 339.2, mean 314.7, skew 55.5
     - 283.4 to 352.8 and 286.8 to 356.2, skew 69.4
   * - mac
     - 149.7 to 188.6, skew 38.9
     - 244.9 to 283.9, skew 38.9
     - 149.6 to 188.4 and 244.5 to 283.3, skew 38.8
   * - ring
     - 252.2 to 277.4, skew 25.2
     - 296.2 to 321.4, skew 25.2
     - 279.9 to 311.2 and 303.2 to 334.4, skew 31.2

At FF (``clock-tree-func-fast`` and ``clock-tree-shift-fast``) the core
tree reads 194.4 to 235.5 ps in func and 196.0 to 237.1 ps in shift, skew
41.1 ps (r18 final: 197.8 to 256.8 ps, skew 58.9 ps), mac 98.4 to
128.5 ps and ring 191.8 to 211.1 ps in func. The ring tree arrives 25 to
34 ps earlier than in r18's final database at both corners. Its buffers
and the scan_clk repeaters stand where they stood in r18 (every ring and
scan clock cell of ``4_cts.odb`` at the same place and size), so the
difference comes from the routing of its nets, which has not been read
yet.

Every insertion and skew meets its limit at SS and FF in both modes.

After the ECO's new route, on ``5_4_eco.odb`` with the ECO's extraction of
it (``eco/output.spef``), at SS: core 280.1 to 335.3 ps in func and 283.9
to 339.1 ps in shift, mean 311.1 ps, skew 55.2 ps, latest at
u_tlp_parser.queue_data[1][44]; mac 149.6 to 188.3 ps and 244.5 to
283.1 ps; ring 252.0 to 277.5 ps and 296.1 to 321.6 ps. Every insertion
and skew meets its limit. Finish adds only fill cells. The latest
core sink is now u_tlp_parser.queue_data[1][44] (r18: a replay resend
register below zone 1's upper half), 17.3 ps earlier in func and 17.0 ps
in shift; the mean moved by 0.9 ps, so the port budgets, which count from
it, stay where they were. The ECO routes every signal net again, clock
nets too, so the final figures can differ by a few ps.

Not finished
============

Finish, the signoff run and the own scripts never ran. The run stopped
with the session while finish was running, and the machine was then
replaced, with its build folder. r20 is therefore not signed off and
release 1.2 was not named. The next release run, r21, starts from the
repaired RTL, with the flow of r20 unchanged.
