==================
Bago-RTE interface
==================

Bago-RTE sits between the application interface of the PCIe controller and
one RDMA fabric MAC. Host writes to a BAR window leave on the fabric as RDMA
WRITE Only packets, host reads leave as RDMA READ Requests, and the READ
responses come back to the host as completions. The block acts as the
requester of a reliable connection (RC) for up to 128 queue pairs. A ring of
management nodes reaches its registers.

This note gives what can be seen at the ports and registers. The plan gives
the clocks, resets, throughput and latency, and the internal structure.

Conventions
===========

- Streams follow AXI4-Stream. A beat transfers at a rising edge where valid
  and ready are both high. The block never waits for ready before it raises
  valid, and it holds data, tkeep and tlast while valid is high and ready is
  low. The block expects the same from its partners.
- Each ``tdata[255:0]`` carries 32 byte lanes, with byte k at bits
  ``[8k+7:8k]``. Bit k of ``tkeep`` marks lane k. A TLP or packet starts in
  lane 0 of its first beat, all beats but the last are full, and ``tkeep`` of
  the last beat is contiguous from lane 0.
- Each ready output comes from a flop and does not depend on valid in the
  same cycle.
- PSNs are 24 bits and are compared serially. PSN a is at or after PSN b when
  (a - b) mod 2\ :sup:`24` < 2\ :sup:`23`. All PSN arithmetic is modulo
  2\ :sup:`24`.
- QP numbers are 7 bits. The local QP of a TLP is the QP of the window that
  it hits.
- A QP is active when it is enabled and not in the error state.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - port
     - dir
     - clock
     - function
   * - pcie_rx_tdata[255:0], pcie_rx_tkeep[31:0], pcie_rx_tlast,
       pcie_rx_tvalid
     - in
     - core
     - TLPs from the PCIe controller
   * - pcie_rx_tready
     - out
     - core
     - the block can take a beat
   * - pcie_tx_tdata[255:0], pcie_tx_tkeep[31:0], pcie_tx_tlast,
       pcie_tx_tvalid
     - out
     - core
     - completions to the PCIe controller
   * - pcie_tx_tready
     - in
     - core
     - the controller can take a beat
   * - mac_tx_tdata[255:0], mac_tx_tkeep[31:0], mac_tx_tlast,
       mac_tx_tvalid
     - out
     - mac
     - RDMA request packets, BTH first
   * - mac_tx_crc[31:0]
     - out
     - mac
     - CRC of the packet, defined on the beat with mac_tx_tlast
   * - mac_tx_error
     - out
     - mac
     - the packet ends here and must be discarded (core reset only)
   * - mac_tx_tready
     - in
     - mac
     - the MAC can take a beat
   * - mac_rx_tdata[255:0], mac_rx_tkeep[31:0], mac_rx_tlast,
       mac_rx_tvalid
     - in
     - mac
     - ACK, NAK and READ response packets without ICRC
   * - mac_rx_error
     - in
     - mac
     - with mac_rx_tlast, the packet failed its ICRC check
   * - mac_rx_tready
     - out
     - mac
     - the block can take a beat
   * - ring_in_valid, ring_in_data[31:0]
     - in
     - ring
     - ring words from the upstream node
   * - ring_node_id[7:0]
     - in
     - ring
     - node number of this block, a strap
   * - ring_out_valid, ring_out_data[31:0]
     - out
     - ring
     - ring words to the downstream node
   * - core_clk, mac_clk, ring_clk
     - in
     -
     - functional clocks
   * - scan_clk
     - in
     -
     - shift clock, used only in shift mode
   * - core_rst_n, mac_rst_n, ring_rst_n
     - in
     -
     - resets, active low, asserted asynchronously
   * - test_mode, scan_en
     - in
     -
     - both low in functional operation
   * - scan_in[15:0]
     - in
     - scan
     - scan chain inputs, tied low in functional operation
   * - scan_out[15:0]
     - out
     - scan
     - scan chain outputs, not defined in functional operation

TLPs received on pcie_rx
========================

Each header DW is one 32-bit little-endian word in four lanes, DW0 in lanes 0
to 3, with the field layout of the PCIe specification. The payload follows
the header at byte 12 (3 DW header) or byte 16 (4 DW header), in address
order, starting with the byte at the DW-aligned address. The controller must
send TLPs whose beats agree with the Length field and that are at most 129
beats long.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - DW
     - bits
     - field
   * - 0
     - [31:29], [28:24], [22:20], [13:12], [9:0]
     - Fmt, Type, TC, Attr[1:0], Length in DW (0 means 1024)
   * - 1
     - [31:16], [15:8], [7:4], [3:0]
     - requester ID, tag, last BE, first BE
   * - 2 (3 DW)
     - [31:2]
     - address[31:2]
   * - 2, 3 (4 DW)
     - DW2 [31:0], DW3 [31:2]
     - address[63:32], address[31:2]

Only MWr (Fmt 010 or 011, Type 00000) and MRd (Fmt 000 or 001, Type 00000)
are accepted. With Length L DW, first BE f and last BE l, the parser takes
the byte span as follows:

- start is the lowest set bit of f, or 0 when f is 0
- end is the highest set bit of f when L is 1, else (L - 1) x 4 plus the
  highest set bit of l
- the byte length is end - start + 1, and the first byte address is the DW
  address plus start

An MWr must enable one contiguous run of bytes. With L = 1, f must be one of
0001, 0011, 0111, 1111, 0010, 0110, 1110, 0100, 1100 or 1000. With L of 2 or
more, f must be 1000, 1100, 1110 or 1111 and l must be 0001, 0011, 0111 or
1111, so a two-DW MWr whose enables leave a gap at the DW boundary is
refused as well. An MRd reads the whole span, and an MRd with L = 1 and
f = 0 reads the one byte at the DW address. An MRd with L of 2 or more and a
zero byte enable field is malformed and must not be sent.

Window lookup
-------------

Window w hits when it is enabled and ``address[63:S] == base[63:S]``, where S
is its log2 size and address is the first byte address (the upper 32 bits
are zero for a 3 DW header). Only the first byte address is compared. When
several windows hit, the lowest index wins. The remote address of the first
byte is

  T = remote base of the QP + remote offset of the window +
  ``address[S-1:0]`` (modulo 2\ :sup:`64`)

Outcome of each TLP
-------------------

The checks are made in the order of the table. Every TLP has exactly one
outcome, and TLPs leave the parser in the order in which they arrived.

.. list-table::
   :header-rows: 1
   :widths: 38 42 20

   * - TLP
     - outcome
     - recorded in
   * - any other Fmt and Type
     - dropped whole, no completion
     - 0x2802, status bit 1
   * - MWr whose enables are not contiguous
     - dropped
     - 0x2801, status bit 0
   * - MWr with L over 64 (including L = 0)
     - dropped
     - status bit 3
   * - MRd with L over 128 (including L = 0)
     - Cpl with status UR
     - 0x2804, status bit 3
   * - MWr that hits no window, or whose QP is not active
     - dropped
     - 0x2803, status bit 2
   * - MRd that hits no window
     - Cpl with status UR
     - 0x2804
   * - MRd whose QP is not active
     - Cpl with status CA
     - 0x2805
   * - MWr that hits a window of an active QP
     - one RDMA WRITE Only packet
     - window counts
   * - MRd that hits a window of an active QP
     - one RDMA READ Request
     - window counts

The window counts (offsets 5 and 6) count each MWr and MRd that passes the
format checks and hits the window, whether its QP is active or not. The byte
count adds the byte length of each one.

RDMA request packets on mac_tx
==============================

Packets are in network byte order. Wire byte 0 is in lane 0 of the first
beat, and multi-byte fields have their most significant byte first. Each
request packet is a BTH and a RETH (28 bytes), followed by the payload for a
WRITE.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - bytes
     - field
     - value
   * - 0
     - opcode
     - 0x0A RDMA WRITE Only, 0x0C RDMA READ Request
   * - 1
     - SE, M, PadCnt[1:0], TVer[3:0]
     - PadCnt in bits [5:4], other bits 0
   * - 2, 3
     - P_Key
     - register 0x1003
   * - 4
     - reserved
     - 0
   * - 5 to 7
     - destination QP
     - send-side QP register 3
   * - 8
     - AckReq, reserved
     - 0x80
   * - 9 to 11
     - PSN
     - the first PSN of the packet
   * - 12 to 19
     - virtual address
     - T for a WRITE, T - lead for a READ
   * - 20 to 23
     - R_Key
     - send-side QP register 2
   * - 24 to 27
     - DMA length
     - byte length for a WRITE, D for a READ
   * - 28 on
     - payload (WRITE)
     - the enabled bytes in address order, then zero padding

A WRITE carries the byte length n of its MWr, 1 to 256 bytes. Payload byte j
is the TLP byte at header size + start + j. The padding is (4 - n mod 4) mod
4 zero bytes, PadCnt gives their number, and the packet is 28 + n + PadCnt
bytes long. A 256-byte WRITE is 284 bytes, or 9 beats.

