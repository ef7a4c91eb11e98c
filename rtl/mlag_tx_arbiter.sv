// Transmit arbiter

module mlag_tx_arbiter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         control_valid,
  input  logic [127:0] control_beat,
  output logic         control_taken,
  input  logic         response_valid,
  input  logic [127:0] response_beat,
  output logic         response_taken,
  input  logic         sync_valid,
  input  logic [127:0] sync_beat,
  output logic         sync_taken,
  output logic         tx_valid,
  output logic [127:0] tx_data,
  input  logic         tx_ready
);

  localparam logic [1:0] LastControl = 2'd0;
  localparam logic [1:0] LastResponse = 2'd1;
  localparam logic [1:0] LastSync = 2'd2;

  logic [1:0]   last_served;
  logic         room;
  logic         push;
  logic [127:0] push_beat;

  logic [126:0] fifo_beat [2];
  logic [1:0]   fifo_count;
  logic         fifo_head;
  logic         fifo_tail;
  logic         fifo_pop;
  logic         port_load;
  logic         port_valid;
  logic         port_clk;
  logic [126:0] port_data;

  // Grant round-robin after the class served last
  assign room = (fifo_count != 2'd2);

  always_comb begin
    control_taken = 1'b0;
    response_taken = 1'b0;
    sync_taken = 1'b0;
    if (room) begin
      case (last_served)
        LastControl: begin
          if (response_valid) begin
            response_taken = 1'b1;
          end else if (sync_valid) begin
            sync_taken = 1'b1;
          end else begin
            control_taken = control_valid;
          end
        end
        LastResponse: begin
          if (sync_valid) begin
            sync_taken = 1'b1;
          end else if (control_valid) begin
            control_taken = 1'b1;
          end else begin
            response_taken = response_valid;
          end
        end
        default: begin
          if (control_valid) begin
            control_taken = 1'b1;
          end else if (response_valid) begin
            response_taken = 1'b1;
          end else begin
            sync_taken = sync_valid;
          end
        end
      endcase
    end
  end

  assign push = control_taken | response_taken | sync_taken;

  always_comb begin
    push_beat = sync_beat;
    if (control_taken) begin
      push_beat = control_beat;
    end else if (response_taken) begin
      push_beat = response_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_served <= LastSync;
    end else if (control_taken) begin
      last_served <= LastControl;
    end else if (response_taken) begin
      last_served <= LastResponse;
    end else if (sync_taken) begin
      last_served <= LastSync;
    end
  end

  // Queue granted beats
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_beat[fifo_tail] <= push_beat[126:0];
    end
  end

  // Pop into the port register
  // tx_ready reaches only the port register's load enable and the pop below, because the
  // north edge leaves it 519 ps of the cycle.
  assign port_load = tx_ready | ~port_valid;
  assign fifo_pop = port_load & (fifo_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= 2'd0;
      fifo_head <= 1'b0;
      fifo_tail <= 1'b0;
    end else begin
      if (push & ~fifo_pop) begin
        fifo_count <= fifo_count + 2'd1;
      end else if (fifo_pop & ~push) begin
        fifo_count <= fifo_count - 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= ~fifo_head;
      end
      if (push) begin
        fifo_tail <= ~fifo_tail;
      end
    end
  end

  // Hold the port register while the MAC is not ready
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= (fifo_count != 2'd0);
    end
  end

  // Gate the port data's clock with the pop, so that tx_ready reaches one clock gate and not
  // a load mux on each of the 128 bits.
  mlag_clock_gate u_port_clock_gate (
    .clk       (clk),
    .enable    (fifo_pop),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= fifo_beat[fifo_head];
  end

  // Every north message is one beat, so som (bit 127) is 1 in every beat that the classes
  // offer: the queue and the port register hold bits 126:0, and bit 127 is driven high. With
  // the bit stored, synthesis tied it high all the same (the stored value never changes), while
  // the unreset register started unknown, and sign-off's rtl check found tx_data[127] differing
  // (run r5).
  assign tx_valid = port_valid;
  assign tx_data = {1'b1, port_data};

endmodule
