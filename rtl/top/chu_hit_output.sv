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

  // The reduction holds one credit for every place below, the output
  // register included, so the queue never overflows.
  localparam int QUEUE_DEPTH = DEPTH - 1;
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
  // Record queue at the port
  // -------------------------------------------------------------------------
  logic [127:0]             queue_data [QUEUE_DEPTH];
  logic [QUEUE_POINTER-1:0] write_pointer;
  logic [QUEUE_POINTER-1:0] read_pointer;
  logic [QUEUE_POINTER:0]   used;
  logic [QUEUE_DEPTH-1:0]   queue_clk;
  logic                     output_valid;
  logic                     advance;
  logic                     pop;

  function automatic logic [QUEUE_POINTER-1:0] queue_step(input logic [QUEUE_POINTER-1:0] pointer);
    queue_step = (pointer == QUEUE_POINTER'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    chu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(transit_valid & (write_pointer == QUEUE_POINTER'(e))),
      .scan_en(scan_en),
      .gated_clk(queue_clk[e])
    );

    logic [127:0] data_q;

    always_ff @(posedge queue_clk[e]) begin
      data_q <= transit_data;
    end

    assign queue_data[e] = data_q;
  end

  assign advance = ~output_valid | hit_ready;
  assign pop = advance & (used != '0) & ~port_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      if (transit_valid) begin
        write_pointer <= queue_step(write_pointer);
      end
      if (pop) begin
        read_pointer <= queue_step(read_pointer);
      end
      used <= used + {{QUEUE_POINTER{1'b0}}, transit_valid} - {{QUEUE_POINTER{1'b0}}, pop};
    end
  end

  // -------------------------------------------------------------------------
  // Output registers
  // -------------------------------------------------------------------------
  // hit_valid falls with the reset request, one cycle before the internal
  // reset, so that no record leaves while the logic behind the port resets.
  logic taken;

  assign taken = hit_valid & hit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (advance) begin
      output_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      hit_data <= queue_data[read_pointer];
    end
  end

  assign hit_valid = output_valid & ~port_block;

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
