// ---------------------------------------------------------------------------
// chu_reset_tb.sv : four-state check of the top's control outputs
// ---------------------------------------------------------------------------
module chu_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 140;
  localparam int RUN_CYCLES = 400;
  localparam int PORTS_LOW_EDGE = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.357 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  // Data inputs stay unknown while their valid is low, so that an unknown
  // reaching a control output from data shows up here.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [511:0] fill_data = 'x;
  logic         fill_first = 1'bx;
  logic         fill_last = 1'bx;
  logic [2:0]   fill_start = 'x;
  logic [2:0]   fill_count = 'x;
  logic [10:0]  fill_base = 'x;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic         ray_head = 1'bx;
  logic         ray_last = 1'bx;
  logic [143:0] ray_data = 'x;
  logic         hit_valid;
  logic         hit_ready = 1'b1;
  logic [127:0] hit_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [40:0]  scan_in = '0;
  logic [40:0]  scan_out;

  chu u_chu (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_first(fill_first),
    .fill_last(fill_last),
    .fill_start(fill_start),
    .fill_count(fill_count),
    .fill_base(fill_base),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_head(ray_head),
    .ray_last(ray_last),
    .ray_data(ray_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  int  errors = 0;
  int  core_low_edges = 0;
  int  ring_low_edges = 0;
  bit  checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("%0t ns: %s", $time, message);
    end
  endtask

  // Sampled just before each rising edge
  always @(posedge clk) begin
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    if (checking) begin
      if ($isunknown(fill_ready)) fail("fill_ready is unknown");
      if ($isunknown(ray_ready)) fail("ray_ready is unknown");
      if ($isunknown(hit_valid)) fail("hit_valid is unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out is unknown: %b", scan_out));
    end
    if (~rst_n & (core_low_edges >= PORTS_LOW_EDGE)) begin
      if (fill_ready !== 1'b0) fail("fill_ready is not low in the core reset");
      if (ray_ready !== 1'b0) fail("ray_ready is not low in the core reset");
      if (hit_valid !== 1'b0) fail("hit_valid is not low in the core reset");
    end
  end

  always @(posedge ring_clk) begin
    ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;
    if (checking & $isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
    if (~ring_rst_n & (ring_low_edges >= PORTS_LOW_EDGE) & (ring_out_valid !== 1'b0)) begin
      fail("ring_out_valid is not low in the ring reset");
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  // +skip_reset keeps both resets high from power-on, which must fail.
  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end

    // Power-on reset of both domains
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    // Core reset alone
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    // Ring reset alone
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    if (errors == 0) begin
      $display("chu_reset_tb: PASS");
    end else begin
      $display("chu_reset_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
