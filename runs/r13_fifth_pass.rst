================================================================
r13 Fifth pass: M9 strap groups and shift hold in the flow's repair
================================================================

r12 (variant v6) routed clean and met setup everywhere, but missed hold in
shift by up to 64 ps, hold at FF in func by 3.3 ps, slew at the two test
pins, and the deck's 2 um maximum width of M9. This pass, variant v8, takes
the same synthesis (r11, commit 5c68466) from the floorplan to GDS and
through a whole signoff run with fixes for all four.

Changes
=======

- Grid (commit 915c21b): each 8 um M9 strap becomes a group of three 2 um
  straps 1.333 um apart, the middle one on the old centre. pdngen keeps
  only the first statement's straps on a layer where a second statement's
  would stand this close (tried with three statements, one per strap of a
  group: only the first one's survived), so one statement draws the six
  straps of each 20 um pitch with the net list VSS VSS VDD VDD VDD VSS.
  The feed points, which scripts/feed_points.tcl puts at the centre of the
  strap nearest each bump, moved by up to 3.3 um.
- Shift hold in the flow's repair (commit 915c21b): flow/test_clock.tcl,
  sourced after the functional SDC in the tree stage, lets scan_clk pass
  the clock muxes beside the functional clocks, exclusive with them, so the
  repair after the tree and after global route also sees the shift-mode
  crossings. Read on r12's routed database with the flow's extraction,
  these constraints give hold -58.3 ps at SS and -65.2 ps at FF, against
  signoff's shift figures of -57.3 and -64.4 ps.
- Hold margin 10 ps instead of 5 ps from the tree on.
- Test pin buffers and repair 20% under the slew and capacitance limits
  (commit dfcf356, not routed before).

The pass
========

v8 started from copies of v6's synthesis results with their stage stamps
(the synthesis inputs have not changed since), and ran the floorplan to the
finish with the committed flow (``make place FLOW_VARIANT=v8
FLOW_THREADS=8``, then ``make grt``, ``make route`` and ``make signoff`` on
twelve threads). Placement gave the same cell area as v5 and v6 (34,339 um2,
52.7%).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan and placement
     - 6 and 49 min
     - grid with the M9 strap groups (76 VDD and 77 VSS straps)
   * - clock tree
     - about 25 min
     - 2,328 core leaves, five levels above them; 8,128 endpoints under the
       10 ps hold margin, the worst -90.2 ps on a ring-to-core crossing on
       scan_clk (access_wdata[3]/D); 1,337 hold buffers (r12: 4,240 at
       5 ps without scan_clk)
   * - global route
     - 55 min
     - no overflow, no antenna violation; setup +5.9 ps after repair; 905
       endpoints failing hold before repair (r12: 468), 1,013 hold buffers,
       hold +10.0 ps
   * - detailed route
     - 99 min on twelve threads (83 of them routing)
     - 0 violations after six iterations (54,523 after the first, 7,928,
       6,120, 153, 3, 3, 0); peak 29.4 GB
   * - finish
     - 24 min
     - the flow's report: setup +15.9 ps, hold -12.4 ps (pcie_rx_tdata[188]
       at FF against the flow's reference register)


Signoff
=======

``make signoff FLOW_VARIANT=v8`` ran the whole ``signoff run`` (twelve
jobs, 72 minutes): SIGNOFF FAIL, 25 checks pass. Besides the hold items
below, drc and slack fail only on rows of signoff/pending that no longer
fail (M9.W.5, hold in shift at SS and TT), which this record removes.

.. list-table::
   :header-rows: 1

   * - item
     - r12
     - r13
   * - setup, worst (func SS)
     - +3.2 ps
     - +15.9 ps; met at every corner in both modes
   * - hold/func/FF
     - -3.3 ps, 2 endpoints
     - -1.5 ps, 4 endpoints (queue_header[74] to
       u_tlp_parser.stage1_data[74]/D the worst; one is the input
       pcie_rx_tdata[188])
   * - hold/shift/SS, TT
     - -57.3, -58.5 ps, 68 endpoints
     - +22.8, +11.2 ps
   * - hold/shift/FF
     - -64.4 ps, 70 endpoints
     - -4.3 ps, 7 endpoints (pcie_rx_tdata[188] to
       u_tlp_parser.port_data[188]/D the worst; four port inputs and the
       three core paths that also miss in func)
   * - electrical slew, SS / TT / FF
     - 126 / 73 / 96 pins, worst 1.43 ns
     - 8 / 6 / 13 pins, worst 0.68 ns at scan_enable_3_1/A
   * - drc
     - M9.W.5, 44 markers
     - 0 violations (146 of 728 windows)
   * - ir
     - 1.32% VDD, 1.40% VSS
     - passes, 2.40% (16.8 mV) worst rail, estimate: typical-only macro
       views, thinner M9 and feed points moved to the nearest strap
   * - rtl, equiv, lvs, gatesim, crossings, macros, routing, power
     - pass
     - pass; power 201.5 mW (estimate)

The shift crossings are closed by the flow's own repair; what is left is
within 5 ps at FF, on port inputs and on core paths that the flow left at
its 10 ps margin at global route and that read later once routed.


The routed trees
================

The own clock tree check on v8's final database with its extracted
parasitics: core_clk at SS in func 369.7 ps insertion (latest at
u_tlp_parser.stage1_data[207]) and 88.1 ps skew, against 357.2 and 74.1 ps
in r12 with the same tree script and placement. The latest branch runs
through clock_core_level2_6, which drives 16 first-level buffers. In the
flow's routed timing its wire to clock_core_level1_30 takes 27.7 ps with an
88 ps slew at FF. mac_clk (187.9 ps, skew 38.2 ps) and ring_clk (329.9 ps,
skew 78.8 ps) pass.


What is still open
==================

- Hold at FF (4 and 7 endpoints, within 5 ps) and the slew at the top of
  the scan enable tree. The post-route ECO (flow/eco.tcl, both modes in one
  round) ran on a copy of v8 as variant v9. Before its edits it read hold
  -2.2 ps at FF and +22.8 ps at SS, setup +15.9 ps; 535 hold buffers took
  FF to +10.0 ps, and 1,067 nets lost their wires. Its detailed route then
  reported no violation at 10% and 20% of the first iteration, 1,957,195 at
  30% and 3,186,187 at 60%, and was killed out of memory at 37 GB (two
  tree experiments of about 6 GB each ran beside it). The cause is not yet
  read, so the ECO stays outside the chain to finish.
- core_clk insertion and skew: the second level's span is unbounded.
- The IR figure rose from 1.40% to 2.40% with the thinner M9 and is within
  the 3% limit.

