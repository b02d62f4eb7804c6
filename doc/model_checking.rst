===============================================
Model checking of the replay and ordering rules
===============================================

We checked the replay, acknowledgement and read-completion rules with two
Murphi models. The message model
(``model/murphi/messages.m``) follows whole packets between the requester
and an RC responder over a lossy fabric. The pipeline model
(``model/murphi/pipeline.m``) follows the same rules cycle by cycle through
the context pipes, the counters, the ORT and the replay buffer. Both run
under rumur with two threads, and ``make model`` runs every configuration
below and fails on any error.

Message model
=============

The requester keeps, per QP, the next PSN, the last acked PSN, the retry
count, the error state and the outstanding-read counter. It shares one
replay buffer (packets in issue order, counted in beats) and one ORT (entries
in issue order, each with its responses received) between the QPs. It
applies the rules of the interface note: the read fence on ACK and NAK, the
expected-PSN check on READ responses, the retry count with its limit, the
single resend slot, the timeout from the last acked PSN + 1 and the CA sweep
on entering the error state. The ORT and the ack shadow keep low PSN bits
only, as the hardware does, and every compare made on them is checked
against the full PSN.

The responder executes requests at its expected PSN in order, answers a
WRITE with an ACK and a READ with First, Middle and Last or Only responses.
A duplicate WRITE is acknowledged again, at its own PSN or at the newest one,
and a duplicate READ is executed again. The first packet ahead of the
expected PSN gets one NAK sequence error, later ones are dropped until the
gap is filled. Once per run the responder may answer with a fatal NAK.

Each QP has its own channel in each direction. Both directions may lose a
packet at any time, the return direction may deliver a message twice, and
neither reorders. A message that the requester cannot expect in its state
is an error of the model. The only messages dropped silently are those the
rules drop: a READ response below the expected PSN, a READ response at or
below the last acked PSN when no READ is outstanding, and any message for a
QP in the error state.

The model checks:

- every MRd ends with all its CplDs in order, or with a CA after a prefix of
  them, and never gets anything more
- a READ never returns data older than an MWr issued before it on its QP
- the responder writes every MWr once and in issue order, and at rest all
  MWr of a QP not in the error state have been written
- the last acked PSN stays below the expected PSN of every outstanding READ,
  and an outstanding READ stays in the replay buffer
- a packet is freed only when its QP is in the error state or its last PSN is
  acknowledged, and a READ only when all its responses are in
- the outstanding-read counter equals the number of outstanding READs
- some rule is enabled in every state until rest, and in the recovery run a
  state at rest stays reachable from every state

Pipeline model
==============

One rule firing is one core cycle. Every register reads the values of the
cycle before and the rule writes the next ones, with the host intake and
one fabric event chosen freely in each cycle. The model contains:

- the send pipe on ctx0: the QP number as the read address, the macro cycle
  into the read register, the update stage (next PSN + PSN count, bytes sent
  + length) with its forward select from the two updates in flight, and the
  write back, which also writes the packet header into the buffer and
  allocates the ORT entry of a READ
- the ack pipe on ctx1 with the same stages (last acked PSN, rewind PSN,
  retry count), the resend request and error decisions in its update stage,
  and the ack shadow written at write back
- the outstanding-read counter of each QP in flops, raised by the send pipe
  and lowered by the read tracker in the same cycle, and the READ held at
  the update stage while its QP is at the limit
- the replay buffer with a start-of-packet bit per beat, W and T with wrap
  bits, banks taken from the low address bits, and a two-beat WRITE written
  over two cycles
- the free walker, with a two-cycle header read, the next header found from
  the start-of-packet bits, and freeing in order against the ack shadow
- the resend walker, reading each header (two cycles) and each further beat
  it resends, sharing the banks with the writes and the free walker
- the ORT as a circular table freed in order at its tail, with the
  oldest-live-entry search per QP from the tail, the read fence on
  arrival, and the CA sweep when a QP enters the error state

