// Duffel-MLAG reference model

package mlag_reference_model;

  // Message types
  localparam bit [3:0] MESSAGE_SYNC     = 4'd1;
  localparam bit [3:0] MESSAGE_ACK      = 4'd2;
  localparam bit [3:0] MESSAGE_NAK      = 4'd3;
  localparam bit [3:0] MESSAGE_RESTART  = 4'd4;
  localparam bit [3:0] MESSAGE_ANSWER   = 4'd5;
  localparam bit [3:0] MESSAGE_CONFIG   = 4'd6;
  localparam bit [3:0] MESSAGE_RESPONSE = 4'd7;

  // Configuration operations
  localparam bit [3:0] OP_MEMBERS     = 4'd0;
  localparam bit [3:0] OP_ROW         = 4'd1;
  localparam bit [3:0] OP_ORPHAN_VLAN = 4'd2;
  localparam bit [3:0] OP_ORPHAN_WORD = 4'd3;
  localparam bit [3:0] OP_FAILOVER    = 4'd4;
  localparam bit [3:0] OP_HASH        = 4'd5;
  localparam bit [3:0] OP_TIMERS      = 4'd6;
  localparam bit [3:0] OP_ROW_READ    = 4'd7;
  localparam bit [3:0] OP_REGISTER    = 4'd8;
  localparam bit [3:0] OP_ERROR_CLEAR = 4'd9;

  // Register addresses of op 8
  localparam int REGISTER_FAILOVER = 0;
  localparam int REGISTER_HASH     = 1;
  localparam int REGISTER_TIMERS   = 2;
  localparam int REGISTER_ERRORS   = 3;
  localparam int REGISTER_COUNTERS = 4;
  localparam int REGISTER_SYNC     = 5;

  // Error bits
  localparam int ERROR_SLOT      = 0;
  localparam int ERROR_CUT       = 1;
  localparam int ERROR_STRAY     = 2;
  localparam int ERROR_TYPE      = 3;
  localparam int ERROR_EVENT     = 4;
  localparam int ERROR_STALE     = 5;
  localparam int ERROR_PEER_LOSS = 6;
  localparam int ERROR_OP        = 7;

  // Decision kinds
  localparam bit [1:0] KIND_DROP    = 2'd0;
  localparam bit [1:0] KIND_UNICAST = 2'd1;
  localparam bit [1:0] KIND_FLOOD   = 2'd2;

  // Event kinds of learn_event and sync beats
  localparam bit [1:0] EVENT_LEARN = 2'd0;
  localparam bit [1:0] EVENT_LINK  = 2'd1;

  // Reset values of the registers
  localparam bit [23:0] TIMERS_RESET = 24'h10_1000;

  typedef struct packed {
    bit [3:0]  tag;
    bit [63:0] mask;
    bit        flood;
    bit        peer;
    bit [5:0]  ingress;
    bit [11:0] vlan;
    bit [7:0]  lport;
  } header_t;

  typedef struct packed {
    bit        slot_error;
    bit [2:0]  member;
    bit        to_peer;
    bit        peer;
    bit [5:0]  ingress;
    bit [3:0]  tag;
    bit [7:0]  epoch;
    bit [15:0] hash_b;
    bit [63:0] mask;
    bit [5:0]  port;
    bit [1:0]  kind;
  } decision_t;

  typedef struct packed {
    bit [1:0]  spare;
    bit [3:0]  version;
    bit        dual_homed;
    bit        peer_live;
    bit [7:0]  up;
    bit [47:0] members;
  } row_t;

  typedef enum int {
    UPDATE_MEMBERS,
    UPDATE_ROW,
    UPDATE_ORPHAN_VLAN,
    UPDATE_ORPHAN_WORD,
    UPDATE_FAILOVER,
    UPDATE_HASH,
    UPDATE_LINK,
    UPDATE_PEER_LIVE
  } update_kind_t;

  // One queue entry that writes at a slot. Entries of the receive side and
  // of the link input are numbered separately, in the order of their source.
  typedef struct {
    update_kind_t kind;
    bit           from_link;
    int           order;
    longint       stamp;
    int           address;
    bit [127:0]   data;
  } table_update_t;

  // Hash the key bit by bit from key[319] down, with no reflection and no final XOR
  function automatic bit [31:0] crc32_key(bit [319:0] key, bit [31:0] seed);
    bit [31:0] crc;
    bit        feedback;
    crc = seed;
    for (int n = 319; n >= 0; n--) begin
      feedback = crc[31] ^ key[n];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic bit [15:0] crc16_key(bit [319:0] key, bit [15:0] seed);
    bit [15:0] crc;
    bit        feedback;
    crc = seed;
    for (int n = 319; n >= 0; n--) begin
      feedback = crc[15] ^ key[n];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Pick the start of the member search by the hash bits that seed_a[2:0] selects
  function automatic bit [2:0] member_start(bit [31:0] hash_a, bit [31:0] seed_a);
    int s;
    s = int'(seed_a[2:0]);
    return hash_a[4*s +: 3];
  endfunction

  // Learn and link events
  function automatic bit [79:0] learn_event_bits(bit [47:0] mac, bit [11:0] vlan, bit [5:0] port, bit [11:0] flags);
    bit [79:0] event_bits;
    event_bits = '0;
    event_bits[79:78] = EVENT_LEARN;
    event_bits[47:0] = mac;
    event_bits[59:48] = vlan;
    event_bits[65:60] = port;
    event_bits[77:66] = flags;
    return event_bits;
  endfunction

  function automatic bit [79:0] link_event_bits(bit [7:0] lport, bit [7:0] up, bit [3:0] version);
    bit [79:0] event_bits;
    event_bits = '0;
    event_bits[79:78] = EVENT_LINK;
    event_bits[7:0] = lport;
    event_bits[15:8] = up;
    event_bits[19:16] = version;
    return event_bits;
  endfunction

  // Beats of the peer-link streams
  function automatic bit [127:0] start_beat(bit [3:0] message);
    bit [127:0] beat;
    beat = '0;
    beat[127] = 1'b1;
    beat[126:123] = message;
    return beat;
  endfunction

  function automatic bit [127:0] sync_beat(bit [15:0] seq, bit [15:0] ack, bit [79:0] event_bits);
    bit [127:0] beat;
    beat = start_beat(MESSAGE_SYNC);
    beat[122:107] = seq;
    beat[106:91] = ack;
    beat[79:0] = event_bits;
    return beat;
  endfunction

  function automatic bit [127:0] ack_beat(bit [3:0] message, bit [15:0] ack);
    bit [127:0] beat;
    beat = start_beat(message);
    beat[106:91] = ack;
    return beat;
  endfunction

  function automatic bit [127:0] restart_beat(bit [15:0] seq);
    bit [127:0] beat;
    beat = start_beat(MESSAGE_RESTART);
    beat[122:107] = seq;
    return beat;
  endfunction

  function automatic bit [127:0] answer_beat(bit [15:0] base, bit [15:0] echo);
    bit [127:0] beat;
    beat = start_beat(MESSAGE_ANSWER);
    beat[122:107] = base;
    beat[106:91] = echo;
    return beat;
  endfunction

  function automatic bit [127:0] config_first_beat(bit [15:0] tag, bit [3:0] op, bit [11:0] address, bit [127:0] data);
    bit [127:0] beat;
    beat = start_beat(MESSAGE_CONFIG);
    beat[122:107] = tag;
    beat[106:103] = op;
    beat[102:91] = address;
    beat[63:0] = data[63:0];
    return beat;
  endfunction

  function automatic bit [127:0] config_second_beat(bit [127:0] data);
    bit [127:0] beat;
    beat = '0;
    beat[63:0] = data[127:64];
    return beat;
  endfunction

  function automatic bit [127:0] response_beat(bit [15:0] tag, bit [3:0] op, bit [11:0] address, bit [1:0] status, bit [63:0] data);
    bit [127:0] beat;
    beat = start_beat(MESSAGE_RESPONSE);
    beat[122:107] = tag;
    beat[106:103] = op;
    beat[102:91] = address;
    beat[90:89] = status;
    beat[63:0] = data;
    return beat;
  endfunction

  // Bits that a beat of each north message may set
  function automatic bit [127:0] north_fields(bit [3:0] message);
    bit [127:0] fields;
    fields = '0;
    fields[127:123] = '1;
    case (message)
      MESSAGE_SYNC: begin
        fields[122:91] = '1;
        fields[79:0] = '1;
      end
      MESSAGE_ACK, MESSAGE_NAK:
        fields[106:91] = '1;
      MESSAGE_RESTART:
        fields[122:107] = '1;
      MESSAGE_ANSWER:
        fields[122:91] = '1;
      MESSAGE_RESPONSE: begin
        fields[122:89] = '1;
        fields[63:0] = '1;
      end
      default: ;
    endcase
    return fields;
  endfunction

  // Merge a member-list write, clearing the up bit of every changed position
  function automatic void merge_members(inout bit [63:0] value, inout bit [63:0] known,
                                        input bit [47:0] members, input bit dual_homed);
    bit [63:0] new_value;
    bit [63:0] new_known;
    bit [5:0]  old_port;
    bit [5:0]  old_known;
    bit        surely_changed;
    bit        surely_same;
    new_value = value;
    new_known = known;
    for (int m = 0; m < 8; m++) begin
      old_port = value[6*m +: 6];
      old_known = known[6*m +: 6];
      surely_changed = |((old_port ^ members[6*m +: 6]) & old_known);
      surely_same = (&old_known) && (old_port == members[6*m +: 6]);
      if (surely_changed) begin
        new_value[48+m] = 1'b0;
        new_known[48+m] = 1'b1;
      end else if (!surely_same) begin
        if (!(known[48+m] && !value[48+m]))
          new_known[48+m] = 1'b0;
      end
    end
    new_value[47:0] = members;
    new_known[47:0] = '1;
    new_value[57] = dual_homed;
    new_known[57] = 1'b1;
    if (&known[61:58])
      new_value[61:58] = value[61:58] + 4'd1;
    else
      new_known[61:58] = '0;
    value = new_value;
    known = new_known;
  endfunction

  // Merge a local link event. A stale one only clears the up bits that its
  // mask clears. Stale is 1 for a version mismatch and 2 when the version is unknown.
  function automatic void merge_link(inout bit [63:0] value, inout bit [63:0] known,
                                     input bit [7:0] up, input bit [3:0] version, output int stale);
    bit [7:0] old_up;
    bit [7:0] old_known;
    old_up = value[55:48];
    old_known = known[55:48];
    if (&known[61:58]) begin
      stale = (value[61:58] == version) ? 0 : 1;
      value[55:48] = (stale == 0) ? up : old_up & up;
      if (stale == 0)
        known[55:48] = '1;
      else
        known[55:48] = old_known | ~up;
    end else begin
      stale = 2;
      for (int m = 0; m < 8; m++) begin
        if (!up[m]) begin
          value[48+m] = 1'b0;
          known[48+m] = 1'b1;
        end else begin
          value[48+m] = 1'b1;
          known[48+m] = old_known[m] && old_up[m];
        end
      end
    end
  endfunction

  // Expected decision of one descriptor from the state at its read edge
  function automatic void expect_decision(
      input  header_t    header,
      input  bit [31:0]  hash_a,
      input  bit [15:0]  hash_b,
      input  bit         in_slot,
      input  bit [63:0]  row_value,
      input  bit [63:0]  row_known,
      input  bit [63:0]  orphan,
      input  bit [63:0]  orphan_known,
      input  bit [63:0]  failover,
      input  bit [53:0]  hash_register,
      output decision_t  expected,
      output decision_t  care,
      output bit         resolved);
    row_t      row;
    bit [2:0]  start;
    bit [2:0]  position;
    bit        found;
    row = row_t'(row_value);
    expected = '0;
    care = '0;
    resolved = 1'b0;

    // Copy the header fields
    expected.tag = header.tag;
    expected.ingress = header.ingress;
    expected.peer = header.peer;
    expected.slot_error = in_slot;
    expected.hash_b = hash_b;
    care.tag = '1;
    care.ingress = '1;
    care.peer = '1;
    care.slot_error = '1;
    care.hash_b = '1;

    // Filter the candidate mask
    if (header.peer) begin
      expected.mask = header.mask & (orphan | failover);
      care.mask = ~header.mask | orphan_known | failover;
    end else begin
      expected.mask = header.mask;
      care.mask = '1;
    end

    // Resolve the member
    if (header.flood) begin
      expected.kind = KIND_FLOOD;
      resolved = 1'b1;
    end else if (&row_known[55:48]) begin
      if (row.up != 8'd0) begin
        start = member_start(hash_a, hash_register[31:0]);
        found = 1'b0;
        position = 3'd0;
        for (int n = 0; n < 8; n++) begin
          if (!found && row.up[3'(start + n)]) begin
            found = 1'b1;
            position = 3'(start + n);
          end
        end
        expected.kind = KIND_UNICAST;
        expected.member = position;
        expected.port = row.members[6*position +: 6];
        resolved = &row_known[6*position +: 6];
      end else if (header.peer) begin
        expected.kind = KIND_DROP;
        resolved = 1'b1;
      end else if (row_known[57] && row_known[56]) begin
        if (row.dual_homed && row.peer_live) begin
          expected.kind = KIND_UNICAST;
          expected.port = hash_register[53:48];
          expected.to_peer = 1'b1;
        end else begin
          expected.kind = KIND_DROP;
        end
        resolved = 1'b1;
      end
    end
    if (resolved) begin
      care.kind = '1;
      care.port = '1;
      care.member = '1;
      care.to_peer = '1;
    end
  endfunction

  // Table state, kept as the state at the last reset plus every update since,
  // with the commit counts that each epoch allows
  class table_model;
    bit [63:0]  row_value [2][256];
    bit [63:0]  row_known [2][256];
    bit [127:0] word_value [2][8][256];
    bit [127:0] word_known [2][8][256];

    table_update_t updates [$];
    int receive_count;
    int link_count;
    int receive_index [$];
    int link_index [$];
    int row_history [256][$];
    int word_history [256][$];
    int failover_history [$];
    int hash_history [$];

    // Link-entry counts j that each epoch E allows (receive count E - j)
    int feasible [int][$];
    int top_epoch;

    function new();
      for (int lane = 0; lane < 2; lane++) begin
        for (int row = 0; row < 256; row++) begin
          row_value[lane][row] = '0;
          row_known[lane][row] = '0;
        end
        for (int bank = 0; bank < 8; bank++)
          for (int word = 0; word < 256; word++) begin
            word_value[lane][bank][word] = '0;
            word_known[lane][bank][word] = '0;
          end
      end
      clear_history();
    endfunction

    function void clear_history();
      updates.delete();
      receive_index.delete();
      link_index.delete();
      receive_count = 0;
      link_count = 0;
      for (int n = 0; n < 256; n++) begin
        row_history[n].delete();
        word_history[n].delete();
      end
      failover_history.delete();
      hash_history.delete();
      feasible.delete();
      feasible[0].push_back(0);
      top_epoch = 0;
    endfunction

    // Add an update in stamp order and return its order within its source
    function int add(table_update_t update);
      int index;
      if (update.from_link) begin
        update.order = link_count;
        link_count++;
      end else begin
        update.order = receive_count;
        receive_count++;
      end
      updates.push_back(update);
      index = updates.size() - 1;
      if (update.from_link)
        link_index.push_back(index);
      else
        receive_index.push_back(index);
      case (update.kind)
        UPDATE_MEMBERS, UPDATE_ROW, UPDATE_LINK, UPDATE_PEER_LIVE:
          row_history[update.address & 255].push_back(index);
        UPDATE_ORPHAN_VLAN:
          word_history[(update.address >> 4) & 255].push_back(index);
        UPDATE_ORPHAN_WORD:
          word_history[update.address & 255].push_back(index);
        UPDATE_FAILOVER:
          failover_history.push_back(index);
        UPDATE_HASH:
          hash_history.push_back(index);
        default: ;
      endcase
      return update.order;
    endfunction

    function bit included(int index, int receive_done, int link_done);
      if (updates[index].from_link)
        return updates[index].order < link_done;
      return updates[index].order < receive_done;
    endfunction

    // Fold the row of both copies over the first i receive and j link entries.
    // Stale counts the stale link events among them, -1 when unknown.
    function void row_at(int row, int i, int j, output bit [63:0] value [2], output bit [63:0] known [2],
                         output int stale);
      table_update_t update;
      int            link_stale;
      value[0] = row_value[0][row];
      value[1] = row_value[1][row];
      known[0] = row_known[0][row];
      known[1] = row_known[1][row];
      stale = 0;
      foreach (row_history[row][n]) begin
        if (!included(row_history[row][n], i, j))
          continue;
        update = updates[row_history[row][n]];
        case (update.kind)
          UPDATE_ROW: begin
            value[0] = update.data[63:0];
            known[0] = '1;
          end
          UPDATE_MEMBERS:
            merge_members(value[0], known[0], update.data[47:0], update.data[48]);
          UPDATE_LINK: begin
            merge_link(value[0], known[0], update.data[15:8], update.data[19:16], link_stale);
            if (link_stale == 2 || stale < 0)
              stale = -1;
            else
              stale += link_stale;
          end
          UPDATE_PEER_LIVE: begin
            value[0][56] = update.data[0];
            known[0][56] = 1'b1;
          end
          default: ;
        endcase

        // Every row update writes the lane 0 result into both copies
        value[1] = value[0];
        known[1] = known[0];
      end
    endfunction

    // Fold an orphan word of one bank in both lanes over the first i receive entries
    function void word_at(int word, int bank, int i, output bit [127:0] value [2], output bit [127:0] known [2]);
      table_update_t update;
      int            slice;
      for (int lane = 0; lane < 2; lane++) begin
        value[lane] = word_value[lane][bank][word];
        known[lane] = word_known[lane][bank][word];
      end
      foreach (word_history[word][n]) begin
        update = updates[word_history[word][n]];
        if (update.order >= i)
          continue;
        if (update.kind == UPDATE_ORPHAN_VLAN) begin
          slice = update.address & 15;
          for (int lane = 0; lane < 2; lane++) begin
            value[lane][8*slice +: 8] = update.data[8*bank +: 8];
            known[lane][8*slice +: 8] = '1;
          end
        end else if (((update.address >> 8) & 7) == bank) begin
          for (int lane = 0; lane < 2; lane++) begin
            value[lane] = update.data;
            known[lane] = '1;
          end
        end
      end
    endfunction

    // Gather the orphan-map row of one VLAN in one lane
    function void orphan_at(int lane, int vlan, int i, output bit [63:0] value, output bit [63:0] known);
      bit [127:0] word_value_pair [2];
      bit [127:0] word_known_pair [2];
      int         slice;
      slice = vlan & 15;
      for (int bank = 0; bank < 8; bank++) begin
        word_at((vlan >> 4) & 255, bank, i, word_value_pair, word_known_pair);
        value[8*bank +: 8] = word_value_pair[lane][8*slice +: 8];
        known[8*bank +: 8] = word_known_pair[lane][8*slice +: 8];
      end
    endfunction

    // Check that a read of the row at some point could have given this up mask
    // and version, over every prefix of the row's updates from each source that
    // holds at least the first i receive and j link entries
    function bit row_could_hold(int row, bit [7:0] up, bit [3:0] version, int receive_floor, int link_floor);
      int        receive_orders [$];
      int        link_orders [$];
      bit [63:0] value [2];
      bit [63:0] known [2];
      int        stale;
      int        i;
      int        j;
      foreach (row_history[row][n]) begin
        if (updates[row_history[row][n]].from_link)
          link_orders.push_back(updates[row_history[row][n]].order);
        else
          receive_orders.push_back(updates[row_history[row][n]].order);
      end
      for (int a = 0; a <= receive_orders.size(); a++)
        for (int b = 0; b <= link_orders.size(); b++) begin
          if (a < receive_orders.size() && receive_orders[a] < receive_floor)
            continue;
          if (b < link_orders.size() && link_orders[b] < link_floor)
            continue;
          i = (a < receive_orders.size()) ? receive_orders[a] : receive_count;
          j = (b < link_orders.size()) ? link_orders[b] : link_count;
          row_at(row, i, j, value, known, stale);
          if (((value[0][55:48] ^ up) & known[0][55:48]) == '0 && ((value[0][61:58] ^ version) & known[0][61:58]) == '0)
            return 1'b1;
        end
      return 1'b0;
    endfunction

    function bit [63:0] failover_at(int i);
      bit [63:0] value;
      value = '0;
      foreach (failover_history[n])
        if (updates[failover_history[n]].order < i)
          value = updates[failover_history[n]].data[63:0];
      return value;
    endfunction

    function bit [53:0] hash_at(int i);
      bit [53:0] value;
      value = '0;
      foreach (hash_history[n])
        if (updates[hash_history[n]].order < i)
          value = updates[hash_history[n]].data[53:0];
      return value;
    endfunction

    // Extend the allowed counts up to epoch E, or return 0 if E is impossible
    function bit extend_to(int epoch);
      int current [$];
      int next [$];
      int j;
      while (top_epoch < epoch) begin
        next.delete();
        current = feasible[top_epoch];
        foreach (current[n]) begin
          for (int step = 0; step < 2; step++) begin
            j = current[n] + step;
            if (j <= link_count && top_epoch + 1 - j >= 0 && top_epoch + 1 - j <= receive_count) begin
              if (next.size() == 0 || next[next.size()-1] != j)
                next.push_back(j);
            end
          end
        end
        if (next.size() == 0)
          return 1'b0;
        top_epoch++;
        feasible[top_epoch] = next;
      end
      return 1'b1;
    endfunction

    // Keep only the given link counts at epoch E, then tighten the others
    function void narrow(int epoch, int keep [$]);
      int kept [$];
      int current [$];
      int neighbour [$];
      feasible[epoch] = keep;
      for (int e = epoch + 1; e <= top_epoch; e++) begin
        kept.delete();
        current = feasible[e];
        neighbour = feasible[e-1];
        foreach (current[n])
          if (has(neighbour, current[n]) || has(neighbour, current[n] - 1))
            kept.push_back(current[n]);
        if (kept.size() == current.size())
          break;
        feasible[e] = kept;
      end
      for (int e = epoch - 1; e >= 0; e--) begin
        if (!feasible.exists(e))
          break;
        kept.delete();
        current = feasible[e];
        neighbour = feasible[e+1];
        foreach (current[n])
          if (has(neighbour, current[n]) || has(neighbour, current[n] + 1))
            kept.push_back(current[n]);
        if (kept.size() == current.size())
          break;
        feasible[e] = kept;
      end
    endfunction

    static function bit has(int values [$], int value);
      foreach (values[n])
        if (values[n] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    // Count the entries surely committed by the newest epoch seen
    function int link_committed();
      return feasible[top_epoch][0];
    endfunction

    function int receive_committed();
      return top_epoch - feasible[top_epoch][feasible[top_epoch].size()-1];
    endfunction

    // Fold what surely committed before a reset, mark what may have committed
    // as unknown, and start a new history
    function void restart();
      int            link_done;
      int            receive_done;
      bit [63:0]     value_pair [2];
      bit [63:0]     known_pair [2];
      bit [127:0]    word_value_pair [2];
      bit [127:0]    word_known_pair [2];
      int            stale;
      table_update_t update;
      link_done = link_committed();
      receive_done = receive_committed();
      for (int row = 0; row < 256; row++) begin
        if (row_history[row].size() == 0)
          continue;
        row_at(row, receive_done, link_done, value_pair, known_pair, stale);
        for (int lane = 0; lane < 2; lane++) begin
          row_value[lane][row] = value_pair[lane];
          row_known[lane][row] = known_pair[lane];
        end
        foreach (row_history[row][n])
          if (!included(row_history[row][n], receive_done, link_done)) begin
            row_known[0][row] = '0;
            row_known[1][row] = '0;
          end
      end
      for (int word = 0; word < 256; word++) begin
        if (word_history[word].size() == 0)
          continue;
        for (int bank = 0; bank < 8; bank++) begin
          word_at(word, bank, receive_done, word_value_pair, word_known_pair);
          for (int lane = 0; lane < 2; lane++) begin
            word_value[lane][bank][word] = word_value_pair[lane];
            word_known[lane][bank][word] = word_known_pair[lane];
          end
        end
        foreach (word_history[word][n]) begin
          update = updates[word_history[word][n]];
          if (update.order < receive_done)
            continue;
          for (int lane = 0; lane < 2; lane++)
            for (int bank = 0; bank < 8; bank++)
              if (update.kind == UPDATE_ORPHAN_VLAN)
                word_known[lane][bank][word][8*(update.address & 15) +: 8] = '0;
              else if (((update.address >> 8) & 7) == bank)
                word_known[lane][bank][word] = '0;
        end
      end
      clear_history();
    endfunction
  endclass

endpackage
