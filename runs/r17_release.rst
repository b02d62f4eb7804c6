=====================================================
r17 Second release run: make signoff, clean checkout
=====================================================

A clean clone of main with an empty build folder, ``make finish`` and then
``make signoff`` on twelve threads. The flow carries three changes over r15:

- The core clock mux has a scan_clk driver of its own beside the pin (a
  BUFx24), and a BUFx4 feeds the repeater chains to the mac and ring muxes
  (run record r16).
- The tree stage and global route also repair against shift.sdc's port
  budgets on scan_clk (flow/test_ports.tcl), scan ports aside.
- The macros' hold check counts 30% more in the flow's repair (50 to 65 ps,
  flow/macro_hold.tcl), since the replay macro inputs lost 14 to 18 ps of
  hold slack between the tree stage's estimate and r15's sign-off.

The run was started at commit 671dc4a. The macro hold margin (commit
4c3fe99) was pulled into the checkout during placement, before the tree
stage, which therefore ran with it. The make process was then stopped at
the start of global route and started again, because the makefile that it
had read still chained the ECO stage that 4c3fe99 took out; the content
stamps kept synthesis, floorplan, placement and the tree. Synthesis,
floorplan and placement came out with r15's database checksums. The
pending list was rewritten after ``make finish`` and pulled in before
``make signoff`` (commit 534a60a); it is no stage input.


