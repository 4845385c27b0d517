// ---------------------------------------------------------------------------
// chu_hit_output.sv : hit record path to the west port
// ---------------------------------------------------------------------------
module chu_hit_output #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 110
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_block,
  input  logic             scan_en,

  input  logic             record_valid,
  input  logic [WIDTH-1:0] record_data,
  output logic             record_taken,

  output logic             hit_valid,
  input  logic             hit_ready,
  output logic [127:0]     hit_data,

  output logic             rays_done,
  output logic             hits_done
);

  // The reduction holds one credit for every place below, the skid and head
  // registers included, so the queue never overflows. The record bits above
  // WIDTH are zero and are not stored.
  localparam int QUEUE_DEPTH = DEPTH - 2;
  localparam int QUEUE_POINTER = $clog2(QUEUE_DEPTH);

  // -------------------------------------------------------------------------
  // Transit register
  // -------------------------------------------------------------------------
  logic             transit_valid;
  logic [WIDTH-1:0] transit_data;
  logic             transit_clk;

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
  // Record queue and skid register
  // -------------------------------------------------------------------------
  // The skid register loads only while it is empty, which registered state
  // alone decides: the oldest queued record, or the record in transit when
  // the queue is empty. A record in transit that the skid does not take is
  // queued. The head side reports a taken skid one cycle late, so that
  // hit_ready stays by the west edge, and the skid counts as busy until then.
  logic [QUEUE_DEPTH-1:0][WIDTH-1:0] queue_data;
  logic [QUEUE_POINTER-1:0]          write_pointer;
  logic [QUEUE_POINTER-1:0]          read_pointer;
  logic [QUEUE_POINTER:0]            used;
  logic                              queued;
  logic                              skid_busy;
  logic [WIDTH-1:0]                  skid_data;
  logic                              skid_clk;
  logic                              skid_load;
  logic                              queue_write;
  logic                              queue_read;

  function automatic logic [QUEUE_POINTER-1:0] queue_step(input logic [QUEUE_POINTER-1:0] pointer);
    queue_step = (pointer == QUEUE_POINTER'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign queued = (used != '0);
  assign skid_load = ~skid_busy & (queued | transit_valid);
  assign queue_read = skid_load & queued;
  assign queue_write = transit_valid & ~(skid_load & ~queued);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    chu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(queue_write & (write_pointer == QUEUE_POINTER'(e))),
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
      if (queue_write) begin
        write_pointer <= queue_step(write_pointer);
      end
      if (queue_read) begin
        read_pointer <= queue_step(read_pointer);
      end
      used <= used + (QUEUE_POINTER+1)'(queue_write) - (QUEUE_POINTER+1)'(queue_read);
    end
  end

  chu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= queued ? queue_data[read_pointer] : transit_data;
  end

  // -------------------------------------------------------------------------
  // Head register
  // -------------------------------------------------------------------------
  // The head register drives the port and loads from the skid register alone,
  // so that it can sit by the west edge. hit_ready arrives late from there, so
  // it reaches only the head's clock gate and three flags, each of which
  // selects between values formed from registered state. With hit_ready high
  // an open head is free, with it low only an empty one. hit_valid falls with
  // the port block, one cycle before the internal reset, so that no record
  // leaves while the logic behind the port resets.
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             head_clk;
  logic             skid_valid;
  logic             skid_taken;
  logic             head_free;
  logic             head_held;
  logic             head_ready_valid;
  logic             head_idle_valid;
  logic             skid_ready_valid;
  logic             skid_idle_valid;
  logic             taken;

  assign head_free = ~head_valid | (hit_ready & ~port_block);
  assign taken = hit_valid & hit_ready;

  chu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_free),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_data;
  end

  assign head_held = head_valid & port_block;
  assign head_ready_valid = head_held | skid_valid;
  assign head_idle_valid = head_valid | skid_valid;
  assign skid_ready_valid = skid_load | (skid_valid & head_held);
  assign skid_idle_valid = skid_load | (skid_valid & head_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_taken <= 1'b0;
      skid_busy <= 1'b0;
    end else begin
      head_valid <= hit_ready ? head_ready_valid : head_idle_valid;
      skid_valid <= hit_ready ? skid_ready_valid : skid_idle_valid;
      skid_taken <= skid_valid & head_free;
      skid_busy <= skid_load | (skid_busy & ~skid_taken);
    end
  end

  assign hit_valid = head_valid & ~port_block;
  assign hit_data = {{(128 - WIDTH){1'b0}}, head_data};

  // -------------------------------------------------------------------------
  // Credit and status
  // -------------------------------------------------------------------------
  // The counters take the transfer one cycle after the credit, so that only
  // record_taken is on a path from hit_ready.
  logic taken_hit;

  always_ff @(posedge clk) begin
    taken_hit <= head_data[16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_taken <= 1'b0;
      rays_done <= 1'b0;
      hits_done <= 1'b0;
    end else begin
      record_taken <= taken;
      rays_done <= record_taken;
      hits_done <= record_taken & taken_hit;
    end
  end

endmodule
