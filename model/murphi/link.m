const
  SEQ_MOD: 4;
  WINDOW: 2;
  ID_MOD: 8;
  VC_COUNT: 1;
  CREDITS: 2;
  TOTAL_MOD: 8;
  FORWARD_DEPTH: 2;
  REVERSE_DEPTH: 2;

  -- variants: the runner flips these in a copy
  TIMER_RERAISES: true;
  TOTALS_REPEAT: true;
  FLITS_VANISH: false;
  STALE_REPLAY_IGNORED: true;

type
  seq_t: 0..SEQ_MOD-1;
  id_t: 0..ID_MOD-1;
  vc_t: 0..VC_COUNT-1;
  credit_t: 0..CREDITS;
  total_t: 0..TOTAL_MOD-1;
  window_t: 0..WINDOW;
  slot_t: 0..WINDOW-1;

  -- id is the flit's identity modulo ID_MOD; the wire carries id modulo SEQ_MOD
  flit_t: record
    control: boolean;
    id: id_t;
    vc: vc_t;
    bad: boolean;
  end;

  reverse_t: record
    ack: seq_t;
    replay: boolean;
    replay_seq: seq_t;
    credit: boolean;
    credit_vc: vc_t;
    credit_total: total_t;
  end;

var
  -- sender and its replay buffer
  base: id_t;
  count: window_t;
  resend: window_t;
  slot_vc: array [slot_t] of vc_t;
  available: array [vc_t] of credit_t;
  seen_total: array [vc_t] of total_t;

  -- channels
  forward: array [0..FORWARD_DEPTH-1] of flit_t;
  forward_count: 0..FORWARD_DEPTH;
  reverse: array [0..REVERSE_DEPTH-1] of reverse_t;
  reverse_count: 0..REVERSE_DEPTH;

  -- receiver
  expected: id_t;
  replay_wait: boolean;
  held: array [vc_t] of credit_t;
  pending: array [vc_t] of credit_t;
  occupancy: array [vc_t] of credit_t;

  -- receiver's transmit block
  replay_pending: boolean;
  replay_seq: seq_t;
  sent_total: array [vc_t] of total_t;
  total_changed: array [vc_t] of boolean;

  -- no corruption or loss once set, so that liveness cannot lean on a later error
  quiet: boolean;

function wire_seq(id: id_t): seq_t;
begin
  return id % SEQ_MOD;
end;

function accepted_slots(): 0..ID_MOD-1;
begin
  return (expected + ID_MOD - base) % ID_MOD;
end;

function uncommitted(vc: vc_t): window_t;
var
  number: window_t;
begin
  number := 0;
  for slot: slot_t do
    if slot >= accepted_slots() & slot < count & slot_vc[slot] = vc then
      number := number + 1;
    end;
  end;
  return number;
end;

function in_transit(vc: vc_t): total_t;
begin
  return (sent_total[vc] + TOTAL_MOD - seen_total[vc]) % TOTAL_MOD;
end;

procedure push_flit(control: boolean; id: id_t; vc: vc_t);
begin
  forward[forward_count].control := control;
  forward[forward_count].bad := false;
  if !control then
    forward[forward_count].id := id;
    forward[forward_count].vc := vc;
  end;
  forward_count := forward_count + 1;
end;

procedure pop_flit();
begin
  for index := 0 to FORWARD_DEPTH-2 do
    forward[index] := forward[index+1];
  end;
  forward_count := forward_count - 1;
  undefine forward[FORWARD_DEPTH-1];
end;

procedure pop_reverse();
begin
  for index := 0 to REVERSE_DEPTH-2 do
    reverse[index] := reverse[index+1];
  end;
  reverse_count := reverse_count - 1;
  undefine reverse[REVERSE_DEPTH-1];
end;

procedure raise_replay();
begin
  replay_pending := true;
  replay_seq := wire_seq(expected);
end;

procedure receive_flit(flit: flit_t);
var
  seq: seq_t;
  behind: seq_t;
begin
  if flit.bad then
    if !replay_wait then
      raise_replay();
      replay_wait := true;
    end;
    return;
  end;

  if flit.control then
    return;
  end;

  seq := wire_seq(flit.id);
  behind := (wire_seq(expected) + SEQ_MOD - seq) % SEQ_MOD;
  if behind = 0 then
    assert flit.id = expected "flit accepted out of order";
    assert held[flit.vc] > 0 "flit accepted without a credit";
    held[flit.vc] := held[flit.vc] - 1;
    occupancy[flit.vc] := occupancy[flit.vc] + 1;
    expected := (expected + 1) % ID_MOD;
    replay_wait := false;
  elsif behind > SEQ_MOD / 2 then
    assert replay_wait | FLITS_VANISH "flit ahead of the expected one in normal state";
    if !replay_wait then
      raise_replay();
      replay_wait := true;
    end;
  end;
end;

procedure sender_receive(message: reverse_t);
var
  advance: seq_t;
  offset: seq_t;
  difference: total_t;
