====
Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - r01 synthesis, 8 windows
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 31,512 um2 with macros, 112,523 cells
   * - r02 synthesis, 4 windows
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 30,734 um2 with macros, 107,470 cells
   * - r03 first placement
     - detailed placement
     - -12.87 (func, SS, ideal clocks)
     - -12.87
     - not timed
     - not routed
     - not routed
     - 35,182 um2, 52%
   * - r04 placement, commit 7c84981
     - detailed placement
     - +59.7 (func), +180.3 (shift), SS, ideal clocks
     - 0
     - +11.1 (ideal clocks)
     - not routed
     - not routed
     - 33,230 um2, 52%
   * - r05 clock tree variants, r04 placement
     - clock tree (not repaired)
     - core_clk insertion 432 to 568 ps (stock) against 320 to 386 ps (own), SS
     - not timed
     - 5,690 (stock) against 568 (own) endpoints before repair
     - not routed
     - not routed
     - not measured
   * - r07 variant v2, clock tree of commit 45e5c47
     - clock tree, repaired
     - +10.3 (flow, SS)
     - 0
     - +2.2 (flow); 4,192 hold buffers, 2.17% of cell area
     - not routed
     - not routed
     - 19,739 um2 of cells, 53.0%
   * - r06 first full pass, variant base
     - GDS, whole signoff run
     - -16.4 (signoff, func, SS), 19 endpoints
     - -59.0
     - -43.6 (flow, FF, 191 endpoints); 5,567 hold buffers, 2.64%
     - 0 after 15 extra iterations
     - 0 after detailed route
     - 19,862 um2 of cells, 53.2%
   * - r08 tree variants t8 to t11 on r07's placement
     - global route (t8 through the flow's stage)
     - t8 +7.7 (flow, SS, after global-route repair); core_clk 287 to
       345 ps at SS with global-route parasitics in t10
     - 0 (t8)
     - +5.0 (t8, flow); 3,367 hold buffers after the tree (t10)
     - 0 (t8)
     - not routed
     - not measured
   * - r09 second full pass, variant v3
     - global route (detailed route stopped at 20% of the first iteration,
       35.6 GB)
     - +5.0 (flow, SS, after global-route repair)
     - 0
     - -35.6 (flow, FF, 2 endpoints into a replay macro); 4,875 hold
       buffers
     - 0
     - not routed
     - 34,156 um2 at placement, 52%
   * - r10 third pass, variant v4 (r09's placement, tree of cc8e26c on
       default wires); detailed-route probes
     - detailed route, 0 violations (101 min, 29.1 GB on twelve threads)
     - +5.5 (flow, SS, after global-route repair); core_clk 312 to 456 ps
       at SS with global-route parasitics
     - 0
     - -35.3 (flow, after repair, on a scan input); 8,130 hold buffers,
       3.39%
     - 0
     - 0 after detailed route
     - 35,748 um2 at global route, 55%
   * - r11 rtl check on the synthesized netlist, synthesis of the next
       commit
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 125,782 cells, 28,574 flops, about 0.5% more area than r09
   * - r12 fourth pass, variant v6 (synthesis of r11, tree with the trunk
       on a spine under the replay columns, commit 1e5aa3b)
     - GDS, whole signoff run
     - +3.2 (signoff, func, SS); met at every corner in both modes
     - 0
     - -3.3 (signoff, func, FF, 2 endpoints); -64.4 (shift, FF, 70
       endpoints); 4,728 hold buffers in the flow (4,240 after the tree,
       488 at global route)
     - 0
     - 0 after detailed route; drc fails M9.W.5 (8 um M9 straps)
     - 34,339 um2 of cells at placement, 53%
   * - r13 fifth pass, variant v8 (synthesis of r11, M9 strap groups,
       scan_clk beside the functional clocks in the flow's repair, hold
       margin 10 ps, commit 232c338)
     - GDS, whole signoff run
     - +15.9 (signoff, func, SS); met at every corner in both modes
     - 0
     - -1.5 (func, FF, 4 endpoints); -4.3 (shift, FF, 7 endpoints); shift
       SS and TT met; 2,350 hold buffers in the flow (1,337 after the tree,
       1,013 at global route)
     - 0
     - 0 after detailed route; drc passes
     - 34,339 um2 of cells at placement, 53%
   * - r14 second-level span of the core tree, on r13's placement
       (tree stage and global route only, no repair; commit of this record)
     - global route
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - latest core sink at global route 412.1 -> 395.0 ps
   * - r15 release run: make signoff from a clean checkout (flow of
       commit 7a60881: frozen pins, scan_en free for slew repair, slew
       margin 30%, level-2 span bound)
     - GDS, whole signoff run
     - +0.04 (signoff, func, SS); met at every corner in both modes
     - 0
     - -0.04 (func and shift, FF, 1 endpoint); output hold -4.1 (shift,
       FF, mac_rx_tready); 8,954 hold buffers in the flow (8,030 after
       the tree, 924 at global route)
     - 0
     - 0 after detailed route; drc passes
     - 52.6% at floorplan, 54.9% final
   * - r16 post-route ECO as a stage on r15's database (commits 5f5b69f,
       92498e7); tree probe v10 on r15's placement (commit 671dc4a)
     - ECO stopped in detailed route; v10 tree stage only
     - setup met before and after the ECO's repair (flow's extraction)
     - 0
     - ECO repair: FF -3.7 -> +5.0 ps with 13 buffers (26 nets); its
       detailed route read 1,953,046 violations at 30% of the first
       iteration and was stopped
     - not routed
     - not routed
     - core tree in shift at SS 357.9 -> 351.5 ps at the tree stage
       (estimate)
   * - r17 second release run: make signoff from a clean checkout (flow
       of commit 4c3fe99: core mux scan driver, shift port budgets in the
       flow, macro hold margin)
     - GDS, whole signoff run
     - +6.5 (signoff, func, SS); met at every corner in both modes
     - 0
     - -2.5 (func, FF, 1 flop); -6.2 (shift, FF, 12 endpoints, 11 of them
       core-to-ring crossings); no macro input under 0; 9,546 hold
       buffers in the flow (8,491 after the tree, 1,055 at global route)
     - 0
     - 0 after detailed route; drc passes; slew 0.331 ns at two ring tree
       buffers (limit 0.32)
     - 52.6% at floorplan, 55.0% final
   * - r18 third release run: make signoff from a clean checkout (flow
       of commit 37c75eb: ring tree top net split, BUFx12 scan driver,
       post-route ECO stage with a new route of the whole block)
     - GDS, whole signoff run
     - +12.3 (signoff, func, SS); met at every corner in both modes
     - 0
     - func FF +8.1, shift FF +5.9 (mac_rx_tready); 10,053 hold buffers
       (8,526 after the tree, 998 at global route, 529 in the ECO; the
       ECO's repair before its route: -6.5 -> +10.0 ps)
     - 0
     - 0 after the detailed route and after the ECO's route; drc passes;
       slew met everywhere
     - 52.6% at floorplan, 55.1% final
   * - r19 core tree breakdown and zone split (probe on r18's placement,
       global route, no repair)
     - global route
     - not timed (tree probe)
     - not timed
     - not timed
     - not read
     - not routed
     - r18's placement
   * - r20 fourth release run (flow of commit a2c11de: core zone halves
       split at the replay columns), not finished
     - post-route ECO and its new route (finish and signoff never ran;
       the build folder was lost with the machine)
     - +6.9 at global route; ECO's extraction before its edits +18.7
       (func, SS)
     - 0
     - FF -6.5 before the ECO, +10.0 after its repair, +8.7 after its
       route; 9,966 hold buffers (8,560 after the tree, 875 at global
       route, 531 in the ECO)
     - 0
     - detailed route and the ECO's route 0 violations
     - not read
   * - r21 release run of the repaired RTL (commit 80ee96a, flow of r20)
     - signoff run: SIGNOFF FAIL (bench, coverage, mutants and gatesim on
       the bench of 80ee96a; hold in shift)
     - +17.2 (func, SS, signoff); +5.2 at global route
     - 0
     - shift -0.4 at SS, -9.3 at FF (1 endpoint); func FF +3.9; 10,635
       hold buffers, 4.84%
     - 0
     - 0 (router and signoff drc)
     - 137,114 cells, 21,311 um2 of cells, 55.9%
   * - r22 release run: r21's route, the ECO again with hold on the scan
       ports (flow of commit 7649248)
     - signoff run: SIGNOFF PASS; own clock tree and skew schedule checks
       fail on the core tree at SS
     - +11.6 (func, SS, signoff)
     - 0
     - func and shift FF +6.9, shift SS +25.1; 10,637 hold buffers, 4.84%
     - 0
     - 0 (router and signoff drc)
     - 137,116 cells, 21,311 um2 of cells, 55.9%
   * - r23 release run of the RTL with the down marks and the tree levels
       of commit 5b8a42d
     - signoff run: SIGNOFF FAIL on slack (setup func SS) and drc (two
       V1.S.2 markers); own clock tree check fails on core insertion at SS
     - -25.1 (func, SS, signoff; down marks' sweep path)
     - -1,029 (125 endpoints)
     - FF +6.3, TT +14.7, SS +26.4; 506 ECO hold buffers
     - 0
     - 0 (router), 2 (signoff drc, V1.S.2)
     - 137,312 cells after synthesis, 55.1% at floorplan
   * - r24 release run of the resend repair and the zone buffers at the
       centre of their loads (commits db5bba5 and 0f9dea4)
     - ended by the session's stop during the ECO's new route; no final
       database
     - -9.6 before the ECO (func, SS, ECO's extraction; +4.7 on its
       estimates after repair)
     - not measured
     - FF -3.0 before the ECO, +10.0 after repair (estimates); 1,474 hold
       buffers at global route
     - 0
     - 0 (router)
     - not measured
   * - r25 release run of both QP repairs (RTL of db5bba5), the zone
       buffers of 0f9dea4 and the V1 keep-outs of a7c860b
     - signoff run: SIGNOFF PASS (28 groups); own clock tree check fails
       on core insertion (365.1/368.4 ps) and ring skew (84.6 ps) at SS
     - +1.0 (func, SS, signoff; the resend's old_end path)
     - 0
     - FF +8.1, TT +16.0, SS +27.0; 11,777 hold buffers, 4.83%
     - 0
     - 0 (router and signoff drc)
     - 149,369 cells, 23,540 um2 of cells, 58.8%
   * - r26 release run of the trees of f39f7b5 on r25's RTL and placement
     - ended during the ECO's new route, no final database; own clock
       tree check before the ECO passes (core 333.6/337.2 ps,
       ring skew 66.5 ps at SS)
     - +5.10 (global route, flow's estimate)
     - 0
     - 1,134 hold buffers at global route, 730 in the ECO
     - 0
     - 0 (router)
     - as r25
   * - r27 release run of the ECO with setup margins and routed Vt swaps
       (commit 6cfbe51) on r26's RTL, trees and route
     - signoff run ended by the session's stop after lvs, which failed:
       26 nets left without wires by the ECO's swaps in its own session,
       35 wire shapes short in the GDS (KLayout's joined end stubs)
     - +12.4 after the ECO's SLVT swaps on the new route (func, SS, own
       extraction; -6.1 on the new route, +11.0 on the repair's estimate
       before it)
     - 0 (own extraction)
     - FF +6.0, SS +25.6 (own extraction); 730 ECO hold buffers
     - 0
     - 0 (router)
     - as r25
   * - r28 release run of the ECO's swap stage and the DEF without stubs
       (commits e7c791e and 12deb6e) on r27's RTL, trees and route
     - SIGNOFF FAIL on drc (38,197 markers in five rules: the swap stage
       wrote its database after an extraction, which dropped the router's
       patches); own clock tree check and skew schedule pass every item
     - +16.5 (func, SS, signoff)
     - 0
     - FF +6.0 (signoff); 730 ECO hold buffers
     - 0
     - 38,197 markers on 146 of 728 windows (signoff drc); 0 (router)
     - 148,825 cells, 23,482 um2 of cells, 58.7%
   * - r29 release run of the swap stage of fb00968 (swaps applied without
       an extraction) on r28's ECO route
     - signoff run ended by the session's stop with no verdict: every
       group that reported passes (drc 3 of 3, lvs 7 of 7, slack 42 of 42);
       routing, IR, power, clocks, sdc, constrained and exceptions had not
       reported; own scripts pass but the listed utilization
     - +16.5 (func, SS, signoff)
     - 0
     - FF +6.0, TT +14.8, SS +26.6 (signoff); 730 ECO hold buffers
     - 0
     - 0 (router and signoff drc, 146 of 728 windows)
     - as r28
   * - r30 release run: ``make signoff`` of commit 0850b5d from a clean
       checkout with an empty build folder
     - signoff run under way: drc fails on the five pending rows of
       r28, under which nothing fails (its three items pass); every other
       group so far passes; own scripts pass but the listed utilization
     - -6.1 after the ECO's route, +16.5 after the swaps (func, SS, own
       extraction)
     - 0 (own extraction)
     - FF +6.0, SS +25.6 (own extraction); 730 ECO hold buffers
     - 0
     - 0 (router and signoff drc, 146 of 728 windows)
     - as r28
