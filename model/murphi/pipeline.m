const
  SEQ_MOD: 4;
  TIMEOUT: 2;
  ID_MOD: 2;

  -- variants: the runner flips these in a copy
  DECISION_READS_STAGE_2_HEADER: true;
  TIMER_YIELDS_TO_ACCEPT: true;

type
  seq_t: 0..SEQ_MOD-1;
  position_t: 1..3;
  id_t: 0..ID_MOD-1;
  timer_t: 0..TIMEOUT-1;
  age_t: 0..7;
  verdict_t: enum { commit, port_error, duplicate, seq_error, crc_error, framing_error, control_flit };

  header_t: record
    control: boolean;
    seq: seq_t;
  end;

  -- the flit that ends with a word, as the input stream defines it
  ending_t: record
    id: id_t;
    early: boolean;
    bad: boolean;
    header: header_t;
    age: age_t;
  end;

  word_t: record
    valid: boolean;
    start: boolean;
    bad: boolean;
    header: header_t;
    ends: boolean;
    ending: ending_t;
  end;

  stage_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    early: boolean;
    bad: boolean;
    good: boolean;
    ends: boolean;
    ending: ending_t;
  end;

  decision_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    commit: boolean;
    drop: boolean;
    ack_valid: boolean;
    ack_seq: seq_t;
    replay_valid: boolean;
    replay_seq: seq_t;
    decided: boolean;
    ends: boolean;
    ending: ending_t;
  end;

var
  -- edge 0: input register
  input: word_t;

  -- edge 1: framing, header decode, partial fold, data stage 1
  flit_open: boolean;
  position: position_t;
  header_1: header_t;
  stage_1: stage_t;

  -- edge 2: remainder, residue compare, data stage 2
  remainder_bad: boolean;
  header_2: header_t;
  stage_2: stage_t;

  -- edge 3: sequence decision, data stage 3
  expected: seq_t;
  replay_wait: boolean;
  timer: timer_t;
  stage_3: decision_t;

  -- edge 4: output registers
  output: decision_t;

  -- reference framing on the input stream
  reference_open: boolean;
  reference_words: 0..3;
  reference_bad: boolean;
  reference_header: header_t;
  reference_id: id_t;
  next_id: id_t;
  next_decision: id_t;
  since_request: 0..TIMEOUT;

function behind(seq: seq_t): seq_t;
begin
  return (expected + SEQ_MOD - seq) % SEQ_MOD;
end;

function classify(early: boolean; bad: boolean; header: header_t; credit: boolean): verdict_t;
begin
  if early then
    return framing_error;
  end;
  if bad then
    return crc_error;
  end;
  if header.control then
    return control_flit;
  end;
  if header.seq = expected then
    if credit then
      return commit;
    end;
    return port_error;
  end;
  if behind(header.seq) <= SEQ_MOD / 2 then
    return duplicate;
  end;
  return seq_error;
end;

function raises(verdict: verdict_t): boolean;
begin
  return verdict = crc_error | verdict = framing_error | verdict = seq_error;
end;

function accepts(verdict: verdict_t): boolean;
begin
  return verdict = commit | verdict = port_error;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
  stage.early := false;
  stage.ends := false;
end;

procedure clear_decision(var stage: decision_t);
begin
  undefine stage;
  stage.valid := false;
  stage.commit := false;
  stage.drop := false;
  stage.ack_valid := false;
  stage.replay_valid := false;
  stage.decided := false;
  stage.ends := false;
end;

startstate "reset"
  undefine input;
  input.valid := false;
  input.ends := false;
  flit_open := false;
  undefine position;
  undefine header_1;
  clear_stage(stage_1);
  undefine remainder_bad;
  undefine header_2;
  clear_stage(stage_2);
  expected := 0;
  replay_wait := false;
  undefine timer;
  clear_decision(stage_3);
  clear_decision(output);
  reference_open := false;
  reference_words := 0;
  undefine reference_bad;
  undefine reference_header;
  undefine reference_id;
  next_id := 0;
  next_decision := 0;
  since_request := 0;
end;

