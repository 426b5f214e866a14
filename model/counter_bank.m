-- Germander-WOU counter bank pipeline
--
-- One port, two streams and four epoch slots in two bank rows of two lanes,
-- window 3, counts up to 2 and acknowledgments of 1 or 2, one rule firing
-- per clock cycle. Left out: the request input buffer, the tagger, staging
-- and the drain tracker. A release retires the oldest drained epoch of a
-- stream in any cycle after its drained bit is set, which is sooner than the
-- release path allows, and never in a cycle that also takes a request beat.
-- Acknowledgments for slots not in use are offered only for the slot after
-- the open one, with count 1. Bank lanes, drained bits and pipeline fields
-- that no later cycle can read are undefined. Each stream's slots are
-- renumbered by two after every cycle to keep its open slot in row 0, and
-- traces show the renumbered slots.

const
  STREAMS: 2;
  SLOTS: 4;
  LANES: 2;
  ROWS: 2;
  WINDOW: 3;
  MAX_COUNT: 2;
  ACK_MAX: 2;
  CLOSES: 2;

  -- broken variants, all false in the real design
  FORWARD_ROW_ONLY: false;
  CLOSE_IGNORES_ACK: false;
  UNMASKED_WRITE: false;
  DRAIN_STALE_VALUE: false;
  ZERO_CLOSE_UNDRAINED: false;
  NO_FULL_STALL: false;
  NO_WRITE_FORWARD: false;

type
  stream_t: scalarset(STREAMS);
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  lane_t: 0..LANES-1;
  count_t: 0..MAX_COUNT;
  amount_t: 1..ACK_MAX;
  beat_t: enum { IDLE, WRITE, FLAG };

  close_t: record
    stream: stream_t;
    epoch: slot_t;
    value: count_t;
  end;

  -- the acknowledgment in the update stage, with the lane the macro returned
  update_t: record
    valid: boolean;
    stream: stream_t;
    epoch: slot_t;
    count: amount_t;
    data: count_t;
  end;

  write_t: record
    valid: boolean;
    stream: stream_t;
    epoch: slot_t;
    value: count_t;
  end;

var
  -- stream state flops
  open_slot: array[stream_t] of slot_t;
  oldest_slot: array[stream_t] of slot_t;
  open_count: array[stream_t] of count_t;
  drained: array[stream_t] of array[slot_t] of boolean;

  -- counter macro, close buffer and pipeline registers
  bank: array[stream_t] of array[row_t] of array[lane_t] of count_t;
  closing: array[0..CLOSES-1] of close_t;
  closing_used: 0..CLOSES;
  update: update_t;
  written: write_t;

  -- ground truth per epoch slot, by the acknowledgment table
  shadow: array[stream_t] of array[slot_t] of count_t;

function row_of(e: slot_t): row_t;
begin
  return e / LANES;
end;

function lane_of(e: slot_t): lane_t;
begin
  return e % LANES;
end;

function in_use(s: stream_t): 1..SLOTS;
begin
  return (open_slot[s] + SLOTS - oldest_slot[s]) % SLOTS + 1;
end;

function closed(s: stream_t; e: slot_t): boolean;
begin
  return (e + SLOTS - oldest_slot[s]) % SLOTS
       < (open_slot[s] + SLOTS - oldest_slot[s]) % SLOTS;
end;

function reduce(value: count_t; amount: 0..ACK_MAX): count_t;
begin
  if value > amount then
    return value - amount;
  end;
  return 0;
end;

-- newest close buffer entry of one epoch, or -1
function close_entry(s: stream_t; e: slot_t): -1..CLOSES-1;
var m: -1..CLOSES-1;
begin
  m := -1;
  for i := 0 to CLOSES-1 do
    if i < closing_used then
      if closing[i].stream = s & closing[i].epoch = e then
        m := i;
      end;
    end;
  end;
  return m;
end;

function written_matches(s: stream_t; e: slot_t): boolean;
begin
  if !written.valid | NO_WRITE_FORWARD then
    return false;
  end;
  if FORWARD_ROW_ONLY then
    return written.stream = s & row_of(written.epoch) = row_of(e);
  end;
  return written.stream = s & written.epoch = e;
end;

procedure write_bank(s: stream_t; e: slot_t; value: count_t);
begin
  bank[s][row_of(e)][lane_of(e)] := value;
  if UNMASKED_WRITE then
    bank[s][row_of(e)][LANES-1-lane_of(e)] := value;
  end;
end;

-- renumber a stream's slots by two, which keeps rows and lanes apart
procedure rotate(s: stream_t);
var
  old_drained: array[slot_t] of boolean;
  old_shadow: array[slot_t] of count_t;
  old_row: array[lane_t] of count_t;