Each pipe is compared with a sequential model that applies the same updates
one at a time in arrival order. The checks are:

- the value selected at each update stage equals the sequential value
- the counter never passes its limit or goes below zero, and equals the live
  ORT entries of its QP plus a READ between the update stage and its
  allocation
- a freed packet is the oldest one, written whole, and acknowledged or of a
  QP in the error state, and the shadow is never ahead of the acked PSN
- the resend walker visits every packet from T to the last one written, in
  order, sends exactly those of its QP whose last PSN is at or after p, and
  never sends data that has been overwritten
- a response's ORT search finds the oldest open READ of its QP
- every READ ends once, with data or with CA, and no ORT entry of a QP in the
  error state stays live
- the buffer and the ORT never overflow, two buffer writes never fall in
  one cycle, and some rule changes the state until rest. In the progress
  run a state at rest stays reachable from every state.

Sizes and runs
==============

Both models use two QPs. PSNs are taken modulo 32 (message model) or 16
(pipeline model) and start two or three below the wrap, so every run
crosses it.
The message model keeps 4 low bits in the ORT and the shadow, scaled from 13,
so its compares are those of the hardware at a smaller span. Three host
requests are the smallest count at which an MRd, a later MWr on the same QP
and a packet of the other QP collide in the buffer and the ORT.

.. list-table::
   :header-rows: 1
   :widths: 18 52 14 16

   * - run
     - sizes and settings
     - states
     - time (s)
   * - messages main
     - 3 requests (MWr or MRd of 1 or 3 PSNs), buffer 4 beats (MWr 2, MRd 1),
       ORT 3, read limit 2, retry limit 1, channels 2 and 3 deep, one
       duplicate, one fatal NAK
     - 4,668,785
     - 82
   * - messages recovery
     - as main, without retry limit, fatal NAK or duplicate, with the
       progress proof
     - 2,220,964
     - 93
   * - pipeline context
     - 3 requests (MWr or 2-PSN MRd), read limit 1, ORT 2, ACK, responses and
       fatal NAK, free walker and resend reduced to their effect
     - 2,482,645
     - 96
   * - pipeline ack
     - 2 requests of any kind, every fabric event and the timeout
     - 816,607
     - 31
   * - pipeline replay
     - 3 requests (MWr or 1-PSN MRd), buffer 4 beats in 2 banks, free and
       resend walkers in full, no address stage, read limit 2, no fatal NAK
       or timeout
     - 1,887,895
     - 73
   * - pipeline progress
     - as replay with 2 requests, read limit 1, with the progress proof
     - 114,453
     - 15

The times are for two threads on a 2 GHz Xeon, checking only. The message
model takes about three minutes and the pipeline model about four, and
compiling the six verifiers adds about three.
The progress proof of rumur is slow, so the larger runs check only that no
state is stuck.

``make model-drafts`` turns single rules back to an earlier draft and
requires each to be rejected with its own error. All 13 are rejected, 12 of
them within 10 s and the skip rule after 105 s.

What the models leave out
=========================

- More than three requests, the 2-PSN READ in the message model, and more
  than two QPs. The 128-entry tables, the 1024-beat buffer and the 24-bit
  PSNs are represented only by the scaled compares.
- A timeout while a packet of the QP is on the wire. The message model
  fires the timer only on a quiet QP, so an early timeout (a timer shorter
  than a round trip) is not covered.
- Duplicates on the request path, and the progress proof together with
  duplicates on the return path.
- The order on mac_tx between resent and new packets (tx_merge), the CRC,
  the RX and TX FIFOs, resets and configuration writes through the pipes.
- The read tracker decides a response from its flops in one cycle. The RTL
  spreads the search over several stages, and its forwarding is not
  covered here.
- In the pipeline runs, the interaction of the full walkers with the fatal
  NAK and the timeout, and of the address stage with the walkers. The
  context run reduces the walkers to freeing the packet at T as soon as the
  shadow covers it.

Findings and decisions
======================

No decided rule failed a check. The drafts that the decisions replaced were
all rejected, and the pipeline model found three rules that the plan left
open. Each row is a directed case for the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - id
     - case
     - rule or outcome
   * - M1
     - MRd at P, MWr at P+1, the READ response lost, ACK P+1 arrives
     - Read fence: resend from P, the READ completes once. Without the fence
       the ACK frees the READ and it never completes.
   * - M2
     - The same with a NAK at P+1 after a lost MWr
     - The fence applies to NAKs too, at p - 1.
   * - M3
     - 3-PSN READ, First accepted, Middle lost, Last arrives
     - NAK at the Middle PSN. The resend selects by last PSN, so the READ is
       sent again whole and the repeated First is dropped. Selecting by first
       PSN leaves the READ unanswered for ever.
   * - M4
     - Response above the expected PSN matched without a check
     - Rejected: it takes the wrong place in the READ.
   * - M5
     - Duplicate Middle accepted
     - Rejected: a fourth CplD for a 3-PSN MRd.
   * - M6
     - QP enters the error state with a READ outstanding
     - Its ORT entries get CA. Without the sweep the ORT tail stops.
   * - M7
     - Next PSN advanced by 1 after a 3-PSN READ
     - Rejected: the responder answers PSNs the requester never sent.
   * - M8
     - A duplicate MWr acknowledged at its own PSN after a later response
     - The last acked PSN must not move back, or a later duplicate response
       is taken as unexpected.
   * - M9
     - READ response when no READ of the QP is outstanding
     - Dropped when at or before the last acked PSN. Nothing else can occur.
   * - M10
     - Resend request while the slot is busy
     - Dropped without a retry. A message that advances the last acked PSN
       and requests a resend leaves the retry count at 1.
   * - M11
     - 3-PSN MRd answered partly before a resend and partly after, with a
       later MWr to the same QP executed in between
     - The CplDs of one MRd can show data from before and after the MWr.
       A posted write may pass a read, so this is allowed, and the interface
       note should state it next to the order of completions.
   * - P1
     - READ held at the update stage while its QP is at the limit, with an
       update to the same QP one or two cycles ahead
     - With forward registers that follow the last two cycles, the held READ
       loses the update and repeats a PSN. The two forward registers must
       move only when ctx0 is written (as send_context does), or the held
       stage must reload its read register from the select.
   * - P2
     - Second request of a QP two cycles behind the first, another QP in
       between
     - Both updates in flight must be forwarded, in either pipe.
   * - P3
     - MRd past the update stage when a fatal NAK of its QP reaches the ack
       pipe's update stage, allocation in the same cycle as the sweep
     - The entry is allocated live after the sweep and the ORT tail stops.
       An entry allocated for a QP in or entering the error state is done at
       once with CA.
   * - P4
     - The last response of a READ accepted in the cycle in which its QP
       enters the error state
     - The MRd gets its data and a CA. The sweep must leave an entry that a
       response completes in the same cycle, and a CplD accepted in that
       cycle goes out before the CAs.
   * - P5
     - Intake while the pipe holds requests
     - Beats and ORT entries are reserved at the parser for every request in
       the pipe, so nothing past the parser waits for room.
   * - P6
     - Free walker stopped by an unacknowledged header
     - It keeps that header and compares it again every cycle, without a
       new read, and discards the later reads. The next-header search stops
       at W and waits while a packet is being written.
   * - P7
     - Write, resend read and free read on one bank
     - The write goes first, then the resend walker, then the free walker.
   * - P8
     - Resend started while packets are still in the send pipe
     - The scan waits for them and ends at the last packet written, so they
       are resent in order too.
   * - P9
     - Free walker passes the resend walker's position
     - The resend walker moves up to T. Without this it resends a freed,
       acknowledged packet. No beat is overwritten, since the reservation at
       the parser keeps W within one buffer length of T.
