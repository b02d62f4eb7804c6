=====================
Integration notes
=====================

Bago-RTE is one flat hard block, ``bago_rte``, placed twice in the adapter,
once per 200G fabric port. Each instance is a 4:1 strip between the PCIe
controller on its south long edge and the MAC on its north long edge. The
outline is fixed at RTL freeze from the first synthesis (see the plan,
Floorplan). These notes give what the adapter must provide and what it gets
back. The port formats and registers are in the interface note.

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
       interface of the PCIe controller. Enters at the middle of the south
       edge.
   * - mac_clk
     - 850 MHz
     - The MAC's own clock, with no phase relation to core_clk. Enters at
       the north edge between the two FIFOs.
   * - ring_clk
     - 200 MHz
     - The management clock, with no phase relation to the others. Enters
       on the west edge.
   * - scan_clk
     - 100 MHz
     - Tester clock, toggled only in shift mode. Enters beside core_clk at
       the middle of the south edge.

The block contains its own clock muxes, so each functional clock is
delivered straight to its pin. The insertion delay inside the block is at
most 350 ps, and the Liberty view gives the figure of each clock pin.

Resets and static inputs
========================

core_rst_n, mac_rst_n and ring_rst_n are active low and may be asserted at
any time without regard to any clock. Each is synchronized inside the block,
and test_mode bypasses the synchronizers. The resets may be asserted and
released in any order, alone or together. Each must be held for at least the
minimum length given in the plan (Resets), and the clock of a domain must
run while its reset is asserted.

- core_rst_n must also reset the application interface of the PCIe
  controller, and mac_rst_n the MAC, so that no stream is cut on one side
  only.
- test_mode and scan_en are static and low in functional operation. scan_in
  is tied low then, and scan_out is left open.
- ring_node_id is a strap that gives the node number of the instance on the
  ring. The two instances need different numbers.

Port timing
===========

Every data port is registered at the boundary, with no logic before an input
register or after an output register. The budgets are the external delays
that the block allows, against the mean clock arrival at its port
registers. Input minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - drive and load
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

The port registers of each stream share one balanced branch of the clock
tree and lie within 30 ps of their mean arrival. The adapter's timing of
each boundary takes the block's insertion delay from the Liberty view.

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

The supply pins are on M9. The block routes signals on M2 to M7 and uses M8
and M9 for its own mesh, so no adapter wiring crosses it.

The static IR analysis sources current only at the feed points of the
adapter's grid. We take these as points on our M9 straps at the adapter's
bump pitch, which we assume to be 50 um for each of VDD and VSS, with the two
grids offset by 25 um along the strip. On the estimated 445 x 111 um outline
that gives two rows of nine points per net. The pitch and offsets must be
confirmed by the adapter, and the analysis is repeated if they change.

The block holds its static drop within 3% per rail, measured from these feed
points. The drop in the adapter's grid up to the feed points adds to it, so
the adapter's share of the chip's budget lies above the block's 3%.

For IR analysis the macros are taken at 5 mW per 256x128, 3 mW per 128x64
and 2.5 mW per 64x64 at full activity, 78 mW in all. The densest region is
the replay group at the west end.

Hand-off views
==============

``make views`` builds all views from the routed database into build/views.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - contents
   * - GDS
     - the layout of the block, with the kit's cells and macros referenced
   * - LEF
     - abstract with the outline, pins on their edges, routing obstructions
       on M1 to M7 and the M9 supply pins
   * - Liberty
     - timing model of the block in ``func`` at SS and at FF, each written
       in a session of its own, with the insertion delay of each clock pin
       and without the SDC's port drivers
   * - netlist
     - the final Verilog netlist with scan stitched
   * - SPEF
     - parasitics of the routed block (ASAP7 has one set of extraction
       rules, which both corners read)
   * - SDC
     - the constraints of ``func`` and ``shift``

The SRAM macros have typical-only timing views, derated by 10%, so the macro
paths in the Liberty view are estimates.
