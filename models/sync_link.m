-- Peer sync link

const
  SEQ_MOD: 8;
  HALF: 4;
  WINDOW: 2;
  CHANNEL_SIZE: 2;
  OLDEST: 3;
  PEER_LEARN_EVENTS: 1;

  -- Handshake rules, each of which the model needs
  QUIET_AFTER_RESET: true;
  ANSWER_BASE_AT_SEND: true;
  ACK_ONLY_WHEN_UP: true;
  ANSWER_BEFORE_ACK: true;
  RESTART_ONLY_WHILE_WAITING: true;

  -- Check the receive decoder's framing instead of the sync protocol
  FRAMING: false;
  SKIP_TO_START: true;
  BEAT_LOSS: false;

type
  side_t: 0..1;
  seq_t: 0..SEQ_MOD - 1;
  age_t: 0..OLDEST;
  count_t: 0..CHANNEL_SIZE;
  position_t: 0..CHANNEL_SIZE - 1;
  kind_t: enum { SYNC, ACK, NAK, RESTART, ANSWER };
  session_t: enum { WAIT, UP };

  -- seq: SYNC number, RESTART first number, ANSWER base
  -- ack: SYNC and ACK acknowledgement, NAK expected number, ANSWER echo
  -- age: age of the SYNC beat, or of the beat that seq names
  -- old: sent, or answered, before the last reset of that side
  message_t: record
    kind: kind_t;
    seq: seq_t;
    ack: seq_t;
    age: age_t;
    old: array [side_t] of boolean;
  end;

  channel_t: record
    count: count_t;
    slot: array [position_t] of message_t;
  end;

  block_t: record
    session: session_t;
    quiet: boolean;
    next_seq: seq_t;
    base: seq_t;
    tx_ptr: seq_t;
    rx_next: seq_t;
    ack_due: boolean;
    nak_due: boolean;
    nak_sent: boolean;
    restart_due: boolean;
    answer_due: boolean;
    answer_echo: seq_t;
    answer_base: seq_t;

    -- Ghost state. A beat is named by its age, the number of beats that
    -- its sender has numbered since, counted across resets. Ages stop at
    -- OLDEST, which never matches.
    expect: age_t;
    answer_age: age_t;
    answer_old: boolean;
    received: array [0..WINDOW - 1] of boolean;
  end;

  -- Receive decoder framing
  beat_t: record
    start: boolean;
    two_beat: boolean;
    message: 0..2;
    second: boolean;
  end;

  decoder_t: enum { SKIP, IDLE, SECOND };

var
  block: array [side_t] of block_t;
  link: array [side_t] of channel_t;

  -- Side 1 numbers only PEER_LEARN_EVENTS beats in the whole run
  peer_learned: 0..PEER_LEARN_EVENTS;

  stream: record
    count: count_t;
    slot: array [position_t] of beat_t;
  end;
  source_open: boolean;
  source_dropping: boolean;
  source_message: 0..2;
  decoder: decoder_t;
  header_message: 0..2;

function peer(s: side_t): side_t;
begin
  for t: side_t do
    if t != s then
      return t;
    endif;
  endfor;
  error "no peer";
end;

-- Modular arithmetic

function distance(low: seq_t; high: seq_t): seq_t;
begin
  return (high + SEQ_MOD - low) % SEQ_MOD;
end;

function step(n: seq_t; k: seq_t): seq_t;
begin
  return (n + k) % SEQ_MOD;
end;

function back(n: seq_t; k: seq_t): seq_t;
begin
  return (n + SEQ_MOD - k) % SEQ_MOD;
end;

-- Name the beat that side s numbers n in its current window
function age_of(s: side_t; n: seq_t): age_t;
begin
  return distance(n, block[s].next_seq);
end;

function in_window(s: side_t; a: seq_t): boolean;
begin
  return distance(block[s].base, a) <= distance(block[s].base, block[s].next_seq);
end;

-- No handshake under way in either direction
function settled(): boolean;
begin
  for s: side_t do
    if block[s].restart_due | block[s].answer_due | block[s].quiet then
      return false;
    endif;
    for p: position_t do
      if p < link[s].count & (link[s].slot[p].kind = RESTART | link[s].slot[p].kind = ANSWER) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- Nothing from before the last reset of side s is left on either link
function drained(s: side_t): boolean;
begin
  for d: side_t do
    for p: position_t do
      if p < link[d].count & link[d].slot[p].old[s] then
        return false;
      endif;
    endfor;
  endfor;
  return !(block[peer(s)].answer_due & block[peer(s)].answer_old);
