-- SIZES
const
  QP_COUNT: 2;
  HOST_REQUESTS: 3;
  MAX_READ_PSNS: 3;
  READ_TWO_PSNS: false;       -- left out for size, the 3-PSN READ has First and Last too
  PSN_MOD: 32;                -- scaled from 2^24
  PSN_HALF: 16;
  LOW_MOD: 16;                -- scaled from the 13-bit shadow and ORT fields
  LOW_HALF: 8;
  START_PSN: 29;              -- both QPs cross the wrap
  BUFFER_BEATS: 4;
  WRITE_BEATS: 2;
  ORT_SIZE: 3;
  READ_LIMIT: 2;
  RETRY_LIMIT: 1;
  FORWARD_DEPTH: 2;
  RETURN_DEPTH: 3;
  DUPLICATES: 1;
  FATAL_NAKS: 1;

-- CONFIGURATION
-- The recovery run turns the retry limit and fatal NAKs off, so that the
-- only way to rest is full delivery, and proves that rest stays reachable.
  RETRY_LIMITED: true;
  CHECK_PROGRESS: false;

-- RULE SWITCHES
-- Every switch is true for the decided rules. Turning one off gives an
-- earlier draft, which the checks must reject.
  READ_FENCE_ACK: true;
  READ_FENCE_NAK: true;
  SKIP_BY_LAST_PSN: true;
  RESPONSE_PSN_CHECK: true;
  DROP_DUPLICATE_RESPONSE: true;
  ERROR_COMPLETES_READS: true;
  PSN_ADVANCE_BY_COUNT: true;
  ACK_MONOTONIC: true;

type
  Psn: 0..PSN_MOD-1;
  Low: 0..LOW_MOD-1;
  Qp: scalarset(QP_COUNT);
  Tag: 0..HOST_REQUESTS-1;
  ReadCount: 1..MAX_READ_PSNS;
  Received: 0..MAX_READ_PSNS;
  Version: 0..HOST_REQUESTS;
  Opcode: enum { WRITE, READ };
  MessageKind: enum { ACK, NAK_SEQUENCE, NAK_FATAL,
                      RESPONSE_FIRST, RESPONSE_MIDDLE, RESPONSE_LAST, RESPONSE_ONLY };

  Packet: record
    opcode: Opcode;
    qp: Qp;                   -- local QP, stored in RETH byte 24
    psn: Psn;
    count: ReadCount;         -- PSN count, 1 for a WRITE
    tag: Tag;
  end;

  Message: record
    kind: MessageKind;
    psn: Psn;
    version: Version;         -- writes seen by a READ response
  end;

  ForwardChannel: record
    item: array [0..FORWARD_DEPTH-1] of Packet;
    size: 0..FORWARD_DEPTH;
  end;

  ReturnChannel: record
    item: array [0..RETURN_DEPTH-1] of Message;
    size: 0..RETURN_DEPTH;
  end;

  HostRequest: record
    opcode: Opcode;
    qp: Qp;
    count: ReadCount;
    first: Psn;
    writes_before: Version;   -- earlier MWr on the same QP
    data: Received;           -- CplD with data
    aborted: boolean;         -- CplD with status CA
    dropped: boolean;         -- MWr to a QP in the error state
    version: Version;         -- version of the first CplD
    torn: boolean;            -- a later CplD saw a newer version
  end;

  OrtEntry: record
    qp: Qp;
    first: Psn;               -- ORT macro
    first_low: Low;           -- ORT flops
    count: ReadCount;
    received: Received;
    done: boolean;
    tag: Tag;
  end;

  Requester: record
    next: Psn;
    acked: Psn;
    retry: 0..RETRY_LIMIT;
    failed: boolean;
    reads: 0..READ_LIMIT;
  end;

  Responder: record
    expected: Psn;
    nak_sent: boolean;
    failed: boolean;
    written: Version;
  end;

var
  host: array [Tag] of HostRequest;
  issued: 0..HOST_REQUESTS;
  requester: array [Qp] of Requester;
  responder: array [Qp] of Responder;
  buffer: record
    item: array [0..BUFFER_BEATS-1] of Packet;
    size: 0..BUFFER_BEATS;
    beats: 0..BUFFER_BEATS;
  end;
  pending: record             -- new packet between buffer write and tx_merge
    valid: boolean;
    packet: Packet;
  end;
  slot: record                -- resend request and walker position
    valid: boolean;
    qp: Qp;
    psn: Psn;
    scan: 0..BUFFER_BEATS;
  end;
  ort: record
    item: array [0..ORT_SIZE-1] of OrtEntry;
    size: 0..ORT_SIZE;
  end;
  forward: array [Qp] of ForwardChannel;
  returning: array [Qp] of ReturnChannel;
  duplicates: 0..DUPLICATES;
  fatals: 0..FATAL_NAKS;

