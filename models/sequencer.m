-- Update sequencer pipeline

const
  -- Requests are 16 cycles apart in the design. Every event of a slot is
  -- over 9 cycles after its request, so a spacing of 10 keeps the order of
  -- events and only drops idle cycles.
  SPACING: 10;
  DEPTH: 2;
  EPOCHS: 2;
  TICKETS: 2;
  VERSIONS: 4;

  -- Let a descriptor arrive in a granted slot
  MISBEHAVING_INGRESS: true;

  -- A link event of another list version may clear up bits but never set
  -- them. Dropping it instead leaves a member up that the event reports down.
  STALE_LINK_CLEARS: true;

  -- Give every entry all table contents and update values. The drain check
  -- runs with one value of each, because its proof is slow on the full state
  -- space and the values never steer the sequencer.
  ANY_VALUE: true;
  CHECK_DRAIN: false;

  -- Mirror reads of the row in read-only slots of their own. The tables then
  -- keep their contents from entry to entry, and the orphan operations are
  -- left out.
  MIRROR_READS: false;
  CHECK_MIRROR: false;

  -- A port-table write sets the pending bit at the edge where it lands, not
  -- when the sequencer takes its entry
  SET_AT_WRITE: true;

  -- The mirror read's data go to the window entry and leave row_data alone
  MIRROR_DATA_APART: true;

  -- Cycles after the one in which desc_slot_req is high
  EMPTY_AGE: 4;
  SLOT_AGE: 5;
  WRITE_AGE: 6;
  EPOCH_AGE: 6;
  SAMPLE_AGE: 8;

  -- Descriptors are presented only in these cycles of each request, so they
  -- read at edges q+6 to q+9, around the write at q+7. At any other edge
  -- the tables equal those at one of these.
  FIRST_DESCRIPTOR_AGE: 3;
  LAST_DESCRIPTOR_AGE: 6;

type
  lane_t: 0..1;
  position_t: 0..1;
  bank_t: 0..1;
  slice_t: 0..1;
  version_t: 0..VERSIONS - 1;
  epoch_t: 0..EPOCHS - 1;
  ticket_t: 0..TICKETS - 1;
  age_t: 0..SPACING;
  count_t: 0..DEPTH;
  index_t: 0..DEPTH - 1;

  -- One bit per member position
  bits_t: array [position_t] of boolean;

  -- Each member's port is one bit wide
  row_t: record
    members: bits_t;
    up: bits_t;
    peer_live: boolean;
    dual_homed: boolean;
    version: version_t;
  end;

  -- A word holds one port bit of each of two VLANs
  word_t: array [slice_t] of boolean;
  orphan_t: array [bank_t] of word_t;
  port_bits_t: array [bank_t] of boolean;

  access_t: enum { NO_ACCESS, READ_ACCESS, WRITE_ACCESS };

  -- stage2: the drive registers hold the lane's own read
  -- access: the drive registers hold a sequencer access
  lane_state_t: record
    stage1: boolean;
    stage2: boolean;
    access: access_t;
    port_table: boolean;
    banks: array [bank_t] of boolean;
    write_row: row_t;
    table: row_t;
    orphan: orphan_t;
    capture_pending: array [bank_t] of boolean;
    read_word: orphan_t;
    capture: orphan_t;
  end;

  row_source_t: enum { NO_ROW, LANE_ROW, SEQUENCER_ROW };

  -- Lane 0 port table read data, and the row register behind it
  row_latch_t: record
    source: row_source_t;
    row: row_t;
  end;

  op_t: enum { MEMBERS, LINK, PEER_LIVE, ORPHAN_VLAN, ROW, ORPHAN_WORD, ROW_READ };
  phase_t: enum { IDLE, READ, WRITE };
  grant_t: enum { NO_GRANT, READ_GRANT, WRITE_GRANT };
  fill_t: enum { FILLED, FILL_LISTS, FILL_FLAGS, FILL_ORPHAN };

  update_t: record
    members: bits_t;
    dual_homed: boolean;
    mask: bits_t;
    version: version_t;
    peer_up: boolean;
    vlan: slice_t;
    bits: port_bits_t;
    bank: bank_t;
    word: word_t;
  end;

  owner_t: enum { ENTRY_OWNER, MIRROR_OWNER };

  -- age: cycles since desc_slot_req was high, held at SPACING
  -- owner: whose access the last request was for
  sequencer_t: record
    owner: owner_t;
    phase: phase_t;
    op: op_t;
    fill: fill_t;
    chosen: boolean;
    update: update_t;
    age: age_t;
    grant: grant_t;
    row_data: row_t;
  end;

  source_t: enum { RECEIVE, LEARN };
  arrival_t: enum { NO_ARRIVAL, RECEIVE_ARRIVAL, LEARN_ARRIVAL };

  entry_t: record
    source: source_t;
    ticket: ticket_t;
  end;

  queue_t: record
    count: count_t;
    entry: array [index_t] of entry_t;
    tail_ticket: ticket_t;
  end;

  -- Pending bit of the row, and a read picked but not yet taken. The ghost
  -- sent holds the up mask that the last read put into a window entry.
  mirror_t: record
    pending: boolean;
    waiting: boolean;
    sent: bits_t;
  end;

  -- Committed state after count writes, and what the entry in hand must
  -- leave behind
  ghost_t: record
    row: row_t;
    orphan: orphan_t;
    count: epoch_t;
    ticket: ticket_t;
    committed: boolean;
    slot_clear: boolean;
    expected_row: row_t;
    expected_orphan: orphan_t;
    stale: boolean;
    vlan: slice_t;
  end;