The flow
========

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement
     - 6, 5 and 42 min
     - database checksums equal to r15's
   * - clock tree
     - about 19 min
     - scan_clk: 3 muxes, the core mux on its own driver; 8,009 endpoints
       under the hold margin; 8,491 hold buffers (r15: 7,796 and 8,030)
   * - global route
     - 62 min
     - no overflow, no antenna violation; setup -51.0 ps at a gate copy's
       enable before repair, +6.3 ps after; 927 endpoints under the hold
       margin, 1,055 hold buffers, hold +10.0 ps (macro hold derated)
   * - detailed route
     - 113 min on twelve threads
     - 0 violations after six iterations (54,976 after the first, 8,177,
       6,332, 170, 4, 0); peak 29.5 GB
   * - finish
     - 27 min
     - flow's report at FF, with the flow's constraints: -4.42 ps at a
       replay macro input whose hold time counts 65 ps (+10.6 ps against
       the macro's 50 ps), -6.84 ps in shift from ring_result_rdata[11] on
       the core tree to u_ring_node.held_data[11] on the ring tree

The detailed route took 27 minutes more than r15's. A clean-clone CI run
shared the machine with its first iteration.

The shift path at -6.84 ps crosses from the core tree to the ring tree,
which scan_clk now reaches through the BUFx4 and two repeaters: the ring
mux sees scan_clk at 75.6 ps at FF against 18.1 ps for the core mux, and
the ring tree's second level adds 73.5 ps of wire to the sink's branch.
Global route had repaired hold to +10.0 ps with its own wire estimate.


Own scripts
===========

.. list-table::
   :header-rows: 1

   * - check
     - r15
     - r17
   * - core tree at SS, func: insertion, skew
     - 349.1 ps, 64.9 ps
     - 350.0 ps (fail by under 0.1 ps), 74.3 ps
   * - core tree at SS, shift: insertion
     - 356.6 ps
     - 351.3 ps (fail)
   * - core tree at FF, func
     - 254.4 ps, skew 54.8 ps
     - 255.3 ps, skew 64.0 ps
   * - mac tree at SS, func and shift
     - 187.8 ps, 273.5 ps
     - 188.4 ps, 295.3 ps
   * - ring tree at SS, func and shift
     - 295.2 ps, 293.5 ps
     - 327.8 ps, 337.2 ps
   * - SLVT share, hold buffer area
     - 2.26%, 4.22% (8,954 buffers)
     - 2.22%, 4.48% (9,546 buffers)
   * - utilization at floorplan, final
     - 52.6%, 54.9%
     - 52.6%, 55.0%
   * - scan flush, reset check, skew schedule
     - pass, pass, 12 of 12
     - pass (16 of 16 chains, 28,574 flops), pass (10 of 10 outputs),
       12 of 12 (no offset)

The scan driver took 5.3 ps off the core tree's shift insertion, which is
now 1.3 ps above its func insertion. The latest core sink is
u_replay_buffer.u_resend.beat_data[141] in both modes, as in r15.


Sign-off
========

``signoff run --record`` (twelve jobs, 61 minutes) ends in SIGNOFF FAIL
with 25 groups passing, electrical failing and slack open. The ORFS final
report ran a second time at the start of ``make signoff`` (26 minutes),
since the stamps touched the results but not the report's log; the
stamps now give both one time (commit e3d7a8a).

.. list-table::
   :header-rows: 1

   * - item
     - r15
     - r17
   * - setup, worst (func SS)
     - +0.04 ps at _212763__copy_0/ENA
     - +6.5 ps at u_read_tracker.fetch_entry_q[0]; met at every corner in
       both modes (shift SS +286.8 ps)
   * - hold/func/FF
     - -0.04 ps at a replay macro input (wd_in[83])
     - -2.5 ps, 1 endpoint: req_data[64] to
       u_replay_buffer.u_bank0_lo.wdata[64]/D; no macro input under 0
   * - hold/shift/FF
     - -0.04 ps (same macro input)
     - -6.2 ps, 12 endpoints (30.5 ps in all): 11 of
       u_ring_node.held_data[*] from ring_result_rdata[*], and the
       wdata[64] flop
   * - output_hold/shift/FF
     - -4.1 ps at mac_rx_tready
     - met
   * - hold at SS and TT, both modes
     - met
     - met (func SS +26.1 ps, TT +13.7 ps; shift TT +5.3 ps)
   * - electrical slew
     - 0 pins
     - 2 pins at every corner in both modes: clock_ring_level1_0/A and
       clock_ring_level1_1/A, 0.331 ns at SS and TT, 0.335 ns at FF
       (limit 0.32 ns)
   * - clock-pin slew at TT, clocks
     - pass
     - pass
   * - ir
     - 2.40% VSS, 1.85% VDD
     - 2.40% (16.8 mV) on the worse rail, estimate
   * - power
     - 201.5 mW
     - 201.5 mW (estimate)
   * - drc, lvs, rtl, equiv, gatesim, crossings, macros, routing
     - pass
     - pass; rtl proves all but 83 of 89,537 compare points, which rest
       on 20,000 random cycles

Both hold misses were on the pending list, written from own timing of the
routed database with the mode SDCs before the signoff run; signoff's
figures match it (-2.47 and -6.25 ps). The slew misses were not listed
and fail the run. With rows for them added (commit b714cd0),
``signoff run --only slack,electrical`` on r17's database gives SIGNOFF
PARTIAL with both groups open and no failure outside the list.

The macro hold margin did what it was for: no macro input is under 0 at
FF, where r15's worst endpoint was one. The shift port budgets in the flow
closed mac_rx_tready. The flop wdata[64] had +6.6 ps in r15 and is a
random casualty of the route.

The slew misses and the ring crossings share a cause on the ring tree. Its
second-level buffer drives six first-level buffers over 72 fF, and that
net routed longer than in r15: the flow's report shows 73.5 ps of wire and
224 ps of slew at FF into clock_ring_level1_5, and the ring tree's
insertion at SS rose from 295.2 to 327.8 ps. In shift the ring mux also
sees scan_clk 57 ps after the core mux at FF, through the BUFx4.


What is still open
==================

- The ring tree: a stronger driver than the BUFx4 for the mac and ring
  chains (a BUFx12 has 1.2 fF of input), and a second level that does not
  span the ring node's loads with one net.
- Hold at FF on single flops after the route (wdata[64], -2.5 ps), which
  needs the post-route ECO or more margin.
- The core tree's insertion at SS (350.0 ps func, 351.3 ps shift).
- The ECO's detailed route (run record r16).