-- PSN ARITHMETIC
function Add(a: Psn; n: 0..PSN_MOD): Psn;
begin
  return (a + n) % PSN_MOD;
end;

function Minus(a: Psn; n: 0..PSN_MOD): Psn;
begin
  return (a + PSN_MOD - n) % PSN_MOD;
end;

-- a is at or after b
function AtOrAfter(a: Psn; b: Psn): boolean;
begin
  return (a + PSN_MOD - b) % PSN_MOD < PSN_HALF;
end;

function After(a: Psn; b: Psn): boolean;
begin
  return AtOrAfter(a, b) & a != b;
end;

function LowAtOrAfter(a: Low; b: Low): boolean;
begin
  return (a + LOW_MOD - b) % LOW_MOD < LOW_HALF;
end;

function LastPsn(p: Packet): Psn;
begin
  return Add(p.psn, p.count - 1);
end;

function Beats(p: Packet): 1..WRITE_BEATS;
begin
  if p.opcode = WRITE then
    return WRITE_BEATS;
  end;
  return 1;
end;

-- TABLE LOOKUPS
function OldestLive(q: Qp): -1..ORT_SIZE-1;
begin
  for i := 0 to ORT_SIZE-1 do
    if i < ort.size then
      if ort.item[i].qp = q & !ort.item[i].done then
        return i;
      end;
    end;
  end;
  return -1;
end;

function LiveReads(q: Qp): 0..ORT_SIZE;
var n: 0..ORT_SIZE;
begin
  n := 0;
  for i := 0 to ORT_SIZE-1 do
    if i < ort.size then
      if ort.item[i].qp = q & !ort.item[i].done then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function WritesIssued(q: Qp): Version;
var n: Version;
begin
  n := 0;
  for t: Tag do
    if t < issued then
      if host[t].qp = q & host[t].opcode = WRITE & !host[t].dropped then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function InBuffer(t: Tag): boolean;