A READ Request is 28 bytes, one beat. Its DMA length D and lead are set from
the byte length n and the first byte address A:

- when ``A[1:0]`` + n is 256 or less, lead = 0 and D = n
- otherwise lead = ``A[5:0]`` and D = n + lead, so the READ starts at the
  64-byte aligned address at or below A

The READ takes ceil(D / 256) PSNs, 1 to 3, and D is at most 575.

PSNs and counts
---------------

The PSN of a packet is the next PSN of its QP (send-side register 0), and
the next PSN then advances by 1 for a WRITE or by the PSN count of a READ.
Bytes sent (register 1) adds the byte length of each WRITE and wraps at
2\ :sup:`32`. Back-to-back TLPs on one QP give the same PSNs and counts as
one-at-a-time processing.

A READ is issued only while its QP has fewer READs outstanding than its limit
(register 4, where 0 means 16), and only when the outstanding-read table
(ORT, 128 entries) has a free entry. A READ is outstanding from its issue
until its last response is accepted or its CA is sent. The outstanding-read
count (register 7) rises by 1 at each issue and falls by 1 at each such end,
and nothing else but a ring write changes it. The TX path keeps the order of
pcie_rx, so a READ that waits holds all later TLPs of all QPs.

CRC
---

mac_tx_crc is a CRC-32 with the reflected IEEE 802.3 polynomial (table form
0xEDB88320), initial value 0 and no final inversion. It covers all bytes of
the packet in wire order, padding included, with byte 4 taken as 0xFF. Each
byte updates the CRC register c as ``c = table[(c ^ byte) & 0xFF] ^ (c >>
8)``, and bit 0 of c leaves on ``mac_tx_crc[0]``.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - example
     - packet bytes (hex, wire order)
     - mac_tx_crc
   * - READ, 64 bytes
     - 0c00ffff 00000005 80000100 00000000 12345000 00001234 00000040
     - 0x84C56746
   * - WRITE, 2 bytes
     - 0a20ffff 00000005 80000101 00000000 12345002 00001234 00000002
       aabb0000
     - 0xD7146044

mac_tx_error is 0 on all beats except the one described under Resets.

Back-pressure
-------------

While mac_tx_tready is low, the block keeps taking TLPs on pcie_rx until the
TX FIFO (64 beats) and the beat registers in front of it are full, and then
holds pcie_rx_tready low. No TLP is lost. From an idle block with
mac_tx_tready low from the start, a stream of MWrs of up to 4 bytes to an
active QP (one beat as TLP and as packet) is held off after the number of
TLPs in the table, which depends on the idle cycles between the TLPs on
pcie_rx.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - idle core_clk cycles between TLPs
     - TLPs taken
   * - 0
     - 85
   * - 1
     - 83
   * - 2 or more
     - 81

Packets received on mac_rx
==========================

The MAC removes the ICRC before the block sees a packet. A packet whose last
beat has mac_rx_error set, or that is longer than 9 beats, is dropped whole
and has no effect. The block sees nothing of a packet until all its beats
are in.

Packets wait in the RX FIFO, which holds 64 beats. The mac side counts a
beat as held from the edge that takes it until it sees, through the pointer
synchronizer, that the core side has read it. When the beat taken at a
rising edge of mac_clk makes 62 beats held, mac_rx_tready goes low at the
second edge after it and stays low while 62 or more are held. With
mac_rx_tvalid high throughout, the FIFO therefore takes 64 beats that the
core side has not read before it holds off, wherever its pointers stand.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - opcode
     - packet
     - header, payload
   * - 0x11
     - Acknowledge
     - BTH and AETH, 16 bytes
   * - 0x0D
     - READ Response First
     - BTH and AETH, 256 payload bytes
   * - 0x0E
     - READ Response Middle
     - BTH, 256 payload bytes
   * - 0x0F
     - READ Response Last
     - BTH and AETH, the rest of the READ padded to 4 (PadCnt)
   * - 0x10
     - READ Response Only
     - BTH and AETH, the whole READ padded to 4 (PadCnt)

The local QP is in BTH bits [6:0] of the destination QP field, and the PSN in
bytes 9 to 11. AETH byte 0 is the syndrome. Bits [7:5] = 000 is an ACK,
and 011 is a NAK, with bits [4:0] = 0 for a PSN sequence error and any other
value fatal. The MSN is ignored.

A packet is unexpected, and is dropped and counted in 0x4803, when any of
these hold:

- the opcode is not one of the five above
- destination QP bits [23:7] are not zero
- the QP is not active
- an Acknowledge is not 16 bytes long, has a non-zero PadCnt, or has a
  syndrome that is neither ACK nor NAK