ruleset valid: boolean; start: boolean; bad: boolean; control: boolean; seq: seq_t; credit: boolean do
  rule "core clock edge"
    (valid | (!start & !bad)) & !(start & bad) & (start | !control) & ((start & !control) | seq = 0)
    & (credit | (stage_2.valid & stage_2.last))
  ==>
  var
    sample: word_t;
    next_1: stage_t;
    next_2: stage_t;
    next_3: decision_t;
    decision_header: header_t;
    verdict: verdict_t;
    reference: verdict_t;
    request: boolean;
    expiry: boolean;
    accepted: boolean;
  begin
    -- reference framing: which flit, if any, ends with the sampled word
    undefine sample;
    sample.valid := valid;
    sample.ends := false;
    if valid then
      sample.start := start;
      sample.bad := bad;
      if start then
        sample.header.control := control;
        if !control then
          sample.header.seq := seq;
        end;
        if reference_open then
          sample.ends := true;
          sample.ending.id := reference_id;
          sample.ending.early := true;
          sample.ending.bad := true;
          sample.ending.age := 0;
        end;
        reference_open := true;
        reference_words := 1;
        reference_bad := bad;
        reference_header := sample.header;
        reference_id := next_id;
        next_id := (next_id + 1) % ID_MOD;
      elsif reference_open then
        reference_bad := reference_bad | bad;
        if reference_words = 3 then
          sample.ends := true;
          sample.ending.id := reference_id;
          sample.ending.early := false;
          sample.ending.bad := reference_bad;
          sample.ending.header := reference_header;
          sample.ending.age := 0;
          reference_open := false;
          reference_words := 0;
          undefine reference_bad;
          undefine reference_header;
          undefine reference_id;
        else
          reference_words := reference_words + 1;
        end;
      end;
    end;

    -- registers are updated from the last stage back, so each stage reads the old values
    -- edge 4: output registers
    output := stage_3;
    undefine output.ending;
    if stage_3.decided then
      assert stage_3.ends & stage_3.ending.age + 1 = 4 "decision not reported at edge 4";
      assert stage_3.ending.age + 2 <= 6 "acknowledgment or request later than six edges";
    end;

    -- edge 3: sequence decision
    clear_decision(next_3);
    next_3.valid := stage_2.valid;
    if stage_2.valid then
      next_3.first := stage_2.first;
      next_3.last := stage_2.last;
    end;
    next_3.decided := stage_2.valid & (stage_2.last | stage_2.early);
    request := false;
    accepted := false;
    if next_3.decided then
      if DECISION_READS_STAGE_2_HEADER then
        decision_header := header_2;
      else
        decision_header := header_1;
      end;
      if stage_2.early then
        verdict := framing_error;
      else
        verdict := classify(false, !stage_2.good, decision_header, credit);
      end;

      assert stage_2.ends "decision without a flit ending at the input";
      assert stage_2.ending.id = next_decision "flit decided out of turn";
      reference := classify(stage_2.ending.early, stage_2.ending.bad, stage_2.ending.header, credit);
      assert verdict = reference "decision differs from the sequence-check table";
      next_decision := (next_decision + 1) % ID_MOD;

      if stage_2.last then
        next_3.commit := verdict = commit;
        next_3.drop := verdict != commit;
      end;
      if accepts(verdict) then
        accepted := true;
        next_3.ack_valid := true;
        next_3.ack_seq := expected;
        expected := (expected + 1) % SEQ_MOD;
      end;
      request := raises(verdict) & !replay_wait;
    else
      assert !stage_2.ends "flit ended at the input without a decision";
    end;

    -- replay timer
    expiry := false;
    if replay_wait then
      expiry := timer = TIMEOUT - 1;
    end;
    if expiry & (!accepted | !TIMER_YIELDS_TO_ACCEPT) then
      request := true;
    end;
    if accepted then
      replay_wait := false;
      undefine timer;
    elsif request & !replay_wait then
      replay_wait := true;
      timer := 0;
    elsif replay_wait then
      timer := (timer + 1) % TIMEOUT;
    end;
    if request then
      next_3.replay_valid := true;
      next_3.replay_seq := expected;
    end;
    if request | !replay_wait then
      since_request := 0;
    else
      assert since_request < TIMEOUT "replay wait without a repeated request";
      since_request := since_request + 1;
    end;

    next_3.ends := stage_2.ends;
    if stage_2.ends then
      next_3.ending := stage_2.ending;
      next_3.ending.age := stage_2.ending.age + 1;
    end;

    -- edge 2: remainder and residue compare
    clear_stage(next_2);
    if stage_1.valid then
      next_2.valid := true;
      next_2.first := stage_1.first;
      next_2.last := stage_1.last;
      next_2.early := stage_1.early;
      if stage_1.first then
        remainder_bad := stage_1.bad;
      else
        remainder_bad := remainder_bad | stage_1.bad;
      end;
      if stage_1.last then
        next_2.good := !remainder_bad;
        header_2 := header_1;
      end;
    end;
    next_2.ends := stage_1.ends;
    if stage_1.ends then
      next_2.ending := stage_1.ending;
      next_2.ending.age := stage_1.ending.age + 1;
    end;

    -- edge 1: framing and header decode
    clear_stage(next_1);
    if input.valid then
      if input.start | flit_open then
        next_1.valid := true;
        next_1.first := input.start;
        next_1.last := !input.start & position = 3;
        next_1.early := input.start & flit_open;
        next_1.bad := input.bad;
      end;
      if input.start then
        header_1 := input.header;
        flit_open := true;
        position := 1;
      elsif flit_open then
        if position = 3 then
          flit_open := false;
          undefine position;
        else
          position := position + 1;
        end;
      end;
    end;
    next_1.ends := input.ends;
    if input.ends then
      next_1.ending := input.ending;
      next_1.ending.age := input.ending.age + 1;
    end;

    stage_3 := next_3;
    stage_2 := next_2;
    stage_1 := next_1;
    input := sample;
  end;
end;

invariant "commit and drop only on a last word"
  (output.commit | output.drop) -> (output.valid & output.last);

invariant "exactly one of commit and drop on a last word"
  (output.valid & output.last) -> (output.commit != output.drop);

invariant "no request when the expected flit is accepted"
  output.ack_valid -> !output.replay_valid;

invariant "every flit that ends is reported"
  output.ends -> output.decided;