begin
  for i := 0 to BUFFER_BEATS-1 do
    if i < buffer.size then
      if buffer.item[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function ResponseKind(index: Received; count: ReadCount): MessageKind;
begin
  if count = 1 then
    return RESPONSE_ONLY;
  elsif index = 0 then
    return RESPONSE_FIRST;
  elsif index = count - 1 then
    return RESPONSE_LAST;
  end;
  return RESPONSE_MIDDLE;
end;

function Quiescent(): boolean;
begin
  return issued = HOST_REQUESTS & buffer.size = 0 & !pending.valid & !slot.valid
       & ort.size = 0
       & forall q: Qp do
           forward[q].size = 0 & returning[q].size = 0
         endforall;
end;

-- CHANNELS
procedure PushForward(q: Qp; p: Packet);
begin
  assert forward[q].size < FORWARD_DEPTH "forward channel overflow";
  forward[q].item[forward[q].size] := p;
  forward[q].size := forward[q].size + 1;
end;

procedure PopForward(q: Qp);
begin
  for i := 0 to FORWARD_DEPTH-2 do
    forward[q].item[i] := forward[q].item[i+1];
  end;
  undefine forward[q].item[FORWARD_DEPTH-1];
  forward[q].size := forward[q].size - 1;
end;

procedure PushReturn(q: Qp; kind: MessageKind; psn: Psn);
begin
  assert returning[q].size < RETURN_DEPTH "return channel overflow";
  returning[q].item[returning[q].size].kind := kind;
  returning[q].item[returning[q].size].psn := psn;
  returning[q].size := returning[q].size + 1;
end;

procedure PushResponse(q: Qp; kind: MessageKind; psn: Psn; version: Version);
begin
  PushReturn(q, kind, psn);
  returning[q].item[returning[q].size-1].version := version;
end;

procedure PopReturn(q: Qp);
begin
  for i := 0 to RETURN_DEPTH-2 do
    returning[q].item[i] := returning[q].item[i+1];
  end;
  undefine returning[q].item[RETURN_DEPTH-1];
  returning[q].size := returning[q].size - 1;
end;

-- ORT
procedure RetireOrt();
begin
  while ort.size > 0 & ort.item[0].done do
    for i := 0 to ORT_SIZE-2 do
      ort.item[i] := ort.item[i+1];
    end;
    undefine ort.item[ORT_SIZE-1];
    ort.size := ort.size - 1;
  end;
end;

-- FREE WALKER
-- Freeing runs to completion after every change of the acked PSNs, since its
-- lag is a pipeline matter.
function Freeable(p: Packet): boolean;
begin
  return requester[p.qp].failed
       | LowAtOrAfter(requester[p.qp].acked % LOW_MOD, LastPsn(p) % LOW_MOD);
end;

procedure FreePackets();
var p: Packet;
begin
  while buffer.size > 0 & Freeable(buffer.item[0]) do
    p := buffer.item[0];
    if !requester[p.qp].failed then
      assert AtOrAfter(requester[p.qp].acked, LastPsn(p)) "freed an unacknowledged packet";
      if p.opcode = READ then
        for i := 0 to ORT_SIZE-1 do
          if i < ort.size then
            assert ort.item[i].tag != p.tag | ort.item[i].done "freed a READ with responses outstanding";
          end;
        end;
      end;
    end;
    for i := 0 to BUFFER_BEATS-2 do
      buffer.item[i] := buffer.item[i+1];
    end;
    undefine buffer.item[BUFFER_BEATS-1];
    buffer.size := buffer.size - 1;
    buffer.beats := buffer.beats - Beats(p);
    if slot.valid then
      if slot.scan > 0 then
        slot.scan := slot.scan - 1;
      end;
    end;
  end;
end;

-- ERROR STATE
procedure EnterError(q: Qp);
begin
  requester[q].failed := true;
  if ERROR_COMPLETES_READS then
    for i := 0 to ORT_SIZE-1 do
      if i < ort.size then
        if ort.item[i].qp = q & !ort.item[i].done then
          assert !host[ort.item[i].tag].aborted "second CA for one read";
          assert host[ort.item[i].tag].data < host[ort.item[i].tag].count "CA after the last CplD";
          host[ort.item[i].tag].aborted := true;
          ort.item[i].done := true;
        end;
      end;
    end;
    requester[q].reads := 0;
    RetireOrt();
  end;
end;

-- ACK PIPE
procedure RaiseRetry(q: Qp);
begin
  if RETRY_LIMITED then
    if requester[q].retry = RETRY_LIMIT then
      EnterError(q);
    else
      requester[q].retry := requester[q].retry + 1;
    end;
  end;
end;

procedure Acknowledge(q: Qp; a: Psn);
begin
  if ACK_MONOTONIC then
    if After(a, requester[q].acked) then
      requester[q].acked := a;
      requester[q].retry := 0;
    end;
  elsif a != requester[q].acked then
    requester[q].acked := a;
    requester[q].retry := 0;
  end;
end;

-- A request that finds the slot full is dropped without a retry, and the
-- timeout recovers it.
procedure RequestResend(q: Qp; p: Psn);
begin
  if !slot.valid then
    RaiseRetry(q);
    if !requester[q].failed then
      slot.valid := true;
      slot.qp := q;
      slot.psn := p;
      slot.scan := 0;
    end;
  end;
end;

-- Read fence. The expected PSN is rebuilt from the low bits in the ORT flops
-- and the message PSN, as the hardware does, and checked against the full value.
procedure ReadFence(q: Qp; a: Psn; var taken: boolean);
var index: -1..ORT_SIZE-1;
    expected_low: Low;
    distance: Low;
    expected: Psn;
    exact: Psn;
begin
  taken := false;
  index := OldestLive(q);
  if index >= 0 then
    expected_low := (ort.item[index].first_low + ort.item[index].received) % LOW_MOD;
    distance := (a % LOW_MOD + LOW_MOD - expected_low) % LOW_MOD;
    exact := Add(ort.item[index].first, ort.item[index].received);
    assert (distance < LOW_HALF) = AtOrAfter(a, exact) "read fence low-bit compare wrong";
    if distance < LOW_HALF then
      expected := Minus(a, distance);
      assert expected = exact "read fence rebuilt the wrong PSN";
      Acknowledge(q, Minus(expected, 1));
      RequestResend(q, expected);
      taken := true;
    end;
  end;
end;

procedure ReadResponse(q: Qp; m: Message);
var index: -1..ORT_SIZE-1;
    expected: Psn;
    t: Tag;
begin
  index := OldestLive(q);
  if index < 0 then
    -- every READ of the QP is complete, so the response repeats an old one
    assert AtOrAfter(requester[q].acked, m.psn) "READ response with no READ outstanding";
    return;
  end;

  expected := Add(ort.item[index].first, ort.item[index].received);
  t := ort.item[index].tag;
  if m.psn = expected | !RESPONSE_PSN_CHECK then
    assert m.kind = ResponseKind(ort.item[index].received, ort.item[index].count) "response opcode does not fit its PSN";
    assert !host[t].aborted "CplD after CA";
    assert host[t].data < host[t].count "more CplDs than the read asked for";
    assert m.version >= host[t].writes_before "READ returned data older than an earlier MWr";
    if host[t].data = 0 then
      host[t].version := m.version;
    elsif m.version != host[t].version then
      host[t].torn := true;
    end;
    host[t].data := host[t].data + 1;
    ort.item[index].received := ort.item[index].received + 1;
    Acknowledge(q, m.psn);
    if ort.item[index].received = ort.item[index].count then
      ort.item[index].done := true;
      requester[q].reads := requester[q].reads - 1;
      RetireOrt();
    end;
  elsif After(expected, m.psn) then
    if !DROP_DUPLICATE_RESPONSE then
      host[t].data := host[t].data + 1;
      assert host[t].data <= host[t].count "more CplDs than the read asked for";
    end;
  else
    assert After(requester[q].next, m.psn) "READ response beyond the last sent PSN";
    Acknowledge(q, Minus(expected, 1));
    RequestResend(q, expected);
  end;
end;

procedure Receive(q: Qp; m: Message);
var taken: boolean;
begin
  if requester[q].failed then
    return;
  end;

  switch m.kind
  case ACK:
    assert After(requester[q].next, m.psn) "ACK beyond the last sent PSN";
    taken := false;
    if READ_FENCE_ACK then
      ReadFence(q, m.psn, taken);
    end;
    if !taken then
      Acknowledge(q, m.psn);
    end;
  case NAK_SEQUENCE:
    assert AtOrAfter(requester[q].next, m.psn) "NAK beyond the next PSN";
    taken := false;
    if READ_FENCE_NAK then
      ReadFence(q, Minus(m.psn, 1), taken);
    end;
    if !taken then
      Acknowledge(q, Minus(m.psn, 1));
      RequestResend(q, m.psn);
    end;
  case NAK_FATAL:
    EnterError(q);
  else
    ReadResponse(q, m);
  end;
end;

-- STARTING STATE
startstate
begin
  for t: Tag do
    undefine host[t];
  end;
  issued := 0;
  for q: Qp do
    requester[q].next := START_PSN;
    requester[q].acked := Minus(START_PSN, 1);
    requester[q].retry := 0;
    requester[q].failed := false;
    requester[q].reads := 0;
    responder[q].expected := START_PSN;
    responder[q].nak_sent := false;
    responder[q].failed := false;
    responder[q].written := 0;
    undefine forward[q].item;
    forward[q].size := 0;
    undefine returning[q].item;
    returning[q].size := 0;
  end;
  undefine buffer.item;
  buffer.size := 0;
  buffer.beats := 0;
  pending.valid := false;
  undefine pending.packet;
  slot.valid := false;
  undefine slot.qp;
  undefine slot.psn;
  undefine slot.scan;
  undefine ort.item;
  ort.size := 0;
  duplicates := 0;
  fatals := 0;
end;

-- HOST
-- size 0 is an MWr, 1 to 3 an MRd of that many PSNs
ruleset q: Qp; size: 0..MAX_READ_PSNS do
  rule "host request"
    issued < HOST_REQUESTS & !slot.valid & !pending.valid
    & (size != 2 | READ_TWO_PSNS)
    & (requester[q].failed
       | (size = 0 & buffer.beats + WRITE_BEATS <= BUFFER_BEATS)
       | (size > 0 & buffer.beats < BUFFER_BEATS & ort.size < ORT_SIZE
          & requester[q].reads < READ_LIMIT))
  ==>
  var t: Tag;
      p: Packet;
  begin
    t := issued;
    host[t].writes_before := WritesIssued(q);
    issued := issued + 1;
    host[t].qp := q;
    host[t].data := 0;
    host[t].aborted := false;
    host[t].dropped := false;
    host[t].torn := false;
    if size = 0 then
      host[t].opcode := WRITE;
      host[t].count := 1;
    else
      host[t].opcode := READ;
      host[t].count := size;
    end;

    if requester[q].failed then
      if size = 0 then
        host[t].dropped := true;
      else
        host[t].aborted := true;
      end;
    else
      host[t].first := requester[q].next;
      p.opcode := host[t].opcode;
      p.qp := q;
      p.psn := requester[q].next;
      p.count := host[t].count;
      p.tag := t;
      if PSN_ADVANCE_BY_COUNT then
        requester[q].next := Add(requester[q].next, p.count);
      else
        requester[q].next := Add(requester[q].next, 1);
      end;
      buffer.item[buffer.size] := p;
      buffer.size := buffer.size + 1;
      buffer.beats := buffer.beats + Beats(p);
      pending.valid := true;
      pending.packet := p;
      if size > 0 then
        ort.item[ort.size].qp := q;
        ort.item[ort.size].first := p.psn;
        ort.item[ort.size].first_low := p.psn % LOW_MOD;
        ort.item[ort.size].count := p.count;
        ort.item[ort.size].received := 0;
        ort.item[ort.size].done := false;
        ort.item[ort.size].tag := t;
        ort.size := ort.size + 1;
        requester[q].reads := requester[q].reads + 1;
      end;
    end;
  end;
end;

-- TRANSMIT
rule "send new packet"
  pending.valid & forward[pending.packet.qp].size < FORWARD_DEPTH
==>
begin
  PushForward(pending.packet.qp, pending.packet);
  pending.valid := false;
  undefine pending.packet;
end;

-- RESEND WALKER
function Selected(p: Packet): boolean;
begin
  if p.qp != slot.qp then
    return false;
  end;
  if SKIP_BY_LAST_PSN then
    return AtOrAfter(LastPsn(p), slot.psn);
  end;
  return AtOrAfter(p.psn, slot.psn);
end;

function NextSelected(): 0..BUFFER_BEATS;
begin
  for i := 0 to BUFFER_BEATS-1 do
    if i >= slot.scan & i < buffer.size then
      if Selected(buffer.item[i]) then
        return i;
      end;
    end;
  end;
  return buffer.size;
end;

-- skipped packets are passed over in the same step
rule "resend packet"
  slot.valid & NextSelected() < buffer.size
  & forward[slot.qp].size < FORWARD_DEPTH
==>
var i: 0..BUFFER_BEATS;
begin
  i := NextSelected();
  PushForward(slot.qp, buffer.item[i]);
  slot.scan := i + 1;
end;

rule "resend done"
  slot.valid & NextSelected() = buffer.size
==>
begin
  slot.valid := false;
  undefine slot.qp;
  undefine slot.psn;
  undefine slot.scan;
end;

-- The timer is longer than a round trip, so it fires only while nothing of
-- the QP is on the wire.
function Quiet(q: Qp): boolean;
begin
  return forward[q].size = 0 & returning[q].size = 0
       & !(pending.valid & pending.packet.qp = q);
end;

rule "timeout"
  buffer.size > 0 & !slot.valid & !requester[buffer.item[0].qp].failed
  & Quiet(buffer.item[0].qp)
==>
var q: Qp;
begin
  q := buffer.item[0].qp;
  RaiseRetry(q);
  if !requester[q].failed then
    slot.valid := true;
    slot.qp := q;
    slot.psn := Add(requester[q].acked, 1);
    slot.scan := 0;
  end;
  FreePackets();
end;

-- RESPONDER
ruleset q: Qp do
  -- A duplicate WRITE may be acknowledged at its own PSN or at the newest one.
  ruleset own_psn: boolean do
  rule "responder takes request"
    forward[q].size > 0
    & (responder[q].failed
       | returning[q].size + forward[q].item[0].count <= RETURN_DEPTH)
    & (own_psn -> (forward[q].item[0].opcode = WRITE & !responder[q].failed
                   & After(responder[q].expected, forward[q].item[0].psn)
                   & After(Minus(responder[q].expected, 1), forward[q].item[0].psn)))
  ==>
  var p: Packet;
  begin
    p := forward[q].item[0];
    PopForward(q);
    if responder[q].failed then
      return;
    end;

    if p.psn = responder[q].expected then
      if p.opcode = WRITE then
        assert host[p.tag].writes_before = responder[q].written "MWr reached remote memory out of order";
        responder[q].written := responder[q].written + 1;
        PushReturn(q, ACK, p.psn);
      else
        for i := 0 to MAX_READ_PSNS-1 do
          if i < p.count then
            PushResponse(q, ResponseKind(i, p.count), Add(p.psn, i), responder[q].written);
          end;
        end;
      end;
      responder[q].expected := Add(p.psn, p.count);
      responder[q].nak_sent := false;
    elsif After(responder[q].expected, p.psn) then
      -- duplicate: a WRITE is acknowledged again, a READ executed again
      if p.opcode = WRITE & own_psn then
        PushReturn(q, ACK, p.psn);
      elsif p.opcode = WRITE then
        PushReturn(q, ACK, Minus(responder[q].expected, 1));
      else
        for i := 0 to MAX_READ_PSNS-1 do
          if i < p.count then
            PushResponse(q, ResponseKind(i, p.count), Add(p.psn, i), responder[q].written);
          end;
        end;
      end;
    elsif !responder[q].nak_sent then
      PushReturn(q, NAK_SEQUENCE, responder[q].expected);
      responder[q].nak_sent := true;
    end;
  end;
  end;

  rule "responder fails request"
    forward[q].size > 0 & !responder[q].failed & fatals < FATAL_NAKS
    & returning[q].size < RETURN_DEPTH
  ==>
  begin
    PushReturn(q, NAK_FATAL, forward[q].item[0].psn);
    PopForward(q);
    responder[q].failed := true;
    fatals := fatals + 1;
  end;

-- FABRIC
  rule "request lost"
    forward[q].size > 0
  ==>
  begin
    PopForward(q);
  end;

  rule "message lost"
    returning[q].size > 0
  ==>
  begin
    PopReturn(q);
  end;

  rule "message received"
    returning[q].size > 0
  ==>
  var m: Message;
  begin
    m := returning[q].item[0];
    PopReturn(q);
    Receive(q, m);
    FreePackets();
  end;

  -- the copy stays at the head of the channel and arrives again
  rule "message duplicated"
    returning[q].size > 0 & duplicates < DUPLICATES
  ==>
  begin
    duplicates := duplicates + 1;
    Receive(q, returning[q].item[0]);
    FreePackets();
  end;
end;

rule "quiescent"
  Quiescent()
==>
begin
end;

-- CHECKS
invariant "last acked PSN stays below every unanswered READ"
  forall i: 0..ORT_SIZE-1 do
    i < ort.size ->
      (ort.item[i].done
       | requester[ort.item[i].qp].failed
       | After(Add(ort.item[i].first, ort.item[i].received), requester[ort.item[i].qp].acked))
  endforall;

invariant "live READ kept in the replay buffer"
  forall i: 0..ORT_SIZE-1 do
    i < ort.size ->
      (ort.item[i].done | requester[ort.item[i].qp].failed | InBuffer(ort.item[i].tag))
  endforall;

invariant "outstanding-read counter matches the ORT"
  forall q: Qp do
    requester[q].failed | requester[q].reads = LiveReads(q)
  endforall;

invariant "every read completed once at rest"
  Quiescent() ->
    forall t: Tag do
      host[t].opcode = READ -> (host[t].aborted != (host[t].data = host[t].count))
    endforall;

invariant "every MWr written at rest"
  Quiescent() ->
    forall q: Qp do
      requester[q].failed | responder[q].written = WritesIssued(q)
    endforall;

-- only with CHECK_PROGRESS set, since the proof is slow
liveness "quiescent state reachable"
  !CHECK_PROGRESS | Quiescent();

-- REACHED CASES
cover "read fence inside a partly answered READ"
  exists q: Qp do
    slot.valid & slot.qp = q & OldestLive(q) >= 0
    & slot.psn = Add(ort.item[OldestLive(q)].first, ort.item[OldestLive(q)].received)
    & ort.item[OldestLive(q)].received > 0
  endexists;

-- only meaningful with RETRY_LIMITED set
cover "retry limit reached with a read outstanding"
  !RETRY_LIMITED
  | exists t: Tag do
      t < issued & host[t].opcode = READ & host[t].aborted & host[t].data > 0
    endexists;

cover "multi-PSN read completed"
  exists t: Tag do
    t < issued & host[t].opcode = READ & host[t].count = MAX_READ_PSNS
    & host[t].data = host[t].count
  endexists;

cover "torn read across a resend"
  exists t: Tag do
    t < issued & host[t].opcode = READ & host[t].torn
  endexists;
