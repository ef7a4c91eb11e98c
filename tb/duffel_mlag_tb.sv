// Duffel-MLAG testbench

module duffel_mlag_tb;
  import mlag_reference_model::*;

  // Clock and reset
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  real    period_ns = 0.943;
  longint cycle = 0;

  // Block ports
  logic         desc0_valid = 1'b0;
  logic [95:0]  desc0_header = '0;
  logic [319:0] desc0_key = '0;
  logic         desc1_valid = 1'b0;
  logic [95:0]  desc1_header = '0;
  logic [319:0] desc1_key = '0;
  logic         desc_slot_req;
  logic         learn_valid = 1'b0;
  logic [79:0]  learn_event = '0;
  logic         learn_ready;
  logic         link_valid = 1'b0;
  logic [19:0]  link_event = '0;
  logic         link_ready;
  logic         dec0_valid;
  logic [111:0] dec0_data;
  logic         dec1_valid;
  logic [111:0] dec1_data;
  logic [575:0] pass_in = '0;
  logic [575:0] pass_out;
  logic         tx_valid;
  logic [127:0] tx_data;
  logic         tx_ready = 1'b0;
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic         rx_ready;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  duffel_mlag dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc0_valid   (desc0_valid),
    .desc0_header  (desc0_header),
    .desc0_key     (desc0_key),
    .desc1_valid   (desc1_valid),
    .desc1_header  (desc1_header),
    .desc1_key     (desc1_key),
    .desc_slot_req (desc_slot_req),
    .learn_valid   (learn_valid),
    .learn_event   (learn_event),
    .learn_ready   (learn_ready),
    .link_valid    (link_valid),
    .link_event    (link_event),
    .link_ready    (link_ready),
    .dec0_valid    (dec0_valid),
    .dec0_data     (dec0_data),
    .dec1_valid    (dec1_valid),
    .dec1_data     (dec1_data),
    .pass_in       (pass_in),
    .pass_out      (pass_out),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_ready      (tx_ready),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_ready      (rx_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Generate the clock from the period plusarg, rounded to whole picoseconds
  initial begin : clock_source
    real low_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Progress, errors and random numbers

  string  test_name = "workload";

  // UPDATE_QUEUE_DEPTH of the build, which the bench cannot read from the RTL
  int     queue_depth = 4;
  int     error_count = 0;
  longint watchdog_limit = 250000;
  bit     finished = 1'b0;

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void report_error(string message);
    error_count++;
    $display("[%0d] ERROR %s", cycle, message);
    if (error_count >= 25 && !finished) begin
      finished = 1'b1;
      $display("[%0d] stopping after %0d errors", cycle, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    bit [31:0] value;
    value = random32();
    return int'({1'b0, value[30:0]} % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic bit [127:0] random128();
    return {random64(), random64()};
  endfunction

  function automatic bit [319:0] random_key();
    bit [319:0] key;
    for (int n = 0; n < 10; n++)
      key[32*n +: 32] = random32();
    return key;
  endfunction

  function automatic int pick(int values [$]);
    return values[random_below(values.size())];
  endfunction

  function automatic int count_ones(bit [63:0] value);
    int ones;
    ones = 0;
    for (int n = 0; n < 64; n++)
      ones += int'(value[n]);
    return ones;
  endfunction

  // Sequence number helpers, modulo 2^16
  function automatic bit seq_within(bit [15:0] value, bit [15:0] low, bit [15:0] high);
    bit [15:0] span;
    span = high - low;
    if (span >= 16'd32768)
      return value == low;
    return 16'(value - low) <= span;
  endfunction

  // Reset window, with rst_n low at the pins in cycles reset_start to reset_end

  longint reset_start = 0;
  longint reset_end = 9;
  int     reset_pending = 0;
  longint reset_due = 0;
  int     generation = 0;
  bit     present_in_reset = 1'b0;
  int     restart_grace = 4200;
  longint ready_rise [4];

  function automatic bit reset_held(longint c);
    return c >= reset_start + 2 && c <= reset_end + 2;
  endfunction

  function automatic bit reset_lost(longint c);
    return c >= reset_start && c <= reset_end + 2;
  endfunction

  function automatic bit reset_quiet(longint c);
    return c >= reset_start && c <= reset_end + 1;
  endfunction

  // Reference model of the tables

  table_model tables;

  // Ingress pipeline and decisions

  typedef struct {
    longint     cycle;
    header_t    header;
    bit [319:0] key;
    bit         in_slot;
    int         interval;
    bit         lost;
    int         key_index;
  } descriptor_t;

  descriptor_t lane_queue [2][$];
  int          desc_percent = 100;
  int          desc_peer_percent = 30;
  int          desc_flood_percent = 10;
  int          desc_known_percent = 90;
  int          desc_rows [$];
  int          desc_vlans [$];
  bit [319:0]  key_list [$];
  int          key_next = -1;
  bit [3:0]    desc_tag = '0;
  bit          desc_sweep = 1'b0;
  int          desc_sweep_next = 0;

  // Empty slots that the block asked for
  int     slot_of [longint];
  longint last_request = -1000;
  bit     request_level = 1'b0;
  int     slot_requests = 0;
  int     slot_count = 0;
  bit     slot_void [int];
  int     interval_epoch [int];
  int     interval_top = 0;
  int     violate_lanes = 0;
  int     violate_every_slot = 0;
  int     violations_made = 0;
  int     desc_offsets = 0;
  int     desc_offset_lanes = 3;
  int     slot_error_decisions = 0;

  // Decision statistics
  int     max_latency = 0;
  int     decisions_seen = 0;
  int     decisions_resolved = 0;
  int     decisions_at [longint];
  bit     both_lanes_at [longint];
  bit     slot_at [longint];
  int     member_pick [int];
  bit     record_picks = 1'b0;

  // Local picks on one watched row, per lane, and those outside its allowed members
  int     watch_row = -1;
  longint watch_from = 0;
  bit [7:0] watch_members = '0;
  int     watch_picks [2];
  int     watch_outside [2];

  // Rows whose one update shows in the decisions: 0 for a link row, whose
  // update turns unicast into drop, 1 for a peer row, whose update turns drop
  // into unicast to the peer link. The epochs bound the cycle of each write.
  int     order_rows [int];
  int     order_first_new [int];
  int     order_last_old [int];

  function automatic header_t random_header();
    header_t header;
    header.lport = 8'(random_below(256));
    if (desc_rows.size() > 0 && chance(desc_known_percent))
      header.lport = 8'(pick(desc_rows));

    // Take the rows in turn while a test needs every row decided between two writes
    if (desc_sweep && desc_rows.size() > 0) begin
      header.lport = 8'(desc_rows[desc_sweep_next % desc_rows.size()]);
      desc_sweep_next++;
    end
    header.peer = chance(desc_peer_percent);
    header.vlan = 12'(random_below(4096));
    if (header.peer && desc_vlans.size() > 0 && chance(desc_known_percent))
      header.vlan = 12'(pick(desc_vlans));
    header.flood = chance(desc_flood_percent);
    header.ingress = 6'(random_below(64));
    header.mask = random64();
    header.tag = desc_tag;
    desc_tag++;
    return header;
  endfunction

  // Drive both lanes for one cycle. A granted slot stays empty unless a test asks otherwise.
  function automatic void drive_descriptors(longint c);
    bit          in_slot;
    bit          granted;
    bit          send;
    descriptor_t descriptor;
    int          sent;
    int          violation;
    in_slot = slot_of.exists(c);
    granted = in_slot && slot_of[c] == generation;
    violation = violate_lanes | violate_every_slot;
    sent = 0;

    // Mark descriptors that the reset catches in the pipeline
    if (c == reset_start)
      for (int lane = 0; lane < 2; lane++)
        foreach (lane_queue[lane][n])
          if (lane_queue[lane][n].cycle >= c - 4)
            lane_queue[lane][n].lost = 1'b1;

    for (int lane = 0; lane < 2; lane++) begin
      send = chance(desc_percent);

      // Send only in chosen cycles after the latest slot request
      if (desc_offsets != 0)
        send = desc_offset_lanes[lane] && c - last_request < 32 && desc_offsets[5'(c - last_request)];
      if (in_slot)
        send = violation[lane];
      if (send) begin
        descriptor.cycle = c;
        descriptor.header = random_header();
        descriptor.key_index = -1;
        if (key_next >= 0 && key_list.size() > 0) begin
          descriptor.key_index = key_next;
          descriptor.key = key_list[key_next];
          key_next = (key_next + 1) % key_list.size();
        end else begin
          descriptor.key = random_key();
        end
        descriptor.in_slot = granted;
        descriptor.interval = slot_count;
        descriptor.lost = (c >= reset_start - 4 && c <= reset_end + 1);
        lane_queue[lane].push_back(descriptor);
        if (!descriptor.lost)
          sent++;
      end else begin
        descriptor.header = header_t'({random32(), random64()});
        descriptor.key = random_key();
      end
      if (lane == 0) begin
        desc0_valid = send;
        desc0_header = descriptor.header;
        desc0_key = descriptor.key;
      end else begin
        desc1_valid = send;
        desc1_header = descriptor.header;
        desc1_key = descriptor.key;
      end
    end
    both_lanes_at[c] = (sent == 2);
    if (in_slot)
      slot_at[c] = 1'b1;

    // Close the slot interval
    if (in_slot) begin
      if (violation != 0 && granted) begin
        violations_made += count_ones(64'(violation));
        error_event(ERROR_SLOT, c, c + 16, 1'b0);
        note($sformatf("descriptor sent into the granted slot of cycle %0d on lanes %b", c, violation[1:0]));
      end
      slot_void[slot_count] = (violation != 0) || !granted;
      slot_count++;
      violate_lanes = 0;
      slot_of.delete(c);
    end
  endfunction

  function automatic void watch_slot_requests(longint c);
    bit level;
    level = (desc_slot_req === 1'b1);
    if (c < 2) begin
      request_level = 1'b0;
      return;
    end
    if (level && reset_held(c))
      report_error("desc_slot_req high while the block is in reset");
    // A reset of the block leaves the ingress pipeline as it was, so the
    // spacing counts across it
    if (level && !request_level) begin
      if (c - last_request < 16)
        report_error($sformatf("slot requests in cycles %0d and %0d, less than 16 apart%s", last_request, c,
                               (last_request <= reset_end + 2 && c > reset_end + 2) ?
                               $sformatf(", across the reset of cycles %0d to %0d", reset_start, reset_end) : ""));
      last_request = c;
      slot_requests++;
      slot_of[c + 4] = generation;
    end else if (level && request_level) begin
      report_error("desc_slot_req high for more than one cycle");
    end
    request_level = level;
  endfunction

  // Write slots between two intervals that may advance the epoch
  function automatic int open_slots(int from, int to);
    int count;
    count = 0;
    for (int s = from; s < to; s++)
      if (!(slot_void.exists(s) && slot_void[s]))
        count++;
    return count;
  endfunction

  // Unwrap a decision's epoch from the slots between it and its neighbours
  function automatic int unwrap_epoch(int interval, bit [7:0] value, longint presented, output bit ok);
    int low_key;
    int high_key;
    int low;
    int high;
    int epoch;
    ok = 1'b1;
    if (interval_epoch.exists(interval)) begin
      if (interval_epoch[interval][7:0] != value) begin
        report_error($sformatf("descriptor of cycle %0d carries epoch %0d, another one between the same slots carries %0d",
                               presented, value, interval_epoch[interval] & 255));
        ok = 1'b0;
      end
      return interval_epoch[interval];
    end
    low_key = interval - 1;
    while (low_key > 0 && !interval_epoch.exists(low_key))
      low_key--;
    low = interval_epoch[low_key];
    high = low + open_slots(low_key, interval);
    high_key = interval + 1;
    while (high_key <= interval_top && !interval_epoch.exists(high_key))
      high_key++;
    if (high_key <= interval_top) begin
      if (interval_epoch[high_key] - open_slots(interval, high_key) > low)
        low = interval_epoch[high_key] - open_slots(interval, high_key);
      if (interval_epoch[high_key] < high)
        high = interval_epoch[high_key];
    end
    epoch = low + int'(8'(value - 8'(low)));
    if (epoch > high) begin
      report_error($sformatf("descriptor of cycle %0d carries epoch %0d, but only %0d to %0d are possible after the slots seen",
                             presented, value, low & 255, high & 255));
      ok = 1'b0;
      return low;
    end
    interval_epoch[interval] = epoch;
    if (interval > interval_top)
      interval_top = interval;
    return epoch;
  endfunction

  function automatic void note_row_order(int row, int epoch, decision_t actual);
    bit updated;
    updated = order_rows[row] ? actual.to_peer : actual.kind == KIND_DROP;
    if (updated) begin
      if (!order_first_new.exists(row) || epoch < order_first_new[row])
        order_first_new[row] = epoch;
    end else if (!order_last_old.exists(row) || epoch > order_last_old[row]) begin
      order_last_old[row] = epoch;
    end
  endfunction

  function automatic string describe(decision_t decision);
    return $sformatf("kind %0d port %0d member %0d to_peer %0d mask %h hash_b %h epoch %0d tag %0d ingress %0d peer %0d slot_error %0d",
                     decision.kind, decision.port, decision.member, decision.to_peer, decision.mask, decision.hash_b,
                     decision.epoch, decision.tag, decision.ingress, decision.peer, decision.slot_error);
  endfunction

  // Expected decision of a descriptor after i receive and j learn entries
  function automatic void expected_for(int lane, descriptor_t descriptor, int i, int j,
                                       output decision_t expected, output decision_t care, output bit resolved);
    bit [63:0] row_pair [2];
    bit [63:0] known_pair [2];
    bit [63:0] orphan;
    bit [63:0] orphan_known;
    bit [53:0] hash_register;
    int        stale;
    tables.row_at(int'(descriptor.header.lport), i, j, row_pair, known_pair, stale);
    hash_register = tables.hash_at(i);
    orphan = '0;
    orphan_known = '1;
    if (descriptor.header.peer)
      tables.orphan_at(lane, int'(descriptor.header.vlan), i, orphan, orphan_known);
    expect_decision(descriptor.header, crc32_key(descriptor.key, hash_register[31:0]),
                    crc16_key(descriptor.key, hash_register[47:32]), descriptor.in_slot,
                    row_pair[lane], known_pair[lane], orphan, orphan_known, tables.failover_at(i), hash_register,
                    expected, care, resolved);
  endfunction

  function automatic void check_decision(int lane, descriptor_t descriptor, bit [111:0] data);
    decision_t actual;
    decision_t expected;
    decision_t care;
    decision_t first_expected;
    decision_t first_care;
    bit        resolved;
    bit        any_resolved;
    bit        ok;
    int        epoch;
    int        candidates [$];
    int        keep [$];
    actual = decision_t'(data);
    decisions_seen++;
    if (actual.slot_error)
      slot_error_decisions++;
    epoch = unwrap_epoch(descriptor.interval, actual.epoch, descriptor.cycle, ok);
    if (!ok)
      return;
    if (!tables.extend_to(epoch)) begin
      report_error($sformatf("lane %0d descriptor of cycle %0d carries epoch %0d, more write slots than the %0d receive and %0d learn updates queued",
                             lane, descriptor.cycle, actual.epoch, tables.receive_count, tables.link_count));
      return;
    end
    candidates = tables.feasible[epoch];
    any_resolved = 1'b0;
    foreach (candidates[n]) begin
      expected_for(lane, descriptor, epoch - candidates[n], candidates[n], expected, care, resolved);
      if (n == 0) begin
        first_expected = expected;
        first_care = care;
      end
      if (((actual ^ expected) & care) == '0) begin
        keep.push_back(candidates[n]);
        any_resolved |= resolved;
      end
    end
    if (keep.size() == 0) begin
      report_error($sformatf("lane %0d descriptor of cycle %0d (lport %0d vlan %0d peer %0d flood %0d) decided wrong at epoch %0d",
                             lane, descriptor.cycle, descriptor.header.lport, descriptor.header.vlan,
                             descriptor.header.peer, descriptor.header.flood, epoch));
      $display("          got      %s", describe(actual));
      $display("          expected %s", describe(first_expected));
      $display("          differs  %h (of %0d states that the epoch allows)", (actual ^ first_expected) & first_care, candidates.size());
      return;
    end
    if (keep.size() < candidates.size())
      tables.narrow(epoch, keep);
    if (any_resolved)
      decisions_resolved++;
    if (order_rows.exists(int'(descriptor.header.lport)) && !descriptor.header.flood)
      note_row_order(int'(descriptor.header.lport), epoch, actual);
    if (record_picks && descriptor.key_index >= 0 && actual.kind == KIND_UNICAST && !actual.to_peer)
      member_pick[descriptor.key_index] = int'(actual.member);
    if (int'(descriptor.header.lport) == watch_row && descriptor.cycle >= watch_from && actual.kind == KIND_UNICAST && !actual.to_peer) begin
      watch_picks[lane]++;
      if (!watch_members[actual.member])
        watch_outside[lane]++;
    end
  endfunction

  function automatic void watch_decisions(longint c);
    bit          valid;
    bit [111:0]  data;
    descriptor_t descriptor;
    int          latency;
    if (c < 2)
      return;
    for (int lane = 0; lane < 2; lane++) begin
      valid = (lane == 0) ? (dec0_valid === 1'b1) : (dec1_valid === 1'b1);
      data = (lane == 0) ? dec0_data : dec1_data;

      // Retire descriptors that a reset caught
      while (lane_queue[lane].size() > 0 && lane_queue[lane][0].lost && lane_queue[lane][0].cycle + 6 <= c)
        void'(lane_queue[lane].pop_front());

      if (valid && c >= reset_start + 2 && c <= reset_end + 7) begin
        report_error($sformatf("dec%0d_valid high in cycle %0d, inside the reset window %0d to %0d",
                               lane, c, reset_start + 2, reset_end + 7));
        continue;
      end
      if (valid) begin
        if (decisions_at.exists(c))
          decisions_at[c]++;
        else
          decisions_at[c] = 1;
        if (lane_queue[lane].size() == 0) begin
          report_error($sformatf("lane %0d decision without a descriptor", lane));
          continue;
        end
        descriptor = lane_queue[lane].pop_front();
        latency = int'(c - descriptor.cycle);
        if (latency > max_latency)
          max_latency = latency;
        if (latency != 6)
          report_error($sformatf("lane %0d decision of the descriptor of cycle %0d came after %0d cycles, not 6",
                                 lane, descriptor.cycle, latency));
        check_decision(lane, descriptor, data);
      end else if (lane_queue[lane].size() > 0 && lane_queue[lane][0].cycle + 6 < c) begin
        report_error($sformatf("lane %0d descriptor of cycle %0d got no decision", lane, lane_queue[lane][0].cycle));
        void'(lane_queue[lane].pop_front());
      end
    end
  endfunction

  // Pass-through

  bit [575:0] pass_history [$];

  function automatic void drive_pass(longint c);
    bit [575:0] value;
    if (c >= 2 && pass_history.size() >= 2 && pass_out !== pass_history[pass_history.size()-2])
      report_error($sformatf("pass_out differs from pass_in of cycle %0d", c - 2));
    for (int n = 0; n < 18; n++)
      value[32*n +: 32] = random32();
    pass_in = value;
    pass_history.push_back(value);
    if (pass_history.size() > 3)
      void'(pass_history.pop_front());
  endfunction

  // Each expected error event sets its bit in some cycle from early to late
  // (late is -1 when unbounded), and an optional one may not set it at all.

  typedef struct {
    int     index;
    longint early;
    longint late;
    bit     optional;
  } error_event_t;

  typedef struct {
    bit [7:0] mask;
    longint   sent;
    longint   answered;
  } error_clear_t;

  error_event_t error_events [$];
  error_clear_t error_clears [$];

  function automatic void error_event(int index, longint early, longint late, bit optional);
    error_event_t event_record;
    event_record.index = index;
    event_record.early = early;
    event_record.late = late;
    event_record.optional = optional;
    error_events.push_back(event_record);
  endfunction

  function automatic void check_errors(bit [63:0] value, longint sent, longint answered);
    bit [7:0] must;
    bit [7:0] may;
    bit       cleared;
    must = '0;
    may = '0;
    foreach (error_events[n]) begin
      if (error_events[n].early <= answered) begin
        cleared = 1'b0;
        foreach (error_clears[k])
          if (error_clears[k].mask[error_events[n].index] && error_events[n].late >= 0 && error_clears[k].sent > error_events[n].late)
            cleared = 1'b1;
        if (!cleared)
          may[error_events[n].index] = 1'b1;
      end
      if (!error_events[n].optional && error_events[n].late >= 0 && error_events[n].late <= sent) begin
        cleared = 1'b0;
        foreach (error_clears[k])
          if (error_clears[k].mask[error_events[n].index] && error_clears[k].answered >= error_events[n].early)
            cleared = 1'b1;
        if (!cleared)
          must[error_events[n].index] = 1'b1;
      end
    end
    if (value[63:8] != '0 || (value[7:0] & ~may) != '0 || (must & ~value[7:0]) != '0)
      report_error($sformatf("errors register reads %b, expected at least %b and at most %b", value[7:0], must, may));
  endfunction

  // Fault injection on the peer-link streams

  typedef struct {
    bit [127:0] beat;
    longint     due;
  } delayed_beat_t;

  bit [127:0]    south_queue [$];
  bit [127:0]    north_queue [$];
  delayed_beat_t south_delayed [$];
  delayed_beat_t north_delayed [$];
  int            drop_percent = 0;
  int            duplicate_percent = 0;
  int            delay_percent = 0;
  int            faults_injected = 0;

  function automatic void channel_put(bit north, bit [127:0] beat);
    delayed_beat_t held;
    int            copies;
    if (chance(drop_percent)) begin
      faults_injected++;
      return;
    end
    copies = 1;
    if (chance(duplicate_percent)) begin
      copies = 2;
      faults_injected++;
    end
    for (int n = 0; n < copies; n++) begin
      if (chance(delay_percent)) begin
        faults_injected++;
        held.beat = beat;
        held.due = cycle + 3 + longint'(random_below(28));
        if (north)
          north_delayed.push_back(held);
        else
          south_delayed.push_back(held);
      end else if (north) begin
        north_queue.push_back(beat);
      end else begin
        south_queue.push_back(beat);
      end
    end
  endfunction

  function automatic void channel_release(longint c);
    for (int n = 0; n < north_delayed.size(); n++)
      if (north_delayed[n].due <= c) begin
        north_queue.push_back(north_delayed[n].beat);
        north_delayed.delete(n);
        n--;
      end
    for (int n = 0; n < south_delayed.size(); n++)
      if (south_delayed[n].due <= c) begin
        south_queue.push_back(south_delayed[n].beat);
        south_delayed.delete(n);
        n--;
      end
  endfunction

  // Peer chassis at the other end of the sync session

  bit        peer_enabled = 1'b1;
  bit        peer_silent = 1'b0;
  bit        peer_up = 1'b0;
  bit        peer_hold_acks = 1'b0;
  int        peer_ack_trickle = 0;
  int        peer_trickle_timer = 0;
  bit        peer_trickle_due = 1'b0;
  bit [15:0] peer_next_seq = '0;
  bit [15:0] peer_base = '0;
  bit [15:0] peer_tx_ptr = '0;
  bit [15:0] peer_rx_next = '0;
  bit [15:0] peer_restart_seq = '0;
  bit        peer_restart_sent = 1'b0;
  bit        peer_restart_pending = 1'b1;
  bit [15:0] peer_ack_sent = '0;
  bit [79:0] peer_buffer [int];
  bit        peer_ack_needed = 1'b0;
  int        peer_ack_age = 0;
  bit        peer_nak_pending = 1'b0;
  bit        peer_nak_done = 1'b0;
  bit [15:0] peer_nak_value = '0;
  bit        peer_answer_pending = 1'b0;
  bit [15:0] peer_answer_base = '0;
  bit [15:0] peer_answer_echo = '0;
  bit [127:0] peer_last_answer = '0;
  int        peer_timer = 0;
  int        peer_timeout = 48;
  int        peer_event_percent = 0;
  int        peer_link_percent = 0;
  int        peer_rows [$];
  bit [79:0] peer_inject [$];
  int        peer_received = 0;
  int        peer_beats_sent = 0;
  int        peer_naks_sent = 0;
  int        peer_replays = 0;

  // Link state of the block as the peer has taken it from sync beats
  bit [7:0]  peer_view_up [256];
  bit [3:0]  peer_view_version [256];
  bit        peer_view_valid [256];

  // The peer's own link state. With peer_mirror set, the peer sends every row
  // again after each handshake and each restart it receives, as the block does.
  bit        peer_mirror = 1'b0;
  bit [7:0]  peer_state [int];
  bit        peer_marked [int];

  function automatic void peer_mark_all();
    if (peer_mirror)
      foreach (peer_state[row])
        peer_marked[row] = 1'b1;
  endfunction

  function automatic void peer_take_ack(bit [15:0] ack);
    if (16'(ack - peer_base) <= 16'(peer_next_seq - peer_base)) begin
      if (ack != peer_base)
        peer_timer = 0;
      peer_base = ack;
      if (16'(peer_tx_ptr - peer_base) > 16'(peer_next_seq - peer_base))
        peer_tx_ptr = peer_base;
    end
  endfunction

  function automatic void peer_receive(bit [127:0] beat);
    bit [15:0] seq;
    bit [15:0] ack;
    bit [15:0] distance;
    if (!peer_enabled || peer_silent)
      return;
    seq = beat[122:107];
    ack = beat[106:91];
    case (beat[126:123])
      MESSAGE_SYNC:
        if (peer_up) begin
          peer_take_ack(ack);
          distance = seq - peer_rx_next;
          if (distance == 16'd0) begin
            peer_rx_next++;
            peer_received++;
            peer_ack_needed = 1'b1;
            if (beat[79:78] == EVENT_LINK) begin
              peer_view_up[beat[7:0]] = beat[15:8];
              peer_view_version[beat[7:0]] = beat[19:16];
              peer_view_valid[beat[7:0]] = 1'b1;
            end
          end else if (distance < 16'd32768) begin
            if (!(peer_nak_done && peer_nak_value == peer_rx_next)) begin
              peer_nak_pending = 1'b1;
              peer_nak_done = 1'b1;
              peer_nak_value = peer_rx_next;
            end
          end else begin
            peer_ack_needed = 1'b1;
          end
        end
      MESSAGE_ACK:
        if (peer_up)
          peer_take_ack(ack);
      MESSAGE_NAK:
        if (peer_up && 16'(ack - peer_base) <= 16'(peer_next_seq - peer_base)) begin
          peer_base = ack;
          peer_tx_ptr = ack;
          peer_timer = 0;
        end
      MESSAGE_RESTART: begin
        peer_mark_all();
        peer_rx_next = seq;
        peer_answer_pending = 1'b1;
        peer_answer_base = peer_base;
        peer_answer_echo = seq;
        peer_tx_ptr = peer_base;
        peer_nak_done = 1'b0;
      end
      MESSAGE_ANSWER:
        if (!peer_up && peer_restart_sent && ack == peer_restart_seq) begin
          peer_rx_next = seq;
          peer_up = 1'b1;
          peer_timer = 0;
          peer_mark_all();
          note($sformatf("peer: session up, expecting %0d from the block", seq));
        end
      default: ;
    endcase
  endfunction

  function automatic bit [79:0] random_peer_event();
    bit [63:0] mac;
    if (peer_rows.size() > 0 && chance(peer_link_percent))
      return link_event_bits(8'(pick(peer_rows)), chance(50) ? 8'(random32()) : 8'd0, 4'(random32()));
    mac = random64();
    return learn_event_bits(mac[47:0], 12'(random32()), 6'(random32()), 12'(random32()));
  endfunction

  function automatic void peer_step(longint c);
    bit [127:0] beat;
    bit         send;
    bit [15:0]  ack;
    bit [79:0]  event_bits;
    bit         event_made;
    int         row;
    if (!peer_enabled || peer_silent)
      return;

    // Run the replay and restart timers
    peer_timer++;
    if (peer_up) begin
      if (peer_base == peer_next_seq)
        peer_timer = 0;
      else if (peer_timer >= peer_timeout) begin
        peer_tx_ptr = peer_base;
        peer_timer = 0;
        peer_replays++;
      end
    end else if (peer_timer >= peer_timeout) begin
      peer_restart_pending = 1'b1;
      peer_timer = 0;
    end

    // Make new events while the window has room
    if (peer_up && 16'(peer_next_seq - peer_base) < 16'd250) begin
      event_made = 1'b1;
      if (peer_inject.size() > 0) begin
        event_bits = peer_inject.pop_front();
      end else if (peer_marked.size() > 0) begin
        void'(peer_marked.first(row));
        peer_marked.delete(row);
        event_bits = link_event_bits(8'(row), peer_state[row], 4'd0);
      end else if (chance(peer_event_percent)) begin
        event_bits = random_peer_event();
      end else begin
        event_made = 1'b0;
      end
      if (event_made) begin
        if (event_bits[79:78] == EVENT_LINK)
          peer_state[int'(event_bits[7:0])] = event_bits[15:8];
        peer_buffer[int'(peer_next_seq)] = event_bits;
        peer_next_seq++;
      end
    end

    // Acknowledge one more beat at a time while trickling
    if (peer_ack_trickle > 0 && peer_up) begin
      peer_trickle_timer++;
      if (peer_trickle_timer >= peer_ack_trickle && peer_ack_sent != peer_rx_next)
        peer_trickle_due = 1'b1;
    end

    // Send at most one beat, keeping two beats at most ahead of the receive port
    if (peer_ack_needed)
      peer_ack_age++;
    if (south_queue.size() >= 2)
      return;
    send = 1'b1;
    ack = peer_hold_acks ? peer_ack_sent : peer_rx_next;
    if (peer_ack_trickle > 0)
      ack = peer_trickle_due ? peer_ack_sent + 16'd1 : peer_ack_sent;
    if (peer_answer_pending) begin
      beat = answer_beat(peer_answer_base, peer_answer_echo);
      peer_answer_pending = 1'b0;
      peer_last_answer = beat;
    end else if (peer_restart_pending) begin
      beat = restart_beat(peer_next_seq);
      peer_restart_seq = peer_next_seq;
      peer_restart_sent = 1'b1;
      peer_restart_pending = 1'b0;
    end else if (peer_nak_pending && peer_up) begin
      beat = ack_beat(MESSAGE_NAK, peer_nak_value);
      peer_nak_pending = 1'b0;
      peer_naks_sent++;
    end else if (peer_up && peer_tx_ptr != peer_next_seq) begin
      beat = sync_beat(peer_tx_ptr, ack, peer_buffer[int'(peer_tx_ptr)]);
      peer_tx_ptr++;
      peer_ack_sent = ack;
      peer_trickle_due = 1'b0;
      peer_trickle_timer = 0;
      if (!peer_hold_acks && peer_ack_trickle == 0) begin
        peer_ack_needed = 1'b0;
        peer_ack_age = 0;
      end
    end else if (peer_up && !peer_hold_acks &&
                 (peer_ack_trickle > 0 ? peer_trickle_due : peer_ack_needed && peer_ack_age >= 3)) begin
      beat = ack_beat(MESSAGE_ACK, ack);
      peer_ack_sent = ack;
      if (ack == peer_rx_next) begin
        peer_ack_needed = 1'b0;
        peer_ack_age = 0;
      end
      peer_trickle_due = 1'b0;
      peer_trickle_timer = 0;
    end else begin
      send = 1'b0;
    end
    if (send) begin
      peer_beats_sent++;
      channel_put(1'b0, beat);
    end
  endfunction

  // Restart the peer chassis as after its own reset
  function automatic void peer_restart();
    peer_buffer.delete();
    peer_next_seq = '0;
    peer_base = '0;
    peer_tx_ptr = '0;
    peer_rx_next = '0;
    peer_up = 1'b0;
    peer_silent = 1'b0;
    peer_restart_pending = 1'b1;
    peer_restart_sent = 1'b0;
    peer_answer_pending = 1'b0;
    peer_nak_pending = 1'b0;
    peer_nak_done = 1'b0;
    peer_ack_needed = 1'b0;
    peer_timer = 0;
    foreach (peer_view_valid[n])
      peer_view_valid[n] = 1'b0;
    note("peer: restarted");
  endfunction

  // End the peer's session as its own peer-loss timeout would, keeping its numbers
  function automatic void peer_end_session();
    peer_base = peer_next_seq;
    peer_tx_ptr = peer_next_seq;
    peer_up = 1'b0;
    peer_restart_pending = 1'b1;
    peer_restart_sent = 1'b0;
    peer_nak_pending = 1'b0;
    peer_ack_needed = 1'b0;
    peer_timer = 0;
    note($sformatf("peer: session ended, restart %0d follows", peer_next_seq));
  endfunction

  // Shadow of the block's receive side, fed with every beat it takes

  localparam int FRAME_HUNT = 0;
  localparam int FRAME_IDLE = 1;
  localparam int FRAME_SECOND = 2;

  typedef struct {
    bit [15:0] base;
    bit [15:0] echo;
    longint    cycle;
  } answer_t;

  int          frame_state = FRAME_HUNT;
  bit [127:0]  frame_first = '0;
  bit          block_up = 1'b0;
  bit [15:0]   block_rx_next = '0;
  bit [15:0]   block_base = '0;
  bit          block_restart_seen = 1'b0;
  bit [15:0]   block_restart_seq = '0;
  answer_t     answers_owed [$];
  bit          nak_owed [int];
  bit          nak_sent [int];
  bit          nak_carried [int];
  longint      sync_blocked_since = -1;
  bit          expect_replay = 1'b0;
  bit [15:0]   replay_from = '0;
  bit [15:0]   rx_next_values [$];
  int          ack_index = 0;
  longint      last_not_up = 0;
  bit          loss_allowed = 1'b0;
  int          losses_seen = 0;
  longint      loss_cycle = 0;
  bit          strict_sequence = 1'b0;
  bit [15:0]   strict_next = '0;
  int          hunt_drops = 0;
  bit          answer_repeat_valid = 1'b0;
  answer_t     answer_repeat;
  bit          answer_base_open = 1'b0;
  bit [15:0]   answer_base_value = '0;

  // Learn events that may be mirrored, and the sequence numbers seen
  typedef struct {
    bit [79:0] bits;
    longint    cycle;
  } logged_event_t;

  logged_event_t mirror_log [$];

  // Mirror beats: new ones since reset, the last cycle each row left, and the
  // last cycle at which the block had to mark every row
  int            mirror_new = 0;
  longint        mirror_sent_cycle [256];
  longint        mirror_mark_cycle = 0;
  bit            mirror_loose [int];
  bit            mirror_logging = 1'b0;
  int            mirror_rows [$];
  longint        mirror_cycles [$];
  bit [7:0]      mirror_masks [$];
  bit            last_new_mirror = 1'b0;
  longint        last_new_cycle = 0;
  int            unfilled_waits = 0;
  int            losses_at_reset = 0;
  bit            mirror_exact = 1'b0;
  int            every_row [$];
  int            mapped_index = -1;
  bit [79:0]     seq_event [int];
  bit [15:0]     next_new_seq = '0;
  bit [15:0]     last_sync_seq = 16'hFFFF;
  longint        tx_first_valid = 0;

  // North stream statistics
  int north_syncs = 0;
  int north_replays = 0;
  int north_acks = 0;
  int north_naks = 0;
  int north_restarts = 0;
  int north_answers = 0;
  int north_responses = 0;
  int non_sync_run = 0;
  int max_non_sync_run = 0;
  bit measure_fairness = 1'b0;
  longint restart_after_reset = -1;

  // North beats in the order they left, kept while a test looks at that order
  typedef struct {
    bit [3:0]  message;
    bit [15:0] seq;
    bit [15:0] ack;
    longint    cycle;
  } north_entry_t;

  north_entry_t north_log [$];
  bit           north_logging = 1'b0;

  function automatic void set_rx_next(bit [15:0] value, longint c);
    rx_next_values.push_back(value);
    block_rx_next = value;
  endfunction

  function automatic void shadow_take_ack(bit [15:0] ack);
    if (16'(ack - block_base) <= 16'(next_new_seq - block_base))
      block_base = ack;
  endfunction

  function automatic void shadow_protocol(bit [127:0] beat, longint c);
    bit [15:0]     seq;
    bit [15:0]     ack;
    bit [15:0]     distance;
    bit [79:0]     event_bits;
    table_update_t update;
    answer_t       owed;
    seq = beat[122:107];
    ack = beat[106:91];
    event_bits = beat[79:0];
    case (beat[126:123])
      MESSAGE_SYNC:
        if (block_up) begin
          shadow_take_ack(ack);
          distance = seq - block_rx_next;
          if (distance == 16'd0) begin
            set_rx_next(block_rx_next + 16'd1, c);
            if (event_bits[79:78] == EVENT_LINK) begin
              update.kind = UPDATE_PEER_LIVE;
              update.from_link = 1'b0;
              update.stamp = c;
              update.address = int'(event_bits[7:0]);
              update.data = '0;
              update.data[0] = (event_bits[15:8] != 8'd0);
              void'(tables.add(update));
            end else if (event_bits[79:78] != EVENT_LEARN) begin
              error_event(ERROR_EVENT, c, c, 1'b0);
            end
          end else if (distance < 16'd32768 && !nak_carried.exists(int'(block_rx_next))) begin
            nak_owed[int'(block_rx_next)] = 1'b1;
          end
        end
      MESSAGE_ACK:
        if (block_up)
          shadow_take_ack(ack);
      MESSAGE_NAK:
        if (block_up && 16'(ack - block_base) <= 16'(next_new_seq - block_base))
          block_base = ack;
      MESSAGE_RESTART: begin
        mirror_mark_cycle = c;
        set_rx_next(seq, c);
        owed.base = block_base;
        owed.echo = seq;
        owed.cycle = c;
        answers_owed.push_back(owed);
        if (sync_blocked_since < 0)
          sync_blocked_since = c;
        nak_owed.delete();
        nak_sent.delete();
        nak_carried.delete();
      end
      MESSAGE_ANSWER:
        if (!block_up && block_restart_seen && ack == block_restart_seq) begin
          set_rx_next(seq, c);
          block_up = 1'b1;
          mirror_mark_cycle = c;
          note($sformatf("block: session up, expecting %0d from the peer", seq));
        end
      default: ;
    endcase
  endfunction

  // Returns 1 when the beat completes a configuration message
  function automatic bit shadow_receive(bit [127:0] beat, longint c);
    // Drop beats up to the first start beat after reset, setting no error bit
    if (frame_state == FRAME_HUNT) begin
      if (!beat[127]) begin
        hunt_drops++;
        return 1'b0;
      end
      frame_state = FRAME_IDLE;
    end
    if (frame_state == FRAME_SECOND) begin
      frame_state = FRAME_IDLE;
      if (!beat[127]) begin
        register_config(frame_first, beat, c);
        return 1'b1;
      end
      error_event(ERROR_CUT, c, c, 1'b0);
    end
    if (!beat[127]) begin
      error_event(ERROR_STRAY, c, c, 1'b0);
      return 1'b0;
    end
    case (beat[126:123])
      MESSAGE_CONFIG: begin
        frame_first = beat;
        frame_state = FRAME_SECOND;
      end
      MESSAGE_SYNC, MESSAGE_ACK, MESSAGE_NAK, MESSAGE_RESTART, MESSAGE_ANSWER:
        shadow_protocol(beat, c);
      default:
        error_event(ERROR_TYPE, c, c, 1'b0);
    endcase
    return 1'b0;
  endfunction

  // North stream checks

  // The block's rx_next steps through the shadow's values in the same order,
  // late while its receive input stalls, so acknowledgements follow that order
  function automatic void check_ack(bit [15:0] ack, longint c);
    int found;
    found = -1;
    for (int n = ack_index; n < rx_next_values.size() && found < 0; n++)
      if (rx_next_values[n] == ack)
        found = n;
    if (found < 0) begin
      report_error($sformatf("beat carries acknowledgement %0d, but rx_next is %0d and was %0d at the last acknowledgement",
                             ack, block_rx_next, rx_next_values[ack_index]));
      return;
    end
    ack_index = found;
    if (ack_index > 400) begin
      for (int n = 0; n < 300; n++)
        void'(rx_next_values.pop_front());
      ack_index -= 300;
    end
  endfunction

  // Entries that the decisions showed committed, sampled every 64 cycles. A
  // mirror beat is read after every update seen committed 2,000 cycles before
  // it leaves, since no test holds the north stream that long.
  typedef struct {
    longint cycle;
    int     receive_done;
    int     link_done;
  } commit_sample_t;

  commit_sample_t commit_samples [$];

  function automatic void sample_commits(longint c);
    commit_sample_t sample;
    if (c % 64 != 0)
      return;
    sample.cycle = c;
    sample.receive_done = tables.receive_committed();
    sample.link_done = tables.link_committed();
    commit_samples.push_back(sample);
    while (commit_samples.size() > 2 && commit_samples[1].cycle <= c - 2000)
      void'(commit_samples.pop_front());
  endfunction

  function automatic void mirror_floor(longint c, output int receive_least, output int link_least);
    receive_least = 0;
    link_least = 0;
    if (commit_samples.size() > 0 && commit_samples[0].cycle <= c - 2000) begin
      receive_least = commit_samples[0].receive_done;
      link_least = commit_samples[0].link_done;
    end
  endfunction

  // A mirror beat carries a state that its row held at some point after the
  // updates committed well before it, with every other event bit 0
  function automatic void observe_mirror(bit [15:0] seq, bit [79:0] bits, longint c);
    int row;
    int receive_least;
    int link_least;
    row = int'(bits[7:0]);
    mirror_new++;
    if (bits[77:20] != '0)
      report_error($sformatf("mirror beat %0d sets event bits outside the logical port, mask and version: %h", seq, bits));
    mirror_floor(c, receive_least, link_least);
    if (!mirror_loose.exists(row) && !tables.row_could_hold(row, bits[15:8], bits[19:16], receive_least, link_least))
      report_error($sformatf("mirror beat %0d of row %0d carries up mask %h at version %0d, which the row never held",
                             seq, row, bits[15:8], bits[19:16]));
    mirror_sent_cycle[row] = c;
    if (mirror_logging) begin
      mirror_rows.push_back(row);
      mirror_cycles.push_back(c);
      mirror_masks.push_back(bits[15:8]);
    end
    last_new_mirror = 1'b1;
    last_new_cycle = c;
  endfunction

  function automatic void map_sync(bit [15:0] seq, bit [79:0] bits, longint c);
    int     index;
    longint unmirrored;
    if (seq_event.exists(int'(seq))) begin
      if (seq_event[int'(seq)] != bits)
        report_error($sformatf("sync beat %0d sent again with another event", seq));
      north_replays++;
      return;
    end
    if (seq != next_new_seq)
      report_error($sformatf("new sync beat %0d, expected %0d next", seq, next_new_seq));
    if (bits[79:78] == EVENT_LINK) begin
      observe_mirror(seq, bits, c);
      seq_event[int'(seq)] = bits;
      next_new_seq = seq + 16'd1;
      return;
    end
    index = mapped_index + 1;
    unmirrored = -1;
    while (index < mirror_log.size() && mirror_log[index].bits != bits) begin
      if (unmirrored < 0 && mirror_log[index].cycle - 24 > last_not_up)
        unmirrored = mirror_log[index].cycle;
      index++;
    end
    if (index >= mirror_log.size()) begin
      report_error($sformatf("sync beat %0d carries an event %h that the learn input did not give in this order", seq, bits));
      return;
    end
    if (unmirrored >= 0)
      report_error($sformatf("learn event of cycle %0d was skipped although the session was up", unmirrored));

    // A learn beat that waited behind the mirror beat ahead of it
    if (last_new_mirror && mirror_log[index].cycle + 3 < last_new_cycle)
      unfilled_waits++;
    last_new_mirror = 1'b0;
    mapped_index = index;
    seq_event[int'(seq)] = bits;
    next_new_seq = seq + 16'd1;
  endfunction

  function automatic void observe_sync(bit [127:0] beat, longint c);
    bit [15:0] seq;
    seq = beat[122:107];
    north_syncs++;
    if (!block_up)
      report_error($sformatf("sync beat %0d sent while the session is not up", seq));
    if (answer_base_open) begin
      report_error($sformatf("restart answer carried base %0d, ahead of every acknowledgement, and no session end followed", answer_base_value));
      answer_base_open = 1'b0;
    end

    // A sync beat sent after the block took the peer's restart replays from
    // the answer's base, so a jump back there before the answer shows it.
    // One sent before the restart was taken continues the sequence.
    if (sync_blocked_since >= 0 && seq == answers_owed[0].base && seq != last_sync_seq + 16'd1 && !(expect_replay && seq == replay_from))
      report_error($sformatf("sync beat %0d sent before the answer to the restart of cycle %0d", seq, sync_blocked_since));
    last_sync_seq = seq;
    check_ack(beat[106:91], c);
    if (16'(seq - block_base) >= 16'd256 && 16'(seq - block_base) < 16'd32768)
      report_error($sformatf("sync beat %0d is outside the window from base %0d", seq, block_base));
    if (expect_replay) begin
      if (!seq_within(seq, replay_from, block_base))
        report_error($sformatf("first sync beat after the restart answer is %0d, expected the replay from %0d", seq, replay_from));
      expect_replay = 1'b0;
    end
    if (strict_sequence) begin
      if (!seq_within(seq, strict_next, block_base))
        report_error($sformatf("sync beat %0d out of sequence, expected %0d", seq, strict_next));
      strict_next = seq + 16'd1;
    end
    map_sync(seq, beat[79:0], c);
  endfunction

  // A negative acknowledge carries rx_next as it is when sent, which may have
  // moved on since the beat ahead of it arrived. It counts for the value that
  // it carries, so a beat that arrives ahead of that value later owes none.
  function automatic void observe_nak(bit [15:0] value, longint c);
    int owed;
    north_naks++;
    if (!block_up)
      report_error($sformatf("negative acknowledge %0d sent while the session is not up", value));
    check_ack(value, c);
    if (nak_carried.exists(int'(value))) begin
      report_error($sformatf("second negative acknowledge carrying rx_next %0d, where one is sent for each value of rx_next", value));
      return;
    end
    nak_carried[int'(value)] = 1'b1;
    owed = -1;
    foreach (nak_owed[n])
      if (owed < 0 && !nak_sent.exists(n) && seq_within(value, 16'(n), block_rx_next))
        owed = n;
    if (owed < 0)
      report_error($sformatf("negative acknowledge %0d without an unanswered sync beat ahead of rx_next", value));
    else
      nak_sent[owed] = 1'b1;
  endfunction

  function automatic void observe_restart(bit [15:0] seq, longint c);
    north_restarts++;
    if (restart_after_reset < 0)
      restart_after_reset = c;

    // The first restart after a reset waits one replay timeout at the reset value
    if (!block_restart_seen && !block_up && c < reset_end + 3 + 4096)
      report_error($sformatf("restart in cycle %0d, inside the quiet time of 4096 cycles after the reset that ended in cycle %0d",
                             c, reset_end));

    // An answer sent after the session ended carries the base that the restart shows
    if (answer_base_open && seq != answer_base_value)
      report_error($sformatf("restart answer carried base %0d, but the restart that followed carries %0d", answer_base_value, seq));
    answer_base_open = 1'b0;
    if (block_up) begin
      if (!loss_allowed)
        report_error($sformatf("block sent restart %0d while the session was up", seq));
      note($sformatf("block: session ended, restart %0d", seq));
      block_up = 1'b0;
      last_not_up = c;
      losses_seen++;
      loss_cycle = c;
      error_event(ERROR_PEER_LOSS, c - 4, c, 1'b0);
      if (16'(seq - next_new_seq) >= 16'd32768)
        report_error($sformatf("restart after the session ended carries %0d, behind %0d", seq, next_new_seq));

      // The unacknowledged beats are dropped, and new ones continue from the
      // restart number. A negative acknowledge still owed is dropped as well.
      block_base = seq;
      next_new_seq = seq;
      nak_owed.delete();
      nak_sent.delete();
      nak_carried.delete();
    end else if (block_restart_seen && seq != block_restart_seq) begin
      report_error($sformatf("repeated restart carries %0d, the one before %0d", seq, block_restart_seq));
    end else if (!block_restart_seen && seq != 16'd0) begin
      report_error($sformatf("first restart after reset carries %0d, expected 0", seq));
    end
    block_restart_seen = 1'b1;
    block_restart_seq = seq;
  endfunction

  // A newer restart replaces the answer owed, so an answer may skip owed
  // restarts. One repeated with the same number gets one answer or two.
  function automatic void observe_answer(bit [15:0] base, bit [15:0] echo, longint c);
    answer_t owed;
    int      match;
    north_answers++;
    match = -1;
    foreach (answers_owed[n])
      if (match < 0 && answers_owed[n].echo == echo)
        match = n;
    if (match >= 0) begin
      owed = answers_owed[match];
      for (int n = 0; n <= match; n++)
        void'(answers_owed.pop_front());
      while (answers_owed.size() > 0 && answers_owed[0].echo == echo)
        void'(answers_owed.pop_front());
      answer_repeat = owed;
      answer_repeat_valid = 1'b1;
    end else if (answer_repeat_valid && answer_repeat.echo == echo) begin
      owed = answer_repeat;
    end else begin
      report_error($sformatf("restart answer %0d/%0d without a restart from the peer", base, echo));
      return;
    end

    // The base is taken when the answer is sent. Only acknowledgements that
    // reached the block since the restart, or a session end, can move it.
    if (!seq_within(base, owed.base, block_base)) begin
      if (16'(base - owed.base) > 16'd256) begin
        report_error($sformatf("restart answer carries base %0d, outside the window from %0d that the restart found", base, owed.base));
      end else begin
        answer_base_open = 1'b1;
        answer_base_value = base;
      end
    end
    expect_replay = 1'b1;
    replay_from = base;
    strict_next = base;
    sync_blocked_since = (answers_owed.size() > 0) ? answers_owed[0].cycle : -1;
  endfunction

  // Mirrored events that are overdue on the north stream
  function automatic int sync_backlog(longint c);
    int backlog;
    backlog = 0;
    if (!block_up || sync_blocked_since >= 0 || 16'(next_new_seq - block_base) >= 16'd250)
      return 0;
    for (int n = mapped_index + 1; n < mirror_log.size(); n++)
      if (mirror_log[n].cycle <= c - 12 && mirror_log[n].cycle > last_not_up + 24)
        backlog++;
    return backlog;
  endfunction

  function automatic void observe_tx(bit [127:0] beat, longint c);
    bit [3:0]     message;
    north_entry_t logged;
    message = beat[126:123];
    if (!beat[127]) begin
      report_error($sformatf("north beat %h without the start bit", beat));
      return;
    end
    if ((beat & ~north_fields(message)) != '0)
      report_error($sformatf("north beat %h sets bits outside the fields of type %0d", beat, message));
    if (north_logging) begin
      logged.message = message;
      logged.seq = beat[122:107];
      logged.ack = beat[106:91];
      logged.cycle = c;
      north_log.push_back(logged);
    end
    if (measure_fairness && sync_backlog(c) > 0) begin
      if (message == MESSAGE_SYNC)
        non_sync_run = 0;
      else begin
        non_sync_run++;
        if (non_sync_run > max_non_sync_run)
          max_non_sync_run = non_sync_run;
      end
    end else begin
      non_sync_run = 0;
    end
    case (message)
      MESSAGE_SYNC:
        observe_sync(beat, c);
      MESSAGE_ACK: begin
        north_acks++;
        if (!block_up)
          report_error($sformatf("acknowledge %0d sent while the session is not up", beat[106:91]));
        check_ack(beat[106:91], c);
      end
      MESSAGE_NAK:
        observe_nak(beat[106:91], c);
      MESSAGE_RESTART:
        observe_restart(beat[122:107], c);
      MESSAGE_ANSWER:
        observe_answer(beat[122:107], beat[106:91], c);
      MESSAGE_RESPONSE: begin
        north_responses++;
        cpu_response(beat, c);
      end
      default:
        report_error($sformatf("north beat of unknown type %0d", message));
    endcase
    if (message >= MESSAGE_SYNC && message <= MESSAGE_ANSWER)
      channel_put(1'b1, beat);
  endfunction

  // Drive tx_ready and check that a refused beat holds
  bit         prev_tx_valid = 1'b0;
  bit         prev_tx_ready = 1'b0;
  bit [127:0] prev_tx_data = '0;
  int         tx_ready_percent = 100;
  longint     tx_ready_low_until = 0;

  function automatic void watch_tx(longint c);
    bit valid;
    valid = (tx_valid === 1'b1) && c >= 2;
    if (valid && reset_held(c))
      report_error("tx_valid high while the block is in reset");
    if (c >= 2 && prev_tx_valid && !prev_tx_ready && !reset_held(c)) begin
      if (!valid || tx_data !== prev_tx_data)
        report_error("tx beat changed or vanished while tx_ready was low");
    end
    if (valid && !(prev_tx_valid && !prev_tx_ready))
      tx_first_valid = c;
    tx_ready = (c >= tx_ready_low_until) && chance(tx_ready_percent);
    if (valid && tx_ready && !reset_held(c))
      observe_tx(tx_data, c);
    prev_tx_valid = valid;
    prev_tx_ready = tx_ready;
    prev_tx_data = tx_data;
  endfunction

  // CPU with configuration messages on the south stream and responses on the north

  typedef struct {
    bit [15:0]  tag;
    bit [3:0]   op;
    bit [11:0]  address;
    bit [127:0] data;
    int         receive_done;
    longint     sent;
    bit [23:0]  timers;
    int         link_floor;
    int         mirror_floor;
  } request_t;

  request_t   expected_responses [$];
  bit [63:0]  response_data [int];
  bit         response_lost [int];
  bit [63:0]  row_read_choices [int][$];
  bit [127:0] cpu_beats [$];
  bit         cpu_in_message = 1'b0;
  bit [15:0]  cpu_message_tag = '0;
  bit [15:0]  next_tag = 16'd1;
  bit [23:0]  timers_register = TIMERS_RESET;
  int         link_floor = 0;
  bit         counters_check = 1'b0;
  int         counters_low [3];
  string      counter_names [3] = '{"unmirrored learn", "mirror beats", "stale link"};
  int         counters_high [3];
  bit         sync_check = 1'b0;
  bit [48:0]  sync_expected = '0;
  bit         sync_ahead = 1'b0;
  int         cpu_percent = 0;
  int         cpu_reads_only = 0;
  int         config_rows [$];
  int         requests_sent = 0;

  function automatic bit [15:0] cpu_send(bit [3:0] op, bit [11:0] address, bit [127:0] data);
    bit [15:0] tag;
    tag = next_tag;
    next_tag++;
    if (next_tag == 16'd0)
      next_tag = 16'd1;
    cpu_beats.push_back(config_first_beat(tag, op, address, data));
    cpu_beats.push_back(config_second_beat(data));
    requests_sent++;
    return tag;
  endfunction

  function automatic void add_update(update_kind_t kind, int address, bit [127:0] data, longint c);
    table_update_t update;
    update.kind = kind;
    update.from_link = 1'b0;
    update.stamp = c;
    update.address = address;
    update.data = data;
    void'(tables.add(update));
  endfunction

  function automatic void register_config(bit [127:0] first, bit [127:0] second, longint c);
    request_t request;
    request.tag = first[122:107];
    request.op = first[106:103];
    request.address = first[102:91];
    request.data = {second[63:0], first[63:0]};
    request.sent = c;
    case (request.op)
      OP_MEMBERS:     add_update(UPDATE_MEMBERS, int'(request.address[7:0]), request.data, c);
      OP_ROW:         add_update(UPDATE_ROW, int'(request.address[7:0]), request.data, c);
      OP_ORPHAN_VLAN: add_update(UPDATE_ORPHAN_VLAN, int'(request.address), request.data, c);
      OP_ORPHAN_WORD: add_update(UPDATE_ORPHAN_WORD, int'(request.address[10:0]), request.data, c);
      OP_FAILOVER:    add_update(UPDATE_FAILOVER, 0, request.data, c);
      OP_HASH:        add_update(UPDATE_HASH, 0, request.data, c);
      OP_TIMERS:      timers_register = request.data[23:0];
      OP_ROW_READ, OP_REGISTER, OP_ERROR_CLEAR: ;
      default:        error_event(ERROR_OP, c, c, 1'b0);
    endcase
    request.receive_done = tables.receive_count;
    request.timers = timers_register;
    request.link_floor = link_floor;
    request.mirror_floor = mirror_new;
    expected_responses.push_back(request);
  endfunction

  function automatic void check_row_read(request_t request, bit [63:0] value);
    bit [63:0] choices [$];
    bit [63:0] row_pair [2];
    bit [63:0] known_pair [2];
    int        stale;
    if (row_read_choices.exists(int'(request.tag))) begin
      choices = row_read_choices[int'(request.tag)];
      foreach (choices[n])
        if (choices[n] == value)
          return;
      report_error($sformatf("row read of lport %0d returned %h, none of the outcomes that the order allows", request.address[7:0], value));
      return;
    end
    for (int j = request.link_floor; j <= tables.link_count; j++) begin
      tables.row_at(int'(request.address[7:0]), request.receive_done, j, row_pair, known_pair, stale);
      if (((row_pair[0] ^ value) & known_pair[0]) == '0)
        return;
    end
    tables.row_at(int'(request.address[7:0]), request.receive_done, tables.link_count, row_pair, known_pair, stale);
    report_error($sformatf("row read of lport %0d returned %h, expected %h (known bits %h)",
                           request.address[7:0], value, row_pair[0], known_pair[0]));
  endfunction

  function automatic void check_register(request_t request, bit [63:0] value, longint c);
    bit [63:0] expected;
    bit [23:0] clamped;
    int        mirror_high;
    case (int'(request.address[2:0]))
      REGISTER_FAILOVER: begin
        expected = tables.failover_at(request.receive_done);
        if (value != expected)
          report_error($sformatf("failover register reads %h, expected %h", value, expected));
      end
      REGISTER_HASH: begin
        expected = 64'(tables.hash_at(request.receive_done));
        if (value != expected)
          report_error($sformatf("hash register reads %h, expected %h", value, expected));
      end
      REGISTER_TIMERS: begin
        clamped = request.timers;
        if (clamped[15:0] < 16'd16)
          clamped[15:0] = 16'd16;
        if (clamped[23:16] == 8'd0)
          clamped[23:16] = 8'd1;
        if (value != 64'(request.timers) && value != 64'(clamped))
          report_error($sformatf("timers register reads %h, expected %h", value, request.timers));
      end
      REGISTER_ERRORS:
        check_errors(value, request.sent, c);
      REGISTER_COUNTERS: begin
        if (value[63:48] != '0)
          report_error($sformatf("counters read %h, bits above 47 set", value));

        // Mirror beats read into the window count before they leave, and the
        // window holds 256 at most, more if sessions ended since the reset
        mirror_high = mirror_new + 256 * (losses_seen - losses_at_reset);
        if (!mirror_exact)
          mirror_high += 256;
        if (mirror_high > 65535)
          mirror_high = 65535;
        if (int'(value[31:16]) < request.mirror_floor || int'(value[31:16]) > mirror_high)
          report_error($sformatf("counter 1 (mirror beats) reads %0d, expected %0d to %0d", value[31:16], request.mirror_floor, mirror_high));
        if (counters_check)
          for (int n = 0; n < 3; n += 2)
            if (int'(value[16*n +: 16]) < counters_low[n] || int'(value[16*n +: 16]) > counters_high[n])
              report_error($sformatf("counter %0d (%s) reads %0d, expected %0d to %0d", n, counter_names[n],
                                     value[16*n +: 16], counters_low[n], counters_high[n]));
      end
      REGISTER_SYNC: begin
        if (8'(value[63:56] - 8'(request.receive_done)) > 8'(tables.link_count) && tables.link_count < 256)
          report_error($sformatf("sync register epoch %0d is not reachable after %0d receive updates", value[63:56], request.receive_done));
        if (value[55:49] != '0 || (sync_check && value[48:16] != sync_expected[48:16]) ||
            (sync_check && !sync_ahead && value[15:0] != sync_expected[15:0]) ||
            (sync_check && sync_ahead && 16'(value[15:0] - value[31:16]) > 16'd256))
          report_error($sformatf("sync register reads %h, expected %h below the epoch", value, sync_expected));
      end
      default: ;
    endcase
  endfunction

  function automatic void cpu_response(bit [127:0] beat, longint c);
    request_t     request;
    bit [1:0]     status;
    error_clear_t clear;
    if (expected_responses.size() == 0) begin
      report_error($sformatf("response %h without a request", beat));
      return;
    end
    request = expected_responses.pop_front();
    status = (request.op >= 4'd10) ? 2'd1 : 2'd0;
    if (beat[122:107] != request.tag || beat[106:103] != request.op || beat[102:91] != request.address || beat[90:89] != status) begin
      report_error($sformatf("response tag %0d op %0d address %h status %0d, expected tag %0d op %0d address %h status %0d",
                             beat[122:107], beat[106:103], beat[102:91], beat[90:89],
                             request.tag, request.op, request.address, status));
      response_data[int'(request.tag)] = beat[63:0];
      return;
    end
    case (request.op)
      OP_ROW_READ:
        check_row_read(request, beat[63:0]);
      OP_REGISTER:
        check_register(request, beat[63:0], c);
      OP_ERROR_CLEAR: begin
        clear.mask = request.data[7:0];
        clear.sent = request.sent;
        clear.answered = c;
        error_clears.push_back(clear);
        if (beat[63:0] != '0)
          report_error("error clear answered with data");
      end
      default:
        if (beat[63:0] != '0)
          report_error($sformatf("op %0d answered with data %h", request.op, beat[63:0]));
    endcase
    response_data[int'(request.tag)] = beat[63:0];
  endfunction

  // Learn input (L2 engine)

  bit [79:0] learn_pending [$];
  bit        learn_holding = 1'b0;
  int        learn_percent = 0;
  int        link_percent = 0;
  int        link_rows [$];
  int        learn_transfers = 0;
  int        link_transfers = 0;

  function automatic bit [63:0] latest_row(int row, output bit [63:0] known);
    bit [63:0] row_pair [2];
    bit [63:0] known_pair [2];
    int        stale;
    tables.row_at(row, tables.receive_count, tables.link_count, row_pair, known_pair, stale);
    known = known_pair[0];
    return row_pair[0];
  endfunction

  function automatic bit [3:0] row_version(int row);
    bit [63:0] value;
    bit [63:0] known;
    value = latest_row(row, known);
    return value[61:58];
  endfunction

  function automatic bit [79:0] random_learn_event();
    bit [63:0] mac;
    mac = random64();
    return learn_event_bits(mac[47:0], 12'(random32()), 6'(random32()), 12'(random32()));
  endfunction

  // Only kind 0 is a learn event. Link events and unknown kinds on this input are dropped.
  function automatic void learn_transfer(bit [79:0] bits, longint c);
    logged_event_t logged;
    if (reset_lost(c)) begin
      note("learn event taken in reset, lost");
      return;
    end
    logged.bits = bits;
    logged.cycle = c;
    if (bits[79:78] == EVENT_LEARN) begin
      mirror_log.push_back(logged);
      learn_transfers++;
    end else begin
      error_event(ERROR_EVENT, c, c + 64, 1'b0);
    end
  endfunction

  function automatic void drive_learn(longint c);
    bit ready;
    bit quiet;
    ready = (learn_ready === 1'b1) && c >= 2;
    quiet = reset_quiet(c) && !present_in_reset;
    if (ready && reset_held(c))
      report_error("learn_ready high while the block is in reset");
    if (!learn_holding && learn_pending.size() > 0)
      learn_holding = 1'b1;
    learn_valid = learn_holding && !quiet;
    learn_event = learn_holding ? learn_pending[0] : 80'({random32(), random64()});
    if (learn_valid && ready) begin
      learn_transfer(learn_pending.pop_front(), c);
      learn_holding = 1'b0;
    end
  endfunction

  // Link input (L2 engine)

  bit [19:0] link_pending [$];
  bit        link_holding = 1'b0;
  longint    link_offered = 0;
  longint    link_wait_longest = 0;

  function automatic bit [19:0] random_link_event();
    bit [63:0] row;
    bit [63:0] known;
    int        lport;
    lport = pick(link_rows);
    row = latest_row(lport, known);
    return 20'(link_event_bits(8'(lport), chance(10) ? 8'd0 : 8'(random32()), row[61:58]));
  endfunction

  function automatic void link_transfer(bit [19:0] bits, longint c);
    table_update_t update;
    if (reset_lost(c)) begin
      note("link event taken in reset, lost");
      return;
    end
    update.kind = UPDATE_LINK;
    update.from_link = 1'b1;
    update.stamp = c;
    update.address = int'(bits[7:0]);
    update.data = 128'(bits);
    void'(tables.add(update));
    link_transfers++;
  endfunction

  // Hold each event until it is taken, and note the longest wait for link_ready
  function automatic void drive_link(longint c);
    bit ready;
    bit quiet;
    ready = (link_ready === 1'b1) && c >= 2;
    quiet = reset_quiet(c) && !present_in_reset;
    if (ready && reset_held(c))
      report_error($sformatf("link_ready high in cycle %0d while the block is in reset (cycles %0d to %0d)",
                             c, reset_start + 2, reset_end + 2));
    if (!link_holding && link_pending.size() > 0) begin
      link_holding = 1'b1;
      link_offered = c;
    end
    link_valid = link_holding && !quiet;
    link_event = link_holding ? link_pending[0] : 20'(random32());
    if (link_valid && ready) begin
      if (c - link_offered > link_wait_longest)
        link_wait_longest = c - link_offered;
      link_transfer(link_pending.pop_front(), c);
      link_holding = 1'b0;
    end
  endfunction

  // Receive port, merging CPU messages and peer beats at message boundaries

  bit         rx_holding = 1'b0;
  bit         rx_hold_cpu = 1'b0;
  bit         rx_turn_cpu = 1'b0;
  int         rx_gap_percent = 0;
  int         south_taken = 0;

  function automatic void drive_rx(longint c);
    bit         ready;
    bit         quiet;
    bit         registered;
    bit [127:0] beat;
    ready = (rx_ready === 1'b1) && c >= 2;
    quiet = reset_quiet(c) && !present_in_reset;
    if (ready && reset_held(c))
      report_error("rx_ready high while the block is in reset");

    // Choose a beat, never splitting a CPU message
    if (!rx_holding && !chance(rx_gap_percent)) begin
      if (cpu_in_message) begin
        if (cpu_beats.size() > 0) begin
          rx_holding = 1'b1;
          rx_hold_cpu = 1'b1;
        end
      end else if (cpu_beats.size() > 0 && (south_queue.size() == 0 || rx_turn_cpu)) begin
        rx_holding = 1'b1;
        rx_hold_cpu = 1'b1;
        rx_turn_cpu = 1'b0;
      end else if (south_queue.size() > 0) begin
        rx_holding = 1'b1;
        rx_hold_cpu = 1'b0;
        rx_turn_cpu = 1'b1;
      end
    end
    beat = rx_holding ? (rx_hold_cpu ? cpu_beats[0] : south_queue[0]) : random128();
    rx_valid = rx_holding && !quiet;
    rx_data = beat;
    if (!(rx_valid && ready))
      return;

    // Take the beat
    rx_holding = 1'b0;
    if (rx_hold_cpu) begin
      void'(cpu_beats.pop_front());
      if (beat[127] && beat[126:123] == MESSAGE_CONFIG) begin
        cpu_in_message = 1'b1;
        cpu_message_tag = beat[122:107];
      end else begin
        cpu_in_message = 1'b0;
      end
    end else begin
      void'(south_queue.pop_front());
      south_taken++;
    end
    if (reset_lost(c)) begin
      note("south beat taken in reset, lost");
      if (rx_hold_cpu && beat[127] == 1'b0)
        response_lost[int'(cpu_message_tag)] = 1'b1;
      return;
    end
    registered = shadow_receive(beat, c);
    if (rx_hold_cpu && !beat[127] && !registered)
      response_lost[int'(cpu_message_tag)] = 1'b1;
  endfunction

  // Background traffic of the CPU

  int vlan_pool [$];

  function automatic void random_cpu_request();
    int        choice;
    bit [63:0] members;
    bit [63:0] row;
    choice = random_below(100);
    if (cpu_reads_only == 1)
      choice = 70 + random_below(30);
    else if (cpu_reads_only == 2)
      choice = 85;
    if (choice < 25 && config_rows.size() > 0) begin
      members = random64();
      void'(cpu_send(OP_MEMBERS, 12'(pick(config_rows)), {64'd0, 15'd0, chance(50), members[47:0]}));
    end else if (choice < 32 && config_rows.size() > 0) begin
      row = random64();
      row[63:62] = 2'b00;
      void'(cpu_send(OP_ROW, 12'(pick(config_rows)), {64'd0, row}));
    end else if (choice < 50 && vlan_pool.size() > 0) begin
      void'(cpu_send(OP_ORPHAN_VLAN, 12'(pick(vlan_pool)), {64'd0, random64()}));
    end else if (choice < 56) begin
      void'(cpu_send(OP_FAILOVER, 12'd0, {64'd0, random64() & random64()}));
    end else if (choice < 70 && desc_rows.size() > 0) begin
      void'(cpu_send(OP_ROW_READ, 12'(pick(desc_rows)), '0));
    end else if (choice < 85 && desc_rows.size() > 0) begin
      void'(cpu_send(OP_ROW_READ, 12'(pick(desc_rows)), '0));
    end else begin
      void'(cpu_send(OP_REGISTER, 12'(random_below(4) == 3 ? REGISTER_SYNC : random_below(4)), '0));
    end
  endfunction

  function automatic void generate_traffic(longint c);
    if (learn_percent > 0 && learn_pending.size() < 3 && chance(learn_percent))
      learn_pending.push_back(random_learn_event());
    if (link_percent > 0 && link_rows.size() > 0 && link_pending.size() < 3 && chance(link_percent))
      link_pending.push_back(random_link_event());
    if (cpu_percent > 0 && cpu_beats.size() < 4 && expected_responses.size() < 12 && chance(cpu_percent))
      random_cpu_request();
  endfunction

  // Forget what the block forgets at a reset

  function automatic void start_generation(longint c);
    generation++;
    tables.restart();
    link_floor = 0;
    interval_epoch.delete();
    interval_epoch[0] = 0;
    interval_top = 0;
    slot_count = 0;
    slot_void.delete();
    foreach (expected_responses[n])
      response_lost[int'(expected_responses[n].tag)] = 1'b1;
    expected_responses.delete();
    timers_register = TIMERS_RESET;
    error_events.delete();
    error_clears.delete();
    frame_state = FRAME_HUNT;
    block_up = 1'b0;
    block_rx_next = '0;
    rx_next_values.delete();
    rx_next_values.push_back('0);
    ack_index = 0;
    block_base = '0;
    block_restart_seen = 1'b0;
    answers_owed.delete();
    answer_repeat_valid = 1'b0;
    answer_base_open = 1'b0;
    nak_owed.delete();
    nak_sent.delete();
    nak_carried.delete();
    sync_blocked_since = -1;
    expect_replay = 1'b0;
    strict_next = '0;
    mirror_log.delete();
    mapped_index = -1;
    mirror_new = 0;
    commit_samples.delete();
    mirror_mark_cycle = c;
    last_new_mirror = 1'b0;
    losses_at_reset = losses_seen;
    seq_event.delete();
    next_new_seq = '0;
    last_not_up = c;
    restart_after_reset = -1;
    ready_rise[0] = -1;
    ready_rise[1] = -1;
    ready_rise[2] = -1;
    ready_rise[3] = -1;
  endfunction

  // Note the first cycle after a reset in which each ready rises
  function automatic void watch_reset_exit(longint c);
    if (c < reset_end + 3)
      return;
    if (ready_rise[0] < 0 && learn_ready === 1'b1)
      ready_rise[0] = c;
    if (ready_rise[1] < 0 && rx_ready === 1'b1)
      ready_rise[1] = c;
    if (ready_rise[2] < 0 && tx_valid === 1'b1)
      ready_rise[2] = c;
    if (ready_rise[3] < 0 && link_ready === 1'b1)
      ready_rise[3] = c;
    if (c == reset_end + 12 && (ready_rise[0] < 0 || ready_rise[1] < 0 || ready_rise[3] < 0))
      report_error($sformatf("learn_ready, rx_ready or link_ready still low 10 cycles after the reset of cycles %0d to %0d", reset_start, reset_end));
    if (c == reset_end + 2 + longint'(restart_grace) && ready_rise[2] < 0)
      report_error($sformatf("no restart on the north stream %0d cycles after the reset of cycles %0d to %0d", restart_grace, reset_start, reset_end));
  endfunction

  // Sample the outputs at the falling edge, then drive the inputs for the
  // next rising edge

  always @(negedge clk) begin
    if (!finished)
      bench_cycle(cycle);
  end

  function automatic void bench_cycle(longint c);
    // Apply a requested reset
    if (reset_pending > 0 && c > reset_end + 2 && c >= reset_due) begin
      reset_start = c;
      reset_end = c + longint'(reset_pending) - 1;
      reset_pending = 0;
      note($sformatf("reset, rst_n low in cycles %0d to %0d", reset_start, reset_end));
    end
    rst_n = !(c >= reset_start && c <= reset_end);
    if (c == reset_start + 2)
      start_generation(c);
    if (!block_up)
      last_not_up = c;
    sample_commits(c);

    // Outputs of this cycle
    if (reset_held(c) && (desc_slot_req === 1'b1 || dec0_valid === 1'b1 || dec1_valid === 1'b1))
      report_error("decision or slot request during reset");
    watch_slot_requests(c);
    watch_decisions(c);
    watch_reset_exit(c);

    // Streams
    channel_release(c);
    watch_tx(c);
    while (north_queue.size() > 0)
      peer_receive(north_queue.pop_front());
    peer_step(c);
    generate_traffic(c);
    drive_learn(c);
    drive_link(c);
    drive_rx(c);

    // Lanes and pass-through
    drive_descriptors(c);
    drive_pass(c);

    if (c > watchdog_limit) begin
      report_error($sformatf("watchdog: test still running after %0d cycles", watchdog_limit));
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cpu_wait(bit [15:0] tag, output bit [63:0] data);
    data = '0;
    for (int waited = 0; !response_data.exists(int'(tag)) && !response_lost.exists(int'(tag)); waited++) begin
      if (waited > 5000) begin
        report_error($sformatf("no response to request %0d", tag));
        return;
      end
      @(posedge clk);
    end
    if (response_data.exists(int'(tag)))
      data = response_data[int'(tag)];
  endtask

  task automatic cpu_do(bit [3:0] op, bit [11:0] address, bit [127:0] data, output bit [63:0] result);
    bit [15:0] tag;
    tag = cpu_send(op, address, data);
    cpu_wait(tag, result);
  endtask

  task automatic cpu_drain();
    for (int waited = 0; cpu_beats.size() > 0 || expected_responses.size() > 0; waited++) begin
      if (waited > 20000) begin
        report_error($sformatf("%0d configuration beats and %0d responses still outstanding", cpu_beats.size(), expected_responses.size()));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic link_drain();
    for (int waited = 0; link_pending.size() > 0 || link_holding; waited++) begin
      if (waited > 4000) begin
        report_error($sformatf("%0d link events not taken", link_pending.size()));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic learn_drain();
    for (int waited = 0; learn_pending.size() > 0 || learn_holding; waited++) begin
      if (waited > 4000) begin
        report_error($sformatf("%0d learn events not taken", learn_pending.size()));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Wait until the decisions show that every queued update has committed
  task automatic settle_tables();
    for (int waited = 0; tables.link_committed() != tables.link_count || tables.receive_committed() != tables.receive_count; waited++) begin
      if (waited > 6000) begin
        report_error($sformatf("updates not seen committed: %0d of %0d receive, %0d of %0d learn",
                               tables.receive_committed(), tables.receive_count, tables.link_committed(), tables.link_count));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_session();
    for (int waited = 0; !(block_up && peer_up); waited++) begin
      if (waited > 3000 + restart_grace) begin
        report_error("sync session did not come up");
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic reset_block(int length);
    reset_pending = length;
    @(posedge clk);
    @(posedge clk);
    while (cycle <= reset_end + 2)
      @(posedge clk);
  endtask

  // Wait for the next slot request and send descriptors into its slot on the given lanes
  task automatic conflict_next_slot(int lanes);
    int requests;
    requests = slot_requests;
    for (int waited = 0; slot_requests == requests; waited++) begin
      if (waited > 800) begin
        report_error("no slot request came");
        return;
      end
      @(posedge clk);
    end
    violate_lanes = lanes;
  endtask

  // Read a row once every learn entry so far has surely entered the queue ahead of the read
  task automatic read_row_after_learn(int row, output bit [63:0] result);
    wait_cycles(24);
    link_floor = tables.link_count;
    cpu_do(OP_ROW_READ, 12'(row), '0, result);
    link_floor = 0;
  endtask

  // Put the timers back to a replay timeout of 600 cycles without waiting for
  // the answer. A reserved mirror entry runs the replay timer while it waits
  // for its read slot, so a 16-cycle timeout with a loss count of 1 ends every
  // session that starts a walk.
  function automatic void restore_timers();
    void'(cpu_send(OP_TIMERS, 12'd0, 128'({8'd16, 16'd600})));
  endfunction

  task automatic set_timers(int replay, int loss);
    bit [63:0] result;
    cpu_do(OP_TIMERS, 12'd0, 128'({8'(loss), 16'(replay)}), result);
  endtask

  function automatic bit [63:0] random_row();
    row_t row;
    row = row_t'(random64());
    row.spare = 2'b00;
    if (row.up == 8'd0)
      row.up = 8'h81;
    return 64'(row);
  endfunction

  task automatic write_rows(int rows [$]);
    foreach (rows[n])
      void'(cpu_send(OP_ROW, 12'(rows[n]), 128'(random_row())));
  endtask

  task automatic write_words(int words [$]);
    foreach (words[n])
      for (int bank = 0; bank < 8; bank++)
        void'(cpu_send(OP_ORPHAN_WORD, {1'b0, 3'(bank), 8'(words[n])}, random128()));
  endtask

  // Write the rows that a reset left unknown, with the link input paused,
  // because a link event and a row write of one row may commit in either order
  task automatic rewrite_unknown(int rows [$]);
    int stale [$];
    int saved;
    saved = link_percent;
    link_percent = 0;
    link_drain();
    wait_cycles(8);
    unknown_rows(rows, stale);
    write_rows(stale);
    cpu_drain();
    link_percent = saved;
  endtask

  // Rows of a set whose contents the bench no longer knows
  function automatic void unknown_rows(int rows [$], ref int stale [$]);
    bit [63:0] known;
    foreach (rows[n]) begin
      void'(latest_row(rows[n], known));
      if (known != '1)
        stale.push_back(rows[n]);
    end
  endfunction

  function automatic void range(ref int values [$], input int first, input int last);
    values.delete();
    for (int n = first; n <= last; n++)
      values.push_back(n);
  endfunction

  function automatic void expect_counters(int learn_low, int learn_high, int stale_low, int stale_high);
    counters_check = 1'b1;
    counters_low[0] = learn_low;
    counters_high[0] = learn_high;
    counters_low[2] = stale_low;
    counters_high[2] = stale_high;
  endfunction

  task automatic read_register(int address, output bit [63:0] result);
    cpu_do(OP_REGISTER, 12'(address), '0, result);
  endtask

  task automatic clear_errors(bit [7:0] mask);
    bit [63:0] result;
    cpu_do(OP_ERROR_CLEAR, 12'd0, 128'(mask), result);
  endtask

  // Hold tx_ready low and fill the transmit port and its queue with three
  // responses, so that every beat owed from here on waits inside the block
  task automatic block_north();
    north_log.delete();
    north_logging = 1'b1;
    tx_ready_low_until = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int n = 0; n < 3; n++)
      void'(cpu_send(OP_REGISTER, 12'(REGISTER_FAILOVER), '0));
    wait_cycles(80);
  endtask

  task automatic release_north();
    tx_ready_low_until = 0;
  endtask

  // Beats that left behind the three responses of block_north
  function automatic void beats_after_fill(ref north_entry_t beats [$]);
    beats.delete();
    foreach (north_log[n])
      if (n >= 3)
        beats.push_back(north_log[n]);
      else if (north_log[n].message != MESSAGE_RESPONSE)
        report_error($sformatf("a beat of type %0d left ahead of the responses that held the transmit path", north_log[n].message));
    north_logging = 1'b0;
  endfunction

  function automatic int count_type(north_entry_t beats [$], bit [3:0] message);
    int count;
    count = 0;
    foreach (beats[n])
      if (beats[n].message == message)
        count++;
    return count;
  endfunction

  function automatic int first_of_type(north_entry_t beats [$], bit [3:0] message);
    foreach (beats[n])
      if (beats[n].message == message)
        return n;
    return -1;
  endfunction

  // Put a beat on the south stream behind those queued, and wait until the block has taken it
  task automatic south_deliver(bit [127:0] beat);
    int target;
    south_queue.push_back(beat);
    target = south_taken + south_queue.size();
    for (int waited = 0; south_taken < target; waited++) begin
      if (waited > 500) begin
        report_error("a beat put on the south stream was not taken");
        return;
      end
      @(posedge clk);
    end
  endtask

  // Stop the traffic generators and wait until both sides have delivered everything
  task automatic drain_traffic();
    bit delivered;
    int quiet;
    learn_percent = 0;
    link_percent = 0;
    cpu_percent = 0;
    peer_event_percent = 0;
    peer_ack_trickle = 0;
    drop_percent = 0;
    duplicate_percent = 0;
    delay_percent = 0;
    tx_ready_percent = 100;
    peer_hold_acks = 1'b0;
    cpu_drain();
    learn_drain();
    link_drain();
    quiet = 0;
    for (int waited = 0; quiet < 40; waited++) begin
      delivered = south_queue.size() == 0 && north_queue.size() == 0 && south_delayed.size() == 0 && north_delayed.size() == 0;
      if (peer_enabled) begin
        delivered &= block_up && peer_up && peer_base == peer_next_seq && peer_rx_next == next_new_seq && block_base == next_new_seq;
        delivered &= block_rx_next == peer_next_seq;
        for (int n = mapped_index + 1; n < mirror_log.size(); n++)
          if (mirror_log[n].cycle - 24 > last_not_up)
            delivered = 1'b0;
        if (delivered && mirror_misses(every_row, 1'b0, "") != 0)
          delivered = 1'b0;
      end
      quiet = delivered ? quiet + 1 : 0;
      if (waited > 16000) begin
        if (peer_enabled)
          void'(mirror_misses(every_row, 1'b1, "drain"));
        report_error($sformatf("streams did not drain: block base %0d next %0d, peer received %0d, peer base %0d next %0d, block rx_next %0d",
                               block_base, next_new_seq, peer_rx_next, peer_base, peer_next_seq, block_rx_next));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Compare the sync register with both ends of a drained session
  task automatic check_sync_register();
    bit [63:0] result;
    sync_check = 1'b1;
    sync_expected = {1'b1, peer_next_seq, next_new_seq, next_new_seq};
    read_register(REGISTER_SYNC, result);
    sync_check = 1'b0;
  endtask

  task automatic load_tables(int rows [$], int words [$], bit [53:0] hash_value, bit [63:0] failover);
    note($sformatf("loading %0d rows, %0d orphan words in 8 banks, the hash register and the failover mask", rows.size(), words.size()));
    void'(cpu_send(OP_HASH, 12'd0, 128'(hash_value)));
    void'(cpu_send(OP_FAILOVER, 12'd0, 128'(failover)));
    write_rows(rows);
    write_words(words);
    cpu_drain();
  endtask

  function automatic bit [53:0] random_hash(bit [2:0] start);
    bit [31:0] seed_a;
    seed_a = random32();
    seed_a[2:0] = start;
    return {6'(random32()), 16'(random32()), seed_a};
  endfunction

  // Send a local link event
  function automatic void send_link(int row, bit [7:0] up, bit [3:0] version);
    link_pending.push_back(20'(link_event_bits(8'(row), up, version)));
  endfunction

  // Count the rows whose link state the peer does not hold: no mirror beat
  // since the block last had to mark every row, or an up mask that differs on
  // a known bit. The version is not compared, because a member-list write that
  // changes no up bit sets no pending bit.
  function automatic int mirror_misses(int rows [$], bit report, string stage);
    bit [63:0] value;
    bit [63:0] known;
    int        misses;
    misses = 0;
    foreach (rows[n]) begin
      value = latest_row(rows[n], known);
      if (mirror_sent_cycle[rows[n]] <= mirror_mark_cycle) begin
        misses++;
        if (report && misses <= 6)
          report_error($sformatf("%s: row %0d has had no mirror beat since cycle %0d", stage, rows[n], mirror_mark_cycle));
      end else if (!peer_view_valid[rows[n]] || ((peer_view_up[rows[n]] ^ value[55:48]) & known[55:48]) != '0) begin
        misses++;
        if (report && misses <= 6)
          report_error($sformatf("%s: row %0d has up mask %h at version %0d, the peer holds %s", stage, rows[n],
                                 value[55:48], value[61:58],
                                 peer_view_valid[rows[n]] ? $sformatf("%h at version %0d", peer_view_up[rows[n]], peer_view_version[rows[n]])
                                                          : "nothing"));
      end
      if (misses > 0 && !report)
        return misses;
    end
    if (report && misses > 6)
      report_error($sformatf("%s: %0d rows differ in all", stage, misses));
    return misses;
  endfunction

  // Wait until the peer holds the link state of every row given
  task automatic wait_mirror(int rows [$], int limit, string stage);
    longint from;
    from = cycle;
    for (int waited = 0; !(block_up && peer_up) || mirror_misses(rows, 1'b0, stage) != 0; waited++) begin
      if (waited > limit) begin
        void'(mirror_misses(rows, 1'b1, stage));
        return;
      end
      @(posedge clk);
    end
    note($sformatf("%s: the peer holds the link state of all %0d rows after %0d cycles", stage, rows.size(), cycle - from));
  endtask

  // Rows whose peer-live bit differs from the peer's own link state
  function automatic int peer_live_misses(string stage);
    bit [63:0] value;
    bit [63:0] known;
    int        misses;
    misses = 0;
    foreach (peer_state[row]) begin
      value = latest_row(row, known);
      if (!known[56] || value[56] != (peer_state[row] != 8'd0)) begin
        misses++;
        if (misses <= 6)
          report_error($sformatf("%s: row %0d has peer-live %s, the peer's own mask is %h", stage, row,
                                 known[56] ? $sformatf("%0d", value[56]) : "unknown", peer_state[row]));
      end
    end
    return misses;
  endfunction

  // Tests

  task automatic test_workload();
    int     rows [$];
    int     words [$];
    longint length;
    longint decided;
    longint window_from;
    longint window_to;
    longint busy;
    longint empty;
    longint idle;
    int     mirrored;
    int     learned;
    int     links;
    longint link_waited;
    note("workload: both lanes every cycle with table updates, learn and link events and peer sync traffic");

    // Spread the rows and the orphan words over every address bit
    config_rows.delete();
    link_rows.delete();
    for (int n = 0; n < 32; n++)
      if (n < 16)
        config_rows.push_back((n * 37 + 5) % 256);
      else
        link_rows.push_back((n * 37 + 5) % 256);
    desc_rows = config_rows;
    foreach (link_rows[n])
      desc_rows.push_back(link_rows[n]);
    peer_rows = desc_rows;
    words = '{32'h00, 32'h5A, 32'hA5, 32'hFF};
    desc_vlans.delete();
    foreach (words[n])
      for (int slice = 0; slice < 16; slice++)
        desc_vlans.push_back(words[n] * 16 + slice);
    vlan_pool = desc_vlans;
    wait_session();
    load_tables(desc_rows, words, random_hash(3'd3), random64() & random64());

    note("mixed traffic for 2500 cycles");
    learn_percent = 40;
    link_percent = 1;
    peer_event_percent = 30;
    peer_link_percent = 3;
    cpu_percent = 3;
    wait_cycles(2500);

    // The peer ends and restarts its session, so the block marks every row
    // and walks them while the window is measured
    note("throughput window: a walk of every row, with learn, link and peer events and register reads");
    cpu_percent = 0;
    link_percent = 0;
    peer_link_percent = 0;
    cpu_drain();
    learn_drain();
    link_drain();
    settle_tables();
    wait_mirror(every_row, 12000, "walk before the throughput window");
    peer_end_session();
    wait_session();
    mirrored = mirror_new;
    learned = learn_transfers;
    links = link_transfers;
    link_percent = 1;
    cpu_reads_only = 2;
    cpu_percent = 1;
    link_wait_longest = 0;
    window_from = cycle;
    wait_cycles(2000);
    window_to = cycle;
    link_waited = link_wait_longest;
    mirrored = mirror_new - mirrored;
    learned = learn_transfers - learned;
    links = link_transfers - links;
    cpu_reads_only = 0;

    note("draining");
    drain_traffic();
    expect_counters(0, 0, 0, 0);
    begin
      bit [63:0] result;
      read_register(REGISTER_COUNTERS, result);
      read_register(REGISTER_ERRORS, result);
    end
    check_sync_register();

    // Count the decisions of the descriptors presented in the window, and the
    // cycles that the block asked the ingress pipeline to leave empty
    busy = 0;
    empty = 0;
    idle = 0;
    decided = 0;
    for (longint c = window_from; c < window_to; c++) begin
      if (slot_at.exists(c))
        empty++;
      else if (both_lanes_at.exists(c) && both_lanes_at[c])
        busy++;
      else
        idle++;
      if (decisions_at.exists(c + 6))
        decided += longint'(decisions_at[c + 6]);
    end
    length = window_to - window_from;
    note($sformatf("throughput window: cycles %0d to %0d, %0d with both lanes busy, %0d empty slots, %0d decisions (%0.3f a cycle with the slots)",
                   window_from, window_to - 1, busy, empty, decided, real'(decided) / real'(length)));
    note($sformatf("in the window: %0d mirror beats, %0d learn events and %0d link events, which waited at most %0d cycles for link_ready",
                   mirrored, learned, links, link_waited));

    // The queue head and the mirror read take turns, so link updates keep going during a walk
    if (link_waited > 1000)
      report_error($sformatf("a link event waited %0d cycles for link_ready during the walk", link_waited));
    if (idle != 0)
      report_error($sformatf("%0d cycles of the window without descriptors on both lanes outside the empty slots", idle));
    if (decided != 2 * busy)
      report_error($sformatf("%0d decisions for %0d cycles with both lanes busy", decided, busy));
    if (mirrored == 0 || learned == 0)
      report_error("no walk or no learn traffic in the throughput window");
    if (16 * empty > length + 16)
      report_error($sformatf("%0d empty slots in %0d cycles, more than one in 16", empty, length));
    if (length - empty < 1000)
      report_error($sformatf("throughput window of %0d cycles besides the empty slots, less than 1000", length - empty));
    else
      $display("FIGURE decisions_per_cycle %0.3f", real'(decided) / real'(length - empty));
  endtask

  task automatic test_tables();
    int         rows [$];
    int         words [$];
    bit [63:0]  result;
    bit [63:0]  row;
    bit [63:0]  known;
    bit [63:0]  order_link_first;
    bit [63:0]  order_members_first;
    bit [15:0]  tag;
    bit [47:0]  members;
    longint     sent;
    note("tables: orphan VLAN read-modify-write, row owners, reads behind updates");

    // Load row and word 0 and every one-bit address, so that a stuck address bit aliases two of them
    range(rows, 0, 15);
    rows.push_back(16);
    rows.push_back(32);
    rows.push_back(40);
    rows.push_back(64);
    rows.push_back(128);
    desc_rows = rows;
    range(peer_rows, 0, 15);
    words.push_back(0);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      words.push_back(1 << bit_index);
    desc_vlans.delete();
    foreach (words[n])
      for (int slice = 0; slice < 16; slice += 5)
        desc_vlans.push_back(words[n] * 16 + slice);
    wait_session();
    load_tables(rows, words, random_hash(3'd1), '0);
    note("frames on every loaded row and orphan word");
    desc_peer_percent = 60;
    wait_cycles(300);
    range(desc_vlans, 32, 47);

    // Orphan VLAN updates, with decisions on the whole word all the time
    note("orphan VLAN updates of VLANs 33, 32 and 47 amid decisions on VLANs 32 to 47");
    desc_peer_percent = 100;
    desc_flood_percent = 0;
    desc_known_percent = 100;
    for (int round = 0; round < 3; round++) begin
      cpu_do(OP_ORPHAN_VLAN, 12'd33, 128'(random64()), result);
      wait_cycles(40);
    end
    cpu_do(OP_ORPHAN_VLAN, 12'd32, 128'(random64()), result);
    cpu_do(OP_ORPHAN_VLAN, 12'd47, 128'(random64()), result);
    wait_cycles(60);

    note("VLAN 33 update amid frames of VLANs 32 to 34, its write slot conflicted once");
    desc_vlans.delete();
    for (int vlan = 32; vlan <= 34; vlan++)
      desc_vlans.push_back(vlan);
    tag = cpu_send(OP_ORPHAN_VLAN, 12'd33, 128'(random64()));
    conflict_next_slot(0);
    conflict_next_slot(3);
    cpu_wait(tag, result);
    wait_cycles(40);
    // Set and then clear every port of one VLAN in each of the 16 slices of
    // word 2, so that every merge position of every bank is decided on
    note("orphan VLAN updates of all 16 VLANs of word 2, every port set and then cleared");
    range(desc_vlans, 32, 47);
    for (int pass = 0; pass < 2; pass++) begin
      for (int vlan = 32; vlan < 48; vlan++)
        void'(cpu_send(OP_ORPHAN_VLAN, 12'(vlan), (pass == 0) ? 128'({64{1'b1}}) : 128'd0));
      cpu_drain();
      wait_cycles(60);
    end
    note("failover mask");
    cpu_do(OP_FAILOVER, 12'd0, 128'(random64()), result);
    wait_cycles(60);
    cpu_do(OP_FAILOVER, 12'd0, 128'd0, result);

    // Row owners on row 5
    note("row 5: link event, member-list write, stale link event, peer live");
    desc_peer_percent = 30;
    desc_rows.delete();
    desc_rows.push_back(5);
    desc_rows.push_back(6);
    row = {2'b00, 4'd3, 1'b1, 1'b0, 8'hFF, 48'h0};
    for (int m = 0; m < 8; m++)
      row[6*m +: 6] = 6'(m + 10);
    cpu_do(OP_ROW, 12'd5, 128'(row), result);
    send_link(8'd5, 8'hF7, 4'd3);
    link_drain();
    settle_tables();
    members = row[47:0];
    members[6*5 +: 6] = 6'd55;
    cpu_do(OP_MEMBERS, 12'd5, {79'd0, 1'b1, members}, result);
    wait_cycles(40);
    row = latest_row(5, known);
    if (known != '1 || row[55:48] != 8'hD7 || row[61:58] != 4'd4)
      report_error($sformatf("model of row 5 after the member-list write is %h", row));
    cpu_do(OP_ROW_READ, 12'd5, '0, result);
    sent = cycle;
    send_link(8'd5, 8'hFF, 4'd3);
    link_drain();
    settle_tables();
    error_event(ERROR_STALE, sent, cycle, 1'b0);
    note("row 5: a stale link event clears member 7 and sets nothing");
    send_link(8'd5, 8'h7F, 4'd3);
    link_drain();
    settle_tables();
    row = latest_row(5, known);
    if (row[55:48] != 8'h57)
      report_error($sformatf("model of row 5 after the stale link event is %h", row));
    send_link(8'd5, 8'h00, 4'd4);
    link_drain();
    settle_tables();
    peer_inject.push_back(link_event_bits(8'd5, 8'h21, 4'd0));
    wait_cycles(200);
    settle_tables();
    row = latest_row(5, known);
    if (!row[56])
      report_error("peer link beat for row 5 not taken");
    members[6*0 +: 6] = 6'd44;
    cpu_do(OP_MEMBERS, 12'd5, {79'd0, 1'b1, members}, result);
    cpu_do(OP_ROW_READ, 12'd5, '0, result);
    if (result[56] != 1'b1 || result[55:48] != 8'h00)
      report_error($sformatf("member-list write changed the up mask or peer-live bit: row %h", result));
    expect_counters(0, 0, 2, 2);
    read_register(REGISTER_COUNTERS, result);
    read_register(REGISTER_ERRORS, result);
    clear_errors(8'hFF);
    read_register(REGISTER_ERRORS, result);

    // A link event of the old version that commits after a member-list write
    // still takes member 0 down
    note("row 7: member 1 replaced, then a link event of the old version reports member 0 down");
    desc_rows.delete();
    desc_rows.push_back(7);
    row = {2'b00, 4'd1, 1'b0, 1'b0, 8'h03, 36'h0, 6'd11, 6'd10};
    cpu_do(OP_ROW, 12'd7, 128'(row), result);
    members = row[47:0];
    members[11:6] = 6'd12;
    tag = cpu_send(OP_MEMBERS, 12'd7, {79'd0, 1'b0, members});
    for (int waited = 0; cpu_beats.size() > 0 && waited < 200; waited++)
      @(posedge clk);
    wait_cycles(10);
    sent = cycle;
    send_link(8'd7, 8'h02, 4'd1);
    cpu_wait(tag, result);
    link_drain();
    settle_tables();
    error_event(ERROR_STALE, sent, cycle, 1'b0);
    read_row_after_learn(7, result);
    if (result[55:48] != 8'h00 || result[61:58] != 4'd2)
      report_error($sformatf("row 7 after the stale link event is %h, expected no member up at version 2", result));
    expect_counters(0, 0, 3, 3);
    read_register(REGISTER_COUNTERS, result);
    read_register(REGISTER_ERRORS, result);
    clear_errors(8'hFF);
    desc_rows.delete();
    desc_rows.push_back(5);
    desc_rows.push_back(6);

    // Read behind a queued update of the same row
    note("row read queued behind a member-list write of row 6");
    members = 48'(random64());
    void'(cpu_send(OP_MEMBERS, 12'd6, {79'd0, 1'b0, members}));
    tag = cpu_send(OP_ROW_READ, 12'd6, '0);
    cpu_wait(tag, result);
    if (result[47:0] != members)
      report_error($sformatf("row read behind the member-list write returned members %h, expected %h", result[47:0], members));

    // Send a link event and a member-list write to one row at once, which may
    // commit in either order, so a mirror beat may show either middle state
    note("row 40: link event and member-list write at once");
    mirror_loose[40] = 1'b1;
    row = {2'b00, 4'd9, 1'b0, 1'b0, 8'hFF, 48'h0};
    for (int m = 0; m < 8; m++)
      row[6*m +: 6] = 6'(m + 20);
    cpu_do(OP_ROW, 12'd40, 128'(row), result);
    wait_cycles(40);
    members = row[47:0];
    members[5:0] = 6'd63;
    order_link_first = row;
    order_link_first[55:48] = 8'h0E;
    order_link_first[61:58] = 4'd10;
    order_link_first[47:0] = members;
    order_members_first = order_link_first;
    order_members_first[55:48] = 8'hFE;
    send_link(8'd40, 8'h0F, 4'd9);
    void'(cpu_send(OP_MEMBERS, 12'd40, {79'd0, 1'b0, members}));
    sent = cycle;
    cpu_drain();
    learn_drain();
    settle_tables();
    error_event(ERROR_STALE, sent, cycle, 1'b1);
    tag = next_tag;
    row_read_choices[int'(tag)].push_back(order_link_first);
    row_read_choices[int'(tag)].push_back(order_members_first);
    void'(cpu_send(OP_ROW_READ, 12'd40, '0));
    cpu_wait(tag, result);
    counters_check = 1'b0;
    read_register(REGISTER_COUNTERS, result);
    if (result[47:32] == 16'd3)
      note("row 40: the link event committed first");
    else
      note("row 40: the member-list write committed first, and the link event was stale");
    cpu_do(OP_ROW, 12'd40, 128'(random_row()), result);
    wait_cycles(100);
    drain_traffic();
    check_sync_register();
  endtask

  // Bring the session up with a replay timeout of the given length and a
  // peer-loss count of 1, and let the peer fall silent at once. The walk
  // picks a row as the session comes up, so its reserved entry ends the
  // session one replay timeout later, at a fixed phase of the slot requests.
  // Lane 0 takes every granted slot when conflict is 0, else only the slot of
  // the request numbered conflict. Returns the requests made while the
  // session was up and the cycles from the last of them to the restart that
  // ended it.
  task automatic withdrawn_read_attempt(int replay, int conflict, output int requests, output longint offset);
    int first;
    int losses;
    bit armed;
    requests = 0;
    offset = -1;
    set_timers(replay, 1);
    if (conflict == 0)
      violate_every_slot = 1;
    peer_end_session();
    peer_silent = 1'b0;
    for (int waited = 0; !block_up; waited++) begin
      if (waited > 2000) begin
        report_error("withdrawn mirror read: the session did not come up");
        violate_every_slot = 0;
        return;
      end
      @(posedge clk);
    end
    peer_silent = 1'b1;
    first = slot_requests;
    losses = losses_seen;
    armed = 1'b0;
    for (int waited = 0; losses_seen == losses; waited++) begin
      if (waited > 2000) begin
        report_error("withdrawn mirror read: the session did not end on the peer-loss count");
        break;
      end
      if (conflict > 0 && !armed && slot_requests - first == conflict) begin
        violate_lanes = 1;
        armed = 1'b1;
      end
      @(posedge clk);
    end
    requests = slot_requests - first;
    offset = loss_cycle - last_request;
    violate_every_slot = 0;
    wait_cycles(20);
  endtask

  // A session that ends between a mirror read's slot request and its slot
  // withdraws the read, but the slot stays granted. The session end moves
  // in steps of 2 cycles against the requests, 16 cycles apart, so one of
  // eight replay timeouts ends it right after a request.
  task automatic test_withdrawn_mirror_read();
    bit [63:0] result;
    int        mirror_count;
    int        mirrored;
    int        requests;
    longint    offset;
    int        chosen;
    int        chosen_requests;
    longint    chosen_offset;
    bit        offset_seen [longint];
    int        violations;
    int        flagged;
    note("withdrawn mirror read: the session ends between a mirror read's slot request and its slot");
    loss_allowed = 1'b1;
    violations = violations_made;
    flagged = slot_error_decisions;

    // End the session with a learn beat that the silent peer never acknowledges
    set_timers(100, 1);
    peer_silent = 1'b1;
    learn_pending.push_back(random_learn_event());
    for (int waited = 0; losses_seen == 0; waited++) begin
      if (waited > 2000) begin
        report_error("withdrawn mirror read: the session did not end on the peer-loss count");
        break;
      end
      @(posedge clk);
    end
    wait_cycles(20);
    read_register(REGISTER_COUNTERS, result);
    mirror_count = int'(result[31:16]);
    mirrored = mirror_new;

    // Sweep the phase with every granted slot taken, so that no mirror read is granted
    chosen = -1;
    for (int replay = 100; replay < 116; replay += 2) begin
      withdrawn_read_attempt(replay, 0, requests, offset);
      note($sformatf("withdrawn mirror read: replay timeout %0d, %0d slot requests, restart %0d cycles after the last",
                     replay, requests, offset));
      read_register(REGISTER_COUNTERS, result);
      if (int'(result[31:16]) != mirror_count || mirror_new != mirrored)
        report_error($sformatf("withdrawn mirror read: %0d mirror beats counted and %0d sent with every mirror read slot taken by a descriptor",
                               int'(result[31:16]) - mirror_count, mirror_new - mirrored));
      offset_seen[offset] = 1'b1;
      if (chosen < 0 || offset < chosen_offset) begin
        chosen = replay;
        chosen_requests = requests;
        chosen_offset = offset;
      end
    end
    if (offset_seen.size() != 8)
      report_error($sformatf("withdrawn mirror read not reached: the session ends fell at %0d phases of the slot requests, expected 8",
                             offset_seen.size()));

    // Repeat the phase that ends the session right after a request, with only that request's slot taken
    note($sformatf("withdrawn mirror read: replay timeout %0d again, lane 0 only in the slot of request %0d", chosen, chosen_requests));
    clear_errors(8'hFF);
    withdrawn_read_attempt(chosen, chosen_requests, requests, offset);
    if (requests != chosen_requests || offset != chosen_offset)
      report_error($sformatf("withdrawn mirror read not reached: %0d slot requests and a restart %0d cycles after the last, %0d and %0d before",
                             requests, offset, chosen_requests, chosen_offset));
    read_register(REGISTER_ERRORS, result);
    if (!result[ERROR_SLOT])
      report_error("withdrawn mirror read: error bit 0 is clear after a descriptor in the granted slot of the withdrawn read");
    if (slot_error_decisions - flagged != violations_made - violations)
      report_error($sformatf("withdrawn mirror read: %0d decisions with slot_error for %0d descriptors sent into granted slots",
                             slot_error_decisions - flagged, violations_made - violations));

    // Bring the session back with the reset timers
    set_timers(4096, 16);
    peer_end_session();
    peer_silent = 1'b0;
    wait_session();
    loss_allowed = 1'b0;
  endtask

  task automatic test_slots();
    int        rows [$];
    bit [63:0] result;
    bit [15:0] tag;
    int        requests;
    int        entries;
    int        plan [$];
    note("slots: descriptors sent into granted slots, request spacing, retried accesses");
    range(rows, 0, 7);
    desc_rows = rows;
    range(desc_vlans, 32, 47);
    range(peer_rows, 0, 7);
    wait_session();
    load_tables(rows, '{2}, random_hash(3'd2), '0);
    plan = '{0, 1, 0, 2, 0, 3, 0, 1, 0, 0, 2, 0, 3, 0};
    for (int n = 0; n < 8; n++)
      void'(cpu_send(OP_ROW, 12'(n), 128'(random_row())));
    for (int n = 0; n < 3; n++)
      void'(cpu_send(OP_MEMBERS, 12'(n), {64'd0, random64()}));
    foreach (plan[n]) begin
      requests = slot_requests;
      for (int waited = 0; slot_requests == requests && waited < 400; waited++)
        @(posedge clk);
      violate_lanes = plan[n];
    end
    cpu_drain();
    settle_tables();
    if (slot_error_decisions != violations_made)
      report_error($sformatf("%0d decisions with slot_error for %0d descriptors sent into granted slots", slot_error_decisions, violations_made));
    note($sformatf("%0d descriptors sent into granted slots, all decided with slot_error", violations_made));
    read_register(REGISTER_ERRORS, result);
    clear_errors(8'h01);
    read_register(REGISTER_ERRORS, result);

    note("conflicted read slot of a member-list write and of an orphan VLAN write");
    tag = cpu_send(OP_MEMBERS, 12'd3, {64'd0, random64()});
    conflict_next_slot(3);
    cpu_wait(tag, result);
    tag = cpu_send(OP_ORPHAN_VLAN, 12'd33, 128'(random64()));
    conflict_next_slot(1);
    cpu_wait(tag, result);

    note("row write with its slot conflicted twice, honoured the third time");
    tag = cpu_send(OP_ROW, 12'd4, 128'(random_row()));
    conflict_next_slot(3);
    conflict_next_slot(2);
    cpu_wait(tag, result);

    note("lane 1 alone in the granted slot of a row write, both lanes reading that row");
    desc_rows.delete();
    desc_rows.push_back(5);
    tag = cpu_send(OP_ROW, 12'd5, 128'(random_row()));
    conflict_next_slot(2);
    cpu_wait(tag, result);
    wait_cycles(40);
    desc_rows = rows;

    note("eight granted slots filled in a row, then honoured");
    for (int n = 0; n < 4; n++) begin
      void'(cpu_send(OP_ROW, 12'(n), 128'(random_row())));
      void'(cpu_send(OP_MEMBERS, 12'(n + 4), {64'd0, random64()}));
    end
    requests = slot_requests;
    violate_every_slot = 3;
    for (int waited = 0; slot_requests - requests < 8 && waited < 1000; waited++)
      @(posedge clk);
    violate_every_slot = 0;
    cpu_drain();
    settle_tables();

    // The sequencer takes the row in cycle q+8, before a descriptor read replaces it
    desc_rows.delete();
    desc_rows.push_back(1);
    desc_rows.push_back(2);
    for (int pass = 0; pass < 2; pass++) begin
      desc_offsets = (pass == 0) ? 32'h20 : 32'h3E0;
      desc_offset_lanes = (pass == 0) ? 1 : 3;
      if (pass == 0)
        note("row 6 updates with descriptors of rows 1 and 2 only in cycle q+5 after each request, on lane 0");
      else
        note("row 6 updates with descriptors of rows 1 and 2 only in cycles q+5 to q+9 after each request, on both lanes");
      cpu_do(OP_MEMBERS, 12'd6, {64'd0, random64()}, result);
      send_link(8'd6, 8'(random32()), row_version(6));
      link_drain();
      read_row_after_learn(6, result);
      entries = tables.receive_count;
      peer_inject.push_back(link_event_bits(8'd6, 8'(pass + 1), 4'd0));
      for (int waited = 0; tables.receive_count == entries && waited < 400; waited++)
        @(posedge clk);
      cpu_do(OP_ROW_READ, 12'd6, '0, result);
      if (result[56] != 1'b1)
        report_error($sformatf("peer link beat for row 6 did not set peer-live: row %h", result));
    end

    note("row 6 writes with descriptors of row 6 in cycles q+3 and q+5 on both lanes");
    desc_rows.delete();
    desc_rows.push_back(6);
    desc_offsets = 32'h28;
    desc_offset_lanes = 3;
    for (int n = 0; n < 3; n++)
      cpu_do(OP_ROW, 12'd6, 128'(random_row()), result);
    desc_offsets = 0;
    desc_rows = rows;
    wait_cycles(20);

    // A cancelled mirror read must leave its bit set and its entry unfilled,
    // because the lanes read another row in that slot
    note("rows 0 to 7 written and mirrored with half the slots conflicted on both lanes");
    wait_mirror(every_row, 12000, "walk before the conflicted mirror reads");
    write_rows(rows);
    for (int n = 0; n < 24; n++) begin
      requests = slot_requests;
      for (int waited = 0; slot_requests == requests && waited < 400; waited++)
        @(posedge clk);
      if (chance(50))
        violate_lanes = 3;
    end
    cpu_drain();
    settle_tables();
    wait_mirror(rows, 6000, "rows 0 to 7 after the conflicted slots");

    note("idle: no slot requests without pending updates or rows to mirror");
    wait_mirror(every_row, 12000, "walk before the idle check");
    wait_cycles(40);
    requests = slot_requests;
    wait_cycles(300);
    if (slot_requests != requests)
      report_error($sformatf("%0d slot requests with no update queued", slot_requests - requests));
    test_withdrawn_mirror_read();
    drain_traffic();
    check_sync_register();
  endtask

  task automatic test_sync();
    int        south_beats;
    int        north_beats;
    int        responses;
    int        rows [$];
    bit [63:0] result;
    note("sync: handshake, ordered delivery both ways, tx_ready drops, round-robin under a busy peer");
    strict_sequence = 1'b1;
    range(rows, 0, 15);
    desc_rows = rows;
    range(link_rows, 8, 15);
    range(peer_rows, 0, 15);
    desc_vlans.push_back(0);
    wait_session();
    if (restart_after_reset < 0 || restart_after_reset > reset_end + 4 + longint'(restart_grace))
      report_error("no restart sent right after reset");
    load_tables(rows, '{0}, random_hash(3'd4), '0);
    wait_mirror(every_row, 12000, "first walk");

    // Mirror reads take slots that updates had before, so the receive side
    // backs up now and then at this load. The peer waits longer before it
    // replays, so that a replay shows a lost or misordered beat only.
    peer_timeout = 200;

    note("both directions at once");
    learn_percent = 50;
    link_percent = 1;
    peer_event_percent = 40;
    peer_link_percent = 1;
    cpu_percent = 1;
    cpu_reads_only = 1;
    wait_cycles(1500);

    note("tx_ready random at 50%");
    tx_ready_percent = 50;
    wait_cycles(1000);
    tx_ready_percent = 100;

    note("the peer sends a beat in every cycle, once the first walk is over");
    wait_mirror(every_row, 12000, "walk before the busy peer");
    peer_event_percent = 100;
    peer_link_percent = 0;
    learn_percent = 60;
    link_percent = 0;
    cpu_percent = 3;
    measure_fairness = 1'b1;
    south_beats = peer_beats_sent;
    north_beats = north_syncs + north_acks + north_responses;
    responses = north_responses;
    wait_cycles(1200);
    measure_fairness = 1'b0;
    note($sformatf("busy peer: %0d peer beats in 1200 cycles; the block sent %0d beats, %0d of them responses; at most %0d other beats between sync beats",
                   peer_beats_sent - south_beats, north_syncs + north_acks + north_responses - north_beats,
                   north_responses - responses, max_non_sync_run));
    if (peer_beats_sent - south_beats < 1000 || north_responses == responses)
      report_error("the busy-peer phase did not load both streams");
    if (max_non_sync_run > 3)
      report_error($sformatf("sync beats waited behind %0d other beats, round-robin allows 2", max_non_sync_run));
    drain_traffic();
    if (peer_naks_sent != 0 || north_naks != 0 || north_replays != 0 || peer_replays != 0)
      report_error($sformatf("lossless session saw %0d and %0d negative acknowledges and %0d and %0d replays",
                             peer_naks_sent, north_naks, north_replays, peer_replays));
    peer_timeout = 48;
    expect_counters(0, 0, 0, 0);
    read_register(REGISTER_COUNTERS, result);
    read_register(REGISTER_ERRORS, result);
    check_sync_register();
  endtask

  // Beat s+1 arrives ahead of rx_next s and beat s follows, with the north
  // stream held, so the negative acknowledge leaves carrying s+1. Beat s+3
  // then arrives ahead of s+1, for which that negative acknowledge counts.
  // The bench sends the peer's beats itself, with the peer model paused so
  // that it does not replay before beat s+3 arrives.
  task automatic test_nak_per_value();
    bit [15:0]    first;
    bit [79:0]    events [4];
    north_entry_t beats [$];
    int           naks;
    int           carried;
    note("negative acknowledge: beat s+1 ahead, then beat s, north stream held, then beat s+3 ahead");

    // Let the queue drain first, because the receive side may still stall
    // on peer link beats of the lossy phase and owe control beats for them
    settle_tables();
    wait_cycles(100);
    first = block_rx_next;
    if (first != peer_next_seq)
      report_error($sformatf("negative acknowledge: rx_next %0d is not the peer's next sequence number %0d", first, peer_next_seq));
    block_north();

    // Number four peer events as if they had been sent
    peer_enabled = 1'b0;
    for (int n = 0; n < 4; n++) begin
      events[n] = learn_event_bits(48'(random64()), 12'd11, 6'(n), 12'd0);
      peer_buffer[int'(first + 16'(n))] = events[n];
    end
    peer_next_seq = first + 16'd4;
    peer_tx_ptr = first + 16'd4;

    // Deliver beat s+1, then beat s
    south_deliver(sync_beat(first + 16'd1, peer_rx_next, events[1]));
    south_deliver(sync_beat(first, peer_rx_next, events[0]));
    wait_cycles(20);

    // Release the north stream and wait for the negative acknowledge
    naks = north_naks;
    release_north();
    for (int waited = 0; north_naks == naks && waited < 200; waited++)
      @(posedge clk);
    wait_cycles(10);

    // Deliver beat s+3, ahead of rx_next s+1
    south_deliver(sync_beat(first + 16'd3, peer_rx_next, events[3]));
    wait_cycles(60);
    beats_after_fill(beats);
    naks = count_type(beats, MESSAGE_NAK);
    carried = 0;
    foreach (beats[n])
      if (beats[n].message == MESSAGE_NAK && beats[n].ack == first + 16'd1)
        carried++;
    note($sformatf("negative acknowledge: %0d sent, %0d of them carrying %0d", naks, carried, first + 16'd1));
    if (naks != 1 || carried != 1)
      report_error($sformatf("negative acknowledge: %0d sent, %0d of them carrying rx_next %0d, expected exactly one carrying %0d",
                             naks, carried, first + 16'd1, first + 16'd1));

    // Hand the peer the negative acknowledge that it missed, so that it replays from s+1
    peer_enabled = 1'b1;
    peer_receive(ack_beat(MESSAGE_NAK, first + 16'd1));
    drain_traffic();
  endtask

  task automatic test_loss();
    int        rows [$];
    bit [63:0] result;
    note("loss: dropped, duplicated and delayed beats both ways");
    range(rows, 0, 15);
    desc_rows = rows;
    range(link_rows, 8, 15);
    range(peer_rows, 0, 15);
    desc_vlans.push_back(0);
    wait_session();
    set_timers(32, 16);
    load_tables(rows, '{0}, random_hash(3'd5), '0);

    // While a walk runs the queue gets every second slot, and a full queue
    // holds the acknowledgements behind it on the south stream. With a 32-cycle
    // replay timeout the lossy phase therefore starts after the first walk.
    wait_mirror(every_row, 12000, "first walk");
    drop_percent = 5;
    duplicate_percent = 5;
    delay_percent = 5;
    learn_percent = 40;
    link_percent = 1;
    peer_event_percent = 30;
    peer_link_percent = 3;
    cpu_percent = 1;
    cpu_reads_only = 1;
    wait_cycles(2000);

    note("acknowledge and negative acknowledge outside the window, and a stale restart answer");
    for (int n = 0; n < 4; n++) begin
      channel_put(1'b0, ack_beat(MESSAGE_ACK, block_base + 16'd1000));
      channel_put(1'b0, ack_beat(MESSAGE_NAK, block_base - 16'd700));
      channel_put(1'b0, answer_beat(peer_base - 16'd5, block_restart_seq));
      wait_cycles(150);
    end
    wait_cycles(1000);
    drain_traffic();
    note($sformatf("%0d faults injected, %0d replayed beats, %0d and %0d negative acknowledges",
                   faults_injected, north_replays, north_naks, peer_naks_sent));
    if (north_replays == 0 || north_naks == 0)
      report_error("the lossy link caused no replay or no negative acknowledge");
    if (losses_seen != 0)
      report_error("the session ended on the lossy link");
    test_nak_per_value();
    expect_counters(0, 0, 0, 0);
    read_register(REGISTER_COUNTERS, result);
    read_register(REGISTER_ERRORS, result);
    check_sync_register();
  endtask

  task automatic test_restart();
    int           silences [$];
    int           rows [$];
    int           stale [$];
    bit [63:0]    result;
    north_entry_t beats [$];
    int           answer_position;
    int           ack_position;
    int           sync_position;
    int           sent;
    bit [15:0]    echo;
    bit [127:0]   stale_answer;
    note("restart: the peer restarts, the block resets, then both at once");
    silences = '{60, 7, 130, 25};
    range(rows, 0, 15);
    desc_rows = rows;
    range(link_rows, 8, 15);
    range(peer_rows, 0, 15);
    desc_vlans.push_back(0);
    wait_session();
    load_tables(rows, '{0}, random_hash(3'd6), '0);
    learn_percent = 40;
    link_percent = 1;
    peer_event_percent = 30;
    peer_link_percent = 3;
    wait_cycles(600);

    cpu_percent = 4;
    cpu_reads_only = 2;
    foreach (silences[n]) begin
      note($sformatf("peer goes silent for %0d cycles and restarts", silences[n]));
      learn_percent = 60;
      peer_silent = 1'b1;
      wait_cycles(silences[n]);
      peer_restart();
      wait_session();
      learn_percent = 40;
      wait_cycles(150 + random_below(150));
    end
    cpu_percent = 0;

    // The peer's sync beat makes an acknowledge due, and its restart an answer
    note("sync beat and restart from the peer in consecutive cycles, north stream held");
    drain_traffic();
    block_north();
    sent = peer_beats_sent;
    peer_inject.push_back(learn_event_bits(48'(random64()), 12'd7, 6'd3, 12'd0));
    for (int waited = 0; peer_beats_sent == sent && waited < 100; waited++)
      @(posedge clk);
    peer_restart();
    wait_cycles(25);
    release_north();
    wait_cycles(60);
    beats_after_fill(beats);
    // The restart marks every row, so a mirror beat may carry the acknowledgement instead
    answer_position = first_of_type(beats, MESSAGE_ANSWER);
    ack_position = first_of_type(beats, MESSAGE_ACK);
    sync_position = first_of_type(beats, MESSAGE_SYNC);
    if (ack_position < 0 || (sync_position >= 0 && sync_position < ack_position))
      ack_position = sync_position;
    if (answer_position < 0)
      report_error("no restart answer left after the north stream was released");
    else if (ack_position < 0)
      report_error("no acknowledgement followed the answer, so the order of the two was not tried");
    else if (ack_position < answer_position)
      report_error("an acknowledgement left ahead of the owed restart answer");
    wait_session();

    // An older restart on the link, then the peer's own, both before the first answer can leave
    note("two restarts back to back, north stream held: one answer, with the second echo");
    drain_traffic();
    block_north();
    echo = peer_next_seq;
    south_queue.push_back(restart_beat(echo + 16'd256));
    peer_end_session();
    wait_cycles(25);
    release_north();
    wait_cycles(60);
    beats_after_fill(beats);
    answer_position = first_of_type(beats, MESSAGE_ANSWER);
    if (count_type(beats, MESSAGE_ANSWER) != 1 || answer_position < 0)
      report_error($sformatf("%0d restart answers to two restarts owed at once, expected 1", count_type(beats, MESSAGE_ANSWER)));
    else if (beats[answer_position].ack != echo)
      report_error($sformatf("restart answer echoes %0d, expected the newer restart %0d", beats[answer_position].ack, echo));
    if (count_type(beats, MESSAGE_ACK) + count_type(beats, MESSAGE_NAK) != 0)
      report_error("an acknowledge left after two restarts, which make none due");
    wait_session();

    // A negative acknowledge carries rx_next, so it also settles the
    // acknowledge owed for the beat taken before it. The peer's replay
    // timeout is stretched, because a replayed duplicate would owe another.
    note("sync beat in order and one ahead of it, north stream held: a negative acknowledge and no acknowledge");
    drain_traffic();
    peer_timeout = 1000;
    block_north();
    sent = peer_beats_sent;
    peer_inject.push_back(learn_event_bits(48'(random64()), 12'd7, 6'd4, 12'd0));
    for (int waited = 0; peer_beats_sent == sent && waited < 100; waited++)
      @(posedge clk);
    wait_cycles(20);
    south_deliver(sync_beat(block_rx_next + 16'd5, peer_rx_next, learn_event_bits(48'(random64()), 12'd7, 6'd5, 12'd0)));
    wait_cycles(20);
    release_north();
    wait_cycles(60);
    beats_after_fill(beats);
    if (count_type(beats, MESSAGE_NAK) != 1)
      report_error($sformatf("%0d negative acknowledges for one sync beat ahead of rx_next, expected 1", count_type(beats, MESSAGE_NAK)));
    if (count_type(beats, MESSAGE_ACK) != 0)
      report_error("an acknowledge left after the negative acknowledge that carried the same rx_next");
    peer_timeout = 48;
    learn_percent = 40;
    link_percent = 1;
    peer_event_percent = 30;
    peer_link_percent = 3;
    wait_cycles(300);

    // A second answer to the block's last restart echoes 0, as every first
    // restart after a reset does, so only the quiet time keeps it out
    note("block reset in mid-session, with a second answer to its last restart and an acknowledge delivered in the quiet time");
    stale_answer = peer_last_answer;
    if (stale_answer[126:123] != MESSAGE_ANSWER || stale_answer[106:91] != 16'd0)
      report_error("the peer has not answered a restart of 0 to repeat");
    reset_block(4);
    wait_cycles(20);
    south_deliver(stale_answer);

    // Change the timers meanwhile, which must not shorten the quiet time
    set_timers(64, 16);
    south_deliver(ack_beat(MESSAGE_ACK, 16'd1));
    wait_cycles(20);
    sync_check = 1'b1;
    sync_expected = '0;
    read_register(REGISTER_SYNC, result);
    sync_check = 1'b0;
    wait_session();
    note($sformatf("first restart after the reset in cycle %0d, %0d cycles after the reset ended", restart_after_reset,
                   restart_after_reset - reset_end));
    set_timers(4096, 16);
    rewrite_unknown(rows);
    load_tables('{}, '{0}, random_hash(3'd6), '0);
    wait_cycles(600);

    note("block reset and peer restart at once");
    reset_pending = 3;
    peer_restart();
    wait_cycles(20);
    wait_session();
    rewrite_unknown(rows);
    load_tables('{}, '{0}, random_hash(3'd6), '0);
    wait_cycles(600);
    drain_traffic();
    read_register(REGISTER_ERRORS, result);
    check_sync_register();
  endtask

  task automatic test_peer_loss();
    int           rows [$];
    bit [63:0]    result;
    int           restarts;
    int           stalled;
    int           learn_before;
    int           learn_unmirrored;
    longint       silent_from;
    north_entry_t beats [$];
    int           answer_position;
    int           restart_position;
    int           sent;
    int           losses;
    bit [15:0]    tag;
    bit [15:0]    echo;
    bit [15:0]    restart_seq;
    longint       answer_from;
    note("peer_loss: the session ends on the peer-loss count and comes back");
    range(rows, 0, 15);
    desc_rows = rows;
    range(link_rows, 8, 15);
    desc_vlans.push_back(0);
    wait_session();
    set_timers(600, 0);
    load_tables(rows, '{0}, random_hash(3'd7), '0);

    // Replays read the replay buffer ahead of new beats, so the replay
    // timeout must outlast the filling of the window
    note("peer silent; learn events fill the window");
    loss_allowed = 1'b1;
    peer_silent = 1'b1;
    silent_from = cycle;
    learn_percent = 100;
    link_percent = 0;
    stalled = 0;
    for (int waited = 0; stalled < 40 && losses_seen == 0; waited++) begin
      stalled = (learn_ready !== 1'b1) ? stalled + 1 : 0;
      if (waited > 1500)
        break;
      @(posedge clk);
    end
    if (stalled < 40)
      report_error("learn input did not stall with the window full");
    read_register(REGISTER_SYNC, result);
    if (16'(result[15:0] - result[31:16]) != 16'd256)
      report_error($sformatf("learn input stalled with next_seq %0d and base %0d", result[15:0], result[31:16]));

    // Every event from here on is taken after the session ends, and up to
    // three taken earlier still wait in the input buffers
    learn_percent = 0;
    learn_before = learn_transfers;
    send_link(8'd8, 8'h00, row_version(8));
    for (int waited = 0; losses_seen == 0; waited++) begin
      if (waited > 2500) begin
        report_error("session did not end on the peer-loss count");
        break;
      end
      @(posedge clk);
    end

    // A peer-loss count of 0 is taken as 1, so one replay timeout ends the session
    note($sformatf("session ended %0d cycles after the peer fell silent, with a 600-cycle timeout and a loss count of 0",
                   loss_cycle - silent_from));
    if (loss_cycle - silent_from < 590 || loss_cycle - silent_from > 700)
      report_error("the session did not end on the first replay timeout");

    note("session down: learn events unmirrored, link events applied locally");
    learn_drain();
    link_drain();
    settle_tables();

    // A replay timeout below 16 is taken as 16, and takes effect when the running one expires
    set_timers(5, 16);
    wait_cycles(650);
    restarts = north_restarts;
    learn_percent = 60;
    link_percent = 3;
    wait_cycles(320);
    learn_percent = 0;
    link_percent = 0;
    note($sformatf("%0d restarts in 320 cycles of waiting with a replay timeout of 5", north_restarts - restarts));
    if (north_restarts - restarts < 18 || north_restarts - restarts > 21)
      report_error("restarts while waiting do not repeat every 16 cycles");
    learn_drain();
    link_drain();
    settle_tables();
    learn_unmirrored = learn_transfers - learn_before;

    note("peer returns");
    peer_restart();
    wait_session();
    wait_cycles(20);
    learn_percent = 40;
    link_percent = 1;
    wait_cycles(400);
    drain_traffic();
    expect_counters(learn_unmirrored, learn_unmirrored + 3, 0, 0);
    read_register(REGISTER_COUNTERS, result);
    read_register(REGISTER_ERRORS, result);
    check_sync_register();
    counters_check = 1'b0;

    // The block takes a peer beat and drops one ahead of it while the north
    // stream is held, so an acknowledge and a negative acknowledge are still
    // owed when one replay timeout ends the session
    note("acknowledge and negative acknowledge owed when the session ends, north stream held");
    set_timers(16, 1);
    losses = losses_seen;
    block_north();
    sent = peer_beats_sent;
    peer_inject.push_back(learn_event_bits(48'(random64()), 12'd9, 6'd4, 12'd0));
    for (int waited = 0; peer_beats_sent == sent && waited < 100; waited++)
      @(posedge clk);
    wait_cycles(20);
    south_deliver(sync_beat(block_rx_next + 16'd5, peer_rx_next, learn_event_bits(48'(random64()), 12'd9, 6'd8, 12'd0)));
    learn_pending.push_back(learn_event_bits(48'(random64()), 12'd9, 6'd5, 12'd0));
    learn_drain();
    wait_cycles(60);

    // Keep the peer from answering for a while, so that an acknowledge sent
    // while waiting cannot hide behind the new session
    peer_silent = 1'b1;
    release_north();
    wait_cycles(100);
    answer_from = cycle;
    peer_silent = 1'b0;
    wait_session();
    restore_timers();
    beats_after_fill(beats);
    restart_position = first_of_type(beats, MESSAGE_RESTART);
    if (restart_position < 0 || losses_seen != losses + 1)
      report_error("the session did not end once while the north stream was held");
    for (int n = 0; n < beats.size() && beats[n].cycle < answer_from; n++)
      if (beats[n].message != MESSAGE_RESTART)
        report_error($sformatf("beat of type %0d sent while waiting for the peer's answer, only restarts may leave", beats[n].message));

    // The block owes an answer when the session ends, so the answer must
    // carry the base that the session end left. The peer sends its restart
    // once, because a repeat would renew the answer owed after the session end.
    note("restart answer owed across a session end, north stream held");
    drain_traffic();
    set_timers(16, 1);
    losses = losses_seen;
    block_north();
    echo = peer_next_seq;
    sent = peer_beats_sent;
    peer_end_session();
    for (int waited = 0; peer_beats_sent == sent && waited < 100; waited++)
      @(posedge clk);
    peer_silent = 1'b1;
    wait_cycles(20);
    learn_pending.push_back(learn_event_bits(48'(random64()), 12'd9, 6'd6, 12'd0));
    learn_drain();
    wait_cycles(40);
    tag = cpu_send(OP_REGISTER, 12'(REGISTER_SYNC), '0);
    wait_cycles(40);
    peer_silent = 1'b0;
    release_north();
    cpu_wait(tag, result);
    for (int waited = 0; losses_seen == losses && waited < 200; waited++)
      @(posedge clk);
    wait_session();
    restore_timers();
    beats_after_fill(beats);
    answer_position = first_of_type(beats, MESSAGE_ANSWER);
    restart_position = first_of_type(beats, MESSAGE_RESTART);
    note($sformatf("sync register while held: up %0d, rx_next %0d, base %0d, next_seq %0d", result[48], result[47:32], result[31:16], result[15:0]));
    if (result[48] || result[31:16] != result[15:0])
      report_error($sformatf("sync register reads %h while held, expected a session that ended with its window freed", result));
    if (answer_position < 0 || restart_position < 0) begin
      report_error("the owed answer or the restart after the session end did not leave");
    end else begin
      if (beats[answer_position].seq != result[31:16] || beats[answer_position].ack != echo)
        report_error($sformatf("restart answer carries base %0d and echo %0d, expected the base %0d of the sync register and %0d",
                               beats[answer_position].seq, beats[answer_position].ack, result[31:16], echo));
      if (beats[restart_position].seq != result[31:16])
        report_error($sformatf("restart carries %0d, expected %0d", beats[restart_position].seq, result[31:16]));
      if (restart_position < answer_position)
        report_error("the restart left ahead of the owed answer");
    end

    // The restart timeout passes while the north stream is held, and then
    // the peer's answer arrives: the restart still due must never leave
    note("restart due when the peer's answer arrives, north stream held");
    set_timers(200, 1);
    drain_traffic();
    peer_silent = 1'b1;
    losses = losses_seen;
    learn_pending.push_back(learn_event_bits(48'(random64()), 12'd9, 6'd7, 12'd0));
    for (int waited = 0; losses_seen == losses; waited++) begin
      if (waited > 1000) begin
        report_error("session did not end on the peer-loss count");
        break;
      end
      @(posedge clk);
    end
    block_north();
    restarts = north_restarts;
    restart_seq = block_restart_seq;
    loss_allowed = 1'b0;
    while (cycle < loss_cycle + 240)
      @(posedge clk);
    south_deliver(answer_beat(16'h2345, restart_seq + 16'd7));
    south_deliver(answer_beat(16'h1234, restart_seq));
    wait_cycles(20);
    release_north();
    wait_cycles(100);
    beats_after_fill(beats);
    if (north_restarts != restarts)
      report_error($sformatf("%0d restarts sent after the peer's answer", north_restarts - restarts));
    // The new session marks every row, so next_seq may already be ahead
    sync_check = 1'b1;
    sync_ahead = 1'b1;
    sync_expected = {1'b1, 16'h1234, restart_seq, restart_seq};
    read_register(REGISTER_SYNC, result);
    sync_check = 1'b0;
    sync_ahead = 1'b0;
    loss_allowed = 1'b1;
    peer_restart();
    wait_session();
    set_timers(600, 16);
    drain_traffic();
    read_register(REGISTER_ERRORS, result);
    check_sync_register();
  endtask

  function automatic int count_row(int values [$], int row);
    int count;
    count = 0;
    foreach (values[n])
      if (values[n] == row)
        count++;
    return count;
  endfunction

  // Make a row the walk's last pick, so that the next walk reads the rest of
  // its group of 16 while the row waits at the end
  task automatic set_last_pick(int row);
    bit [63:0] result;
    cpu_do(OP_ROW, 12'(row), 128'(random_row()), result);
    wait_mirror('{row}, 6000, $sformatf("row %0d as the last pick", row));
  endtask

  // Fill the replay window with learn beats while the peer holds its acknowledgements
  task automatic fill_window();
    int free;
    peer_hold_acks = 1'b1;
    free = 256 - int'(16'(next_new_seq - block_base));
    repeat (free)
      learn_pending.push_back(random_learn_event());
    for (int waited = 0; learn_pending.size() > 0 || learn_holding || 16'(next_new_seq - block_base) != 16'd256; waited++) begin
      if (waited > 2000) begin
        report_error($sformatf("the replay window did not fill: %0d beats unacknowledged", 16'(next_new_seq - block_base)));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Send a link event, wait for the first slot request after the block has
  // taken it (its read slot), then acknowledge enough beats to free the given
  // number of window entries. Returns the cycle in which the decisions first
  // show the event's write.
  task automatic link_then_free(int row, bit [7:0] mask, int entries, output longint write_seen);
    int        links;
    int        requests;
    bit [15:0] ack;
    write_seen = -1;
    links = link_transfers;
    send_link(row, mask, row_version(row));
    for (int waited = 0; link_transfers == links; waited++) begin
      if (waited > 200) begin
        report_error($sformatf("link event on row %0d not taken", row));
        return;
      end
      @(posedge clk);
    end
    requests = slot_requests;
    for (int waited = 0; slot_requests == requests; waited++) begin
      if (waited > 200) begin
        report_error($sformatf("no slot request after the link event on row %0d", row));
        return;
      end
      @(posedge clk);
    end
    ack = block_base + 16'(entries);
    south_queue.push_back(ack_beat(MESSAGE_ACK, ack));
    peer_ack_sent = ack;
    for (int waited = 0; tables.link_committed() != tables.link_count; waited++) begin
      if (waited > 400) begin
        report_error($sformatf("the link event on row %0d was not seen committed", row));
        return;
      end
      @(posedge clk);
    end
    write_seen = cycle;
  endtask

  // Mirror beats of a row in the log, with the cycle and mask of the first
  function automatic int row_beats(int row, output longint first_cycle, output bit [7:0] first_mask);
    int count;
    count = 0;
    first_cycle = -1;
    first_mask = '0;
    foreach (mirror_rows[n])
      if (mirror_rows[n] == row) begin
        if (count == 0) begin
          first_cycle = mirror_cycles[n];
          first_mask = mirror_masks[n];
        end
        count++;
      end
    return count;
  endfunction

  // Read a row back and compare it with the model, which holds every update merged
  task automatic check_merged_row(int row, string stage);
    bit [63:0] result;
    bit [63:0] value;
    bit [63:0] known;
    cpu_do(OP_ROW_READ, 12'(row), '0, result);
    value = latest_row(row, known);
    if (((result ^ value) & known) != '0)
      report_error($sformatf("L9: row %0d reads %h after %s, expected the update's merge %h", row, result, stage, value));
    else
      note($sformatf("row %0d holds the update's merge, up mask %h", row, result[55:48]));
  endtask

  // Mirror reads around the two slots of a link update, with the window held
  // full so that the block picks rows only when the bench frees entries
  task automatic test_mirror_around_update();
    bit [63:0] row;
    bit [63:0] known;
    bit [7:0]  old_mask;
    bit [7:0]  new_mask;
    longint    write_seen;
    longint    first_cycle;
    longint    other_cycle;
    bit [7:0]  first_mask;
    bit [7:0]  other_mask;
    int        beats;
    int        others;

    // L9: row 42 alone is marked, and one freed entry lets the walk pick it
    // while the event's read slot passes. The mirror read then goes ahead of
    // the write slot, because the queue had the last slot.
    note("L9: a mirror read of row 42 between the read and the write of a link update of row 42");
    fill_window();
    row = latest_row(42, known);
    send_link(42, row[55:48] ^ 8'h3C, row_version(42));
    link_drain();
    settle_tables();
    row = latest_row(42, known);
    old_mask = row[55:48];
    new_mask = old_mask ^ 8'hC3;
    mirror_rows.delete();
    mirror_cycles.delete();
    mirror_masks.delete();
    mirror_logging = 1'b1;
    link_then_free(42, new_mask, 1, write_seen);
    for (int waited = 0; count_row(mirror_rows, 42) == 0 && waited < 600; waited++)
      @(posedge clk);
    beats = row_beats(42, first_cycle, first_mask);
    if (write_seen < 0 || beats != 1 || first_cycle > write_seen || first_mask != old_mask)
      report_error($sformatf("directed case of L9 not reached: row 42 left %0d times (first in cycle %0d, mask %h), the write of mask %h over %h seen in cycle %0d",
                             beats, first_cycle, first_mask, new_mask, old_mask, write_seen));
    else
      note($sformatf("L9: row 42 left in cycle %0d with mask %h, the write of mask %h was seen in cycle %0d",
                     first_cycle, first_mask, new_mask, write_seen));
    check_merged_row(42, "a mirror read of row 42 between the read and the write of its link update");
    drain_traffic();
    wait_mirror('{42}, 6000, "row 42 after the write");
    mirror_logging = 1'b0;

    // L7: with rows 40 and 41 marked and row 41 the last pick, two freed
    // entries let the walk pick row 40, then row 41 as soon as row 40 has been
    // read. The read of row 41 waits for the write slot of the event, which
    // the queue holds because the mirror had the last slot.
    note("L7: a link event on row 41 whose write lands between the pick of row 41 and its mirror read");
    set_last_pick(41);
    fill_window();
    for (int n = 0; n < 2; n++) begin
      row = latest_row(40 + n, known);
      send_link(40 + n, row[55:48] ^ 8'h3C, row_version(40 + n));
    end
    link_drain();
    settle_tables();
    row = latest_row(41, known);
    old_mask = row[55:48];
    new_mask = old_mask ^ 8'hC3;
    mirror_rows.delete();
    mirror_cycles.delete();
    mirror_masks.delete();
    mirror_logging = 1'b1;
    link_then_free(41, new_mask, 2, write_seen);
    for (int waited = 0; count_row(mirror_rows, 41) == 0 && waited < 600; waited++)
      @(posedge clk);
    others = row_beats(40, other_cycle, other_mask);
    beats = row_beats(41, first_cycle, first_mask);
    if (write_seen < 0 || others != 1 || beats != 1 || other_cycle > write_seen || first_cycle < write_seen || first_mask != new_mask)
      report_error($sformatf("directed case of L7 not reached: row 40 left %0d times (first in cycle %0d), row 41 %0d times (first in cycle %0d, mask %h), the write of mask %h seen in cycle %0d",
                             others, other_cycle, beats, first_cycle, first_mask, new_mask, write_seen));
    else
      note($sformatf("L7: row 40 left in cycle %0d, the write of row 41 was seen in cycle %0d, row 41 left in cycle %0d with mask %h",
                     other_cycle, write_seen, first_cycle, first_mask));
    check_merged_row(41, "a mirror read of row 40 between the read and the write of its link update");
    drain_traffic();
    wait_cycles(300);
    mirror_logging = 1'b0;
    beats = row_beats(41, first_cycle, first_mask);
    if (beats != 1)
      report_error($sformatf("L7: row 41 left %0d times after a write that landed between its pick and its mirror read, expected once", beats));
  endtask

  task automatic test_mirror();
    int        rows [$];
    bit [63:0] result;
    bit [63:0] row;
    bit [63:0] known;
    bit [47:0] members;
    bit [7:0]  mask;
    int        stalled;
    int        links;
    int        mirrored;
    int        learned;
    int        stale_beats;
    longint    sent;
    longint    last_sent;
    north_entry_t beats [$];
    note("mirror: the peer's copy of the local link state after restarts, resets, session loss and writes of every kind");
    range(rows, 0, 15);
    desc_rows = rows;
    range(link_rows, 8, 15);
    range(config_rows, 0, 7);
    range(peer_rows, 0, 15);
    desc_vlans.push_back(0);
    wait_session();

    // Write every row, so that every mirror beat can be checked
    load_tables(every_row, '{0}, random_hash(3'd2), '0);
    settle_tables();
    wait_mirror(every_row, 12000, "walk after loading");
    test_mirror_around_update();
    foreach (link_rows[n])
      send_link(link_rows[n], 8'(random32()) | 8'h01, row_version(link_rows[n]));
    link_drain();
    settle_tables();
    wait_mirror(every_row, 12000, "walk after the link events");

    // R15: the peer restarts while the block stays up, so only the restart can
    // tell the block to send every row again. With nothing else going on, the
    // walk takes the rows in order from one past its last pick.
    note("R15: the peer restarts and loses its copy while the block stays up");
    set_last_pick(160);
    mirror_rows.delete();
    mirror_cycles.delete();
    mirror_logging = 1'b1;
    peer_restart();
    wait_mirror(every_row, 12000, "R15 after a restart of the peer");
    mirror_logging = 1'b0;
    if (mirror_rows.size() < 256) begin
      report_error($sformatf("R15: %0d mirror beats after the restart, expected 256", mirror_rows.size()));
    end else begin
      for (int n = 1; n < 256; n++)
        if (mirror_rows[n] != (mirror_rows[n-1] + 1) % 256) begin
          report_error($sformatf("walk order: row %0d followed row %0d", mirror_rows[n], mirror_rows[n-1]));
          break;
        end
      note($sformatf("walk of 256 rows from row %0d: %0d cycles from the first mirror beat to the last", mirror_rows[0],
                     mirror_cycles[255] - mirror_cycles[0]));
      if (mirror_cycles[255] - mirror_cycles[0] < 255 * 16)
        report_error("the walk used read slots less than 16 cycles apart");
    end

    // R15 and S2: the block is reset while peer-live updates are queued. The
    // peer sends every row again when it sees the block's restart, and the
    // block sends every row once the new session is up.
    note("R15: block reset while peer link beats for rows 0 to 7 wait in the update queue");
    peer_mirror = 1'b1;
    for (int n = 0; n < 16; n++)
      peer_inject.push_back(link_event_bits(8'(n), (n % 3 == 0) ? 8'h00 : 8'(random32()) | 8'h02, 4'd0));
    for (int waited = 0; peer_inject.size() > 0 || peer_base != peer_next_seq; waited++) begin
      if (waited > 2000)
        break;
      @(posedge clk);
    end
    settle_tables();
    if (peer_live_misses("R15 before the reset") != 0)
      report_error("R15: peer-live bits differ before the reset");
    links = tables.receive_count;
    for (int n = 0; n < 8; n++)
      peer_inject.push_back(link_event_bits(8'(n), (peer_state[n] == 8'd0) ? 8'h24 : 8'h00, 4'd0));
    for (int waited = 0; tables.receive_count < links + 3 && waited < 400; waited++)
      @(posedge clk);
    reset_block(3);
    wait_cycles(40);
    rewrite_unknown(rows);
    wait_session();
    wait_mirror(every_row, 12000, "R15 and S2 after a reset of the block");
    settle_tables();
    if (peer_live_misses("R15 after the reset") == 0)
      note("R15: every peer-live bit of rows 0 to 15 matches the peer's own state after the reset");
    peer_mirror = 1'b0;

    // S2: the session ends in the middle of a walk, link state changes while it
    // is down, and the peer comes back with its numbers and its old copy
    note("S2: a walk, then the session lost on the peer-loss timeout");
    set_timers(600, 1);
    loss_allowed = 1'b1;
    set_last_pick(48);
    peer_end_session();
    wait_session();
    learn_percent = 30;
    wait_cycles(400);
    peer_silent = 1'b1;
    for (int waited = 0; losses_seen == 0; waited++) begin
      if (waited > 2000) begin
        report_error("session did not end on the peer-loss count");
        break;
      end
      @(posedge clk);
    end
    learn_percent = 0;
    note("S2: link events, a member-list write and a row write while the session is down");
    foreach (link_rows[n])
      send_link(link_rows[n], (n % 3 == 0) ? 8'h00 : 8'(random32()) | 8'h10, row_version(link_rows[n]));
    link_drain();
    settle_tables();
    members = 48'(random64());
    cpu_do(OP_MEMBERS, 12'd12, {79'd0, 1'b1, members}, result);
    cpu_do(OP_ROW, 12'd3, 128'(random_row()), result);
    settle_tables();
    note("S2: the peer ends its own session and returns with its copy kept");
    peer_end_session();
    peer_silent = 1'b0;
    wait_session();
    set_timers(4096, 16);
    loss_allowed = 1'b0;
    learn_percent = 60;
    wait_cycles(200);
    learn_percent = 0;
    drain_traffic();
    wait_mirror(every_row, 12000, "S2 after a session loss");

    // R18: the row's last up member is moved by a member-list write
    note("R18: a member-list write that clears the last up bit of row 9");
    row = {2'b00, 4'd6, 1'b1, 1'b0, 8'h01, 48'h0};
    for (int m = 0; m < 8; m++)
      row[6*m +: 6] = 6'(m + 30);
    cpu_do(OP_ROW, 12'd9, 128'(row), result);
    settle_tables();
    wait_mirror('{9}, 6000, "R18 before the member-list write");
    members = row[47:0];
    members[5:0] = 6'd61;
    cpu_do(OP_MEMBERS, 12'd9, {79'd0, 1'b1, members}, result);
    settle_tables();
    row = latest_row(9, known);
    if (row[55:48] != 8'h00)
      report_error($sformatf("model of row 9 after the member-list write is %h", row));
    wait_mirror('{9}, 6000, "R18 after the member-list write");

    // Writes that leave the up mask as it is, and peer-live writes, set no bit,
    // and a whole-row write always does
    // The stale event's own mask differs from the row's, but what it writes does not
    note("row 9: link events and a member-list write that change no up bit, and a peer link beat");
    wait_mirror(every_row, 12000, "walk before the quiet writes");
    last_sent = mirror_sent_cycle[9];
    send_link(9, 8'h00, row_version(9));
    sent = cycle;
    send_link(9, 8'hFF, row_version(9) + 4'd1);
    link_drain();
    settle_tables();
    error_event(ERROR_STALE, sent, cycle, 1'b0);
    members[11:6] = 6'd62;
    cpu_do(OP_MEMBERS, 12'd9, {79'd0, 1'b1, members}, result);
    peer_inject.push_back(link_event_bits(8'd9, 8'h11, 4'd0));
    wait_cycles(300);
    settle_tables();
    wait_cycles(200);
    if (mirror_sent_cycle[9] != last_sent)
      report_error($sformatf("mirror beat of row 9 in cycle %0d after writes that left its up mask unchanged", mirror_sent_cycle[9]));
    note("row 9: a whole-row write of the same contents");
    row = latest_row(9, known);
    cpu_do(OP_ROW, 12'd9, 128'(row), result);
    for (int waited = 0; mirror_sent_cycle[9] == last_sent && waited < 600; waited++)
      @(posedge clk);
    if (mirror_sent_cycle[9] == last_sent)
      report_error("no mirror beat of row 9 after a whole-row write");

    // R17: the window is full when rows are marked, with learn traffic waiting
    // Rows 0 and 1 are marked again while the last pick was row 0, so the
    // walk reads row 1 and the link rows while row 0 of the same group waits
    note("R17: window full with acknowledgements held, link events on rows 8 to 15 and learn events at every cycle");
    wait_mirror(every_row, 12000, "walk before the full window");
    cpu_do(OP_ROW, 12'd0, 128'(random_row()), result);
    wait_mirror('{0}, 6000, "row 0 as the last pick");
    peer_hold_acks = 1'b1;
    learn_percent = 100;
    stalled = 0;
    for (int waited = 0; stalled < 40; waited++) begin
      stalled = (learn_ready !== 1'b1) ? stalled + 1 : 0;
      if (waited > 2000) begin
        report_error("learn input did not stall with the acknowledgements held");
        break;
      end
      @(posedge clk);
    end
    link_wait_longest = 0;
    link_percent = 3;
    void'(cpu_send(OP_ROW, 12'd0, 128'(random_row())));
    void'(cpu_send(OP_ROW, 12'd1, 128'(random_row())));
    wait_cycles(1000);
    link_percent = 0;
    link_drain();
    sent = cycle;
    cpu_drain();
    settle_tables();
    note($sformatf("R17: link events waited at most %0d cycles for link_ready, and all committed %0d cycles after the last, with the window full",
                   link_wait_longest, cycle - sent));
    if (link_wait_longest > 300)
      report_error("R17: local link updates stalled while the window was full");
    note("R17: the peer frees one entry every 20 cycles, and marked rows and learn events compete for it");
    mirrored = mirror_new;
    learned = mapped_index;
    peer_hold_acks = 1'b0;
    peer_ack_trickle = 20;
    wait_cycles(1500);
    note($sformatf("R17: %0d mirror beats and %0d learn beats took the freed entries", mirror_new - mirrored, mapped_index - learned));
    if (mirror_new - mirrored == 0)
      report_error("R17: no marked row took a freed window entry");
    peer_ack_trickle = 0;
    learn_percent = 0;
    drain_traffic();
    wait_mirror(every_row, 12000, "R17 after the window drained");

    // A burst of link events on one row: mirror reads fall between the read and
    // write slots of the next update, and rows read while the north stream is
    // held are written again before they leave, so newer beats follow
    note("row 11: six link events back to back with the north stream held");
    wait_mirror(every_row, 12000, "walk before the burst");
    block_north();
    mirror_rows.delete();
    mirror_masks.delete();
    mirror_cycles.delete();
    mirror_logging = 1'b1;
    for (int n = 0; n < 6; n++) begin
      mask = 8'(n + 1) << 1 | 8'h01;
      send_link(11, mask, row_version(11));
    end
    link_drain();
    settle_tables();
    release_north();
    wait_cycles(60);
    beats_after_fill(beats);
    wait_mirror('{11}, 6000, "row 11 after the burst");
    mirror_logging = 1'b0;
    row = latest_row(11, known);
    stale_beats = 0;
    last_sent = -1;
    foreach (mirror_rows[n])
      if (mirror_rows[n] == 11) begin
        if (mirror_masks[n] != row[55:48])
          stale_beats++;
        last_sent = n;
      end
    note($sformatf("row 11: %0d mirror beats, %0d of them older than the last link event", count_row(mirror_rows, 11), stale_beats));
    if (last_sent < 0 || mirror_masks[last_sent] != row[55:48])
      report_error("row 11: the last mirror beat does not carry the last link event");
    if (stale_beats == 0)
      report_error("row 11: no mirror beat read before a later write, so the newer beat that follows it was not tried");

    // S4: a dead peer holds the whole window, then row 10 loses all members but one
    note("S4: peer dead with the replay window full, then a link-down event on row 10");
    row = {2'b00, 4'd2, 1'b1, 1'b0, 8'hFF, 48'h0};
    for (int m = 0; m < 8; m++)
      row[6*m +: 6] = 6'(m + 40);
    cpu_do(OP_ROW, 12'd10, 128'(row), result);
    desc_rows.delete();
    desc_rows.push_back(10);
    desc_flood_percent = 0;
    desc_peer_percent = 0;
    desc_known_percent = 100;
    peer_silent = 1'b1;
    learn_percent = 100;
    stalled = 0;
    for (int waited = 0; stalled < 40; waited++) begin
      stalled = (learn_ready !== 1'b1) ? stalled + 1 : 0;
      if (waited > 2000) begin
        report_error("learn input did not stall with the peer dead");
        break;
      end
      @(posedge clk);
    end
    sent = cycle;
    links = link_transfers;
    send_link(10, 8'h01, 4'd2);
    for (int waited = 0; link_transfers == links || tables.link_committed() != tables.link_count || waited < 10; waited++) begin
      if (waited > 1100)
        break;
      @(posedge clk);
    end
    if (tables.link_committed() != tables.link_count || link_transfers == links)
      report_error($sformatf("S4: the link-down event of cycle %0d is not in the decisions after %0d cycles, with the peer dead and the window full",
                             sent, cycle - sent));
    else
      note($sformatf("S4: the link-down event of cycle %0d is in the decisions of both lanes after %0d cycles", sent, cycle - sent));
    watch_row = 10;
    watch_members = 8'h01;
    watch_from = cycle;
    watch_picks = '{0, 0};
    watch_outside = '{0, 0};
    wait_cycles(200);
    watch_row = -1;
    note($sformatf("S4: row 10 picks after the event: %0d and %0d, %0d and %0d of them on a member that is down",
                   watch_picks[0], watch_picks[1], watch_outside[0], watch_outside[1]));
    if (watch_picks[0] == 0 || watch_picks[1] == 0 || watch_outside[0] != 0 || watch_outside[1] != 0)
      report_error("S4: the resolver did not pick the live member of row 10 in both lanes");
    learn_percent = 0;
    peer_silent = 1'b0;
    desc_rows = rows;
    desc_flood_percent = 10;
    desc_peer_percent = 30;
    drain_traffic();
    wait_mirror(every_row, 12000, "S4 after the peer returns");
    note($sformatf("%0d learn beats waited behind an unfilled or unsent mirror entry", unfilled_waits));
    if (unfilled_waits == 0)
      report_error("no learn beat ever waited behind a mirror entry, so the unfilled entry was not tried");
    mirror_exact = 1'b1;
    expect_counters(0, 1000, 1, 1);
    read_register(REGISTER_COUNTERS, result);
    mirror_exact = 1'b0;
    read_register(REGISTER_ERRORS, result);
    check_sync_register();
  endtask

  task automatic test_config();
    int        rows [$];
    bit [63:0] result;
    bit [15:0] tag;
    bit [47:0] members;
    bit [127:0] crafted;
    int        hunt;
    note("config: every operation and its response, timers, error bits, reset between the two beats");
    range(rows, 0, 7);
    desc_rows = rows;
    range(desc_vlans, 0, 15);
    wait_session();
    load_tables(rows, '{0}, random_hash(3'd0), '0);

    note("writes and reads of every kind");
    desc_peer_percent = 60;
    cpu_do(OP_MEMBERS, 12'd1, {64'd0, random64()}, result);
    cpu_do(OP_ROW, 12'd2, 128'(random_row()), result);
    cpu_do(OP_ORPHAN_VLAN, 12'd5, 128'(random64()), result);
    cpu_do(OP_ORPHAN_WORD, {1'b0, 3'd3, 8'd0}, random128(), result);
    cpu_do(OP_FAILOVER, 12'd0, 128'(random64()), result);
    cpu_do(OP_HASH, 12'd0, 128'(random_hash(3'd6)), result);
    cpu_do(OP_ROW_READ, 12'd1, '0, result);
    cpu_do(OP_ROW_READ, 12'd2, '0, result);
    for (int address = 0; address < 6; address++)
      read_register(address, result);
    set_timers(100, 5);
    read_register(REGISTER_TIMERS, result);
    if (result[23:0] != 24'h05_0064)
      report_error($sformatf("timers read %h after writing 050064", result));
    set_timers(5, 0);
    read_register(REGISTER_TIMERS, result);

    // Read the timers back after each entry that follows two timers writes.
    // When the read pointer comes back to the older write's slot, the queue
    // is empty and its head still holds that write. Fourteen reads bring the
    // pointer back at every queue depth from 4 to 16.
    note("timers read back after each of 14 queue entries behind two timers writes");
    set_timers(4000, 12);
    set_timers(4096, 16);
    for (int n = 0; n < 14; n++)
      read_register(REGISTER_TIMERS, result);

    note("read queued behind a write of the same row");
    members = 48'(random64());
    void'(cpu_send(OP_MEMBERS, 12'd3, {79'd0, 1'b1, members}));
    tag = cpu_send(OP_ROW_READ, 12'd3, '0);
    cpu_wait(tag, result);
    if (result[47:0] != members || result[57] != 1'b1)
      report_error($sformatf("row read behind the write returned %h", result));

    note("operations 10 to 15");
    for (int op = 10; op < 16; op++)
      void'(cpu_send(4'(op), 12'(op), random128()));
    cpu_drain();
    read_register(REGISTER_ERRORS, result);
    if (result[7:0] != 8'h80)
      report_error($sformatf("errors read %b after unknown operations, expected bit 7 alone", result[7:0]));
    clear_errors(8'h80);
    read_register(REGISTER_ERRORS, result);

    note("reset between the two beats of a configuration message");
    cpu_beats.push_back(config_first_beat(next_tag, OP_ROW, 12'd4, 128'(random_row())));
    next_tag++;
    for (int waited = 0; cpu_beats.size() > 0 && waited < 200; waited++)
      @(posedge clk);
    crafted = config_second_beat(random128());
    crafted[126:123] = MESSAGE_CONFIG;
    crafted[106:103] = OP_ROW;
    crafted[102:91] = 12'd3;
    cpu_beats.push_back(crafted);
    hunt = hunt_drops;
    reset_block(3);
    wait_session();
    read_register(REGISTER_ERRORS, result);
    if (hunt_drops != hunt + 1)
      report_error($sformatf("%0d beats dropped before the first start beat after the reset, expected the second beat alone", hunt_drops - hunt));
    if (result[7:0] != 8'h00)
      report_error($sformatf("errors read %b after the second beat was dropped behind the reset, expected none", result[7:0]));
    write_rows(rows);
    cpu_drain();
    cpu_do(OP_ROW_READ, 12'd3, '0, result);
    cpu_do(OP_ROW_READ, 12'd4, '0, result);
    drain_traffic();
    check_sync_register();
  endtask

  task automatic test_framing();
    int        rows [$];
    bit [63:0] result;
    bit [15:0] tag;
    note("framing: beats before the first start bit, stray and cut messages, unknown types, kinds and operations");

    range(rows, 0, 7);
    desc_rows = rows;
    desc_vlans.push_back(0);
    wait_session();
    if (hunt_drops != 2)
      report_error($sformatf("%0d beats dropped before the first start beat, expected 2", hunt_drops));
    load_tables(rows, '{}, random_hash(3'd2), '0);
    read_register(REGISTER_ERRORS, result);
    clear_errors(8'hFF);
    read_register(REGISTER_ERRORS, result);

    note("non-start beat outside a message");
    cpu_beats.push_back(config_second_beat(random128()));
    read_register(REGISTER_ERRORS, result);
    clear_errors(8'h04);

    note("start beat where the second beat of a message was due");
    cpu_beats.push_back(config_first_beat(next_tag, OP_MEMBERS, 12'd4, {64'd0, random64()}));
    next_tag++;
    tag = cpu_send(OP_ROW_READ, 12'd4, '0);
    cpu_wait(tag, result);
    read_register(REGISTER_ERRORS, result);
    clear_errors(8'h02);

    note("start beats of unknown types");
    cpu_beats.push_back(start_beat(4'd0) | 128'(random64()));
    cpu_beats.push_back(start_beat(4'd8));
    cpu_beats.push_back(start_beat(4'd15) | 128'(random64()));
    read_register(REGISTER_ERRORS, result);
    clear_errors(8'h08);

    note("link event and events of unknown kinds on the learn input");
    learn_pending.push_back(link_event_bits(8'd3, 8'h00, row_version(3)));
    learn_pending.push_back({2'd2, 78'(random128())});
    learn_pending.push_back({2'd3, 78'(random128())});
    learn_drain();
    wait_cycles(70);
    read_register(REGISTER_ERRORS, result);
    clear_errors(8'h10);

    note("sync beat of an unknown kind");
    peer_inject.push_back({2'd2, 78'(random128())});
    wait_cycles(100);
    read_register(REGISTER_ERRORS, result);
    clear_errors(8'h10);

    note("unknown operation");
    cpu_do(4'd12, 12'd0, '0, result);
    read_register(REGISTER_ERRORS, result);
    clear_errors(8'hFF);
    read_register(REGISTER_ERRORS, result);
    drain_traffic();
    check_sync_register();
  endtask

  task automatic test_reset();
    int        rows [$];
    int        words [$];
    int        stale [$];
    int        lengths [$];
    int        link_row;
    bit [63:0] result;
    note("reset: resets of 1 to 9 cycles in mid-traffic, and an access on every port right after each");
    range(rows, 0, 15);
    desc_rows = rows;
    range(config_rows, 0, 7);
    range(link_rows, 8, 15);
    range(peer_rows, 0, 15);
    range(desc_vlans, 0, 31);
    range(vlan_pool, 0, 31);
    range(words, 0, 1);
    wait_session();
    load_tables(rows, words, random_hash(3'd1), '0);
    present_in_reset = 1'b1;
    lengths = '{1, 2, 5, 9, 3};
    foreach (lengths[n]) begin
      learn_percent = 40;
      link_percent = 1;
      peer_event_percent = 30;
      peer_link_percent = 3;
      cpu_percent = 3;
      tx_ready_percent = 80;
      wait_cycles(250 + random_below(300));

      // Queue an access for every port in the first cycle after the reset
      link_row = pick(link_rows);
      send_link(8'(link_row), 8'(random32()), row_version(link_row));
      void'(cpu_send(OP_REGISTER, 12'(REGISTER_HASH), '0));
      reset_pending = lengths[n];
      @(posedge clk);
      @(posedge clk);
      tx_ready_percent = 100;
      cpu_percent = 0;
      while (cycle <= reset_end + 2)
        @(posedge clk);
      wait_cycles(restart_grace + 6);
      if (restart_after_reset < 0 || restart_after_reset > reset_end + 4 + longint'(restart_grace))
        report_error($sformatf("restart after the reset of cycles %0d to %0d came late or not at all", reset_start, reset_end));
      note($sformatf("after the reset: learn_ready in cycle %0d, rx_ready in %0d, link_ready in %0d, first north beat in %0d (reset ended in %0d)",
                     ready_rise[0], ready_rise[1], ready_rise[3], restart_after_reset, reset_end));
      wait_session();
      rewrite_unknown(rows);
      load_tables('{}, words, random_hash(3'd1), '0);
    end
    test_reset_after_request(rows, words);
    present_in_reset = 1'b0;
    drain_traffic();
    read_register(REGISTER_ERRORS, result);
    check_sync_register();
  endtask

  // Reset the block 1 to 4 cycles after a slot request for a link update,
  // for 1 to 3 cycles, with a link event presented from the first cycle in
  // which link_ready may rise. Its request must still come 16 cycles or more
  // after the one before the reset.
  task automatic test_reset_after_request(int rows [$], int words [$]);
    int     lost_row;
    int     link_row;
    int     requests;
    longint requested_at;
    longint gap;
    longint shortest;
    note("reset 1 to 4 cycles after a slot request, for 1 to 3 cycles, and a link event as soon as link_ready may rise");
    learn_percent = 0;
    link_percent = 0;
    peer_event_percent = 0;
    peer_link_percent = 0;
    cpu_percent = 0;
    link_drain();
    cpu_drain();
    settle_tables();
    wait_cycles(60);
    lost_row = link_rows[0];
    link_row = link_rows[1];
    shortest = 1000;
    for (int length = 1; length <= 3; length++)
      for (int offset = 1; offset <= 4; offset++) begin
        // Queue a link event and wait for its slot request
        requests = slot_requests;
        send_link(8'(lost_row), 8'(random32()), row_version(lost_row));
        for (int waited = 0; slot_requests == requests && waited < 200; waited++)
          @(posedge clk);
        if (slot_requests == requests) begin
          report_error("no slot request for the link event before the reset");
          return;
        end
        requested_at = last_request;

        // Reset, and present the next event from the first cycle in which link_ready may rise
        reset_due = requested_at + offset;
        reset_pending = length;
        while (reset_start < requested_at || cycle < reset_end + 3)
          @(posedge clk);
        send_link(8'(link_row), 8'(random32()), row_version(link_row));
        requests = slot_requests;
        for (int waited = 0; slot_requests == requests && waited < 200; waited++)
          @(posedge clk);
        gap = last_request - requested_at;
        note($sformatf("reset of %0d cycles from %0d cycles after the request of cycle %0d: next request %0d cycles after it",
                       length, offset, requested_at, gap));
        if (slot_requests == requests)
          report_error("no slot request for the link event after the reset");
        else if (gap < shortest)
          shortest = gap;

        // Let the event commit, so that the next one knows its row's version
        link_drain();
        settle_tables();
        wait_cycles(20);
      end
    reset_due = 0;
    note($sformatf("resets after a request: the shortest spacing across a reset was %0d cycles", shortest));
    wait_session();
    rewrite_unknown(rows);
    load_tables('{}, words, random_hash(3'd1), '0);
  endtask

  // Rebuild the commit order of link events and row reads of one row from the
  // up mask that each read returned, and check that the sources took turns
  // once the queue was full
  task automatic check_source_turns();
    int        row;
    int        links;
    bit [15:0] tags [$];
    bit [63:0] value;
    bit [63:0] result;
    bit [3:0]  version;
    int        done;
    int        previous;
    string     order;
    row = 20;
    links = queue_depth + 4;
    note($sformatf("source turns: %0d link events back to back against %0d row reads of row %0d at a full queue", links, links, row));

    // Start from an up mask of 0, so that read k returns the count of link events before it
    value = random_row();
    value[55:48] = 8'h00;
    version = value[61:58];
    cpu_do(OP_ROW, 12'(row), 128'(value), result);

    // Hold every slot until both inputs wait behind the full queue
    violate_every_slot = 3;
    for (int n = 1; n <= links; n++)
      send_link(row, 8'(n), version);
    for (int n = 0; n < links; n++)
      tags.push_back(cpu_send(OP_ROW_READ, 12'(row), '0));
    wait_cycles(120);
    if (rx_ready === 1'b1 || link_ready === 1'b1 || cpu_beats.size() == 0 || link_pending.size() == 0)
      report_error("source turns: the receive and link inputs did not both wait behind the full queue");
    violate_every_slot = 0;
    cpu_drain();
    link_drain();
    settle_tables();

    // Build the commit order, L for a link event and R for a read
    order = "";
    previous = 0;
    foreach (tags[k]) begin
      if (!response_data.exists(int'(tags[k]))) begin
        report_error($sformatf("source turns: read %0d got no response", k));
        return;
      end
      done = int'(response_data[int'(tags[k])][55:48]);
      if (done < previous || done > links) begin
        report_error($sformatf("source turns: read %0d returned up mask %h after read %0d returned %h", k, done, k - 1, previous));
        return;
      end
      for (int n = previous; n < done; n++)
        order = {order, "L"};
      order = {order, "R"};
      previous = done;
    end
    for (int n = previous; n < links; n++)
      order = {order, "L"};
    check_turns(order, "source turns");
  endtask

  // Check a commit order of link entries (L) and receive entries (R) whose
  // first queue_depth entries filled the queue while both sources waited
  // behind it. The entry after the fill is counted too, because the source
  // that did not supply the last entry goes first, whatever the queue held.
  function automatic void check_turns(string order, string stage);
    int link_left;
    int receive_left;
    for (int p = queue_depth; p < order.len(); p++) begin
      link_left = 0;
      receive_left = 0;
      for (int q = p; q < order.len(); q++)
        if (order[q] == "L")
          link_left++;
        else
          receive_left++;
      if (link_left == 0 || receive_left == 0)
        break;
      if (order[p] == order[p-1])
        report_error($sformatf("%s: entries %0d and %0d of the commit order %s came from one source at a full queue while the other source waited",
                               stage, p, p + 1, order));
    end
    note($sformatf("%s: commit order %s, the first %0d entries filled the queue", stage, order, queue_depth));
  endfunction

  // Fill the queue with link events while every slot holds a descriptor, then
  // let six more link events and two peer link beats wait behind it. Each
  // update writes its own row, and the decisions of rows taken in turn show
  // the order in which the writes landed.
  task automatic check_peer_turns(int rows [$]);
    int        links;
    int        link_list [$];
    int        peer_list [$];
    int        watched [$];
    int        taken_before;
    int        receive_before;
    int        commit_row [int];
    string     order;
    row_t      row;
    bit [63:0] result;
    links = queue_depth + 6;
    range(link_list, 32, 32 + links - 1);
    peer_list = '{60, 61};
    note($sformatf("queue turns: %0d link events and 2 peer link beats, each updating its own row, at a full queue", links));

    // Load the link rows with every member up, and the peer rows dual-homed with none up
    foreach (link_list[n]) begin
      row = row_t'(random_row());
      row.up = 8'hFF;
      row.dual_homed = 1'b0;
      void'(cpu_send(OP_ROW, 12'(link_list[n]), 128'(row)));
      watched.push_back(link_list[n]);
      order_rows[link_list[n]] = 0;
    end
    foreach (peer_list[n]) begin
      row = row_t'(random_row());
      row.up = 8'h00;
      row.dual_homed = 1'b1;
      row.peer_live = 1'b0;
      void'(cpu_send(OP_ROW, 12'(peer_list[n]), 128'(row)));
      watched.push_back(peer_list[n]);
      order_rows[peer_list[n]] = 1;
    end
    cpu_drain();
    settle_tables();
    wait_mirror(watched, 6000, "queue turns, rows loaded");
    order_first_new.delete();
    order_last_old.delete();
    desc_rows = watched;
    desc_flood_percent = 0;
    desc_peer_percent = 0;
    desc_known_percent = 100;
    desc_sweep = 1'b1;

    // Fill the queue with link events while a lane 0 descriptor takes every granted slot
    violate_every_slot = 1;
    taken_before = link_transfers;
    for (int n = 0; n < queue_depth; n++)
      send_link(link_list[n], 8'h00, row_version(link_list[n]));
    for (int waited = 0; link_transfers - taken_before < queue_depth && waited < 200; waited++)
      @(posedge clk);
    wait_cycles(40);

    // Queue six link events and two peer link beats behind the full queue
    for (int n = queue_depth; n < links; n++)
      send_link(link_list[n], 8'h00, row_version(link_list[n]));
    receive_before = tables.receive_count;
    foreach (peer_list[n])
      peer_inject.push_back(link_event_bits(8'(peer_list[n]), 8'h01, 4'd0));
    for (int waited = 0; tables.receive_count < receive_before + 2 && waited < 300; waited++)
      @(posedge clk);
    wait_cycles(60);
    if (tables.receive_count != receive_before + 2 || link_ready === 1'b1 || link_pending.size() == 0)
      report_error($sformatf("queue turns: %0d of 2 peer link beats taken and link_ready %b with %0d link events pending, so both sources did not wait behind the full queue",
                             tables.receive_count - receive_before, link_ready, link_pending.size()));

    // Honour the slots again and let the queue drain
    violate_every_slot = 0;
    link_drain();
    settle_tables();
    wait_cycles(40);
    desc_sweep = 1'b0;
    desc_rows = rows;
    desc_flood_percent = 10;
    desc_peer_percent = 30;
    desc_known_percent = 90;

    // Order the writes by the first epoch at which the decisions show each of them
    foreach (watched[n]) begin
      if (!order_first_new.exists(watched[n]) || !order_last_old.exists(watched[n]) ||
          order_last_old[watched[n]] != order_first_new[watched[n]] - 1) begin
        report_error($sformatf("queue turns: the decisions do not show the epoch of the write of row %0d (old state up to epoch %0d, new state from %0d)",
                               watched[n], order_last_old.exists(watched[n]) ? order_last_old[watched[n]] : -1,
                               order_first_new.exists(watched[n]) ? order_first_new[watched[n]] : -1));
        order_rows.delete();
        return;
      end
      if (commit_row.exists(order_first_new[watched[n]]))
        report_error($sformatf("queue turns: rows %0d and %0d were written at the same epoch", commit_row[order_first_new[watched[n]]], watched[n]));
      commit_row[order_first_new[watched[n]]] = watched[n];
    end
    order = "";
    foreach (commit_row[epoch])
      order = {order, order_rows[commit_row[epoch]] ? "R" : "L"};
    order_rows.delete();
    if (order.len() != watched.size())
      return;
    check_turns(order, "queue turns");

    // Read the peer rows back, so that a peer-live update lost at the full queue fails here too
    foreach (peer_list[n]) begin
      cpu_do(OP_ROW_READ, 12'(peer_list[n]), '0, result);
      if (!result[56])
        report_error($sformatf("queue turns: row %0d has peer-live clear after its peer link beat", peer_list[n]));
    end
  endtask

  task automatic test_backpressure();
    int        rows [$];
    bit [63:0] result;
    int        rx_stalls;
    int        link_stalls;
    int        stalled;
    int        links_before;
    int        taken;
    int        naks;
    bit        injected;
    note("backpressure: full update queue, full response slots, full replay window, tx_ready drops");
    range(rows, 0, 15);
    desc_rows = rows;
    range(config_rows, 0, 7);
    range(link_rows, 8, 15);
    desc_vlans.push_back(0);
    wait_session();
    load_tables(rows, '{}, random_hash(3'd3), '0);

    note("burst of 20 member-list writes and 12 link events");
    for (int n = 0; n < 20; n++)
      void'(cpu_send(OP_MEMBERS, 12'(pick(config_rows)), {64'd0, random64()}));
    for (int n = 0; n < 12; n++)
      learn_pending.push_back(random_learn_event());
    for (int n = 0; n < 12; n++)
      link_pending.push_back(random_link_event());
    rx_stalls = 0;
    link_stalls = 0;
    naks = north_naks;
    injected = 1'b0;
    for (int waited = 0; (cpu_beats.size() > 0 || link_pending.size() > 0) && waited < 6000; waited++) begin
      if (rx_ready !== 1'b1 && cpu_beats.size() > 0)
        rx_stalls++;
      if (link_ready !== 1'b1 && link_pending.size() > 0)
        link_stalls++;

      // Send peer link beats once the queue is full, each row down and then up
      if (rx_stalls == 10 && !injected) begin
        note("8 peer link beats for rows 8 to 11 while the queue is full");
        for (int row = 8; row < 12; row++) begin
          peer_inject.push_back(link_event_bits(8'(row), 8'h00, 4'd0));
          peer_inject.push_back(link_event_bits(8'(row), 8'h5A, 4'd0));
        end
        injected = 1'b1;
      end
      @(posedge clk);
    end
    note($sformatf("rx_ready low for %0d cycles and link_ready for %0d while the queue was full", rx_stalls, link_stalls));
    if (rx_stalls == 0 || link_stalls == 0)
      report_error("a full update queue did not hold off the receive and link inputs");
    cpu_drain();
    learn_drain();
    for (int waited = 0; (peer_inject.size() > 0 || peer_base != peer_next_seq) && waited < 2000; waited++)
      @(posedge clk);
    settle_tables();

    // A link beat that finds the queue full waits, so none is dropped and none overtaken
    if (!injected)
      report_error("the peer link beats were never sent");
    if (north_naks != naks)
      report_error($sformatf("%0d negative acknowledges while peer link beats waited for the queue", north_naks - naks));
    for (int row = 8; row < 12; row++) begin
      cpu_do(OP_ROW_READ, 12'(row), '0, result);
      if (!result[56])
        report_error($sformatf("row %0d has peer-live clear after its last peer link beat set it", row));
    end

    // The entry in hand counts against the queue depth until it commits. Each
    // link event goes to its own row, so a lost one shows in the row reads.
    // The configuration messages take all but four entries before the link
    // events start, so that both inputs stall at every queue depth.
    note("R16: every slot filled while link events on rows 8 to 15 meet configuration messages at a full queue");
    violate_every_slot = 3;
    links_before = link_transfers;
    for (int n = 0; n < queue_depth + 8; n++)
      void'(cpu_send(OP_MEMBERS, 12'(pick(config_rows)), {64'd0, random64()}));
    for (int waited = 0; expected_responses.size() < queue_depth - 4 && waited < 400; waited++)
      @(posedge clk);
    for (int row = 8; row < 16; row++)
      send_link(row, 8'(random32()) | 8'h01, row_version(row));
    wait_cycles(400);
    taken = expected_responses.size() + link_transfers - links_before;
    note($sformatf("with no slot honoured the block took %0d configuration messages and %0d link events",
                   expected_responses.size(), link_transfers - links_before));
    if (taken < queue_depth + 2 || taken > queue_depth + 7)
      report_error($sformatf("%0d updates taken while none could commit, expected the queue depth of %0d plus what the input buffers hold",
                             taken, queue_depth));
    if (rx_ready === 1'b1 || link_ready === 1'b1)
      report_error("receive or link input still ready with the update queue full");
    violate_every_slot = 0;
    cpu_drain();
    link_drain();
    settle_tables();
    for (int row = 8; row < 16; row++)
      read_row_after_learn(row, result);

    check_source_turns();
    check_peer_turns(rows);

    note("north stream blocked: responses back up");
    tx_ready_low_until = cycle + 400;
    for (int n = 0; n < 14; n++)
      void'(cpu_send(OP_REGISTER, 12'(REGISTER_FAILOVER), '0));
    rx_stalls = 0;
    for (int waited = 0; waited < 400; waited++) begin
      if (rx_ready !== 1'b1 && cpu_beats.size() > 0)
        rx_stalls++;
      @(posedge clk);
    end
    if (rx_stalls == 0)
      report_error("full response slots did not hold off the receive input");
    cpu_drain();

    note("peer withholds acknowledgements: the replay window fills");
    peer_hold_acks = 1'b1;
    learn_percent = 100;
    stalled = 0;
    for (int waited = 0; stalled < 50; waited++) begin
      stalled = (learn_ready !== 1'b1) ? stalled + 1 : 0;
      if (waited > 2000) begin
        report_error("learn input did not stall with the replay window full");
        break;
      end
      @(posedge clk);
    end
    if (16'(next_new_seq - block_base) != 16'd256)
      report_error($sformatf("learn input stalled with %0d beats in the window", 16'(next_new_seq - block_base)));
    peer_hold_acks = 1'b0;
    learn_percent = 30;
    wait_cycles(300);

    note("tx_ready at 30%");
    tx_ready_percent = 30;
    peer_event_percent = 30;
    cpu_percent = 2;
    cpu_reads_only = 1;
    wait_cycles(1200);
    drain_traffic();
    expect_counters(0, 0, 0, 0);
    read_register(REGISTER_COUNTERS, result);
    read_register(REGISTER_ERRORS, result);
    check_sync_register();
  endtask

  // Wait until every key has been decided once more, slots of the walk taking some cycles
  task automatic wait_keys(int keys);
    for (int waited = 0; member_pick.size() < keys && waited < keys; waited++)
      @(posedge clk);
    wait_cycles(10);
  endtask

  task automatic test_hash();
    bit [63:0] result;
    bit [63:0] row;
    bit [53:0] first_seeds;
    bit [53:0] second_seeds;
    int        picks [int];
    int        table_counts [8][8];
    real       chi_square;
    real       control;
    int        keys;
    bit [31:0] hash_a;
    bit [31:0] hash_b;
    note("hash: seed write at a slot, and member picks of two chassis seeds");
    keys = 2048;
    for (int n = 0; n < keys; n++)
      key_list.push_back(random_key());
    desc_rows.push_back(10);
    desc_known_percent = 100;
    desc_flood_percent = 0;
    desc_peer_percent = 0;
    wait_session();
    row = {2'b00, 4'd0, 1'b0, 1'b0, 8'hFF, 48'h0};
    for (int m = 0; m < 8; m++)
      row[6*m +: 6] = 6'(m + 1);
    first_seeds = random_hash(3'd3);
    second_seeds = random_hash(3'd5);
    cpu_do(OP_ROW, 12'd10, 128'(row), result);
    cpu_do(OP_HASH, 12'd0, 128'(first_seeds), result);
    wait_cycles(20);

    note($sformatf("%0d keys under seed_a %h", keys, first_seeds[31:0]));
    key_next = 0;
    record_picks = 1'b1;
    wait_keys(keys);
    picks = member_pick;
    member_pick.delete();

    note($sformatf("seed write to %h while the same keys keep coming", second_seeds[31:0]));
    cpu_do(OP_HASH, 12'd0, 128'(second_seeds), result);
    key_next = 0;
    wait_keys(keys);
    record_picks = 1'b0;
    key_next = -1;

    // Count the joint picks of every key under both seeds
    foreach (table_counts[a, b])
      table_counts[a][b] = 0;
    foreach (picks[n])
      if (member_pick.exists(n))
        table_counts[picks[n]][member_pick[n]]++;
    chi_square = 0.0;
    foreach (table_counts[a, b])
      chi_square += (real'(table_counts[a][b]) - real'(keys) / 64.0) ** 2 / (real'(keys) / 64.0);

    // The same statistic when both seeds pick by the same hash bits
    foreach (table_counts[a, b])
      table_counts[a][b] = 0;
    foreach (key_list[n]) begin
      hash_a = crc32_key(key_list[n], first_seeds[31:0]);
      hash_b = crc32_key(key_list[n], {second_seeds[31:3], 3'd3});
      table_counts[member_start(hash_a, first_seeds[31:0])][member_start(hash_b, {second_seeds[31:3], 3'd3})]++;
    end
    control = 0.0;
    foreach (table_counts[a, b])
      control += (real'(table_counts[a][b]) - real'(keys) / 64.0) ** 2 / (real'(keys) / 64.0);
    note($sformatf("joint member picks of %0d keys: chi-square %0.1f over 63 degrees of freedom (bound 130); with equal seed_a[2:0] it is %0.1f",
                   picks.size(), chi_square, control));
    if (picks.size() != keys || member_pick.size() != keys)
      report_error($sformatf("picks recorded for %0d and %0d of %0d keys", picks.size(), member_pick.size(), keys));
    if (chi_square > 130.0)
      report_error($sformatf("member picks under the two seeds are not independent: chi-square %0.1f", chi_square));
    if (control <= 130.0)
      report_error("the polarization bound does not catch seeds with equal seed_a[2:0]");
    drain_traffic();
    check_sync_register();
  endtask

  // Main sequence

  initial begin : main
    int seed;
    bit [63:0] mix;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("queue_depth=%d", queue_depth));
    mix = 64'(seed);
    for (int n = 0; n < test_name.len(); n++)
      mix = mix * 64'd31 + 64'(test_name[n]);
    random_state = random_state ^ (mix * 64'h2545_F491_4F6C_DD1D);
    if (random_state == '0)
      random_state = 64'd1;
    tables = new();
    pass_history.push_back('0);
    range(every_row, 0, 255);

    // Start the mirror bookkeeping empty, whatever the simulator fills in
    foreach (mirror_sent_cycle[n]) begin
      mirror_sent_cycle[n] = -1;
      peer_view_valid[n] = 1'b0;
      peer_view_up[n] = '0;
      peer_view_version[n] = '0;
    end

    // Put two non-start beats ahead of everything on the south stream
    if (test_name == "config") begin
      south_queue.push_back(config_second_beat(random128()));
      south_queue.push_back(config_second_beat(random128()));
    end
    for (int n = 0; n < 4; n++)
      ready_rise[n] = -1;
    @(posedge clk);
    note($sformatf("test %s, clock period %0.3f ns", test_name, period_ns));
    while (cycle <= reset_end + 2)
      @(posedge clk);
    case (test_name)
      "workload":     test_workload();
      "tables":       test_tables();
      "slots":        test_slots();
      "sync":         test_sync();
      "loss":         test_loss();
      "restart":      test_restart();
      "peer_loss":    test_peer_loss();
      "config": begin
        test_framing();
        test_config();
      end
      "reset":        test_reset();
      "backpressure": test_backpressure();
      "hash":         test_hash();
      "mirror":       test_mirror();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  task automatic finish_test();
    desc_percent = 0;
    wait_cycles(10);
    for (int lane = 0; lane < 2; lane++)
      if (lane_queue[lane].size() > 0)
        report_error($sformatf("lane %0d: %0d descriptors without a decision at the end", lane, lane_queue[lane].size()));
    note($sformatf("%0d decisions checked, %0d with a known resolution; %0d slots; north stream: %0d sync (%0d replayed), %0d ack, %0d nak, %0d restart, %0d answer, %0d response",
                   decisions_seen, decisions_resolved, slot_requests, north_syncs, north_replays, north_acks, north_naks, north_restarts, north_answers, north_responses));
    note($sformatf("learn input: %0d learn and %0d link events; %0d configuration requests; peer received %0d beats",
                   learn_transfers, link_transfers, requests_sent, peer_received));
    if (decisions_seen > 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
