# Bago-RTE

Bago-RTE is the PCIe-to-RDMA tunnel engine of a composable storage-fabric adapter, one instance per 200G fabric port. Host writes that hit a BAR window leave the block as RDMA WRITEs, host reads leave as RDMA READs, and READ responses return to the host as completions. The block is one flat level, `bago_rte`, in ASAP7 at 900 MHz, with 22 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![routed layout](runs/route_base.png)

The picture is the routed block of run r06: replay columns at the west end, the send context macros at the south middle, ORT and ctx1 in the shared zone, the fabric FIFOs under the north edge.

The specification is `doc/plan.rst` (structure, clocks, resets, floorplan, budgets) and `doc/interface.rst` (ports, formats, registers, and the outcome wherever requests meet). `doc/integration.rst` is for the adapter's top-level owner, `doc/design_review.rst` keeps the review table and `doc/checks.rst` describes the project's own checks.

## Status

Not signed off. RTL freeze is declared at commit cefbba6 (see below). The first full pass reached a routed database and GDS and has been judged by a whole `signoff run`; every miss stands in `signoff/pending` with its figure. Bench figures come from commit cefbba6, layout figures from the runs named in each row.

STATUS_TABLE

## RTL freeze

The RTL is frozen at commit cefbba6 for the first full pass, after the fixes that the earlier benches and this pass called for (cut RX packets, timed-out ring accesses, CRC entries of the TX FIFO, and last and keep cleared while not valid). Synthesis of that RTL gives 123,500 cells and a floorplan at 52% utilization of 510.19 x 127.71 um core, 514.51 x 132.03 um die (2.16 um core margin). `flow/config.mk` still sizes the core from CORE_UTILIZATION, which gives this outline for the frozen RTL; the outline is to be written into the limits as the die area above.

## Known weaknesses

OPEN_LIST

## Build and test

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog and OpenROAD. `make model` also needs rumur (Debian package).

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bago_rte.toml --only lock,design,bench,coverage,mutants` beside the flow through detailed placement, then the floorplan and scan check on the placed database and `signoff run --early` on it. It takes about 45 minutes on 15 cores, most of it synthesis and placement of the flat block.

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