end;

-- Channel operations

procedure push(s: side_t; m: message_t);
begin
  assert link[s].count < CHANNEL_SIZE "push into a full channel";
  link[s].slot[link[s].count] := m;
  link[s].count := link[s].count + 1;
end;

procedure remove(s: side_t; p: position_t);
begin
  for i: position_t do
    if i >= p & i + 1 < link[s].count then
      link[s].slot[i] := link[s].slot[i + 1];
    endif;
  endfor;
  link[s].count := link[s].count - 1;
  undefine link[s].slot[link[s].count];
end;

function new_message(k: kind_t): message_t;
var
  m: message_t;
begin
  undefine m;
  m.kind := k;
  for d: side_t do
    m.old[d] := false;
  endfor;
  return m;
end;

-- Sequence numbers are kept relative to the base of their stream. Every
-- rule of the protocol compares numbers of one stream by difference, so
-- this only merges states that behave alike.
procedure shift(x: side_t; k: seq_t);
var
  y: side_t;
  saved: array [0..WINDOW - 1] of boolean;
begin
  y := peer(x);
  block[x].next_seq := back(block[x].next_seq, k);
  block[x].base := back(block[x].base, k);
  block[x].tx_ptr := back(block[x].tx_ptr, k);
  if !isundefined(block[x].answer_base) then
    block[x].answer_base := back(block[x].answer_base, k);
  endif;
  if !isundefined(block[y].rx_next) then
    block[y].rx_next := back(block[y].rx_next, k);
  endif;
  if !isundefined(block[y].answer_echo) then
    block[y].answer_echo := back(block[y].answer_echo, k);
  endif;

  for i: 0..WINDOW - 1 do
    if isundefined(block[x].received[i]) then
      undefine saved[i];
    else
      saved[i] := block[x].received[i];
    endif;
  endfor;
  for i: 0..WINDOW - 1 do
    if isundefined(saved[(i + k) % WINDOW]) then
      undefine block[x].received[i];
    else
      block[x].received[i] := saved[(i + k) % WINDOW];
    endif;
  endfor;

  for p: position_t do
    if p < link[x].count & !isundefined(link[x].slot[p].seq) then
      link[x].slot[p].seq := back(link[x].slot[p].seq, k);
    endif;
    if p < link[y].count & !isundefined(link[y].slot[p].ack) then
      link[y].slot[p].ack := back(link[y].slot[p].ack, k);
    endif;
  endfor;
end;

procedure normalize();
begin
  for s: side_t do
    if block[s].base != 0 then
      shift(s, block[s].base);
    endif;
  endfor;
end;

-- Age every name of a beat of side s by one
procedure age_beats(s: side_t);
begin
  if !isundefined(block[peer(s)].expect) & block[peer(s)].expect < OLDEST then
    block[peer(s)].expect := block[peer(s)].expect + 1;
  endif;
  if !isundefined(block[s].answer_age) & block[s].answer_age < OLDEST then
    block[s].answer_age := block[s].answer_age + 1;
  endif;
  for p: position_t do
    if p < link[s].count & !isundefined(link[s].slot[p].age) & link[s].slot[p].age < OLDEST then
      link[s].slot[p].age := link[s].slot[p].age + 1;
    endif;
  endfor;
end;

-- Block state changes

procedure clear_block(s: side_t);
begin
  undefine block[s];
  block[s].session := WAIT;
  block[s].quiet := QUIET_AFTER_RESET;
  block[s].next_seq := 0;
  block[s].base := 0;
  block[s].tx_ptr := 0;
  block[s].ack_due := false;
  block[s].nak_due := false;
  block[s].nak_sent := false;
  block[s].restart_due := true;
  block[s].answer_due := false;
end;

-- Free acknowledged entries, checking that the peer took each one
procedure take_ack(s: side_t; a: seq_t);
var
  freed: seq_t;
begin
  if in_window(s, a) then
    freed := distance(block[s].base, a);
    for k: 0..WINDOW - 1 do
      if k < freed then
        assert block[s].received[step(block[s].base, k) % WINDOW] "acknowledged beat was never accepted";
        undefine block[s].received[step(block[s].base, k) % WINDOW];
      endif;
    endfor;
    if distance(block[s].base, block[s].tx_ptr) < freed then
      block[s].tx_ptr := a;
    endif;
    block[s].base := a;
  endif;
end;

