-- ============================================================================
-- replay_messages.m: far end, receive path and transmit unit messages
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SEQ_MODULUS : 8;      -- sequence numbers
  WINDOW      : 5;      -- retransmit window
  LIMIT       : 2;      -- outstanding replays
  LINK        : 2;      -- codewords in flight to the far end
  FAR_SLOTS   : 3;      -- numbers the far end can have open
  FAIL_RUN    : 2;      -- failing codewords in a row without loss of lock
  GUARD       : SEQ_MODULUS - WINDOW;

type
  sequence_t : 0..SEQ_MODULUS-1;
  queue_t    : 0..LIMIT-1;
  count_t    : 0..LIMIT;
  link_t     : 0..LINK-1;
  far_t      : 0..FAR_SLOTS-1;
  far_index_t : 0..FAR_SLOTS;          -- FAR_SLOTS means none

  codeword_t : record
    sequence : sequence_t;
    version  : boolean;
    replay   : boolean;               -- not visible to the far end
  end;

  far_state_t : enum { FREE, QUEUED, SENT };

  far_entry_t : record
    state    : far_state_t;
    sequence : sequence_t;
    version  : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- transmit unit
  next_sequence : sequence_t;
  new_count     : 0..WINDOW;
  version       : array [sequence_t] of boolean;
  pending       : array [queue_t] of sequence_t;
  pending_count : count_t;
  debt          : count_t;
  backlog       : count_t;

  -- line to the far end
  flight        : array [link_t] of codeword_t;
  flight_count  : 0..LINK;

  -- far end
  last_new      : sequence_t;
  far           : array [far_t] of far_entry_t;
  sending       : far_index_t;
  lost_new      : 0..GUARD-1;
  reverse_run   : 0..FAIL_RUN;

  -- message parser of the receive path
  open          : boolean;

-- ============================================================================
-- Transmit unit
-- ============================================================================

function in_window(sequence : sequence_t) : boolean;
begin
  return (next_sequence + SEQ_MODULUS - 1 - sequence) % SEQ_MODULUS < new_count;
end;

procedure take_request(sequence : sequence_t);
begin
  if !in_window(sequence) then
    cover "request ignored" true;
  elsif debt >= LIMIT then
    cover "request refused" true;
  else
    pending[pending_count] := sequence;
    pending_count := pending_count + 1;
    debt := debt + 1;
  end;
end;

rule "transmit unit starts a codeword"
  flight_count < LINK
==>
var codeword : codeword_t;
begin
  if pending_count > 0 then
    assert in_window(pending[0]) "replay of a number outside the window";
    codeword.sequence := pending[0];
    codeword.version := version[pending[0]];
    codeword.replay := true;
    for i : queue_t do
      if i + 1 < pending_count then
        pending[i] := pending[i + 1];
      else
        undefine pending[i];
      end;
    end;
    pending_count := pending_count - 1;
    backlog := backlog + 1;
  else
    version[next_sequence] := !version[next_sequence];
    codeword.sequence := next_sequence;
    codeword.version := version[next_sequence];
    codeword.replay := false;
    next_sequence := (next_sequence + 1) % SEQ_MODULUS;
    if new_count < WINDOW then
      new_count := new_count + 1;
    end;
  end;
  flight[flight_count] := codeword;
  flight_count := flight_count + 1;
end;

rule "idle deletion recovers one replay"
  backlog > 0
==>
begin
  backlog := backlog - 1;
  debt := debt - 1;
end;

-- ============================================================================
-- Far end
-- ============================================================================

procedure note_missing(sequence : sequence_t);
var placed : boolean;
begin
  placed := false;
  for i : far_t do
    if !placed & far[i].state = FREE then
      far[i].state := QUEUED;
      far[i].sequence := sequence;
      far[i].version := version[sequence];
      placed := true;
    end;
  end;
  cover "far end has no room for a missing number" !placed;
end;

procedure free_entry(i : far_t);
begin
  far[i].state := FREE;
  undefine far[i].sequence;
  undefine far[i].version;
