// Decision lane

module mlag_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  logic [95:0]  desc_header,
  input  logic [319:0] desc_key,
  output logic         dec_valid,
  output logic [111:0] dec_data,
  output logic         stage1_valid,
  input  logic         seq_slot,
  input  logic         seq_go,
  input  logic         seq_write,
  input  logic         seq_port_table,
  input  logic [7:0]   seq_orphan_banks,
  input  logic [7:0]   seq_address,
  input  logic [63:0]  seq_row_data,
  input  logic         seq_failover_write,
  input  logic [63:0]  seq_failover,
  input  logic         seq_hash_write,
  input  logic [53:0]  seq_hash,
  input  logic         seq_orphan_merge,
  input  logic [3:0]   seq_orphan_slice,
  input  logic [63:0]  seq_orphan_bits,
  input  logic         seq_orphan_load,
  input  logic [2:0]   seq_load_bank,
  input  logic [127:0] seq_word,
  input  logic [7:0]   epoch,
  output logic [63:0]  row_data,
  output logic [63:0]  failover_value,
  output logic [53:0]  hash_value
);

  typedef struct packed {
    logic [3:0]  tag;
    logic [63:0] candidates;
    logic        flood;
    logic        peer;
    logic [5:0]  ingress;
  } fields_t;

  typedef struct packed {
    fields_t     fields;
    logic [11:0] vlan;
    logic [7:0]  lport;
  } header_t;

  typedef struct packed {
    logic        slot_error;
    logic [2:0]  member;
    logic        to_peer;
    logic        peer;
    logic [5:0]  ingress;
    logic [3:0]  tag;
    logic [7:0]  epoch;
    logic [15:0] hash_b;
    logic [63:0] mask;
    logic [5:0]  port;
    logic [1:0]  kind;
  } decision_t;

  typedef struct packed {
    logic [5:0]  peer_port;
    logic [15:0] seed_b;
    logic [31:0] seed_a;
  } hash_t;

  header_t      stage1_header;
  logic [319:0] stage1_key;

  logic         stage2_valid;
  logic         stage2_slot_error;
  fields_t      stage2_fields;
  logic [3:0]   stage2_slice_select;

  logic         stage3_valid;
  logic         stage3_slot_error;
  fields_t      stage3_fields;
  logic [3:0]   stage3_slice_select;
  logic [63:0]  stage3_failover;
  hash_t        stage3_hash;
  logic [7:0]   stage3_epoch;

  logic         stage4_valid;
  logic         stage4_slot_error;
  fields_t      stage4_fields;
  logic [63:0]  stage4_failover;
  logic [2:0]   stage4_start_select;
  logic [5:0]   stage4_peer_port;
  logic [7:0]   stage4_epoch;
  logic [31:0]  stage4_hash_a;
  logic [15:0]  stage4_hash_b;

  logic         stage5_valid;
  decision_t    stage5_decision;

  logic         table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic [63:0]  table_write_data;
  logic [63:0]  table_read_data;
  logic         table_read_done;
  logic [63:0]  table_row;

  logic [7:0]   orphan_address;
  logic [63:0]  orphan_row;

  logic         failover_load;
  logic [63:0]  failover_staged;
  logic [63:0]  failover_mask;
  logic         hash_load;
  hash_t        hash_staged;
  hash_t        hash_register;

  logic [1:0]   resolved_kind;
  logic [5:0]   resolved_port;
  logic         resolved_to_peer;
  logic [2:0]   resolved_member;
  logic [63:0]  filtered_mask;

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      stage1_valid <= desc_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      dec_valid <= stage5_valid;
    end
  end

  // Register the descriptor at the west edge
  always_ff @(posedge clk) begin
    stage1_header <= desc_header;
    stage1_key <= desc_key;
  end

  // Carry the header fields and flag a descriptor in a granted slot
  always_ff @(posedge clk) begin
    stage2_slot_error <= stage1_valid & seq_slot;
    stage2_fields <= stage1_header.fields;
    stage2_slice_select <= stage1_header.vlan[3:0];
  end

  // Sample the registers and the epoch at the read edge
  always_ff @(posedge clk) begin
    stage3_slot_error <= stage2_slot_error;
    stage3_fields <= stage2_fields;
    stage3_slice_select <= stage2_slice_select;
    stage3_failover <= failover_mask;
    stage3_hash <= hash_register;
    stage3_epoch <= epoch;
  end

  // Carry the descriptor to the resolver and the filter
  always_ff @(posedge clk) begin
    stage4_slot_error <= stage3_slot_error;
    stage4_fields <= stage3_fields;
    stage4_failover <= stage3_failover;
    stage4_start_select <= stage3_hash.seed_a[2:0];
    stage4_peer_port <= stage3_hash.peer_port;
    stage4_epoch <= stage3_epoch;
  end

  // Hash the key
  mlag_key_hasher u_key_hasher (
    .clk    (clk),
    .key    (stage1_key),
    .seed_a (stage3_hash.seed_a),
    .seed_b (stage3_hash.seed_b),
    .hash_a (stage4_hash_a),
    .hash_b (stage4_hash_b)
  );

  // Drive the port table from the lane or the sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= stage1_valid | (seq_go & seq_port_table);
      table_write <= seq_go & seq_write & seq_port_table;
    end
  end

  always_ff @(posedge clk) begin
    table_address <= seq_go ? seq_address : stage1_header.lport;
    table_write_data <= seq_row_data;
  end

  mlag_sram_256x64 u_port_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // Take the row only in the cycle after an enabled read
  always_ff @(posedge clk) begin
    if (reset) begin
      table_read_done <= 1'b0;
    end else begin
      table_read_done <= table_enable & ~table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_done) begin
      table_row <= table_read_data;
    end
  end

  assign row_data = table_row;

  // Address the orphan banks
  always_ff @(posedge clk) begin
    orphan_address <= seq_go ? seq_address : stage1_header.vlan[11:4];
  end

  for (genvar k = 0; k < 8; k++) begin : g_orphan
    logic         bank_enable;
    logic         bank_write;
    logic [127:0] read_word;
    logic [7:0]   slice;
    logic         capture_pending;
    logic         load_selected;
    logic [7:0]   merge_bits;
    logic         capture_enable;
    logic         capture_clk;
    logic [127:0] capture_next;
    logic [127:0] capture_word;

    // Drive the bank from the lane or the sequencer
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable <= 1'b0;
        bank_write <= 1'b0;
      end else begin
        bank_enable <= stage1_valid | (seq_go & seq_orphan_banks[k]);
        bank_write <= seq_go & seq_write & seq_orphan_banks[k];
      end
    end

    mlag_sram_256x128 u_orphan_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (orphan_address),
      .write_data (capture_word),
      .read_data  (read_word)
    );

    // Select the VLAN's eight port bits after a lane read
    always_ff @(posedge clk) begin
      if (stage3_valid) begin
        slice <= read_word[8 * stage3_slice_select +: 8];
      end
    end

    assign orphan_row[8 * k +: 8] = slice;

    // Flag a sequencer read, which is an enabled read without a lane
    // descriptor behind it
    always_ff @(posedge clk) begin
      if (reset) begin
        capture_pending <= 1'b0;
      end else begin
        capture_pending <= bank_enable & ~bank_write & ~stage2_valid;
      end
    end

    // Gate the capture register on capture, merge and load
    assign load_selected = seq_orphan_load & (seq_load_bank == 3'(k));
    assign capture_enable = capture_pending | seq_orphan_merge | load_selected;

    mlag_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_enable),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    // Prefer read data, then a loaded word, then the merged slice
    assign merge_bits = seq_orphan_bits[8 * k +: 8];

    always_comb begin
      capture_next = capture_word;
      for (int slice = 0; slice < 16; slice++) begin
        if (seq_orphan_slice == 4'(slice)) begin
          capture_next[8 * slice +: 8] = merge_bits;
        end
      end
      if (load_selected) begin
        capture_next = seq_word;
      end
      if (capture_pending) begin
        capture_next = read_word;
      end
    end

    always_ff @(posedge capture_clk) begin
      capture_word <= capture_next;
    end
  end

  // Stage the register writes for the slot's read edge
  always_ff @(posedge clk) begin
    if (reset) begin
      failover_load <= 1'b0;
      hash_load <= 1'b0;
    end else begin
      failover_load <= seq_go & seq_failover_write;
      hash_load <= seq_go & seq_hash_write;
    end
  end

  always_ff @(posedge clk) begin
    failover_staged <= seq_failover;
    hash_staged <= seq_hash;
  end

  // Write the failover mask and the hash register
  always_ff @(posedge clk) begin
    if (reset) begin
      failover_mask <= '0;
      hash_register <= '0;
    end else begin
      if (failover_load) begin
        failover_mask <= failover_staged;
      end
      if (hash_load) begin
        hash_register <= hash_staged;
      end
    end
  end

  assign failover_value = failover_mask;
  assign hash_value = hash_register;

  // Resolve the member
  mlag_member_resolver u_member_resolver (
    .members      (table_row[47:0]),
    .up           (table_row[55:48]),
    .peer_live    (table_row[56]),
    .dual_homed   (table_row[57]),
    .hash_a       (stage4_hash_a),
    .start_select (stage4_start_select),
    .flood        (stage4_fields.flood),
    .peer         (stage4_fields.peer),
    .peer_port    (stage4_peer_port),
    .kind         (resolved_kind),
    .port         (resolved_port),
    .to_peer      (resolved_to_peer),
    .member       (resolved_member)
  );

  // Filter the candidate ports
  mlag_split_horizon u_split_horizon (
    .candidates (stage4_fields.candidates),
    .orphan     (orphan_row),
    .failover   (stage4_failover),
    .peer       (stage4_fields.peer),
    .mask       (filtered_mask)
  );

  // Assemble the decision
  always_ff @(posedge clk) begin
    stage5_decision.slot_error <= stage4_slot_error;
    stage5_decision.member <= resolved_member;
    stage5_decision.to_peer <= resolved_to_peer;
    stage5_decision.peer <= stage4_fields.peer;
    stage5_decision.ingress <= stage4_fields.ingress;
    stage5_decision.tag <= stage4_fields.tag;
    stage5_decision.epoch <= stage4_epoch;
    stage5_decision.hash_b <= stage4_hash_b;
    stage5_decision.mask <= filtered_mask;
    stage5_decision.port <= resolved_port;
    stage5_decision.kind <= resolved_kind;
  end

  // Register the decision at the east edge
  always_ff @(posedge clk) begin
    dec_data <= stage5_decision;
  end

endmodule