-- Record at the sender that the peer accepted the beat of that age
procedure mark_received(s: side_t; age: age_t);
var
  n: seq_t;
begin
  if age >= 1 & age <= distance(block[s].base, block[s].next_seq) then
    n := back(block[s].next_seq, age);
    block[s].received[n % WINDOW] := true;
  endif;
end;

procedure set_rx(r: side_t; n: seq_t; age: age_t);
begin
  block[r].rx_next := n;
  block[r].expect := age;
  block[r].nak_sent := false;
end;

procedure answer_restart(r: side_t; m: message_t);
begin
  set_rx(r, m.seq, m.age);
  block[r].answer_due := true;
  block[r].answer_echo := m.seq;
  block[r].answer_old := m.old[peer(r)];
  if !ANSWER_BASE_AT_SEND then
    block[r].answer_base := block[r].base;
    block[r].answer_age := age_of(r, block[r].base);
  endif;
  block[r].tx_ptr := block[r].base;
end;

-- Handle one message at side r
procedure receive(r: side_t; m: message_t);
begin
  switch block[r].session

  case WAIT:
    switch m.kind
    case SYNC, ACK, NAK:
      -- dropped until the peer's answer
    case RESTART:
      answer_restart(r, m);
    case ANSWER:
      if !block[r].quiet & m.ack = block[r].next_seq then
        set_rx(r, m.seq, m.age);
        block[r].session := UP;
        if RESTART_ONLY_WHILE_WAITING then
          block[r].restart_due := false;
        endif;
      endif;
    else
      error "unexpected message while waiting";
    endswitch;

  case UP:
    switch m.kind
    case SYNC:
      take_ack(r, m.ack);
      if m.seq = block[r].rx_next then
        assert m.age = block[r].expect & m.age < OLDEST "beat accepted out of order";
        mark_received(peer(r), m.age);
        set_rx(r, step(block[r].rx_next, 1), block[r].expect - 1);
        block[r].ack_due := true;
      elsif distance(block[r].rx_next, m.seq) < HALF then
        if !block[r].nak_sent then
          block[r].nak_due := true;
          block[r].nak_sent := true;
        endif;
      else
        block[r].ack_due := true;
      endif;
    case ACK:
      take_ack(r, m.ack);
    case NAK:
      if in_window(r, m.ack) then
        take_ack(r, m.ack);
        block[r].tx_ptr := m.ack;
      endif;
    case RESTART:
      answer_restart(r, m);
    case ANSWER:
      -- stale or duplicate answer
    else
      error "unexpected message while up";
    endswitch;

  endswitch;
end;

-- Receive decoder framing

procedure put_beat(start: boolean; two_beat: boolean; second: boolean);
begin
  if !source_dropping then
    stream.slot[stream.count].start := start;
    stream.slot[stream.count].two_beat := two_beat;
    stream.slot[stream.count].message := source_message;
    stream.slot[stream.count].second := second;
    stream.count := stream.count + 1;
  endif;
end;

procedure decode_start(b: beat_t);
begin
  assert !b.second "second beat decoded as a header";
  if b.two_beat then
    decoder := SECOND;
    header_message := b.message;
  else
    decoder := IDLE;
  endif;
end;

procedure decode(b: beat_t);
begin
  switch decoder
  case SKIP:
    -- after reset, beats up to the first start beat are dropped
    if b.start | !SKIP_TO_START then
      decode_start(b);
    endif;
  case IDLE:
    -- a stray second beat is dropped with error bit 2
    if b.start then
      decode_start(b);
    endif;
  case SECOND:
    -- a start beat cuts the message with error bit 1
    if b.start then
      undefine header_message;
      decode_start(b);
    else
      assert b.second & b.message = header_message "configuration assembled from two messages";
      undefine header_message;
      decoder := IDLE;
    endif;
  endswitch;
end;

-- Initial state

startstate "both blocks in reset"
begin
  for s: side_t do
    clear_block(s);
    link[s].count := 0;
    undefine link[s].slot;
  endfor;
  peer_learned := 0;

  stream.count := 0;
  undefine stream.slot;
  source_open := false;
  source_dropping := false;
  source_message := 0;
  decoder := SKIP;
  undefine header_message;
end;

