const
  SLOTS: 2;
  QUEUE: 2;
  STAMPS: 4;
  ORBIT: 3;
  LENGTH_MAX: 2;
  LATENCY: 0;
  WORDS: 1;
  READ_STAGES: 5;
  BUFFER: 1;
  STAMPED: true;
  STALLS: false;
  PROGRESS: true;
  SHORT_CROSSINGS: false;
  WRITES: false;
  LOSS: true;

type
  slot_t: 0..SLOTS-1;
  stamp_t: 0..STAMPS-1;
  length_t: 1..LENGTH_MAX;
  age_t: 0..LENGTH_MAX+LATENCY;
  words_t: 0..WORDS;
  word_index_t: 0..WORDS-1;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  stage_t: 0..READ_STAGES-1;
  buffer_index_t: 0..BUFFER-1;
  buffer_count_t: 0..BUFFER;
  state_t: enum { FREE, FILLING, WAITING };
  beat_t: enum { HEADER, WORD, TRAILER };
  fill_t: enum { IDLE, WRITE, COMPLETE };

  slot_record: record
    state: state_t;
    first: stamp_t;
    last: stamp_t;
    age: age_t;
    length: length_t;
    expired: boolean;
    words: words_t;
    generation: boolean;
    covered: array [stamp_t] of boolean;
    irregular: boolean;
  end;

  trigger_record: record
    matched: boolean;
    slot: slot_t;
    lost: boolean;
    sequence: boolean;
    generation: boolean;
  end;

  event_record: record
    no_frame: boolean;
    lost: boolean;
    words: words_t;
    slot: slot_t;
    sequence: boolean;
    generation: boolean;
  end;

  read_record: record
    valid: boolean;
    slot: slot_t;
    index: word_index_t;
    tag: boolean;
  end;

var
  -- frame control
  second: boolean;
  bunch: stamp_t;
  synchronized: boolean;
  strobe: boolean;
  strobe_slot: slot_t;
  strobe_left: 0..LENGTH_MAX-1;
  strobe_new: boolean;
  slot: array [slot_t] of slot_record;
  memory: array [slot_t] of boolean;

  -- trigger input register
  input_valid: boolean;
  input_stamp: stamp_t;
  input_current: boolean;
  input_slot: slot_t;

  -- trigger queue
  queue: array [queue_index_t] of trigger_record;
  queued: queue_count_t;
  named: array [slot_t] of queue_count_t;
  lost_pending: boolean;
  next_sequence: boolean;

  -- read engine
  engine_busy: boolean;
  engine_next: word_index_t;
  engine_words: words_t;
  engine_slot: slot_t;
  read: array [stage_t] of read_record;
  buffer: array [buffer_index_t] of read_record;
  buffered: buffer_count_t;
  release: array [slot_t] of boolean;

  -- formatter and link
  event: event_record;
  event_valid: boolean;
  current: event_record;
  current_valid: boolean;
  current_sent: words_t;
  out_valid: boolean;
  out_beat: beat_t;
  out_sequence: boolean;

  -- receiver
  expected_sequence: boolean;
  receiving: boolean;

  resets: boolean;

function in_range(s: slot_t; x: stamp_t): boolean;
begin
  return (x + STAMPS - slot[s].first) % STAMPS <= (slot[s].last + STAMPS - slot[s].first) % STAMPS;
end;

