# Bago-RTE

Bago-RTE is the PCIe-to-RDMA tunnel engine of a composable storage-fabric adapter, one instance per 200G fabric port. Host writes that hit a BAR window leave the block as RDMA WRITEs, host reads leave as RDMA READs, and READ responses return to the host as completions. The block is one flat level, `bago_rte`, in ASAP7 at 900 MHz, with 22 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![routed layout](runs/route_v8.png)

The picture is the routed block of run r13 (variant v8, signal wires on M3 to M7, drawn by `scripts/layout_picture.py`): the replay columns at the west end under a dense layer of M6, the send context macros at the south middle, ORT and ctx1 in the shared zone, the fabric FIFOs under the north edge.

The specification is `doc/plan.rst` (structure, clocks, resets, floorplan, budgets) and `doc/interface.rst` (ports, formats, registers, and the outcome wherever requests meet). `doc/integration.rst` is for the adapter's top-level owner, `doc/design_review.rst` keeps the review table and `doc/checks.rst` describes the project's own checks.

## Status

Not signed off. The RTL was frozen at commit cefbba6; the changes after freeze are listed below, each with the report that called for it. The fifth pass (run record r13, variant v8, flow of commit 232c338 on the synthesis of r11) rebuilt the floorplan with the M9 straps in groups of three 2 um straps, let the flow's hold repair see the shift-mode crossings (scan_clk beside the functional clocks, `flow/test_clock.tcl`) with a 10 ps margin, and buffered the test pins. It routed clean (0 violations, 99 minutes on twelve threads, 29.4 GB) and a whole `signoff run` (`make signoff FLOW_VARIANT=v8`) passes 25 checks: rtl, equiv, lvs, drc (M9.W.5 closed), grid, macros, crossings, routing, gatesim, power, IR drop (2.40% on the worse rail), setup at every corner in both modes (func SS +15.9 ps), hold in both modes at SS and TT, and the bench, coverage and mutant checks. It misses hold at FF by 1.5 ps in func (4 endpoints) and 4.3 ps in shift (7 endpoints: 4 pcie_rx_tdata inputs and the 3 core paths that also miss in func), slew at the top of the scan enable tree (8 pins at SS, 0.68 ns), and the own clock tree check (core_clk 369.7 ps insertion and 88.1 ps skew at SS). Every miss stands in `signoff/pending`. The post-route ECO, tried on a copy of r13, failed in its detailed route (see Known weaknesses). Bench figures come from commit 276ddb9, layout figures from the runs named in each row.