begin
  open_slot[s] := (open_slot[s] + 2) % SLOTS;
  oldest_slot[s] := (oldest_slot[s] + 2) % SLOTS;
  old_drained := drained[s];
  old_shadow := shadow[s];
  for e: slot_t do
    undefine drained[s][(e + 2) % SLOTS];
    undefine shadow[s][(e + 2) % SLOTS];
    if !isundefined(old_drained[e]) then
      drained[s][(e + 2) % SLOTS] := old_drained[e];
    end;
    if !isundefined(old_shadow[e]) then
      shadow[s][(e + 2) % SLOTS] := old_shadow[e];
    end;
  end;
  old_row := bank[s][0];
  bank[s][0] := bank[s][1];
  bank[s][1] := old_row;
  for i := 0 to CLOSES-1 do
    if i < closing_used then
      if closing[i].stream = s then
        closing[i].epoch := (closing[i].epoch + 2) % SLOTS;
      end;
    end;
  end;
  if update.valid then
    if update.stream = s then
      update.epoch := (update.epoch + 2) % SLOTS;
    end;
  end;
  if written.valid then
    if written.stream = s then
      written.epoch := (written.epoch + 2) % SLOTS;
    end;
  end;
end;

-- compare every closed epoch with the ground truth after each cycle
procedure check();
var
  m: -1..CLOSES-1;
  value: count_t;
  pending: 0..ACK_MAX;
begin
  for s: stream_t do
    for e: slot_t do
      if closed(s, e) then
        m := close_entry(s, e);
        if m >= 0 then
          value := closing[m].value;
        else
          assert !isundefined(bank[s][row_of(e)][lane_of(e)]) "closed count lost";
          value := bank[s][row_of(e)][lane_of(e)];
        end;
        pending := 0;
        if update.valid then
          if update.stream = s & update.epoch = e then
            pending := update.count;
          end;
        end;
        assert reduce(value, pending) = shadow[s][e] "closed count matches writes less acknowledgments";
        assert drained[s][e] = (value = 0) "drained exactly at zero";
      end;
    end;
  end;
end;

procedure cycle(beat: beat_t; var rs: stream_t;
                ack: boolean; var as: stream_t; ae: slot_t; ac: amount_t;
                release: boolean; var ls: stream_t);
var
  full: boolean;
  ack_open: boolean;
  ack_bank: boolean;
  read_data: count_t;
  value: count_t;
  stale: count_t;
  result: count_t;
  m: -1..CLOSES-1;
  via_buffer: boolean;
  ack_written: boolean;
  next_written: write_t;
  take_write: boolean;
  take_flag: boolean;
  dec: 0..ACK_MAX;
  v: count_t;
  e: slot_t;
  entry: close_t;
begin
  full := closing_used = CLOSES;
  undefine read_data;
  undefine next_written;
  next_written.valid := false;
  ack_written := false;

  -- classify the acknowledgment and read the bank before this edge's writes
  ack_open := ack & ae = open_slot[as];
  ack_bank := ack & closed(as, ae);
  if ack_bank & !isundefined(bank[as][row_of(ae)][lane_of(ae)]) then
    read_data := bank[as][row_of(ae)][lane_of(ae)];
  end;

  -- update stage: forward, subtract, detect zero
  if update.valid then
    m := close_entry(update.stream, update.epoch);
    via_buffer := m >= 0;
    if via_buffer then
      value := closing[m].value;
    elsif written_matches(update.stream, update.epoch) then
      value := written.value;
    else
      assert !isundefined(update.data) "bank lane read before its close value was written";
      value := update.data;
    end;
    result := reduce(value, update.count);
    if via_buffer then
      stale := closing[m].value;
      closing[m].value := result;
    else
      write_bank(update.stream, update.epoch, result);
      ack_written := true;
      next_written.valid := true;
      next_written.stream := update.stream;
      next_written.epoch := update.epoch;
      next_written.value := result;
    end;
    if result = 0 then
      drained[update.stream][update.epoch] := true;
    end;
  end;

  -- drain the oldest close value when the write port is free
  if !ack_written & closing_used > 0 then
    entry := closing[0];
    if DRAIN_STALE_VALUE & update.valid then
      if via_buffer & m = 0 then
        entry.value := stale;
      end;
    end;
    write_bank(entry.stream, entry.epoch, entry.value);
    next_written.valid := true;
    next_written.stream := entry.stream;
    next_written.epoch := entry.epoch;
    next_written.value := entry.value;
    for i := 0 to CLOSES-2 do
      closing[i] := closing[i+1];
    end;
    undefine closing[CLOSES-1];
    closing_used := closing_used - 1;
  end;

  -- stream lookup: request beat and acknowledgment of the same cycle
  take_write := beat = WRITE & open_count[rs] < MAX_COUNT;
  take_flag := beat = FLAG & in_use(rs) + 1 <= WINDOW & (!full | NO_FULL_STALL);
  for x: stream_t do
    dec := 0;
    if ack_open & as = x then
      dec := ac;
    end;
    e := open_slot[x];
    if take_flag & rs = x then
      if CLOSE_IGNORES_ACK then
        v := open_count[x];
      else
        v := reduce(open_count[x], dec);
      end;
      assert closing_used < CLOSES "close buffer overflow";
      closing[closing_used].stream := x;
      closing[closing_used].epoch := e;
      closing[closing_used].value := v;
      closing_used := closing_used + 1;
      drained[x][e] := v = 0 & !ZERO_CLOSE_UNDRAINED;
      shadow[x][e] := reduce(shadow[x][e], dec);
      open_slot[x] := (e + 1) % SLOTS;
      open_count[x] := 0;
      shadow[x][open_slot[x]] := 0;
    elsif take_write & rs = x then
      open_count[x] := reduce(open_count[x] + 1, dec);
      shadow[x][e] := reduce(shadow[x][e] + 1, dec);
    else
      open_count[x] := reduce(open_count[x], dec);
      shadow[x][e] := reduce(shadow[x][e], dec);
    end;
  end;

  -- bank read register beside the macro's address register
  undefine update;
  update.valid := ack_bank;
  if ack_bank then
    update.stream := as;
    update.epoch := ae;
    update.count := ac;
    if !isundefined(read_data) then
      update.data := read_data;
    end;
    shadow[as][ae] := reduce(shadow[as][ae], ac);
  end;
  written := next_written;

  -- release the oldest epoch of a stream
  if release then
    oldest_slot[ls] := (oldest_slot[ls] + 1) % SLOTS;
  end;

  -- undefine what no later cycle reads
  for s: stream_t do
    for x: slot_t do
      if !closed(s, x) then
        undefine bank[s][row_of(x)][lane_of(x)];
        undefine drained[s][x];
        if x != open_slot[s] then
          undefine shadow[s][x];
        end;
      end;
    end;
  end;
  if update.valid then
    if close_entry(update.stream, update.epoch) >= 0 then
      undefine update.data;
      undefine written;
      written.valid := false;
    elsif written_matches(update.stream, update.epoch) then
      undefine update.data;
    else
      undefine written;
      written.valid := false;
    end;
  else
    undefine written;
    written.valid := false;
  end;

  check();

  -- keep each stream's open slot in row 0
  for s: stream_t do
    if open_slot[s] >= LANES then
      rotate(s);
    end;
  end;