- a READ response finds no outstanding READ of its QP
- a READ response at the expected PSN has the wrong opcode for its place in
  the READ, or is a First or Middle that does not carry 256 bytes

A Last or Only response must carry the rest of its READ. The block
does not check that length, and the CplD of a response that breaks the rule
is not defined.

A mac reset clears the RX FIFO, and can cut a packet of which the core side
has already taken some beats. The rest of that packet never arrives and the
packet has no effect. It gets no CplD, does not change the ack side, and is
not counted, whatever its PSN. A packet that was already unexpected when it
started stays counted in 0x4803. The next packet after the clear is handled
as usual, so a copy of the cut response that arrives later is accepted if it
is at the expected PSN.

Acknowledgement
---------------

The ack side of a QP holds its last acked PSN, rewind PSN and retry count
(ack-side registers 0 to 2). Messages for a QP are handled one at a time, in
arrival order. Let e be the expected PSN of the oldest outstanding READ of
the QP, that is its first PSN plus the number of its responses accepted so
far.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - message
     - handling
   * - ACK at PSN a
     - If a READ is outstanding and e is at or before a, the read fence
       applies (below). Otherwise last acked becomes a when a is after it.
   * - NAK sequence error at p
     - Counted in 0x4804. If a READ is outstanding and e is at or before
       p - 1, the read fence applies. Otherwise last acked becomes p - 1 when
       that is after it, and a resend from p is requested.
   * - fatal NAK
     - Counted in 0x4805. The QP enters the error state.
   * - READ response at e
     - Accepted when its opcode and length fit. Last acked becomes e
       when e is after it, and a CplD is sent.
   * - READ response before e
     - A duplicate. Dropped and counted in 0x4800, nothing else changes.
   * - READ response after e
     - A response was lost. Dropped and counted in 0x4801, then handled as a
       NAK sequence error at e (without the count in 0x4804).

The read fence handles the message as a NAK sequence error at e. Last acked
becomes e - 1 when that is after it, and a resend from e is requested. The
fence keeps an ACK for a later WRITE from acknowledging a READ whose
response was lost. The last acked PSN never moves backwards.

The retry count is set to 0 whenever last acked advances, and is raised by 1
at each resend request that the resend slot takes. A message that both
advances last acked and requests a resend leaves the count at 1. When the
slot is free and the count already equals the retry limit (0x1001), the
request puts the QP in the error state instead, and no resend takes place.
With the reset limit of 7, the eighth resend request in a row without
progress fails the QP. The rewind PSN is set to p at each resend request
that the slot takes.

Resend and timeout
------------------

There is one resend slot for the whole block. It is busy from the cycle in
which it takes a request until that resend has finished its scan. A request
that finds it busy is dropped and counted in 0x4802, raises no retry and
leaves the rewind PSN as it was. Only the resend request is dropped. The
message still moves last acked, which clears the retry count. The timeout
recovers such a request.
The ports do not show the end of a scan, but bit 16 of 0x1004 reads 1 while
a resend runs or waits.

A resend of QP q from PSN p works as follows:

- pcie_rx is held off after the TLP in progress, and no new packet enters
  the replay buffer until the resend ends
- the stored packets are checked, oldest first, and each packet of q
  whose last PSN (first PSN + PSN count - 1) is at or after p is sent
  again, whole and bit-identical to the first copy, CRC included
- a packet freed by an acknowledgement before the scan reads its header is
  not sent again, and the scan goes on at the oldest stored packet. A
  packet whose header the scan has read is sent whole
- when q is disabled or enters the error state during the resend, no packet
  whose header the scan reads after that is sent, even if q is enabled
  again before the resend ends
- packets of other QPs are not sent again, and a packet already on its way
  to mac_tx is finished before the first resent packet
- a packet that was stored before the resend began but had not yet started
  towards mac_tx leaves after the resend, so its resent copy can come first
  and the responder takes the later copy as a duplicate
- ORT entries of resent READs stay, and their repeated responses below e
  are dropped as duplicates

A READ that was partly answered before p is therefore sent again whole.
Its completions can then carry data from both sides of a later MWr to the
same remote bytes, answered partly before and partly after the resend. PCIe
allows such a torn read across completions, so the host must not rely on a
multi-completion read being atomic.

