// Update sequencer

module mlag_update_sequencer #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rx_entry_valid,
  input  logic [1:0]   rx_entry_source,
  input  logic [3:0]   rx_entry_op,
  input  logic [11:0]  rx_entry_address,
  input  logic [127:0] rx_entry_data,
  input  logic [15:0]  rx_entry_tag,
  output logic         rx_entry_taken,
  input  logic         link_entry_valid,
  input  logic [7:0]   link_entry_lport,
  input  logic [7:0]   link_entry_mask,
  input  logic [3:0]   link_entry_version,
  output logic         link_entry_taken,
  input  logic         mirror_mark_all,
  input  logic         mirror_pick,
  input  logic         mirror_drop,
  output logic         mirror_candidate,
  output logic         mirror_busy,
  output logic         mirror_fill,
  output logic [19:0]  mirror_fill_event,
  output logic         response_valid,
  output logic [127:0] response_beat,
  input  logic         response_taken,
  output logic         slot_request,
  input  logic         lane0_stage1_valid,
  input  logic         lane1_stage1_valid,
  output logic         seq_slot,
  output logic         seq_go,
  output logic         seq_write,
  output logic         seq_port_table,
  output logic [7:0]   seq_orphan_banks,
  output logic [7:0]   seq_address,
  output logic [63:0]  seq_row_data,
  output logic         seq_failover_write,
  output logic [63:0]  seq_failover,
  output logic         seq_hash_write,
  output logic [53:0]  seq_hash,
  output logic         seq_orphan_merge,
  output logic [3:0]   seq_orphan_slice,
  output logic [63:0]  seq_orphan_bits,
  output logic         seq_orphan_load,
  output logic [2:0]   seq_load_bank,
  output logic [127:0] seq_word,
  output logic [7:0]   epoch,
  input  logic [63:0]  row_data,
  input  logic [63:0]  failover_value,
  input  logic [53:0]  hash_value,
  input  logic [2:0]   framing_errors,
  input  logic         event_error,
  input  logic         loss_error,
  input  logic [15:0]  learn_count,
  input  logic [15:0]  next_seq,
  input  logic [15:0]  base,
  input  logic [15:0]  rx_next,
  input  logic         session_up,
  output logic [23:0]  timers,
  output logic [2:0]   framing_clear,
  output logic         event_clear,
  output logic         loss_clear
);

  localparam int IndexWidth = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int CountWidth = $clog2(QUEUE_DEPTH + 1);
  localparam logic [IndexWidth-1:0] LastIndex = IndexWidth'(QUEUE_DEPTH - 1);
  localparam logic [CountWidth-1:0] FullCount = CountWidth'(QUEUE_DEPTH);

  localparam logic [1:0] SourceConfig = 2'd0;
  localparam logic [1:0] SourceLink = 2'd1;
  localparam logic [1:0] SourcePeer = 2'd2;

  typedef struct packed {
    logic [1:0]   source;
    logic [3:0]   op;
    logic [11:0]  address;
    logic [127:0] data;
    logic [15:0]  tag;
  } entry_t;

  typedef enum logic [3:0] {
    KindMembers,
    KindRow,
    KindVlan,
    KindWord,
    KindFailover,
    KindHash,
    KindRowRead,
    KindRegister,
    KindLink,
    KindPeer
  } kind_t;

  typedef enum logic [1:0] {
    PhaseIdle,
    PhaseRead,
    PhaseWrite,
    PhaseRegister
  } phase_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [3:0]  op;
    logic [11:0] address;
    logic [63:0] data;
  } response_t;

  // Queue
  entry_t                entry_store [QUEUE_DEPTH];
  entry_t                enqueue_entry;
  entry_t                head;
  logic                  enqueue;
  logic                  enqueue_turn;
  logic                  queue_has_room;
  logic                  config_room;
  logic                  rx_allowed;
  logic                  link_allowed;
  logic                  rx_is_config;
  logic [IndexWidth-1:0] write_index;
  logic [IndexWidth-1:0] read_index;
  logic [CountWidth-1:0] queue_count;
  logic [CountWidth-1:0] reserved_count;
  logic                  commit;

  // Entry in hand
  phase_t                phase;
  kind_t                 kind;
  kind_t                 head_kind;
  logic                  requested;
  logic                  slot_open;
  logic                  granted;
  logic [3:0]            age;
  logic                  take;
  logic                  rmw_row_kind;
  logic                  entry_wait;

  // Mirror read
  logic                  mirror_wait;
  logic                  request_mirror;
  logic                  slot_mirror;
  logic                  mirror_turn;
  logic                  mirror_requested;
  logic                  mirror_granted;
  logic [7:0]            mirror_row;
  logic [7:0]            mirror_candidate_row;
  logic                  mirror_read;
  logic                  mirror_read_due;
  logic                  mirror_done;
  logic                  mark_row;
  logic                  mask_changed;
  logic [15:0]           mirror_count;

  // Write staging
  logic [127:0]          staging;
  logic [127:0]          staging_next;
  logic                  staging_load;
  logic                  staging_clk;
  logic                  capture_row;
  logic                  merge_row;
  logic [63:0]           merged_row;
  logic [7:0]            member_changed;
  logic                  stale_link;
  logic                  stale_seen;

  // Responses
  response_t             response_store [QUEUE_DEPTH];
  response_t             response_entry;
  response_t             response_head;
  logic                  response_push;
  logic [IndexWidth-1:0] response_write_index;
  logic [IndexWidth-1:0] response_read_index;
  logic [CountWidth-1:0] response_count;
  logic [63:0]           register_data;

  // Status
  logic                  slot_conflict_error;
  logic                  stale_error;
  logic                  unknown_op_error;
  logic [15:0]           stale_count;
  logic [7:0]            errors;
  logic                  clear_pulse;

  // Choose between the receive and link offers
  assign queue_has_room = (queue_count != FullCount);
  assign config_room = queue_has_room & (reserved_count != FullCount);
  assign rx_is_config = (rx_entry_source == SourceConfig);
  assign rx_allowed = rx_entry_valid & (rx_is_config ? config_room : queue_has_room);
  assign link_allowed = link_entry_valid & queue_has_room;
  assign rx_entry_taken = rx_allowed & ~(link_allowed & enqueue_turn);
  assign link_entry_taken = link_allowed & ~rx_entry_taken;
  assign enqueue = rx_entry_taken | link_entry_taken;

  always_comb begin
    enqueue_entry.source = rx_entry_source;
    enqueue_entry.op = rx_entry_op;
    enqueue_entry.address = rx_entry_address;
    enqueue_entry.data = rx_entry_data;
    enqueue_entry.tag = rx_entry_tag;
    if (link_entry_taken) begin
      enqueue_entry.source = SourceLink;
      enqueue_entry.op = 4'd0;
      enqueue_entry.address = {4'd0, link_entry_lport};
      enqueue_entry.data = {116'd0, link_entry_version, link_entry_mask};
      enqueue_entry.tag = 16'd0;
    end
  end

  // Alternate the sources when both offer
  always_ff @(posedge clk) begin
    if (reset) begin
      enqueue_turn <= 1'b0;
    end else if (rx_entry_taken) begin
      enqueue_turn <= 1'b1;
    end else if (link_entry_taken) begin
      enqueue_turn <= 1'b0;
    end
  end

  // Store entries behind one clock gate each
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    mlag_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (enqueue & (write_index == IndexWidth'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= enqueue_entry;
    end

    assign entry_store[i] = stored;
  end

  assign head = entry_store[read_index];

  // Advance the queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (enqueue) begin
        write_index <= (write_index == LastIndex) ? '0 : write_index + 1'b1;
      end
      if (commit) begin
        read_index <= (read_index == LastIndex) ? '0 : read_index + 1'b1;
      end
      if (enqueue & ~commit) begin
        queue_count <= queue_count + 1'b1;
      end else if (commit & ~enqueue) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // Reserve a response slot with each configuration entry
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_count <= '0;
    end else if ((rx_entry_taken & rx_is_config) & ~response_taken) begin
      reserved_count <= reserved_count + 1'b1;
    end else if (response_taken & ~(rx_entry_taken & rx_is_config)) begin
      reserved_count <= reserved_count - 1'b1;
    end
  end

  // Classify the head entry
  always_comb begin
    head_kind = KindRegister;
    if (head.source == SourceLink) begin
      head_kind = KindLink;
    end else if (head.source == SourcePeer) begin
      head_kind = KindPeer;
    end else begin
      case (head.op)
        4'd0: head_kind = KindMembers;
        4'd1: head_kind = KindRow;
        4'd2: head_kind = KindVlan;
        4'd3: head_kind = KindWord;
        4'd4: head_kind = KindFailover;
        4'd5: head_kind = KindHash;
        4'd7: head_kind = KindRowRead;
        default: head_kind = KindRegister;
      endcase
    end
  end

  assign take = (phase == PhaseIdle) & (queue_count != '0);
  assign rmw_row_kind = (kind == KindMembers) | (kind == KindLink) | (kind == KindPeer);

  // Share the slot stream between the entry in hand and the mirror read
  // When both wait, the one that did not have the last granted slot goes first, so a cancelled
  // slot is repeated by its owner at the next slot.
  assign entry_wait = ((phase == PhaseRead) | (phase == PhaseWrite)) & ~requested;
  assign mirror_wait = mirror_busy & ~mirror_requested;
  assign request_mirror = mirror_wait & (~entry_wait | mirror_turn);

  // Request a slot at least 16 cycles after the last one
  // A reset starts the count again, since it does not reset the ingress pipeline that may have
  // seen a request just before it.
  assign slot_request = (entry_wait | mirror_wait) & (age == 4'd15);

  // Give the slot to the sequencer only when both lanes left it empty
  assign seq_go = seq_slot & ~lane0_stage1_valid & ~lane1_stage1_valid;

  // Step through the entry's slots
  // The age counts cycles from the one in which desc_slot_req is high: slot in 5, write and
  // commit at the edge after 6, read data in 8, merge in 9. Every step of one slot ends by age 9,
  // before the next request, so the entry and the mirror read never see each other's ages.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PhaseIdle;
      kind <= KindRegister;
      requested <= 1'b0;
      granted <= 1'b0;
      mirror_requested <= 1'b0;
      mirror_granted <= 1'b0;
      slot_mirror <= 1'b0;
      mirror_turn <= 1'b0;
      age <= 4'd0;
      slot_open <= 1'b0;
      seq_slot <= 1'b0;
      seq_orphan_merge <= 1'b0;
      seq_orphan_load <= 1'b0;
      epoch <= 8'd0;
    end else begin
      if (slot_request) begin
        age <= 4'd0;
        slot_open <= 1'b1;
        slot_mirror <= request_mirror;
        if (request_mirror) begin
          mirror_requested <= 1'b1;
          mirror_granted <= 1'b0;
        end else begin
          requested <= 1'b1;
          granted <= 1'b0;
        end
      end else if (age != 4'd15) begin
        age <= age + 4'd1;
      end

      // A requested slot is checked in its cycle whatever became of the access behind it
      if (age == 4'd4) begin
        slot_open <= 1'b0;
      end
      seq_slot <= (age == 4'd4) & slot_open;
      seq_orphan_load <= requested & (age == 4'd4) & (phase == PhaseWrite) & (kind == KindWord);
      seq_orphan_merge <= granted & (age == 4'd7) & (phase == PhaseRead) & (kind == KindVlan);

      if (seq_slot) begin
        if (seq_go & (slot_mirror ? mirror_requested : requested)) begin
          mirror_turn <= ~slot_mirror;
        end
        if (slot_mirror) begin
          mirror_granted <= seq_go & mirror_requested;
          if (~seq_go) begin
            mirror_requested <= 1'b0;
          end
        end else begin
          granted <= seq_go;
          if (~seq_go) begin
            requested <= 1'b0;
          end
        end
      end

      if (take) begin
        kind <= head_kind;
        case (head_kind)
          KindRegister: phase <= PhaseRegister;
          KindRow, KindWord, KindFailover, KindHash: phase <= PhaseWrite;
          default: phase <= PhaseRead;
        endcase
      end

      if ((phase == PhaseRegister) | commit) begin
        phase <= PhaseIdle;
        requested <= 1'b0;
        granted <= 1'b0;
      end

      // Turn to the write slot after the read
      if ((phase == PhaseRead) & granted) begin
        if (((kind == KindVlan) & (age == 4'd8)) | (rmw_row_kind & (age == 4'd9))) begin
          phase <= PhaseWrite;
          requested <= 1'b0;
          granted <= 1'b0;
        end
      end

      // Finish or drop the mirror read
      if (mirror_drop | mirror_done) begin
        mirror_requested <= 1'b0;
        mirror_granted <= 1'b0;
      end

      if ((phase == PhaseWrite) & granted & (age == 4'd6)) begin
        epoch <= epoch + 8'd1;
      end
    end
  end

  assign commit = ((phase == PhaseWrite) & granted & (age == 4'd6)) |
                  ((phase == PhaseRead) & granted & (age == 4'd8) & (kind == KindRowRead)) |
                  (phase == PhaseRegister);

  // Load the access of the slot being requested
  always_ff @(posedge clk) begin
    if (reset) begin
      seq_write <= 1'b0;
      seq_port_table <= 1'b0;
      seq_orphan_banks <= 8'd0;
      seq_failover_write <= 1'b0;
      seq_hash_write <= 1'b0;
    end else if (slot_request) begin
      if (request_mirror) begin
        seq_write <= 1'b0;
        seq_port_table <= 1'b1;
        seq_orphan_banks <= 8'd0;
        seq_failover_write <= 1'b0;
        seq_hash_write <= 1'b0;
      end else begin
        seq_write <= (phase == PhaseWrite);
        seq_port_table <= (kind == KindMembers) | (kind == KindRow) | (kind == KindRowRead) |
                          (kind == KindLink) | (kind == KindPeer);
        seq_orphan_banks <= 8'd0;
        if (kind == KindVlan) begin
          seq_orphan_banks <= 8'hff;
        end else if (kind == KindWord) begin
          seq_orphan_banks <= 8'd1 << head.address[10:8];
        end
        seq_failover_write <= (kind == KindFailover);
        seq_hash_write <= (kind == KindHash);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_request) begin
      if (request_mirror) begin
        seq_address <= mirror_row;
      end else begin
        seq_address <= (kind == KindVlan) ? head.address[11:4] : head.address[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      seq_orphan_slice <= head.address[3:0];
      seq_load_bank <= head.address[10:8];
    end
  end

  // Hold the picked row until its read
  // The read clears the row's bit at the read edge and fills the reserved replay entry from the
  // row captured two cycles later. A session that ends first drops the read.
  assign mirror_read = mirror_read_due & ~mirror_drop;
  assign mirror_done = slot_mirror & mirror_granted & (age == 4'd8);
  assign mirror_fill = mirror_done & ~mirror_drop;
  assign mirror_fill_event = {row_data[61:58], row_data[55:48], mirror_row};

  always_ff @(posedge clk) begin
    if (reset) begin
      mirror_busy <= 1'b0;
    end else if (mirror_drop | mirror_done) begin
      mirror_busy <= 1'b0;
    end else if (mirror_pick) begin
      mirror_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (mirror_pick) begin
      mirror_row <= mirror_candidate_row;
    end
  end

  // Mark a row when its written up mask differs from the one read
  // A whole-row write has no read, so it always marks its row. The mark and the mirror read's
  // clear are registered from the granted slot, a cycle ahead of the read edge at which they
  // take effect, to keep the slot logic off the round-robin search.
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_changed <= 1'b0;
    end else if (merge_row) begin
      mask_changed <= (merged_row[55:48] != staging[55:48]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_row <= 1'b0;
      mirror_read_due <= 1'b0;
    end else begin
      mark_row <= seq_slot & seq_go & ~slot_mirror & (phase == PhaseWrite) &
                  ((kind == KindRow) | (((kind == KindMembers) | (kind == KindLink)) & mask_changed));
      mirror_read_due <= seq_slot & seq_go & slot_mirror & mirror_requested & ~mirror_drop;
    end
  end

  // Both the write slot and the mirror read slot hold their row in seq_address
  mlag_mirror_pending u_mirror_pending (
    .clk             (clk),
    .reset           (reset),
    .row_valid       (mark_row | mirror_read),
    .row_set         (mark_row),
    .row             (seq_address),
    .set_all         (mirror_mark_all),
    .pick            (mirror_pick),
    .candidate_valid (mirror_candidate),
    .candidate_row   (mirror_candidate_row)
  );

  // Merge the row read with the entry's own field
  for (genvar i = 0; i < 8; i++) begin : g_member
    assign member_changed[i] = (staging[6 * i +: 6] != head.data[6 * i +: 6]);
  end

  always_comb begin
    merged_row = {2'b00, staging[61:0]};
    stale_link = 1'b0;
    case (kind)
      KindMembers: begin
        merged_row[47:0] = head.data[47:0];
        merged_row[57] = head.data[48];
        merged_row[61:58] = staging[61:58] + 4'd1;
        merged_row[55:48] = staging[55:48] & ~member_changed;
      end
      KindLink: begin
        if (head.data[11:8] == staging[61:58]) begin
          merged_row[55:48] = head.data[7:0];
        end else begin
          merged_row[55:48] = staging[55:48] & head.data[7:0];
          stale_link = 1'b1;
        end
      end
      default: begin
        merged_row[56] = (head.data[7:0] != 8'd0);
      end
    endcase
  end

  // Load the write staging register through its clock gate
  assign capture_row = (phase == PhaseRead) & granted & (age == 4'd8) & rmw_row_kind;
  assign merge_row = (phase == PhaseRead) & granted & (age == 4'd9) & rmw_row_kind;
  assign staging_load = take | capture_row | merge_row;

  always_comb begin
    staging_next = staging;
    if (take) begin
      staging_next = head.data;
      if (head_kind == KindRow) begin
        staging_next[63:62] = 2'b00;
      end
    end else if (capture_row) begin
      staging_next[63:0] = row_data;
    end else if (merge_row) begin
      staging_next[63:0] = merged_row;
    end
  end

  mlag_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_load),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= staging_next;
  end

  assign seq_row_data = staging[63:0];
  assign seq_failover = staging[63:0];
  assign seq_hash = staging[53:0];
  assign seq_orphan_bits = staging[63:0];
  assign seq_word = staging;

  // Gather the registers for a register read
  assign errors = {unknown_op_error, loss_error, stale_error, event_error, framing_errors,
                   slot_conflict_error};

  always_comb begin
    case (head.address[2:0])
      3'd0: register_data = failover_value;
      3'd1: register_data = {10'd0, hash_value};
      3'd2: register_data = {40'd0, timers};
      3'd3: register_data = {56'd0, errors};
      3'd4: register_data = {16'd0, stale_count, mirror_count, learn_count};
      3'd5: register_data = {epoch, 7'd0, session_up, rx_next, base, next_seq};
      default: register_data = 64'd0;
    endcase
  end

  // Answer configuration entries as they commit
  assign response_push = commit & (head.source == SourceConfig);

  always_comb begin
    response_entry.tag = head.tag;
    response_entry.op = head.op;
    response_entry.address = head.address;
    response_entry.data = 64'd0;
    if (kind == KindRowRead) begin
      response_entry.data = row_data;
    end else if (head.op == 4'd8) begin
      response_entry.data = register_data;
    end
  end

  always_ff @(posedge clk) begin
    if (response_push) begin
      response_store[response_write_index] <= response_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_write_index <= '0;
      response_read_index <= '0;
      response_count <= '0;
    end else begin
      if (response_push) begin
        response_write_index <= (response_write_index == LastIndex) ? '0 : response_write_index + 1'b1;
      end
      if (response_taken) begin
        response_read_index <= (response_read_index == LastIndex) ? '0 : response_read_index + 1'b1;
      end
      if (response_push & ~response_taken) begin
        response_count <= response_count + 1'b1;
      end else if (response_taken & ~response_push) begin
        response_count <= response_count - 1'b1;
      end
    end
  end

  assign response_head = response_store[response_read_index];
  assign response_valid = (response_count != '0);
  assign response_beat = {1'b1, 4'd7, response_head.tag, response_head.op, response_head.address,
                          1'b0, (response_head.op >= 4'd10), 25'd0, response_head.data};

  // Write the timers register
  always_ff @(posedge clk) begin
    if (reset) begin
      timers <= {8'd16, 16'd4096};
    end else if ((phase == PhaseRegister) & (head.op == 4'd6)) begin
      timers <= head.data[23:0];
    end
  end

  // Clear error bits on request
  // The other owners clear theirs from these registered pulses, one cycle after the commit.
  assign clear_pulse = (phase == PhaseRegister) & (head.op == 4'd9);

  always_ff @(posedge clk) begin
    if (reset) begin
      framing_clear <= 3'd0;
      event_clear <= 1'b0;
      loss_clear <= 1'b0;
    end else begin
      framing_clear <= clear_pulse ? head.data[3:1] : 3'd0;
      event_clear <= clear_pulse & head.data[4];
      loss_clear <= clear_pulse & head.data[6];
    end
  end

  // Keep the sequencer's own error bits and counters
  // The stale flag is registered first, so the version compare does not feed the counter.
  always_ff @(posedge clk) begin
    if (reset) begin
      stale_seen <= 1'b0;
    end else begin
      stale_seen <= merge_row & stale_link;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_conflict_error <= 1'b0;
      stale_error <= 1'b0;
      unknown_op_error <= 1'b0;
      stale_count <= 16'd0;
      mirror_count <= 16'd0;
    end else begin
      if (clear_pulse & head.data[0]) begin
        slot_conflict_error <= 1'b0;
      end
      if (clear_pulse & head.data[5]) begin
        stale_error <= 1'b0;
      end
      if (clear_pulse & head.data[7]) begin
        unknown_op_error <= 1'b0;
      end
      if (seq_slot & ~seq_go) begin
        slot_conflict_error <= 1'b1;
      end
      if (stale_seen) begin
        stale_error <= 1'b1;
        if (stale_count != 16'hffff) begin
          stale_count <= stale_count + 16'd1;
        end
      end
      if ((phase == PhaseRegister) & (head.op >= 4'd10)) begin
        unknown_op_error <= 1'b1;
      end
      if (mirror_fill & (mirror_count != 16'hffff)) begin
        mirror_count <= mirror_count + 16'd1;
      end
    end
  end

endmodule
