const
  SLOTS: 2;
  QUEUE: 2;
  LENGTH_MAX: 1;
  LATENCY: 1;
  WORDS: 2;

type
  slot_t: 0..SLOTS-1;
  length_t: 1..LENGTH_MAX;
  age_t: 0..LENGTH_MAX+LATENCY;
  words_t: 0..WORDS;
  word_index_t: 0..WORDS-1;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  state_t: enum { FREE, FILLING, WAITING };

  slot_record: record
    state: state_t;
    age: age_t;
    length: length_t;
    expired: boolean;
    words: words_t;
    generation: boolean;
  end;

  trigger_record: record
    matched: boolean;
    slot: slot_t;
    sequence: boolean;
    generation: boolean;
  end;

  event_record: record
    sequence: boolean;
    no_frame: boolean;
    words: words_t;
    sent: words_t;
    slot: slot_t;
    generation: boolean;
  end;

  read_record: record
    slot: slot_t;
    index: word_index_t;
    landed: boolean;
    tag: boolean;
  end;

var
  synchronized: boolean;
  strobe: boolean;
  strobe_slot: slot_t;
  strobe_left: 0..LENGTH_MAX-1;
  slot: array [slot_t] of slot_record;
  memory: array [slot_t] of boolean;
  release: array [slot_t] of boolean;

  queue: array [queue_index_t] of trigger_record;
  queued: queue_count_t;
  named: array [slot_t] of queue_count_t;
  next_sequence: boolean;

  engine_busy: boolean;
  engine_next: words_t;
  engine_words: words_t;
  flight: array [word_index_t] of read_record;
  flights: words_t;

  pending: event_record;
  pending_valid: boolean;
  current: event_record;
  current_valid: boolean;
  expected_sequence: boolean;

  resets: boolean;

function queued_naming(s: slot_t): queue_count_t;
var
  n: queue_count_t;
begin
  n := 0;
  for i: queue_index_t do
    if i < queued then
      if queue[i].matched then
        if queue[i].slot = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function reads_in_flight(s: slot_t): boolean;