The timeout watches the oldest stored packet. When it has not been freed for
the number of core cycles in 0x1000, while packets are stored and no resend
is running or waiting, the QP of that packet gets a resend from its last
acked PSN + 1. This counts as a retry like any other resend request. The
timer then starts again from zero as soon as the ack pipe has taken the
timeout, a few core cycles before its request reaches the resend slot and
more while ACKs, NAKs and READ responses pass. A timeout shorter than that
can raise a second request for the same QP, which is dropped and counted in
0x4802 when it finds the slot busy. The timer also restarts from zero when a
resend ends.

A stored packet is freed when the last acked PSN of its QP is at or after
the last PSN of the packet, when its QP is not active, or when it was stored
before its QP last went down. Packets are freed in order, so one
unacknowledged packet keeps every later packet stored.

Error state and disabled QPs
----------------------------

A QP enters the error state on a fatal NAK or when its retries run out, and
is disabled by a ring write to its qp_state register. In both cases:

- each outstanding READ of the QP gets one Cpl with status CA, counted in
  0x4806, and stops being outstanding
- its stored packets are freed as they become the oldest, also after the QP
  is enabled again, and a resend never sends them
- later TLPs to it are handled as in the TLP outcome table, and packets
  received for it are unexpected

An MRd accepted on pcie_rx ends with one of these: CplDs that
deliver all its bytes, a Cpl with status UR or CA, or CplDs for part of its
bytes followed by a Cpl CA for the rest. This holds also for an MRd that is
inside the block when its QP goes down.

The context of a QP is not reset. The ring master configures a QP while it
is disabled, writes last acked PSN = next PSN - 1, and then enables it. A
write of 0b10 to qp_state clears the error state and leaves the QP disabled.

Completions on pcie_tx
======================

Completions use a 3 DW header, one DW per four lanes as on pcie_rx. Fields
not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - DW
     - bits
     - field
   * - 0
     - [31:29], [28:24], [22:20], [13:12], [9:0]
     - Fmt 010 (CplD) or 000 (Cpl), Type 01010, TC, Attr[1:0], Length in DW
       (0 for Cpl)
   * - 1
     - [31:16], [15:13], [12], [11:0]
     - completer ID (0x1002), status (000 SC, 001 UR, 100 CA), BCM = 0,
       byte count
   * - 2
     - [31:16], [15:8], [6:0]
     - requester ID, tag, lower address

The requester ID, tag, TC and Attr[1:0] are those of the MRd, in every
CplD, Cpl UR and Cpl CA. A Cpl is one beat of 12 bytes. A CplD carries its
data from byte 12 and its ``tkeep`` covers 12 + 4 x Length bytes. Unused
lanes of the data DWs are zero.

CplD from READ responses
------------------------

Each accepted response k (0 for the first) of a READ gives one CplD with
status SC, in PSN order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - value
   * - data bytes b\ :sub:`k`
     - the payload bytes of response k, less lead for k = 0
   * - byte count
     - byte length n less the data bytes of the earlier CplDs
   * - lower address
     - ``A[6:0]`` for k = 0, else ``(A - lead)[6:0]``
   * - lane offset
     - ``A[1:0]`` for k = 0, else 0
   * - Length
     - ceil((lane offset + b\ :sub:`k`) / 4)
   * - data
     - payload byte i (after the lead is dropped) at CplD byte 12 + lane
       offset + i

Every CplD of a READ with more than one response, except the last, ends on a
64-byte boundary. For example, a 512-byte MRd at 0x1020 becomes a READ with
lead 32, D = 544 and three PSNs. Its CplDs carry 224, 256 and 32 bytes, with
byte counts 512, 288 and 32 and lower addresses 0x20, 0x00 and 0x00. A
256-byte MRd at 0x2042 (Length 65, first BE 1100, last BE 0011) has
``A[1:0]`` + n = 258, so it becomes a READ with lead 2, D = 258 and two
PSNs. Its CplDs carry 254 and 2 bytes, with Lengths 64 and 1, byte counts
256 and 2 and lower addresses 0x42 and 0x40. A one-byte MRd at 0x1002 gets
one CplD with Length 1, byte count 1, lower address 0x02 and its byte in
lane 14.

Cpl without data
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - cause
     - status
     - byte count
     - lower address
   * - MRd that hits no window, or too long
     - UR
     - byte length n
     - ``A[6:0]``
   * - MRd to a QP that is not active
     - CA
     - byte length n
     - ``A[6:0]``
   * - outstanding READ of a QP that goes down
     - CA
     - n less the bytes already delivered
     - as for the next CplD

Order of completions
--------------------

