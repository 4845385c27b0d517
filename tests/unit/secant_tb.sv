// ---------------------------------------------------------------------------
// secant_tb.sv : unit testbench of the secant unit
// ---------------------------------------------------------------------------
module secant_tb;

  import chu_tile_pkg::*;

  localparam int VECTOR_W   = COEFS_W + SIDE_W + PARAM_W;
  localparam int CAPACITY   = 1 << 16;
  localparam int LATENCY    = 121;
  localparam int RESET_AT   = 3000;

  // ------------------------------------------------------------------------
  // Clock and design under test
  // ------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic               in_ready;
  logic               in_valid = 1'b0;
  logic [COEFS_W-1:0] in_c = '0;
  logic [SIDE_W-1:0]  in_side = '0;
  logic               out_side_valid;
  logic [SIDE_W-1:0]  out_side;
  logic               out_valid;
  logic [PARAM_W-1:0] out_t;
  logic               busy;

  chu_secant u_dut (
    .clk       (clk),
    .rst       (rst),
    .in_ready  (in_ready),
    .in_valid  (in_valid),
    .in_c      (in_c),
    .in_side   (in_side),
    .out_side_valid (out_side_valid),
    .out_side  (out_side),
    .out_valid (out_valid),
    .out_t     (out_t),
    .busy      (busy)
  );

  // ------------------------------------------------------------------------
  // Vectors and the queue of pairs in flight
  // ------------------------------------------------------------------------
  logic [VECTOR_W-1:0] vectors [CAPACITY];
  int                  vector_count;
  int                  queue_vector [$];
  longint              queue_cycle [$];
  longint              cycle = 0;
  int                  passed = 0;
  int                  failed = 0;
  int                  dropped = 0;

  function automatic logic [PARAM_W-1:0] expected_t(int n);
    return vectors[n][COEFS_W+SIDE_W +: PARAM_W];
  endfunction

  function automatic logic [SIDE_W-1:0] vector_side(int n);
    return vectors[n][COEFS_W +: SIDE_W];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------------
  // Exit check
  // ------------------------------------------------------------------------
  // Every pair leaves exactly LATENCY cycles after it entered, in entry order,
  // and its side data is offered one cycle ahead of its t.
  logic [SIDE_W-1:0] side_seen;
  bit                side_pending = 1'b0;

  task automatic check_exit();
    int n;
    longint entered;
    if (out_valid) begin
      if (queue_vector.size() == 0 || !side_pending) begin
        $display("FAIL cycle %0d: out_valid with no pair in flight or no side data ahead", cycle);
        failed++;
      end else begin
        n = queue_vector.pop_front();
        entered = queue_cycle.pop_front();
        if (out_t !== expected_t(n) || side_seen !== vector_side(n) || cycle - entered != longint'(LATENCY)) begin
          $display("FAIL vector %0d: t %0d expected %0d, side %s, latency %0d", n, out_t, expected_t(n),
                   side_seen === vector_side(n) ? "equal" : "differs", cycle - entered);
          failed++;
        end else begin
          passed++;
        end
      end
    end else if (side_pending) begin
      $display("FAIL cycle %0d: side data offered without a t", cycle);
      failed++;
    end
    side_pending = out_side_valid;
    side_seen = out_side;
  endtask

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------
  // Inputs change and outputs are sampled at the falling edge. Offers come in
  // bursts that fill every slot and in sparse stretches, and one reset falls
  // in mid-traffic. The unit refuses pairs in reset and takes one in the first
  // cycle after it.
  initial begin
    string path;
    int next;
    int offer_percent;
    bit reset_done;

    next = 1;
    offer_percent = 100;
    reset_done = 1'b0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    $readmemh(path, vectors);
    vector_count = int'(vectors[0]);
    if (vector_count < 1 || vector_count >= CAPACITY) begin
      $fatal(1, "bad vector count %0d in %s", vector_count, path);
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    while (next <= vector_count || queue_vector.size() != 0) begin
      @(negedge clk);
      check_exit();
      if (busy !== (queue_vector.size() != 0 || out_valid)) begin
        $display("FAIL cycle %0d: busy %b with %0d pairs in flight", cycle, busy, queue_vector.size());
        failed++;
      end

      if (!reset_done && next > RESET_AT && queue_vector.size() > 10) begin
        rst = 1'b1;
        in_valid = 1'b0;
        dropped = queue_vector.size();
        queue_vector.delete();
        queue_cycle.delete();
        @(negedge clk);
        side_pending = 1'b0;
        if (out_valid || out_side_valid || busy || in_ready) begin
          $display("FAIL cycle %0d: state left or ready high in reset", cycle);
          failed++;
        end
        rst = 1'b0;
        reset_done = 1'b1;
        #0.1;
        if (!in_ready) begin
          $display("FAIL cycle %0d: not ready in the first cycle after reset", cycle);
          failed++;
        end
      end

      if (cycle % 500 == 0) begin
        offer_percent = $urandom_range(4) == 0 ? 5 : ($urandom_range(1) == 0 ? 100 : 40);
      end
      in_valid = 1'b0;
      in_c = COEFS_W'({$urandom(), $urandom(), $urandom(), $urandom()});
      in_side = SIDE_W'({12{$urandom()}});
      if (next <= vector_count && $urandom_range(99) < offer_percent) begin
        in_valid = 1'b1;
        in_c = vectors[next][COEFS_W-1:0];
        in_side = vector_side(next);
        if (in_ready) begin
          queue_vector.push_back(next);
          queue_cycle.push_back(cycle);
          next++;
        end
      end
    end

    repeat (LATENCY + 5) begin
      @(negedge clk);
      check_exit();
    end

    if (!reset_done) begin
      $display("FAIL the mid-traffic reset never happened");
      failed++;
    end
    $display("secant_tb: %0d pairs, %0d dropped by the reset", vector_count, dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed + dropped != vector_count) begin
      $fatal(1, "secant_tb failed");
    end
    $finish;
  end

endmodule
