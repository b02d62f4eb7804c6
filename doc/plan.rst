=============
Bago-RTE plan
=============

Bago-RTE carries host MMIO traffic from a PCIe controller onto one RDMA
fabric port. Host writes that hit a BAR window leave as RDMA WRITEs, host
reads leave as RDMA READs, and the READ responses return to the host as
CplDs. The adapter carries two instances, one per 200G fabric port. The
block is one flat level, ``bago_rte``, in ASAP7 at 900 MHz, with 22 SRAM
macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

The formats at the ports, the register map and the outcome of each case in
which requests meet are in the interface note. This plan gives the structure
behind them, the clocks and resets, the budgets and their derivation.

Units
=====

Every unit takes one 256-bit beat per core cycle. Unit boundaries are
registered on both sides, so no combinational path crosses a boundary.
Inside the block a beat is ``data[255:0]`` in little-endian lanes,
``bytes[5:0]`` (valid bytes from lane 0, 1 to 32) and ``last``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - unit
     - clock
     - function
     - interfaces
   * - tlp_parser
     - core
     - pcie_rx port registers, TLP decode, byte span and enable checks, UR
       and CA for refused MRds
     - pcie_rx, window_table, errcpl to completion_builder
   * - window_table
     - core
     - WINDOWS compares and translation adders in parallel, counts
     - tlp_parser, send_context, ring registers 0x2000
   * - send_context
     - core
     - send pipe on ctx0, ctx2 and ctx3, PSN and bytes sent, read limit and
       outstanding-read counters
     - read_done from read_tracker, ring registers 0x3000
   * - request_builder
     - core
     - BTH and RETH, payload shift to offset 28, ORT allocation
     - req to replay_buffer, ort_alloc to read_tracker
   * - replay_buffer
     - core
     - 1024-beat store, free walker, resend scan, timeout
     - req, resend and timeout with ack_context, shadow writes
   * - tx_merge
     - core
     - new and resent packets, whole packets, resend first
     - replay_buffer, tx_crc
   * - tx_crc
     - core
     - CRC-32 over each packet, right-aligned
     - txf to tx_fifo
   * - tx_fifo
     - core, mac
     - 64 words in four regfile_64x64, 64-entry CRC side FIFO, mac_tx port
       registers
     - txf, mac_tx
   * - rx_fifo
     - mac, core
     - 64 words in four regfile_64x64, store-and-forward, mac_rx port
       registers
     - mac_rx, rxf
   * - response_parser
     - core
     - BTH and AETH decode, unexpected packets
     - rxf, read_tracker, ack_context
   * - read_tracker
     - core
     - ORT, oldest-live search, PSN checks, read fence lookup
     - ort_alloc, read_done, completion_builder
   * - ack_context
     - core
     - ack pipe on ctx1, ack shadow writes, resend requests, QP failure
     - shadow_write, resend, timeout, qp_fail, ring registers 0x4000
   * - completion_builder
     - core
     - CplD and Cpl, pcie_tx port registers
     - pcie_tx
   * - ring_node, config_crossing
     - ring, core
     - ring frames, ring-local registers, toggle handshake into core_clk
     - ring_in, ring_out, config_decode
   * - config_decode, core_config, qp_state
     - core
     - address decode with a 256-cycle timeout, global registers, QP
       enable and error flops
     - all units with registers

Each unit with registers has one configuration port (``cfg_valid``,
``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata``, answered once by
``cfg_done`` with ``cfg_rdata`` and ``cfg_error``). A unit in reset answers
nothing, and config_decode then answers error after 256 cycles.

An access that ends with that error must not take effect later, so
config_decode pulses ``target_cancel`` 248 cycles after the start, 8 cycles
before the error answer. send_context and ack_context are the only units
that can hold an access for that long (behind a READ held at its limit, or
behind a long run of RX events), and both drop it on the cancel wherever it
waits. An access that either unit had already started by then answers
within 4 cycles, so before the error. send_context writes ctx2 and ctx3
from its entry register and answers in the same cycle, so such a write is
never left done but unanswered behind a held READ. ctx0 writes and reads
answer when their slot leaves the update stage.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - clock
     - period
     - source
     - domain
   * - core_clk
     - 1.111 ns
     - chip clock generator, shared with the PCIe application interface
     - everything but the items below
   * - mac_clk
     - 1.176 ns
     - MAC, asynchronous
     - mac sides of the two fabric FIFOs, mac port registers
   * - ring_clk
     - 5.0 ns
     - management, asynchronous
     - ring node and its side of the crossing
   * - scan_clk
     - 10 ns
     - tester, shift mode only
     - all registers in shift mode

Setup uncertainty is 33 ps on core_clk, 35 ps on mac_clk and 150 ps on
ring_clk, and hold uncertainty 8 ps on all. The requirements give none for
scan_clk, so we use 150 ps and 8 ps there.

- In ``func`` test_mode and scan_en are 0. In ``shift`` both are 1 and every
  register runs on scan_clk.
- Each domain root has a clock mux (``clock_mux``) that selects the
  functional clock or scan_clk by test_mode. Clock gates are ICG cells behind
  a wrapper, with the test enable on scan_en.
