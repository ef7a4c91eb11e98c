// Learn mirror

module mlag_learn_mirror (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         event_valid,
  input  logic [79:0]  event_data,
  output logic         event_taken,
  output logic         mirror_mark_all,
  output logic         mirror_pick,
  output logic         mirror_drop,
  input  logic         mirror_candidate,
  input  logic         mirror_busy,
  input  logic         mirror_fill,
  input  logic [19:0]  mirror_fill_event,
  input  logic         peer_valid,
  input  logic [2:0]   peer_type,
  input  logic [15:0]  peer_seq,
  input  logic [15:0]  peer_seq_next,
  input  logic [15:0]  peer_ack,
  input  logic [1:0]   peer_kind,
  output logic         peer_taken,
  output logic         peer_link_accept,
  input  logic         peer_entry_room,
  output logic         control_valid,
  output logic [127:0] control_beat,
  input  logic         control_taken,
  output logic         sync_valid,
  output logic [127:0] sync_beat,
  input  logic         sync_taken,
  input  logic [23:0]  timers,
  input  logic         event_clear,
  input  logic         loss_clear,
  output logic         event_error,
  output logic         loss_error,
  output logic [15:0]  learn_count,
  output logic [15:0]  next_seq,
  output logic [15:0]  base,
  output logic [15:0]  rx_next,
  output logic         session_up
);

  localparam logic [2:0] TypeSync = 3'd1;
  localparam logic [2:0] TypeAck = 3'd2;
  localparam logic [2:0] TypeNak = 3'd3;
  localparam logic [2:0] TypeRestart = 3'd4;
  localparam logic [2:0] TypeAnswer = 3'd5;

  localparam logic [1:0] EventLearn = 2'd0;
  localparam logic [1:0] EventLink = 2'd1;

  localparam int PrefetchDepth = 4;

  // Session
  logic         quiet;
  logic [15:0]  tx_ptr;
  logic [15:0]  read_ptr;
  logic         ack_due;
  logic         nak_due;
  logic         nak_sent;
  logic         restart_due;
  logic         answer_due;
  logic [15:0]  answer_echo;

  // Timers
  logic [15:0]  replay_limit;
  logic [7:0]   loss_limit;
  logic [15:0]  timer;
  logic [7:0]   timeouts;
  logic         counting;
  logic         timer_zero;
  logic         timer_reload;
  logic         timer_expired;
  logic         timeout;
  logic         session_end;

  // Peer message
  logic         sync_out_of_order;
  logic         is_sync;
  logic         is_ack;
  logic         is_nak;
  logic         is_restart;
  logic         is_answer;
  logic [15:0]  ack_offset;
  logic [8:0]   window_used;
  logic [8:0]   tx_offset;
  logic         ack_in_window;
  logic         ack_taken;
  logic         base_advance;
  logic         seq_match;
  logic         seq_ahead;
  logic         peer_link;
  logic         accept_sync;
  logic         answer_match;
  logic         restart_received;

  // Pointer jumps
  logic [8:0]   pending_offset;
  logic         tx_behind;
  logic         jump;
  logic [15:0]  jump_target;
  logic         jump_pending;
  logic [15:0]  pending_target;

  // Learn input and mirror walk
  logic [1:0]   event_kind;
  logic         window_full;
  logic [8:0]   window_count;
  logic         counted_beat;
  logic         learn_mirrored;
  logic         learn_unmirrored;
  logic         new_beat;
  logic [7:0]   reserved_index;
  logic         read_blocked;

  // Replay buffer
  logic         read_issue;
  logic         unread;
  logic         read_last;
  logic         read_drive;
  logic         read_return;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [79:0]  ram_write_event;
  logic [127:0] ram_read_data;
  logic         replay_clk;

  // Prefetched beats
  logic [79:0]  prefetch_event [PrefetchDepth];
  logic [1:0]   prefetch_head;
  logic [1:0]   prefetch_tail;
  logic [2:0]   prefetch_count;
  logic         direct_push;
  logic         prefetch_push;
  logic [79:0]  prefetch_push_event;
  logic [2:0]   credits_used;

  // Control beats
  logic         send_answer;
  logic         send_restart;
  logic         send_nak;
  logic         send_ack;

  // Classify the peer message
  assign is_sync = (peer_type == TypeSync);
  assign is_ack = (peer_type == TypeAck);
  assign is_nak = (peer_type == TypeNak);
  assign is_restart = (peer_type == TypeRestart);
  assign is_answer = (peer_type == TypeAnswer);

  assign seq_match = (peer_seq == rx_next);
  assign seq_ahead = ((peer_seq - rx_next) < 16'h8000) & ~seq_match;
  assign peer_link = (peer_kind == EventLink);

  // Stall an in-order link beat until its peer-live update has a queue place
  // Only the sequence part of a stalled beat waits. Its acknowledgement is taken at once, which
  // is harmless because taking the same acknowledgement again changes nothing.
  assign peer_taken = peer_valid & ~(session_up & is_sync & seq_match & peer_link & ~peer_entry_room);
  assign accept_sync = peer_taken & session_up & is_sync & seq_match;
  assign peer_link_accept = accept_sync & peer_link;
  assign sync_out_of_order = peer_valid & session_up & is_sync & ~seq_match;

  // Check an acknowledgement against the window
  // The window never exceeds 256, so nine bits of every offset from base are exact.
  assign ack_offset = peer_ack - base;
  assign window_used = next_seq[8:0] - base[8:0];
  assign tx_offset = tx_ptr[8:0] - base[8:0];
  assign pending_offset = pending_target[8:0] - base[8:0];
  assign ack_in_window = (ack_offset[15:9] == 7'd0) & (ack_offset[8:0] <= window_used);
  assign ack_taken = peer_valid & session_up & (is_sync | is_ack | is_nak) & ack_in_window;
  assign base_advance = ack_taken & (ack_offset != 16'd0);

  assign answer_match = peer_valid & ~session_up & is_answer & ~quiet & (peer_ack == next_seq);
  assign restart_received = peer_valid & is_restart;

  // Mark every row for mirroring when the session comes up and on any restart
  assign mirror_mark_all = answer_match | restart_received;

  // Time the replay and the restarts
  assign counting = ~session_up | (base != next_seq);
  // A message in the cycle of a timeout counts as received before it, so an acknowledgement
  // in the last cycle of the peer-loss time does not save the session.
  assign timer_expired = counting & timer_zero;
  assign timeout = timer_expired;
  assign session_end = session_up & timer_expired & (timeouts == loss_limit);

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_limit <= 16'd4095;
      loss_limit <= 8'd15;
    end else begin
      replay_limit <= (timers[15:0] < 16'd16) ? 16'd15 : timers[15:0] - 16'd1;
      loss_limit <= (timers[23:16] == 8'd0) ? 8'd0 : timers[23:16] - 8'd1;
    end
  end

  // Keep a flag for a zero timer, so that the timeout needs no compare
  assign timer_reload = ~counting | timeout | base_advance | answer_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      timer <= 16'd4095;
      timer_zero <= 1'b0;
      timeouts <= 8'd0;
    end else begin
      if (timer_reload) begin
        timer <= replay_limit;
      end else begin
        timer <= timer - 16'd1;
      end
      timer_zero <= ~timer_reload & (timer == 16'd1);
      if (~session_up | session_end | base_advance | answer_match) begin
        timeouts <= 8'd0;
      end else if (timeout) begin
        timeouts <= timeouts + 8'd1;
      end
    end
  end

  // Move tx_ptr back for a replay, a negative acknowledgement, a restart or a lost session
  // The jump lands one cycle after its cause, to keep the acknowledgement check off the
  // pointer and prefetch logic. In that cycle no beat is offered or read, and the checks
  // take the pending target as tx_ptr.
  assign tx_behind = jump_pending ? (pending_offset < ack_offset[8:0]) : (tx_offset < ack_offset[8:0]);

  always_comb begin
    jump = 1'b0;
    jump_target = base;
    if (session_end) begin
      jump = 1'b1;
      jump_target = next_seq;
    end else if (ack_taken & is_nak) begin
      jump = 1'b1;
      jump_target = peer_ack;
    end else if (ack_taken & tx_behind) begin
      jump = 1'b1;
      jump_target = peer_ack;
    end else if (restart_received | (timeout & session_up)) begin
      jump = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      jump_pending <= 1'b0;
      pending_target <= 16'd0;
    end else begin
      jump_pending <= jump;
      if (jump) begin
        pending_target <= jump_target;
      end
    end
  end

  // Keep the session state
  always_ff @(posedge clk) begin
    if (reset) begin
      session_up <= 1'b0;
      quiet <= 1'b1;
      base <= 16'd0;
      tx_ptr <= 16'd0;
      rx_next <= 16'd0;
      nak_sent <= 1'b0;
      answer_echo <= 16'd0;
    end else begin
      if (answer_match) begin
        session_up <= 1'b1;
      end else if (session_end) begin
        session_up <= 1'b0;
      end

      if (timeout & ~session_up) begin
        quiet <= 1'b0;
      end

      if (session_end) begin
        base <= next_seq;
      end else if (ack_taken) begin
        base <= peer_ack;
      end

      if (jump_pending) begin
        tx_ptr <= pending_target;
      end else if (sync_taken) begin
        tx_ptr <= tx_ptr + 16'd1;
      end

      if (restart_received | answer_match) begin
        rx_next <= peer_seq;
        nak_sent <= 1'b0;
      end else if (accept_sync) begin
        rx_next <= peer_seq_next;
        nak_sent <= 1'b0;
      end else if ((sync_out_of_order & seq_ahead) | (control_taken & send_nak)) begin
        // A negative acknowledge counts for the rx_next that it carries
        nak_sent <= 1'b1;
      end

      if (restart_received) begin
        answer_echo <= peer_seq;
      end
    end
  end

  // Choose the next control beat
  // An answer goes first, and no acknowledgement or sync beat leaves while it waits.
  assign send_answer = answer_due;
  assign send_restart = ~answer_due & ~session_up & ~quiet & restart_due;
  assign send_nak = ~answer_due & session_up & nak_due;
  assign send_ack = ~answer_due & session_up & ~nak_due & ack_due;
  assign control_valid = send_answer | send_restart | send_nak | send_ack;

  always_comb begin
    control_beat = 128'd0;
    control_beat[127] = 1'b1;
    if (send_answer) begin
      control_beat[126:123] = {1'b0, TypeAnswer};
      control_beat[122:107] = base;
      control_beat[106:91] = answer_echo;
    end else if (send_restart) begin
      control_beat[126:123] = {1'b0, TypeRestart};
      control_beat[122:107] = next_seq;
    end else if (send_nak) begin
      control_beat[126:123] = {1'b0, TypeNak};
      control_beat[106:91] = rx_next;
    end else begin
      control_beat[126:123] = {1'b0, TypeAck};
      control_beat[106:91] = rx_next;
    end
  end

  // Track what each side still owes
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_due <= 1'b0;
      nak_due <= 1'b0;
      restart_due <= 1'b1;
      answer_due <= 1'b0;
    end else begin
      if (session_end) begin
        ack_due <= 1'b0;
      end else if (accept_sync | (sync_out_of_order & ~seq_ahead)) begin
        ack_due <= 1'b1;
      end else if (sync_taken | (control_taken & (send_ack | send_nak))) begin
        ack_due <= 1'b0;
      end

      if (session_end) begin
        nak_due <= 1'b0;
      end else if (sync_out_of_order & seq_ahead & ~nak_sent & ~(control_taken & send_nak)) begin
        nak_due <= 1'b1;
      end else if (control_taken & send_nak) begin
        nak_due <= 1'b0;
      end

      if (answer_match) begin
        restart_due <= 1'b0;
      end else if (session_end | (timeout & ~session_up & ~quiet)) begin
        restart_due <= 1'b1;
      end else if (control_taken & send_restart) begin
        restart_due <= 1'b0;
      end

      if (restart_received) begin
        answer_due <= 1'b1;
      end else if (control_taken & send_answer) begin
        answer_due <= 1'b0;
      end
    end
  end

  // Reserve a window entry for the next marked row
  // The pick goes ahead of a learn event and takes the entry and its number at once. The row is
  // read later in a slot of the sequencer, which then fills the entry.
  // The window check uses the count of the previous cycle plus the beat numbered in it. Base only
  // moves forward, so the check is conservative, and it keeps the acknowledgement logic out of
  // the learn input's path. No beat is numbered in the cycle in which the session ends.
  assign window_full = window_count[8] | ((window_count[7:0] == 8'hff) & counted_beat);
  assign mirror_pick = session_up & ~session_end & ~window_full & ~mirror_busy & mirror_candidate;
  assign mirror_drop = session_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= 9'd0;
      counted_beat <= 1'b0;
    end else begin
      window_count <= window_used;
      counted_beat <= new_beat | mirror_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (mirror_pick) begin
      reserved_index <= next_seq[7:0];
    end
  end

  // Take learn events
  // Every other kind is taken and dropped. The replay buffer's one port goes to a fill first.
  assign event_kind = event_data[79:78];

  always_comb begin
    learn_mirrored = 1'b0;
    learn_unmirrored = 1'b0;
    event_taken = 1'b0;
    if (event_valid & ~session_end) begin
      if (event_kind == EventLearn) begin
        learn_mirrored = session_up & ~window_full & ~read_issue & ~mirror_pick & ~mirror_fill;
        learn_unmirrored = ~session_up;
        event_taken = learn_mirrored | learn_unmirrored;
      end else begin
        event_taken = 1'b1;
      end
    end
  end

  assign new_beat = learn_mirrored;

  // Number new beats
  always_ff @(posedge clk) begin
    if (reset) begin
      next_seq <= 16'd0;
    end else if (new_beat | mirror_pick) begin
      next_seq <= next_seq + 16'd1;
    end
  end

  // Read back from tx_ptr while prefetch credits remain
  // A read has priority over a new beat, so the learn input waits while a replay runs. Reads stop
  // at a reserved entry until it is filled, so no beat leaves before its row is read.
  assign credits_used = prefetch_count + {2'd0, read_drive} + {2'd0, read_return};
  assign read_blocked = mirror_busy & (read_ptr[7:0] == reserved_index);
  assign read_issue = session_up & ~jump_pending & unread & (credits_used < 3'(PrefetchDepth)) &
                      ~read_blocked & ~mirror_fill;

  // Track read_ptr != next_seq in a flag, to keep the compare off the learn input's path
  assign read_last = (read_ptr + 16'd1 == next_seq);

  always_ff @(posedge clk) begin
    if (reset) begin
      unread <= 1'b0;
    end else if (jump_pending) begin
      unread <= (pending_target != next_seq) | new_beat | mirror_pick;
    end else if (direct_push) begin
      unread <= 1'b0;
    end else if (read_issue) begin
      unread <= ~read_last | mirror_pick;
    end else if (new_beat | mirror_pick) begin
      unread <= 1'b1;
    end
  end

  // Register the replay buffer's inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_drive <= 1'b0;
      read_return <= 1'b0;
    end else begin
      ram_enable <= read_issue | new_beat | mirror_fill;
      ram_write <= new_beat | mirror_fill;
      read_drive <= read_issue & ~jump_pending;
      read_return <= read_drive & ~jump_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      ram_address <= read_ptr[7:0];
    end else if (mirror_fill) begin
      ram_address <= reserved_index;
    end else if (new_beat) begin
      ram_address <= next_seq[7:0];
    end
    if (mirror_fill) begin
      ram_write_event <= {EventLink, 58'd0, mirror_fill_event};
    end else if (new_beat) begin
      ram_write_event <= event_data;
    end
  end

  // Clock the replay buffer only on accesses
  mlag_clock_gate u_replay_clock_gate (
    .clk       (clk),
    .enable    (ram_enable),
    .scan_en   (scan_en),
    .gated_clk (replay_clk)
  );

  mlag_sram_256x128 u_replay_buffer (
    .clk        (replay_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({48'd0, ram_write_event}),
    .read_data  (ram_read_data)
  );

  // Send a new beat in the cycle it is written when no older beat waits
  assign direct_push = new_beat & ~unread & ~read_drive & ~read_return &
                       (prefetch_count != 3'(PrefetchDepth));
  assign prefetch_push = direct_push | read_return;
  assign prefetch_push_event = read_return ? ram_read_data[79:0] : event_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= 16'd0;
    end else if (jump_pending) begin
      read_ptr <= pending_target;
    end else if (direct_push) begin
      read_ptr <= next_seq + 16'd1;
    end else if (read_issue) begin
      read_ptr <= read_ptr + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_push) begin
      prefetch_event[prefetch_tail] <= prefetch_push_event;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_head <= 2'd0;
      prefetch_tail <= 2'd0;
      prefetch_count <= 3'd0;
    end else if (jump_pending) begin
      prefetch_head <= 2'd0;
      prefetch_tail <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      if (prefetch_push) begin
        prefetch_tail <= prefetch_tail + 2'd1;
      end
      if (sync_taken) begin
        prefetch_head <= prefetch_head + 2'd1;
      end
      if (prefetch_push & ~sync_taken) begin
        prefetch_count <= prefetch_count + 3'd1;
      end else if (sync_taken & ~prefetch_push) begin
        prefetch_count <= prefetch_count - 3'd1;
      end
    end
  end

  // Offer the oldest unsent beat with the current acknowledgement
  assign sync_valid = (prefetch_count != 3'd0) & ~answer_due & ~jump_pending;
  assign sync_beat = {1'b1, 1'b0, TypeSync, tx_ptr, rx_next, 11'd0, prefetch_event[prefetch_head]};

  // Count learn events taken without mirroring
  always_ff @(posedge clk) begin
    if (reset) begin
      learn_count <= 16'd0;
    end else if (learn_unmirrored & (learn_count != 16'hffff)) begin
      learn_count <= learn_count + 16'd1;
    end
  end

  // Keep the error bits of this unit
  always_ff @(posedge clk) begin
    if (reset) begin
      event_error <= 1'b0;
      loss_error <= 1'b0;
    end else begin
      if (event_taken & (event_kind != EventLearn)) begin
        event_error <= 1'b1;
      end else if (accept_sync & peer_kind[1]) begin
        event_error <= 1'b1;
      end else if (event_clear) begin
        event_error <= 1'b0;
      end
      if (session_end) begin
        loss_error <= 1'b1;
      end else if (loss_clear) begin
        loss_error <= 1'b0;
      end
    end
  end

endmodule
