// ---------------------------------------------------------------------------
// chu_tile_tb.sv : tile testbench against model vectors
// ---------------------------------------------------------------------------
module chu_tile_tb #(
  parameter int SECANT_UNITS = 2
);
  import chu_tile_pkg::*;

  localparam int MAX_PAIRS = 40000;
  localparam int LINE_W = 688;
  localparam int CREDITS = 5;

  // ---------------------------------------------------------------------------
  // Options
  // ---------------------------------------------------------------------------
  // +vectors=FILE +count=N +scale=S +mode=stream|random|single +reset_at=K
  string vector_file;
  string mode;
  int    pair_count;
  int    scale;
  int    reset_at;
  int    seed;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         seg_valid;
  logic [255:0] seg_points;
  logic [10:0]  seg_index;
  logic [4:0]   seg_slot;
  logic [181:0] seg_ray;
  logic         seg_credit;
  logic         res_valid;
  logic [98:0]  res_data;
  logic [2:0]   cfg_patch_scale;
  logic         cnt_culled;
  logic         cnt_refined;
  logic [3:0]   scan_out;

  chu_tile #(
    .SECANT_UNITS(SECANT_UNITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_valid(seg_valid),
    .seg_points(seg_points),
    .seg_index(seg_index),
    .seg_slot(seg_slot),
    .seg_ray(seg_ray),
    .seg_credit(seg_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .cfg_patch_scale(cfg_patch_scale),
    .cnt_culled(cnt_culled),
    .cnt_refined(cnt_refined),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Vectors and bookkeeping
  // ---------------------------------------------------------------------------
  logic [LINE_W-1:0] vectors [MAX_PAIRS];
  int                pair_of_key [65536];
  int                sent_cycle [MAX_PAIRS];
  bit                outstanding [MAX_PAIRS];
  int                empty_waiting [32][$];

  int  cycle;
  int  next_pair;
  int  credits;
  int  open_pairs;
  int  errors;
  int  tokens_seen;
  int  culled_pulses;
  int  refined_pulses;
  int  culled_expected;
  int  refined_expected;
  int  dispatch_checks;
  int  refine_checks;
  int  latency_min [3];
  int  latency_max [3];
  int  refine_id;
  bit  in_reset;
  bit  reset_done;
  int  reset_wait;
  int  reset_hold;
  bit  reset_release;

  function automatic logic [255:0] line_points(int id);
    return vectors[id][255:0];
  endfunction

  function automatic logic [10:0] line_index(int id);
    return vectors[id][266:256];
  endfunction

  function automatic logic [4:0] line_slot(int id);
    return vectors[id][272:268];
  endfunction

  function automatic logic [181:0] line_ray(int id);
    return vectors[id][457:276];
  endfunction

  function automatic logic [98:0] line_token(int id);
    return vectors[id][558:460];
  endfunction

  function automatic logic [107:0] line_coefs(int id);
    return vectors[id][667:560];
  endfunction

  function automatic logic [14:0] line_t(int id);
    return vectors[id][682:668];
  endfunction

  function automatic bit line_refined(int id);
    return vectors[id][684];
  endfunction

  function automatic int key_of(logic [4:0] slot, logic [10:0] index);
    return int'({slot, index});
  endfunction

  function automatic string kind_name(int kind);
    if (kind == 0) return "culled";
    if (kind == 1) return "refined miss";
    return "hit";
  endfunction

  function automatic int kind_of(int id);
    if (!line_refined(id)) begin
      return 0;
    end
    return line_token(id)[5] ? 2 : 1;
  endfunction

  task automatic note_latency(int id);
    int kind;
    int latency;
    kind = kind_of(id);
    latency = cycle - 1 - sent_cycle[id];
    if (latency < latency_min[kind]) latency_min[kind] = latency;
    if (latency > latency_max[kind]) latency_max[kind] = latency;
  endtask

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors file");
    end
    if (!$value$plusargs("count=%d", pair_count)) pair_count = 1000;
    if (!$value$plusargs("scale=%d", scale)) scale = 0;
    if (!$value$plusargs("mode=%s", mode)) mode = "random";
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (pair_count > MAX_PAIRS) $fatal(1, "too many pairs");
    $readmemh(vector_file, vectors, 0, pair_count - 1);
    if ($isunknown(vectors[0]) || $isunknown(vectors[pair_count - 1])) begin
      $fatal(1, "vectors missing in %s", vector_file);
    end
    for (int key = 0; key < 65536; key++) pair_of_key[key] = -1;
    for (int id = 0; id < pair_count; id++) begin
      if (pair_of_key[key_of(line_slot(id), line_index(id))] != -1) begin
        $fatal(1, "slot and index repeat at pair %0d", id);
      end
      pair_of_key[key_of(line_slot(id), line_index(id))] = id;
    end
    for (int kind = 0; kind < 3; kind++) begin
      latency_min[kind] = 1 << 30;
      latency_max[kind] = 0;
    end
    void'($urandom(seed));
    cfg_patch_scale = 3'(scale);
    rst_n = 1'b0;
    seg_valid = 1'b0;
    seg_points = '0;
    seg_index = '0;
    seg_slot = '0;
    seg_ray = '0;
    cycle = 0;
    next_pair = 0;
    refine_id = -1;
    credits = 0;
    open_pairs = 0;
    errors = 0;
    in_reset = 1'b1;
    reset_done = 1'b0;
    reset_wait = -1;
    reset_hold = 3;
    reset_release = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Sender and checkers
  // ---------------------------------------------------------------------------
  // One process does all the bookkeeping, so that its order within a clock
  // edge is fixed.
  always @(posedge clk) begin
    bit          send;
    logic [98:0] token;
    side_t       side;
    int          id;

    cycle++;

    // Results
    if (rst_n === 1'b1 && dut.rst === 1'b0 && res_valid) begin
      token = res_data;
      tokens_seen++;
      if (reset_done && token[4] == 1'b0) begin
        $display("ERROR: token of a pair from before the reset at cycle %0d: %h", cycle, token);
        errors++;
      end else if (token[5]) begin
        id = pair_of_key[key_of(token[4:0], token[50:40])];
        if (id < 0 || !outstanding[id]) begin
          $display("ERROR: unexpected hit token at cycle %0d: %h", cycle, token);
          errors++;
        end else begin
          if (token !== line_token(id)) begin
            $display("ERROR: pair %0d token %h, model %h", id, token, line_token(id));
            errors++;
          end
          note_latency(id);
          outstanding[id] = 1'b0;
          open_pairs--;
        end
      end else begin
        if (token[98:5] != '0) begin
          $display("ERROR: empty token with fields at cycle %0d: %h", cycle, token);
          errors++;
        end
        if (empty_waiting[token[4:0]].size() == 0) begin
          $display("ERROR: unexpected empty token for slot %0d at cycle %0d", token[4:0], cycle);
          errors++;
        end else begin
          id = empty_waiting[token[4:0]].pop_front();
          note_latency(id);
          outstanding[id] = 1'b0;
          open_pairs--;
        end
      end
    end
    if (rst_n === 1'b1 && dut.rst === 1'b0) begin
      culled_pulses += int'(cnt_culled);
      refined_pulses += int'(cnt_refined);
    end

    // Coefficients at the dispatch and t at the hit unit
    if (rst_n === 1'b1 && dut.rst === 1'b0) begin
      if (|dut.unit_valid) begin
        side = side_t'(dut.unit_side);
        id = pair_of_key[key_of(side.slot, side.index)];
        dispatch_checks++;
        if (id < 0 || !line_refined(id)) begin
          $display("ERROR: dispatch of an unknown or culled pair at cycle %0d", cycle);
          errors++;
        end else if (dut.unit_coefs !== line_coefs(id)) begin
          $display("ERROR: pair %0d coefficients %h, model %h", id, dut.unit_coefs, line_coefs(id));
          errors++;
        end
      end
      if (dut.refine_side_valid) begin
        side = side_t'(dut.refine_side);
        refine_id = pair_of_key[key_of(side.slot, side.index)];
      end
      if (dut.refine_valid) begin
        refine_checks++;
        if (refine_id < 0 || !line_refined(refine_id)) begin
          $display("ERROR: secant result of an unknown pair at cycle %0d", cycle);
          errors++;
        end else if (dut.refine_t !== line_t(refine_id)) begin
          $display("ERROR: pair %0d secant t %0d, model %0d", refine_id, dut.refine_t, line_t(refine_id));
          errors++;
        end
      end
    end

    // Credits
    seg_valid <= 1'b0;
    if (!in_reset && seg_credit) begin
      credits++;
      if (credits > CREDITS) begin
        $display("ERROR: credit beyond %0d at cycle %0d", CREDITS, cycle);
        errors++;
      end
    end

    // Reset in mid-traffic
    if (in_reset) begin
      if (reset_hold > 0) begin
        reset_hold--;
      end else begin
        rst_n <= 1'b1;
        in_reset = 1'b0;
        reset_release = 1'b1;
        credits = CREDITS;
      end
    end else if (reset_at > 0 && !reset_done && next_pair == reset_at) begin
      if (reset_wait < 0) begin
        reset_wait = $urandom_range(30, 0);
      end else if (reset_wait == 0) begin
        rst_n <= 1'b0;
        in_reset = 1'b1;
        reset_done = 1'b1;
        reset_hold = 2;
        for (int pair = 0; pair < next_pair; pair++) outstanding[pair] = 1'b0;
        for (int slot = 0; slot < 32; slot++) empty_waiting[slot].delete();
        open_pairs = 0;
        $display("reset asserted at cycle %0d with pairs in flight", cycle);
      end else begin
        reset_wait--;
      end
    end

    // Next pair, at most one a cycle and only against a credit. The tile
    // registers rst_n, so the first pair comes in the second cycle after
    // rst_n rises, the first cycle in which the tile is out of reset.
    send = 1'b0;
    if (reset_release) begin
      reset_release = 1'b0;
    end else if (!in_reset && credits > 0 && next_pair < pair_count && !(reset_at > 0 && !reset_done && next_pair == reset_at)) begin
      if (mode == "stream") begin
        send = 1'b1;
      end else if (mode == "single") begin
        send = (open_pairs == 0);
      end else begin
        send = ($urandom_range(99, 0) < 60);
      end
    end
    if (send) begin
      seg_valid <= 1'b1;
      seg_points <= line_points(next_pair);
      seg_index <= line_index(next_pair);
      seg_slot <= line_slot(next_pair);
      seg_ray <= line_ray(next_pair);
      sent_cycle[next_pair] = cycle;
      outstanding[next_pair] = 1'b1;
      open_pairs++;
      if (line_token(next_pair)[5] == 1'b0) begin
        empty_waiting[line_slot(next_pair)].push_back(next_pair);
      end
      if (line_refined(next_pair)) begin
        refined_expected++;
      end else begin
        culled_expected++;
      end
      credits--;
      next_pair++;
    end
  end

  // ---------------------------------------------------------------------------
  // End
  // ---------------------------------------------------------------------------
  initial begin
    int limit;
    int window_first;
    int window_last;
    if (!$value$plusargs("count=%d", limit)) limit = 1000;
    limit = limit * 200 + 4000;
    wait (cycle > 10);
    while (cycle < limit && !(next_pair >= pair_count && open_pairs == 0)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (open_pairs != 0) begin
      $display("ERROR: %0d pairs without a token after %0d cycles", open_pairs, cycle);
      errors++;
    end
    if (reset_at == 0 && (culled_pulses != culled_expected || refined_pulses != refined_expected)) begin
      $display("ERROR: counter pulses culled %0d refined %0d, expected %0d and %0d", culled_pulses, refined_pulses,
             culled_expected, refined_expected);
      errors++;
    end
    $display("pairs %0d tokens %0d dispatch checks %0d secant checks %0d", pair_count, tokens_seen,
             dispatch_checks, refine_checks);
    for (int kind = 0; kind < 3; kind++) begin
      if (latency_max[kind] == 0) begin
        $display("latency seg_valid to res_valid, %s: none", kind_name(kind));
      end else begin
        $display("latency seg_valid to res_valid, %s: %0d to %0d cycles", kind_name(kind), latency_min[kind],
                 latency_max[kind]);
      end
    end
    // The first window starts once the credits of the empty buffer are spent.
    if (mode == "stream" && pair_count > 60) begin
      window_first = sent_cycle[40] - sent_cycle[8];
      window_last = sent_cycle[pair_count - 1] - sent_cycle[pair_count / 2];
      $display("accept rate: pairs 8 to 40 %0.3f pairs/cycle, second half %0.3f pairs/cycle",
               32.0 / window_first, real'(pair_count - 1 - pair_count / 2) / window_last);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