end;

procedure receive_good(codeword : codeword_t);
var ahead   : 0..SEQ_MODULUS-1;
var matched : boolean;
begin
  if isundefined(last_new) then
    ahead := 1;
  else
    ahead := (codeword.sequence + SEQ_MODULUS - last_new) % SEQ_MODULUS;
  end;

  -- A number up to GUARD ahead of the last new one is new, any other a replay
  if ahead >= 1 & ahead <= GUARD then
    assert !codeword.replay "far end takes a replay for a new codeword";
    lost_new := 0;
    for k : 1..GUARD do
      if k < ahead then
        note_missing((last_new + k) % SEQ_MODULUS);
      end;
    end;
    last_new := codeword.sequence;

    -- An open number that has left the window can no longer be replayed.
    for i : far_t do
      if far[i].state != FREE & i != sending
         & (last_new + SEQ_MODULUS - far[i].sequence) % SEQ_MODULUS >= WINDOW then
        free_entry(i);
      end;
    end;
  else
    assert codeword.replay "far end takes a new codeword for a replay";
    matched := false;
    for i : far_t do
      if !matched & far[i].state = SENT & far[i].sequence = codeword.sequence then
        assert codeword.version = far[i].version "replay carries other data";
        free_entry(i);
        matched := true;
      end;
    end;
    assert matched "replay that the far end did not ask for";
  end;
end;

-- ============================================================================
-- Far end character and the receive path parser
-- ============================================================================

procedure parse(start : boolean; nibble : boolean; sequence : sequence_t);
begin
  if start then
    open := true;
  elsif nibble & open then
    open := false;
    take_request(sequence);
  elsif open then
    error "idle character inside an open message";
  end;
end;

ruleset lost : boolean; reverse_lost : boolean do
  rule "far end takes a codeword"
    flight_count > 0
    & (!lost | flight[0].replay | lost_new < GUARD - 1)
    & (!reverse_lost | reverse_run < FAIL_RUN)
  ==>
  var codeword : codeword_t;
  var start    : boolean;
  var nibble   : boolean;
  var sequence : sequence_t;
  var chosen   : far_index_t;
  begin
    codeword := flight[0];
    for i : link_t do
      if i + 1 < flight_count then
        flight[i] := flight[i + 1];
      else
        undefine flight[i];
      end;
    end;
    flight_count := flight_count - 1;

    if !lost then
      receive_good(codeword);
    elsif !codeword.replay then
      lost_new := lost_new + 1;
    end;

    -- One message character back toward the receive path
    start := false;
    nibble := false;
    sequence := 0;
    if sending != FAR_SLOTS then
      nibble := true;
      sequence := far[sending].sequence;
      far[sending].state := SENT;
      sending := FAR_SLOTS;
    else
      chosen := FAR_SLOTS;
      for i : far_t do
        if chosen = FAR_SLOTS & far[i].state = QUEUED then
          chosen := i;
        end;
      end;
      if chosen != FAR_SLOTS then
        start := true;
        sending := chosen;
      end;
    end;

    if reverse_lost then
      reverse_run := reverse_run + 1;
      open := false;
    else
      reverse_run := 0;
      parse(start, nibble, sequence);
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  next_sequence := 0;
  new_count := 0;
  for s : sequence_t do
    version[s] := false;
  end;
  undefine pending;
  pending_count := 0;
  debt := 0;
  backlog := 0;
  undefine flight;
  flight_count := 0;
  undefine last_new;
  for i : far_t do
    free_entry(i);
  end;
  sending := FAR_SLOTS;
  lost_new := 0;
  reverse_run := 0;
  open := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "debt covers the queue and the backlog"
  pending_count + backlog = debt;

invariant "queued replays stay in the window"
  forall i : queue_t do
    i < pending_count -> in_window(pending[i])
  end;

cover "limit reached"
  debt = LIMIT & pending_count > 0;

liveness "far end settles"
  forall i : far_t do far[i].state = FREE end & debt = 0;