ruleset s: side_t do

  -- Transmit

  rule "send restart"
    !FRAMING & (block[s].session = WAIT | !RESTART_ONLY_WHILE_WAITING) &
    !block[s].quiet & block[s].restart_due &
    link[s].count < CHANNEL_SIZE
  ==>
  var
    m: message_t;
  begin
    m := new_message(RESTART);
    m.seq := block[s].next_seq;
    m.age := 0;
    push(s, m);
    block[s].restart_due := false;
  end;

  rule "send answer"
    !FRAMING & block[s].answer_due & link[s].count < CHANNEL_SIZE
  ==>
  var
    m: message_t;
  begin
    m := new_message(ANSWER);
    if ANSWER_BASE_AT_SEND then
      m.seq := block[s].base;
      m.age := age_of(s, block[s].base);
    else
      m.seq := block[s].answer_base;
      m.age := block[s].answer_age;
    endif;
    m.ack := block[s].answer_echo;
    m.old[peer(s)] := block[s].answer_old;
    push(s, m);
    block[s].answer_due := false;
    undefine block[s].answer_echo;
    undefine block[s].answer_base;
    undefine block[s].answer_age;
    undefine block[s].answer_old;
  end;

  rule "send ack"
    !FRAMING & block[s].ack_due & link[s].count < CHANNEL_SIZE &
    (block[s].session = UP | !ACK_ONLY_WHEN_UP) &
    (!block[s].answer_due | !ANSWER_BEFORE_ACK)
  ==>
  var
    m: message_t;
  begin
    m := new_message(ACK);
    m.ack := block[s].rx_next;
    push(s, m);
    block[s].ack_due := false;
  end;

  rule "send nak"
    !FRAMING & block[s].nak_due & link[s].count < CHANNEL_SIZE &
    (block[s].session = UP | !ACK_ONLY_WHEN_UP) &
    (!block[s].answer_due | !ANSWER_BEFORE_ACK)
  ==>
  var
    m: message_t;
  begin
    m := new_message(NAK);
    m.ack := block[s].rx_next;
    push(s, m);
    block[s].nak_due := false;
    block[s].ack_due := false;
  end;

  rule "send sync"
    !FRAMING & block[s].tx_ptr != block[s].next_seq & !block[s].answer_due &
    link[s].count < CHANNEL_SIZE
  ==>
  var
    m: message_t;
  begin
    m := new_message(SYNC);
    m.seq := block[s].tx_ptr;
    m.ack := block[s].rx_next;
    m.age := age_of(s, block[s].tx_ptr);
    push(s, m);
    block[s].tx_ptr := step(block[s].tx_ptr, 1);
    block[s].ack_due := false;
  end;

  -- Receive

  rule "receive"
    !FRAMING & link[peer(s)].count > 0
  ==>
  var
    m: message_t;
  begin
    m := link[peer(s)].slot[0];
    remove(peer(s), 0);
    receive(s, m);
    normalize();
  end;

  -- Local events

  rule "learn event"
    !FRAMING & block[s].session = UP & distance(block[s].base, block[s].next_seq) < WINDOW &
    (s = 0 | peer_learned < PEER_LEARN_EVENTS)
  ==>
  begin
    if s = 1 then
      peer_learned := peer_learned + 1;
    endif;
    block[s].received[block[s].next_seq % WINDOW] := false;
    block[s].next_seq := step(block[s].next_seq, 1);
    age_beats(s);
  end;

  rule "replay timeout"
    !FRAMING & block[s].session = UP & block[s].base != block[s].next_seq
  ==>
  begin
    block[s].tx_ptr := block[s].base;
  end;

  rule "restart timeout"
    !FRAMING & block[s].session = WAIT & !block[s].quiet & !block[s].restart_due
  ==>
  begin
    block[s].restart_due := true;
  end;

  -- The link delivers or drops every beat within one timeout, so the quiet
  -- time ends only when nothing from before the reset is left.
  rule "quiet time over"
    !FRAMING & block[s].quiet & drained(s)
  ==>
  begin
    block[s].quiet := false;
  end;

  rule "peer loss"
    !FRAMING & block[s].session = UP & block[s].base != block[s].next_seq
  ==>
  begin
    block[s].session := WAIT;
    block[s].base := block[s].next_seq;
    block[s].tx_ptr := block[s].next_seq;
    undefine block[s].received;
    if ACK_ONLY_WHEN_UP then
      block[s].ack_due := false;
      block[s].nak_due := false;
    endif;
    block[s].restart_due := true;
    normalize();
  end;

  -- Reset restarts the numbers at 0. The new numbers either start at the
  -- old base, which makes every stale number look current, or half the
  -- number space away from it, where none does.
  ruleset far: boolean do
    rule "reset"
      !FRAMING
    ==>
    begin
      if far then
        shift(s, HALF);
      endif;
      clear_block(s);
      for d: side_t do
        for p: position_t do
          if p < link[d].count then
            link[d].slot[p].old[s] := true;
          endif;
        endfor;
      endfor;
      if block[peer(s)].answer_due then
        block[peer(s)].answer_old := true;
      endif;
    end;
  endruleset;

  -- Link loss

  ruleset p: position_t do
    rule "lose message"
      !FRAMING & p < link[s].count
    ==>
    begin
      remove(s, p);
    end;
  endruleset;

