=================
Integration notes
=================

Bago-RTE is one flat hard block, ``bago_rte``, placed twice in the adapter,
once per 200G fabric port. Each instance is a 4:1 strip of 514.56 x
132.03 um between the PCIe controller on its south long edge and the MAC on
its north long edge. These notes give what the adapter must provide and
what it gets back. The port formats and registers are in the interface
note, and the derivation of the clocks, resets and floorplan in the plan.

Layout figures come from run r15, the release run, unless a figure names
another run. r15 ran ``make signoff`` from a clean checkout with an empty
build folder. It was started at commit 2654579, stopped in global route and
started again at commit 7a60881 in the same checkout, where the content
stamps kept synthesis, floorplan, placement and the clock tree (the run
record "r15 Release run: make signoff from a clean checkout"). It routed
with no violations, 25 signoff checks pass, and setup is met at every
corner in both modes, by 0.04 ps at the least (func at SS). Signoff fails
on three hold misses at FF and on six pending slew rows that have nothing
left under them, so the block is not signed off. The misses of r15 are
listed under Open items. r15 is built on the grid of M9 strap groups given
under Power. Figures that rest on the typical-only SRAM views are marked
as estimates.

Run r18 (run record "r18 Third release run: ring tree, scan driver and
ECO") is release 1.1, and signoff passes on it. Its flow splits the ring
tree's top net, drives the mac and ring muxes' scan_clk from a BUFx12 and
repairs hold after routing with a new route of the whole block. It meets
setup at SS by 12.3 ps and hold at FF by 8.1 ps in func and 5.9 ps in
shift, with slew met everywhere. The core tree reaches 352.8 ps at SS in
func and 356.2 ps in shift, and the ring tree 311.2 and 334.4 ps. Pins,
outline, grid and feed points are the same as in r15. The tables below
give r15's figures unless they name r18.

Pins
====

Signal pins on the long edges are 0.024 x 0.084 um on M5, except the clock
and reset pins there, which are 0.024 x 0.24 um. Those on the west edge are
0.084 x 0.024 um on M4. Positions are the pin centres in um in the routed
database of r15, from the west edge along the long edges and from the south
edge along the west edge, and are the same as in r13 and r12. The clock and
reset pins are fixed by the floorplan. Every other pin is frozen at the
place that the flow's io placement gave it in r13 (flow/pins.tsv, generated
by scripts/freeze_pins.py), and every later run places it there.

.. list-table::
   :header-rows: 1
   :widths: 38 7 8 7 20 20

   * - ports
     - dir
     - edge
     - layer
     - position (um)
     - clock
   * - pcie_rx_tdata[255:0], pcie_rx_tkeep[31:0], pcie_rx_tlast,
       pcie_rx_tvalid
     - in
     - south
     - M5
     - 197.0 to 306.7
     - core_clk
   * - pcie_rx_tready
     - out
     - south
     - M5
     - 406.2
     - core_clk
   * - pcie_tx_tdata[255:0], pcie_tx_tkeep[31:0], pcie_tx_tlast,
       pcie_tx_tvalid
     - out
     - south
     - M5
     - 415.7 to 512.3
     - core_clk
   * - pcie_tx_tready
     - in
     - south
     - M5
     - 371.0
     - core_clk
   * - core_clk, scan_clk, core_rst_n
     - in
     - south
     - M5
     - 256.8, 257.7, 259.2
     -
   * - mac_tx_tdata[255:0], mac_tx_tkeep[31:0], mac_tx_tlast,
       mac_tx_tvalid, mac_tx_crc[31:0], mac_tx_error
     - out
     - north
     - M5
     - 239.7 to 331.6
     - mac_clk
   * - mac_tx_tready
     - in
     - north
     - M5
     - 406.2
     - mac_clk
   * - mac_rx_tdata[255:0], mac_rx_tkeep[31:0], mac_rx_tlast,
       mac_rx_tvalid, mac_rx_error
     - in
     - north
     - M5
     - 430.4 to 504.7
     - mac_clk
   * - mac_rx_tready
     - out
     - north
     - M5
     - 371.0
     - mac_clk
   * - mac_clk, mac_rst_n
     - in
     - north
     - M5
     - 373.4, 375.3
     -
   * - ring_in_valid, ring_in_data[31:0], ring_node_id[7:0]
     - in
     - west
     - M4
     - 49.4 to 56.2
     - ring_clk
   * - ring_out_valid, ring_out_data[31:0]
     - out
     - west
     - M4
     - 49.5 to 56.5
     - ring_clk
   * - ring_rst_n, ring_clk, test_mode, scan_en
     - in
     - west
     - M4
     - 56.3, 86.1, 86.3, 74.8
     -
   * - scan_in[15:0]
     - in
     - west
     - M4
     - 129.8 to 131.2
     - scan_clk
   * - scan_out[15:0]
     - out
     - west
     - M4
     - 4.2 to 14.9
     - scan_clk
   * - VDD, VSS
     - supply
     - top
     - M9
     - see Power
     -

pcie_rx_tkeep is not read inside the block, because the Length field of
each TLP gives its bytes. Its pins have no load.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - frequency
     - what the adapter provides
   * - core_clk
     - 900 MHz
     - From the chip clock generator, the same clock as the application
       interface of the PCIe controller.
   * - mac_clk
     - 850 MHz
     - The MAC's own clock, with no phase relation to core_clk.
   * - ring_clk
     - 200 MHz
     - The management clock, with no phase relation to the others.
   * - scan_clk
     - 100 MHz
     - Tester clock, toggled only in shift mode.

The block contains its own clock muxes, so each functional clock pin feeds
its tree straight. In shift mode (test_mode high) every mux passes
scan_clk. The requirements hold the insertion delay of each domain to
350 ps and the skew within it to 80 ps.

The routed trees of r15, measured by the own clock tree check on the final
database with its extracted parasitics and the signed-off SDC (so with a
BUFx2 driving each clock pin), give the earliest and latest sink in ps and
the skew between them. A domain in shift is one tree of scan_clk.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - domain
     - mode
     - SS
     - FF
   * - core_clk
     - func
     - 284.2 to 349.1, skew 64.9
     - 199.6 to 254.4, skew 54.8
   * - mac_clk
     - func
     - 149.6 to 187.8, skew 38.2
     - 98.4 to 127.9, skew 29.6
   * - ring_clk
     - func
     - 268.7 to 295.2, skew 26.5
     - 215.6 to 236.5, skew 20.9
   * - core tree
     - shift
     - 291.7 to 356.6, skew 64.9
     - 204.9 to 259.7, skew 54.8
   * - mac tree
     - shift
     - 235.3 to 273.5, skew 38.2
     - 159.8 to 189.3, skew 29.6
   * - ring tree
     - shift
     - 267.1 to 293.5, skew 26.5
     - 202.9 to 223.8, skew 20.9
   * - all three trees
     - shift
     - 235.3 to 356.6, spread 121.3
     - 159.8 to 259.7, spread 99.9

Every domain meets both limits in func at both corners in r15, the core
tree with 0.9 ps to spare on insertion at SS. In shift at SS the core tree
misses the insertion limit by 6.6 ps (356.6 ps), because scan_clk reaches
the core clock mux 7.5 ps later than core_clk does. Its skew is 64.9 ps in
both modes, and the mac and ring trees meet both limits in shift. The mac
and ring trees arrive earlier than the core tree in shift (the three spread
121.3 ps at SS). The flow's hold repair times scan_clk beside the
functional clocks, so it sees these crossings between registers, and none
of them misses hold. It does not time the ports in shift (see Port
timing).

The mean arrival over all registers of a clock, as signoff measures it in
r15, is the reference of the port budgets below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock (mode)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk (func)
     - 316.1
     - 255.6
     - 224.1
   * - mac_clk (func)
     - 175.6
     - 138.2
     - 118.7
   * - ring_clk (func)
     - 286.3
     - 248.4
     - 228.8
   * - scan_clk (shift)
     - 320.0
     - 258.6
     - 226.7

The timing models carry the insertion of each clock pin as its
min_clock_tree_path and max_clock_tree_path, without the BUFx2 at the pin,
since the adapter's own tree drives it. In the models built from r15's
database the latest insertion, with the late derate, is 346, 285 and 254 ps
on core_clk at SS, TT and FF, 182, 145 and 126 ps on mac_clk, 290, 254 and
236 ps on ring_clk, and 353, 291 and 259 ps on scan_clk in shift.

Port timing
===========

Every data port is registered at the boundary, with no logic before an
input register or after an output register. A budget is the external delay
that the block allows at the pin, counted from the clock edge as it arrives
at the block's registers. The SDC takes that edge at the register nearest
the mean arrival of the clock, which at_mean_arrival gives as the reference
pin of each input and output delay, so the budgets hold whatever the depth
of the tree.

- An input may arrive as late as its budget after the edge at the reference
  register, and may change from that edge on (minimum delay 0).
- An output leaves the adapter its budget from the pin to its capturing
  register, ahead of the next edge at the reference register, and holds
  until that edge (minimum delay 0).

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - drive and load in the SDC
   * - pcie_rx_*, pcie_tx_*
     - core_clk
     - 450
     - 450
     - BUFx2_ASAP7_75t_L, 5 fF
   * - mac_rx_*, mac_tx_*
     - mac_clk
     - 530
     - 530
     - BUFx2_ASAP7_75t_L, 5 fF
   * - ring_in_*, ring_out_*, ring_node_id
     - ring_clk
     - 2500
     - 2500
     - BUFx2_ASAP7_75t_L, 10 fF
   * - all data ports in shift mode
     - scan_clk
     - 4000
     - 4000
     - BUFx2_ASAP7_75t_L, 5 fF

The port registers of each stream hang on one balanced branch of the tree.
In r15 at SS the one farthest from the mean lies 32.0 ps before it on
core_clk (551 registers), 25.8 ps before it on mac_clk (618), 17.6 ps
before it on ring_clk (74) and 84.5 ps before it on scan_clk in shift
(1,266).

Every input meets setup and hold in r15, in both modes at every corner,
with 7.2 ps of hold margin at the least (pcie_rx_tdata[86], shift, FF).
Every output meets setup, and meets hold in func at every corner and in
shift at SS and TT. In shift at FF mac_rx_tready misses hold by 4.1 ps.
The shift budgets count from the mean arrival of scan_clk, which the core
tree sets, and the mac tree delivers scan_clk about 60 ps earlier (its
mean is 261.3 ps at SS against 320.0 ps). The mac outputs therefore leave
their registers early against the reference edge. The flow times the
ports against the functional clocks only, so its hold repair does not see
them. The hold slack of the two closest outputs in shift is:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - output
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - mac_rx_tready
     - 41.4
     - 13.1
     - -4.1
   * - mac_tx_tdata[174]
     - 42.1
     - 18.5
     - 3.6

Resets and static inputs
========================

core_rst_n, mac_rst_n and ring_rst_n are active low and may be asserted at
any time without regard to any clock. Each is synchronized inside its own
domain by three flops, so the domain leaves reset on the third rising edge
after the pin rises. The SDC bounds the wire from each pin to its
synchronizer at 1000 ps instead of a budget. test_mode bypasses the
synchronizers. The resets may be asserted and released in any order, alone
or together, and the clock of a domain must run while its reset is
asserted. A reset is counted in rising edges of its own clock that see it
asserted, and must last at least:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - reset
     - edges of its own clock
     - at 900 and 850 MHz
   * - core_rst_n alone
     - 5 + 4 T\ :sub:`mac` / T\ :sub:`core`, rounded up
     - 10 core cycles
   * - mac_rst_n alone
     - 5 + 8 T\ :sub:`core` / T\ :sub:`mac`, rounded up
     - 13 mac cycles
   * - core_rst_n and mac_rst_n together
     - core as above, mac 5 + 4 T\ :sub:`core` / T\ :sub:`mac`, rounded up
     - 10 core and 9 mac cycles
   * - ring_rst_n
     - 1
     - 1 ring cycle

- core_rst_n must also reset the application interface of the PCIe
  controller, and mac_rst_n the MAC, so that no stream is cut on one side
  only.
- ring_node_id is a strap that gives the node number of the instance on the
  ring. The two instances need different numbers.

Test
====

test_mode and scan_en are static and low in functional operation. scan_in
is tied low then, and scan_out is left open. In shift mode both are high,
every register runs on scan_clk and every scan flop takes its scan input.
Only these two modes are timed. Capture with scan_en low in test mode is
not a signed-off mode.

Scan is full scan with muxed-D flops in 16 chains of 28,574 flops in all
(r15). Each chain lies inside one clock domain, so no chain needs a lockup
latch. ASAP7 scan flops have only a QN output, and each flop inverts, so
scan_out shows scan_in inverted on a chain of odd length. The scan flush
simulation shifts every chain of the r15 netlist through end to end, and
all 16 chains pass.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - chains
     - domain
     - flops each
     - scan_out against scan_in
   * - 0, 3, 6, 9
     - core_clk
     - 2,062
     - true
   * - 1, 2, 4, 5, 7, 8, 10 to 12
     - core_clk
     - 2,061
     - inverted
   * - 13, 14
     - mac_clk
     - 755
     - inverted
   * - 15
     - ring_clk
     - 267
     - inverted

Ring
====

Each instance is one node on the daisy chain. Every word that arrives on
ring_in leaves on ring_out after two ring_clk edges, so each node adds two
cycles to the ring. A ring master reaches the registers as follows:

- A write is posted. The answer OK means that the write was started. The
  master may read the register back to confirm it.
- A read is answered PENDING with data 0 and started. The master repeats the
  same read frame until the answer is OK with the data, or ERROR. A frame to
  another core address in between discards the result.
- BUSY means that a core access is still in flight and the request was not
  executed. The master sends it again.
- ERROR means an address with no register, or a core that is in reset.
  Status bit [0] of ring register 0x0002 tells a core reset apart.

The handshake between the ring and core clocks is made consistent by a core
reset, so the adapter applies core_rst_n once before the first core access
from the ring. A QP is configured while it is disabled. The master writes
its send-side and ack-side fields, with the last acked PSN one below the
next PSN, and then enables it through its qp_state register.

Power
=====

The block routes signals on M2 to M7 and uses M8 and M9 for its own mesh,
so no adapter wiring crosses it. The supply pins are the M9 straps of the
mesh, 2.0 um wide (the layer's maximum) and 127.7 um long (y from 2.15 to
129.88 um). They come in groups of three, 1.333 um apart, one group every
20 um for each rail, VSS and VDD in turn. At the west core edge the first
VSS group has only its middle and east straps, and at the east edge a
single VDD strap stands alone.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - pin
     - straps
     - strap centres, x in um
   * - VDD
     - 76
     - 13.687 + 20k + {-3.333, 0, +3.333}, k = 0 to 24, and 510.354
   * - VSS
     - 77
     - 23.688 + 20k + {-3.333, 0, +3.333}, k = 0 to 24, and 3.688, 7.021

The static IR analysis sources current only at the feed points of the
adapter's grid. We take the adapter's bumps on a 50 um grid for each rail,
with VSS offset by 25 um along the strip, which gives two rows of points per
rail at y = 41.015 and 91.015 um. Each point is moved along x to the centre
of the nearest M9 strap of its rail, so each rail has 20 points
(signoff/feed_points.toml, written by scripts/feed_points.tcl from the
floorplan).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - rail
     - feed points, x in um, in both rows
   * - VDD
     - 30.354, 73.687, 130.354, 173.687, 230.354, 273.687, 330.354,
       373.687, 430.354, 473.687
   * - VSS
     - 47.021, 100.353, 147.021, 200.353, 247.021, 300.353, 347.021,
       400.353, 447.021, 500.353

The bump pitch and offsets must be confirmed by the adapter, and the
analysis is repeated if they change.

The requirements allow 3% of static drop per rail, and in a hierarchy that
budget is shared, since the drop in the adapter's grid up to the feed
points adds to the drop inside the block. The block's signoff limit is set
at the whole 3%, measured from the feed points, so the adapter's share is
zero until the split is agreed. In r15, on the grid and feed points above,
the block alone reads:

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - rail
     - static drop
     - worst at
     - location (um)
   * - VDD
     - 1.85% (12.9 mV)
     - TX FIFO macro u_tx_fifo.g_ram[2]
     - (289.792, 105.792)
   * - VSS
     - 2.40% (16.8 mV)
     - TX FIFO macro u_tx_fifo.g_ram[1]
     - (278.432, 105.792)

These are estimates, with the macros' currents from their typical views.
They equal those of r13. The drop is higher than in r12 (1.32% on VDD and
1.40% on VSS), whose M9 straps were single 8 um straps. A group of three
2 um straps carries 6 um of M9, and the feed points moved by up to 3.3 um
to the nearest strap.

Power at the workload is 201.5 mW in r15 (signoff power check, func at TT,
with the activity of the bench run test=workload), 167.0 mW of it in the
SRAM and register file macros. It is an estimate, since those macros have
typical-only views. For the grid the requirements take 5 mW per 256x128,
3 mW per 128x64 and 2.5 mW per 64x64 macro at full activity, 78 mW in all,
densest in the replay group at the west end.

Skew schedule
=============

A clock pin may be given an offset from the mean arrival of its domain to
borrow time on a path at a macro. Each offset must stay within 120 ps of
nominal, and the routed arrival within 15 ps of its target. Offsets are
scheduled in ``flow/skew_schedule.offsets``, and ``make skew-table`` writes
the table below from the routed database. No offset is scheduled in r15.
Every path at a macro meets setup in r15, by 27.4 ps at the least (the send
context macro u_send_context.u_ctx0, func at SS). One misses hold at FF in
both modes, by 0.04 ps, into the write data of the replay macro
u_replay_buffer.u_bank3_lo (see Open items). The schedule check
(``make skew-schedule``) passes on r15 with every domain within 80 ps, and
the table below is written from r15.