var
  lane: array [lane_t] of lane_state_t;
  row_output: row_latch_t;
  row_register: row_latch_t;
  sequencer: sequencer_t;
  epoch: epoch_t;
  queue: queue_t;
  ghost: ghost_t;
  mirror: mirror_t;

-- Table contents

function pair(first: boolean; second: boolean): bits_t;
var
  b: bits_t;
begin
  b[0] := first;
  b[1] := second;
  return b;
end;

function empty_row(): row_t;
var
  r: row_t;
begin
  r.members := pair(false, false);
  r.up := pair(false, false);
  r.peer_live := false;
  r.dual_homed := false;
  r.version := 0;
  return r;
end;

function full_row(): row_t;
var
  r: row_t;
begin
  r.members := pair(false, true);
  r.up := pair(true, true);
  r.peer_live := true;
  r.dual_homed := true;
  r.version := 0;
  return r;
end;

function empty_orphan(): orphan_t;
var
  o: orphan_t;
begin
  for b: bank_t do
    for s: slice_t do
      o[b][s] := false;
    endfor;
  endfor;
  return o;
end;

-- Row updates

function members_write(old: row_t; members: bits_t; dual_homed: boolean): row_t;
var
  r: row_t;
begin
  r := old;
  for i: position_t do
    if members[i] != old.members[i] then
      r.up[i] := false;
    endif;
  endfor;
  r.members := members;
  r.dual_homed := dual_homed;
  r.version := (old.version + 1) % VERSIONS;
  return r;
end;

function link_write(old: row_t; mask: bits_t; version: version_t): row_t;
var
  r: row_t;
begin
  r := old;
  if version = old.version then
    r.up := mask;
  elsif STALE_LINK_CLEARS then
    for i: position_t do
      r.up[i] := old.up[i] & mask[i];
    endfor;
  endif;
  return r;
end;

function peer_write(old: row_t; peer_up: boolean): row_t;
var
  r: row_t;
begin
  r := old;
  r.peer_live := peer_up;
  return r;
end;

function merged_row(op: op_t; u: update_t; old: row_t): row_t;
begin
  switch op
  case MEMBERS:
    return members_write(old, u.members, u.dual_homed);
  case LINK:
    return link_write(old, u.mask, u.version);
  case PEER_LIVE:
    return peer_write(old, u.peer_up);
  else
    error "no row merge for this operation";
  endswitch;
end;

function vlan_write(old: orphan_t; vlan: slice_t; bits: port_bits_t): orphan_t;
var
  o: orphan_t;
begin
  o := old;
  for b: bank_t do
    o[b][vlan] := bits[b];
  endfor;
  return o;
end;

-- Operation classes

function reads_table(op: op_t): boolean;
begin
  return op = MEMBERS | op = LINK | op = PEER_LIVE | op = ROW | op = ROW_READ;
end;