- Scan is full scan with muxed-D flops in 16 chains, each inside one clock
  domain, so no chain needs a lockup latch. ASAP7 scan flops have no
  asynchronous reset and only a QN output, so every functional register has
  a synchronous reset and the chains invert.
- Crossings between core, mac and ring go through ``sync_bit`` (single
  bits, toggles, Gray pointers bit by bit) or is held data qualified by a
  synchronized signal. The source of each synchronized signal is a flop.

Resets
======

core_rst_n, mac_rst_n and ring_rst_n are active low. Each is asserted
asynchronously and released through ``reset_sync`` in its own domain, three
DFFASRHQNx1 flops, so the domain leaves reset on the third rising edge after
the pin rises. In shift mode test_mode bypasses the synchronizers and the
raw pin drives the domain reset. Only control state is reset, never datapath
words, and the clock of a domain must run while its reset is asserted.

The synchronized core reset crosses the whole strip, so it is carried to
each floorplan zone through one ``reset_pipe`` stage. Units of the core
domain can therefore enter and leave reset one cycle apart. Each handshake
between units is safe in that case, because a unit in reset drives its valid
and ready outputs low.

core_rst_n also resets the PCIe application interface and mac_rst_n the MAC,
so no stream is cut on one side only.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset alone
     - effect
   * - core
     - Disables all QPs and windows, clears all error states, counters and
       sticky bits, and sets core_config to its reset values. Empties the
       replay buffer, the ORT, the outstanding-read counts and both fabric
       FIFOs. A packet already started on mac_tx is ended with mac_tx_error.
       The ring node answers ERROR for core addresses, drops an access in
       flight and drops a held result. Context fields in the macros keep
       whatever they hold.
   * - mac
     - Clears the mac side and empties both fabric FIFOs through the
       handshake with their core sides. The core side drops the rest of a TX
       packet that it was writing (the packet is still in the replay buffer,
       and the timeout resends it) and the RX packet that it was reading.
       For the RX packet the FIFO pulses ``rxf_abort``. response_parser then
       gives the packet's message a cut verdict, which read_tracker decides
       with no effect and no count, and closes the beats it had passed to
       completion_builder with one empty last beat, which drops them. It
       takes no new packet until that beat is written.
       Packets in the FIFOs are lost and recovered by the ack rules. Core
       state is kept.
   * - ring
     - Clears the ring node only. Core configuration is kept, and a core
       access that was already sent is still completed by the core side.

FIFO reset handshake
--------------------

The pointers of a fabric FIFO are never cleared by a reset directly. They
are cleared only while the other side is frozen, so neither side sees a
pointer jump or a stale word. Each FIFO has its own copy of the handshake,
with three level flags, each through its own ``sync_bit``. ``core_clear``
(core to mac) says that the core side is frozen and asks for a clear.
``mac_request`` (mac to core) says that the mac side was reset, and is held
until the core answers. ``mac_ack`` (mac to core) says that the mac side is
frozen with its pointers at zero.

1. A core reset, or ``mac_request`` seen, freezes the core side and raises
   ``core_clear``.
2. The mac side sees ``core_clear``, freezes, clears its pointers and raises
   ``mac_ack``.
3. The core side sees ``mac_ack`` and clears its own pointers.
4. When the core reset is over and ``mac_request`` is low, the core side
   drops ``core_clear``, at least one cycle after its pointers were cleared.
5. The mac side sees ``core_clear`` low, drops ``mac_ack``, waits one cycle
   for its registered copy of the core pointers to settle, and runs.
6. The core side sees ``mac_ack`` low and runs.

A frozen side takes no transfer. The core side stays frozen for the whole of
a mac reset and the mac side for the whole of a core reset. A reset that
starts while the other side is leaving reset sends the core side back to
step 1 from wherever it is, and the second clear is the same as the first.

The configuration crossing handles resets as follows:

- During a core reset the acknowledge toggle follows the synchronized
  request toggle, so an access in flight is dropped and no request edge is
  left when the reset ends. The core side holds a core-in-reset flag for the
  reset plus 16 core cycles (17.8 ns), more than three ring_clk periods, so
  the ring node always sees it, and sees it no later than the acknowledge
  that the reset moved (DR9).
- A ring reset keeps the request toggle and the held request words of the
  ring node, since the core may still be executing the last request.
  Reloading the toggle from the acknowledge would withdraw that request, and
  the core would then answer a later request with the old result. After a
  ring reset the node answers BUSY until the acknowledge has caught up, and
  it forgets whether a read was pending.

Neither toggle is ever set to a constant, because the partner may be using
it. In a four-state simulation the toggles stay unknown until the first core
reset, and no core access from the ring runs before it.

Minimum reset length
--------------------

A flag launched by a flop is seen at the synchronizer output within three
cycles of the receiving clock (one to reach the first edge, one more if the
first stage resolves late, one for the second stage), and the flop that
reacts to it changes on the fourth. With T\ :sub:`c` and T\ :sub:`m` the core
and mac periods, the clear is complete at most 4T\ :sub:`m` + 4T\ :sub:`c`
after the first edge of a core reset, and at most 8T\ :sub:`c` +
4T\ :sub:`m` after the first edge of a mac reset. A reset must last until the
clear is complete. We count a reset in rising edges of its own clock that
see it asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - reset
     - minimum, edges of its own clock
     - at 900 and 850 MHz
   * - core alone
     - 5 + 4T\ :sub:`m`/T\ :sub:`c`, rounded up
     - 10 core cycles
   * - mac alone
     - 5 + 8T\ :sub:`c`/T\ :sub:`m`, rounded up
     - 13 mac cycles
   * - core and mac together
     - core as above, mac 5 + 4T\ :sub:`c`/T\ :sub:`m`, rounded up
     - 10 core and 9 mac cycles
   * - ring
     - 1
     - 1 ring cycle

The ring node has no handshake to wait for, and its synchronizer holds the
ring domain in reset for three more edges after the pin rises, so one edge
that sees the reset is enough. The configuration crossing works for a ring
or core reset of any length.

After the reset the release takes another handshake round trip. The table
gives the time from the first edge that sees the reset released to the
first edge at which each side can take or give a transfer again.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - reset
     - mac side works after
     - core side works after
   * - core alone
     - 4T\ :sub:`c` + 6T\ :sub:`m` (10 mac cycles)
     - 4T\ :sub:`m` + 5T\ :sub:`c` (10 core cycles)
   * - mac alone, or both
     - 4T\ :sub:`c` + 6T\ :sub:`m` (10 mac cycles)
     - 9T\ :sub:`c` + 4T\ :sub:`m` (14 core cycles)

The formulas hold for any ratio of the two clocks, so each side stays usable
when the other clock is slower. A shorter reset is still safe, because
``mac_request`` and ``core_clear`` are held until the partner has answered.
Even a one-cycle reset gives a full clear, and only the ports come back later
than the release table says. The unit test ``fifo_reset_timing_tb`` runs 300
resets at the minimum lengths with random phases and a synchronizer model
that resolves late at random, and checks these bounds.

Transmit path
=============

1. ``tlp_parser`` takes MWr and MRd with 3 or 4 DW headers, finds the byte
   span from the length and both byte enables, and moves the address to the
   first enabled byte. An MWr with non-contiguous enables cannot become one
   RDMA WRITE and is dropped. An MRd that cannot be served gets a Cpl with
   UR or CA from the parser.
2. ``window_table`` holds WINDOWS entries (4 in this build, accepted 4 to 16), each
   with its own compare and its own 64-bit translation adder, all in
   parallel. The selected result is ready one stage after the match. This is
   the unit that scales with WINDOWS, and throughput does not depend on it.
3. ``send_context`` registers the QP number as the read address of ctx0,
   ctx2 and ctx3. The macro access (218 ps) and its wire get their own cycle
   into a read register placed at the macros. The update stage then computes
   next PSN + PSN count (24 bits) and bytes sent + length (32 bits), with a
   forward select from the two updates still in flight to the same QP, and
   writes back. This one-cycle loop carries back-to-back TLPs on one QP. A
   READ waits here while its QP is at its read limit. While it waits it
   reloads its read register from the forward select in every cycle,
   because the updates ahead of it finish their write-back and leave the
   forward window during the wait.
4. ``request_builder`` builds the BTH and RETH, moves the payload from its
   TLP offset (12 or 16, plus 0 to 3) to packet offset 28, and allocates an
   ORT entry for a READ before or with the packet's first beat. Byte 24 of
   the packet is always 0 here.
5. ``replay_buffer`` stores the packet and passes it on in the same pass,
   then ``tx_merge`` puts resent packets first at packet boundaries,
   ``tx_crc`` adds the CRC and the packet is written into the TX FIFO.

A configuration access to ctx0, ctx2 or ctx3 takes one slot of the send pipe
and is ordered with the TLPs around it, so a write to a QP with updates in
flight behaves as if it came between two TLPs.

The CRC starts from zero and has no final inversion, so the MAC can fold it
into the ICRC by length. Leading zero bytes do not change a CRC that starts
from zero, so ``tx_crc`` takes each packet right-aligned, with zero padding
in its first beat and the length known from the header, and needs no logic
for a partial last beat. The TX FIFO keeps the CRCs in a side FIFO, one entry
per packet, sized below under FIFO depth.

Latency
-------

From the edge that accepts the first beat of a TLP on pcie_rx to the edge
that writes the first beat of its request packet into the TX FIFO is at most
12 core cycles without contention. We count it by the edge at which each
stage is loaded.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - edge
     - stage
     - unit
   * - 0
     - first beat accepted into the pcie_rx port register
     - tlp_parser
   * - 1
     - header decode, byte span and enable checks, window compares
     - tlp_parser, window_table
   * - 2
     - window select and translation result, QP into the context read
       address
     - window_table, send_context
   * - 3
     - context macro read
     - send_context
   * - 4
     - read register at the macros
     - send_context
   * - 5
     - update stage, PSN and bytes sent written back and forwarded
     - send_context
   * - 6
     - VA add, BTH and RETH fields
     - request_builder
   * - 7
     - header beat and payload shift
     - request_builder
   * - 8
     - req_valid with the first beat
     - request_builder
   * - 9
     - buffer write and pass-through
     - replay_buffer
   * - 10
     - merge output
     - tx_merge
   * - 11
     - CRC partial of the first beat, data delayed with it
     - tx_crc
   * - 12
     - first beat written into the TX FIFO
     - tx_crc, tx_fifo