begin
  -- acknowledgment
  advance := (message.ack + 1 + SEQ_MOD - wire_seq(base)) % SEQ_MOD;
  if advance > count then
    error "acknowledgment of a flit never sent";
  end;
  if advance > 0 then
    for slot := 0 to WINDOW-1 do
      if slot + advance < count then
        slot_vc[slot] := slot_vc[slot + advance];
      else
        undefine slot_vc[slot];
      end;
    end;
    base := (base + advance) % ID_MOD;
    count := count - advance;
    if resend > advance then
      resend := resend - advance;
    else
      resend := 0;
    end;
  end;

  -- replay request
  if message.replay then
    offset := (message.replay_seq + SEQ_MOD - wire_seq(base)) % SEQ_MOD;
    if offset <= count then
      resend := offset;
    elsif !STALE_REPLAY_IGNORED then
      error "replay request for a flit no longer buffered";
    end;
  end;

  -- credit total
  if !message.credit then
    return;
  end;
  difference := (message.credit_total + TOTAL_MOD - seen_total[message.credit_vc]) % TOTAL_MOD;
  if difference >= TOTAL_MOD / 2 then
    error "credit total moved backwards";
  end;
  if difference > 0 then
    assert available[message.credit_vc] + difference <= CREDITS "credit total beyond the grant";
    available[message.credit_vc] := available[message.credit_vc] + difference;
    seen_total[message.credit_vc] := message.credit_total;
  end;
end;

startstate "reset"
  base := 0;
  count := 0;
  resend := 0;
  undefine slot_vc;
  for vc: vc_t do
    available[vc] := 0;
    seen_total[vc] := 0;
    held[vc] := 0;
    pending[vc] := CREDITS;
    occupancy[vc] := 0;
    sent_total[vc] := 0;
    total_changed[vc] := false;
  end;
  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;
  expected := 0;
  replay_wait := false;
  replay_pending := false;
  undefine replay_seq;
  quiet := false;
end;

-- sender

ruleset vc: vc_t do
  rule "send new flit"
    resend = count & count < WINDOW & available[vc] > 0 & forward_count < FORWARD_DEPTH
  ==>
  begin
    available[vc] := available[vc] - 1;
    slot_vc[count] := vc;
    push_flit(false, (base + count) % ID_MOD, vc);
    count := count + 1;
    resend := count;
  end;
end;

rule "resend buffered flit"
  resend < count & forward_count < FORWARD_DEPTH
==>
begin
  push_flit(false, (base + resend) % ID_MOD, slot_vc[resend]);
  resend := resend + 1;
end;

rule "sender takes reverse flit"
  reverse_count > 0
==>
begin
  sender_receive(reverse[0]);
  pop_reverse();
end;

-- channels

rule "deliver flit"
  forward_count > 0
==>
begin
  receive_flit(forward[0]);
  pop_flit();
end;

rule "deliver corrupted flit"
  !quiet & forward_count > 0
==>
begin
  forward[0].bad := true;
  receive_flit(forward[0]);
  pop_flit();
end;

-- a good control flit changes no receiver state, so only corrupted ones are modelled
rule "corrupted control flit"
  !quiet
==>
var
  flit: flit_t;
begin
  flit.control := true;
  flit.bad := true;
  receive_flit(flit);
end;

rule "flit vanishes"
  FLITS_VANISH & !quiet & forward_count > 0
==>
begin
  pop_flit();
end;

rule "reverse flit lost"
  !quiet & reverse_count > 0
==>
begin
  pop_reverse();
end;

rule "link turns error free"
  !quiet
==>
begin
  quiet := true;
end;

-- receiver

rule "replay timer expires"
  TIMER_RERAISES & replay_wait
==>
begin
  raise_replay();
end;

ruleset vc: vc_t do
  rule "central buffer frees a flit"
    occupancy[vc] > 0
  ==>
  begin
    occupancy[vc] := occupancy[vc] - 1;
    pending[vc] := pending[vc] + 1;
  end;

  rule "export credits"
    pending[vc] > 0
  ==>
  begin
    held[vc] := held[vc] + pending[vc];
    sent_total[vc] := (sent_total[vc] + pending[vc]) % TOTAL_MOD;
    pending[vc] := 0;
    total_changed[vc] := true;
  end;

  ruleset credit: boolean do
    rule "send reverse flit"
      reverse_count < REVERSE_DEPTH & (!credit | TOTALS_REPEAT | total_changed[vc])
    ==>
    begin
      reverse[reverse_count].ack := (wire_seq(expected) + SEQ_MOD - 1) % SEQ_MOD;
      reverse[reverse_count].replay := replay_pending;
      if replay_pending then
        reverse[reverse_count].replay_seq := replay_seq;
      end;
      reverse[reverse_count].credit := credit;
      if credit then
        reverse[reverse_count].credit_vc := vc;
        reverse[reverse_count].credit_total := sent_total[vc];
        total_changed[vc] := false;
      end;
      reverse_count := reverse_count + 1;
      replay_pending := false;
      undefine replay_seq;
    end;
  end;
end;

-- properties

invariant "replay buffer holds every unacknowledged flit"
  accepted_slots() <= count;

invariant "credits conserved at the receiver"
  forall vc: vc_t do
    occupancy[vc] + pending[vc] + held[vc] = CREDITS
  end;

invariant "held credits match the sender's view"
  forall vc: vc_t do
    held[vc] = in_transit(vc) + available[vc] + uncommitted(vc)
  end;

liveness "sender drains once the link is error free"
  quiet & count = 0 & forall vc: vc_t do available[vc] = CREDITS end;
