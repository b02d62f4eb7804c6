===========================================================================
r29 Release run of the swap stage that applies its swaps without extraction
===========================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of commit fb00968, on a
copy of r28's build folder (results and logs of synthesis to the ECO, with
their stamps): synthesis to the ECO were kept by their stamps (r28's), and
the swap stage, finish, the signoff run and the own scripts ran at
fb00968.

The swap stage of fb00968 runs two sessions: ``flow/eco_swap.tcl`` extracts
5_4_eco.odb, makes the SLVT swaps as in r28 and writes them to
5_5_swap_list.tcl, and ``flow/eco_swap_apply.tcl`` reads 5_4_eco.odb with no
extraction, applies the list by ``swapMaster``, checks every net's pins and
wire entries and the route, and writes 5_5_swap.odb.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to the ECO
     - kept from r28 by their stamps
   * - swap stage (about 20 min)
     - as r28 on the new wires (setup at SS -6.1 ps, own extraction); one
       round of 120 SLVT swaps, all kept, +16.5 ps; 120 swaps listed and
       applied to 5_4_eco.odb without an extraction; no net's pins or wire
       entries changed, every net routed. 5_5_swap.odb keeps the router's
       patches (net _108928_: RECT ( -23 -9 0 9 ) at both stacks)
   * - finish
     - ``flow/def_wires.py`` found no end stub in 6_final.def (the
       router's encoding), and KLayout's DEF reader joined no path
   * - signoff run (twelve jobs)
     - ended by the session's stop with no verdict. Until then: lock, size,
       structure, design, bench, coverage, placement, equiv, grid, mutants,
       gatesim (24 of 24), rtl (7 of 7), crossings, lvs (7 of 7),
       electrical, parasitics, macros, corners and slack (42 of 42; setup at
       SS +16.5 ps in func, u_replay_buffer.u_free_walker
       start_write_address[0] to window[17]; hold at FF +6.0 ps in both
       modes) pass, and **drc passes**, 3 of 3 items on 146 of the 728
       windows (2,964 s)
   * - own scripts (beside the signoff run, on 6_final.odb)
     - clock tree check: every item passes, with r28's figures (core_clk
       334.8 ps in func and 338.8 ps in shift at SS, 71.0 ps of skew;
       ring_clk 66.4 ps); skew schedule 12 of 12; scan flush 16 of 16
       chains (30,543 flops, 4,442 cycles of scan_clk); four-state reset
       check 10 of 10 outputs; SLVT 2.88%, hold buffers 4.70%;
       utilization at floorplan 55.1% (listed)

Routing, ir, power, clocks, sdc, constrained and exceptions had not
reported when the session's stop ended the run, and the build folder was
not kept, so r29 has no verdict; run r30 lays the same flow out again from
a clean checkout.
