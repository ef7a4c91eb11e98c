-- Peer sync link

const
  SEQ_MOD: 8;
  HALF: 4;
  WINDOW: 2;
  CHANNEL_SIZE: 2;
  OLDEST: 3;
  PEER_LEARN_EVENTS: 1;
  LEARN_EVENTS: true;

  -- Let a reset restart the numbers at the old base as well as half the
  -- number space away
  NEAR_RESET: true;

  -- Handshake rules, each of which the model needs
  QUIET_AFTER_RESET: true;
  ANSWER_BASE_AT_SEND: true;
  ACK_ONLY_WHEN_UP: true;
  ANSWER_BEFORE_ACK: true;
  RESTART_ONLY_WHILE_WAITING: true;

  -- Mirror the local member-up masks of ROWS rows. Side 0 walks its rows,
  -- side 1 keeps their peer-live view. With WALKERS at 2 both sides walk.
  MIRROR: false;
  ROWS: 2;
  WALKERS: 1;
  PEER_QUEUE: 1;

  -- Mirroring rules, each of which the model needs
  SESSION_UP_MARKS: true;
  RESTART_MARKS: true;
  MEMBER_WRITE_MARKS: true;
  PEER_WRITE_UNMARKED: true;
  RESERVE_AT_PICK: true;
  SEND_WAITS_FOR_FILL: true;

  -- Clear the pending bit at the read, or else at the pick
  CLEAR_AT_READ: true;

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
  row_t: scalarset(ROWS);
  window_t: 0..WINDOW - 1;
  write_t: enum { LINK_UPDATE, MEMBER_WRITE, ROW_WRITE };

  -- A mask stands for the local member-up mask of a row, true when not 0
  update_t: record
    row: row_t;
    mask: boolean;
  end;

  -- A replay entry: a learn beat, or a row of the walk that its read fills
  entry_t: record
    link: boolean;
    filled: boolean;
    row: row_t;
    mask: boolean;
  end;

  -- Port tables keep their contents through a reset
  table_t: record
    mask: array [row_t] of boolean;
    peer_live: array [row_t] of boolean;
  end;

  -- seq: SYNC number, RESTART first number, ANSWER base
  -- ack: SYNC and ACK acknowledgement, NAK expected number, ANSWER echo
  -- age: age of the SYNC beat, or of the beat that seq names
  -- old: sent, or answered, before the last reset of that side
  -- link, filled, row, mask: event of a SYNC beat while mirroring
  message_t: record
    kind: kind_t;
    seq: seq_t;
    ack: seq_t;
    age: age_t;
    old: array [side_t] of boolean;
    link: boolean;
    filled: boolean;
    row: row_t;
    mask: boolean;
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

    -- Link-state mirroring
    pending: array [row_t] of boolean;
    reading: boolean;
    read_row: row_t;
    read_seq: seq_t;
    entry: array [window_t] of entry_t;
    queue_count: 0..PEER_QUEUE;
    queue: array [0..PEER_QUEUE - 1] of update_t;

    -- Ghost: a change, a session start or a restart has marked the row
    -- since its last read
    marked: array [row_t] of boolean;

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
  table: array [side_t] of table_t;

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
  saved_entry: array [window_t] of entry_t;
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

  if MIRROR then
    saved_entry := block[x].entry;
    for i: window_t do
      block[x].entry[i] := saved_entry[(i + k) % WINDOW];
    endfor;
    if block[x].reading & !isundefined(block[x].read_seq) then
      block[x].read_seq := back(block[x].read_seq, k);
    endif;
  endif;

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
  if MIRROR then
    block[s].reading := false;
    block[s].queue_count := 0;
    for r: row_t do
      block[s].pending[r] := false;
      block[s].marked[r] := false;
    endfor;
  endif;
end;

-- Link-state mirroring

function walks(s: side_t): boolean;
begin
  return MIRROR & s < WALKERS;
end;

function window_free(s: side_t): boolean;
begin
  return distance(block[s].base, block[s].next_seq) < WINDOW;
end;

-- Mark every row. The ghost records the mark whether or not the rule is on.
procedure mark_all(s: side_t; rule_on: boolean);
begin
  if walks(s) then
    for r: row_t do
      block[s].marked[r] := true;
      if rule_on then
        block[s].pending[r] := true;
      endif;
    endfor;
  endif;
end;

-- Take the next sequence number for a new entry
procedure number_entry(s: side_t; e: entry_t);
begin
  if MIRROR then
    block[s].entry[block[s].next_seq % WINDOW] := e;
  endif;
  block[s].received[block[s].next_seq % WINDOW] := false;
  block[s].next_seq := step(block[s].next_seq, 1);
  age_beats(s);
end;

procedure fill_entry(s: side_t; n: seq_t);
var
  r: row_t;
begin
  r := block[s].read_row;
  block[s].entry[n % WINDOW].row := r;
  block[s].entry[n % WINDOW].mask := table[s].mask[r];
  block[s].entry[n % WINDOW].filled := true;
end;

-- The peer's receive side stalls on a link beat when its queue is full
function stalled(r: side_t): boolean;
var
  m: message_t;
begin
  if !MIRROR | link[peer(r)].count = 0 | block[r].session != UP then
    return false;
  endif;
  m := link[peer(r)].slot[0];
  if m.kind != SYNC then
    return false;
  endif;
  if m.seq != block[r].rx_next then
    return false;
  endif;
  return m.link & block[r].queue_count = PEER_QUEUE;
end;

procedure enqueue_peer_update(r: side_t; m: message_t);
begin
  assert m.filled "unfilled entry sent";
  block[r].queue[block[r].queue_count].row := m.row;
  block[r].queue[block[r].queue_count].mask := m.mask;
  block[r].queue_count := block[r].queue_count + 1;
end;

-- Covers of mirroring events, at the rule that makes each event. Runs
-- without mirroring reach them at the start state.

procedure cover_restart(r: side_t);
begin
  cover "restart received during a walk"
    !MIRROR | (walks(r) & block[r].session = UP & (block[r].reading | block[r].base != block[r].next_seq));
end;

procedure cover_reset(s: side_t);
begin
  cover "walking side reset during a read" !MIRROR | block[s].reading;
  cover "peer-live update lost in a reset" !MIRROR | block[s].queue_count > 0;
end;

procedure cover_peer_loss(s: side_t);
begin
  cover "read dropped when the session ends" !MIRROR | block[s].reading;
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
        if MIRROR then
          undefine block[s].entry[step(block[s].base, k) % WINDOW];
        endif;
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
  cover_restart(r);
  mark_all(r, RESTART_MARKS);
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
        mark_all(r, SESSION_UP_MARKS);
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
        if MIRROR & m.link then
          enqueue_peer_update(r, m);
        endif;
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
    cover_restart(s);
    cover_reset(s);
    cover_peer_loss(s);
  endfor;
  peer_learned := 0;

  -- Start from empty rows. Any other contents follow from local writes
  -- while the session is down.
  undefine table;
  if MIRROR then
    for w: side_t do
      if walks(w) then
        for r: row_t do
          table[w].mask[r] := false;
          table[peer(w)].peer_live[r] := false;
        endfor;
      endif;
    endfor;
  endif;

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

  -- The north stream never sends an entry that its read has not filled
  rule "send sync"
    !FRAMING & block[s].tx_ptr != block[s].next_seq & !block[s].answer_due &
    link[s].count < CHANNEL_SIZE &
    (!MIRROR | !SEND_WAITS_FOR_FILL | block[s].entry[block[s].tx_ptr % WINDOW].filled)
  ==>
  var
    m: message_t;
    e: entry_t;
  begin
    m := new_message(SYNC);
    m.seq := block[s].tx_ptr;
    m.ack := block[s].rx_next;
    m.age := age_of(s, block[s].tx_ptr);
    if MIRROR then
      e := block[s].entry[block[s].tx_ptr % WINDOW];
      m.link := e.link;
      m.filled := e.filled;
      if e.link & e.filled then
        m.row := e.row;
        m.mask := e.mask;
      endif;
    endif;
    push(s, m);
    block[s].tx_ptr := step(block[s].tx_ptr, 1);
    block[s].ack_due := false;
  end;

  -- Receive

  rule "receive"
    !FRAMING & link[peer(s)].count > 0 & !stalled(s)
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
    ((s = 0 & LEARN_EVENTS) | (s = 1 & peer_learned < PEER_LEARN_EVENTS))
  ==>
  var
    e: entry_t;
  begin
    if s = 1 then
      peer_learned := peer_learned + 1;
    endif;
    undefine e;
    e.link := false;
    e.filled := true;
    number_entry(s, e);
  end;

  -- Port-table writes of the row's own side. Only a change of the local
  -- member-up mask matters here, so a link update and a member-list write
  -- change it, and a whole-row write may also leave it as it was.
  ruleset r: row_t; kind: write_t; mask: boolean do
    rule "local write lands"
      walks(s) &
      (kind = ROW_WRITE | mask != table[s].mask[r]) &
      (kind != MEMBER_WRITE | !mask)
    ==>
    begin
      table[s].mask[r] := mask;
      block[s].marked[r] := true;
      if kind != MEMBER_WRITE | MEMBER_WRITE_MARKS then
        block[s].pending[r] := true;
      endif;
    end;
  endruleset;

  -- The pick may take any set bit, which covers the round-robin order
  ruleset r: row_t do
    rule "pick row"
      walks(s) & block[s].session = UP & block[s].pending[r] &
      !block[s].reading & window_free(s)
    ==>
    var
      e: entry_t;
    begin
      assert block[s].marked[r] "row picked with nothing new to send";
      if RESERVE_AT_PICK then
        undefine e;
        e.link := true;
        e.filled := false;
        block[s].read_seq := block[s].next_seq;
        number_entry(s, e);
      endif;
      block[s].reading := true;
      block[s].read_row := r;
      if !CLEAR_AT_READ then
        block[s].pending[r] := false;
      endif;
    end;
  endruleset;

  rule "mirror read"
    walks(s) & block[s].reading
  ==>
  var
    e: entry_t;
  begin
    if RESERVE_AT_PICK then
      fill_entry(s, block[s].read_seq);
    elsif block[s].session = UP & window_free(s) then
      undefine e;
      e.link := true;
      e.filled := false;
      block[s].read_seq := block[s].next_seq;
      number_entry(s, e);
      fill_entry(s, block[s].read_seq);
    endif;
    if CLEAR_AT_READ then
      block[s].pending[block[s].read_row] := false;
    endif;
    block[s].marked[block[s].read_row] := false;
    block[s].reading := false;
    undefine block[s].read_row;
    undefine block[s].read_seq;
  end;

  rule "peer-live write lands"
    MIRROR & block[s].queue_count > 0
  ==>
  var
    u: update_t;
  begin
    u := block[s].queue[0];
    for i: 0..PEER_QUEUE - 1 do
      if i + 1 < block[s].queue_count then
        block[s].queue[i] := block[s].queue[i + 1];
      endif;
    endfor;
    block[s].queue_count := block[s].queue_count - 1;
    undefine block[s].queue[block[s].queue_count];
    table[s].peer_live[u.row] := u.mask;
    if walks(s) & !PEER_WRITE_UNMARKED then
      block[s].pending[u.row] := true;
    endif;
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
    cover_peer_loss(s);
    block[s].session := WAIT;
    block[s].base := block[s].next_seq;
    block[s].tx_ptr := block[s].next_seq;
    undefine block[s].received;
    if MIRROR then
      undefine block[s].entry;
      block[s].reading := false;
      undefine block[s].read_row;
      undefine block[s].read_seq;
    endif;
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
      !FRAMING & (far | NEAR_RESET)
    ==>
    begin
      cover_reset(s);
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