.. include:: ../scripts/skew_schedule.rst

Hand-off views
==============

``make views`` builds every view from the routed database
(``VIEW_ODB``, by default ``6_final.odb`` of the base variant) into
build/views, in about 10 minutes with three sessions at a time. Each timing
model is written in an OpenROAD session of its own, because with several
corners loaded the fast model takes the slow corner's delays and hides hold
misses at the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - bago_rte.gds
     - the layout, with the kit's cells and macros referenced
   * - bago_rte.lef
     - abstract with the outline, the 1,313 signal pins, obstructions
       over M1 to M9 and the VDD and VSS pins on M9
   * - bago_rte_MODE_CORNER.lib
     - timing model for func and shift at SS, TT and FF, with the insertion
       of each clock pin, written from the SDC without the driving cell on
       the clock pins (the data inputs keep their BUFx2)
   * - bago_rte.v
     - final netlist with scan stitched, without fill and tap cells
   * - bago_rte_CORNER.spef
     - parasitics at SS, TT and FF as signoff extracted them (one set of
       RC rules serves every corner, so the three are equal), or the flow's
       SPEF at every corner where signoff has not run on the database
   * - bago_rte_MODE.sdc
     - the constraints of func and shift as signed off, which source the
       signoff helper for at_mean_arrival
   * - bago_rte_MODE_CORNER_top.sdc
     - the same constraints written out for a top level, with propagated
       clocks, no ideal latency, the reference registers resolved for that
       corner and no driving cell on the clock pins

Every view is read back once by the tool that uses it, and a failed read
fails ``make views``. The LEF is read by OpenROAD after the kit's
technology LEF, and its size, signal pin count and supply pins must match
the database. Each Liberty file is read by OpenSTA, must hold bago_rte with
every signal pin, and the latest insertion of each clock must fall from SS
to TT to FF. The netlist is linked in OpenSTA and each SPEF must annotate
every driver that has a load. Each SDC is read on the netlist and must
define the clocks of its mode, without a warning, and a top-level SDC must
leave no clock ideal. The GDS is read by KLayout and must have one top cell,
bago_rte.

Open items
==========

- r15 misses hold at FF by 0.04 ps in both modes on one endpoint, from
  u_replay_buffer.u_bank0_lo.wdata[83] to the write data wd_in[83] of the
  replay macro u_replay_buffer.u_bank3_lo. The path carries a hold buffer
  of the flow's repair, which leaves every endpoint at its 10 ps margin at
  global route, and the extracted wires and the macro's 50 ps hold time
  take the rest once routed.
- r15 misses output hold in shift at FF by 4.1 ps at mac_rx_tready (see
  Port timing). The shift budgets count from the mean arrival of scan_clk,
  which the core tree sets, and the mac tree delivers scan_clk about 60 ps
  earlier. The flow times the ports against the functional clocks only, so
  its repair does not see this path.
- The own clock tree check fails in r15 on the core tree in shift at SS,
  whose insertion is 356.6 ps against 350 ps (see Clocks). Every other
  insertion and every skew meets its limit.
- The electrical check of r15 fails only on its six pending rows for slew
  (func and shift at SS, TT and FF), which have nothing left under them
  because slew is met at every corner. They were removed after the run,
  and the slack and electrical checks run again on r15 with the new list
  leave no failure outside it.
- A post-route ECO repairs hold on the extracted wires of the routed
  block at a 10 ps margin and routes the block again from its guides. It
  is a stage of the flow since commit 34e7edb and was not part of the
  release run r15.
- Static drop in r15 is within 3%, as an estimate. The split of the 3%
  between the adapter and the block is not agreed.
- The feed point pitch and offsets are assumed and must be confirmed.
- The hand-off views have been built from the database of r15 by
  ``make views``, and every view read back, but they are not released.
  Their timing models carry r15's trees and misses.
- The LEF obstructs the whole of M1 to M9 over the block, M9 included, so
  the adapter's grid must connect at the shapes of the VDD and VSS pins.
- The SRAM and register file macros have typical-only views, derated by
  10% in every mode, so the macro paths of the timing models, the power
  and the IR figures are estimates.
