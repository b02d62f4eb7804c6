# Bago-RTE

Bago-RTE is the PCIe-to-RDMA tunnel engine of a composable storage-fabric adapter, one instance per 200G fabric port. Host writes that hit a BAR window leave the block as RDMA WRITEs, host reads leave as RDMA READs, and READ responses return to the host as completions. The block is one flat level, `bago_rte`, in ASAP7 at 900 MHz, with 22 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![routed layout](runs/route_r29.png)

The picture is the routed block of run r29, and byte for byte that of r30 (signal wires on M3 to M7 and the macros' outlines with their names, drawn by `make picture`): the eight replay columns (bank0 lo to bank3 hi) at the west end under a dense layer of M6, the send context register files (ctx0, ctx2, ctx3) at the south middle, the ORT halves and ctx1 in the shared zone, and the TX and RX FIFO register files (tx 0 to 3, rx 0 to 3) under the north edge.

The specification is `doc/plan.rst` (structure, clocks, resets, floorplan, budgets) and `doc/interface.rst` (ports, formats, registers, and the outcome wherever requests meet). `doc/integration.rst` is for the adapter's top-level owner, `doc/design_review.rst` keeps the review table and `doc/checks.rst` describes the project's own checks.

## Status

The RTL carries seven repairs over release 1.1, each with a directed test in the bench that fails on the RTL before it (commits 5cd19f6, 8c8dd47, 80ee96a, 0c859ee and db5bba5; the bench parts named in brackets):

- a configuration write of next PSN or bytes sent reads its own QP's context, so the other field keeps its value (ring run, part context_write)
- the window table registers the QP and offset[63:40] with the rest of its first stage, so a window write never tears a TLP (ring run, parts window_write and window_offset)
- the resend sweep does not send packets freed while it waits, and moves to the free pointer (replay run, part resend_freed)
- every completion carries the TC and Attr[1:0] of its MRd (parser run, part completion_class)
- an MRd of more than 64 DWs gets the lead, so no CplD carries more than 64 DWs (parser run, part completion_size)
- a QP that is disabled and set up again while its packets are stored has those packets freed as they become the oldest and never sent again by a resend, whatever next PSN the ring master writes; before, they stayed stored and intake stopped for good once the buffer filled behind them (replay run, part qp_reuse, and a scenario of the replay unit bench). Each QP has a down mark, the 12-bit write position copied while the QP is down (`doc/plan.rst`, replay buffer). The part passes on a bench build with 16 windows as well as with the default 4 (a build with the instance's WINDOWS set to 16, outside `make bench`), and fails on the RTL before the repair at both counts
- a resend that waits while its QP is disabled or enters the error state, and is set up again, sends no packet whose header it reads after that; before, it sent all the old connection's stored packets with their old addresses, R_Key and PSNs (replay run, part resend_reuse, with 4 and with 16 windows; commit db5bba5, which also puts the sweep that drops reached down marks in three register stages)

A layout is signed off only when SIGNOFF PASS and every own script pass on it. No layout of this RTL is signed off yet:

- **r30** (run record r30): `make signoff FLOW_THREADS=12` of commit 0850b5d in a clean clone with an empty build folder, every stage from synthesis onward in that one run. Its stages repeat the figures of r26 to r28 (same RTL, flow and thread count): no overflow at global route, 0 violations after the detailed route and after the ECO's new route (setup at SS -6.1 ps on it, own extraction), and 120 SLVT swaps to +16.5 ps; its layout picture is byte for byte r29's. Its signoff run was still running when this status was written. Until then lock, size, structure, design, bench (18 of 18), placement, equiv, coverage, grid, crossings, mutants, lvs (7 of 7), rtl (7 of 7), gatesim (24 of 24), macros, electrical, parasitics, corners, power and slack (42 of 42: setup at SS +16.5 ps in func, hold at FF +6.0 ps in both modes, r29's figures) pass, and drc's three items pass on 146 of 728 windows, but **drc fails** on the five pending rows of r28's markers, under which nothing fails any more (signoff asks for their removal); commit 7c9f595 removes them, and `signoff run --only drc` of that commit on r30's layout passes 3 of 3 items on the same windows. Every own script on its final database passes but utilization at floorplan (55.1%, listed): the clock tree check with r28's figures, the skew schedule check 12 of 12, scan flush 16 of 16 chains (30,543 flops), the four-state reset check 10 of 10 outputs, SLVT 2.88%, hold buffers 4.70%.
- **r29** (run record r29) has no verdict. It laid r28's ECO route out again with the swap stage of commit fb00968, which lists the SLVT swaps and applies them without an extraction, on a copy of r28's build folder. Its signoff run passed every group that reported: drc (3 of 3 items on 146 of 728 windows), lvs (7 of 7), slack (42 of 42: setup at SS +16.5 ps in func, hold at FF +6.0 ps in both modes), gatesim (24 of 24), rtl (7 of 7), equiv, bench, coverage, mutants and the rest named in its run record; routing, IR, power, clocks, sdc, constrained and exceptions had not reported when the session ended it, and its build folder is lost. Its own scripts passed every item but utilization at floorplan (55.1%, listed).
- **r28** (run record r28) is the last finished layout: **SIGNOFF FAIL on drc**, 38,197 markers in five rules on 146 of 728 windows, since its swap stage wrote its database after an extraction, which writes every wire again without the detailed router's patches. Each rule stands in `signoff/pending` with its figure and cause; commit fb00968 mends the stage, and r29's drc passes. Every other group that reported passed; its routing check had not ended when the run was stopped.

Earlier layouts, and what each passed and failed, are in the table of runs (`runs/index.rst`) and their run records. The last one to end in SIGNOFF PASS is r25 (commit a7c860b), whose own clock tree and skew schedule checks failed on the core tree's insertion and the ring tree's skew; the trees of commit f39f7b5 mend both.

Bench, coverage and mutant figures in the table come from r25's signoff run (commit a7c860b), whose RTL and bench are those of commit 10cd85c; the clock, cell and skew schedule figures from the own scripts on r28 (commit 12deb6e), and setup, hold and layout from r29's signoff run (commit fb00968).

| target | limit | measured | run |
|---|---|---|---|
| TX beats per 1000 core cycles (workload run) | 1000 | 1000 | bench `test=workload`, commit d9a84d0 |
| RX beats per 1000 core cycles (workload run) | 1000 | 1000 (was 992, DR22) | bench `test=workload`, commit d9a84d0 |
| TLP accepted to first request beat written into the fabric FIFO, without contention | 12 core cycles | 18,045 to 19,208 ps from the accepting edge on pcie_rx to the first beat on mac_tx (a 64-byte MRd, a 4-byte and a 256-byte MWr, at 37 mac_clk phases), against the plan's port bound of 12 core cycles plus 6 mac_clk cycles, 20,388 ps at 900 and 850 MHz. The Gray write pointer of the TX FIFO changes at the write edge, so the crossing adds only mac_clk cycles. The FIFO write itself is not timed by the bench | bench `test=stream` at seeds 0 to 36 (mac_clk starting 0.237 to 0.705 ns after core_clk), commit 32398f5 |
| bench runs passing | 12 of 12 | 12 of 12 in signoff's bench check; gatesim 24 of 24 on the synthesized and the final netlist of r25 | signoff run on r25 (commit a7c860b; bench and RTL of 10cd85c) |
| scan flush, 16 chains | every chain | 16 of 16, 30,543 flops, 4,442 cycles of scan_clk | `make scan-flush` on r25's final database |
| four-state reset check | no control output unknown | 10 of 10 outputs in 4 runs, every module read by Icarus | `make reset-check` at commit a7c860b (r25's checkout) |
| final netlist against the RTL (rtl check) | proved equal | routed netlist of r25 proved, 7 of 7 items; 90 of 95,444 compare points rest on 20,000 random cycles | signoff run on r25 |
| power at the workload | (figure) | 213.0 mW, 167.0 mW of it in the macros, estimate (typical-only macro views) | signoff run on r25 |
| routing and layout | clean | detailed route and the ECO's route 0 violations; lvs, drc (146 of 728 windows), equiv, structure, crossings, placement, grid and macros pass; the routing check had not reported (on r25 every one of these passed, routing included) | signoff run on r29 |
| line and branch coverage | 90% each | 99.06% lines, 98.68% branches | signoff run on r25 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (survivor 100, see Known weaknesses) | signoff run on r25 |
| cells after synthesis, buffers and ties aside | 150,000 (1.5 x the planned 100,000) | 113,540 (124,985 in all) in r09; the synthesis of r11, which keeps every flop, has 125,782 in all and 28,574 flops (not counted without buffers) | synthesis of r09 and r11 |
| die area | <= 67,938 um2 | 67,938 um2 (514.56 x 132.03 um, fixed in the flow settings) | r25 |
| utilization at floorplan | 52% within 2 points | 55.1% on the frozen outline (over, pending; the down marks' 1,664 flops added in commit 0c859ee); 58.7% in the final database | own cell check on r28 |
| setup at SS with OCV, func and shift | WNS >= 0 | met at every corner in both modes; func SS +16.5 ps (u_replay_buffer.u_free_walker.start_write_address[0] to window[17]), shift SS +248.1 ps | signoff runs on r29 and r30 (slack 42 of 42 in each; neither run has ended in a verdict) |
| hold at SS and FF | >= 0 | func: SS +27.0 ps, TT +14.8 ps, FF +6.0 ps; shift: SS +26.6 ps, TT +14.8 ps, FF +6.0 ps | signoff runs on r29 and r30 (slack 42 of 42 in each) |
| SLVT share of cells | <= 32% | 2.88% (4,283 of 148,825 cells) | own cell check on r28 |
| insertion delay per domain | <= 350 ps | at SS: core_clk 334.8 ps func and 338.8 ps shift, mac_clk 193.0 and 311.2 ps, ring_clk 259.7 and 300.1 ps; at FF core_clk 243.3 and 245.0 ps | own clock tree check on r28 (flow's SPEF) |
| skew per domain | <= 80 ps | at SS: core_clk 71.0 ps, mac_clk 33.0 ps, ring_clk 66.4 ps, in both modes; at FF 59.3, 24.6 and 54.2 ps | own clock tree check on r28 (flow's SPEF) |
| clock-pin slew at TT (kit limit) | <= 60 ps | 28.3 ps worst; clocks group passes (16 of 16 items) | signoff run on r25 |
| skew schedule offsets | within 120 ps, routed within 15 ps | none scheduled, none needed at the macros (every macro path meets: setup 35 ps, hold 23 ps at the least); 12 of 12 items pass; the table lists each macro clock pin (`make skew-table`, scripts/skew_schedule.rst) | own skew schedule check on r28 |
| hold buffers | < 10% of standard-cell area | 4.70% (11,350 buffers, 1,102.5 of 23,481.5 um2; all from repair_timing, none from the ECO's own insertion) | own cell check on r28 |
| static IR drop per rail | <= 3% | 2.55% on VSS, 2.21% on VDD, at the adapter's 20 feed points per rail (estimate: typical-only macro views) | signoff run on r25 |

## RTL freeze and changes after it

The RTL was frozen at commit cefbba6, with an outline of 510.19 x 127.71 um core and 514.56 x 132.03 um die (2.16 um margin) from 52% utilization of the scan-sized cells and macros. The outline is now fixed in `flow/config.mk` as DIE_AREA and CORE_AREA, and the die area is a locked goal. Changes after freeze, each with the report that called for it:

- f933439: the response parser holds only the beats on their way against the builder's room (DR22; the workload run's RX figure of 992).
- 164b0ae: plain statements in the read tracker, its queue and search, the send context, the parser registers and the request builder output, and synthesis without FSM recoding (signoff's rtl check of r06, and Icarus could not read three modules). Cycle-exact to the old modules in Verilator lockstep runs.
- 713b147: the event counters select a precomputed sum (DR23; r06's worst setup path).

## Known weaknesses

- The rtl check proves the routed netlist of r25, whose synthesis keeps every flop (r11: `-keepdc` and no memory widening); the next states of 90 of 95,444 compare points rest on random runs. Before r11, Yosys had merged the four zone reset pipes into one flop, against the plan's one stage per zone, and other flops with equal inputs, which the check could not pair.
- The synthesized size is 124,985 cells, 113,540 without buffers and ties, more than twice the requirements' estimate of 50,000 cells at the smallest window count. Most of it is 28,158 flops: boundaries registered on both sides of each unit, 256-bit staging registers on the PCIe and MAC paths (pkt_data, rxf_data, pcie_tx_tdata and the completion builder's beat store), the replay free walker's shadow (1,664 flops), the per-QP read counts and the 1,024 start-of-packet bits. The synthesis of commit 0c859ee has 137,312 cells in all against 126,711 for commit 80ee96a (r21); the only RTL change between them is the replay buffer's down marks (128 x 13 flops, their write enables and three 128-way reads). Recovering that area would take registering each boundary once, moving the start-of-packet bits and the free walker's shadow into a register file macro, and sharing one beat store between the completion builder and the RX path. The down marks could move into a register file macro in the same way.
- The post-route ECO (`make eco`, `flow/eco.tcl`, one round for both modes) routes the whole block again from its guides, which doubles the detailed routing time (r26: 97 min for the route; r27: 97 min in the ECO's router, twelve threads). A route of the changed nets alone, keeping every other net's wires, read about two million violations in its first iteration, since a detailed route in a fresh session plans every net that has a guide on top of the kept wires (run records r16 and r18). The new route moves slack by a few ps either way (setup at SS by 17 ps in r27), so the ECO repairs setup and hold to a 10 ps margin ahead of it, and the swap stage (`make swap`) then gives every cell that drives a pin on the worst path to an endpoint still under 3 ps of setup at SS on the new wires its SLVT twin, which keeps every route (same outline and pins). `flow/eco_swap.tcl` chooses the swaps on an extraction of the ECO's database and lists them, taking back any that leaves hold at its output under 5 ps; `flow/eco_swap_apply.tcl` applies the list to the database as read, in a session without an extraction, since OpenROAD's extraction writes every wire again without the detailed router's patches (r28's drc markers). The stage stops if a cell changes other than to its SLVT twin, if any net's pins or wires change, or if a net is left without a complete route (FLW-980 to 986). repair_timing's own Vt swaps are not used on the routed block: in r27 they left nets without wires, and in r28 they crashed a fresh session in the global router's callback, for a cause inside OpenROAD that has not been found. Vt swaps can only speed up cells that are not SLVT already; a path that needs more after the new route would need another round of the ECO. The scan ports get their shift hold budget in the ECO only (`flow/scan_hold.tcl`); the tree stage does not time them, so a path from scan_in is first repaired after routing.
- Mutant 100 (a term of tx_merge redundant with replay_busy) survives; `make proof` proves with SymbiYosys that the term never decides the grant, while signoff's mutant analysis cuts the link between the two modules.
- The exact figures that the bench checks at the ports (TX intake under back-pressure, the RX FIFO capacity at mac_rx_tready, the edges after a TX FIFO clear, the window of the QP-error race) follow the present pipeline depths; a change of depth must update the interface note and the bench together.
- The LEF abstract obstructs the whole of M1 to M9 over the block, M9 included, so the adapter's grid must connect at the shapes of the VDD and VSS pins.
- The clock trees are on default wires. A non-default rule of double width and spacing, even defined on no net, doubled the detailed router's memory (run record r10: 14.4 to 27.5 GB at 20% of the first iteration), and a rule of double width alone is barred by the kit's width tables on M4 and M5 (0.048 um); the detailed route of a tree with wide wires stays out of reach on this machine's 47 GB.
- The core tree's insertion at SS has little margin: r28 reads 334.8 ps in func and 338.8 ps in shift against 350 ps, with 71.0 ps of skew (own clock tree check, flow's SPEF). The trunk runs along the south edge, so sinks under the north edge are reached through a vertical run of about 106 um; a trunk at mid-height has not been tried. The run records r12 to r26 give the tree variants tried and their figures.
- The ring tree's skew at SS is 66.4 ps in r28 against 80 ps. The ring registers lie along y = 52 um from the west strip through the channels of the replay columns, where the columns' buses fill M6, to the TX zone; the ring's root and split repeaters sit on the spine and its leaves and first level keep to one side of each column, since nets that crossed the columns at mid-height took detours that neither the tree stage nor global routing showed (r25: 47 ps at the tree stage, 84.6 ps routed). The ring tree's top net is routed on M2 to M4 under the replay columns.
- The signal pins are frozen at the places that the io placement of r13 gave them (`flow/pins.tsv`, generated by `scripts/freeze_pins.py`; `BAGO_PIN_REGIONS=1` draws a new table within the edge ranges after a port change). The M9 supply straps are groups of three 2 um straps (r13), and the feed points follow the nearest strap of each bump.
- Setup margin at SS rests on the ECO and the swap stage: before the ECO, r26 to r28 miss setup at SS by 16.5 ps (own extraction), and after the ECO's new route by 6.1 ps, which 120 SLVT swaps bring to +16.5 ps at signoff (r28, r29). The worst path before the swaps is the resend's u_replay_buffer.u_resend.slot_qp to old_end[10]: in the cycle of PENDING the resend reads its QP's down mark through a 128-way AND-OR, forms the 12-bit distance to the free position and loads old_end. A register stage on that read (PENDING can last one cycle, so the mark would be read from the incoming request's QP) would give the path margin of its own; it has not been written. Counters built as ripple carries set other near-critical paths, since synthesis maps adders without a lookahead structure.
- The detailed router keeps the technology LEF's 18 nm from the cuts that a clock gate cell draws itself, where the deck's V1.S.2 asks 23 nm at a corner (two markers in r23). `flow/via_keepout.tcl` puts a V1 keep-out 5 nm larger than each cut of an ICG*DC cell during both detailed routes. The smaller ICGs are left out, since their ENA, SE and GCLK pins are M1 only and need a VIA12 beside the cell's cuts; no marker has been seen at them, and signoff's drc reads a fifth of the block's 10 um windows.
- A wire written in path order can end in a stub of a few nm whose last point has an extension of 0. OpenDB keeps the half-width extension of the segment before it, while KLayout's DEF reader joins the path and ends the metal at the stub, and signoff's lvs then misses the piece (r27: 35 pieces of 6 nm). Such DEFs come from databases whose wires an extraction wrote again; the finish stage's DEF is in the detailed router's own encoding and held none in r29. `flow/def_wires.py` stays in the finish stage as a guard: it drops the last point of each path whose end stub lies inside the segment before it from 6_final.def before the GDS is streamed, which leaves OpenDB's shapes as they are. A stub that ends at a via inside a path is left as it is (on r27's DEF KLayout joined 3 such paths, where the via's metal covered the piece).
- `make views` builds the hand-off views from the release database and reads each back (GDS, LEF abstract, netlist, SPEF per corner from the signoff run, SDC per mode, timing models for func and shift at SS, TT and FF). They were last built on r25's database; the integration notes give the figures of the run each names.
- CI (`make ci`) takes about 11 to 33 minutes, as the machine is loaded: a clean clone of commit dfd18cc with an empty HOME, four flow threads and four signoff jobs (FLOW_THREADS=4 CI_JOBS=4) on an idle machine took 10 min 53 s; clean clones with two threads and two jobs beside twelve-thread release runs took 18 to 33 min (mutants 1,087 to 1,982 s of it), the last of them commit 7282e23, the swap stage in two sessions, in 24 min 35 s. Each passed, as did CI's own run of commit 0850b5d (19 min 50 s).

## Build and test

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog and OpenROAD. `make model` also needs rumur (Debian package).

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bago_rte.toml --only lock,design,bench,coverage,mutants` beside a short flow of its own. Synthesis is the full flow's. The floorplan is built again in the variant folder base-ci without the metric reports, which gives the same database, and the placement there is one global placement without the timing-driven and routability passes, legalized without repair. No target of the full flow reads base-ci. The floorplan and scan check, the supply check and `signoff run --early` then run side by side on the legalized database. On a clean clone of commit 3b62fcd, with two threads for the flow and two signoff jobs beside a twelve-thread ECO route, `make ci` took 18 min 8 s and passed; its longest signoff check, mutants, took 1,087 s of it. On an idle machine with four of each it took about 11 minutes (commit dfd18cc). The floorplan check prints a miss listed in `signoff/pending` as OPEN (utilization at floorplan, 55.1%).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the flow to GDS from a clean checkout, then `signoff run` with `--record`, then `make own-scripts`; fails where any of them fails. With `FLOW_VARIANT=NAME` it signs off that variant's results with a copy of the configuration in build/signoff/NAME |
| `make own-scripts` | scan flush, four-state reset check, and the clock tree and cell checks on the final database |
| `make views` | hand-off views in build/views: GDS, netlist, SPEF, SDC, LEF abstract and a timing model for each corner |
| `make bench` | every bench run, logs in build/bench/ |
| `make synth` ... `make finish` | ORFS stages into build/flow/ (synth, floorplan, place, cts, grt, route, eco, swap, finish); a stage is rebuilt when its inputs' content changes |
| `make eco`, `make swap` | the post-route ECO (`flow/eco.tcl`): setup and hold repair on the extracted wires of 5_3_fillcell.odb and a new detailed route of the whole block, into 5_4_eco.odb; then SLVT swaps where setup at SS on the new wires is under 3 ps, chosen in a session of their own (`flow/eco_swap.tcl`) and applied to 5_4_eco.odb without an extraction (`flow/eco_swap_apply.tcl`), into 5_5_swap.odb, which stands in for 5_route.odb; two stages between route and finish |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `make early` | `signoff run --early` on the placed database |
| `make scan-flush`, `make reset-check` | the scan shift simulation and the four-state reset check alone |
| `make own-checks` | insertion and skew per domain, mode and corner, SLVT share, hold-buffer area, utilization |
| `make checks-selftest`, `make sim-selftest` | each own check run on a bad input, where it must fail |
| `make model` | the Murphi models of the replay and ordering rules |
| `make proof` | the SymbiYosys proof that tx_merge's replay term never decides the grant, with a run on free inputs that must fail |
| `make skew-schedule` | the skew schedule table and its check on the final database |
| `make lint` | Verilator lint of the RTL |
| `make picture` | a small PNG of the routed block's signal wires with the macros' outlines and names (`scripts/layout_picture.py`, `scripts/macro_outlines.tcl`) |
| `make port-report`, `make clock-breakdown` | reports for the integration notes on the final database with signoff's parasitics: port slacks and port register latencies for each mode and corner, and the core clock path to its latest and a mean sink, cell by cell and net by net, at SS in both modes |

The design has one flat level, so flat timing across a hierarchy does not apply.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; macros, clock gates and synchronizers sit behind wrappers |
| macros/ | simulation models of the kit's SRAM macros, with the pins of their LEF views |
| tb/, model/ | the top-level testbench and its reference model; model/murphi holds the protocol models |
| tests/ | unit benches (tests/unit), the scan flush (tests/scan), the reset check (tests/reset_x) and the bad inputs of the own checks (tests/cases) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | ORFS configuration and our hooks: synthesis, outline, macros, pins, power grid, taps, scan, clock trees, views |
| scripts/ | project checks that signoff does not make, stage stamps, feed points, the detailed-route probe (`route_probe.sh`) |
| signoff/ | the sign-off configuration, the locked limits, the feed points and the pending list |
| doc/ | the specification and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |
