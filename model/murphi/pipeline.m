-- SIZES
const
  QP_COUNT: 2;
  REQUESTS: 2;
  PSN_MOD: 16;
  PSN_HALF: 8;
  BYTES_MOD: 4;
  BUFFER_BEATS: 4;
  POINTER_MOD: 8;             -- buffer pointers carry a wrap bit
  BANKS: 2;                   -- scaled from 4, bank = beat address low bit
  WRITE_BEATS: 2;
  MAX_READ_PSNS: 2;
  READ_ONE_PSN: true;         -- offer 1-PSN READs as well
  READ_LIMIT: 1;
  ORT_SIZE: 2;
  ORT_POINTER_MOD: 4;
  RETRY_LIMIT: 1;

-- CONFIGURATIONS
-- With REPLAY_DETAIL off, the free walker frees the packet at T as soon as the
-- shadow covers it and a resend request is taken and finished at once, which
-- leaves the context pipes, counters and ORT to be checked on their own.
  REPLAY_DETAIL: true;
  SEND_PIPE_DETAIL: true;     -- off: a request skips the address stage
  NAK_EVENTS: true;
  TIMEOUT_EVENTS: true;
  FATAL_EVENTS: true;
  CHECK_PROGRESS: false;

-- RULE SWITCHES
-- Every switch is true for the rules that the model checks. Turning one of
-- the first five off gives a draft that the checks must reject.
  SEND_FORWARD_BOTH: true;    -- forward from both updates in flight
  ACK_FORWARD_BOTH: true;
  FORWARD_BY_WRITES: true;    -- forward registers move on ctx0 writes, not every cycle
  ALLOCATION_SEES_ERROR: true;-- an entry allocated for a QP in or entering the error state is done at once
  SWEEP_SEES_RESPONSE: true;  -- the error sweep leaves an entry that a response completes in that cycle
  RESEND_CLAMP: true;         -- the resend walker moves up to T when freeing passes it

type
  Qp: 0..QP_COUNT-1;         -- a range, so that one rule can enumerate the inputs
  Tag: 0..REQUESTS-1;
  Psn: 0..PSN_MOD-1;
  Bytes: 0..BYTES_MOD-1;
  Pointer: 0..POINTER_MOD-1;
  Address: 0..BUFFER_BEATS-1;
  ReadCount: 1..MAX_READ_PSNS;
  Received: 0..MAX_READ_PSNS;
  OrtIndex: 0..ORT_SIZE-1;
  OrtPointer: 0..ORT_POINTER_MOD-1;
  Retry: 0..RETRY_LIMIT;
  Opcode: enum { WRITE, READ };
  EventKind: enum { ACK, NAK, RESPONSE, TIMEOUT, FATAL };
  WalkerPhase: enum { START, ISSUE, WAIT, DECIDE, SECOND_BEAT };

  Packet: record              -- what the packet header and RETH carry
    qp: Qp;
    opcode: Opcode;
    count: ReadCount;
    psn: Psn;
    aborted: boolean;         -- READ completed with CA
    completed: boolean;       -- READ completed with data
  end;

  SendContext: record         -- ctx0
    psn: Psn;
    bytes: Bytes;
  end;

  AckContext: record          -- ctx1
    acked: Psn;
    rewind: Psn;
    retry: Retry;
  end;

  SendStage: record
    valid: boolean;
    tag: Tag;
    read: SendContext;        -- read register, R stage only
  end;

  WriteBack: record
    valid: boolean;
    tag: Tag;
    value: SendContext;
    raised: boolean;          -- READ that raised its QP's counter
  end;

  Event: record
    valid: boolean;
    qp: Qp;
    kind: EventKind;
    psn: Psn;
    read: AckContext;         -- read register, R stage only
    expect: AckContext;       -- sequential result, checked at the update
  end;

  AckWriteBack: record
    valid: boolean;
    qp: Qp;
    value: AckContext;
  end;

  Beat: record
    start: boolean;           -- start-of-packet flop
    tag: Tag;                 -- stands for the stored data
  end;

  HeaderRead: record
    valid: boolean;
    address: Pointer;
    next: Pointer;
    tag: Tag;
  end;

  OrtEntry: record
    valid: boolean;
    done: boolean;
    qp: Qp;
    tag: Tag;
    received: Received;
  end;

  State: record
    -- host and packets
    issued: 0..REQUESTS;
    entered: 0..REQUESTS;     -- requests past the parser, numbered by tag
    fatal_used: boolean;
    rest: boolean;            -- toggles at rest, so that rest is not a deadlock
    intake_busy: boolean;     -- second beat of a WRITE
    packet: array [Tag] of Packet;

    -- send pipe on ctx0
    address: SendStage;       -- QP number registers the read address
    read: SendStage;          -- read register, update stage works from it
    write: WriteBack;         -- write back, header write, ORT allocation
    written: WriteBack;       -- update written in the cycle before
    forward: array [1..2] of WriteBack;  -- the last two ctx0 writes
    ctx0: array [Qp] of SendContext;
    sequential0: array [Qp] of SendContext;

    -- replay buffer
    beat: array [Address] of Beat;
    head: Pointer;            -- W
    tail: Pointer;            -- T
    writer: record valid: boolean; tag: Tag; end;
    stored: 0..REQUESTS;      -- packets written whole
    freed: 0..REQUESTS;

    -- free walker
    walker: Pointer;          -- H
    header: array [1..2] of HeaderRead;

    -- resend walker
    slot: record valid: boolean; qp: Qp; psn: Psn; end;
    phase: WalkerPhase;
    position: Pointer;
    resend_next: Pointer;
    resend_tag: Tag;
    expected_tag: 0..REQUESTS;

    -- ORT and counters
    ort: array [OrtIndex] of OrtEntry;
    ort_head: OrtPointer;
    ort_tail: OrtPointer;
    reads: array [Qp] of 0..READ_LIMIT;
    failed: array [Qp] of boolean;

    -- ack pipe on ctx1
    ack_address: Event;
    ack_read: Event;
    ack_write: AckWriteBack;
    ack_written: AckWriteBack;
    ctx1: array [Qp] of AckContext;
    sequential1: array [Qp] of AckContext;
    shadow: array [Qp] of Psn;
    heard: array [Qp] of Psn;  -- acknowledged by the messages received so far
  end;

var
  s: State;

-- ARITHMETIC
function Add(a: Psn; n: 0..PSN_MOD): Psn;
begin
  return (a + n) % PSN_MOD;
end;

function AtOrAfter(a: Psn; b: Psn): boolean;
begin
  return (a + PSN_MOD - b) % PSN_MOD < PSN_HALF;
end;

function After(a: Psn; b: Psn): boolean;
begin
  return AtOrAfter(a, b) & a != b;
end;

function Inc(p: Pointer; n: 0..2): Pointer;
begin
  return (p + n) % POINTER_MOD;
end;

function Used(var c: State): 0..POINTER_MOD-1;
begin
  return (c.head + POINTER_MOD - c.tail) % POINTER_MOD;
end;

-- p lies in [low, high) of the circular buffer
function Between(p: Pointer; low: Pointer; high: Pointer): boolean;
begin
  return (p + POINTER_MOD - low) % POINTER_MOD < (high + POINTER_MOD - low) % POINTER_MOD;
end;

function LastPsn(var c: State; t: Tag): Psn;
begin
  return Add(c.packet[t].psn, c.packet[t].count - 1);
end;

function PacketBeats(var c: State; t: Tag): 1..WRITE_BEATS;
begin
  if c.packet[t].opcode = WRITE then
    return WRITE_BEATS;
  end;
  return 1;
end;

-- SEARCHES
-- Next header after the one at h, from the start-of-packet bits. Beats at
-- and beyond W hold old data, so the search stops there.
function NextHeader(var c: State; h: Pointer): 0..POINTER_MOD;
begin
  for k := 1 to WRITE_BEATS do
    if Inc(h, k) = c.head then
      if c.writer.valid then
        return POINTER_MOD;   -- packet still being written
      end;
      return c.head;
    end;
    if c.beat[Inc(h, k) % BUFFER_BEATS].start then
      return Inc(h, k);
    end;
  end;
  error "no header within a packet length";
end;

function OrtUsed(var c: State): 0..ORT_SIZE;
begin
  return (c.ort_head + ORT_POINTER_MOD - c.ort_tail) % ORT_POINTER_MOD;
end;

-- circular priority search from the ORT tail
function OldestLive(var c: State; q: Qp): -1..ORT_SIZE-1;
var i: OrtIndex;
begin
  for k := 0 to ORT_SIZE-1 do
    if k < OrtUsed(c) then
      i := (c.ort_tail + k) % ORT_SIZE;
      if c.ort[i].valid & !c.ort[i].done & c.ort[i].qp = q then
        return i;
      end;
    end;
  end;
  return -1;
end;

function LiveReads(var c: State; q: Qp): 0..ORT_SIZE;
var n: 0..ORT_SIZE;
    i: OrtIndex;
begin
  n := 0;
  for k := 0 to ORT_SIZE-1 do
    if k < OrtUsed(c) then
      i := (c.ort_tail + k) % ORT_SIZE;
      if !c.ort[i].done & c.ort[i].qp = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- oldest READ of the QP that has neither data nor CA, by issue order
function OldestOpenRead(var c: State; q: Qp): -1..REQUESTS-1;
begin
  for t: Tag do
    if t < c.entered then
      if c.packet[t].qp = q & c.packet[t].opcode = READ
         & !c.packet[t].aborted & !c.packet[t].completed & !isundefined(c.packet[t].psn) then
        return t;
      end;
    end;
  end;
  return -1;
end;

-- newest packet of the QP written whole and not acknowledged by any message
function NewestUnacked(var c: State; q: Qp): -1..REQUESTS-1;
var found: -1..REQUESTS-1;
begin
  found := -1;
  for t: Tag do
    if t < c.stored then
      if c.packet[t].qp = q & After(LastPsn(c, t), c.heard[q]) then
        found := t;
      end;
    end;
  end;
  return found;
end;

function InFlight(var c: State): boolean;
begin
  return c.address.valid | c.read.valid | c.write.valid | c.writer.valid;
end;

function Quiescent(var c: State): boolean;
begin
  return c.issued = REQUESTS & !InFlight(c) & c.freed = c.entered & c.stored = c.entered
       & OrtUsed(c) = 0 & !c.slot.valid & !c.header[1].valid & !c.header[2].valid
       & !c.ack_address.valid & !c.ack_read.valid & !c.ack_write.valid;
end;

-- ACK PIPE UPDATE
-- A resend request that finds the slot full is dropped without a retry.
procedure Apply(v: AckContext; kind: EventKind; psn: Psn; slot_free: boolean;
                var n: AckContext; var resend: boolean; var p: Psn; var fail: boolean);
begin
  n := v;
  resend := false;
  fail := false;
  undefine p;
  switch kind
  case ACK, RESPONSE:
    if After(psn, v.acked) then
      n.acked := psn;
      n.retry := 0;
    end;
  case NAK:
    if After(Add(psn, PSN_MOD-1), v.acked) then
      n.acked := Add(psn, PSN_MOD-1);
      n.retry := 0;
    end;
    resend := true;
    p := psn;
  case TIMEOUT:
    resend := true;
    p := Add(v.acked, 1);
  case FATAL:
    fail := true;
  end;
  if resend then
    if !slot_free then
      resend := false;
    elsif n.retry = RETRY_LIMIT then
      fail := true;
      resend := false;
    else
      n.retry := n.retry + 1;
      n.rewind := p;
    end;
  end;
end;

-- INPUT CHOICES
-- intake 0 is idle, 1 + 3q + k is a request on QP q (k 0 MWr, 1 and 2 MRd of k PSNs)
-- ack 0 is idle, 1 + 4q + k is an event on QP q (k 0 ACK, 1 NAK, 2 response, 3 fatal NAK), 9 the timeout
function IntakeQp(intake: 1..6): Qp;
begin
  return (intake - 1) / 3;
end;

function IntakeKind(intake: 1..6): 0..2;
begin
  return (intake - 1) % 3;
end;

function Hold(var c: State): boolean;
begin
  return c.read.valid & c.packet[c.read.tag].opcode = READ
       & !c.failed[c.packet[c.read.tag].qp]
       & c.reads[c.packet[c.read.tag].qp] = READ_LIMIT;
end;

function Reserved(var c: State): 0..4*WRITE_BEATS;
var n: 0..4*WRITE_BEATS;
begin
  n := 0;
  if c.address.valid then n := n + PacketBeats(c, c.address.tag); end;
  if c.read.valid then n := n + PacketBeats(c, c.read.tag); end;
  if c.write.valid then n := n + PacketBeats(c, c.write.tag); end;
  if c.writer.valid then n := n + 1; end;
  return n;
end;

function ReadsInPipe(var c: State): 0..3;
var n: 0..3;
begin
  n := 0;
  if c.address.valid then if c.packet[c.address.tag].opcode = READ then n := n + 1; end; end;
  if c.read.valid then if c.packet[c.read.tag].opcode = READ then n := n + 1; end; end;
  if c.write.valid then if c.packet[c.write.tag].opcode = READ then n := n + 1; end; end;
  return n;
end;

-- Room for beats and ORT entries is reserved at the parser for every request
-- in the pipe, so that nothing past the parser ever waits.
function IntakeReady(var c: State; intake: 0..6): boolean;
var q: Qp;
    k: 0..2;
begin
  if intake = 0 then
    return true;
  end;
  q := IntakeQp(intake);
  k := IntakeKind(intake);
  if (k = 2 & MAX_READ_PSNS < 2) | (k = 1 & !READ_ONE_PSN) then
    return false;
  end;
  if c.issued = REQUESTS | c.intake_busy | c.slot.valid
     | (Hold(c) & (c.address.valid | !SEND_PIPE_DETAIL)) then
    return false;
  end;
  if c.failed[q] then
    return true;
  end;
  if k = 0 then
    return Used(c) + Reserved(c) + WRITE_BEATS <= BUFFER_BEATS;
  end;
  return Used(c) + Reserved(c) + 1 <= BUFFER_BEATS & OrtUsed(c) + ReadsInPipe(c) < ORT_SIZE;
end;

function AckReady(var c: State; ack: 0..9): boolean;
var q: Qp;
    k: 0..3;
    i: -1..ORT_SIZE-1;
begin
  if ack = 0 then
    return true;
  end;
  if ack = 9 then
    return TIMEOUT_EVENTS & c.freed < c.stored & !c.slot.valid & !c.failed[c.packet[c.freed].qp];
  end;
  q := (ack - 1) / 4;
  k := (ack - 1) % 4;
  if c.failed[q] then
    return false;
  end;
  switch k
  case 0:
    return NewestUnacked(c, q) >= 0;
  case 1:
    return NAK_EVENTS & NewestUnacked(c, q) >= 0;
  case 2:
    i := OldestLive(c, q);
    if i < 0 then
      return false;
    end;
    return c.ort[i].tag < c.stored;
  else
    return FATAL_EVENTS & !c.fatal_used & c.entered > 0;
  end;
end;

-- ONE CORE CYCLE
-- Every stage reads the registers of the cycle before (c) and writes the
-- next ones (s).
procedure Cycle(intake: 0..6; ack: 0..9);
var c: State;
    q: Qp;
    k: 0..3;
    t: Tag;
    i: -1..ORT_SIZE-1;
    e: Psn;
    hold: boolean;
    raise: array [Qp] of boolean;
    lower: array [Qp] of boolean;
    entering: array [Qp] of boolean;
    value: SendContext;
    ack_value: AckContext;
    ack_next: AckContext;
    resend: boolean;
    resend_psn: Psn;
    fail: boolean;
    event: Event;
    write_bank: -1..BANKS-1;
    resend_bank: -1..BANKS-1;
    position: Pointer;
    next: 0..POINTER_MOD;
    blocked: boolean;
    selected: boolean;
    expected: 0..REQUESTS;
begin
  c := s;
  for r: Qp do
    raise[r] := false;
    lower[r] := false;
    entering[r] := false;
  end;

  -- BANK USE
  assert !(c.write.valid & c.writer.valid) "two buffer writes in one cycle";
  write_bank := -1;
  if c.write.valid | c.writer.valid then
    write_bank := c.head % BANKS;
  end;
  resend_bank := -1;

  -- ACK PIPE UPDATE STAGE
  undefine s.ack_write;
  s.ack_write.valid := false;
  if c.ack_read.valid then
    q := c.ack_read.qp;
    ack_value := c.ack_read.read;
    if c.ack_write.valid & c.ack_write.qp = q then
      ack_value := c.ack_write.value;
    elsif ACK_FORWARD_BOTH & c.ack_written.valid & c.ack_written.qp = q then
      ack_value := c.ack_written.value;
    end;

    -- sequential model, one event at a time in arrival order
    Apply(c.sequential1[q], c.ack_read.kind, c.ack_read.psn, !c.slot.valid, event.expect, resend, resend_psn, fail);
    s.sequential1[q] := event.expect;

    Apply(ack_value, c.ack_read.kind, c.ack_read.psn, !c.slot.valid, ack_next, resend, resend_psn, fail);
    assert ack_next = event.expect "ack pipe forward differs from the sequential model";

    s.ack_write.valid := true;
    s.ack_write.qp := q;
    s.ack_write.value := ack_next;
    if fail then
      entering[q] := true;
    end;
    if resend then
      s.slot.valid := true;
      s.slot.qp := q;
      s.slot.psn := resend_psn;
      s.phase := START;
    end;
  end;

  -- ACK PIPE WRITE BACK AND SHADOW
  undefine s.ack_written;
  s.ack_written.valid := false;
  if c.ack_write.valid then
    s.ctx1[c.ack_write.qp] := c.ack_write.value;
    s.shadow[c.ack_write.qp] := c.ack_write.value.acked;
    s.ack_written := c.ack_write;
  end;

  -- ACK PIPE READ STAGE
  undefine s.ack_read;
  s.ack_read.valid := false;
  if c.ack_address.valid then
    s.ack_read := c.ack_address;
    s.ack_read.read := c.ctx1[c.ack_address.qp];
  end;

  -- ARRIVAL AND READ TRACKER
  undefine event;
  event.valid := false;
  if ack = 9 then
    event.valid := true;
    event.qp := c.packet[c.freed].qp;
    event.kind := TIMEOUT;
  elsif ack > 0 then
    q := (ack - 1) / 4;
    k := (ack - 1) % 4;
    event.valid := true;
    event.qp := q;
    switch k
    case 0:
      -- ACK up to the newest packet sent, through the read fence
      event.kind := ACK;
      event.psn := LastPsn(c, NewestUnacked(c, q));
      i := OldestLive(c, q);
      if i >= 0 then
        e := Add(c.packet[c.ort[i].tag].psn, c.ort[i].received);
        if AtOrAfter(event.psn, e) then
          event.kind := NAK;
          event.psn := e;
        end;
      end;
    case 1:
      event.kind := NAK;
      event.psn := Add(c.heard[q], 1);
    case 2:
      i := OldestLive(c, q);
      t := c.ort[i].tag;
      assert t = OldestOpenRead(c, q) "ORT search found the wrong READ";
      event.kind := RESPONSE;
      event.psn := Add(c.packet[t].psn, c.ort[i].received);
      s.ort[i].received := c.ort[i].received + 1;
      if c.ort[i].received + 1 = c.packet[t].count then
        s.ort[i].done := true;
        s.packet[t].completed := true;
        lower[q] := true;
      end;
    else
      event.kind := FATAL;
      s.fatal_used := true;
    end;
  end;
  if event.valid then
    if event.kind = ACK | event.kind = RESPONSE then
      s.heard[event.qp] := event.psn;
    elsif event.kind = NAK then
      s.heard[event.qp] := Add(event.psn, PSN_MOD-1);
    end;
  end;
  undefine s.ack_address;
  s.ack_address.valid := false;
  if event.valid then
    s.ack_address.valid := true;
    s.ack_address.qp := event.qp;
    s.ack_address.kind := event.kind;
    if event.kind != TIMEOUT & event.kind != FATAL then
      s.ack_address.psn := event.psn;
    end;
  end;

  -- SEND PIPE UPDATE STAGE
  hold := Hold(c);
  undefine s.write;
  s.write.valid := false;
  if c.read.valid then
    t := c.read.tag;
    q := c.packet[t].qp;
    value := c.read.read;
    if FORWARD_BY_WRITES then
      if c.forward[1].valid & c.packet[c.forward[1].tag].qp = q then
        value := c.forward[1].value;
      elsif SEND_FORWARD_BOTH & c.forward[2].valid & c.packet[c.forward[2].tag].qp = q then
        value := c.forward[2].value;
      end;
    elsif c.write.valid & c.packet[c.write.tag].qp = q then
      value := c.write.value;
    elsif SEND_FORWARD_BOTH & c.written.valid & c.packet[c.written.tag].qp = q then
      value := c.written.value;
    end;
    if !hold then
      assert value = c.sequential0[q] "send pipe forward differs from the sequential model";
      s.sequential0[q].psn := Add(c.sequential0[q].psn, c.packet[t].count);
      s.sequential0[q].bytes := (c.sequential0[q].bytes + PacketBeats(c, t)) % BYTES_MOD;
      s.packet[t].psn := value.psn;
      s.write.valid := true;
      s.write.tag := t;
      s.write.value.psn := Add(value.psn, c.packet[t].count);
      s.write.value.bytes := (value.bytes + PacketBeats(c, t)) % BYTES_MOD;
      s.write.raised := c.packet[t].opcode = READ & !c.failed[q];
      raise[q] := s.write.raised;
      if FORWARD_BY_WRITES then
        s.forward[2] := c.forward[1];
        s.forward[1] := s.write;
      end;
    end;
  end;

  -- SEND PIPE WRITE BACK
  undefine s.written;
  s.written.valid := false;
  if c.write.valid then
    s.ctx0[c.packet[c.write.tag].qp] := c.write.value;
    if !FORWARD_BY_WRITES then
      s.written := c.write;
    end;
  end;

  -- SEND PIPE READ STAGE
  if !hold then
    undefine s.read;
    s.read.valid := false;
    if c.address.valid then
      s.read.valid := true;
      s.read.tag := c.address.tag;
      s.read.read := c.ctx0[c.packet[c.address.tag].qp];
    end;
  end;

  -- ERROR ENTRY
  for r: Qp do
    if entering[r] then
      s.failed[r] := true;
      for j := 0 to ORT_SIZE-1 do
        if j < OrtUsed(c) then
          if !c.ort[(c.ort_tail + j) % ORT_SIZE].done & c.ort[(c.ort_tail + j) % ORT_SIZE].qp = r
             & !(SWEEP_SEES_RESPONSE & s.ort[(c.ort_tail + j) % ORT_SIZE].done) then
            s.ort[(c.ort_tail + j) % ORT_SIZE].done := true;
            s.packet[c.ort[(c.ort_tail + j) % ORT_SIZE].tag].aborted := true;
          end;
        end;
      end;
    end;
  end;

  -- OUTSTANDING-READ COUNTERS
  for r: Qp do
    if entering[r] | c.failed[r] then
      s.reads[r] := 0;
    else
      assert !(raise[r] & !lower[r] & c.reads[r] = READ_LIMIT) "outstanding-read counter overflow";
      assert !(lower[r] & !raise[r] & c.reads[r] = 0) "outstanding-read counter underflow";
      if raise[r] & !lower[r] then
        s.reads[r] := c.reads[r] + 1;
      elsif lower[r] & !raise[r] then
        s.reads[r] := c.reads[r] - 1;
      end;
    end;
  end;

  -- BUFFER WRITE AND ORT ALLOCATION
  if c.write.valid then
    t := c.write.tag;
    q := c.packet[t].qp;
    assert Used(c) < BUFFER_BEATS "replay buffer overflow";
    s.beat[c.head % BUFFER_BEATS].start := true;
    s.beat[c.head % BUFFER_BEATS].tag := t;
    s.head := Inc(c.head, 1);
    if PacketBeats(c, t) = 2 then
      s.writer.valid := true;
      s.writer.tag := t;
    else
      assert t = c.stored "packets stored out of order";
      s.stored := c.stored + 1;
    end;
    if c.packet[t].opcode = READ then
      assert OrtUsed(c) < ORT_SIZE "ORT overflow";
      i := c.ort_head % ORT_SIZE;
      s.ort[i].valid := true;
      s.ort[i].qp := q;
      s.ort[i].tag := t;
      s.ort[i].received := 0;
      s.ort[i].done := false;
      if ALLOCATION_SEES_ERROR & (c.failed[q] | entering[q]) then
        s.ort[i].done := true;
        s.packet[t].aborted := true;
      end;
      s.ort_head := (c.ort_head + 1) % ORT_POINTER_MOD;
    end;
  elsif c.writer.valid then
    assert c.writer.tag = c.stored "packets stored out of order";
    s.beat[c.head % BUFFER_BEATS].start := false;
    s.beat[c.head % BUFFER_BEATS].tag := c.writer.tag;
    s.head := Inc(c.head, 1);
    undefine s.writer;
    s.writer.valid := false;
    s.stored := c.stored + 1;
  end;

  -- ORT TAIL
  if OrtUsed(c) > 0 then
    if c.ort[c.ort_tail % ORT_SIZE].done then
      undefine s.ort[c.ort_tail % ORT_SIZE];
      s.ort_tail := (c.ort_tail + 1) % ORT_POINTER_MOD;
    end;
  end;

  -- RESEND WALKER
  if c.slot.valid & !REPLAY_DETAIL then
    undefine s.slot;
    s.slot.valid := false;
    undefine s.phase;
  elsif c.slot.valid then
    switch c.phase
    case START:
      s.position := c.tail;
      s.expected_tag := c.freed;
      s.phase := ISSUE;
    case ISSUE:
      position := c.position;
      if RESEND_CLAMP & !Between(position, c.tail, c.head) & position != c.head then
        position := c.tail;
      end;
      s.position := position;
      if position = c.head then
        if !InFlight(c) then
          expected := c.expected_tag;
          if c.freed > expected then
            expected := c.freed;
          end;
          assert expected = c.stored "resend scan ended before the last packet";
          undefine s.slot;
          s.slot.valid := false;
          undefine s.phase;
          undefine s.position;
          undefine s.resend_next;
          undefine s.resend_tag;
          undefine s.expected_tag;
        end;
      else
        next := NextHeader(c, position);
        if next != POINTER_MOD & position % BANKS != write_bank then
          resend_bank := position % BANKS;
          assert Between(position, c.tail, c.head) "resend walker read a freed beat";
          t := c.beat[position % BUFFER_BEATS].tag;
          expected := c.expected_tag;
          if c.freed > expected then
            expected := c.freed;
          end;
          assert t = expected "resend walker skipped or repeated a packet";
          s.expected_tag := t + 1;
          s.resend_tag := t;
          s.resend_next := next;
          s.phase := WAIT;
        end;
      end;
    case WAIT:
      s.phase := DECIDE;
    case DECIDE:
      t := c.resend_tag;
      selected := c.packet[t].qp = c.slot.qp & AtOrAfter(LastPsn(c, t), c.slot.psn);
      if RESEND_CLAMP & !Between(c.position, c.tail, c.head) then
        selected := false;      -- freed under the walker, so acknowledged
      end;
      if selected then
        assert Between(c.position, c.tail, c.head) "resend walker read a freed beat";
        assert c.beat[c.position % BUFFER_BEATS].tag = t "resent header overwritten";
      end;
      if selected & PacketBeats(c, t) = 2 then
        s.phase := SECOND_BEAT;
      else
        s.position := c.resend_next;
        s.phase := ISSUE;
      end;
    case SECOND_BEAT:
      if RESEND_CLAMP & !Between(c.position, c.tail, c.head) then
        s.position := c.resend_next;
        s.phase := ISSUE;
      elsif Inc(c.position, 1) % BANKS != write_bank then
        assert Between(Inc(c.position, 1), c.tail, c.head) "resend walker read a freed beat";
        resend_bank := Inc(c.position, 1) % BANKS;
        assert c.beat[Inc(c.position, 1) % BUFFER_BEATS].tag = c.resend_tag "resent payload overwritten";
        s.position := c.resend_next;
        s.phase := ISSUE;
      end;
    end;
  end;

  -- FREE WALKER
  -- The header that stops freeing is held and compared again every cycle,
  -- so a blocked walker takes no bank. Later reads are discarded. Without
  -- REPLAY_DETAIL the packet at T is freed as soon as the shadow covers it.
  blocked := false;
  if !REPLAY_DETAIL then
    if c.freed < c.stored then
      t := c.freed;
      q := c.packet[t].qp;
      if c.failed[q] | AtOrAfter(c.shadow[q], LastPsn(c, t)) then
        assert c.failed[q] | AtOrAfter(c.sequential1[q].acked, LastPsn(c, t)) "freed an unacknowledged packet";
        next := NextHeader(c, c.tail);
        s.tail := next;
        s.freed := c.freed + 1;
        position := c.tail;
        while position != next do
          undefine s.beat[position % BUFFER_BEATS];
          position := Inc(position, 1);
        end;
      end;
    end;
  elsif c.header[2].valid then
    assert c.header[2].address = c.tail "free walker lost its place";
    t := c.header[2].tag;
    q := c.packet[t].qp;
    if c.failed[q] | AtOrAfter(c.shadow[q], LastPsn(c, t)) then
      assert t = c.freed "freed out of order";
      assert t < c.stored "freed a packet not yet written";
      assert c.failed[q] | AtOrAfter(c.sequential1[q].acked, LastPsn(c, t)) "freed an unacknowledged packet";
      s.tail := c.header[2].next;
      s.freed := c.freed + 1;
      position := c.tail;
      while position != c.header[2].next do
        undefine s.beat[position % BUFFER_BEATS];
        position := Inc(position, 1);
      end;
    else
      blocked := true;
    end;
  end;
  if REPLAY_DETAIL & blocked then
    undefine s.header[1];
    s.header[1].valid := false;
    s.walker := c.header[2].next;
  elsif REPLAY_DETAIL then
    undefine s.header[2];
    s.header[2].valid := false;
    if c.header[1].valid then
      s.header[2] := c.header[1];
    end;
    undefine s.header[1];
    s.header[1].valid := false;
    if c.walker != c.head then
      next := NextHeader(c, c.walker);
      if next != POINTER_MOD & c.walker % BANKS != write_bank & c.walker % BANKS != resend_bank then
        s.header[1].valid := true;
        s.header[1].address := c.walker;
        s.header[1].next := next;
        s.header[1].tag := c.beat[c.walker % BUFFER_BEATS].tag;
        s.walker := next;
      end;
    end;
  end;

  -- INTAKE
  if c.intake_busy then
    s.intake_busy := false;
  end;
  if hold & c.address.valid then
    s.address := c.address;
  else
    undefine s.address;
    s.address.valid := false;
  end;
  if intake > 0 then
    q := IntakeQp(intake);
    k := IntakeKind(intake);
    s.issued := c.issued + 1;
    if !c.failed[q] then
      t := c.entered;
      s.entered := c.entered + 1;
      s.packet[t].qp := q;
      s.packet[t].aborted := false;
      s.packet[t].completed := false;
      if k = 0 then
        s.packet[t].opcode := WRITE;
        s.packet[t].count := 1;
        s.intake_busy := true;
      else
        s.packet[t].opcode := READ;
        s.packet[t].count := k;
      end;
      if SEND_PIPE_DETAIL then
        s.address.valid := true;
        s.address.tag := t;
      else
        s.read.valid := true;
        s.read.tag := t;
        s.read.read := s.sequential0[q];
      end;
    end;
  end;
end;

-- STARTING STATE
startstate
begin
  undefine s;
  s.issued := 0;
  s.entered := 0;
  s.fatal_used := false;
  s.rest := false;
  s.intake_busy := false;
  s.address.valid := false;
  s.read.valid := false;
  s.write.valid := false;
  s.written.valid := false;
  s.forward[1].valid := false;
  s.forward[2].valid := false;
  for q: Qp do
    s.ctx0[q].psn := PSN_MOD - 2;   -- both QPs cross the wrap
    s.ctx0[q].bytes := 0;
    s.sequential0[q] := s.ctx0[q];
    s.ctx1[q].acked := PSN_MOD - 3;
    s.ctx1[q].rewind := PSN_MOD - 3;
    s.ctx1[q].retry := 0;
    s.sequential1[q] := s.ctx1[q];
    s.shadow[q] := PSN_MOD - 3;
    s.heard[q] := PSN_MOD - 3;
    s.reads[q] := 0;
    s.failed[q] := false;
  end;
  for a: Address do
    s.beat[a].start := false;
  end;
  s.head := 0;
  s.tail := 0;
  s.writer.valid := false;
  s.stored := 0;
  s.freed := 0;
  s.walker := 0;
  s.header[1].valid := false;
  s.header[2].valid := false;
  s.slot.valid := false;
  s.ort_head := 0;
  s.ort_tail := 0;
  for j: OrtIndex do
    s.ort[j].valid := false;
  end;
  s.ack_address.valid := false;
  s.ack_read.valid := false;
  s.ack_write.valid := false;
  s.ack_written.valid := false;
end;

ruleset intake: 0..6; ack: 0..9 do
  rule "cycle"
    IntakeReady(s, intake) & AckReady(s, ack) & !Quiescent(s)
  ==>
  begin
    Cycle(intake, ack);
  end;
end;

rule "at rest"
  Quiescent(s)
==>
begin
  s.rest := !s.rest;
end;

-- CHECKS
invariant "outstanding-read counter matches the ORT"
  forall q: Qp do
    s.failed[q]
    | s.reads[q] = LiveReads(s, q)
                   + (s.write.valid & s.write.raised & s.packet[s.write.tag].qp = q ? 1 : 0)
  endforall;

invariant "no live READ on a QP in the error state"
  forall q: Qp do
    s.failed[q] -> LiveReads(s, q) = 0
  endforall;

invariant "every READ completed once"
  forall t: Tag do
    t < s.entered -> !(s.packet[t].aborted & s.packet[t].completed)
  endforall;

invariant "shadow never ahead of the acked PSN"
  forall q: Qp do
    AtOrAfter(s.sequential1[q].acked, s.shadow[q])
  endforall;

-- only with CHECK_PROGRESS set, since the proof is slow
liveness "quiescent state reachable"
  !CHECK_PROGRESS | Quiescent(s);

-- REACHED CASES
-- A configuration that leaves a part out makes its cover void.
cover "READ held at the limit"
  READ_LIMIT > 1 | Hold(s);

cover "bank conflict stalls the free walker"
  !REPLAY_DETAIL
  | (s.write.valid & s.head != s.walker & s.head % BANKS = s.walker % BANKS);

cover "resend scan with a packet still in the pipe"
  !REPLAY_DETAIL | (s.slot.valid & s.phase != START & InFlight(s));

cover "free walker frees under a running resend"
  !REPLAY_DETAIL
  | (s.slot.valid & s.phase != START & s.phase != ISSUE & !Between(s.position, s.tail, s.head));

cover "QP in the error state with a READ in the pipe"
  exists q: Qp do
    s.failed[q] & s.write.valid & s.packet[s.write.tag].qp = q & s.packet[s.write.tag].opcode = READ
  endexists;

cover "ack pipe forwards from the write-back stage"
  s.ack_read.valid & s.ack_write.valid & s.ack_read.qp = s.ack_write.qp;

cover "ack pipe forwards from the update written before"
  s.ack_read.valid & s.ack_written.valid & s.ack_read.qp = s.ack_written.qp
  & !(s.ack_write.valid & s.ack_write.qp = s.ack_read.qp);
