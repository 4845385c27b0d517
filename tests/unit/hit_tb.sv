// ---------------------------------------------------------------------------
// hit_tb.sv : unit testbench of the hit test and normal unit
// ---------------------------------------------------------------------------
module hit_tb;

  import chu_tile_pkg::*;

  localparam int SCALE_W  = 3;
  localparam int VECTOR_W = PARAM_W + SIDE_W + SCALE_W + TOKEN_W;
  localparam int CAPACITY = 1 << 16;
  localparam int LATENCY  = 10;
  localparam int RESET_AT = 5000;

  // ------------------------------------------------------------------------
  // Clock and design under test
  // ------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic [2:0]         patch_scale = '0;
  logic               in_side_valid = 1'b0;
  logic [SIDE_W-1:0]  in_side = '0;
  logic               in_valid = 1'b0;
  logic [PARAM_W-1:0] in_t = '0;
  logic               out_valid;
  logic [TOKEN_W-1:0] out_token;

  chu_hit u_dut (
    .clk       (clk),
    .rst       (rst),
    .patch_scale (patch_scale),
    .in_side_valid (in_side_valid),
    .in_side   (in_side),
    .in_valid  (in_valid),
    .in_t      (in_t),
    .out_valid (out_valid),
    .out_token (out_token)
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

  function automatic logic [TOKEN_W-1:0] expected_token(int n);
    return vectors[n][PARAM_W+SIDE_W+SCALE_W +: TOKEN_W];
  endfunction

  function automatic logic [SCALE_W-1:0] vector_scale(int n);
    return vectors[n][PARAM_W+SIDE_W +: SCALE_W];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------------
  // Output check
  // ------------------------------------------------------------------------
  task automatic check_output();
    int n;
    longint entered;
    token_t got;
    token_t want;
    if (!out_valid) begin
      return;
    end
    if (queue_vector.size() == 0) begin
      $display("FAIL cycle %0d: out_valid with no pair in flight", cycle);
      failed++;
      return;
    end
    n = queue_vector.pop_front();
    entered = queue_cycle.pop_front();
    got = token_t'(out_token);
    want = token_t'(expected_token(n));
    if (out_token !== expected_token(n) || cycle - entered != longint'(LATENCY)) begin
      $display("FAIL vector %0d latency %0d: got slot %0d hit %0d t %0d u %0d index %0d n %0d %0d %0d", n,
               cycle - entered, got.slot, got.hit, got.t, got.u, got.index, $signed(got.nx), $signed(got.ny),
               $signed(got.nz));
      $display("     expected     slot %0d hit %0d t %0d u %0d index %0d n %0d %0d %0d", want.slot, want.hit,
               want.t, want.u, want.index, $signed(want.nx), $signed(want.ny), $signed(want.nz));
      failed++;
    end else begin
      passed++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------
  // The side data of a pair comes one cycle ahead of its t. Pairs arrive two
  // to five cycles apart, and often exactly two apart. The patch scale
  // changes only while no pair is in flight. One reset falls in mid-traffic.
  initial begin
    string path;
    int next;
    int current;
    int gap;
    bit t_due;
    bit reset_done;

    next = 1;
    current = 0;
    gap = 0;
    t_due = 1'b0;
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

    while (1) begin
      @(negedge clk);
      check_output();

      if (!reset_done && next > RESET_AT && queue_vector.size() > 3 && !t_due) begin
        rst = 1'b1;
        in_valid = 1'b0;
        in_side_valid = 1'b0;
        dropped = queue_vector.size();
        queue_vector.delete();
        queue_cycle.delete();
        @(negedge clk);
        rst = 1'b0;
        reset_done = 1'b1;
        gap = 0;
        if (out_valid) begin
          $display("FAIL cycle %0d: out_valid after reset", cycle);
          failed++;
        end
      end

      in_valid = 1'b0;
      in_side_valid = 1'b0;
      in_t = PARAM_W'($urandom());
      in_side = SIDE_W'({12{$urandom()}});
      if (t_due) begin
        in_valid = 1'b1;
        in_t = vectors[current][PARAM_W-1:0];
        queue_vector.push_back(current);
        queue_cycle.push_back(cycle);
        t_due = 1'b0;
        gap = $urandom_range(1) == 0 ? 0 : $urandom_range(3);
      end else if (gap > 0) begin
        gap--;
      end else if (next <= vector_count && vector_scale(next) != patch_scale) begin
        if (queue_vector.size() == 0) begin
          patch_scale = vector_scale(next);
        end
      end else if (next <= vector_count) begin
        in_side_valid = 1'b1;
        in_side = vectors[next][PARAM_W +: SIDE_W];
        current = next;
        next++;
        t_due = 1'b1;
      end
      if (next > vector_count && !t_due && !in_valid) begin
        break;
      end
    end

    repeat (LATENCY + 5) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_side_valid = 1'b0;
      check_output();
    end

    if (!reset_done) begin
      $display("FAIL the mid-traffic reset never happened");
      failed++;
    end
    $display("hit_tb: %0d pairs, %0d dropped by the reset", vector_count, dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed + dropped != vector_count) begin
      $fatal(1, "hit_tb failed");
    end
    $finish;
  end

endmodule
