=================================================
r16 Post-route ECO as a stage, on r15's database
=================================================

The ECO (flow/eco.tcl) was wired in as a stage between route and finish
(commit 5f5b69f) and run with ``make finish`` in the release checkout of
r15, whose content stamps kept every stage up to the route. Its repair now
takes the shift-mode port budgets as well (flow/test_ports.tcl), repairs
setup and the electrical limits only where they fail, and aims hold at a
5 ps margin: in r15's sign-off 10 func and 22 shift endpoints were under
5 ps at FF, and 481 and 700 under 10 ps.

The same run also probed a scan clock change at the tree stage on r15's
placement (variant v10, commit 671dc4a).


First attempt: the scan ports
=============================

The first run read 3.76 ns of negative setup before any edit::

    before  slow  hold     27.2 ps  tns       0.0 ps   setup  -3761.9 ps  tns -112245.2 ps
    before  fast  hold     -3.7 ps  tns      -3.7 ps   setup  -3557.2 ps  tns -107373.4 ps

The 32 endpoints were the first flops of the scan chains, reached from
scan_in. func.sdc bounds the scan port paths by ``set_max_delay 1000``, and
the 4 ns shift input delay on scan_clk was added to that bound. The scan
ports were taken out of test_ports.tcl (commit 92498e7), and the check
then read setup met at both corners.


Second attempt: repair and route
================================

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before the edits (flow's extraction)
     - hold at FF -3.7 ps, at SS +27.2 ps; setup met
   * - repair_timing -hold, 5 ps margin
     - 14 endpoints, 13 buffers, hold at FF +5.0 ps; no setup or slew
       repair needed
   * - nets to route again
     - 26; the kept nets lose their guides (171 guides left)
   * - track assignment
     - 81 vertical and 57 horizontal wires
   * - detailed route, first iteration
     - 0 violations at 10% and 20%, 1,953,046 at 30% after 5 minutes,
       34.3 GB; stopped

The markers lie on M3 segments of 18 to 36 nm along kept scan enable nets
(scan_enable_0_4_net, scan_enable_0_19_net), at the west end of the block.
r13's copy, whose ECO kept all guides, reported 1,957,195 at the same
point, so the count does not depend on the guides. The router reads the
kept wires of a routed block, which sign-off finds clean, as violations
once a fresh session loads them. Its cause was not found in this run. The
stage was taken out of the chain again (commit 4c3fe99), and ``make eco``
stays a separate target.


Tree probe: a scan clock driver of the core mux's own
=====================================================

In r15, scan_clk reached the core clock mux through one BUFx24 that also
drove the mac and ring muxes (22.1 fF at SS), 7.9 ps after core_clk
through its port buffer (3.4 fF). The core mux now gets a driver of its own
and a BUFx4 drives the other two (flow/clock_tree.tcl). Own clock tree
check on the tree stage's database, parasitics estimated from placement,
SS:

.. list-table::
   :header-rows: 1

   * - tree
     - r15
     - v10
   * - core, func (max)
     - 350.7 ps
     - 350.6 ps
   * - core, shift (max)
     - 357.9 ps
     - 351.5 ps
   * - mac, shift (max)
     - 299.6 ps
     - 322.5 ps
   * - ring, shift (max)
     - 241.9 ps
     - 264.7 ps

The shift insertion of the core tree is now 0.9 ps above the functional
one. Both stay about 1 ps over 350 ps in this estimate; r15's routed tree
came out 1.6 ps under it in func.


Macro hold margin
=================

On r15's databases the replay macro inputs lost 14 to 18 ps of hold slack
at FF between the tree stage's placement estimate and sign-off, with the
flow's own SDC:

.. list-table::
   :header-rows: 1

   * - endpoint
     - tree stage, estimate
     - sign-off
   * - u_replay_buffer.u_bank3_lo.u_macro/wd_in[83]
     - +18.1 ps
     - -0.04 ps
   * - u_replay_buffer.u_bank0_lo.u_macro/addr_in[1]
     - +15.1 ps
     - +1.0 ps

flow/macro_hold.tcl derates the macros' hold check by 1.3 for the flow's
repair (50 to 65 ps at every macro pin). On r15's routed database the
derate moves wd_in[83] from -0.04 to -15.04 ps and leaves its setup check
unchanged. The release run r17 carries it.


What was not done
=================

- The ECO's detailed route was not made to work. The kept wires' markers
  were not read in the router's report, since the run was stopped before
  it wrote one.
- The tree change was judged at the tree stage only, on estimated
  parasitics.