The TX units own edges 1 to 8 and the replay path owns edges 9 to 12. A
unit may move a stage inside its own share, but neither share may grow.

At the ports, with the TX FIFO empty and mac_tx_tready high, the first beat
is on mac_tx at most 12 core cycles plus 6 mac_clk cycles after the accepting
edge. The Gray write pointer changes at the write edge, and the mac side
samples it within two mac_clk edges (one for the phase and one for a sample
that misses). The second synchronizer stage, the pointer register, the macro
read and the port register then add one mac_clk cycle each.

Receive path
============

1. ``rx_fifo`` is store-and-forward. The core side starts a packet only when
   its last beat is in the FIFO, so a packet with mac_rx_error is dropped
   whole and a CplD is never cut short.
2. ``response_parser`` decodes ACK, NAK and the four READ responses.
3. ``read_tracker`` finds the oldest live ORT entry of the packet's QP by a
   circular priority search from the ORT tail, pipelined over the 128
   entries. For a response it checks the PSN against the expected PSN, and
   for an ACK or NAK it gives the read fence to the ack pipe (whether a live
   READ exists, and the low 13 bits of its expected PSN). An entry allocated
   for a QP that is in the error state, or enters it in that cycle, is done
   at once and gets a CA, so no live entry is left on a failed QP.
4. ``ack_context`` runs the ack pipe on ctx1 with the same structure as the
   send pipe. Each ACK, NAK, accepted response, lost response, read fence,
   timeout and configuration access takes one slot. It writes the ack
   shadow whenever the last acked PSN changes, requests resends and reports
   failed QPs. The ack pipe never waits for the TX side.
5. ``completion_builder`` makes one CplD per accepted response, moving the
   payload from packet offset 16 (12 for Middle, plus the lead for the
   first response) to CplD offset 12 plus the lane offset. It sends the Cpls
   from the parser and from read_tracker between TLPs.

The byte offset of a response in its READ is (response PSN - first PSN) x
256, so the RX side does not write the ORT macros.

Throughput
==========

The core pipeline inserts no bubble. It takes one beat per core cycle on
pcie_rx and gives one beat per core cycle on pcie_tx whenever its input has
data and its output has room, including back-to-back TLPs on one QP. The
testbench measures this as two figures, which the goals hold at 1000:

- ``tx_beats_per_kcycle`` is pcie_rx beats accepted x 1000 / core cycles from
  the first to the last accepted beat, over a burst of at least 512 beats of
  back-to-back TLPs on one QP (one-beat MRd, 4-byte MWr and 256-byte MWr)
  whose packets have as many beats as their TLPs, with mac_tx_tready high and
  ACKs returned promptly.
- ``rx_beats_per_kcycle`` is pcie_tx beats x 1000 / core cycles from the
  first to the last CplD beat, over at least 256 beats of READ responses on
  one QP, with pcie_tx_tready high. The RX FIFO holds 64 words, about seven
  full responses, so the run starts with the FIFO full and keeps mac_rx busy
  while it measures.

A TLP that gains a beat on its way to the fabric costs one core cycle of
intake. With a 4 DW header an MWr of 8 bytes is 24 bytes as a TLP but 36
bytes as a packet, for example.

Sustained bound
---------------

Over a long run the fabric side limits TX. The MAC drains one beat per
mac_clk cycle, 850/900 = 0.944 of the core rate, and each packet occupies
whole beats. A stream of TLPs of t beats whose packets have p beats can
therefore be sustained at

  1000 x (850 / 900) x t / p beats per 1000 core cycles

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - TLP
     - TLP bytes
     - packet bytes
     - beats t, p
     - sustained per kcycle
   * - MWr 256 B, 4 DW header
     - 272
     - 284
     - 9, 9
     - 944
   * - MWr 256 B, 3 DW header
     - 268
     - 284
     - 9, 9
     - 944
   * - MWr 4 B
     - 16 or 20
     - 32
     - 1, 1
     - 944
   * - MRd, with READs outstanding enough to cover the round trip, at most
       16 per QP
     - 12 or 16
     - 28
     - 1, 1
     - 944
   * - MWr 8 B, 4 DW header
     - 24
     - 36
     - 1, 2
     - 472

No other stage of the TX path is slower than the MAC, so a long stream of
any of these TLPs is expected to run at its bound, and faster while the TX
FIFO fills at its start. A stream of one-beat packets needs ACKs within the
time that the replay buffer covers (see Replay, Sizes) to keep that rate.

For 256-byte writes the fabric carries 256 payload bytes in 9 beats at 850
MHz, about 193 Gb/s of host data. On RX a response of 256 bytes is 272 bytes
(9 beats) and its CplD 268 to 271 bytes (9 beats), so RX has no growth and
the sustained RX rate is the MAC rate, 944 beats per 1000 core cycles.

FIFO depth
----------

During a TX burst in which each TLP beat makes one packet beat, the TX FIFO
gains 1 - 850/900 = 1/18 word per core cycle. The Gray pointer crossing
keeps about 5 more words in flight. The 64-word FIFO therefore hides bursts
of about (64 - 5) x 18 = 1,060 beats, which covers the 512-beat measurement
with its backlog of 512 / 18 = 29 words.

The CRC side FIFO holds one entry per packet. Its size follows from the
burst of one-beat packets (MRd and MWr of up to 4 bytes), which must be
limited by the 64 data words and not by the CRC entries:

- Every packet holds at least one data word until its last word is read
  from the macros, and the word pointers keep at most 64 words stored.
- An entry is therefore freed when the last word of its packet is read, and
  its CRC travels with that word through the macro and skid registers to
  mac_tx_crc. At most 64 entries are then in use, so 64 entries are needed
  and enough.
- Freeing at the port instead would add the two words in the read pipeline
  and one cycle of skew between two pointer crossings, 67 entries in all,
  which a Gray-coded pointer would round up to 128.

With 64 entries the core side needs no CRC pointer crossing and checks the
word space alone. The unit bench measures a one-beat burst of about 1,000
beats before the first stall at the design's clocks, against 140 beats with
the earlier 16 entries, and 64 words held with mac_tx stalled.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - memory
     - macros
     - organisation
     - access
   * - QP context
     - 4 fakeregfile_128x64
     - 128 QPs, fields below
     - ctx0, ctx2 and ctx3 by the send pipe, ctx1 by the ack pipe
   * - replay buffer
     - 8 fakeram_256x128
     - 1024 beats (32 KB), 4 banks of 2 macros side by side, bank = beat
       address [1:0], row = [9:2]
     - written by the TX path, read by the free walker and resends
   * - ORT
     - 2 fakeregfile_128x64
     - 128 entries of 128 bits
     - written by request_builder, read by read_tracker
   * - TX FIFO, RX FIFO
     - 4 + 4 fakeregfile_64x64
     - 64 words of 256 bits each, sideband in flops on the same pointers
     - source side writes, far side reads

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - macro
     - fields
     - writer
   * - ctx0
     - next PSN [23:0], bytes sent [31:0]
     - send pipe
   * - ctx1
     - last acked PSN [23:0], rewind PSN [23:0], retry count [2:0]
     - ack pipe
   * - ctx2
     - R_Key [31:0], destination QP [23:0], read limit [4:0]
     - configuration, through the send pipe
   * - ctx3
     - remote base [63:12]
     - configuration, through the send pipe

Each context macro has one writer pipe and is read by that pipe
alone, so the send and ack pipes do not contend for a port. Partial fields
use the write mask. The outstanding-read count of each QP is a 5-bit counter
in flops, because the send pipe raises it and the end of a READ lowers it in
the same cycle, and a macro has one write port. QP enable and error state are
flops too. Both clocks of the context and ORT macros are core_clk.

An ORT entry holds requester ID (16 bits), tag (8), TC (3), Attr[1:0] (2),
first PSN (24), PSN count (2), byte length (10), lead (6) and lower address
(7) in the macros, 78 of its 128 bits. Valid, done, QP, responses
received, PSN count and the low 13 bits of the first PSN are in flops, 26
bits per entry and 3,328 in all.

Each macro sits behind a wrapper (``sram_256x128``,
``regfile_128x64``, ``regfile_64x64``) with our own simulation model, since
the kit's models do not match its LEFs. Timing of the macros comes from
typical-only views, so any figure that rests on them is an estimate.

Replay
======

Every request packet, a WRITE with its payload and the one-beat READ
Request too, is stored whole and unchanged in issue order in one circular
buffer of 1024 beats. Consecutive beats go to consecutive banks. The write
pointer W and the free pointer T are 11 bits each, and the occupancy is
W - T.

- A start-of-packet bit per beat, 1024 flops, marks the headers. A packet is
  at most 9 beats, so the next header after any header is within 9 beats.
- The BTH carries the remote QP, not ours. Each request has a RETH whose
  DMA length is at most 575, so packet byte 24 (the top byte of the DMA
  length) is always zero on the wire. The stored copy keeps the local QP in
  that byte, and the resend path clears it again, so a resent packet is
  bit-identical to the original. The CRC is computed after tx_merge.
- A packet is stored only when the free beats cover all its beats, else
  intake stalls.
- The free walker holds the address H of the next header to check, starting
  at T, and finds the following header from the start-of-packet bits
  without a macro read. It issues one header read per cycle into any bank
  that is not being written or resent from in that cycle. From the header it
  takes the local QP, the opcode, the first PSN and the PSN count (1 for a
  WRITE, ceil(DMA length / 256) for a READ). Writes do not wait for the
  walker, which skips a cycle instead.
- A packet is freed when the ack shadow of its QP is at or after its last
  PSN in a 13-bit serial compare, when its QP is not active, or when it lies
  before its QP's down mark. Freeing is in order, so the first
  unacknowledged header stops it and later speculative reads are discarded.
  Up to one packet is freed per cycle.
- Each QP has a down mark of 12 bits, the write position W with one more
  wrap bit, copied every cycle while the QP is disabled or in error. Once
  the QP is enabled again its packets before the mark belong to the old
  connection, whatever PSNs the ring master wrote. A sweep visits one QP per
  cycle in three register stages (read the mark, compare it with T, clear
  it) and drops a mark that T has reached, if the QP was up in the first two
  stages. T moves at most 1024 + 130 beats past a mark before the sweep
  drops it, inside the 2048 that the 12-bit distance tells apart.
- The ack shadow is 128 x 13 flops holding the low bits of each QP's last
  acked PSN, written by the ack pipe and by a configuration write of the
  last acked PSN.
- A resend stalls intake after the packet being written, then scans every
  stored packet from T to W in order, reading each header. It sends a packet
  of its QP again when the packet's last PSN is at or after p, the packet
  does not lie before the QP's down mark, and the QP has not been down in
  any cycle since the resend started, so a partly answered READ is sent
  again whole and read_tracker drops the repeated responses. PSNs in resent packets are the original ones, and the ORT
  entries of resent READs stay.
- Freeing goes on during a resend. When it passes the position of the
  resend walker, the walker moves to T and does not send the packet under
  it, since a freed packet is acknowledged. Without this step the walker
  would read beats that new packets may already overwrite. A packet whose
  header the walker read before freeing passed it is sent whole, because
  its first beats may already be on their way to mac_tx.
- The timeout counts core cycles in which T does not move while the buffer
  holds packets and no resend is running or waiting.

Sizes
-----

The buffer holds 1024 beats, or 32 KB. At the MAC rate of 850 M beats/s that
is 1.2 us of traffic, so the block keeps full rate while the time from a
packet's last beat on mac_tx to its ACK is below about 1.2 us. Beyond that
intake stalls until ACKs free space.

The ORT has 128 entries. A 64-byte READ returns 80 bytes, 3 beats, so at the
MAC rate a stream of such READs ends one READ every 3 mac_clk cycles (3.5
ns), and 128 entries cover a round trip of about 450 ns. The per-QP limit
of at most 16 lets a single QP use an eighth of the ORT.

The ack shadow and the ORT copy of the first PSN are 13 bits, a serial range
of 4096. The widest spread between a stored packet's last PSN and its QP's
last acked PSN arises when completed READs of one QP wait behind an
unacknowledged packet of another QP. The READ limit no longer bounds them,
since a completed READ is no longer outstanding. The buffer then holds at
most 1023 one-beat READs of that QP with 3 PSNs each, a spread of at most
3069 PSNs. That is inside 4096 but not inside the 2048 of a 12-bit compare
(DR18). The same bound lets read_tracker rebuild the 24-bit expected PSN of
the read fence from the 13 stored bits and the message PSN.

Ordering
========

- Request packets leave in pcie_rx order, apart from resends. A resend of QP
  q goes out after the packet already started and before any packet that
  entered the buffer later, because intake stalls during the scan.
- A READ that waits, for the ORT or for its read limit, holds all later
  TLPs of all QPs.
- The ORT frees entries in order, and the replay buffer frees packets in
  order.
- The completions of one MRd leave in address order. Completions of
  different MRds may be in any order.

Protocol models
===============

The acknowledgement, read and replay rules are model-checked with Rumur
(``make model``) on two Murphi models in ``model/murphi``. The message model
(``messages.m``) runs two QPs, four host requests, READs of one and three
PSNs, a four-beat replay buffer and a three-entry ORT, with lossy and
duplicating fabric channels and a responder that can fail. PSNs are taken
modulo 32 and the 13-bit fields modulo 16, with both QPs crossing the wrap.
It checks that the last acked PSN stays below every unanswered READ, that a
live READ stays in the replay buffer, that the outstanding-read counters
match the ORT, and that at rest every MRd is completed once and every MWr is
written, with a quiescent state always reachable.

The pipeline model (``pipeline.m``) follows the send pipe, the ack pipe, the
free walker and the resend walker cycle by cycle, with two banks, their
conflicts and the forward selects of the plan. It found the three rules that
the transmit path, receive path and replay sections now state: the refresh
of a READ held at its limit, the done entry for an allocation on a failed QP
and the move of the resend walker to T. Each rule has a switch in the model,
and the make target turns each off to show the failure that it prevents.
The results, and what the models leave out at these sizes, are in the model
checking note.

Configuration ring
==================

``ring_node`` forwards each frame to ring_out one cycle after its input
register, and answers a request for its own node in the same two slots.
Core registers are reached through one request and acknowledge toggle
handshake between ring_clk and core_clk, with the address and data held
stable while the request toggle is synchronized. One core access is in
flight at a time. A read returns its data in a later response frame, after
the ring master polls it. The node sees a synchronized core-in-reset flag,
answers ERROR for core addresses while it is set, and ends an access in
flight when it rises, so the ring side cannot hang on a core reset.

Floorplan
=========

The block is a 4:1 strip between the PCIe controller on the south long edge
and the MAC on the north long edge, both already placed, with the ring ports
on the west edge. Starting utilization is 52%, and the outline is fixed at
RTL freeze.

Macro area
----------

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - macro
     - count
     - size (um)
     - area (um2)
   * - fakeram_256x128
     - 8
     - 16.72 x 84
     - 11,235.8
   * - fakeregfile_128x64
     - 6
     - 8.36 x 33.6
     - 1,685.4
   * - fakeregfile_64x64
     - 8
     - 8.36 x 28
     - 1,872.6
   * - total
     - 22
     -
     - 14,793.9

Core size
---------

The core area at utilization u = 0.52, counting macros and standard cells, is

  A = (14,794 + C x (1 + g)) / u,  W = 2 x sqrt(A),  H = sqrt(A) / 2

where C is the standard-cell area after synthesis and g the growth from
synthesis to route (clock tree, hold buffers and repair, 8 to 24% on
ASAP7). Before synthesis we estimate C from about 16,000 scan flops at 0.36
um2 and 50,000 other cells at 0.08 um2, which gives 9,800 um2.

.. list-table::
   :header-rows: 1
   :widths: 28 16 10 16 30

   * - basis
     - C (um2)
     - g
     - A (um2)
     - W x H (um)
   * - estimate
     - 9,800
     - 0.12
     - 49,600
     - 445 x 111

The first synthesis replaces the estimate of C, and the outline is then
fixed from the synthesized area plus the growth measured at placement. The
height is rounded to whole placement rows of 0.27 um and the width to whole
M5 pitches of 0.048 um.

At RTL freeze (commit cefbba6) the cells measured 19,090 um2 at their scan
size. At 52% with an aspect of 0.25, that gives a core of 510.19 x 127.71 um
(473 rows) inside a margin of 2.16 um, and a die of 514.56 x 132.03 um
(67,938 um2), which is the limit on die area. The outline is written into
the flow's settings as fixed die and core coordinates, so that a later
netlist cannot move it, and utilization becomes a measured figure.

Zones
-----

.. code-block:: text

    north:        mac_tx pins                 | mac_rx pins
    +----------+-------------------------------+-----------+------------------+
    | ring     | TX FIFO, tx_crc, tx_merge     | read_     | RX FIFO          |
    | node  +  | request_builder               | tracker,  | response_parser  |
    | replay   | ctx0 ctx2 ctx3, send pipe     | ORT, ctx1,| completion_      |
    | banks    | window_table, tlp_parser      | ack pipe  | builder          |
    +----------+-------------------------------+-----------+------------------+
    south:        pcie_rx pins                 | pcie_tx pins

- West to east we place the ring node and the 8 replay columns, the TX
  zone, the shared zone (ORT, ctx1, the ack pipe and the ack shadow, which
  both paths touch) and the RX zone.
- The replay macros are 84 um tall, three quarters of the 111 um height, so
  they stand as one row of columns. Eight columns of 16.72 um with a pin
  channel each take about 150 um, a third of the strip. Their pins face the
  TX zone. The replay write and read paths have one or two pipeline stages
  each way, and the bank read mux is registered at the banks.
- Macro pins are all on the left edge on M4. Macros are placed R0 or MY so
  that their pins face their logic, with a channel for the pin-access
  buffers. They block M1 to M4 only, so M5 to M7 cross them.
- PCIe pins are on the south edge under their zones and MAC pins on the north
  edge above theirs. Ring, scan data and test control pins are on the west
  edge. core_clk and scan_clk enter side by side at the middle of the south
  edge with the core clock mux between them. mac_clk enters at the north edge
  between the two FIFOs.
- The port registers of each stream lie along their edge and share one
  balanced branch of the clock tree.
- Signals route on M2 to M7. M8 and M9 carry power.

Clock trees
===========

Each domain has a tree of equal depth, built by our own script rather than
the tree builder (DR21). Sinks are clustered by location into leaves of at
most 24 sinks within 20 um. A free leaf is driven by a buffer, and a gated
leaf by a copy of its clock gate, so every gate drives one leaf and no tree
of its own. Each leaf driver is sized to its sinks plus its wire, counted as
one more sink per 3 um (BUFx4f to BUFx16f, ICGx3 to ICGx8DC). Leaf drivers
are grouped by ten within 60 um, then by eight, or by sixteen where that
ends the levels. On the core the levels end at 20 inputs per zone, so its
second level keeps clusters of eight within 100 um. On the core tree no cluster of the leaves and the two
levels above them spans a macro, since its net would cross the macro on M6,
which the replay columns' buses fill. On the core strip the top is an
H-tree trunk: four zones with a buffer for each half of the strip's height,
then pairs up to one root. The pairs run along a spine in the free row under
the replay columns (midway between the core's south edge and the lowest
macro that straddles the strip's middle), because along the middle the
global router took the trunk's west half round the columns (run record
r12). Where a zone half's second-level buffers lie on both sides of a
replay column, they are split at the column, and each part away from the
zone's centre gets a zone buffer of its own on the spine under its loads,
fed by the zone's trunk buffer, so that no net below the trunk crosses a
column on M6 (run record r19). A zone buffer drives at most 12 loads; a
larger group is split by location under zone buffers of their own at the
centre of their loads (run record r26). mac_clk and ring_clk are small
local trees. The ring registers lie in two groups 170 um apart, partly in
the channels of the replay columns, so the top net of a small tree that
spans more than 200 um is cut at its widest gap, with a repeater halfway
between the root and each side (run record r18). Where a replay column
stands between the top's loads, the root and the repeaters sit on the spine
and their nets climb the channels, and the small tree's leaves and first
level keep to one side of each column, since the ring's nets across the
columns at mid-height took its skew from 47 ps at the tree stage to 85 ps
routed (run record r25). Every clock net has
default width and spacing: a non-default rule of double width and spacing,
defined in the block, doubled the detailed router's memory even on no net
(run record r10). The nets above the leaves are routed on M6 and M7, whose
default wires have about 60% of M5's resistance. Each clock mux sits beside
the root of its tree. Where the mux lies more than 30 um from its functional
clock pin, a buffer at the pin drives the wire to it; the core mux, 12 um
from core_clk's pin, is driven by the pin itself (run record r26). Macro clock pins hang on the
register tree after the tree is built, each through a BUFx16f of its own,
since a macro clock pin loads as much as a full leaf. The scan enable tree is
built again over the gate copies. Every cell of the tree is SLVT. Insertion
delay is at most 350 ps in both modes, and skew within a domain at most 80
ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - stage of the core tree at SS, global-route parasitics (r09, wide wires)
     - ps
   * - port, pin buffer and clock mux
     - 81
   * - root and trunk
     - 106 to 116
   * - zone buffer and two levels
     - 125 to 207
   * - leaf buffer or clock gate
     - 17 to 56
   * - total
     - 286 to 380