function reads_of(s: slot_t): boolean;
begin
  for i: stage_t do
    if read[i].valid then
      if read[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function reads_outstanding(): 0..READ_STAGES+BUFFER;
var
  n: 0..READ_STAGES+BUFFER;
begin
  n := buffered;
  for i: stage_t do
    if read[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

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

function frame_filling(): boolean;
begin
  return exists s: slot_t do
    slot[s].state = FILLING & !(strobe & strobe_slot = s)
  endexists;
end;

function frame_may_open(): boolean;
begin
  return (second | SHORT_CROSSINGS) & synchronized & !strobe &
    !exists s: slot_t do slot[s].state = FILLING endexists;
end;

procedure clock_side_reset();
begin
  second := false;
  bunch := 0;
  synchronized := false;
  strobe := false;
  undefine strobe_slot;
  undefine strobe_left;
  strobe_new := false;
  for s: slot_t do
    undefine slot[s];
    slot[s].state := FREE;
    slot[s].expired := false;
    slot[s].generation := false;
    slot[s].irregular := false;
    memory[s] := false;
    named[s] := 0;
    release[s] := false;
  end;
  input_valid := false;
  undefine input_stamp;
  undefine input_current;
  undefine input_slot;
  undefine queue;
  queued := 0;
  lost_pending := false;
  next_sequence := false;
  engine_busy := false;
  undefine engine_next;
  undefine engine_words;
  undefine engine_slot;
  for i: stage_t do
    undefine read[i];
    read[i].valid := false;
  end;
  undefine buffer;
  buffered := 0;
  undefine event;
  event_valid := false;
  undefine current;
  current_valid := false;
  undefine current_sent;
  out_valid := false;
  undefine out_beat;
  undefine out_sequence;
  expected_sequence := false;
  receiving := false;
end;

-- a run either may reset or never does, and liveness is checked only
-- in the runs without resets because a reset always empties the queue.
-- Without PROGRESS every run may reset, to avoid doubling the states.
ruleset with_resets: boolean do
startstate "after rst_n"
begin
  resets := with_resets | !PROGRESS;
  clock_side_reset();
end;
end;

-- one rising edge of clk

procedure edge(trigger: boolean; stamp: stamp_t; bunch_reset: boolean;
               ready: boolean; fill: fill_t; length: length_t);
var
  crossing_starts: boolean;
  count: stamp_t;
  found: boolean;
  match: slot_t;
  releasing: array [slot_t] of boolean;
  head_starts: boolean;
  head_pops: boolean;
  issue: boolean;
  pushing: boolean;
  taken: boolean;
  load: boolean;
  open_slot: slot_t;
  opening: boolean;
  filled: slot_t;
  filling: boolean;
  old_slot: array [slot_t] of slot_record;
  old_memory: array [slot_t] of boolean;
  old_strobe: boolean;
  old_strobe_slot: slot_t;
  true_first_cycle: boolean;
  old_bunch: stamp_t;
  old_second: boolean;
  true_count: stamp_t;
begin
  old_slot := slot;
  old_memory := memory;
  old_bunch := bunch;
  old_second := second;
  old_strobe := strobe;
  if strobe then
    old_strobe_slot := strobe_slot;
  end;

  -- matching of the registered trigger against the slot table now
  found := false;
  if input_valid then
    if STAMPED then
      for s: slot_t do
        if !found & slot[s].state != FREE & !slot[s].expired then
          if in_range(s, input_stamp) then
            found := true;
            match := s;
          end;
        end;
      end;
    elsif input_stamp < SLOTS then
      if slot[input_stamp].state != FREE & !slot[input_stamp].expired then
        found := true;
        match := input_stamp;
      end;
    end;
    if found & STAMPED then
      if slot[match].irregular then
      elsif !slot[match].covered[input_stamp] then
        error "trigger matched a slot whose strobe never covered its stamp";
      end;
    end;
    if input_current & !exists s: slot_t do slot[s].irregular endexists then
      if !found then
        error "trigger for a crossing under the strobe found no slot";
      elsif match != input_slot then
        error "trigger for a crossing under the strobe matched another slot";
      end;
    end;
  end;

  -- release decisions from the state now
  for s: slot_t do
    releasing[s] := slot[s].state = WAITING & slot[s].expired &
                    named[s] = 0 & !reads_of(s) & !release[s];
  end;

  -- head of the queue
  head_starts := false;
  head_pops := false;
  if queued > 0 & !engine_busy & !event_valid then
    if !queue[0].matched then
      head_starts := true;
    elsif slot[queue[0].slot].state = WAITING then
      head_starts := true;
    end;
  end;

  -- read issue, credit counts every read in flight and every word buffered
  issue := engine_busy & reads_outstanding() < BUFFER;

  -- link: the output register is taken at this edge
  taken := out_valid & ready;

  -- receiver checks of the beat taken
  if taken then
    switch out_beat
    case HEADER:
      if receiving then
        error "header inside an event";
      end;
      if out_sequence != expected_sequence then
        error "event out of trigger order";
      end;
      receiving := true;
    case WORD:
      if !receiving then
        error "word outside an event";
      end;
    case TRAILER:
      if !receiving then
        error "trailer outside an event";
      end;
      receiving := false;
      expected_sequence := !expected_sequence;
    end;
  end;

  -- frame control edge
  crossing_starts := !bunch_reset & (second | SHORT_CROSSINGS);
  true_first_cycle := bunch_reset | (synchronized & !second);
  if bunch_reset then
    true_count := 0;
  else
    true_count := bunch;
  end;

  if STAMPED & ((bunch_reset & synchronized & !(!second & bunch = ORBIT)) |
                (!bunch_reset & second & bunch = ORBIT)) then
    for s: slot_t do
      if slot[s].state != FREE & !slot[s].expired then
        slot[s].irregular := true;
        undefine slot[s].covered;
      end;
    end;
  end;

  if bunch_reset then
    count := 0;
    second := !SHORT_CROSSINGS;
    synchronized := true;
  elsif second | SHORT_CROSSINGS then
    count := STAMPED ? (bunch + 1) % STAMPS : 0;
    second := false;
  else
    count := bunch;
    second := true;
  end;
  bunch := count;

  for s: slot_t do
    if release[s] then
      if old_slot[s].state != WAITING | !old_slot[s].expired then
        error "release pulse for a slot that is not expired and WAITING";
      end;
      if named[s] != 0 | reads_of(s) then
        error "release pulse for a slot still in use";
      end;
      slot[s].state := FREE;
      undefine slot[s].first;
      undefine slot[s].last;
      undefine slot[s].age;
      undefine slot[s].length;
      undefine slot[s].words;
      undefine slot[s].covered;
      slot[s].expired := false;
      slot[s].irregular := false;
    end;
  end;

  if crossing_starts then
    for s: slot_t do
      if old_slot[s].state != FREE & !old_slot[s].expired then
        if old_slot[s].age = old_slot[s].length + LATENCY then
          slot[s].expired := true;
          slot[s].irregular := false;
          undefine slot[s].last;
          undefine slot[s].age;
          undefine slot[s].length;
          undefine slot[s].covered;
        else
          slot[s].age := old_slot[s].age + 1;
        end;
      end;
    end;
  end;

  if strobe & (crossing_starts | bunch_reset) then
    if crossing_starts & strobe_left = 0 then
      strobe := false;
      undefine strobe_slot;
      undefine strobe_left;
    else
      slot[strobe_slot].last := count;
      if bunch_reset & strobe_new then
        slot[strobe_slot].first := count;
      end;
      if !slot[strobe_slot].irregular then
        if bunch_reset & !old_second then
          slot[strobe_slot].covered[old_bunch] := false;
        end;
        slot[strobe_slot].covered[count] := true;
      end;
      if crossing_starts then
        strobe_left := strobe_left - 1;
      end;
    end;
  end;

  strobe_new := false;
  opening := false;
  if crossing_starts & old_strobe = false & synchronized then
    if !exists t: slot_t do old_slot[t].state = FILLING endexists then
      for s: slot_t do
        if !opening & old_slot[s].state = FREE then
          opening := true;
          open_slot := s;
        end;
      end;
    end;
  end;

  filling := false;
  for s: slot_t do
    if old_slot[s].state = FILLING & !(old_strobe & old_strobe_slot = s) then
      filling := true;
      filled := s;
    end;
  end;
  if filling then
    switch fill
    case WRITE:
      if slot[filled].words < WORDS then
        memory[filled] := slot[filled].generation;
        slot[filled].words := slot[filled].words + 1;
      end;
    case COMPLETE:
      slot[filled].state := WAITING;
    else
    end;
  end;

  -- formatter: fill the output register when it is empty or taken
  load := !out_valid | taken;
  if taken then
    out_valid := false;
    undefine out_beat;
    undefine out_sequence;
  end;
  if load then
    if !current_valid then
      if event_valid then
        current := event;
        current_valid := true;
        current_sent := 0;
        out_valid := true;
        out_beat := HEADER;
        out_sequence := event.sequence;
        undefine event;
        event_valid := false;
      end;
    elsif current_sent < current.words then
      if buffered > 0 then
        out_valid := true;
        out_beat := WORD;
        if current.no_frame | buffer[0].slot != current.slot |
           buffer[0].index != current_sent then
          error "word out of order";
        end;
        if buffer[0].tag != current.generation then
          error "event carries words of another frame";
        end;
        for i: buffer_index_t do
          if i < BUFFER - 1 then
            buffer[i] := buffer[i + 1];
          end;
        end;
        undefine buffer[BUFFER - 1];
        buffered := buffered - 1;
        current_sent := current_sent + 1;
      end;
    else
      out_valid := true;
      out_beat := TRAILER;
      undefine current;
      current_valid := false;
      undefine current_sent;
    end;
  end;

  -- read path: shift, bank read at the move from stage 1 to stage 2
  if read[READ_STAGES - 1].valid then
    buffer[buffered] := read[READ_STAGES - 1];
    buffered := buffered + 1;
  end;
  for i: stage_t do
    if i > 0 then
      read[READ_STAGES - i] := read[READ_STAGES - 1 - i];
    end;
  end;
  if read[2].valid then
    switch old_slot[read[2].slot].state
    case FILLING:
      error "read of a FILLING slot";
    case FREE:
      error "read of a FREE slot";
    else
    end;
    read[2].tag := old_memory[read[2].slot];
  end;
  undefine read[0];
  read[0].valid := false;
  if issue then
    read[0].valid := true;
    read[0].slot := engine_slot;
    read[0].index := engine_next;
    if engine_next = engine_words - 1 then
      head_pops := true;
      engine_busy := false;
      undefine engine_next;
      undefine engine_words;
      undefine engine_slot;
    else
      engine_next := engine_next + 1;
    end;
  end;

  -- head starts an event: descriptor for the formatter
  if head_starts then
    undefine event;
    event.no_frame := !queue[0].matched;
    event.lost := queue[0].lost;
    event.sequence := queue[0].sequence;
    if queue[0].matched then
      if old_slot[queue[0].slot].generation != queue[0].generation then
        error "queued trigger names a slot that was reused";
      end;
      event.words := old_slot[queue[0].slot].words;
      event.slot := queue[0].slot;
      event.generation := queue[0].generation;
    else
      event.words := 0;
    end;
    event_valid := true;
    if event.words = 0 then
      head_pops := true;
    else
      engine_busy := true;
      engine_next := 0;
      engine_words := event.words;
      engine_slot := queue[0].slot;
    end;
  end;

  -- queue: pop, then push of the trigger matched in this cycle
  pushing := input_valid & queued < QUEUE;
  if input_valid & !pushing & LOSS then
    lost_pending := true;
  end;
  if head_pops then
    if queue[0].matched then
      named[queue[0].slot] := named[queue[0].slot] - 1;
    end;
    for i: queue_index_t do
      if i < QUEUE - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[QUEUE - 1];
    queued := queued - 1;
  end;
  if pushing then
    undefine queue[queued];
    queue[queued].matched := found;
    queue[queued].lost := lost_pending;
    queue[queued].sequence := next_sequence;
    if found then
      queue[queued].slot := match;
      queue[queued].generation := old_slot[match].generation;
      named[match] := named[match] + 1;
    end;
    queued := queued + 1;
    lost_pending := false;
    next_sequence := !next_sequence;
  end;

  -- trigger input register
  input_valid := trigger;
  if trigger then
    input_stamp := stamp;
    input_current := STAMPED & stamp = true_count & true_first_cycle & old_strobe;
    if input_current then
      input_slot := old_strobe_slot;
    else
      undefine input_slot;
    end;
  else
    undefine input_stamp;
    undefine input_current;
    undefine input_slot;
  end;

  -- release pulses
  for s: slot_t do
    release[s] := releasing[s];
  end;

  -- frame opens in the lowest free slot
  if opening then
    slot[open_slot].state := FILLING;
    slot[open_slot].first := count;
    slot[open_slot].last := count;
    slot[open_slot].age := 0;
    slot[open_slot].expired := false;
    slot[open_slot].words := 0;
    slot[open_slot].generation := !old_slot[open_slot].generation;
    slot[open_slot].irregular := false;
    for x: stamp_t do
      slot[open_slot].covered[x] := x = count;
    end;
    strobe := true;
    strobe_slot := open_slot;
    strobe_new := true;
    strobe_left := length - 1;
    slot[open_slot].length := length;
  end;
end;

-- stamp ORBIT is no trigger; without STAMPED a stamp below SLOTS names
-- that slot and any other names none
ruleset stamp: 0..ORBIT; bunch_reset: boolean; ready: boolean;
        fill: fill_t; length: length_t do
rule "clk"
  (stamp = ORBIT | !second | bunch_reset | !synchronized) &
  (ready | (STALLS & out_valid)) &
  (fill = IDLE | frame_filling()) & (fill != WRITE | WRITES) & (length = 1 | frame_may_open())
==>
begin
  edge(stamp != ORBIT, stamp % ORBIT, bunch_reset, ready, fill, length);
end;
end;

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

liveness "every queued trigger gets its event"
  !PROGRESS | resets |
  queued = 0 & !engine_busy & !event_valid & !current_valid & !out_valid &
  buffered = 0 & !exists i: stage_t do read[i].valid endexists;
