// ---------------------------------------------------------------------------
// chu_ring_node.sv : register ring node, ring side of the crossing
// ---------------------------------------------------------------------------
module chu_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_block,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_address,
  output logic [7:0]  request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    ARM,
    WAIT_ACK,
    RESPOND,
    EMIT
  } node_state_t;

  node_state_t state;
  logic [2:0]  position;
  logic        forward_frame;
  logic [2:0]  emit_index;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        out_valid;
  logic [7:0]  out_data;
  logic        acknowledge_sync;

  logic        frame_start;
  logic        is_response;
  logic [6:0]  hop;
  logic        emit_start;
  logic        emit_active;
  logic        forward_start;
  logic        accept_start;
  logic        forward_byte;
  logic [7:0]  forward_data;
  logic [7:0]  emit_data;
  logic        snapshot_load;

  // Acknowledge crossing
  chu_sync u_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // Input framing
  assign frame_start = ring_in_valid & (position == 3'd0);
  assign is_response = ring_in_data[7];
  assign hop = ring_in_data[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 3'd0;
      forward_frame <= 1'b0;
    end else if (ring_in_valid) begin
      if (position == 3'd5) begin
        position <= 3'd0;
      end else begin
        position <= position + 3'd1;
      end
      if (frame_start) begin
        forward_frame <= forward_start;
      end
    end
  end

  // Frame decisions
  // While a request is pending here, every request frame is dropped whatever
  // its hop. The own response starts only between input frames, and a frame
  // that begins while it is sent is dropped whole, so the output never mixes
  // two frames.
  assign emit_start = (state == RESPOND) & (position == 3'd0);
  assign emit_active = emit_start | (state == EMIT);
  assign forward_start = is_response ? ~emit_active : (hop != 7'd0) & (state == IDLE);
  assign accept_start = ~is_response & (hop == 7'd0) & ~acknowledge_sync;
  assign forward_byte = frame_start ? forward_start : ring_in_valid & forward_frame;
  assign forward_data = (frame_start & ~is_response) ? {1'b0, hop - 7'd1} : ring_in_data;

  // Request snapshot
  // The data bits have no reset. They load only in RECEIVE, which is entered
  // with request and synchronized acknowledge both low and left before the
  // request rises, so the core never sees them change under its request.
  // Bytes 3 to 5 are dropped because no register is wider than eight bits.
  assign snapshot_load = ring_in_valid & (state == RECEIVE);

  always_ff @(posedge clk) begin
    if (snapshot_load & (position == 3'd1)) begin
      request_write <= ring_in_data[7];
      request_address <= ring_in_data[3:0];
    end
    if (snapshot_load & (position == 3'd2)) begin
      request_data <= ring_in_data;
    end
  end

  // Request handshake
  // A request that meets a core in reset is answered by the core side, which
  // acknowledges with the error flag during its reset, so no view of the core
  // reset crosses into this domain. ARM holds the request low for one cycle
  // after the snapshot's last byte, so the data settle before the request.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      emit_index <= 3'd0;
      answer_error <= 1'b0;
      answer_data <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_start & accept_start) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (ring_in_valid & (position == 3'd5)) begin
            state <= ARM;
          end
        end
        ARM: begin
          request <= 1'b1;
          state <= WAIT_ACK;
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            answer_error <= response_error;
            answer_data <= response_data;
            request <= 1'b0;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (emit_start) begin
            emit_index <= 3'd1;
            state <= EMIT;
          end
        end
        default: begin
          if (emit_index == 3'd5) begin
            emit_index <= 3'd0;
            state <= IDLE;
          end else begin
            emit_index <= emit_index + 3'd1;
          end
        end
      endcase
    end
  end

  // Response bytes
  always_comb begin
    case (emit_index)
      3'd0: emit_data = 8'h80;
      3'd1: emit_data = {answer_error, request_write, 2'b00, request_address};
      3'd2: emit_data = answer_data[7:0];
      3'd3: emit_data = answer_data[15:8];
      3'd4: emit_data = answer_data[23:16];
      default: emit_data = answer_data[31:24];
    endcase
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else if (emit_active) begin
      out_valid <= 1'b1;
      out_data <= emit_data;
    end else if (forward_byte) begin
      out_valid <= 1'b1;
      out_data <= forward_data;
    end else begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end
  end

  assign ring_out_valid = out_valid & ~port_block;
  assign ring_out_data = out_data & {8{~port_block}};

endmodule
