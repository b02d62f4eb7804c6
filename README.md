# Bago-RTE

Bago-RTE is the PCIe-to-RDMA tunnel engine of a composable storage-fabric adapter, one instance per 200G fabric port. Host writes that hit a BAR window leave the block as RDMA WRITEs, host reads leave as RDMA READs, and READ responses return to the host as completions. The block is one flat level, `bago_rte`, in ASAP7 at 900 MHz, with 22 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

![placed layout](runs/place_base.png)

The picture is the detailed placement of run r04: replay columns at the west end, the send context macros at the south middle, ORT and ctx1 in the shared zone, the fabric FIFOs under the north edge.

The specification is `doc/plan.rst` (structure, clocks, resets, floorplan, budgets) and `doc/interface.rst` (ports, formats, registers, and the outcome wherever requests meet). `doc/integration.rst` is for the adapter's top-level owner, and `doc/design_review.rst` keeps the review table.

## Status

Not signed off. The RTL, testbench, protocol models, constraints and flow through placement are in; clock tree, routing and sign-off are not yet run. The figures below come from commit 7c84981 (bench) and the runs named in each row.

| target | limit | measured | run |
|---|---|---|---|
| TX beats per 1000 core cycles (workload run) | 1000 | 1000 | bench `test=workload` |
| RX beats per 1000 core cycles (workload run) | 1000 | 992 (open, see below) | bench `test=workload` |
| bench runs passing | 12 of 12 | 12 of 12 | `signoff run --only bench`, commit 1780756 |
| line and branch coverage | 90% each | 98.7% lines, 98.4% branches | `signoff run --only coverage`, commit 1780756 |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | `signoff run --only mutants`, commit 1780756 |
| cells after synthesis, buffers and ties aside | 150,000 (1.5 x the planned 100,000) | 107,470 | runs/r02_synth_windows4.rst, commit e9a4e4b |
| setup at SS with OCV, func, after placement | WNS >= 0 | +59.7 ps (ideal clocks) | runs/r04_place_committed.rst, commit 7c84981 |
| setup at SS, shift, after placement | WNS >= 0 | +180.3 ps (ideal clocks) | runs/r04_place_committed.rst, commit 7c84981 |
| hold at SS and FF | >= 0 | not measured (no clock tree yet) | |
| SLVT share of cells | <= 32% | 1 cell after placement | runs/r04_place_committed.rst |
| insertion delay / skew per domain | <= 350 ps / <= 80 ps | not measured | |
| skew schedule offsets | within 120 ps, routed within 15 ps | none scheduled yet | |
| hold buffers | < 10% of standard-cell area | not measured | |
| static IR drop per rail | <= 3% | not measured | |

Open items are listed with their figures in `signoff/pending`. The RX figure of 992 is measured over 270 beats of READ responses, but the RX FIFO holds 64 beats, so most of the window is paced by the 850 MHz MAC side; the limit as written cannot be measured over a window of 256 beats held in the FIFO.

## Known weaknesses

These were found by unit benches, mutation runs or reading, and are not yet fixed or tested:

- The RX FIFO pulses `rxf_abort` when a mac-side clear cuts a packet that the core side had started to read, but the response parser does not take it yet, so the rest of such a packet can run into the next one (it is then dropped as unexpected, or worse). No bench case cuts a packet at that point.
- Reading tx_merge for mutant 99 suggests that a new packet already waiting can leave between the last two one-beat packets of a resend when the resend's busy flag drops early. This was not confirmed by simulation.
- The TX FIFO keeps 16 CRC entries, so a burst of one-beat packets fills it after about 200 beats, well before the 64 data words.
- A send-side register access waits behind a READ held at its read limit; past 256 core cycles the ring gets ERROR, but the access is still executed later.
- Mutants 21, 27 and 109 change only buffer depth or release timing, which the specification does not fix, and survive; mutant 99 is the case above. Mutant 9 (bit 2 of window 1's log2 size stuck at 0) survives in signoff's run although the workload run's 1 MB window failed with it in a hand-made copy; the difference is not understood yet.
- The 13-bit ack compare (review case DR18) has no directed case yet, and the sixteen directed cases drawn from the Murphi traces are not yet in the bench.
- The cycle model showed that a READ's last response accepted in the cycle its QP enters the error state must not also get a CA completion; the read tracker has not been checked for that race.

## Build and test

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang, Verilator 5 and OpenROAD. `make model` also needs rumur (Debian package).

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/bago_rte.toml --only lock,design,bench`, the flow through global and detailed placement, the floorplan and scan check on the placed database, and `signoff run --early` on it.

Other targets:

| target | what it does |
|---|---|
| `make bench` | every bench run, logs in build/bench/ |
| `make bench-NAME` | one run, for example `make bench-workload` |
| `make synth`, `make floorplan`, `make place` | ORFS stages into build/flow/ |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models of the replay and ordering rules |
| `make lint` | Verilator lint of the RTL |

The design has one flat level, so flat timing across a hierarchy does not apply.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; macros, clock gates and synchronizers sit behind wrappers |
| macros/ | simulation models of the kit's SRAM macros, with the pins of their LEF views |
| tb/, model/ | the top-level testbench and its reference model; model/murphi holds the protocol models |
| tests/unit/ | unit benches of each group of units |
| constraints/ | func.sdc and shift.sdc |
| flow/ | ORFS configuration and our hooks: synthesis, outline, macros, pins, power grid, taps, scan |
| scripts/ | project checks that signoff does not make |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |
