# Bago-RTE

Bago-RTE is the PCIe-to-RDMA tunnel engine of a composable storage-fabric adapter, one instance per 200G fabric port. Host writes that hit a BAR window leave the block as RDMA WRITEs, host reads leave as RDMA READs, and READ responses return to the host as completions. The block is one flat level, `bago_rte`, in ASAP7 at 900 MHz, with 22 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![routed layout](runs/route_base.png)

The picture is the routed block of run r06 (signal wires on M3 to M7): replay columns at the west end, the send context macros at the south middle, ORT and ctx1 in the shared zone, the fabric FIFOs under the north edge.

The specification is `doc/plan.rst` (structure, clocks, resets, floorplan, budgets) and `doc/interface.rst` (ports, formats, registers, and the outcome wherever requests meet). `doc/integration.rst` is for the adapter's top-level owner, `doc/design_review.rst` keeps the review table and `doc/checks.rst` describes the project's own checks.

## Status

Not signed off. RTL freeze is declared at commit cefbba6 (see below). The first full pass (r06) reached a routed database and GDS and has been judged by a whole `signoff run` (SIGNOFF FAIL, since the pending list still named checks that now pass; the list has been rewritten to the misses of that run). Every miss stands in `signoff/pending` with its figure. Bench figures come from commit cefbba6, layout figures from the runs named in each row.

| target | limit | measured | run |
|---|---|---|---|
| TX beats per 1000 core cycles (workload run) | 1000 | 1000 | bench `test=workload`, commit cefbba6 |
| RX beats per 1000 core cycles (workload run) | 1000 | 992 (open, see below) | bench `test=workload`, commit cefbba6 |
| bench runs passing | 12 of 12 | 12 of 12 (22.6 s together), and on both netlists | signoff run on r06 |
| scan flush, 16 chains | every chain | 16 of 16, 28,193 flops | `make scan-flush` on r06 |
| four-state reset check | no control output unknown | 10 of 10 outputs in 4 runs | `make reset-check` |
| final netlist against the RTL (rtl check) | proved equal | 11,760 of 25,395 registers differ or are unmatched (open, see below) | signoff run on r06 |
| power at the workload | (figure) | 194 mW, estimate (typical-only macro views) | signoff run on r06 |
| routing and layout | clean | detailed route 0 violations; equiv, structure, crossings, placement, grid, macros, lvs pass | signoff run on r06 |
| line and branch coverage | 90% each | 98.42% lines, 98.30% branches | `signoff run --only coverage`, commit 45e5c47 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run --only mutants`, tb of the commit after 45e5c47 |
| cells after synthesis, buffers and ties aside | 150,000 (1.5 x the planned 100,000) | 123,500 in all | `signoff run --only size`, RTL of cefbba6 |
| setup at SS with OCV, func and shift | WNS >= 0 | func -16.4 ps (19 endpoints), shift met | signoff run on r06 |
| hold at SS and FF | >= 0 | func -42.2 ps at FF (133 endpoints), shift -286 ps at SS (88 endpoints, DR20) | signoff run on r06 |
| SLVT share of cells | <= 32% | 1.18% | own cell check on r06 |
| insertion delay per domain | <= 350 ps | routed: core_clk 410 ps func, 448 ps shift, ring_clk 646 ps shift at SS (r06); tree stage of r07: 347 and 365 ps | own clock tree check, r06 and r07 |
| skew per domain | <= 80 ps | routed: 139 ps core_clk, 33 ps mac_clk, 82 ps ring_clk (r06); tree stage of r07: 58, 24, 42 ps | own clock tree check, r06 and r07 |
| clock-pin slew at TT (kit limit) | <= 60 ps | 161 ps, 392 of 28,202 clock pins over | signoff run on r06 |
| skew schedule offsets | within 120 ps, routed within 15 ps | none scheduled | |
| hold buffers | < 10% of standard-cell area | 2.64% | own cell check on r06 |
| static IR drop per rail | <= 3% | 9.96% VDD, 10.19% VSS at the adapter's 40 feed points (estimate, typical-only macro views) | signoff run on r06 |

## RTL freeze

The RTL is frozen at commit cefbba6 for the first full pass, after the fixes that the earlier benches and this pass called for (cut RX packets, timed-out ring accesses, CRC entries of the TX FIFO, and last and keep cleared while not valid). Synthesis of that RTL gives 123,500 cells and a floorplan at 52% utilization of 510.19 x 127.71 um core, 514.56 x 132.03 um die (2.16 um core margin). `flow/config.mk` still sizes the core from CORE_UTILIZATION, which gives this outline for the frozen RTL; the outline is to be written into the limits as the die area above.

## Known weaknesses

- signoff's rtl check finds 11,760 of 25,395 registers of the final netlist different from the RTL or not matched to it (220 found different), while equiv of the final netlist against the synthesized one passes and the bench passes on both netlists. All but one of the 220 sit in read_tracker and send_context, whose whole unpacked-array copies and struct-member part-selects Icarus cannot read either, so the RTL is probably read differently there; rewriting those statements in plain form is the next RTL change.
- Static IR drop reads about 10% on both rails when the grid is fed only at the adapter's 40 feed points; the M8 and M9 mesh and the M5 and M6 straps over the macros must be sized for it (DR13).
- Hold after routing misses on scan shift paths at FF and, in shift mode, into the ring node, where scan_clk arrived through repair buffers; 120 pins on those nets also break the slew limit.
- scan_in[15] and scan_out[13] meet logic without a port buffer, since the chains are stitched after port buffering.
- The first full pass (r06) was built with the clock tree script of commit c5cc0e1, whose core tree is 374 ps deep at SS in func and 420 ps in shift, and whose mac and ring trees reach 400 and 510 ps in shift (DR20). The tree of commit 45e5c47 (r07) removes most of that, but it has not been routed yet, and core_clk in shift mode is still 15 ps over 350 ps at SS.
- The RX figure of 992 is measured over 270 beats of READ responses, but the RX FIFO holds 64 beats, so most of the window is paced by the 850 MHz MAC side; the limit as written cannot be measured over a window of 256 beats held in the FIFO.
- Mutants 21, 27, 98 and 108 survive. 21 lets the TX FIFO's mac side run one mac cycle earlier after a clear, 27 drops mac_rx_tready one word earlier, 98 changes a term that is redundant with replay_busy, and 108 holds a beat one cycle in the spare register while the CRC stage is full. None of these is fixed by the specification at the ports, so no test checks them.
- A QP-error case (P4 in the bench) accepts any run of CplDs followed by one CA. When the NAK arrives between the First and the Last response with a gap of 0 to 3 cycles, the block sends both CplDs while the last acked PSN stays at P; whether that order is allowed is not settled in the interface note.
- The QP-error and cut-packet cases sweep a transition over 15 or 16 points and pass only if the sweep hits it; a large latency change in the RTL could move it outside.
- The four-state reset check elaborates request_builder_output, send_context and read_tracker with yosys-slang, since Icarus 13 cannot read three of their constructs, so those three are checked more pessimistically than the rest.
- No skew schedule is used yet, so the deliverable table of offsets is empty.
- CI takes about 45 minutes, over its 20-minute aim, because synthesis and placement of the flat block take most of it.

## Build and test

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog and OpenROAD. `make model` also needs rumur (Debian package).

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bago_rte.toml --only lock,design,bench,coverage,mutants` beside a short flow of its own. Synthesis is the full flow's. The floorplan is built again in the variant folder base-ci without the metric reports, which gives the same database, and the placement there is one global placement without the timing-driven and routability passes, legalized without repair. No target of the full flow reads base-ci. The floorplan and scan check, the supply check and `signoff run --early` then run side by side on the legalized database. With three threads for the flow and three for signoff, on a machine loaded by other jobs, `make ci` took 27 minutes: 18 to the legalized database, 10 for the early run, and 22 for the signoff checks beside them. From the stage times at eight threads we expect about 19 minutes on an idle 15-core machine, where the signoff checks take about 14.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the flow to GDS from a clean checkout, then `signoff run` with `--record`, then `make own-scripts`; fails where any of them fails |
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
| `make lint` | Verilator lint of the RTL |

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
| scripts/ | project checks that signoff does not make, stage stamps, feed points |
| signoff/ | the sign-off configuration, the locked limits, the feed points and the pending list |
| doc/ | the specification and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |
