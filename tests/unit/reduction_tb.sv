// ---------------------------------------------------------------------------
// reduction_tb.sv : reduction bench against model records
// ---------------------------------------------------------------------------
module reduction_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic         rst = 1'b1;
  logic [7:0]   res_valid = '0;
  logic [791:0] res_data = '0;
  logic         issued_valid = 1'b0;
  logic [4:0]   issued_slot = '0;
  logic [2:0]   issued_count = '0;
  logic         issued_close = 1'b0;
  logic         alloc_valid = 1'b0;
  logic [4:0]   alloc_slot = '0;
  logic [15:0]  alloc_tag = '0;
  logic         alloc_empty = 1'b0;
  logic         slot_free_valid;
  logic [4:0]   slot_free_index;
  logic         record_valid;
  logic [127:0] record_data;
  logic         record_taken = 1'b0;
  logic         busy;

  chu_reduction u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .res_valid(res_valid),
    .res_data(res_data),
    .issued_valid(issued_valid),
    .issued_slot(issued_slot),
    .issued_count(issued_count),
    .issued_close(issued_close),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_tag(alloc_tag),
    .alloc_empty(alloc_empty),
    .slot_free_valid(slot_free_valid),
    .slot_free_index(slot_free_index),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_taken(record_taken),
    .busy(busy)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------
  int           ray_count = 0;
  logic [15:0]  ray_tag [];
  bit           ray_empty [];
  int           ray_first [];
  int           ray_tokens [];
  logic [127:0] ray_record [];
  logic [98:0]  tokens [$];
  int           errors = 0;

  function automatic int max4(input int a, input int b, input int c, input int d);
    int m;
    m = a;
    if (b > m) m = b;
    if (c > m) m = c;
    if (d > m) m = d;
    return m;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  initial begin
    int file;
    int tag;
    int empty;
    int size;
    logic [127:0] record;
    logic [98:0] token;
    string dir;
    int tags [$];
    int empties [$];
    int sizes [$];
    logic [127:0] records [$];
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/topD/reduction";
    end
    file = $fopen({dir, "/rays.hex"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL no vectors in %s", dir);
      $finish;
    end
    while ($fscanf(file, "%h %h %h %h", tag, empty, size, record) == 4) begin
      tags.push_back(tag);
      empties.push_back(empty);
      sizes.push_back(size);
      records.push_back(record);
      for (int k = 0; k < size; k++) begin
        void'($fscanf(file, "%h", token));
        tokens.push_back(token);
      end
    end
    $fclose(file);
    ray_count = tags.size();
    ray_tag = new[ray_count];
    ray_empty = new[ray_count];
    ray_first = new[ray_count];
    ray_tokens = new[ray_count];
    ray_record = new[ray_count];
    size = 0;
    for (int r = 0; r < ray_count; r++) begin
      ray_tag[r] = 16'(tags[r]);
      ray_empty[r] = empties[r][0];
      ray_tokens[r] = sizes[r];
      ray_first[r] = size;
      ray_record[r] = records[r];
      size += sizes[r];
    end
  end

  // -------------------------------------------------------------------------
  // Allocation and issue
  // -------------------------------------------------------------------------
  int   free_slots [$];
  int   next_ray = 0;
  int   issue_queue [$];
  int   issue_slot [$];
  int   issue_after [$];
  int   issue_done = 0;
  int   pending_ray [$];
  int   pending_token [$];
  int   pending_slot [$];
  int   pending_due [$];
  int   cycle = 0;
  int   lane_emit [8];
  int   lane_out [8];
  int   outstanding_records = 0;
  int   taken_due [$];
  bit   expect_tag [int];
  int   completed = 0;
  int   queue_peak = 0;
  int   hit_records = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    queue_peak <= queue_peak > $countones(u_dut.held) ? queue_peak : $countones(u_dut.held);
    if (slot_free_valid) begin
      free_slots.push_back(int'(slot_free_index));
    end
    if (record_valid) begin
      int ray;
      ray = -1;
      for (int r = 0; r < next_ray; r++) begin
        if (ray_tag[r] == record_data[15:0] && expect_tag.exists(r)) begin
          ray = r;
        end
      end
      if (ray < 0) begin
        fail($sformatf("record for tag %h not expected", record_data[15:0]));
      end else begin
        if (record_data != ray_record[ray]) begin
          fail($sformatf("ray %0d: got %h expected %h", ray, record_data, ray_record[ray]));
        end
        expect_tag.delete(ray);
        completed++;
        hit_records += int'(record_data[16]);
      end
      taken_due.push_back(cycle + $urandom_range(0, 6));
    end
  end

  always @(negedge clk) begin
    alloc_valid <= 1'b0;
    issued_valid <= 1'b0;
    issued_close <= 1'b0;
    res_valid <= '0;
    record_taken <= 1'b0;
    if (!rst) begin
      // Allocation
      if (next_ray < ray_count && free_slots.size() > 0 && $urandom_range(0, 99) < 70) begin
        int pick;
        pick = $urandom_range(0, free_slots.size() - 1);
        alloc_valid <= 1'b1;
        alloc_slot <= 5'(free_slots[pick]);
        alloc_tag <= ray_tag[next_ray];
        alloc_empty <= ray_empty[next_ray];
        expect_tag[next_ray] = 1'b1;
        if (!ray_empty[next_ray]) begin
          issue_queue.push_back(next_ray);
          issue_slot.push_back(free_slots[pick]);
          issue_after.push_back(cycle + 1);
        end
        free_slots.delete(pick);
        next_ray++;
      end

      // Issue of the oldest ray, up to four tokens a cycle
      if (issue_queue.size() > 0 && issue_after[0] < cycle && $urandom_range(0, 99) < 90) begin
        int ray;
        int left;
        int take;
        ray = issue_queue[0];
        left = ray_tokens[ray] - issue_done;
        take = (left < 4) ? left : $urandom_range(1, 4);
        if (take > left) begin
          take = left;
        end
        issued_valid <= 1'b1;
        issued_slot <= 5'(issue_slot[0]);
        issued_count <= 3'(take);
        for (int k = 0; k < take; k++) begin
          pending_ray.push_back(ray);
          pending_token.push_back(ray_first[ray] + issue_done + k);
          pending_slot.push_back(issue_slot[0]);
          // Rejects return after the cull, refined pairs after the secant units
          pending_due.push_back(cycle + 2 + ($urandom_range(0, 1) == 1 ? 15 + $urandom_range(0, 3) : 140 + $urandom_range(0, 20)));
        end
        issue_done += take;
        if (issue_done == ray_tokens[ray]) begin
          issued_close <= 1'b1;
          void'(issue_queue.pop_front());
          void'(issue_slot.pop_front());
          void'(issue_after.pop_front());
          issue_done = 0;
        end
      end

      // Result lanes
      // A tile makes hits at least two cycles apart, and its result merge
      // may send one a cycle late.
      for (int l = 0; l < 8; l++) begin
        for (int p = 0; p < pending_due.size(); p++) begin
          if (pending_due[p] <= cycle && (($urandom_range(0, 99) < 80))) begin
            logic [98:0] token;
            token = tokens[pending_token[p]];
            if (token[5]) begin
              int emit;
              emit = (cycle - 1 >= lane_emit[l] + 2 && $urandom_range(0, 1) == 1) ? cycle - 1 : cycle;
              if (emit < lane_emit[l] + 2) begin
                continue;
              end
              lane_emit[l] = emit;
            end
            token[4:0] = 5'(pending_slot[p]);
            res_valid[l] <= 1'b1;
            res_data[99*l +: 99] <= token;
            pending_due.delete(p);
            pending_ray.delete(p);
            pending_token.delete(p);
            pending_slot.delete(p);
            break;
          end
        end
      end

      // Credit return of the hit output
      if (taken_due.size() > 0 && taken_due[0] <= cycle) begin
        record_taken <= 1'b1;
        void'(taken_due.pop_front());
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    for (int s = 0; s < 32; s++) begin
      free_slots.push_back(s);
    end
    for (int l = 0; l < 8; l++) begin
      lane_emit[l] = -10;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        wait (next_ray == ray_count && completed == ray_count);
        repeat (50) @(posedge clk);
      end
      begin
        repeat (2000000) @(posedge clk);
        fail("timeout");
        $display("slots allocated %08x done %08x", u_dut.allocated, u_dut.done);
        $display("credit %0d pending %0d issue queue %0d taken %0d", u_dut.credit, pending_due.size(), issue_queue.size(), taken_due.size());
      end
    join_any
    if (completed != ray_count) begin
      fail($sformatf("%0d of %0d rays completed", completed, ray_count));
    end
    if (busy) begin
      fail("busy after the last record");
    end
    if (free_slots.size() != 32) begin
      fail($sformatf("%0d slots free at the end", free_slots.size()));
    end
    $display("reduction: %0d records checked, %0d with a hit, %0d cycles, holds in use at most %0d", completed, hit_records,
             cycle, queue_peak);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