function read_modify_write(op: op_t): boolean;
begin
  return op = MEMBERS | op = LINK | op = PEER_LIVE | op = ORPHAN_VLAN;
end;

function write_only(op: op_t): boolean;
begin
  return op = ROW | op = ORPHAN_WORD;
end;

-- Sequencer outputs in the current cycle

function entry_slot(): boolean;
begin
  return sequencer.owner = ENTRY_OWNER;
end;

-- The last request is for an access that still waits or is in flight
function requested(): boolean;
begin
  if entry_slot() then
    return sequencer.phase != IDLE;
  endif;
  return mirror.waiting;
end;

function slot_cycle(): boolean;
begin
  return requested() & sequencer.age = SLOT_AGE;
end;

-- Cancel the access when a descriptor sits in the slot
function slot_go(): boolean;
begin
  return slot_cycle() & !lane[0].stage1 & !lane[1].stage1;
end;

function lane_go(n: lane_t): boolean;
begin
  return slot_go();
end;

function merge_strobe(): boolean;
begin
  return entry_slot() & sequencer.phase = READ & sequencer.op = ORPHAN_VLAN &
         sequencer.grant = READ_GRANT & sequencer.age = SAMPLE_AGE;
end;

function load_strobe(): boolean;
begin
  return entry_slot() & sequencer.phase = WRITE & sequencer.op = ORPHAN_WORD & sequencer.age = SLOT_AGE;
end;

function bank_target(s: sequencer_t; b: bank_t): boolean;
begin
  return s.op = ORPHAN_VLAN | (s.op = ORPHAN_WORD & s.update.bank = b);
end;

-- Micro-steps that must happen before the next edge

function take_due(): boolean;
begin
  return sequencer.phase = IDLE & queue.count > 0 & sequencer.age >= SPACING - 1;
end;

function fill_due(f: fill_t): boolean;
begin
  return sequencer.phase != IDLE & sequencer.fill = f;
end;

function data_due(op: op_t): boolean;
begin
  if sequencer.phase = IDLE | sequencer.fill != FILLED | sequencer.op != op | sequencer.chosen then
    return false;
  endif;
  if write_only(op) then
    return true;
  endif;
  return read_modify_write(op) & sequencer.phase = READ & entry_slot() &
         sequencer.grant = READ_GRANT & sequencer.age = SAMPLE_AGE;
end;

function choice_pending(): boolean;
begin
  if take_due() then
    return true;
  endif;
  if sequencer.phase != IDLE & sequencer.fill != FILLED then
    return true;
  endif;
  return data_due(sequencer.op);
end;

-- Checks

-- Every descriptor read sees both copies alike and the state of its epoch
procedure check_read(var now: array [lane_t] of lane_state_t; n: lane_t);
begin
  assert now[0].table = now[1].table "port table copies differ at a read edge";
  assert now[0].orphan = now[1].orphan "orphan map copies differ at a read edge";
  assert epoch = ghost.count "decision epoch is not the number of writes before its read edge";
  assert now[n].table = ghost.row "descriptor reads a row of another epoch";
  assert now[n].orphan = ghost.orphan "descriptor reads orphan bits of another epoch";
end;

-- Each field changes only by its owner's operation
procedure check_owner(var old: lane_state_t; var now: lane_state_t);
var
  op: op_t;
begin
  op := sequencer.op;

  if now.table.members != old.table.members | now.table.dual_homed != old.table.dual_homed then
    assert op = MEMBERS | op = ROW "member list changed by another owner";
  endif;

  if now.table.peer_live != old.table.peer_live then
    assert op = PEER_LIVE | op = ROW "peer_live changed by another owner";
  endif;

  if now.table.version != old.table.version then
    assert op = MEMBERS | op = ROW "version changed by another owner";
  endif;

  if op = MEMBERS then
    assert now.table.version = (old.table.version + 1) % VERSIONS "member write does not advance the version";
    for i: position_t do
      if now.table.members[i] != old.table.members[i] then
        assert !now.table.up[i] "changed member keeps its up bit";
      else
        assert now.table.up[i] = old.table.up[i] "unchanged member loses its up bit";
      endif;
    endfor;
  elsif op = LINK then
    if ghost.stale then
      for i: position_t do
        assert !now.table.up[i] | old.table.up[i] "stale link event sets an up bit";
      endfor;
    endif;
  elsif op != ROW then
    assert now.table.up = old.table.up "up mask changed by another owner";
  endif;

  for b: bank_t do
    for s: slice_t do
      if now.orphan[b][s] != old.orphan[b][s] then
        assert (op = ORPHAN_VLAN & s = ghost.vlan) |
               (op = ORPHAN_WORD & b = sequencer.update.bank) "orphan bit changed outside its update";
      endif;
    endfor;
  endfor;
end;

-- Commit the entry in hand at the edge that writes it
procedure commit_write(var now: array [lane_t] of lane_state_t; var wrote: array [lane_t] of boolean);
begin
  assert sequencer.phase = WRITE & !ghost.committed "write without an entry to commit";
  assert queue.count > 0 & queue.entry[0].ticket = ghost.ticket "entry commits out of queue order";
  assert wrote[0] & wrote[1] "write lands in one lane copy only";
  for n: lane_t do
    if sequencer.op = ORPHAN_VLAN then
      for b: bank_t do
        assert now[n].banks[b] "orphan VLAN update skips a bank";
      endfor;
    endif;
    check_owner(now[n], lane[n]);
    assert lane[n].table = ghost.expected_row "written row differs from the update";
    assert lane[n].orphan = ghost.expected_orphan "written orphan words differ from the update";
  endfor;
  if MIRROR_READS & SET_AT_WRITE & sequencer.op != PEER_LIVE then
    if sequencer.op = ROW | lane[0].table.up != now[0].table.up then
      mirror.pending := true;
    endif;
  endif;
  ghost.row := ghost.expected_row;
  ghost.orphan := ghost.expected_orphan;
  ghost.count := (ghost.count + 1) % EPOCHS;
  ghost.ticket := (ghost.ticket + 1) % TICKETS;
  ghost.committed := true;
end;

procedure commit_read(row: row_t);
begin
  assert !ghost.committed "row read commits twice";
  assert queue.count > 0 & queue.entry[0].ticket = ghost.ticket "entry commits out of queue order";
  assert row = ghost.row "row read returns a row other than the committed one";
  ghost.ticket := (ghost.ticket + 1) % TICKETS;
  ghost.committed := true;
end;

-- Tables

-- Give both copies and the ghost the same contents between two entries
procedure set_tables(r: row_t; o: orphan_t);
begin
  for n: lane_t do
    lane[n].table := r;
    lane[n].orphan := o;
  endfor;
  ghost.row := r;
  ghost.orphan := o;
end;

-- Queue

procedure push(s: source_t);
begin
  queue.entry[queue.count].source := s;
  queue.entry[queue.count].ticket := queue.tail_ticket;
  queue.tail_ticket := (queue.tail_ticket + 1) % TICKETS;
  queue.count := queue.count + 1;
end;

-- Drop the head entry and free the sequencer
procedure retire();
begin
  assert ghost.committed "entry leaves the queue without a commit";
  ghost.committed := false;
  undefine ghost.expected_row;
  undefine ghost.expected_orphan;
  undefine ghost.stale;
  undefine ghost.vlan;
  for i: index_t do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
  for n: lane_t do
    undefine lane[n].capture;
  endfor;
  sequencer.phase := IDLE;
  sequencer.chosen := false;
  undefine sequencer.op;
  undefine sequencer.fill;
  undefine sequencer.update;
  undefine sequencer.row_data;
end;

-- Lanes

procedure clear_access(n: lane_t);
begin
  lane[n].access := NO_ACCESS;
  undefine lane[n].port_table;
  undefine lane[n].banks;
  undefine lane[n].write_row;
end;

-- Initial state

startstate "after reset"
begin
  for n: lane_t do
    undefine lane[n];
    lane[n].stage1 := false;
    lane[n].stage2 := false;
    clear_access(n);
    for b: bank_t do
      lane[n].capture_pending[b] := false;
    endfor;
  endfor;
  undefine ghost;
  set_tables(empty_row(), empty_orphan());
  ghost.count := 0;
  ghost.ticket := 0;
  ghost.committed := false;

  undefine row_output;
  row_output.source := NO_ROW;
  undefine row_register;
  row_register.source := NO_ROW;

  undefine sequencer;
  sequencer.phase := IDLE;
  sequencer.chosen := false;
  sequencer.age := SPACING;
  sequencer.grant := NO_GRANT;
  sequencer.owner := ENTRY_OWNER;

  epoch := 0;

  undefine mirror;
  if MIRROR_READS then
    mirror.pending := false;
    mirror.waiting := false;
    mirror.sent := ghost.row.up;
  endif;

  undefine queue;
  queue.count := 0;
  queue.tail_ticket := 0;
end;

-- Take an entry

ruleset op: op_t do
  rule "take the head entry"
    take_due() & (queue.entry[0].source = LEARN) = (op = LINK) &
    (!MIRROR_READS | !(op = ORPHAN_VLAN | op = ORPHAN_WORD | op = ROW_READ))
  ==>
  begin
    for n: lane_t do
      assert lane[n].access = NO_ACCESS "entry taken with an access in flight";
      for b: bank_t do
        assert !lane[n].capture_pending[b] "entry taken with a capture in flight";
      endfor;
    endfor;
    assert row_output.source = NO_ROW & row_register.source = NO_ROW "entry taken with a row read in flight";

    sequencer.op := op;
    sequencer.chosen := false;
    if write_only(op) then
      sequencer.phase := WRITE;
    else
      sequencer.phase := READ;
    endif;
    if MIRROR_READS then
      sequencer.fill := FILLED;
    elsif reads_table(op) then
      sequencer.fill := FILL_LISTS;
    else
      sequencer.fill := FILL_ORPHAN;
    endif;

    -- Mark the row when the entry is taken, ahead of its write
    if MIRROR_READS & !SET_AT_WRITE & (op = MEMBERS | op = LINK | op = ROW) then
      mirror.pending := true;
    endif;
  end;
endruleset;

-- Start each entry from any table contents. The memory that the entry does
-- not touch is held empty.

ruleset first: boolean; second: boolean; first_up: boolean; second_up: boolean do
  rule "fill member lists"
    fill_due(FILL_LISTS) & (ANY_VALUE | !(first | second | first_up | second_up))
  ==>
  var
    r: row_t;
  begin
    r := empty_row();
    r.members := pair(first, second);
    r.up := pair(first_up, second_up);
    set_tables(r, empty_orphan());
    sequencer.fill := FILL_FLAGS;
  end;
endruleset;

ruleset peer_live: boolean; dual_homed: boolean; version: version_t do
  rule "fill row flags"
    fill_due(FILL_FLAGS) & (ANY_VALUE | !(peer_live | dual_homed | version != 0))
  ==>
  var
    r: row_t;
  begin
    r := ghost.row;
    r.peer_live := peer_live;
    r.dual_homed := dual_homed;
    r.version := version;
    set_tables(r, empty_orphan());
    sequencer.fill := FILLED;
  end;
endruleset;

ruleset low0: boolean; high0: boolean; low1: boolean; high1: boolean do
  rule "fill orphan map"
    fill_due(FILL_ORPHAN) & (ANY_VALUE | !(low0 | high0 | low1 | high1))
  ==>
  var
    o: orphan_t;
  begin
    o[0][0] := low0;
    o[0][1] := high0;
    o[1][0] := low1;
    o[1][1] := high1;
    set_tables(empty_row(), o);
    sequencer.fill := FILLED;
  end;
endruleset;

-- Choose the entry's data when the sequencer first uses it

ruleset first: boolean; second: boolean; dual_homed: boolean do
  rule "choose member list"
    data_due(MEMBERS) & (ANY_VALUE | !(first | second | dual_homed))
  ==>
  begin
    sequencer.update.members := pair(first, second);
    sequencer.update.dual_homed := dual_homed;
    sequencer.chosen := true;
    ghost.expected_row := members_write(ghost.row, pair(first, second), dual_homed);
    ghost.expected_orphan := ghost.orphan;
  end;
endruleset;

-- The version either matches the row or not, which is all that matters. A
-- stale event was built on some older member list.
ruleset first: boolean; second: boolean; matching: boolean;
        first_seen: boolean; second_seen: boolean do
  rule "choose link event"
    data_due(LINK) &
    (ANY_VALUE | !(first | second | matching | first_seen | second_seen)) &
    !(matching & (first_seen | second_seen))
  ==>
  var
    seen: bits_t;
  begin
    sequencer.update.mask := pair(first, second);
    if matching then
      sequencer.update.version := ghost.row.version;
      seen := ghost.row.members;
    else
      sequencer.update.version := (ghost.row.version + 1) % VERSIONS;
      seen := pair(first_seen, second_seen);
    endif;
    sequencer.chosen := true;
    ghost.stale := !matching;
    ghost.expected_row := link_write(ghost.row, pair(first, second), sequencer.update.version);
    ghost.expected_orphan := ghost.orphan;

    -- Check the rule itself: a member whose port the event reports down
    -- must not stay up
    for i: position_t do
      if !sequencer.update.mask[i] & seen[i] = ghost.row.members[i] then
        assert !ghost.expected_row.up[i] "link event leaves a member up that it reports down";
      endif;
    endfor;
  end;
endruleset;

ruleset peer_up: boolean do
  rule "choose peer beat"
    data_due(PEER_LIVE) & (ANY_VALUE | !peer_up)
  ==>
  begin
    sequencer.update.peer_up := peer_up;
    sequencer.chosen := true;
    ghost.expected_row := peer_write(ghost.row, peer_up);
    ghost.expected_orphan := ghost.orphan;
  end;
endruleset;

ruleset vlan: slice_t; first: boolean; second: boolean do
  rule "choose orphan VLAN bits"
    data_due(ORPHAN_VLAN) & (ANY_VALUE | !(vlan != 0 | first | second))
  ==>
  var
    bits: port_bits_t;
  begin
    bits[0] := first;
    bits[1] := second;
    sequencer.update.vlan := vlan;
    sequencer.update.bits := bits;
    sequencer.chosen := true;
    ghost.vlan := vlan;
    ghost.expected_row := ghost.row;
    ghost.expected_orphan := vlan_write(ghost.orphan, vlan, bits);
  end;
endruleset;

ruleset full: boolean do
  rule "choose initial row"
    data_due(ROW) & (ANY_VALUE | !full)
  ==>
  begin
    if full then
      sequencer.row_data := full_row();
    else
      sequencer.row_data := empty_row();
    endif;
    sequencer.chosen := true;
    ghost.expected_row := sequencer.row_data;
    ghost.expected_orphan := ghost.orphan;
  end;
endruleset;

ruleset bank: bank_t; first: boolean; second: boolean do
  rule "choose initial orphan word"
    data_due(ORPHAN_WORD) & (ANY_VALUE | !(bank != 0 | first | second))
  ==>
  begin
    sequencer.update.bank := bank;
    sequencer.update.word[0] := first;
    sequencer.update.word[1] := second;
    sequencer.chosen := true;
    ghost.expected_row := ghost.row;
    ghost.expected_orphan := ghost.orphan;
    ghost.expected_orphan[bank] := sequencer.update.word;
  end;
endruleset;

-- One clock edge

-- An arrival stands for the entry that wins the cycle. A source that loses
-- a tie or meets a full queue offers again in a later cycle.
-- The mirror may pick the row in any cycle in which its bit is set and no
-- read is outstanding, which covers every delay for a full window.
ruleset present0: boolean; present1: boolean; arrival: arrival_t; pick: boolean do
  rule "clock"
    (arrival = NO_ARRIVAL | queue.count < DEPTH) &
    (!(present0 | present1) |
     (sequencer.age >= FIRST_DESCRIPTOR_AGE & sequencer.age <= LAST_DESCRIPTOR_AGE &
      (MISBEHAVING_INGRESS | !requested() | sequencer.age != EMPTY_AGE))) &
    (!pick | (MIRROR_READS & mirror.pending & !mirror.waiting)) &
    !choice_pending()
  ==>
  var
    now: array [lane_t] of lane_state_t;
    before: sequencer_t;
    sampled: row_latch_t;
    present: array [lane_t] of boolean;
    go: array [lane_t] of boolean;
    granted: boolean;
    merge: boolean;
    load: boolean;
    wrote: array [lane_t] of boolean;
    output: row_latch_t;
    slot_now: boolean;
    entry_wants: boolean;
    mirror_wants: boolean;
  begin
    now := lane;
    before := sequencer;
    sampled := row_register;
    slot_now := slot_cycle();
    present[0] := present0;
    present[1] := present1;
    for n: lane_t do
      go[n] := lane_go(n);
    endfor;
    granted := slot_go();
    merge := merge_strobe();
    load := load_strobe();

    -- Update the capture registers, read data first
    for n: lane_t do
      for b: bank_t do
        if now[n].capture_pending[b] then
          assert !merge & !(load & before.update.bank = b) "capture, load and merge in one cycle";
          lane[n].capture[b] := now[n].read_word[b];
        elsif load & before.update.bank = b then
          assert !merge "load and merge in one cycle";
          lane[n].capture[b] := before.update.word;
        elsif merge then
          lane[n].capture[b][before.update.vlan] := before.update.bits[b];
        endif;
        lane[n].capture_pending[b] := false;
      endfor;
      undefine lane[n].read_word;
    endfor;

    -- Act in the macros
    undefine output;
    output.source := NO_ROW;
    for n: lane_t do
      wrote[n] := false;

      if now[n].stage2 then
        assert now[n].access = NO_ACCESS "descriptor read displaced by a sequencer access";
        check_read(now, n);
        if n = 0 then
          output.source := LANE_ROW;
        endif;
      endif;

      switch now[n].access
      case READ_ACCESS:
        if now[n].port_table & n = 0 then
          output.source := SEQUENCER_ROW;
          output.row := now[n].table;
        endif;
        for b: bank_t do
          if now[n].banks[b] then
            lane[n].capture_pending[b] := true;
            lane[n].read_word[b] := now[n].orphan[b];
          endif;
        endfor;
      case WRITE_ACCESS:
        assert ghost.slot_clear "conflicted slot writes a copy";
        if now[n].port_table then
          lane[n].table := now[n].write_row;
        endif;
        for b: bank_t do
          if now[n].banks[b] then
            lane[n].orphan[b] := now[n].capture[b];
          endif;
        endfor;
        wrote[n] := true;
      endswitch;
    endfor;

    if wrote[0] | wrote[1] then
      commit_write(now, wrote);
    endif;

    -- Load the row register from the read at the last edge
    if row_output.source != NO_ROW then
      row_register := row_output;
    endif;
    row_output := output;

    -- Load the drive registers
    for n: lane_t do
      lane[n].stage2 := now[n].stage1;
      lane[n].stage1 := present[n];
      if go[n] & before.owner = MIRROR_OWNER then
        lane[n].access := READ_ACCESS;
        lane[n].port_table := true;
        for b: bank_t do
          lane[n].banks[b] := false;
        endfor;
        undefine lane[n].write_row;
      elsif go[n] then
        if before.phase = READ then
          lane[n].access := READ_ACCESS;
        else
          lane[n].access := WRITE_ACCESS;
        endif;
        lane[n].port_table := reads_table(before.op);
        for b: bank_t do
          lane[n].banks[b] := bank_target(before, b);
        endfor;
        if before.phase = WRITE & reads_table(before.op) then
          lane[n].write_row := before.row_data;
        else
          undefine lane[n].write_row;
        endif;
      else
        clear_access(n);
      endif;
    endfor;

    -- Record the outcome of the slot
    if slot_now then
      ghost.slot_clear := !now[0].stage1 & !now[1].stage1;
      if !granted then
        sequencer.grant := NO_GRANT;
      elsif before.owner = MIRROR_OWNER | before.phase = READ then
        sequencer.grant := READ_GRANT;
      else
        sequencer.grant := WRITE_GRANT;
      endif;
    endif;

    -- Count the write in the epoch
    if before.age = EPOCH_AGE & before.grant = WRITE_GRANT & before.owner = ENTRY_OWNER then
      epoch := (epoch + 1) % EPOCHS;
    endif;

    -- Retire a written entry
    if before.age = WRITE_AGE & before.grant = WRITE_GRANT & before.owner = ENTRY_OWNER then
      retire();
    endif;

    -- Take the read data and merge it
    if before.age = SAMPLE_AGE & before.grant = READ_GRANT & before.owner = ENTRY_OWNER &
       before.phase = READ then
      if reads_table(before.op) then
        assert sampled.source = SEQUENCER_ROW "row register no longer holds the sequencer read";
      endif;
      switch before.op
      case ROW_READ:
        commit_read(sampled.row);
        retire();
      case ORPHAN_VLAN:
        sequencer.phase := WRITE;
      else
        sequencer.row_data := merged_row(before.op, before.update, sampled.row);
        sequencer.phase := WRITE;
      endswitch;
      if sequencer.phase = WRITE then
        sequencer.chosen := false;
        undefine sequencer.update;
      endif;
    endif;

    -- Fill the window entry from the mirror read, and clear the bit unless a
    -- write sets it at this edge
    if before.age = SAMPLE_AGE & before.grant = READ_GRANT & before.owner = MIRROR_OWNER then
      assert sampled.source = SEQUENCER_ROW "row register no longer holds the mirror read";
      assert sampled.row = ghost.row "mirror read returns a row other than the committed one";
      mirror.sent := sampled.row.up;
      if !(wrote[0] | wrote[1]) then
        mirror.pending := false;
      endif;
      mirror.waiting := false;
      if !MIRROR_DATA_APART then
        sequencer.row_data := sampled.row;
      endif;
    endif;

    -- Pick the row for a mirror read
    if pick then
      mirror.waiting := true;
    endif;

    -- Forget the row latches unless a sequencer read of the table is in flight
    if !(sequencer.owner = ENTRY_OWNER & sequencer.phase = READ & sequencer.grant = READ_GRANT &
         reads_table(sequencer.op)) &
       !(sequencer.owner = MIRROR_OWNER & sequencer.grant = READ_GRANT & mirror.waiting) then
      undefine row_output;
      row_output.source := NO_ROW;
      undefine row_register;
      row_register.source := NO_ROW;
    endif;

    if before.age = WRITE_AGE then
      undefine ghost.slot_clear;
    endif;

    -- Request the next slot, or age the last one. The entry in hand and the
    -- mirror read take turns when both wait.
    entry_wants := sequencer.phase != IDLE;
    mirror_wants := MIRROR_READS & mirror.waiting;
    if (entry_wants | mirror_wants) & before.age >= SPACING - 1 then
      if entry_wants & mirror_wants then
        if before.owner = ENTRY_OWNER then
          sequencer.owner := MIRROR_OWNER;
        else
          sequencer.owner := ENTRY_OWNER;
        endif;
      elsif entry_wants then
        sequencer.owner := ENTRY_OWNER;
      else
        sequencer.owner := MIRROR_OWNER;
      endif;
      sequencer.age := 0;
      sequencer.grant := NO_GRANT;
    elsif before.age < SPACING then
      sequencer.age := before.age + 1;
    endif;

    -- Forget the tables once the sequencer has been idle for a whole slot
    if sequencer.age = SPACING & before.age < SPACING then
      assert !lane[0].stage2 & !lane[1].stage2 "tables forgotten under a read";
      sequencer.grant := NO_GRANT;
      if !MIRROR_READS then
        set_tables(empty_row(), empty_orphan());
      endif;
    endif;

    -- Take one new entry
    switch arrival
    case NO_ARRIVAL:
    case RECEIVE_ARRIVAL:
      push(RECEIVE);
    case LEARN_ARRIVAL:
      push(LEARN);
    endswitch;
  end;
endruleset;

-- Properties

invariant "port table copies equal"
  lane[0].table = lane[1].table;

invariant "orphan map copies equal"
  lane[0].orphan = lane[1].orphan;

liveness "queue drains"
  !CHECK_DRAIN | queue.count = 0;

-- Once the bit is clear and no read is outstanding, the last mirrored mask
-- is the row's
invariant "mirror holds the up mask of the row when idle"
  !MIRROR_READS | mirror.pending | mirror.waiting | mirror.sent = lane[0].table.up;

liveness "mirror settles"
  !CHECK_MIRROR | (!mirror.pending & !mirror.waiting);

cover "mirror read between the read and the write of an update"
  !MIRROR_READS | (sequencer.owner = MIRROR_OWNER & sequencer.phase = WRITE & sequencer.age = SAMPLE_AGE &
                   sequencer.grant = READ_GRANT & read_modify_write(sequencer.op));