The CplDs of one MRd leave in address order, and a CA that ends an MRd comes
after its CplDs. Completions are whole TLPs and never interleave. The order
of completions that belong to different MRds is free, so a UR or CA from the
parser can pass CplDs of an earlier MRd. An MRd sees the data of all
earlier MWrs to the same QP, since the fabric executes one QP in PSN order.
Across QPs the order at the remote memory is free.

Ring
====

A frame is two consecutive words with ring_in_valid high, a header and then
a data word. Idle cycles may separate frames. A word counter tells the
header from the data. It follows ring_in during a ring reset too and is
cleared by an idle cycle, so framing is kept across the reset. A frame whose
header arrives while the ring reset is asserted is dropped whole, and its
data word is not passed on.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - [31:24]
     - node
     - the node addressed
   * - [23]
     - write
     - 1 for a write, 0 for a read
   * - [22]
     - response
     - 0 in a request, 1 in a response
   * - [21:20]
     - status
     - 00 OK, 01 PENDING, 10 BUSY, 11 ERROR (0 in a request)
   * - [19:16]
     - reserved
     - 0
   * - [15:0]
     - address
     - register word address

Every word sampled on ring_in at one rising edge of ring_clk is driven on
ring_out after the next rising edge, so a frame keeps its slots. A frame
with response = 1, or for another node, is passed on unchanged. A request
for this node (node equal to ring_node_id, response = 0) is answered in its
own slots. The answer has response = 1, the status, the same node, write
bit and address, and as data the read data of an OK read, zero for a read
with another status, or the write data echoed for a write.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - request
     - answer
   * - ring-local register (0x0000 to 0x0002)
     - OK, executed at once
   * - other address in 0x0000 to 0x0FFF
     - ERROR, a write is ignored
   * - core address while the core is in reset, and until the
       core-in-reset flag has been seen low (it lasts 16 core cycles longer
       than the reset and crosses in up to 3 ring cycles)
     - ERROR, not executed
   * - core address while a core access is in flight, or after a ring
       reset until the core has answered the last request sent before it
     - BUSY, not executed
   * - core write
     - OK, the write is started (posted)
   * - core read
     - PENDING, the read is started
   * - core read of the address whose result is held
     - OK with the data, or ERROR if the core found no register there, and
       the result is released
   * - any other core request while a result is held
     - the held result is discarded and the request handled as above

Only one core access is in flight at a time. A posted write has reached its
register before a later core access is started, so a read that was answered
PENDING after a write returns the written value. A core access to an address
with no register, or to a target that does not answer within 256 core
cycles, ends with an error. For a read the held result then gives ERROR,
and a write with an error changes nothing and is not reported. An access
that ends with this error is never executed later. A send-side access
(0x3000 to 0x3FFF) can wait that long behind a READ held at its read limit
(see Where requests meet). Behind a held READ the send pipe takes one
send-side access, and only if no TLP waits behind the READ. The access keeps
that place until the READ moves. A write of offsets 2 to 6 that it takes is
executed and answered OK at once. Any other access, and every access that
finds the place taken, ends with ERROR and leaves the fields unchanged.
Offset 7 does not enter the send pipe and is answered at once. A core reset
drops an access in flight and a held result. A ring reset drops a held
result and forgets a pending read, but a core access already sent is still
executed. The handshake toggles are not reset and only a core reset makes
them agree, so a ring master must not rely on core accesses before the first
core reset.

For example, node 3 reads 0x1000 with the frame 0x03001000, 0x00000000. The
first answer is 0x03501000, 0x00000000 (PENDING). A later identical frame is
answered 0x03401000, 0x00001000 (OK, the reset timeout of 4096).

Registers
=========

Addresses are 16-bit word addresses, and each register is one 32-bit word.
Bits not listed read 0 and are ignored on write. A read of an address with
no register ends with ERROR (a core address through the held result), and a
write there changes nothing (a core write is still answered OK). Counters
are 32 bits, wrap, are cleared by a write of any value and by the core
reset. Status bits marked W1C are
cleared by writing 1. A count or status bit that is set in the same cycle
as its clear may be kept or lost (order free).

Ring-local (0x0000)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - address
     - access
     - reset
     - contents
   * - 0x0000
     - RO
     - 0x52540001
     - ID
   * - 0x0001
     - RW
     - 0
     - scratch
   * - 0x0002
     - RO
     -
     - [0] core in reset, [1] core access in flight, [2] read result held

The ring reset resets these. A core reset changes only bits [0] to [2] of
0x0002.

Core configuration (0x1000)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - address
     - access
     - reset
     - contents
   * - 0x1000
     - RW
     - 4096
     - [23:0] ack timeout in core cycles, 5 or more
   * - 0x1001
     - RW
     - 7
     - [2:0] retry limit
   * - 0x1002
     - RW
     - 0
     - [15:0] completer ID
   * - 0x1003
     - RW
     - 0xFFFF
     - [15:0] P_Key
   * - 0x1004
     - RO
     -
     - [10:0] replay buffer occupancy in beats, [16] resend running or
       waiting
   * - 0x1005
     - RO
     -
     - [6:0] TX FIFO words as seen from core_clk, [22:16] read 0

The TX FIFO level of 0x1005 is exact only while the FIFO is idle, and reads
0 when it is empty. The RX FIFO passes only whole-packet counts to the core
side, so it has no word level there, and bits [22:16] read 0.

Windows (0x2000 + 16w)
----------------------

Window w, for w below WINDOWS (4 in this build), has these registers at offset n.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - n
     - access
     - reset
     - contents
   * - 0
     - RW
     - [0] = 0
     - [0] enable, [13:8] log2 size S (12 to 40), [22:16] QP
   * - 1
     - RW
     -
     - base[31:0]
   * - 2
     - RW
     -
     - base[63:32]
   * - 3
     - RW
     -
     - remote offset[31:0]
   * - 4
     - RW
     -
     - remote offset[63:32]
   * - 5
     - counter
     - 0
     - TLPs that hit
   * - 6
     - counter
     - 0
     - bytes of the TLPs that hit

Base bits below S are ignored. Fields without a reset value hold anything
after a core reset until they are written.

Parser (0x2800)
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - address
     - access
     - contents
   * - 0x2800
     - W1C
     - sticky status: [0] non-contiguous MWr dropped, [1] unsupported TLP
       dropped, [2] MWr to no window or to a QP that is not active dropped,
       [3] oversize TLP
   * - 0x2801
     - counter
     - non-contiguous MWr dropped
   * - 0x2802
     - counter
     - unsupported TLPs dropped
   * - 0x2803
     - counter
     - MWr to no window or to a QP that is not active dropped
   * - 0x2804
     - counter
     - UR completions sent
   * - 0x2805
     - counter
     - CA completions sent by the parser

Send-side QP fields (0x3000 + 16q)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - n
     - access
     - contents
   * - 0
     - RW
     - [23:0] next PSN
   * - 1
     - RW
     - [31:0] bytes sent
   * - 2
     - RW
     - [31:0] R_Key
   * - 3
     - RW
     - [23:0] destination QP
   * - 4
     - RW
     - [4:0] outstanding-read limit, 1 to 16, 0 means 16
   * - 5
     - RW
     - [31:12] remote base[31:12], bits [11:0] read 0
   * - 6
     - RW
     - [31:0] remote base[63:32]
   * - 7
     - RW
     - [4:0] outstanding-read count, reset 0, never goes below 0

Offsets 0 to 6 are not reset. Next PSN is written only while the QP is
disabled, and it may take any value. Packets that the QP stored before it
was disabled are freed whatever PSNs the new fields give.

Ack-side QP fields (0x4000 + 16q)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - n
     - access
     - contents
   * - 0
     - RW
     - [23:0] last acked PSN
   * - 1
     - RW
     - [23:0] rewind PSN, the p of the last resend request taken
   * - 2
     - RW
     - [2:0] retry count

These fields are not reset. A write of the last acked PSN also sets the low
13 bits that the replay buffer uses to free packets.

RX counters (0x4800)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - address
     - counter
   * - 0x4800
     - duplicate READ responses dropped
   * - 0x4801
     - READ responses that showed a lost response
   * - 0x4802
     - resend requests dropped because the slot was busy
   * - 0x4803
     - unexpected packets dropped
   * - 0x4804
     - NAK sequence errors received
   * - 0x4805
     - fatal NAKs received
   * - 0x4806
     - CA completions sent for outstanding READs

QP state (0x5000 + q)
---------------------