endruleset;

-- Framing: the source sends whole messages, may stop inside one when it is
-- reset, and the link drops whole messages unless BEAT_LOSS is set.

ruleset drop: boolean do
  rule "send one-beat message"
    FRAMING & !source_open & stream.count < CHANNEL_SIZE
  ==>
  begin
    source_message := (source_message + 1) % 3;
    source_dropping := drop;
    put_beat(true, false, false);
  end;

  rule "send configuration header"
    FRAMING & !source_open & stream.count < CHANNEL_SIZE
  ==>
  begin
    source_message := (source_message + 1) % 3;
    source_dropping := drop;
    put_beat(true, true, false);
    source_open := true;
  end;
endruleset;

rule "send configuration data"
  FRAMING & source_open & stream.count < CHANNEL_SIZE
==>
begin
  put_beat(false, true, true);
  source_open := false;
end;

rule "source reset inside a message"
  FRAMING & source_open
==>
begin
  source_open := false;
end;

rule "lose one beat"
  FRAMING & BEAT_LOSS & stream.count > 0
==>
begin
  stream.slot[0] := stream.slot[1];
  undefine stream.slot[CHANNEL_SIZE - 1];
  stream.count := stream.count - 1;
end;

rule "decode beat"
  FRAMING & stream.count > 0
==>
var
  b: beat_t;
begin
  b := stream.slot[0];
  if stream.count > 1 then
    stream.slot[0] := stream.slot[1];
  endif;
  undefine stream.slot[stream.count - 1];
  stream.count := stream.count - 1;
  decode(b);
end;

rule "receiver reset"
  FRAMING
==>
begin
  decoder := SKIP;
  undefine header_message;
end;

-- Properties

invariant "window within its size"
  forall s: side_t do
    distance(block[s].base, block[s].next_seq) <= WINDOW &
    distance(block[s].base, block[s].tx_ptr) <= distance(block[s].base, block[s].next_seq)
  endforall;

invariant "empty window while waiting"
  forall s: side_t do
    block[s].session = WAIT ->
      (block[s].base = block[s].next_seq & block[s].tx_ptr = block[s].next_seq)
  endforall;

invariant "pointers agree once both are up"
  ((forall s: side_t do block[s].session = UP endforall) & settled()) ->
    forall s: side_t do
      distance(block[s].base, block[peer(s)].rx_next) <= distance(block[s].base, block[s].next_seq) &
      block[peer(s)].expect = age_of(s, block[peer(s)].rx_next)
    endforall;

cover "full window while both are up"
  FRAMING | exists s: side_t do
    block[s].session = UP & block[peer(s)].session = UP &
    distance(block[s].base, block[s].next_seq) = WINDOW
  endexists;

cover "negative acknowledgement on the link"
  FRAMING | exists s: side_t do exists p: position_t do
    p < link[s].count & link[s].slot[p].kind = NAK
  endexists endexists;

cover "sync beat numbered behind the window"
  FRAMING | exists s: side_t do exists p: position_t do
    p < link[s].count & link[s].slot[p].kind = SYNC &
    distance(block[s].base, link[s].slot[p].seq) >= HALF
  endexists endexists;

cover "piggybacked acknowledgement from side 1"
  FRAMING | exists p: position_t do
    p < link[1].count & link[1].slot[p].kind = SYNC & block[0].session = UP
  endexists;

cover "quiet time with old beats on the link"
  FRAMING | exists s: side_t do block[s].quiet & !drained(s) endexists;

cover "data beat dropped after reset"
  !FRAMING | (decoder = SKIP & stream.count > 0 & !stream.slot[0].start);

cover "configuration cut by a start beat"
  !FRAMING | (decoder = SECOND & stream.count > 0 & stream.slot[0].start);

cover "configuration assembled"
  !FRAMING | (decoder = SECOND & stream.count > 0 & stream.slot[0].second);
