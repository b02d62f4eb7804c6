====================
Design review record
====================

The plan was reviewed by reading it against the requirements, working
concrete cases through it and recomputing its budgets. DR1 to DR13 come from
the first review. DR14 to DR19 come from a second review of the amended
plan, which replaced the descriptor queue of the replay buffer. DR20 and
DR21 were found on the first clock trees (run r05) and reviewed the same way,
and DR22 and DR23 on the figures of the first full pass (run r06).
Each row gives the failing case, the fix now in the plan and the interface
note, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Back-to-back one-beat TLPs on one QP. The free logic read each header
       from the macros before it knew the next one, freed one packet every 3
       to 7 cycles, and intake fell to a third of a beat per cycle.
     - high
     - Free logic that compares with an ack shadow in flops. Its first form,
       a descriptor queue, was replaced under DR19.
     - bench run test=workload, bench run test=stream
   * - DR2
     - A WRITE's first beat is BTH, RETH and four payload bytes, exactly 256
       bits, so the 38 to 45 bits of bookkeeping that the plan added to the
       stored header did not fit.
     - high
     - Packets are stored unchanged except byte 24, the always-zero top byte
       of the DMA length, which keeps the local QP and is cleared on resend.
       PSN and length come from BTH and RETH.
     - bench run test=replay, comparing each resent packet and CRC with
       the original
   * - DR3
     - 32 back-to-back 64-byte MRds on one QP all leave at once, and a
       responder with a limit of 16 answers the excess with a fatal NAK.
     - high
     - Per-QP read limit in ctx2 and a 5-bit outstanding-read counter per
       QP. A READ waits while its QP is at the limit.
     - bench run test=psn, with limits of 3 and 16, where the bench's
       responder fails on a READ over its limit
   * - DR4
     - A 512-byte READ takes PSNs 300 and 301, the next PSN was written as
       301, and the next WRITE was taken as a duplicate and lost.
     - high
     - The next PSN advances by the PSN count of the packet (1 to 3) in the
       same one-cycle add.
     - bench run test=psn, make model
   * - DR5
     - A 2-byte store at 0x1002 arrives as a one-DW MWr with first BE 1100,
       and a whole-DW WRITE overwrites two remote bytes.
     - high
     - VA at the first enabled byte, length from both byte enables, payload
       shift of 0 to 3 more bytes. A non-contiguous MWr is dropped, counted
       and flagged.
     - bench run test=parser
   * - DR6
     - A 512-byte MRd at an address ending in 0x20 gives a first CplD ending
       at 0x120, not on a 64-byte boundary.
     - medium
     - A READ whose bytes and lane offset (``A[1:0]`` + n) exceed 256
       starts at the 64-byte aligned address at or below the request. The lead is kept in the ORT and dropped by the
       completion builder.
     - bench run test=parser, MRds of 1 to 512 bytes at several offsets
   * - DR7
     - R1 (PSN 100) and R2 (PSN 101) are live on one QP, R1's response is
       lost, R2's response is matched to R1, and after a replay a duplicate
       gives the host a second completion.
     - high
     - A count of responses per ORT entry. Only the expected PSN is
       accepted, a lower one is a dropped duplicate, a higher one is handled
       as a NAK at the expected PSN.
     - bench run test=lost, make model
   * - DR8
     - QP 9 fails with a READ in entry 40, which is never done, so the
       in-order ORT tail stops there and all TLPs stall after 127 more
       READs.
     - high
     - A QP that fails or is disabled gets a CA for each live entry, and
       its entries are marked done. Later MRds to it get CA from the parser.
     - bench run test=qp_error, with the responder silent on one QP while
       READs on other QPs complete
   * - DR9
     - After an odd number of accesses a core reset clears the core's copy
       of the request toggle while the ring side still holds 1, and the last
       access is repeated at release. A ring reset alone gives the mirror
       case.
     - medium
     - During a core reset the acknowledge toggle follows the synchronized
       request toggle, so no edge is left at release. A ring reset keeps the
       request toggle, since reloading it would withdraw a request that the
       core may still execute, and the node answers BUSY until the
       acknowledge catches up.
     - bench run test=reset_ring (each reset alone after an odd and an even
       number of accesses), bench run test=reset_sweep
   * - DR10
     - The TX path alone has 11 to 12 beat-wide stages and the block about
       25, some 7,300 flops against 3,072 planned, so the cell and area
       budget was too small.
     - high
     - Budget recounted to about 65,000 cells at 8 windows. The first
       synthesis decides, WINDOWS is set nearest 50,000, and the outline
       comes from the synthesized area plus measured growth.
     - first synthesis cell count and placed utilization in runs/
   * - DR11
     - scan_clk on the west edge was about 260 um from the core clock mux
       and added about 100 ps to a func insertion of 270 to 300 ps.
     - high
     - scan_clk enters beside core_clk at the middle of the south edge. The
       func core tree is budgeted at 280 ps and no offset takes a pin past
       350 ps.
     - the insertion and skew script on the routed tree, both modes and
       corners
   * - DR12
     - The TX FIFO fills at 900 M beats/s and drains at 850 M beats/s, and
       headers grow from 12 or 16 to 28 bytes, so a long run stays below one
       beat per core cycle.
     - high
     - The requirement is held as the core pipeline's rate over bursts
       within the FIFO's slack, and the plan states the sustained bound
       (944 beats per 1000 core cycles without header growth).
     - bench run test=workload (tx_beats_per_kcycle and rx_beats_per_kcycle
       at 1000)
   * - DR13
     - The macros alone draw 78 mW, and an earlier ASAP7 grid that read
       2.7% at 1.6 W/mm2 scales to about 3.4% at 2 W/mm2.
     - medium
     - IR sources only at the feed points of the adapter's grid, with the
       M8 and M9 straps sized from them and densest over the replay group.
     - signoff ir check at the first full run, with the feed points stated
   * - DR14
     - An ACK for a later WRITE arrives after the response of an earlier
       READ on the same QP was lost. It acknowledged the READ, the READ was
       freed from the replay buffer, and its MRd never completed.
     - high
     - Read fence. An ACK or NAK that covers the expected PSN of a live
       READ of its QP is handled as a NAK sequence error at that PSN.
     - bench run test=lost, make model
   * - DR15
     - A 3-PSN READ whose middle response was lost is resent from its
       second PSN. The resend skipped packets whose first PSN was before p,
       so the partly answered READ was never sent again.
     - high
     - A resend skips only packets whose last PSN is before p. The repeated
       responses below the expected PSN are dropped as duplicates.
     - bench run test=lost, make model
   * - DR16
     - A two-DW MWr with first BE 0011 and last BE 1100 enables bytes with a
       gap at the DW boundary, and the one-DW contiguity check let it through
       as one WRITE.
     - high
     - For two DW or more, first BE must be contiguous up to bit 3 and last
       BE contiguous from bit 0. Other MWrs are dropped, counted and
       flagged.
     - bench run test=parser
   * - DR17
     - A one-byte MRd at 0x1002 returned its byte in lane 0 of the data DW,
       where the host reads lane 2.
     - high
     - The first CplD of a READ puts its first byte at lane address[1:0] of
       the first data DW, with Length covering the offset.
     - bench run test=parser, byte and halfword reads at each offset
   * - DR18
     - Completed one-beat READs of one QP piled up behind an unacknowledged
       packet of another QP, the 12-bit ack compare wrapped beyond 2048 PSNs,
       and the READs were taken as unacknowledged.
     - high
     - Ack shadow and the ORT copy of the first PSN widened to 13 bits, a
       range of 4096 against a worst spread of 3069 PSNs.
     - bench run test=stream, with 690 completed 3-PSN READs (2,070 PSNs)
       behind an unacknowledged WRITE of another QP
   * - DR19
     - Short writes alternating between two QPs took one descriptor each,
       and the 64 descriptors throttled intake to the ACK round trip.
     - high
     - Descriptors removed. Start-of-packet bits in flops and header reads
       by the free walker, with the local QP in byte 24 of the stored copy.
     - bench run test=stream
   * - DR20
     - In shift mode scan_clk reaches the mac and ring clock muxes, which sat
       beside their own pins 150 and 340 um from the scan_clk pin. With the
       repair buffers that the placer put on that net, shift insertion at SS
       was 400 ps for mac_clk sinks and 510 ps for ring_clk sinks.
     - high
     - Each clock mux sits at the root of its tree, with a buffer at its
       functional pin. scan_clk has a driver at its pin for the core mux and
       a chain of repeaters, 60 um apart, to each far mux.
     - own clock tree check, shift mode, both corners (runs r05 and r06)
   * - DR21
     - The budget of the core tree left out the clock pin's driver (up to
       50 ps at SS) and the stage delay of 35 to 45 ps per buffer at SS. The
       stock tree builder gave eleven stages and 430 to 570 ps of insertion.
     - high
     - An own tree of equal depth in SLVT cells, with an H-tree trunk, cloned
       clock gates as leaf drivers and a leaf buffer for each macro clock
       pin. Measured 289 to 347 ps at SS with placement parasitics.
     - own clock tree check, func and shift modes, both corners (runs r05
       and r06)
   * - DR22
     - After back-pressure at pcie_tx, the response parser held a fixed
       margin of three beats against the completion builder's room. Once a
       full builder started to drain, intake stayed off for two more cycles,
       and pcie_tx_tvalid fell for two cycles while the RX FIFO held six
       whole packets: 270 beats took 272 cycles in the workload run.
     - medium
     - The parser holds only the beats really on their way (the one being
       written into the builder and the one taken this cycle) against the
       room.
     - bench run test=workload (1000 RX beats per 1000 cycles), RX unit runs
   * - DR23
     - The event counters added a two-bit increment through a 32-bit ripple
       chain that started at the late event flags, and missed setup at SS by
       16.4 ps (u_ack_context.counter).
     - medium
     - The counter plus one and plus two are formed from the counter alone,
       and the increment only selects.
     - signoff slack check, func at SS (runs r06 and r09)