A read returns [1] error and [0] enable. A write sets enable from bit 0 and
clears the error state when bit 1 is 1. The core reset disables all QPs and
clears all error states.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, a check may rely only on the
outcome of one order or the other.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - back-to-back TLPs on one QP
     - As if handled one at a time, with consecutive PSNs by PSN count,
       exact bytes sent and the read limit counted with the READs just
       ahead. No bubble is inserted.
   * - READ issue and the end of a READ of one QP in one cycle
     - Both apply to the outstanding-read count.
   * - configuration write to a send-side field of a QP with traffic
     - Ordered with the TLPs of that QP. Each packet sees the register
       wholly before or wholly after the write, and the point in the TLP
       stream is free. Next PSN is excepted, since it is written only while
       the QP is disabled.
   * - configuration write to a window register with traffic
     - Each TLP sees the register before or after the write, and the point
       is free. A TLP between the two halves of a 64-bit field sees one half
       updated, so windows are changed while disabled.
   * - configuration write to P_Key or the completer ID with traffic
     - Each packet or completion sees the register before or after the
       write, in stream order, and the point is free.
   * - configuration write to an ack-side field with messages
     - Ordered with the messages of that QP, and the point is free.
   * - ring write to the outstanding-read count in the cycle of an issue
     - The order is free.
   * - ring write to qp_state in the cycle in which the QP fails
     - The order is free.
   * - last response of a READ against its QP going down
     - The READ ends exactly once, with its last CplD or with a CA for the
       rest, and the CA comes after the CplDs already sent. A response
       decided in the cycle of the CA sweep, or the cycle after, is dropped
       and counted in 0x4803, and the READ gets the CA. For a fatal NAK
       taken between the First and the Last of a READ, the order is free.
       Either the Last is accepted (both CplDs, no CA), or it is dropped and
       counted in 0x4803 and the MRd gets the CplD of the First and then a
       CA for the rest. The last acked PSN stays at the PSN of the First.
   * - ACK, NAK or response against the send pipe
     - They do not contend or wait for each other, and messages do not
       stall pcie_rx.
   * - acknowledgement against freeing in the same cycle
     - The packet is freed in that cycle or a later one (order free).
   * - NAK, lost response or read fence while a resend runs or waits
     - Only the resend request is dropped, and it is counted in 0x4802. The
       message still moves last acked, which clears the retry count. The
       timeout recovers the resend. This holds for the QP being resent too.
   * - timeout while a resend runs or waits
     - No timeout is raised.
   * - ORT full
     - The READ waits, pcie_rx is held off, and no TLP is lost. Intake
       resumes when the oldest entry is freed.
   * - outstanding-read limit reached
     - The READ waits until a READ of its QP ends, and all later TLPs
       wait with it. A send-side register access behind it is handled as
       given under Ring.
   * - replay buffer full
     - A packet waits until the free beats cover all its beats, pcie_rx is
       held off, and no TLP is lost.
   * - QP goes down with its TLPs inside the block
     - An MWr leaves as a WRITE or is dropped (free). An MRd gets CA from
       the parser or becomes a READ that ends with CA or its CplDs.
   * - Cpl from the parser against CplDs
     - Sent between TLPs, and the order is free.
   * - two ring requests for core registers
     - One at a time. The second is answered BUSY.

Ports during reset
==================

No port takes a transfer while the logic behind it is in reset. The plan
gives what each reset clears and its minimum length.

The ports of a domain are quiet from the fourth rising edge of its clock
after its reset pin falls (synchronizer, zone register and port register).
The mac ports follow a core reset, and the FIFO side of the core follows a
mac reset, through the FIFO reset handshake. They are quiet after at most 4
edges of the resetting clock and 4 edges of their own. The ring node answers
ERROR for core addresses after at most 4 core_clk and 4 ring_clk edges.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - ports
   * - core
     - pcie_rx_tready and pcie_tx_tvalid low. mac_rx_tready and
       mac_tx_tvalid low, except that a packet already started on mac_tx is
       ended by one more beat with mac_tx_tlast and mac_tx_error high and
       mac_tx_tkeep all ones (its data and CRC are not defined). Nothing
       else leaves during the clear. A beat that is waiting on
       mac_tx for tready stays unchanged until it is taken, and the error
       beat follows it unless it had tlast. Ring requests for core
       addresses answer ERROR.
   * - mac
     - mac_rx_tready and mac_tx_tvalid low. pcie_rx is held off once the
       pipeline in front of the TX FIFO is full.
   * - ring
     - ring_out_valid low and ring_in ignored.

The MAC is not reset with the core. A packet that was open on mac_rx when a
core reset cleared the RX FIFO is dropped up to and including its tlast. Its
remaining beats are taken once mac_rx_tready is high again, have no effect
and are not counted.

While mac_tx_tvalid is low, mac_tx_tlast, mac_tx_tkeep and mac_tx_error
are 0 and mac_tx_tdata is not defined, with one exception. A beat that is
taken during a core reset (the error beat, or a beat that was waiting for
tready) leaves its tlast, tkeep and error on the port until the mac side of
the TX FIFO leaves its clear. They return to 0 at the fifth rising edge of
mac_clk after the fifth rising edge of core_clk that sees core_rst_n high.
This holds for a core reset of at least its minimum length, with mac_rst_n
high throughout.
