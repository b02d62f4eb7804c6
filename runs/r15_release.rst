===================================================
r15 Release run: make signoff from a clean checkout
===================================================

The release run starts from a clean clone of main with an empty build
folder and runs ``make signoff`` on twelve threads, the whole flow from
synthesis to GDS followed by the signoff command and the own scripts. Its
flow carries four changes over r13:

- The core tree's second level spans at most 100 um (r14).
- The signal pins are frozen at r13's places (flow/pins.tsv, written by
  scripts/freeze_pins.py from r13's io placement). Floorplan and the
  placement before io placement came out bit for bit as r13's (same
  database checksums), and the io step put all 1,308 pins where r13 had
  them.
- scan_en is left free in the flow's constraints (flow/test_clock.tcl).
  Under case analysis its nets carried a constant, so repair_design saw no
  slew on the scan enable tree, whose top read 0.68 ns at SS in r13. On
  r13's tree database the repair now buffers the three nets over the limit.
- Slew repair after global routing aims 30% under the limit (was 20%): two
  data nets of r13 were 26% over the flow's target once routed.

A fourth change was tried in this run and backed out. With a 20 ps hold
margin at global route, 18,794 endpoints fell under the margin (r13: 905 at
10 ps), and repair went at about 47 endpoints a minute, so global route
would have taken some six hours. The run was stopped in global route, the
margin set back to 10 ps (commit 7a60881), and ``make signoff`` started
again in the same checkout at that commit. The content stamps kept
synthesis, floorplan, placement and the tree, whose inputs are the same in
both commits, and the run went on from global route.


The flow
========

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 7 and 6 min
     - database checksums equal to r13's
   * - placement
     - 39 min
     - the io step places 1,308 pins from flow/pins.tsv
   * - clock tree
     - 13 min
     - scan enable tree in four levels; repair_design 213 buffers on 54
       nets; 7,796 endpoints under the 10 ps hold margin, the worst -96.6
       ps (access_wdata[3]/D); 8,030 hold buffers, +2.3% area (r13: 1,337
       buffers, +2.4%)
   * - global route
     - 61 min
     - no overflow, no antenna violation; setup -65.7 ps at a gate copy's
       enable before repair, +6.9 ps after; 868 endpoints under the hold
       margin, 924 hold buffers, hold +10.0 ps
   * - detailed route
     - 86 min on twelve threads
     - 0 violations after five iterations (54,955 after the first, 8,290,
       5,913, 185, 4, 0); peak 28.9 GB
   * - finish
     - 19 min
     - the flow's report: no slew, capacitance or fanout violator


Signoff
=======

``signoff run --record`` (twelve jobs, 70 minutes) ends in SIGNOFF FAIL
with 25 groups passing. The lock check was not applicable: the clean
checkout had no shared lock folder beside it.

.. list-table::
   :header-rows: 1

   * - item
     - r13
     - r15
   * - setup, worst (func SS)
     - +15.9 ps
     - +0.04 ps at _212763__copy_0/ENA (a clock gate copy's enable, the
       same endpoint read -65.7 ps before repair at global route); met at
       every corner in both modes
   * - hold/func/FF
     - -1.5 ps, 4 endpoints
     - -0.04 ps, 1 endpoint: u_replay_buffer.u_bank0_lo.wdata[83] to
       u_replay_buffer.u_bank3_lo.u_macro/wd_in[83]
   * - hold/shift/FF
     - -4.3 ps, 7 endpoints
     - -0.04 ps on the same endpoint
   * - output_hold/shift/FF
     - met
     - -4.1 ps at mac_rx_tready (1 of 664 outputs)
   * - hold at SS and TT, both modes
     - met
     - met (func SS +27.2 ps, TT +13.6 ps)
   * - electrical slew, SS / TT / FF
     - 8 / 6 / 13 pins, worst 0.68 ns
     - 0 pins; the six pending rows for slew had nothing under them and
       fail as stale rows
   * - clock-pin slew at TT
     - met
     - 29.1 ps worst (limit 60 ps)
   * - ir
     - 2.40% worst rail
     - 2.40% VSS (16.8 mV), 1.85% VDD, estimate
   * - drc, lvs, rtl, equiv, gatesim, crossings, macros, routing, power
     - pass
     - pass; power 201.5 mW (estimate); rtl proves 28,500 of 28,583
       registers' next states, the other 83 rest on 64 random runs with
       no difference

The output miss is a shift-mode budget. shift.sdc counts every port from
the mean arrival of scan_clk, which the core tree's 26,828 sinks set (320 ps
at SS), and the mac tree delivers scan_clk to mac_rx_tready's register at
235 ps. The flow's repair times the ports against the functional clocks
only (flow/test_clock.tcl adds scan_clk for register paths), so it never
saw this hold check. The replay macro input was repaired to the flow's
10 ps margin at global route; the extracted wires and the macro's 50 ps
hold time took the rest.


Own scripts
===========

.. list-table::
   :header-rows: 1

   * - check
     - r13
     - r15
   * - core_clk at SS, func: insertion, skew
     - 369.7 ps, 88.1 ps (fail)
     - 349.1 ps, 64.9 ps (pass)
   * - core tree at SS, shift: insertion
     - 377.2 ps (fail)
     - 356.6 ps (fail, limit 350 ps)
   * - core_clk at FF, func and shift
     - 271.8 and 277.2 ps, skew 76.4 ps
     - 254.4 and 259.7 ps, skew 54.8 ps
   * - mac_clk, ring_clk at SS, func
     - 187.9 / 329.9 ps, skew 38.2 / 78.8 ps
     - 187.8 / 295.2 ps, skew 38.2 / 26.5 ps
   * - SLVT share, hold buffer area
     - 2.21%, 4.40%
     - 2.26%, 4.22% (8,954 buffers)
   * - utilization at floorplan, final
     - 52.6%
     - 52.6%, 54.9%
   * - scan flush, reset check
     - pass
     - pass (16 of 16 chains, 28,574 flops; 10 of 10 outputs in 4 runs)

The second level's span bound of r14 took the latest core sink from 369.7
to 349.1 ps at SS in func and the skew from 88.1 to 64.9 ps. In shift the
core tree is 7.5 ps later, since scan_clk reaches the core clock mux from
its own driver beside the pin, and misses the limit by 6.6 ps.


After the run
=============

signoff/pending was rewritten from r15 (the six slew rows removed, the
three slack rows and the own clock tree row with r15's figures), and
``signoff run --only slack,electrical`` on r15's database with the new list
gave SIGNOFF PARTIAL with electrical passing and slack open: every failure
stands on the list. ``make views`` built every hand-off view from r15's
database in about 10 minutes and read each back, and ``make skew-table``
wrote the schedule table from r15 (no offset; the check passes 12 of 12).


What is still open
==================

- Hold at FF on the replay macro input (0.04 ps) and the shift-mode output
  hold at mac_rx_tready (4.1 ps). The first needs the post-route ECO as a
  flow stage; the second also needs the flow to time the ports against
  scan_clk in shift, as shift.sdc does.
- The post-route ECO: routing only the changed nets works (the kept nets
  lose their guides), but the router stops on scan enable pins of kept
  nets without access point (DRT-1231) and each attempt repeats the pin
  access of the whole block.
- Insertion of the core tree in shift at SS (356.6 ps).
- Setup margin at SS in func is 0.04 ps, at a clock gate copy's enable.
