-- ============================================================================
-- transmit_pipeline.m: transmit unit replay pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WORDS          : 3;      -- retransmit words per codeword
  SEQ_MODULUS    : 32;     -- sequence numbers
  WINDOW         : 24;     -- retransmit slots, the replay window
  LIMIT          : 5;      -- outstanding replays
  BUFFER_SLOTS   : 8;      -- codeword buffer of the feeding direction
  STEADY_SLOTS   : 2;      -- codeword buffer slots held at a transmit boundary
  REQUEST_GAP    : 6;      -- cycles between requests, two received codewords
  SAME_CYCLE_BYPASS : true;

type
  word_t     : 0..WORDS-1;
  sequence_t : 0..SEQ_MODULUS-1;
  request_t  : 0..SEQ_MODULUS;        -- SEQ_MODULUS means no request
  slot_t     : 0..WINDOW-1;
  queue_t    : 0..LIMIT-1;
  count_t    : 0..LIMIT;
  buffer_t   : 0..BUFFER_SLOTS;

  stored_t : record
    sequence : sequence_t;
    version  : boolean;
  end;

  entry_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  kind_t : enum { NEW_CODEWORD, REPLAY };

-- ============================================================================
-- State
-- ============================================================================

var
  -- transmit unit
  word          : word_t;
  kind          : kind_t;
  current       : sequence_t;
  current_slot  : slot_t;
  next_sequence : sequence_t;
  write_slot    : slot_t;

  -- retransmit buffer and sequence table
  stored        : array [slot_t] of array [word_t] of stored_t;
  slot_sequence : array [slot_t] of sequence_t;
  table         : array [sequence_t] of entry_t;

  -- replay queue and debt in whole replays
  pending       : array [queue_t] of sequence_t;
  pending_count : count_t;
  debt          : count_t;
  backlog       : count_t;
  request_wait  : 0..REQUEST_GAP;

  -- codeword buffer of the direction being forwarded
  occupancy     : buffer_t;
  arrival_word  : word_t;

  -- first version sent under each number
  version       : array [sequence_t] of boolean;

-- ============================================================================
-- Steps
-- ============================================================================

procedure start_codeword();
var old : sequence_t;
begin
  if pending_count > 0 then
    current := pending[0];
    for i : queue_t do
      if i + 1 < pending_count then
        pending[i] := pending[i + 1];
      else
        undefine pending[i];
      end;
    end;
    pending_count := pending_count - 1;
    assert table[current].valid "replay of a number outside the window";
    kind := REPLAY;
    current_slot := table[current].slot;
    backlog := backlog + 1;
  else
    current := next_sequence;
    kind := NEW_CODEWORD;
    current_slot := write_slot;

    -- The old number leaves the window with the first word.
    if !isundefined(slot_sequence[write_slot]) then
      old := slot_sequence[write_slot];
      if table[old].valid & table[old].slot = write_slot then
        table[old].valid := false;
        undefine table[old].slot;
      end;
    end;
    table[current].valid := true;
    table[current].slot := write_slot;
    slot_sequence[write_slot] := current;
    version[current] := !version[current];
    next_sequence := (next_sequence + 1) % SEQ_MODULUS;
    write_slot := (write_slot + 1) % WINDOW;
  end;
end;

procedure move_word();
begin
  if kind = NEW_CODEWORD then
    stored[current_slot][word].sequence := current;
    stored[current_slot][word].version := version[current];
  else
    assert !isundefined(stored[current_slot][word].sequence)
           & stored[current_slot][word].sequence = current
           & stored[current_slot][word].version = version[current]
           "replay reads a word other than the one first sent";
  end;
end;

procedure take_request(sequence : sequence_t; in_window : boolean);
begin
  cover "request for the newest number"
    sequence = (next_sequence + SEQ_MODULUS - 1) % SEQ_MODULUS & in_window;
  if !in_window then
    cover "request ignored" true;
  elsif debt >= LIMIT then
    cover "request refused" true;
  else
    pending[pending_count] := sequence;
    pending_count := pending_count + 1;
    debt := debt + 1;
  end;
  request_wait := REQUEST_GAP - 1;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset phase : word_t do
  startstate "reset"
  begin
    word := 0;
    undefine kind;
    undefine current;
    undefine current_slot;
    next_sequence := 0;
    write_slot := 0;
    undefine stored;
    undefine slot_sequence;
    for s : sequence_t do
      table[s].valid := false;
      undefine table[s].slot;
      version[s] := false;
    end;
    undefine pending;
    pending_count := 0;
    debt := 0;
    backlog := 0;
    request_wait := 0;
    occupancy := STEADY_SLOTS;
    arrival_word := phase;
  end;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

ruleset request : request_t; recover : boolean do
  rule "cycle"
    (request = SEQ_MODULUS | request_wait = 0)
    & (!recover | backlog > 0)
  ==>
  var early   : boolean;
  var leaving : request_t;
  begin
    early := false;
    leaving := SEQ_MODULUS;

    -- Codeword buffer arrival, before any slot is freed
    if word = arrival_word then
      assert occupancy < BUFFER_SLOTS "codeword buffer overflow";
      occupancy := occupancy + 1;
    end;

    -- Table as it was before this cycle's first word
    if request != SEQ_MODULUS & !SAME_CYCLE_BYPASS then
      early := table[request].valid;
    end;

    -- Transmit pipeline
    if word = 0 & pending_count = 0 & !isundefined(slot_sequence[write_slot]) then
      leaving := slot_sequence[write_slot];
    end;
    if word = 0 then
      start_codeword();
    end;
    move_word();
    if word = WORDS - 1 & kind = NEW_CODEWORD then
      occupancy := occupancy - 1;
    end;
    if word = WORDS - 1 then
      undefine kind;
      undefine current;
      undefine current_slot;
    end;
    word := (word + 1) % WORDS;

    -- Replay request
    if request_wait > 0 then
      request_wait := request_wait - 1;
    end;
    if request != SEQ_MODULUS then
      cover "request in the cycle its slot is overwritten" request = leaving;
      if SAME_CYCLE_BYPASS then
        take_request(request, table[request].valid);
      else
        take_request(request, early);
      end;
    end;

    -- Idle deletion has recovered one replay
    if recover then
      backlog := backlog - 1;
      debt := debt - 1;
      occupancy := occupancy - 1;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "backlog within debt"
  backlog <= debt & pending_count + backlog = debt;

invariant "pending numbers stay in the window"
  forall i : queue_t do
    i < pending_count -> table[pending[i]].valid
  end;

invariant "table points at its slot"
  forall s : sequence_t do
    table[s].valid -> slot_sequence[table[s].slot] = s
  end;

invariant "window size"
  (exists s : sequence_t do table[s].valid end)
  -> (forall s : sequence_t do
        table[s].valid -> ((next_sequence + SEQ_MODULUS - 1 - s) % SEQ_MODULUS) < WINDOW
      end);

cover "codeword buffer full"
  occupancy = BUFFER_SLOTS;

cover "five replays outstanding"
  debt = LIMIT;

liveness "replays drain"
  pending_count = 0 & debt = 0;
