// Receive decoder

module mlag_rx_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_taken,
  output logic         peer_valid,
  output logic [2:0]   peer_type,
  output logic [15:0]  peer_seq,
  output logic [15:0]  peer_seq_next,
  output logic [15:0]  peer_ack,
  output logic [1:0]   peer_kind,
  input  logic         peer_taken,
  input  logic         peer_link_accept,
  output logic         peer_entry_room,
  output logic         rx_entry_valid,
  output logic [1:0]   rx_entry_source,
  output logic [3:0]   rx_entry_op,
  output logic [11:0]  rx_entry_address,
  output logic [127:0] rx_entry_data,
  output logic [15:0]  rx_entry_tag,
  input  logic         rx_entry_taken,
  input  logic [2:0]   framing_clear,
  output logic [2:0]   framing_errors
);

  typedef enum logic [1:0] {
    FrameSkip,
    FrameIdle,
    FrameSecond
  } frame_t;

  frame_t      frame;
  logic [15:0] peer_link_fields;
  logic        start;
  logic [3:0]  beat_type;
  logic        peer_message;
  logic        config_message;
  logic        peer_free;
  logic        load_peer;
  logic        load_header;
  logic        complete;
  logic        drop;
  logic        cut_error;
  logic        outside_error;
  logic        type_error;

  // Decode the beat at the head of the buffer
  assign start = beat_data[127];
  assign beat_type = beat_data[126:123];
  assign peer_message = (beat_type >= 4'd1) & (beat_type <= 4'd5);
  assign config_message = (beat_type == 4'd6);
  assign peer_free = ~peer_valid | peer_taken;

  // Take the beat when its destination has room
  // A configuration header waits until the peer message ahead of it has left, because a peer link
  // update from that message enters the queue first and uses the same entry registers.
  always_comb begin
    load_peer = 1'b0;
    load_header = 1'b0;
    complete = 1'b0;
    drop = 1'b0;
    cut_error = 1'b0;
    outside_error = 1'b0;
    type_error = 1'b0;
    if (beat_valid) begin
      if (~start) begin
        if (frame == FrameSecond) begin
          complete = ~rx_entry_valid;
        end else begin
          drop = 1'b1;
          outside_error = (frame == FrameIdle);
        end
      end else begin
        cut_error = (frame == FrameSecond);
        if (peer_message) begin
          load_peer = peer_free;
        end else if (config_message) begin
          load_header = ~rx_entry_valid & ~peer_valid;
        end else begin
          drop = 1'b1;
          type_error = 1'b1;
        end
      end
    end
  end

  assign beat_taken = load_peer | load_header | complete | drop;

  // Follow the message framing
  always_ff @(posedge clk) begin
    if (reset) begin
      frame <= FrameSkip;
    end else if (beat_taken) begin
      if (load_header) begin
        frame <= FrameSecond;
      end else if (start | (frame == FrameSecond)) begin
        frame <= FrameIdle;
      end
    end
  end

  // Hand peer messages to the learn mirror
  // The sequence number that follows an accepted sync beat is computed here, ahead of the
  // mirror's sequence check.
  always_ff @(posedge clk) begin
    if (reset) begin
      peer_valid <= 1'b0;
    end else if (peer_free) begin
      peer_valid <= load_peer;
    end
  end

  always_ff @(posedge clk) begin
    if (load_peer) begin
      peer_type <= beat_type[2:0];
      peer_seq <= beat_data[122:107];
      peer_seq_next <= beat_data[122:107] + 16'd1;
      peer_ack <= beat_data[106:91];
      peer_kind <= beat_data[79:78];
      peer_link_fields <= beat_data[15:0];
    end
  end

  // Assemble configuration messages and peer link updates into a queue entry
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_entry_valid <= 1'b0;
    end else if (complete | peer_link_accept) begin
      rx_entry_valid <= 1'b1;
    end else if (rx_entry_taken) begin
      rx_entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      rx_entry_source <= 2'd0;
      rx_entry_tag <= beat_data[122:107];
      rx_entry_op <= beat_data[106:103];
      rx_entry_address <= beat_data[102:91];
      rx_entry_data[63:0] <= beat_data[63:0];
    end else if (peer_link_accept) begin
      rx_entry_source <= 2'd2;
      rx_entry_op <= 4'd0;
      rx_entry_address <= {4'd0, peer_link_fields[7:0]};
      rx_entry_data[63:0] <= {56'd0, peer_link_fields[15:8]};
    end
    if (complete) begin
      rx_entry_data[127:64] <= beat_data[63:0];
    end
  end

  // The entry register fills whatever the queue's room: the sequencer checks the room and the
  // response slot when it takes the entry, so a waiting entry can take its turn at a full queue.
  assign peer_entry_room = ~rx_entry_valid;

  // Keep the framing error bits
  always_ff @(posedge clk) begin
    if (reset) begin
      framing_errors <= 3'd0;
    end else begin
      framing_errors <= (framing_errors & ~framing_clear) | {type_error, outside_error, cut_error};
    end
  end

endmodule
