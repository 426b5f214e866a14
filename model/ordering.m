-- Germander-WOU ordering protocol
--
-- One port with two streams, three epoch slots, sequences modulo 6 and two
-- staging slots. Left out: the close buffer and the pipeline timing (see the
-- counter bank model), the header and payload holds, the merge of
-- acknowledgments in the hub, reset, configuration writes and streams at or
-- above STREAMS. A flag's two payload beats are sent as one beat. WINDOW is
-- used as written, without the clamp to 2 to 16.

const
  STREAMS: 2;
  SLOTS: 3;
  SEQS: 6;
  WINDOW: 3;
  STAGING: 2;
  MAX_COUNT: 2;
  BUFFER: 2;
  ACKS: 2;

  -- broken variants, all false in the real design
  FLAG_ACK: false;
  REUSE_AFTER_DRAIN: false;
  RELEASE_UNSTAGED: false;

type
  stream_t: scalarset(STREAMS);
  stage_t: scalarset(STAGING);
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  count_t: 0..MAX_COUNT;
  tally_t: 0..2*MAX_COUNT;
  kind_t: enum { WRITE, HEAD, PAYLOAD };

  -- id is the expected tag, and for a flag its header and payload contents
  beat_t: record
    kind: kind_t;
    stream: stream_t;
    id: seq_t;
  end;

  entry_t: record
    busy: boolean;
    stream: stream_t;
    header: seq_t;
    payload: seq_t;
    staged: boolean;
    next: stage_t;
  end;

  pending_t: record
    count: tally_t;
    seq: seq_t;
  end;

  -- seq and flag are what the destination knows, not carried on the wire
  ack_t: record
    stream: stream_t;
    slot: slot_t;
    count: tally_t;
    seq: seq_t;
    flag: boolean;
  end;

var
  -- requester
  buffer: array[0..BUFFER-1] of beat_t;
  buffered: 0..BUFFER;
  in_flag: boolean;
  flag_beat: beat_t;
  done: boolean;
  flags_sent: array[stream_t] of seq_t;

  -- stream state
  open_seq: array[stream_t] of seq_t;
  oldest_seq: array[stream_t] of seq_t;
  count: array[stream_t] of array[slot_t] of count_t;
  drained: array[stream_t] of array[slot_t] of boolean;
  list_head: array[stream_t] of stage_t;
  list_tail: array[stream_t] of stage_t;

  -- staging
  staging: array[stage_t] of entry_t;
  receiving: stage_t;

  -- destinations and acknowledgment network
  pending: array[stream_t] of array[slot_t] of pending_t;
  acks: array[0..ACKS-1] of ack_t;
  acks_used: 0..ACKS;

  -- ground truth
  outstanding: array[stream_t] of array[seq_t] of tally_t;
  foreign: boolean;

function slot_of(q: seq_t): slot_t;
begin
  return q % SLOTS;
end;

function in_use(s: stream_t): 0..SEQS;
begin
  return (open_seq[s] + SEQS - oldest_seq[s]) % SEQS + 1;
end;

-- closed epochs are the in_use - 1 sequences from oldest_seq
function closed_seq(s: stream_t; q: seq_t): boolean;
begin
  return (q + SEQS - oldest_seq[s]) % SEQS < in_use(s) - 1;
end;

function closed_slot(s: stream_t; e: slot_t): boolean;
begin
  return (e + SLOTS - slot_of(oldest_seq[s])) % SLOTS
       < (slot_of(open_seq[s]) + SLOTS - slot_of(oldest_seq[s])) % SLOTS;
end;

function undrained(s: stream_t): 0..SEQS;
var n: 0..SEQS;
begin
  n := 0;
  for q: seq_t do
    if closed_seq(s, q) & !drained[s][slot_of(q)] then
      n := n + 1;
    end;
  end;
  return n;
end;

function head_waits(s: stream_t): boolean;
begin
  if REUSE_AFTER_DRAIN then
    return undrained(s) + 2 > WINDOW;
  end;
  return in_use(s) + 1 > WINDOW;
end;

function staged(k: stage_t): boolean;
begin
  return RELEASE_UNSTAGED | staging[k].staged;
end;

function eligible(s: stream_t): boolean;
begin
  return open_seq[s] != oldest_seq[s]
       & drained[s][slot_of(oldest_seq[s])]
       & staged(list_head[s]);
end;

function busy_slots(): 0..STAGING;
var n: 0..STAGING;
begin
  n := 0;
  for k: stage_t do
    if staging[k].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function closed_epochs(): 0..STREAMS*SEQS;
