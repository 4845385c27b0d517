// ---------------------------------------------------------------------------
// chu_smoke_tb.sv : one strand and one ray through the top
// ---------------------------------------------------------------------------
module chu_smoke_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.357 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [511:0] fill_data = '0;
  logic         fill_first = 1'b0;
  logic         fill_last = 1'b0;
  logic [2:0]   fill_start = '0;
  logic [2:0]   fill_count = '0;
  logic [10:0]  fill_base = '0;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic         ray_head = 1'b0;
  logic         ray_last = 1'b0;
  logic [143:0] ray_data = '0;
  logic         hit_valid;
  logic         hit_ready = 1'b1;
  logic [127:0] hit_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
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
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(41'd0),
    .scan_out(scan_out)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------
  logic [531:0] fill_beats [$];
  logic [145:0] ray_beats [$];
  logic [127:0] expected [$];
  bit           received [int];
  int           errors = 0;

  initial begin
    int file;
    int first;
    int last;
    int start;
    int count;
    int base;
    logic [511:0] data;
    logic [143:0] beat;
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/topD/smoke";
    end
    file = $fopen({dir, "/fill.hex"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL no vectors in %s", dir);
      $finish;
    end
    while ($fscanf(file, "%h %h %h %h %h %h", first, last, start, count, base, data) == 6) begin
      fill_beats.push_back({first[0], last[0], start[2:0], count[2:0], base[10:0], data});
    end
    $fclose(file);
    file = $fopen({dir, "/ray.hex"}, "r");
    while ($fscanf(file, "%h %h %h", first, last, beat) == 3) begin
      ray_beats.push_back({first[0], last[0], beat});
    end
    $fclose(file);
    file = $fopen({dir, "/record.hex"}, "r");
    while ($fscanf(file, "%h", beat) == 1) begin
      expected.push_back(beat[127:0]);
    end
    $fclose(file);
  end

  // -------------------------------------------------------------------------
  // Latency probes
  // -------------------------------------------------------------------------
  int cycle = 0;
  int header_cycle = -1;
  int candidate_cycle = -1;
  int first_read = -1;
  int last_read = -1;
  int first_token = -1;
  int last_token = -1;
  int record_cycle = -1;
  int reads = 0;
  int reset_at;
  int send_start;
  bit quiet = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ray_valid && ray_ready) begin
      if (ray_head) begin
        header_cycle <= cycle;
      end else begin
        candidate_cycle <= cycle;
      end
    end
    reads <= reads + $countones(u_chu.rd_valid);
    if (u_chu.rd_valid != '0) begin
      if (first_read < 0) begin
        first_read <= cycle;
      end
      last_read <= cycle;
    end
    if (u_chu.res_valid != '0) begin
      if (first_token < 0) begin
        first_token <= cycle;
      end
      last_token <= cycle;
    end
  end

  // -------------------------------------------------------------------------
  // Records, by tag
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if ((u_chu.core_block || u_chu.core_rst) && (hit_valid || ray_ready || fill_ready)) begin
      errors++;
      $display("ERROR port open during or right after the reset");
    end
    // Records may leave until the synchronized reset closes the port, and
    // none may leave after it until a new ray has been sent.
    if (u_chu.core_block) begin
      quiet = 1'b1;
    end else if (ray_valid && ray_ready) begin
      quiet = 1'b0;
    end
    if (quiet && hit_valid && !u_chu.core_block) begin
      errors++;
      $display("ERROR record of a ray from before the reset");
    end
    if (hit_valid && hit_ready) begin
      int tag;
      tag = int'(hit_data[15:0]);
      record_cycle <= cycle;
      if (tag >= expected.size()) begin
        errors++;
        $display("ERROR record with tag %0d", tag);
      end else if (received.exists(tag)) begin
        errors++;
        $display("ERROR second record for tag %0d", tag);
      end else begin
        received[tag] = 1'b1;
        if (hit_data != expected[tag]) begin
          errors++;
          $display("ERROR tag %0d: record %h, expected %h", tag, hit_data, expected[tag]);
        end
      end
    end
  end

  always @(negedge clk) begin
    if (expected.size() > 1) begin
      hit_ready <= ($urandom_range(0, 99) < 70);
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;

    // Strand
    foreach (fill_beats[i]) begin
      @(negedge clk);
      fill_valid <= 1'b1;
      {fill_first, fill_last, fill_start, fill_count, fill_base, fill_data} <= fill_beats[i];
      @(posedge clk);
      while (!fill_ready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    fill_valid <= 1'b0;

    // Rays
    // With +reset_at=N the core reset is asserted N cycles into the rays, with
    // a beat waiting at the port, and every ray is sent again after it. The
    // stored segments and the bank mapping survive the reset.
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    send_start = cycle;
    begin
      int i;
      bit reset_done;
      i = 0;
      reset_done = 1'b0;
      while (i < ray_beats.size()) begin
        @(negedge clk);
        if (reset_at >= 0 && !reset_done && cycle - send_start >= reset_at) begin
          reset_done = 1'b1;
          rst_n <= 1'b0;
          repeat (4) @(negedge clk);
          received.delete();
          rst_n <= 1'b1;
          ray_valid <= 1'b0;
          @(posedge clk);
          while (!ray_ready) begin
            @(posedge clk);
          end
          i = 0;
          @(negedge clk);
        end
        ray_valid <= 1'b1;
        {ray_head, ray_last, ray_data} <= ray_beats[i];
        @(posedge clk);
        while (!ray_ready) begin
          @(posedge clk);
        end
        i++;
      end
    end
    @(negedge clk);
    ray_valid <= 1'b0;

    fork
      begin
        while (received.size() < expected.size()) begin
          @(posedge clk);
        end
      end
      begin
        repeat (20000 + 200 * expected.size()) @(posedge clk);
        errors++;
        $display("ERROR %0d of %0d records", received.size(), expected.size());
      end
    join_any
    repeat (50) @(posedge clk);
    $display("%0d records checked", received.size());
    $display("header accepted %0d, candidates accepted %0d, bank reads %0d to %0d", header_cycle, candidate_cycle,
             first_read, last_read);
    $display("tokens at the reduction %0d to %0d, hit_valid %0d", first_token, last_token, record_cycle);
    $display("%0d bank reads in %0d cycles", reads, last_read - first_read + 1);
    $display("LATENCY header_to_read %0d candidates_to_read %0d read_to_token %0d token_to_hit %0d",
             first_read - header_cycle, first_read - candidate_cycle, last_token - last_read,
             record_cycle - last_token);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
