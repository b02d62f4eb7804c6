=================
Integration notes
=================

Bago-RTE is one flat hard block, ``bago_rte``, placed twice in the adapter,
once per 200G fabric port. Each instance is a 4:1 strip of 514.56 x
132.03 um between the PCIe controller on its south long edge and the MAC on
its north long edge. These notes give what the adapter must provide and
what it gets back. The port formats and registers are in the interface
note, and the derivation of the clocks, resets and floorplan in the plan.

Layout figures come from run r25 unless a figure names another run. r25
is the layout of the RTL with every repair after release 1.1, up to commit
db5bba5: ``make signoff`` from a clean checkout on twelve threads built it
to a routed block with no violations, and the post-route ECO repaired setup
and hold on the extracted wires and routed the whole block again (the run
record "r25 Release run of both QP repairs, the zone buffers and the V1
keep-outs"). Signoff passes on it, but its core tree misses the
requirements' 350 ps of insertion at SS (365.1 ps in func, 368.4 ps in
shift) and its ring tree their 80 ps of skew (84.6 ps), so it is not signed
off.

The clock, port and skew schedule figures come from run r28, the same RTL
with the clock trees of commit f39f7b5 and the ECO's SLVT swaps in a stage
of their own (the run record "r28 Release run of the ECO's swap stage and
the streamed DEF without stubs"). Its trees meet every insertion and skew
limit, and it meets setup at every corner in both modes, by 16.5 ps at the
least (func at SS), and hold by 6.0 ps (at FF), but signoff's drc fails on
it, since its swap stage dropped the detailed router's patches, so it is
not signed off either (see Open items). Figures that rest on the
typical-only SRAM views are marked as estimates.

Pins
====

Signal pins on the long edges are 0.024 x 0.084 um on M5, except the clock
and reset pins there, which are 0.024 x 0.24 um. Those on the west edge are
0.084 x 0.024 um on M4. Positions are the pin centres in um, from the west
edge along the long edges and from the south edge along the west edge;
they are the same in every run since r12. The clock and reset pins are
fixed by the floorplan. Every other pin is frozen at the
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

The figures below are those of r28. core_clk and scan_clk drive the core
clock mux's inputs themselves, 12 um away, with no buffer at the pin.

The routed trees of r28, measured by the own clock tree check on the final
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
     - 263.8 to 334.8, skew 71.0
     - 184.1 to 243.3, skew 59.3
   * - mac_clk
     - func
     - 160.0 to 193.0, skew 33.0
     - 106.3 to 130.9, skew 24.6
   * - ring_clk
     - func
     - 193.3 to 259.7, skew 66.4
     - 135.6 to 189.8, skew 54.2
   * - core tree
     - shift
     - 267.8 to 338.8, skew 71.0
     - 185.7 to 245.0, skew 59.3
   * - mac tree
     - shift
     - 278.2 to 311.2, skew 33.0
     - 186.5 to 211.1, skew 24.6
   * - ring tree
     - shift
     - 233.7 to 300.1, skew 66.4
     - 153.7 to 207.9, skew 54.2
   * - all three trees
     - shift
     - 233.7 to 338.8, spread 105.1
     - 153.7 to 245.0, spread 91.3

Every insertion and skew meets its limit at both corners in both modes. The
latest core sink is ring_result_error (334.8 ps in func at SS, 338.8 ps in
shift, where scan_clk reaches the core clock mux 4.0 ps later than core_clk
does). The mac and ring trees arrive earlier than the core tree in shift
(the three spread 105.1 ps at SS). The flow's hold repair times scan_clk
beside the functional clocks, so it sees these crossings between
registers, and the post-route ECO repairs them on the extracted wires; none
misses hold.

The mean arrival over all registers of a clock, as signoff measures it in
r28 (``make port-report``), is the reference of the port budgets below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock (mode)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk (func)
     - 297.8
     - 240.6
     - 210.7
   * - mac_clk (func)
     - 180.0
     - 141.7
     - 121.6
   * - ring_clk (func)
     - 241.0
     - 198.7
     - 176.4
   * - scan_clk (shift)
     - 301.4
     - 242.6
     - 211.7

The timing models carry the insertion of each clock pin as its
min_clock_tree_path and max_clock_tree_path, without the BUFx2 at the pin,
since the adapter's own tree drives it. In the models built from r25's
database (the models of r28 have not been built) the latest insertion of a rising edge, with the late derate, is
363.0, 298.1 and 264.7 ps on core_clk at SS, TT and FF, 206.4, 164.1 and
142.3 ps on mac_clk, 309.7, 264.5 and 241.3 ps on ring_clk, and 361.3,
296.6 and 263.2 ps on scan_clk in shift.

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
In r28 at SS the one farthest from the mean lies 29.0 ps before it on
core_clk (549 registers), 14.1 ps before it on mac_clk (615), 47.7 ps
before it on ring_clk (74) and 67.7 ps before it on scan_clk in shift
(1,238), from ``make port-report`` on r28's database with signoff's
parasitics.

Every input and every output meets setup and hold in r28, in both modes at
every corner. The least margins in ps from ``make port-report`` are:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports (mode)
     - setup, SS
     - hold, SS
     - hold, TT
     - hold, FF
   * - PCIe inputs (func)
     - 181.6 (pcie_tx_tready)
     - 37.4
     - 26.2
     - 10.7 (pcie_rx_tdata[17])
   * - PCIe outputs (func)
     - 412.7 (pcie_rx_tready)
     - 72.5
     - 40.7
     - 23.5 (pcie_tx_tdata[107])
   * - MAC inputs (func)
     - 150.7 (mac_tx_tready)
     - 50.3
     - 31.0
     - 16.6 (mac_rx_tdata[238])
   * - MAC outputs (func)
     - 375.0 (mac_rx_tready)
     - 83.7
     - 54.5
     - 35.5 (mac_tx_tdata[211])
   * - ring inputs (func)
     - 2,028.0 (ring_in_data[1])
     - 38.2
     - 28.9
     - 20.1 (ring_node_id[5])
   * - ring outputs (func)
     - 1,953.5 (ring_out_valid)
     - 118.7
     - 73.5
     - 46.2 (ring_out_data[21])
   * - every input (shift)
     - 5,371.9 (mac_tx_tready)
     - 38.9
     - 24.2
     - 9.2 (pcie_rx_tdata[17])
   * - every output (shift)
     - 5,473.6 (ring_out_valid)
     - 70.3
     - 42.6
     - 25.1 (pcie_tx_tdata[107])

The shift budgets count from the mean arrival of scan_clk over all
registers, which the core tree sets (301.4 ps at SS); the mac tree's mean
in shift is 298.2 ps and the ring tree's 281.4 ps (own clock tree check).
The least input hold margin in shift is on the PCIe inputs (9.2 ps at FF,
pcie_rx_tdata[17]) and the least output hold margin on the PCIe outputs
(70.3, 42.6 and 25.1 ps at SS, TT and FF). The flow's hold repair times the
data ports against scan_clk's mean arrival in shift beside their
functional budgets (``flow/test_ports.tcl``, from the tree stage on), and
the scan ports in the post-route ECO (``flow/scan_hold.tcl``). The scan
ports are not in the table above: scan_in and scan_out take the same shift
budgets, and signoff's shift run meets them with the rest.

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

Scan is full scan with muxed-D flops in 16 chains of 30,543 flops in all
(r25). Each chain lies inside one clock domain, so no chain needs a lockup
latch. ASAP7 scan flops have only a QN output, and each flop inverts, so
scan_out shows scan_in inverted on a chain of odd length. The scan flush
simulation shifts every chain of the r25 netlist through end to end, and
all 16 chains pass.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - chains
     - domain
     - flops each
     - scan_out against scan_in
   * - 4, 8, 12
     - core_clk
     - 2,212
     - true
   * - 0 to 3, 5 to 7, 9 to 11
     - core_clk
     - 2,213
     - inverted
   * - 13, 14
     - mac_clk
     - 755
     - inverted
   * - 15
     - ring_clk
     - 267
     - inverted

PCIe link
=========

The PCIe link that the block serves must run a Max_Payload_Size of 256
bytes or less. The block drops every MWr over 256 bytes (64 DWs), and no
CplD that it sends carries more than 64 DWs.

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
next PSN, and then enables it through its qp_state register. A QP can be set
up again as soon as it is disabled, with any next PSN. Its packets stored
before are freed in order and are never sent again.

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
zero until the split is agreed. In r25, on the grid and feed points above,
the block alone reads:

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - rail
     - static drop
     - worst at
     - location (um)
   * - VDD
     - 2.21% (15.4 mV)
     - clock buffer clock_macro_34, beside the TX FIFO macros
     - (298.728, 117.450)
   * - VSS
     - 2.55% (17.9 mV)
     - the TX FIFO macro u_tx_fifo.g_ram[1]
     - (278.432, 105.792)

These are estimates, with the macros' currents from their typical views.
The M9 straps are groups of three 2 um straps, 6 um of M9 per group, and
the feed points lie on the nearest strap of each bump.

Power at the workload is 213.0 mW in r25 (signoff power check, func at TT,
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
the table below from the routed database. No offset is scheduled in r28.
Every path at a macro meets setup and hold in r28: setup by 35 ps at the
least (the send context macro u_send_context.u_ctx0), hold by 23 ps (the
RX FIFO macro u_rx_fifo.g_ram[0]). The schedule check (``make
skew-schedule``) passes 12 of 12 items on r28. The table below is written
from r28.

.. include:: ../scripts/skew_schedule.rst

Hand-off views
==============

``make views`` builds every view from the routed database
(``VIEW_ODB``, by default ``6_final.odb`` of the base variant) into
build/views, in about 12 minutes with two sessions at a time (r25). Each timing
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

- No layout of the present RTL is signed off. r28, the last finished one,
  fails signoff's drc (38,197 markers in five rules on the windows read),
  since its swap stage wrote a database whose wires an extraction had
  written again without the detailed router's patches. The flow now applies
  the swaps without an extraction: r30, laid out with it from a clean
  checkout, repeats r28's trees and timing, passes drc's items, lvs and
  every other group that has reported, and its signoff run had not ended
  when these notes were written.
- Static drop in r25 is within 3%, as an estimate. The split of the 3%
  between the adapter and the block is not agreed.
- The feed point pitch and offsets are assumed and must be confirmed.
- The hand-off views of r25 have been built by ``make views`` and every
  view read back.
- The LEF obstructs the whole of M1 to M9 over the block, M9 included, so
  the adapter's grid must connect at the shapes of the VDD and VSS pins.
- The SRAM and register file macros have typical-only views, derated by
  10% in every mode, so the macro paths of the timing models, the power
  and the IR figures are estimates.