var n: 0..STREAMS*SEQS;
begin
  n := 0;
  for s: stream_t do
    n := n + in_use(s) - 1;
  end;
  return n;
end;

procedure push_beat(kind: kind_t; s: stream_t; id: seq_t);
begin
  buffer[buffered].kind := kind;
  buffer[buffered].stream := s;
  buffer[buffered].id := id;
  buffered := buffered + 1;
end;

procedure pop_beat();
begin
  for i := 1 to BUFFER-1 do
    buffer[i-1] := buffer[i];
  end;
  undefine buffer[BUFFER-1];
  buffered := buffered - 1;
end;

procedure push_ack(s: stream_t; e: slot_t; n: tally_t; q: seq_t; flag: boolean);
begin
  acks[acks_used].stream := s;
  acks[acks_used].slot := e;
  acks[acks_used].count := n;
  acks[acks_used].seq := q;
  acks[acks_used].flag := flag;
  acks_used := acks_used + 1;
end;

procedure drop_ack(i: 0..ACKS-1);
begin
  for j := 0 to ACKS-2 do
    if j >= i then
      acks[j] := acks[j+1];
    end;
  end;
  undefine acks[ACKS-1];
  acks_used := acks_used - 1;
end;

function reduce(c: count_t; n: tally_t): count_t;
begin
  if c > n then
    return c - n;
  end;
  return 0;
end;

startstate
  undefine buffer;
  buffered := 0;
  in_flag := false;
  undefine flag_beat;
  done := false;
  undefine list_head;
  undefine list_tail;
  undefine count;
  undefine drained;
  undefine receiving;
  undefine acks;
  acks_used := 0;
  foreign := false;
  for s: stream_t do
    flags_sent[s] := 0;
    open_seq[s] := 0;
    oldest_seq[s] := 0;
    count[s][0] := 0;
    for e: slot_t do
      pending[s][e].count := 0;
      undefine pending[s][e].seq;
    end;
    for q: seq_t do
      outstanding[s][q] := 0;
    end;
  end;
  for k: stage_t do
    undefine staging[k];
    staging[k].busy := false;
  end;
end;

-- requester

ruleset s: stream_t do
  rule "send write"
    !done & !in_flag & buffered < BUFFER
  ==>
  begin
    push_beat(WRITE, s, flags_sent[s]);
  end;

  rule "send flag head"
    !done & !in_flag & buffered < BUFFER
  ==>
  begin
    push_beat(HEAD, s, flags_sent[s]);
    flag_beat := buffer[buffered-1];
    flag_beat.kind := PAYLOAD;
    flags_sent[s] := (flags_sent[s] + 1) % SEQS;
    in_flag := true;
  end;
end;

rule "send payload"
  in_flag & buffered < BUFFER
==>
begin
  push_beat(PAYLOAD, flag_beat.stream, flag_beat.id);
  undefine flag_beat;
  in_flag := false;
end;

rule "stop sending"
  !done & !in_flag
==>
begin
  done := true;
end;

-- stream lookup

rule "take write"
  buffered > 0 & buffer[0].kind = WRITE
  & count[buffer[0].stream][slot_of(open_seq[buffer[0].stream])] < MAX_COUNT
==>
var s: stream_t; e: slot_t; q: seq_t;
begin
  s := buffer[0].stream;
  q := open_seq[s];
  e := slot_of(q);
  assert buffer[0].id = q "write tagged with another epoch";
  count[s][e] := count[s][e] + 1;
  outstanding[s][q] := outstanding[s][q] + 1;

  -- deliver the write, so its destination can acknowledge it
  if pending[s][e].count > 0 then
    assert pending[s][e].seq = q "destination holds two epochs of one slot";
  end;
  pending[s][e].count := pending[s][e].count + 1;
  pending[s][e].seq := q;
  pop_beat();
end;

ruleset k: stage_t do
  rule "take flag head"
    buffered > 0 & buffer[0].kind = HEAD
    & !head_waits(buffer[0].stream) & !staging[k].busy
  ==>
  var s: stream_t; e: slot_t; q: seq_t;
  begin
    s := buffer[0].stream;
    q := open_seq[s];
    e := slot_of(q);
    assert buffer[0].id = q "flag tagged with another epoch";

    -- close the open epoch and open the next
    drained[s][e] := count[s][e] = 0;
    open_seq[s] := (q + 1) % SEQS;
    count[s][slot_of(open_seq[s])] := 0;

    -- stage the header and append the slot to the stream's list
    staging[k].busy := true;
    staging[k].stream := s;
    staging[k].header := buffer[0].id;
    staging[k].staged := false;
    if in_use(s) = 2 then
      list_head[s] := k;
    else
      staging[list_tail[s]].next := k;
    end;
    list_tail[s] := k;
    receiving := k;
    pop_beat();
  end;
end;

rule "take payload"
  buffered > 0 & buffer[0].kind = PAYLOAD
==>
begin
  staging[receiving].payload := buffer[0].id;
  staging[receiving].staged := true;
  undefine receiving;
  pop_beat();
end;

-- destinations

ruleset s: stream_t; e: slot_t; n: 1..2*MAX_COUNT do
  rule "send ack"
    n <= pending[s][e].count & acks_used < ACKS
  ==>
  begin
    push_ack(s, e, n, pending[s][e].seq, false);
    pending[s][e].count := pending[s][e].count - n;
    if pending[s][e].count = 0 then
      undefine pending[s][e].seq;
    end;
  end;
end;

-- acknowledgments, in any order between inputs

ruleset i: 0..ACKS-1 do
  rule "apply ack"
    i < acks_used
  ==>
  var a: ack_t; s: stream_t; e: slot_t; q: seq_t; checked: boolean;
  begin
    a := acks[i];
    drop_ack(i);
    s := a.stream;
    e := a.slot;
    checked := !a.flag & !foreign;

    if e = slot_of(open_seq[s]) then
      q := open_seq[s];
      if checked then
        assert q = a.seq "ack reduces another epoch";
        assert count[s][e] >= a.count "ack exceeds the outstanding count";
      end;
      count[s][e] := reduce(count[s][e], a.count);

    elsif closed_slot(s, e) then
      q := (oldest_seq[s] + (e + SLOTS - slot_of(oldest_seq[s])) % SLOTS) % SEQS;
      if checked then
        assert q = a.seq "ack reduces another epoch";
        assert !drained[s][e] "ack for a drained epoch";
        assert count[s][e] >= a.count "ack exceeds the outstanding count";
      end;
      if !drained[s][e] then
        count[s][e] := reduce(count[s][e], a.count);
        drained[s][e] := count[s][e] = 0;
      end;

    else
      if checked then
        assert false "ack for an epoch not in use";
      end;
    end;

    if a.flag then
      foreign := true;
    else
      outstanding[s][a.seq] := outstanding[s][a.seq] - a.count;
    end;
  end;
end;

-- release

ruleset s: stream_t do
  rule "release flag"
    eligible(s)
  ==>
  var k: stage_t; q: seq_t; e: slot_t;
  begin
    k := list_head[s];
    q := oldest_seq[s];
    e := slot_of(q);

    -- check the flag's own data, epoch and order
    assert staging[k].busy & staging[k].stream = s "release from a free staging slot";
    assert staging[k].header = q "released header belongs to another flag";
    assert !isundefined(staging[k].payload) "payload released before it was written";
    assert staging[k].payload = q "released payload belongs to another flag";
    assert outstanding[s][q] = 0 "flag released before the writes of its epoch were acknowledged";

    if FLAG_ACK & acks_used < ACKS then
      push_ack(s, e, 1, q, true);
    end;

    -- retire the epoch and free the staging slot
    oldest_seq[s] := (q + 1) % SEQS;
    if open_seq[s] = oldest_seq[s] then
      undefine list_head[s];
      undefine list_tail[s];
    else
      list_head[s] := staging[k].next;
    end;
    if e != slot_of(open_seq[s]) then
      undefine count[s][e];
      undefine drained[s][e];
    end;
    undefine staging[k];
    staging[k].busy := false;
  end;
end;

-- properties

invariant "count ownership"
  foreign | forall s: stream_t do forall q: seq_t do
    (q = open_seq[s] | closed_seq(s, q))
      -> count[s][slot_of(q)] = outstanding[s][q]
  end end;

invariant "no count outside the epochs in use"
  forall s: stream_t do forall q: seq_t do
    !(q = open_seq[s] | closed_seq(s, q)) -> outstanding[s][q] = 0
  end end;

invariant "drained exactly at zero"
  forall s: stream_t do forall q: seq_t do
    closed_seq(s, q) -> drained[s][slot_of(q)] = (count[s][slot_of(q)] = 0)
  end end;

invariant "no flag waits for a later epoch"
  forall s: stream_t do
    open_seq[s] != oldest_seq[s]
      -> (outstanding[s][oldest_seq[s]] = 0 & staging[list_head[s]].staged
            -> eligible(s))
  end;

invariant "staging slots match closed epochs"
  busy_slots() = closed_epochs();

liveness "every flag released"
  done & buffered = 0 & forall s: stream_t do open_seq[s] = oldest_seq[s] end;
