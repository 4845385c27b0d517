// ---------------------------------------------------------------------------
// ray_input_tb.sv : ray input bench against model vectors
// ---------------------------------------------------------------------------
module ray_input_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic         rst = 1'b1;
  logic         port_block = 1'b1;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic         ray_head = 1'b0;
  logic         ray_last = 1'b0;
  logic [143:0] ray_data = '0;
  logic         write_pending = 1'b0;
  logic         fill_busy = 1'b0;
  logic         slot_free_valid = 1'b0;
  logic [4:0]   slot_free_index = '0;
  logic         alloc_valid;
  logic [4:0]   alloc_slot;
  logic [15:0]  alloc_tag;
  logic         alloc_empty;
  logic         ray_notice;
  logic [2:0]   ray_notice_pointer;
  logic [4:0]   ray_notice_slot;
  logic         ray_pop = 1'b0;
  logic         ray_release = 1'b0;
  logic [2:0]   ray_read_pointer = '0;
  logic [181:0] ray_read_record;
  logic [4:0]   ray_read_slot;
  logic         beat_available;
  logic         beat_room = 1'b0;
  logic [131:0] beat_indices;
  logic [3:0]   beat_count;
  logic         beat_last;
  logic         beat_pop;
  logic         candidates_queued;
  logic         busy;

  chu_ray_input u_dut (
    .clk(clk),
    .rst(rst),
    .port_block(port_block),
    .scan_en(1'b0),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_head(ray_head),
    .ray_last(ray_last),
    .ray_data(ray_data),
    .write_pending(write_pending),
    .fill_busy(fill_busy),
    .slot_free_valid(slot_free_valid),
    .slot_free_index(slot_free_index),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_tag(alloc_tag),
    .alloc_empty(alloc_empty),
    .ray_notice(ray_notice),
    .ray_notice_pointer(ray_notice_pointer),
    .ray_notice_slot(ray_notice_slot),
    .ray_release(ray_release),
    .ray_read_pointer(ray_read_pointer),
    .ray_read_record(ray_read_record),
    .ray_read_slot(ray_read_slot),
    .beat_available(beat_available),
    .beat_room(beat_room),
    .beat_indices(beat_indices),
    .beat_count(beat_count),
    .beat_last(beat_last),
    .candidates_queued(candidates_queued),
    .busy(busy)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------
  logic [145:0] beats [$];
  logic [181:0] rays [$];
  logic [136:0] queued [$];
  logic [16:0]  allocs [$];
  int           errors = 0;
  int           rays_checked = 0;
  int           beats_checked = 0;
  int           allocs_checked = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  initial begin
    int file;
    int head;
    int last;
    logic [143:0] data;
    logic [181:0] record;
    logic [136:0] entry;
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/topD/ray_input";
    end
    file = $fopen({dir, "/beats.hex"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL no vectors in %s", dir);
      $finish;
    end
    while ($fscanf(file, "%h %h %h", head, last, data) == 3) begin
      beats.push_back({head[0], last[0], data});
    end
    $fclose(file);
    file = $fopen({dir, "/rays.hex"}, "r");
    while ($fscanf(file, "%h", record) == 1) begin
      rays.push_back(record);
    end
    $fclose(file);
    file = $fopen({dir, "/queue.hex"}, "r");
    while ($fscanf(file, "%h", entry) == 1) begin
      queued.push_back(entry);
    end
    $fclose(file);
    file = $fopen({dir, "/allocs.hex"}, "r");
    while ($fscanf(file, "%h %h", head, data) == 2) begin
      allocs.push_back({head[0], data[15:0]});
    end
    $fclose(file);
  end

  // -------------------------------------------------------------------------
  // Port driver
  // -------------------------------------------------------------------------
  int  beat_number = 0;
  bit  driving = 1'b0;

  always @(posedge clk) begin
    if (!rst && ray_valid && ray_ready) begin
      beat_number <= beat_number + 1;
    end
  end

  always @(negedge clk) begin
    if (driving && beat_number < beats.size() && ($urandom_range(0, 99) < 80 || ray_valid)) begin
      ray_valid <= 1'b1;
      ray_head <= beats[beat_number][145];
      ray_last <= beats[beat_number][144];
      ray_data <= beats[beat_number][143:0];
    end else begin
      ray_valid <= 1'b0;
    end
    write_pending <= ($urandom_range(0, 99) < 10);
    fill_busy <= ($urandom_range(0, 99) < 5);
  end

  // -------------------------------------------------------------------------
  // Ready rules
  // -------------------------------------------------------------------------
  bit port_open = 1'b0;
  bit check_closed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      port_open <= 1'b0;
      check_closed <= 1'b0;
    end else begin
      if (check_closed && ray_ready) begin
        fail("ray_ready high after fill_busy or a pending write with no open ray");
      end
      if (ray_valid && ray_ready) begin
        if (ray_head) begin
          port_open <= ~ray_last;
        end else if (ray_last) begin
          port_open <= 1'b0;
        end
      end
      check_closed <= fill_busy
                    || (write_pending && !(ray_valid && ray_ready ? (ray_head ? !ray_last : port_open && !ray_last) : port_open));
    end
  end

  // -------------------------------------------------------------------------
  // Slot model
  // -------------------------------------------------------------------------
  bit   slot_busy [32];
  int   slot_age [32];
  logic [4:0] ray_slots [$];

  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 32; s++) begin
        slot_busy[s] = 1'b0;
      end
    end else begin
      if (alloc_valid) begin
        if (allocs.size() == 0) begin
          fail("allocation beyond the vectors");
        end else begin
          if ({alloc_empty, alloc_tag} != allocs[0]) begin
            fail($sformatf("allocation %0d: got empty %0d tag %h, expected %h", allocs_checked, alloc_empty,
                           alloc_tag, allocs[0]));
          end
          void'(allocs.pop_front());
          allocs_checked++;
        end
        if (slot_busy[alloc_slot]) begin
          fail($sformatf("slot %0d allocated twice", alloc_slot));
        end
        slot_busy[alloc_slot] = 1'b1;
        slot_age[alloc_slot] = $urandom_range(1, 60);
        if (!alloc_empty) begin
          ray_slots.push_back(alloc_slot);
        end
      end
    end
  end

  always @(negedge clk) begin
    slot_free_valid <= 1'b0;
    if (!rst) begin
      for (int s = 0; s < 32; s++) begin
        if (slot_busy[s] && slot_age[s] > 0) begin
          slot_age[s]--;
        end
      end
      for (int s = 0; s < 32; s++) begin
        if (slot_busy[s] && slot_age[s] == 0) begin
          slot_busy[s] = 1'b0;
          slot_free_valid <= 1'b1;
          slot_free_index <= 5'(s);
          break;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Queue readers
  // -------------------------------------------------------------------------
  // Rays are taken in the order of their notices, and a beat leaves
  // whenever the queue holds one and the room is given.
  logic [3:0] release_delay = '0;
  logic [2:0] notice_pointer [$];
  logic [4:0] notice_slot [$];
  logic [4:0] ray_slot;

  assign beat_pop = beat_available & beat_room;

  always @(posedge clk) begin
    if (!rst && ray_notice) begin
      notice_pointer.push_back(ray_notice_pointer);
      notice_slot.push_back(ray_notice_slot);
    end
  end

  always @(negedge clk) begin
    ray_pop <= 1'b0;
    beat_room <= !rst && $urandom_range(0, 99) < 60;
    if (!rst && notice_pointer.size() > 0 && $urandom_range(0, 99) < 60) begin
      ray_pop <= 1'b1;
      ray_read_pointer <= notice_pointer.pop_front();
      ray_slot <= notice_slot.pop_front();
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[2:0], ray_pop};
      if (ray_pop) begin
        if (rays.size() == 0) begin
          fail("ray beyond the vectors");
        end else begin
          if (ray_read_record != rays[0]) begin
            fail($sformatf("ray %0d: got %h expected %h", rays_checked, ray_read_record, rays[0]));
          end
          void'(rays.pop_front());
        end
        if (ray_slots.size() == 0 || ray_slot != ray_slots[0] || ray_read_slot != ray_slots[0]) begin
          fail($sformatf("ray %0d: slot %0d, read slot %0d", rays_checked, ray_slot, ray_read_slot));
        end else begin
          void'(ray_slots.pop_front());
        end
        rays_checked++;
      end
      if (beat_pop) begin
        if (queued.size() == 0) begin
          fail("queued beat beyond the vectors");
        end else begin
          if ({beat_last, beat_count, beat_indices} != queued[0]) begin
            fail($sformatf("queued beat %0d: got %h expected %h", beats_checked,
                           {beat_last, beat_count, beat_indices}, queued[0]));
          end
          void'(queued.pop_front());
        end
        beats_checked++;
      end
    end
  end

  assign ray_release = release_delay[3];

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    repeat (4) @(posedge clk);
    port_block <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    driving <= 1'b1;
    fork
      begin
        wait (beat_number == beats.size() && rays.size() == 0 && queued.size() == 0);
        repeat (100) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        fail("timeout");
      end
    join_any
    if (allocs.size() != 0 || rays.size() != 0 || queued.size() != 0) begin
      fail($sformatf("left over: %0d allocations, %0d rays, %0d beats", allocs.size(), rays.size(), queued.size()));
    end
    if (busy && !u_dut.ray_open) begin
      fail("busy after the stream drained");
    end
    $display("ray input: %0d rays, %0d queued beats, %0d headers checked", rays_checked, beats_checked, allocs_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
