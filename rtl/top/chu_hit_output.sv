// ---------------------------------------------------------------------------
// chu_hit_output.sv : hit record path to the west port
// ---------------------------------------------------------------------------
module chu_hit_output #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,
  input  logic         scan_en,

  input  logic         record_valid,
  input  logic [127:0] record_data,
  output logic         record_taken,

  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [127:0] hit_data,

  output logic         rays_done,
  output logic         hits_done
);

  // The reduction holds one credit for every place below, the two output
  // registers included, so the queue never overflows.
  localparam int QUEUE_DEPTH = DEPTH - 2;
  localparam int QUEUE_POINTER = $clog2(QUEUE_DEPTH);

  // -------------------------------------------------------------------------
  // Transit register
  // -------------------------------------------------------------------------
  logic         transit_valid;
  logic [127:0] transit_data;
  logic         transit_clk;

  chu_clock_gate u_transit_gate (
    .clk(clk),
    .enable(record_valid),
    .scan_en(scan_en),
    .gated_clk(transit_clk)
  );

  always_ff @(posedge transit_clk) begin
    transit_data <= record_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      transit_valid <= 1'b0;
    end else begin
      transit_valid <= record_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Record queue
  // -------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0][127:0] queue_data;
  logic [QUEUE_POINTER-1:0]      write_pointer;
  logic [QUEUE_POINTER-1:0]      read_pointer;
  logic [QUEUE_POINTER:0]        used;
  logic                          load;

  function automatic logic [QUEUE_POINTER-1:0] queue_step(input logic [QUEUE_POINTER-1:0] pointer);
    queue_step = (pointer == QUEUE_POINTER'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;

    chu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(transit_valid & (write_pointer == QUEUE_POINTER'(e))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= transit_data;
    end

    assign queue_data[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      if (transit_valid) begin
        write_pointer <= queue_step(write_pointer);
      end
      if (load) begin
        read_pointer <= queue_step(read_pointer);
      end
      used <= used + (QUEUE_POINTER+1)'(transit_valid) - (QUEUE_POINTER+1)'(load);
    end
  end

  // -------------------------------------------------------------------------
  // Output registers
  // -------------------------------------------------------------------------
  // Two registers take turns on the port. The one behind is loaded while it
  // is empty, which registered state alone decides, so that hit_ready only
  // steers the turn and the valid flags and never the 128 data enables.
  // hit_valid falls with the port block, one cycle before the internal
  // reset, so that no record leaves while the logic behind the port resets.
  logic [1:0][127:0] output_data;
  logic [1:0]        output_valid;
  logic              fill_turn;
  logic              show_turn;
  logic              taken;

  assign load = (used != '0) & ~output_valid[fill_turn];

  for (genvar e = 0; e < 2; e++) begin : g_output
    logic         output_clk;
    logic [127:0] data_q;

    chu_clock_gate u_output_gate (
      .clk(clk),
      .enable(load & (fill_turn == 1'(e))),
      .scan_en(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      data_q <= queue_data[read_pointer];
    end

    assign output_data[e] = data_q;
  end

  assign hit_valid = output_valid[show_turn] & ~port_block;
  assign hit_data = output_data[show_turn];
  assign taken = hit_valid & hit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= '0;
      fill_turn <= 1'b0;
      show_turn <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        output_valid[e] <= (output_valid[e] & ~(taken & (show_turn == 1'(e)))) | (load & (fill_turn == 1'(e)));
      end
      fill_turn <= fill_turn ^ load;
      show_turn <= show_turn ^ taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_taken <= 1'b0;
      rays_done <= 1'b0;
      hits_done <= 1'b0;
    end else begin
      record_taken <= taken;
      rays_done <= taken;
      hits_done <= taken & hit_data[16];
    end
  end

endmodule