end;

function releasable(s: stream_t): boolean;
begin
  return open_slot[s] != oldest_slot[s] & drained[s][oldest_slot[s]];
end;

startstate
  undefine drained;
  undefine bank;
  undefine closing;
  undefine shadow;
  closing_used := 0;
  undefine update;
  update.valid := false;
  undefine written;
  written.valid := false;
  for s: stream_t do
    open_slot[s] := 0;
    oldest_slot[s] := 0;
    open_count[s] := 0;
    shadow[s][0] := 0;
  end;
end;

-- one rule firing is one clock cycle

function ack_offered(s: stream_t; e: slot_t; n: amount_t): boolean;
begin
  return e = open_slot[s] | closed(s, e) | n = 1 & e = (open_slot[s] + 1) % SLOTS;
end;

function occupancy(): 0..CLOSES+1;
begin
  if update.valid then
    return closing_used + 1;
  end;
  return closing_used;
end;

-- a cycle without inputs must empty the update stage or drain a close value,
-- so a run of idle cycles always empties the pipeline
rule "idle"
  true
==>
var s: stream_t; before: 0..CLOSES+1;
begin
  before := occupancy();
  cycle(IDLE, s, false, s, 0, 1, false, s);
  assert before = 0 | occupancy() < before "idle cycle made no progress";
end;

ruleset beat: beat_t; rs: stream_t do
  rule "beat"
    beat != IDLE
  ==>
  begin
    cycle(beat, rs, false, rs, 0, 1, false, rs);
  end;
end;

ruleset as: stream_t; ae: slot_t; ac: amount_t do
  rule "ack"
    ack_offered(as, ae, ac)
  ==>
  begin
    cycle(IDLE, as, true, as, ae, ac, false, as);
  end;

  ruleset beat: beat_t; rs: stream_t do
    rule "beat, ack"
      beat != IDLE & ack_offered(as, ae, ac)
    ==>
    begin
      cycle(beat, rs, true, as, ae, ac, false, rs);
    end;
  end;
end;

ruleset ls: stream_t do
  rule "release"
    releasable(ls)
  ==>
  begin
    cycle(IDLE, ls, false, ls, 0, 1, true, ls);
  end;

  ruleset as: stream_t; ae: slot_t; ac: amount_t do
    rule "ack, release"
      releasable(ls) & ack_offered(as, ae, ac)
    ==>
    begin
      cycle(IDLE, as, true, as, ae, ac, true, ls);
    end;

  end;
end;

-- properties

invariant "open count matches"
  forall s: stream_t do
    open_count[s] = shadow[s][open_slot[s]]
  end;

-- with drained bits exact, this leaves an acknowledgment that can drain
-- every undrained epoch, so no epoch is stuck
invariant "undrained epochs have writes to acknowledge"
  forall s: stream_t do forall e: slot_t do
    closed(s, e) & !drained[s][e]
      -> shadow[s][e] > 0 | update.valid & update.stream = s & update.epoch = e
  end end;