| target | limit | measured | run |
|---|---|---|---|
| TX beats per 1000 core cycles (workload run) | 1000 | 1000 | bench `test=workload`, commit 276ddb9 |
| RX beats per 1000 core cycles (workload run) | 1000 | 1000 (was 992, DR22) | bench `test=workload`, commit 276ddb9 |
| bench runs passing | 12 of 12 | 12 of 12 (about 30 s together); both netlists in r06 | `make bench`, commit 276ddb9 |
| scan flush, 16 chains | every chain | 16 of 16, 28,574 flops | `make scan-flush` inside `make signoff` of r13 |
| four-state reset check | no control output unknown | 10 of 10 outputs in 4 runs, every module read by Icarus | `make reset-check` inside `make signoff` of r13 |
| final netlist against the RTL (rtl check) | proved equal | routed netlist of r12 proved, 7 of 7 items; 83 of 89,537 compare points rest on 20,000 random cycles | signoff run on r12 |
| power at the workload | (figure) | 201.5 mW, estimate (typical-only macro views) | signoff run on r13 |
| routing and layout | clean | detailed route 0 violations; equiv, structure, crossings, placement, grid, macros, routing, lvs and drc pass (drc on 146 of 728 windows) | signoff run on r13 |
| line and branch coverage | 90% each | 98.47% lines, 98.23% branches | `signoff run --only coverage`, tb of 0889421 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `signoff run --only mutants`, commit 276ddb9 |
| cells after synthesis, buffers and ties aside | 150,000 (1.5 x the planned 100,000) | 113,540 (124,985 in all) in r09; the synthesis of r11, which keeps every flop, has 125,782 in all and 28,574 flops (not counted without buffers) | synthesis of r09 and r11 |
| die area | <= 67,938 um2 | 67,938 um2 (514.56 x 132.03 um, fixed in the flow settings) | r12 |
| setup at SS with OCV, func and shift | WNS >= 0 | met at every corner in both modes; func SS +15.9 ps, shift SS +288.7 ps | signoff run on r13 |
| hold at SS and FF | >= 0 | func: SS +22.8 ps, FF -1.5 ps (4 endpoints); shift: SS +22.8 ps, FF -4.3 ps (7 endpoints: 4 pcie_rx_tdata inputs, 3 core paths); r12 missed shift by 64 ps on 70 crossings | signoff run on r13 |
| SLVT share of cells | <= 32% | 2.21% (2,973 of 134,745 cells) | own cell check on r13 |
| insertion delay per domain | <= 350 ps | routed r13 at SS: core_clk 369.7 ps func and 377.2 ps shift (over; r12 357.2 and 364.4 ps); mac_clk 187.9 ps, ring_clk 329.9 ps func; at FF core_clk 271.8 ps | own clock tree check on r13 |
| skew per domain | <= 80 ps | routed r13 at SS in func: core_clk 88.1 ps (over; r12 74.1 ps), mac_clk 38.2 ps, ring_clk 78.8 ps | own clock tree check on r13 (func, SS) |
| clock-pin slew at TT (kit limit) | <= 60 ps | met in both modes | signoff run on r13 |
| skew schedule offsets | within 120 ps, routed within 15 ps | none scheduled, none needed at the macros; 10 of 12 items pass, core_clk outside 80 ps at SS in both modes (88.1 ps, the tree's skew); the table lists each macro clock pin (`make skew-schedule`) | r13 |
| hold buffers | < 10% of standard-cell area | 4.40% (9,360 buffers, 925 um2; r12 2.28%) | own cell check on r13 |
| static IR drop per rail | <= 3% | 2.40% (16.8 mV) on the worse rail at the adapter's 20 feed points per rail, with the M9 strap groups (estimate: typical-only macro views); r12 with 8 um straps 1.40% | signoff run on r13 |

## RTL freeze and changes after it

The RTL was frozen at commit cefbba6, with an outline of 510.19 x 127.71 um core and 514.56 x 132.03 um die (2.16 um margin) from 52% utilization of the scan-sized cells and macros. The outline is now fixed in `flow/config.mk` as DIE_AREA and CORE_AREA, and the die area is a locked goal. Changes after freeze, each with the report that called for it:

- f933439: the response parser holds only the beats on their way against the builder's room (DR22; the workload run's RX figure of 992).
- 164b0ae: plain statements in the read tracker, its queue and search, the send context, the parser registers and the request builder output, and synthesis without FSM recoding (signoff's rtl check of r06, and Icarus could not read three modules). Cycle-exact to the old modules in Verilator lockstep runs.
- 713b147: the event counters select a precomputed sum (DR23; r06's worst setup path).

## Known weaknesses

- The rtl check proves the routed netlist of r12, whose synthesis keeps every flop (r11: `-keepdc` and no memory widening); 83 of 89,537 compare points rest on random runs. Before, Yosys had merged the four zone reset pipes into one flop, against the plan's one stage per zone, and other flops with equal inputs, which the check could not pair.
- The synthesized size is 124,985 cells, 113,540 without buffers and ties, more than twice the requirements' estimate of 50,000 cells at the smallest window count. Most of it is 28,158 flops: boundaries registered on both sides of each unit, 256-bit staging registers on the PCIe and MAC paths (pkt_data, rxf_data, pcie_tx_tdata and the completion builder's beat store), the replay free walker's shadow (1,664 flops), the per-QP read counts and the 1,024 start-of-packet bits. Recovering that area would take registering each boundary once, moving the start-of-packet bits and the free walker's shadow into a register file macro, and sharing one beat store between the completion builder and the RX path.
- The post-route ECO (`make eco`, `flow/eco.tcl`, one round for both modes) is not a flow stage. On a copy of r13 (variant v9) its repair took hold at FF from -2.2 to +10.0 ps with 535 buffers (the flow's extraction, which matched sign-off within 1 ps on r12), but its detailed route of the 1,067 changed nets reported 3.2 million violations at 60% of the first iteration and was killed out of memory at 37 GB (r12's round had shown none at 20%). The router had assigned tracks to every net, as in a full route, while the unchanged nets kept their wires; `flow/eco.tcl` now takes every signal net's wires off after the edits and routes the block in full, and that run had not finished when this was written. Until it works, the flow closes hold by its margin at global route, and the routed block of r13 still read up to 4.3 ps under zero at FF.
- Mutant 100 (a term of tx_merge redundant with replay_busy) survives; `make proof` proves with SymbiYosys that the term never decides the grant, while signoff's mutant analysis cuts the link between the two modules.
- The exact figures that the bench checks at the ports (TX intake under back-pressure, the RX FIFO capacity at mac_rx_tready, the edges after a TX FIFO clear, the window of the QP-error race) follow the present pipeline depths; a change of depth must update the interface note and the bench together.
- The LEF abstract obstructs the whole of M1 to M9 over the block, M9 included, so the adapter's grid must connect at the shapes of the VDD and VSS pins.
- r09's detailed route ran about twice as slowly as r06's and needed more than twice the memory. Probes in r10 put this on the clock tree's non-default rule of double width and spacing: defined in r06's block on no net it raised the router's memory at 20% of the first iteration from 14.4 to 27.5 GB, and r09 written without it routed at 18.6 GB. A rule of double width only costs nothing, but the kit's width tables forbid 0.048 um on M4 and M5. The tree is on default wires now, and the detailed route of a tree with wide wires stays out of reach on this machine's 47 GB.
- The core tree misses 350 ps of insertion delay (369.7 ps) and 80 ps of skew (88.1 ps) at SS in r13, on the same tree script and placement that gave 357.2 and 74.1 ps in r12: the latest branch runs through a second-level buffer that drives 16 first-level buffers over an unbounded span, and its routed wires came later this time. The tree has default wires (the wide rule doubled the router's memory) and seven buffer stages from the mux to the flops. The trunk's spine under the replay columns and the barriers at macros took the spread at global route from 172 to 77 ps (r12). Since r14 the core tree's second level spans at most 100 um, which took the latest core sink at global route from 412.1 to 395.0 ps on r13's placement; not yet routed.
- The signal pins are frozen at the places that the io placement of r13 gave them (`flow/pins.tsv`, generated by `scripts/freeze_pins.py`; `BAGO_PIN_REGIONS=1` draws a new table within the edge ranges after a port change). The M9 supply straps are groups of three 2 um straps (r13), and the feed points follow the nearest strap of each bump.
- Setup is set by counters built as ripple carries (u_window_table byte_count at +5.0 ps after repair in r09), since synthesis maps adders without a lookahead structure; r12 meets setup by 3.2 ps at SS.
- The integration notes give r12's figures, except the grid. `make views` ran on r13's database (every view read back) but the views are not released.
- CI takes about 20 minutes: a clean clone of commit 232c338 ran `make ci` in 22.2 minutes with four threads for the flow and four signoff jobs, while the placement of r13 ran beside it on eight threads (20.2 minutes for commit 5c68466 beside a detailed route).

## Build and test

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog and OpenROAD. `make model` also needs rumur (Debian package).

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bago_rte.toml --only lock,design,bench,coverage,mutants` beside a short flow of its own. Synthesis is the full flow's. The floorplan is built again in the variant folder base-ci without the metric reports, which gives the same database, and the placement there is one global placement without the timing-driven and routability passes, legalized without repair. No target of the full flow reads base-ci. The floorplan and scan check, the supply check and `signoff run --early` then run side by side on the legalized database. On a clean clone of commit 232c338, with four threads for the flow and four signoff jobs on a machine shared with a placement run, `make ci` took 22.2 minutes and passed; its longest signoff check, mutants, took 544 s of it.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the flow to GDS from a clean checkout, then `signoff run` with `--record`, then `make own-scripts`; fails where any of them fails. With `FLOW_VARIANT=NAME` it signs off that variant's results with a copy of the configuration in build/signoff/NAME |
| `make own-scripts` | scan flush, four-state reset check, and the clock tree and cell checks on the final database |
| `make views` | hand-off views in build/views: GDS, netlist, SPEF, SDC, LEF abstract and a timing model for each corner |
| `make bench` | every bench run, logs in build/bench/ |
| `make synth` ... `make finish` | ORFS stages into build/flow/ (synth, floorplan, place, cts, grt, route, finish); a stage is rebuilt when its inputs' content changes |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `make early` | `signoff run --early` on the placed database |
| `make scan-flush`, `make reset-check` | the scan shift simulation and the four-state reset check alone |
| `make own-checks` | insertion and skew per domain, mode and corner, SLVT share, hold-buffer area, utilization |
| `make checks-selftest`, `make sim-selftest` | each own check run on a bad input, where it must fail |
| `make model` | the Murphi models of the replay and ordering rules |
| `make proof` | the SymbiYosys proof that tx_merge's replay term never decides the grant, with a run on free inputs that must fail |
| `make skew-schedule` | the skew schedule table and its check on the final database |
| `make lint` | Verilator lint of the RTL |
| `make picture` | a small PNG of the routed block's signal wires (`scripts/layout_picture.py`) |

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