-- Mirroring state checks

-- Both sides up with nothing left to send or apply for the rows of side w
function quiet(w: side_t): boolean;
begin
  if !settled() then
    return false;
  endif;
  for s: side_t do
    if block[s].session != UP | block[s].queue_count != 0 then
      return false;
    endif;
  endfor;
  if block[w].reading | block[w].base != block[w].next_seq then
    return false;
  endif;
  for r: row_t do
    if block[w].pending[r] then
      return false;
    endif;
  endfor;
  return true;
end;

function converged(w: side_t): boolean;
begin
  for r: row_t do
    if table[peer(w)].peer_live[r] != table[w].mask[r] then
      return false;
    endif;
  endfor;
  return true;
end;

-- An unfilled entry is the one that the outstanding read fills, so the
-- north stream never waits for nothing
function fills_pending(s: side_t): boolean;
var
  n: seq_t;
begin
  for i: window_t do
    if i < distance(block[s].base, block[s].next_seq) then
      n := step(block[s].base, i);
      if block[s].entry[n % WINDOW].link & !block[s].entry[n % WINDOW].filled then
        if !block[s].reading then
          return false;
        endif;
        if block[s].read_seq != n then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

function waits_for_fill(s: side_t): boolean;
begin
  if block[s].session != UP | block[s].tx_ptr = block[s].next_seq then
    return false;
  endif;
  return block[s].entry[block[s].tx_ptr % WINDOW].link & !block[s].entry[block[s].tx_ptr % WINDOW].filled;
end;

-- A row changed after its read, and its beat is not yet sent
function stale_entry(s: side_t): boolean;
var
  n: seq_t;
begin
  for i: window_t do
    if i < distance(block[s].tx_ptr, block[s].next_seq) then
      n := step(block[s].tx_ptr, i);
      if block[s].entry[n % WINDOW].link & block[s].entry[n % WINDOW].filled then
        if block[s].entry[n % WINDOW].mask != table[s].mask[block[s].entry[n % WINDOW].row] then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function some_pending(s: side_t): boolean;
begin
  for r: row_t do
    if block[s].pending[r] then
      return true;
    endif;
  endfor;
  return false;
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
  FRAMING | PEER_LEARN_EVENTS = 0 | exists p: position_t do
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

invariant "mirrored rows converge"
  forall w: side_t do
    walks(w) -> (!quiet(w) | converged(w))
  endforall;

invariant "an unfilled entry waits for its read"
  forall s: side_t do
    MIRROR -> fills_pending(s)
  endforall;

cover "north stream waits for a read"
  !MIRROR | exists s: side_t do walks(s) & waits_for_fill(s) endexists;

cover "full window with a row pending"
  !MIRROR | exists s: side_t do
    walks(s) & block[s].session = UP & some_pending(s) & !window_free(s)
  endexists;

cover "row written between its read and its send"
  !MIRROR | exists s: side_t do walks(s) & stale_entry(s) endexists;

cover "receive side stalled on a full queue"
  !MIRROR | exists s: side_t do stalled(s) endexists;

cover "rows converged with a live row"
  !MIRROR | exists w: side_t do
    walks(w) & quiet(w) & exists r: row_t do table[w].mask[r] endexists
  endexists;