The spread comes almost all from the zone and second-level nets, whose loads
lie across the replay columns in the west zone (run records r08 and r09).
On default wires, with the trunk in pairs along the middle, the core tree
read 312 to 456 ps at global route (run record r10). The larger part of that
spread was the trunk's west half, whose route went round the replay columns,
and the rest first- and second-level nets that crossed a replay column. With
the spine and the barriers the core sinks read 326 to 403 ps at global route
before repair (run record r12): the spread meets its target at that
estimate, the insertion delay does not.

scan_clk enters beside core_clk. Its pin drives the core mux itself, as
core_clk's does, and a BUFx12 beside it feeds a
chain of repeaters, 60 um apart, to the mac and ring muxes (DR20). Shift
insertion of the core tree is then within about 1 ps of func, and the mac
and ring trees take 90 to 120 ps more in shift than in func, which they can
afford. With one driver for the three muxes, the core mux saw scan_clk
7.9 ps after core_clk (run record r16). A BUFx4 in place of the BUFx12 put
the ring mux 57 ps behind the core mux at FF, and crossings from the core
tree into the ring node then missed hold in shift (run record r17).

The skew schedule starts with the replay bank read registers and the context
read registers. Offsets stay within 120 ps of nominal and are never put on
port registers. Early offsets are preferred, and a late offset never takes a
pin past 350 ps. Each offset needs a reason from a path report, because
every offset costs hold margin at FF, and each is checked on the routed tree
to within 15 ps.

Power
=====

The supply uses M1 and M2 rails, M5 and M6 straps (M5 also over the macros to
their M4 supply pins) and an M8 and M9 mesh with the block's supply pins on
M9. For IR analysis we take 5 mW per 256x128, 3 mW per 128x64 and 2.5 mW per
64x64 macro at full activity, and the limit is 3% static drop per rail.

- The macros draw 8 x 5 + 6 x 3 + 8 x 2.5 = 78 mW, 1.6 W/mm2 over the
  estimated 49,600 um2 core. The logic brings the block to about 2 W/mm2.
- The replay group draws 40 mW over about 150 x 111 um, about 2.4 W/mm2
  before its logic, and is the densest region.
- An earlier ASAP7 grid fed at a 50 um bump pitch read 2.7% at 1.6 W/mm2,
  which scales to about 3.4% at 2 W/mm2, over the limit.

The analysis therefore sources current only at the feed points that the
adapter's grid gives the block (points on our M9 straps at the adapter's
bump pitch, given in the integration notes), not at every strap. The M8 and
M9 strap width and pitch are sized from those points, densest over the
replay group. In a hierarchy the 3% is shared between the levels, since
their drops add.

Cell budget
===========

The requirements estimate about 50,000 instances. Counting registers path by
path gives more.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - part
     - cells (estimate)
   * - beat-wide pipeline registers, about 25 stages of 256 to 292 bits (TX
       12, RX core 7, MAC side 3, replay and CRC 3 to 5), with their muxes
     - 30,000
   * - windows, about 1,200 each
     - 9,600 at 8, 4,800 at 4
   * - CRC engine and its alignment
     - 6,000
   * - context pipes, ORT flops, search and response counts
     - 6,000
   * - start-of-packet bits, ack shadow, outstanding-read counters and
       walker (3,328 flops)
     - 6,000
   * - FIFO control and sideband
     - 4,000
   * - ring node and configuration crossing
     - 3,000
   * - total
     - about 65,000 at 8 windows, 60,000 at 4

The first synthesis counts the cells (buffers and ties aside), and WINDOWS is
then set within 4 to 16 to come nearest 50,000. If the design is still above
that, the planned size is corrected to the measured count. Nothing is padded
and no function is cut. SLVT is at most 32% of cells, and LVT is the main
flavour.

The first syntheses (records r01 and r02 under runs/) counted:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - WINDOWS
     - cells
     - buffers and ties
     - other cells
     - flops
   * - 8
     - 123,633
     - 11,110
     - 112,523
     - 27,608
   * - 4
     - 118,184
     - 10,714
     - 107,470
     - 26,605

WINDOWS is therefore 4, and the planned size is corrected to about 107,000
cells. The estimate above missed mostly flops: every unit boundary is
registered on both sides with a two-entry skid buffer (about 300 flops each),
and the context pipes, the ORT search and the completion queue keep several
beat-wide or entry-wide stages more than the recount assumed. The locked
planned size is 100,000 cells, and the synthesized netlist may hold 1.5
times that.
