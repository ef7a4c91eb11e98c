// Duffel-MLAG top

module duffel_mlag #(
  parameter int UPDATE_QUEUE_DEPTH = 4
) (
  input  logic         desc0_valid,
  input  logic [95:0]  desc0_header,
  input  logic [319:0] desc0_key,
  input  logic         desc1_valid,
  input  logic [95:0]  desc1_header,
  input  logic [319:0] desc1_key,
  output logic         desc_slot_req,
  input  logic         learn_valid,
  input  logic [79:0]  learn_event,
  output logic         learn_ready,
  input  logic         link_valid,
  input  logic [19:0]  link_event,
  output logic         link_ready,
  output logic         dec0_valid,
  output logic [111:0] dec0_data,
  output logic         dec1_valid,
  output logic [111:0] dec1_data,
  input  logic [575:0] pass_in,
  output logic         tx_valid,
  output logic [127:0] tx_data,
  input  logic         tx_ready,
  output logic [575:0] pass_out,
  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  output logic         rx_ready,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst_n_q;
  logic         reset;
  logic         slot_request;
  logic         slot_request_q;

  // Lane stage 1 and sequencer access
  logic         lane0_stage1_valid;
  logic         lane1_stage1_valid;
  logic         seq_slot;
  logic         seq_go;
  logic         seq_write;
  logic         seq_port_table;
  logic [7:0]   seq_orphan_banks;
  logic [7:0]   seq_address;
  logic [63:0]  seq_row_data;
  logic         seq_failover_write;
  logic [63:0]  seq_failover;
  logic         seq_hash_write;
  logic [53:0]  seq_hash;
  logic         seq_orphan_merge;
  logic [3:0]   seq_orphan_slice;
  logic [63:0]  seq_orphan_bits;
  logic         seq_orphan_load;
  logic [2:0]   seq_load_bank;
  logic [127:0] seq_word;
  logic [7:0]   epoch;
  logic [63:0]  lane0_row_data;
  logic [63:0]  lane0_failover_value;
  logic [53:0]  lane0_hash_value;

  // Input buffers
  logic         learn_buffered_valid;
  logic [79:0]  learn_buffered_event;
  logic         learn_taken;
  logic [19:0]  link_buffered_event;
  logic         rx_buffered_valid;
  logic [127:0] rx_buffered_beat;
  logic         rx_beat_taken;

  // Queue entries
  logic         rx_entry_valid;
  logic [1:0]   rx_entry_source;
  logic [3:0]   rx_entry_op;
  logic [11:0]  rx_entry_address;
  logic [127:0] rx_entry_data;
  logic [15:0]  rx_entry_tag;
  logic         rx_entry_taken;
  logic         link_entry_valid;
  logic [7:0]   link_entry_lport;
  logic [7:0]   link_entry_mask;
  logic [3:0]   link_entry_version;
  logic         link_entry_taken;

  // Mirror walk
  logic         mirror_mark_all;
  logic         mirror_pick;
  logic         mirror_drop;
  logic         mirror_candidate;
  logic         mirror_busy;
  logic         mirror_fill;
  logic [19:0]  mirror_fill_event;

  // Peer messages
  logic         peer_valid;
  logic [2:0]   peer_type;
  logic [15:0]  peer_seq;
  logic [15:0]  peer_seq_next;
  logic [15:0]  peer_ack;
  logic [1:0]   peer_kind;
  logic         peer_taken;
  logic         peer_link_accept;
  logic         peer_entry_room;

  // North stream sources
  logic         control_valid;
  logic [127:0] control_beat;
  logic         control_taken;
  logic         response_valid;
  logic [127:0] response_beat;
  logic         response_taken;
  logic         sync_valid;
  logic [127:0] sync_beat;
  logic         sync_taken;

  // Registers and status
  logic [23:0]  timers;
  logic [2:0]   framing_clear;
  logic         event_clear;
  logic         loss_clear;
  logic [2:0]   framing_errors;
  logic         event_error;
  logic         loss_error;
  logic [15:0]  next_seq;
  logic [15:0]  base;
  logic [15:0]  rx_next;
  logic         session_up;
  logic [15:0]  learn_count;

  // Register the reset pin
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // Register the slot request
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_request_q <= 1'b0;
    end else begin
      slot_request_q <= slot_request;
    end
  end

  assign desc_slot_req = slot_request_q;

  // Scan ports stay open until the chains are stitched in layout
  assign scan_out = 8'd0;

  // Decision lanes
  mlag_lane u_lane0 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .desc_valid         (desc0_valid),
    .desc_header        (desc0_header),
    .desc_key           (desc0_key),
    .dec_valid          (dec0_valid),
    .dec_data           (dec0_data),
    .stage1_valid       (lane0_stage1_valid),
    .seq_slot           (seq_slot),
    .seq_go             (seq_go),
    .seq_write          (seq_write),
    .seq_port_table     (seq_port_table),
    .seq_orphan_banks   (seq_orphan_banks),
    .seq_address        (seq_address),
    .seq_row_data       (seq_row_data),
    .seq_failover_write (seq_failover_write),
    .seq_failover       (seq_failover),
    .seq_hash_write     (seq_hash_write),
    .seq_hash           (seq_hash),
    .seq_orphan_merge   (seq_orphan_merge),
    .seq_orphan_slice   (seq_orphan_slice),
    .seq_orphan_bits    (seq_orphan_bits),
    .seq_orphan_load    (seq_orphan_load),
    .seq_load_bank      (seq_load_bank),
    .seq_word           (seq_word),
    .epoch              (epoch),
    .row_data           (lane0_row_data),
    .failover_value     (lane0_failover_value),
    .hash_value         (lane0_hash_value)
  );

  // Only lane 0's copy is read back, so lane 1's read-back outputs stay open.
  mlag_lane u_lane1 (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .desc_valid         (desc1_valid),
    .desc_header        (desc1_header),
    .desc_key           (desc1_key),
    .dec_valid          (dec1_valid),
    .dec_data           (dec1_data),
    .stage1_valid       (lane1_stage1_valid),
    .seq_slot           (seq_slot),
    .seq_go             (seq_go),
    .seq_write          (seq_write),
    .seq_port_table     (seq_port_table),
    .seq_orphan_banks   (seq_orphan_banks),
    .seq_address        (seq_address),
    .seq_row_data       (seq_row_data),
    .seq_failover_write (seq_failover_write),
    .seq_failover       (seq_failover),
    .seq_hash_write     (seq_hash_write),
    .seq_hash           (seq_hash),
    .seq_orphan_merge   (seq_orphan_merge),
    .seq_orphan_slice   (seq_orphan_slice),
    .seq_orphan_bits    (seq_orphan_bits),
    .seq_orphan_load    (seq_orphan_load),
    .seq_load_bank      (seq_load_bank),
    .seq_word           (seq_word),
    .epoch              (epoch),
    .row_data           (),
    .failover_value     (),
    .hash_value         ()
  );

  // Update sequencer
  mlag_update_sequencer #(
    .QUEUE_DEPTH (UPDATE_QUEUE_DEPTH)
  ) u_sequencer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .rx_entry_valid     (rx_entry_valid),
    .rx_entry_source    (rx_entry_source),
    .rx_entry_op        (rx_entry_op),
    .rx_entry_address   (rx_entry_address),
    .rx_entry_data      (rx_entry_data),
    .rx_entry_tag       (rx_entry_tag),
    .rx_entry_taken     (rx_entry_taken),
    .link_entry_valid   (link_entry_valid),
    .link_entry_lport   (link_entry_lport),
    .link_entry_mask    (link_entry_mask),
    .link_entry_version (link_entry_version),
    .link_entry_taken   (link_entry_taken),
    .mirror_mark_all    (mirror_mark_all),
    .mirror_pick        (mirror_pick),
    .mirror_drop        (mirror_drop),
    .mirror_candidate   (mirror_candidate),
    .mirror_busy        (mirror_busy),
    .mirror_fill        (mirror_fill),
    .mirror_fill_event  (mirror_fill_event),
    .response_valid     (response_valid),
    .response_beat      (response_beat),
    .response_taken     (response_taken),
    .slot_request       (slot_request),
    .lane0_stage1_valid (lane0_stage1_valid),
    .lane1_stage1_valid (lane1_stage1_valid),
    .seq_slot           (seq_slot),
    .seq_go             (seq_go),
    .seq_write          (seq_write),
    .seq_port_table     (seq_port_table),
    .seq_orphan_banks   (seq_orphan_banks),
    .seq_address        (seq_address),
    .seq_row_data       (seq_row_data),
    .seq_failover_write (seq_failover_write),
    .seq_failover       (seq_failover),
    .seq_hash_write     (seq_hash_write),
    .seq_hash           (seq_hash),
    .seq_orphan_merge   (seq_orphan_merge),
    .seq_orphan_slice   (seq_orphan_slice),
    .seq_orphan_bits    (seq_orphan_bits),
    .seq_orphan_load    (seq_orphan_load),
    .seq_load_bank      (seq_load_bank),
    .seq_word           (seq_word),
    .epoch              (epoch),
    .row_data           (lane0_row_data),
    .failover_value     (lane0_failover_value),
    .hash_value         (lane0_hash_value),
    .framing_errors     (framing_errors),
    .event_error        (event_error),
    .loss_error         (loss_error),
    .learn_count        (learn_count),
    .next_seq           (next_seq),
    .base               (base),
    .rx_next            (rx_next),
    .session_up         (session_up),
    .timers             (timers),
    .framing_clear      (framing_clear),
    .event_clear        (event_clear),
    .loss_clear         (loss_clear)
  );

  // Learn mirror
  mlag_learn_mirror u_learn_mirror (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .event_valid        (learn_buffered_valid),
    .event_data         (learn_buffered_event),
    .event_taken        (learn_taken),
    .mirror_mark_all    (mirror_mark_all),
    .mirror_pick        (mirror_pick),
    .mirror_drop        (mirror_drop),
    .mirror_candidate   (mirror_candidate),
    .mirror_busy        (mirror_busy),
    .mirror_fill        (mirror_fill),
    .mirror_fill_event  (mirror_fill_event),
    .peer_valid         (peer_valid),
    .peer_type          (peer_type),
    .peer_seq           (peer_seq),
    .peer_seq_next      (peer_seq_next),
    .peer_ack           (peer_ack),
    .peer_kind          (peer_kind),
    .peer_taken         (peer_taken),
    .peer_link_accept   (peer_link_accept),
    .peer_entry_room    (peer_entry_room),
    .control_valid      (control_valid),
    .control_beat       (control_beat),
    .control_taken      (control_taken),
    .sync_valid         (sync_valid),
    .sync_beat          (sync_beat),
    .sync_taken         (sync_taken),
    .timers             (timers),
    .event_clear        (event_clear),
    .loss_clear         (loss_clear),
    .event_error        (event_error),
    .loss_error         (loss_error),
    .learn_count        (learn_count),
    .next_seq           (next_seq),
    .base               (base),
    .rx_next            (rx_next),
    .session_up         (session_up)
  );

  // Receive decoder
  mlag_rx_decoder u_rx_decoder (
    .clk              (clk),
    .reset            (reset),
    .beat_valid       (rx_buffered_valid),
    .beat_data        (rx_buffered_beat),
    .beat_taken       (rx_beat_taken),
    .peer_valid       (peer_valid),
    .peer_type        (peer_type),
    .peer_seq         (peer_seq),
    .peer_seq_next    (peer_seq_next),
    .peer_ack         (peer_ack),
    .peer_kind        (peer_kind),
    .peer_taken       (peer_taken),
    .peer_link_accept (peer_link_accept),
    .peer_entry_room  (peer_entry_room),
    .rx_entry_valid   (rx_entry_valid),
    .rx_entry_source  (rx_entry_source),
    .rx_entry_op      (rx_entry_op),
    .rx_entry_address (rx_entry_address),
    .rx_entry_data    (rx_entry_data),
    .rx_entry_tag     (rx_entry_tag),
    .rx_entry_taken   (rx_entry_taken),
    .framing_clear    (framing_clear),
    .framing_errors   (framing_errors)
  );

  // Transmit arbiter and north port register
  mlag_tx_arbiter u_tx_arbiter (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .control_valid  (control_valid),
    .control_beat   (control_beat),
    .control_taken  (control_taken),
    .response_valid (response_valid),
    .response_beat  (response_beat),
    .response_taken (response_taken),
    .sync_valid     (sync_valid),
    .sync_beat      (sync_beat),
    .sync_taken     (sync_taken),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_ready       (tx_ready)
  );

  // Buffer-manager pass-through
  mlag_pass_through u_pass_through (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // Learn input port register and skid buffer
  mlag_skid_buffer #(
    .WIDTH (80)
  ) u_learn_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (learn_valid),
    .in_data   (learn_event),
    .in_ready  (learn_ready),
    .out_valid (learn_buffered_valid),
    .out_data  (learn_buffered_event),
    .out_ready (learn_taken)
  );

  // Link input port register and skid buffer
  // Only the update queue drains it, so neither the window nor the session can hold a link event.
  mlag_skid_buffer #(
    .WIDTH (20)
  ) u_link_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (link_valid),
    .in_data   (link_event),
    .in_ready  (link_ready),
    .out_valid (link_entry_valid),
    .out_data  (link_buffered_event),
    .out_ready (link_entry_taken)
  );

  assign link_entry_lport = link_buffered_event[7:0];
  assign link_entry_mask = link_buffered_event[15:8];
  assign link_entry_version = link_buffered_event[19:16];

  // Receive input port register and skid buffer
  mlag_skid_buffer #(
    .WIDTH (128)
  ) u_rx_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (rx_valid),
    .in_data   (rx_data),
    .in_ready  (rx_ready),
    .out_valid (rx_buffered_valid),
    .out_data  (rx_buffered_beat),
    .out_ready (rx_beat_taken)
  );

endmodule