begin
  for i: word_index_t do
    if i < flights then
      if !flight[i].landed & flight[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_slot(s: slot_t);
var
  generation: boolean;
begin
  generation := slot[s].generation;
  undefine slot[s];
  slot[s].state := FREE;
  slot[s].generation := generation;
end;

procedure clock_side_reset();
begin
  synchronized := false;
  strobe := false;
  undefine strobe_slot;
  undefine strobe_left;
  for s: slot_t do
    undefine slot[s];
    slot[s].state := FREE;
    slot[s].generation := false;
    memory[s] := false;
    release[s] := false;
    named[s] := 0;
  end;
  undefine queue;
  queued := 0;
  next_sequence := false;
  engine_busy := false;
  undefine engine_next;
  undefine engine_words;
  undefine flight;
  flights := 0;
  undefine pending;
  pending_valid := false;
  undefine current;
  current_valid := false;
  expected_sequence := false;
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;

-- a run either may reset or never does, and liveness is checked only
-- in the runs without resets because a reset always empties the queue
ruleset with_resets: boolean do
startstate "after rst_n"
begin
  resets := with_resets;
  clock_side_reset();
end;
end;

-- crossing: ages, strobe

rule "bunch reset"
  !synchronized
==>
begin
  synchronized := true;
end;

rule "crossing"
  true
==>
begin

  for s: slot_t do
    if slot[s].state != FREE & !slot[s].expired then
      if slot[s].age = slot[s].length + LATENCY then
        slot[s].expired := true;
        undefine slot[s].age;
        undefine slot[s].length;
      else
        slot[s].age := slot[s].age + 1;
      end;
    end;
  end;

  if strobe then
    if strobe_left = 0 then
      strobe := false;
      undefine strobe_slot;
      undefine strobe_left;
    else
      strobe_left := strobe_left - 1;
    end;
  end;
end;

-- frame opens in the lowest free slot

ruleset s: slot_t; length: length_t do
rule "strobe rises"
  synchronized & !strobe &
  !exists t: slot_t do slot[t].state = FILLING endexists &
  slot[s].state = FREE &
  !exists t: slot_t do t < s & slot[t].state = FREE endexists
==>
begin
  if release[s] then
    error "slot opened with its release in flight";
  end;
  slot[s].state := FILLING;
  slot[s].age := 0;
  slot[s].length := length;
  slot[s].expired := false;
  slot[s].words := 0;
  slot[s].generation := !slot[s].generation;
  strobe := true;
  strobe_slot := s;
  strobe_left := length - 1;
end;
end;

-- frame fills after the strobe falls, then completes

ruleset s: slot_t do
rule "word written"
  slot[s].state = FILLING & !(strobe & strobe_slot = s) & slot[s].words < WORDS
==>
begin
  memory[s] := slot[s].generation;
  slot[s].words := slot[s].words + 1;
end;

rule "frame complete"
  slot[s].state = FILLING & !(strobe & strobe_slot = s)
==>
begin
  slot[s].state := WAITING;
end;
end;

-- trigger: matched on arrival against a FILLING or WAITING slot that
-- has not expired (the stamp comparison is in the pipeline model), then
-- queued or dropped

ruleset found: boolean; match: slot_t do
rule "trigger"
  found | match = 0
==>
begin
  if found then
    if slot[match].state = FREE | slot[match].expired then
      return;
    end;
  end;

  if queued < QUEUE then
    undefine queue[queued];
    queue[queued].matched := found;
    queue[queued].sequence := next_sequence;
    if found then
      queue[queued].slot := match;
      queue[queued].generation := slot[match].generation;
      named[match] := named[match] + 1;
    end;
    queued := queued + 1;
    next_sequence := !next_sequence;
  end;
end;
end;

-- read engine: the head of the queue becomes an event

rule "event starts"
  queued > 0 & !engine_busy & !pending_valid &
  (!queue[0].matched | slot[queue[0].slot].state = WAITING)
==>
begin
  undefine pending;
  pending.sequence := queue[0].sequence;
  pending.no_frame := !queue[0].matched;
  pending.sent := 0;
  if queue[0].matched then
    if slot[queue[0].slot].generation != queue[0].generation then
      error "queued trigger names a slot that was reused";
    end;
    pending.words := slot[queue[0].slot].words;
    pending.slot := queue[0].slot;
    pending.generation := queue[0].generation;
  else
    pending.words := 0;
  end;
  pending_valid := true;

  if pending.words = 0 then
    if queue[0].matched then
      named[queue[0].slot] := named[queue[0].slot] - 1;
    end;
    pop_queue();
  else
    engine_busy := true;
    engine_next := 0;
    engine_words := pending.words;
  end;
end;

rule "read issued"
  engine_busy & flights < WORDS
==>
begin
  undefine flight[flights];
  flight[flights].slot := queue[0].slot;
  flight[flights].index := engine_next;
  flight[flights].landed := false;
  flights := flights + 1;
  engine_next := engine_next + 1;

  if engine_next = engine_words then
    named[queue[0].slot] := named[queue[0].slot] - 1;
    pop_queue();
    engine_busy := false;
    undefine engine_next;
    undefine engine_words;
  end;
end;

ruleset i: word_index_t do
rule "read at the bank"
  i < flights & !flight[i].landed &
  !exists j: word_index_t do j < i & !flight[j].landed endexists
==>
begin
  switch slot[flight[i].slot].state
  case FILLING:
    error "read of a FILLING slot";
  case FREE:
    error "read of a FREE slot";
  else
  end;
  flight[i].tag := memory[flight[i].slot];
  flight[i].landed := true;
end;
end;

-- link: header, words, trailer

rule "header sent"
  pending_valid & !current_valid
==>
begin
  current := pending;
  current_valid := true;
  undefine pending;
  pending_valid := false;
end;

rule "word sent"
  current_valid & current.sent < current.words & flights > 0 & flight[0].landed
==>
begin
  if flight[0].slot != current.slot | flight[0].index != current.sent then
    error "word out of order";
  end;
  if flight[0].tag != current.generation then
    error "event carries words of another frame";
  end;
  current.sent := current.sent + 1;
  for i: word_index_t do
    if i < WORDS - 1 then
      flight[i] := flight[i + 1];
    end;
  end;
  undefine flight[WORDS - 1];
  flights := flights - 1;
end;

rule "trailer sent"
  current_valid & current.sent = current.words
==>
begin
  if current.sequence != expected_sequence then
    error "event out of trigger order";
  end;
  expected_sequence := !expected_sequence;
  undefine current;
  current_valid := false;
end;

-- release: decided by the event builder, carried out by frame control

ruleset s: slot_t do
rule "release sent"
  !release[s] & slot[s].state = WAITING & slot[s].expired &
  named[s] = 0 & !reads_in_flight(s)
==>
begin
  release[s] := true;
end;

rule "release arrives"
  release[s]
==>
begin
  if slot[s].state != WAITING | !slot[s].expired then
    error "release of a slot that is not expired and WAITING";
  end;
  if named[s] != 0 then
    error "release of a slot that a queued trigger names";
  end;
  if reads_in_flight(s) | (engine_busy & queue[0].slot = s) then
    error "release of a slot with a read in flight";
  end;
  release[s] := false;
  clear_slot(s);
end;
end;

-- reset of the clk side in any state of a run with resets

rule "rst_n"
  resets
==>
begin
  clock_side_reset();
end;

invariant "queued counts name the queue"
  forall s: slot_t do
    named[s] = queued_naming(s)
  endforall;

liveness "every queued trigger can be answered"
  resets |
  queued = 0 & !engine_busy & !pending_valid & !current_valid & flights = 0;
