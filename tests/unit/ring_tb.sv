// ---------------------------------------------------------------------------
// ring_tb.sv : unit testbench of the ring node and registers
// ---------------------------------------------------------------------------
module ring_tb;

  localparam logic [3:0] ADDR_PATCH_SCALE = 4'd0;
  localparam logic [3:0] ADDR_BANK_MAP = 4'd1;
  localparam logic [3:0] ADDR_TILE_ENABLE = 4'd2;
  localparam logic [3:0] ADDR_STATUS = 4'd3;
  localparam logic [3:0] ADDR_RAYS = 4'd4;
  localparam logic [3:0] ADDR_CULLED = 4'd5;
  localparam logic [3:0] ADDR_REFINED = 4'd6;
  localparam logic [3:0] ADDR_HITS = 4'd7;
  localparam int RESPONSE_TIMEOUT = 400;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   clk_run = 1'b1;

  always #0.357 clk = clk_run ? ~clk : 1'b0;
  always #5 ring_clk = ~ring_clk;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        core_idle = 1'b1;
  logic        rays_done = 1'b0;
  logic        hits_done = 1'b0;
  logic [3:0]  culled_count = 4'd0;
  logic [3:0]  refined_count = 4'd0;
  logic        write_pending;
  logic [2:0]  patch_scale;
  logic [1:0]  bank_map;
  logic [7:0]  tile_enable;

  logic        core_block;
  logic        core_rst;
  logic        ring_block;
  logic        ring_rst;
  logic        request;
  logic        request_write;
  logic [3:0]  request_address;
  logic [7:0]  request_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  chu_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .port_block(core_block),
    .rst(core_rst)
  );

  chu_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .port_block(ring_block),
    .rst(ring_rst)
  );

  chu_ring_node u_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .port_block(ring_block),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data)
  );

  chu_regs u_regs (
    .clk(clk),
    .rst(core_rst),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data),
    .core_idle(core_idle),
    .write_pending(write_pending),
    .rays_done(rays_done),
    .hits_done(hits_done),
    .culled_count(culled_count),
    .refined_count(refined_count),
    .patch_scale(patch_scale),
    .bank_map(bank_map),
    .tile_enable(tile_enable)
  );

  // ------------------------------------------------------------------------
  // Error count and watchdog
  // ------------------------------------------------------------------------
  int errors = 0;
  bit checking = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

  // ------------------------------------------------------------------------
  // Ring input driver
  // ------------------------------------------------------------------------
  // Each entry is a byte with its valid bit. Bytes of one push go out on
  // consecutive ring cycles, and an empty queue leaves the input idle.
  logic [8:0] send_queue[$];
  int         ring_cycle = 0;
  int         sent_cycles[$];

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(negedge ring_clk) begin
    logic [8:0] entry;
    if (send_queue.size() != 0) begin
      entry = send_queue.pop_front();
      ring_in_valid = entry[8];
      ring_in_data = entry[8] ? entry[7:0] : 8'($urandom);
      if (entry[8]) begin
        sent_cycles.push_back(ring_cycle);
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  end

  task automatic push_frame(input logic [47:0] frame, input int gap);
    for (int i = 0; i < 6; i++) begin
      send_queue.push_back({1'b1, frame[8*i +: 8]});
      if (i != 5) begin
        for (int g = 0; g < gap; g++) begin
          send_queue.push_back(9'd0);
        end
      end
    end
  endtask

  task automatic wait_sent;
    while (send_queue.size() != 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  function automatic logic [47:0] request_frame(input logic [6:0] hop, input logic write,
                                                input logic [3:0] address, input logic [31:0] data);
    return {data, write, 3'b000, address, 1'b0, hop};
  endfunction

  function automatic logic [47:0] response_frame(input logic error, input logic write,
                                                 input logic [3:0] address, input logic [31:0] data);
    return {data, error, write, 2'b00, address, 8'h80};
  endfunction

  // ------------------------------------------------------------------------
  // Ring output monitor
  // ------------------------------------------------------------------------
  logic [47:0]  frames[$];
  logic [191:0] frame_cycles[$];
  realtime      frame_times[$];
  logic [47:0]  assembling;
  logic [191:0] assembling_cycles;
  realtime      assembling_time;
  int           assembled = 0;
  int           partial_frames = 0;

  always @(negedge ring_clk) begin
    if (checking && ring_out_valid && (ring_block || ring_rst)) begin
      fail("ring_out_valid during the ring reset");
    end
    if (ring_block | ring_rst) begin
      if (assembled != 0) begin
        partial_frames++;
      end
      assembled = 0;
    end
    if (ring_out_valid) begin
      if (assembled == 0) begin
        assembling_time = $realtime;
      end
      assembling[8*assembled +: 8] = ring_out_data;
      assembling_cycles[32*assembled +: 32] = ring_cycle;
      assembled++;
      if (assembled == 6) begin
        frames.push_back(assembling);
        frame_cycles.push_back(assembling_cycles);
        frame_times.push_back(assembling_time);
        assembled = 0;
      end
    end else if (checking && ring_out_data !== 8'd0) begin
      fail($sformatf("ring_out_data %02x without valid", ring_out_data));
    end
  end

  task automatic clear_frames;
    frames.delete();
    frame_cycles.delete();
    frame_times.delete();
    sent_cycles.delete();
  endtask

  task automatic wait_frame(output logic [47:0] frame, output bit found);
    int waited;
    waited = 0;
    while (frames.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    found = frames.size() != 0;
    frame = 48'd0;
    if (found) begin
      frame = frames.pop_front();
      void'(frame_cycles.pop_front());
      void'(frame_times.pop_front());
    end
  endtask

  task automatic expect_silence(input int cycles, input string label);
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    if (frames.size() != 0) begin
      fail($sformatf("%s: unexpected frame %012x", label, frames[0]));
      frames.delete();
      frame_cycles.delete();
      frame_times.delete();
    end
  endtask

  // ------------------------------------------------------------------------
  // Transactions
  // ------------------------------------------------------------------------
  task automatic transact(input logic write, input logic [3:0] address, input logic [31:0] data,
                          output logic [47:0] response, output bit found);
    push_frame(request_frame(7'd0, write, address, data), 0);
    wait_frame(response, found);
  endtask

  task automatic check_frame(input logic [47:0] seen, input logic [47:0] expected, input string label);
    if (seen !== expected) begin
      fail($sformatf("%s: frame %012x, expected %012x", label, seen, expected));
    end
  endtask

  task automatic write_reg(input logic [3:0] address, input logic [31:0] data, input logic error);
    logic [47:0] response;
    bit          found;
    transact(1'b1, address, data, response, found);
    if (!found) begin
      fail($sformatf("write %0d: no response", address));
    end else begin
      check_frame(response, response_frame(error, 1'b1, address, 32'd0), $sformatf("write %0d", address));
    end
  endtask

  task automatic read_reg(input logic [3:0] address, output logic [31:0] data, output logic error);
    logic [47:0] response;
    bit          found;
    transact(1'b0, address, 32'd0, response, found);
    data = 32'hxxxxxxxx;
    error = 1'bx;
    if (!found) begin
      fail($sformatf("read %0d: no response", address));
    end else begin
      data = response[47:16];
      error = response[15];
      check_frame(response, response_frame(error, 1'b0, address, data), $sformatf("read %0d", address));
    end
  endtask

  task automatic expect_read(input logic [3:0] address, input logic [31:0] expected, input logic error);
    logic [31:0] data;
    logic        seen_error;
    read_reg(address, data, seen_error);
    if (seen_error !== error || data !== expected) begin
      fail($sformatf("read %0d: %08x error %b, expected %08x error %b", address, data, seen_error,
                     expected, error));
    end
  endtask

  // ------------------------------------------------------------------------
  // Core side stimulus and counter reference
  // ------------------------------------------------------------------------
  bit          count_enable = 1'b0;
  logic [31:0] expected_rays = 32'd0;
  logic [31:0] expected_culled = 32'd0;
  logic [31:0] expected_refined = 32'd0;
  logic [31:0] expected_hits = 32'd0;

  // Increments driven at a falling edge are taken at the next rising edge,
  // together with the reset level seen here.
  always @(negedge clk) begin
    if (count_enable) begin
      rays_done = 1'($urandom);
      hits_done = 1'($urandom);
      culled_count = 4'($urandom_range(0, 8));
      refined_count = 4'($urandom_range(0, 8));
    end else begin
      rays_done = 1'b0;
      hits_done = 1'b0;
      culled_count = 4'd0;
      refined_count = 4'd0;
    end
    if (core_rst) begin
      expected_rays = 32'd0;
      expected_culled = 32'd0;
      expected_refined = 32'd0;
      expected_hits = 32'd0;
    end else begin
      expected_rays += 32'(rays_done);
      expected_culled += 32'(culled_count);
      expected_refined += 32'(refined_count);
      expected_hits += 32'(hits_done);
    end
  end

  task automatic set_idle(input logic value);
    @(negedge clk);
    core_idle = value;
  endtask

  task automatic stop_counting;
    @(negedge clk);
    count_enable = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end
  endtask

  task automatic check_counters(input string label);
    stop_counting();
    expect_read(ADDR_RAYS, expected_rays, 1'b0);
    expect_read(ADDR_CULLED, expected_culled, 1'b0);
    expect_read(ADDR_REFINED, expected_refined, 1'b0);
    expect_read(ADDR_HITS, expected_hits, 1'b0);
    if (expected_rays == 0) begin
      fail($sformatf("%s: counters never moved", label));
    end
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  task automatic pulse_ring_reset(input int cycles, input realtime offset);
    #(offset);
    ring_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    #(offset);
    ring_rst_n = 1'b1;
  endtask

  // Returns just after the rising edge that ends the ring reset, so that a
  // byte pushed then is taken in the first ring cycle after the reset.
  task automatic wait_ring_reset_end;
    while (!ring_rst) begin
      @(posedge ring_clk);
      #0.5;
    end
    while (ring_rst) begin
      @(posedge ring_clk);
      #0.5;
    end
  endtask

  task automatic wait_core_reset_end;
    while (core_rst !== 1'b0 || core_block !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  // Whether the last rising acknowledge was given in the core reset
  bit acknowledge_in_reset = 1'b0;
  bit acknowledge_last = 1'b0;
  bit core_rst_last = 1'b0;

  always @(negedge clk) begin
    if (acknowledge === 1'b1 && !acknowledge_last) begin
      acknowledge_in_reset = core_rst_last;
    end
    acknowledge_last = acknowledge === 1'b1;
    core_rst_last = core_rst === 1'b1;
  end

  // ------------------------------------------------------------------------
  // Crossing rules
  // ------------------------------------------------------------------------
  logic [12:0] snapshot_ring;
  logic [12:0] snapshot_core;
  logic        request_last;
  logic        acknowledge_sync_last;

  // The snapshot changes only while request and synchronized acknowledge are low.
  always @(negedge ring_clk) begin
    if (checking && snapshot_ring !== {request_write, request_address, request_data}) begin
      if (request_last !== 1'b0 || acknowledge_sync_last !== 1'b0) begin
        fail("snapshot loaded with request or acknowledge high");
      end
    end
    snapshot_ring = {request_write, request_address, request_data};
    request_last = request;
    acknowledge_sync_last = u_node.acknowledge_sync;
  end

  // The core never sees the snapshot change under its synchronized request.
  always @(negedge clk) begin
    if (checking && u_regs.request_sync === 1'b1 && snapshot_core !== {request_write, request_address, request_data}) begin
      fail("snapshot changed under the core's request");
    end
    snapshot_core = {request_write, request_address, request_data};
  end

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------
  task automatic test_write_read;
    logic [31:0] data;
    logic        error;
    $display("TEST write_read");
    set_idle(1'b1);
    write_reg(ADDR_PATCH_SCALE, 32'd5, 1'b0);
    if (patch_scale !== 3'd5) begin
      fail("patch_scale output after write");
    end
    expect_read(ADDR_PATCH_SCALE, 32'd5, 1'b0);
    write_reg(ADDR_PATCH_SCALE, 32'hfffffff9, 1'b0);
    expect_read(ADDR_PATCH_SCALE, 32'd1, 1'b0);

    // Patch undefined flag
    expect_read(ADDR_STATUS, 32'd1, 1'b0);
    write_reg(ADDR_STATUS, 32'd0, 1'b0);
    expect_read(ADDR_STATUS, 32'd1, 1'b0);
    write_reg(ADDR_STATUS, 32'd1, 1'b0);
    expect_read(ADDR_STATUS, 32'd0, 1'b0);
    write_reg(ADDR_BANK_MAP, 32'd2, 1'b0);
    expect_read(ADDR_STATUS, 32'd1, 1'b0);
    expect_read(ADDR_BANK_MAP, 32'd2, 1'b0);
    if (bank_map !== 2'd2) begin
      fail("bank_map output 2");
    end
    write_reg(ADDR_STATUS, 32'd1, 1'b0);
    write_reg(ADDR_BANK_MAP, 32'd2, 1'b0);
    expect_read(ADDR_STATUS, 32'd1, 1'b0);
    write_reg(ADDR_BANK_MAP, 32'd3, 1'b0);
    expect_read(ADDR_BANK_MAP, 32'd3, 1'b0);
    if (bank_map !== 2'd0) begin
      fail("bank_map 3 must behave as 0");
    end
    write_reg(ADDR_BANK_MAP, 32'd1, 1'b0);
    if (bank_map !== 2'd1) begin
      fail("bank_map output 1");
    end
    write_reg(ADDR_STATUS, 32'd1, 1'b0);

    // Tile enable
    write_reg(ADDR_TILE_ENABLE, 32'd0, 1'b0);
    expect_read(ADDR_TILE_ENABLE, 32'd0, 1'b0);
    if (tile_enable !== 8'hff) begin
      fail("tile_enable 0 must behave as 0xff");
    end
    write_reg(ADDR_TILE_ENABLE, 32'h1234565a, 1'b0);
    expect_read(ADDR_TILE_ENABLE, 32'h5a, 1'b0);
    if (tile_enable !== 8'h5a) begin
      fail("tile_enable output");
    end

    // Unknown addresses and read-only registers
    expect_read(4'd9, 32'd0, 1'b1);
    expect_read(4'd15, 32'd0, 1'b1);
    write_reg(4'd12, 32'd1, 1'b1);
    write_reg(4'd8, 32'hffffffff, 1'b1);

    // Counters and busy flag
    count_enable = 1'b1;
    repeat (500) begin
      @(negedge clk);
    end
    write_reg(ADDR_RAYS, 32'd123, 1'b0);
    write_reg(ADDR_HITS, 32'd0, 1'b0);
    check_counters("counters");
    set_idle(1'b0);
    expect_read(ADDR_STATUS, 32'd2, 1'b0);
    set_idle(1'b1);
    expect_read(ADDR_STATUS, 32'd0, 1'b0);
    read_reg(ADDR_PATCH_SCALE, data, error);
    if (data !== 32'd1 || patch_scale !== 3'd1 || tile_enable !== 8'h5a || bank_map !== 2'd1) begin
      fail("configuration changed by other writes");
    end
  endtask

  task automatic test_idle_write;
    logic [47:0] response;
    bit          found;
    realtime     applied_time;
    $display("TEST idle_write");
    set_idle(1'b0);
    count_enable = 1'b1;
    clear_frames();
    push_frame(request_frame(7'd0, 1'b1, ADDR_PATCH_SCALE, 32'd3), 0);
    wait_sent();
    repeat (6) begin
      @(posedge ring_clk);
    end
    if (write_pending !== 1'b1) begin
      fail("write_pending not raised while the core is busy");
    end
    expect_silence(40, "idle_write");
    if (patch_scale !== 3'd1 || write_pending !== 1'b1) begin
      fail("write applied before idle");
    end
    set_idle(1'b1);
    while (patch_scale !== 3'd3) begin
      @(negedge clk);
    end
    applied_time = $realtime;
    if (write_pending !== 1'b0) begin
      fail("write_pending still high after the write");
    end
    if (frames.size() != 0) begin
      fail("idle_write: response before the write was applied");
    end
    while (frames.size() == 0 && $realtime < applied_time + 4000.0) begin
      @(posedge ring_clk);
    end
    if (frames.size() != 0 && frame_times[0] <= applied_time) begin
      fail("idle_write: response time before the write");
    end
    wait_frame(response, found);
    if (!found) begin
      fail("idle_write: no response");
    end else begin
      check_frame(response, response_frame(1'b0, 1'b1, ADDR_PATCH_SCALE, 32'd0), "idle_write");
    end

    // Other registers ignore the idle rule
    set_idle(1'b0);
    write_reg(ADDR_STATUS, 32'd1, 1'b0);
    expect_read(ADDR_PATCH_SCALE, 32'd3, 1'b0);
    set_idle(1'b1);
    check_counters("idle_write");
  endtask

  task automatic test_back_to_back;
    logic [47:0] response;
    bit          found;
    $display("TEST back_to_back");
    set_idle(1'b0);
    clear_frames();
    push_frame(request_frame(7'd0, 1'b1, ADDR_PATCH_SCALE, 32'd6), 0);
    push_frame(request_frame(7'd0, 1'b1, ADDR_PATCH_SCALE, 32'd2), 0);
    push_frame(request_frame(7'd2, 1'b1, ADDR_TILE_ENABLE, 32'd7), 0);
    push_frame(request_frame(7'd0, 1'b0, ADDR_RAYS, 32'd0), 0);
    wait_sent();
    expect_silence(60, "back_to_back");
    set_idle(1'b1);
    wait_frame(response, found);
    if (!found) begin
      fail("back_to_back: no response");
    end else begin
      check_frame(response, response_frame(1'b0, 1'b1, ADDR_PATCH_SCALE, 32'd0), "back_to_back");
    end
    expect_silence(60, "back_to_back second");
    expect_read(ADDR_PATCH_SCALE, 32'd6, 1'b0);
    expect_read(ADDR_TILE_ENABLE, 32'h5a, 1'b0);
  endtask

  task automatic test_ring_reset;
    logic [47:0] response;
    bit          found;
    logic [31:0] data;
    logic        error;
    int          applied = 0;
    int          answered = 0;
    int          acknowledged = 0;
    $display("TEST ring_reset");

    // Reset with a write waiting for idle
    set_idle(1'b0);
    count_enable = 1'b1;
    clear_frames();
    push_frame(request_frame(7'd0, 1'b1, ADDR_PATCH_SCALE, 32'd2), 0);
    wait_sent();
    repeat (6) begin
      @(posedge ring_clk);
    end
    if (write_pending !== 1'b1) begin
      fail("ring_reset: write not pending");
    end
    fork
      pulse_ring_reset(3, 2.3);
      begin
        @(negedge ring_rst_n);
        push_frame(request_frame(7'd0, 1'b0, ADDR_PATCH_SCALE, 32'd0), 0);
      end
    join
    wait_ring_reset_end();
    repeat (4) begin
      @(negedge clk);
    end
    if (write_pending !== 1'b0) begin
      fail("ring_reset: write still pending after the ring reset");
    end
    set_idle(1'b1);
    expect_silence(40, "ring_reset");
    if (patch_scale !== 3'd6) begin
      fail("ring_reset: dropped write was applied");
    end

    // Short reset at every step of a read, then a request in the first ring
    // cycle after it, also while the core still holds its acknowledge
    for (int step = 3; step < 15; step++) begin
      clear_frames();
      push_frame(request_frame(7'd0, 1'b0, ADDR_PATCH_SCALE, 32'd0), 0);
      repeat (step) begin
        @(posedge ring_clk);
      end
      pulse_ring_reset(1, 2.0 + 0.25 * step);
      wait_ring_reset_end();
      if (acknowledge === 1'b1) begin
        acknowledged++;
      end
      clear_frames();
      push_frame(request_frame(7'd0, 1'b0, ADDR_PATCH_SCALE, 32'd0), 0);
      @(negedge ring_clk);
      #0.1;
      if (ring_in_valid !== 1'b1 || ring_rst !== 1'b0 || ring_block !== 1'b0 || u_node.position !== 3'd0) begin
        fail("ring_reset: first byte not in the first cycle after the reset");
      end
      wait_frame(response, found);
      if (!found) begin
        fail($sformatf("ring_reset first cycle %0d: no response", step));
      end else begin
        check_frame(response, response_frame(1'b0, 1'b0, ADDR_PATCH_SCALE, 32'd6), "ring_reset first cycle");
      end
    end
    if (acknowledged == 0) begin
      fail("ring_reset: no reset met a raised acknowledge");
    end

    // Reset at every step of a transaction
    // The reset outlasts the frame, so no byte of it arrives after the reset.
    for (int step = 0; step < 18; step++) begin
      logic [7:0] old_value;
      logic [7:0] new_value;
      bit         answer;
      old_value = tile_enable;
      new_value = 8'(step * 16 + 3);
      clear_frames();
      push_frame(request_frame(7'd0, 1'b1, ADDR_TILE_ENABLE, {24'd0, new_value}), 0);
      repeat (step) begin
        @(posedge ring_clk);
      end
      pulse_ring_reset(8, 1.0 + 0.5 * step);
      wait_ring_reset_end();
      answer = frames.size() != 0;
      if (answer) begin
        answered++;
        check_frame(frames[0], response_frame(1'b0, 1'b1, ADDR_TILE_ENABLE, 32'd0), "ring_reset sweep");
      end
      clear_frames();
      read_reg(ADDR_TILE_ENABLE, data, error);
      if (error !== 1'b0 || (data !== {24'd0, old_value} && data !== {24'd0, new_value})) begin
        fail($sformatf("ring_reset sweep %0d: tile enable %08x", step, data));
      end
      if (answer && data !== {24'd0, new_value}) begin
        fail($sformatf("ring_reset sweep %0d: answered write not applied", step));
      end
      if (data === {24'd0, new_value}) begin
        applied++;
      end
    end
    $display("ring_reset sweep: %0d of 18 applied, %0d answered, %0d responses cut", applied, answered,
             partial_frames);
    if (applied == 0 || applied == 18 || answered == 0 || partial_frames == 0) begin
      fail("ring_reset sweep did not reach every step");
    end
    check_counters("ring_reset");
    expect_read(ADDR_PATCH_SCALE, 32'd6, 1'b0);
  endtask

  task automatic test_core_reset;
    logic [47:0] response;
    bit          found;
    int          errored = 0;
    int          first_cycle = 0;
    $display("TEST core_reset");

    // Reset with a write waiting for idle
    set_idle(1'b0);
    count_enable = 1'b1;
    clear_frames();
    push_frame(request_frame(7'd0, 1'b1, ADDR_PATCH_SCALE, 32'd7), 0);
    wait_sent();
    repeat (6) begin
      @(posedge ring_clk);
    end
    if (write_pending !== 1'b1) begin
      fail("core_reset: write not pending");
    end
    #0.2;
    rst_n = 1'b0;
    wait_frame(response, found);
    if (!found) begin
      fail("core_reset: no error response");
    end else begin
      check_frame(response, response_frame(1'b1, 1'b1, ADDR_PATCH_SCALE, 32'd0), "core_reset pending");
    end

    // Request while the core is held in reset
    push_frame(request_frame(7'd0, 1'b0, ADDR_RAYS, 32'd0), 0);
    wait_frame(response, found);
    if (!found) begin
      fail("core_reset: no response while held in reset");
    end else begin
      check_frame(response, response_frame(1'b1, 1'b0, ADDR_RAYS, 32'd0), "core_reset held");
    end
    if (patch_scale !== 3'd0 || bank_map !== 2'd0 || tile_enable !== 8'hff || write_pending !== 1'b0) begin
      fail("core_reset: configuration not at defaults");
    end
    #0.5;
    rst_n = 1'b1;
    wait_core_reset_end();
    set_idle(1'b1);
    expect_read(ADDR_PATCH_SCALE, 32'd0, 1'b0);
    expect_read(ADDR_TILE_ENABLE, 32'hff, 1'b0);
    expect_read(ADDR_STATUS, 32'd1, 1'b0);
    check_counters("core_reset");

    // Release at every offset around the request's arrival
    for (int offset = 0; offset < 48; offset++) begin
      logic [7:0] new_value;
      new_value = 8'(offset + 1);
      count_enable = 1'b1;
      @(negedge clk);
      rst_n = 1'b0;
      repeat (8) begin
        @(negedge clk);
      end
      clear_frames();
      push_frame(request_frame(7'd0, 1'b1, ADDR_TILE_ENABLE, {24'd0, new_value}), 0);
      while (send_queue.size() != 0) begin
        @(negedge ring_clk);
      end
      repeat (offset) begin
        @(posedge clk);
      end
      #0.1;
      rst_n = 1'b1;
      fork
        begin
          wait_core_reset_end();
          if (u_regs.request_sync === 1'b1 && u_regs.acknowledge === 1'b0) begin
            first_cycle++;
          end
        end
      join_none
      wait_frame(response, found);
      wait_core_reset_end();
      if (!found) begin
        fail($sformatf("core_reset sweep %0d: no response", offset));
      end else if (response[15]) begin
        errored++;
        check_frame(response, response_frame(1'b1, 1'b1, ADDR_TILE_ENABLE, 32'd0), "core_reset sweep error");
        if (tile_enable !== 8'hff) begin
          fail($sformatf("core_reset sweep %0d: write applied with an error response", offset));
        end
      end else begin
        check_frame(response, response_frame(1'b0, 1'b1, ADDR_TILE_ENABLE, 32'd0), "core_reset sweep");
        if (tile_enable !== new_value) begin
          fail($sformatf("core_reset sweep %0d: write answered but not applied", offset));
        end
      end
    end
    $display("core_reset sweep: %0d of 48 answered in reset, %0d seen in the first cycle after it",
             errored, first_cycle);
    if (errored == 0 || errored == 48 || first_cycle == 0) begin
      fail("core_reset sweep did not cross the release");
    end

    // Reset at every step of a read answer
    // An answer given before the reset must reach the ring unchanged.
    errored = 0;
    for (int step = 0; step < 56; step++) begin
      logic [2:0] scale;
      scale = 3'(step % 7 + 1);
      write_reg(ADDR_PATCH_SCALE, {29'd0, scale}, 1'b0);
      clear_frames();
      push_frame(request_frame(7'd0, 1'b0, ADDR_PATCH_SCALE, 32'd0), 0);
      while (send_queue.size() != 0) begin
        @(negedge ring_clk);
      end
      repeat (step) begin
        @(posedge clk);
      end
      #0.1;
      rst_n = 1'b0;
      repeat (12) begin
        @(posedge clk);
      end
      rst_n = 1'b1;
      wait_frame(response, found);
      wait_core_reset_end();
      if (!found) begin
        fail($sformatf("core_reset answer %0d: no response", step));
      end else if (acknowledge_in_reset) begin
        errored++;
        check_frame(response, response_frame(1'b1, 1'b0, ADDR_PATCH_SCALE, 32'd0), "core_reset answer in reset");
      end else begin
        check_frame(response, response_frame(1'b0, 1'b0, ADDR_PATCH_SCALE, {29'd0, scale}), "core_reset answer");
      end
    end
    $display("core_reset answer sweep: %0d of 56 answered in reset", errored);
    if (errored == 0 || errored == 56) begin
      fail("core_reset answer sweep did not cross the reset");
    end
    check_counters("core_reset sweep");
  endtask

  task automatic check_forward(input logic [47:0] expected, input string label);
    logic [47:0]  seen;
    logic [191:0] cycles;
    int           waited;
    waited = 0;
    while (frames.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (frames.size() == 0) begin
      fail($sformatf("%s: not forwarded", label));
    end else begin
      seen = frames.pop_front();
      cycles = frame_cycles.pop_front();
      void'(frame_times.pop_front());
      check_frame(seen, expected, label);
      for (int i = 0; i < 6; i++) begin
        if (sent_cycles.size() == 0) begin
          fail($sformatf("%s: byte %0d was never sent", label, i));
        end else if (32'(sent_cycles.pop_front() + 1) !== cycles[32*i +: 32]) begin
          fail($sformatf("%s: byte %0d not forwarded one cycle later", label, i));
        end
      end
    end
  endtask

  task automatic test_forwarding;
    logic [47:0] response;
    logic [47:0] foreign;
    logic [2:0]  scale;
    bit          found;
    $display("TEST forwarding");
    set_idle(1'b1);
    clear_frames();
    scale = patch_scale;

    // Requests for later nodes
    push_frame(request_frame(7'd3, 1'b1, ADDR_PATCH_SCALE, 32'd5), 0);
    check_forward(request_frame(7'd2, 1'b1, ADDR_PATCH_SCALE, 32'd5), "hop 3");
    push_frame(request_frame(7'd1, 1'b0, ADDR_TILE_ENABLE, 32'hdeadbeef), 2);
    check_forward(request_frame(7'd0, 1'b0, ADDR_TILE_ENABLE, 32'hdeadbeef), "hop 1 with gaps");
    push_frame(request_frame(7'd127, 1'b1, 4'd15, 32'h01020304), 1);
    check_forward(request_frame(7'd126, 1'b1, 4'd15, 32'h01020304), "hop 127");
    if (write_pending !== 1'b0 || patch_scale !== scale) begin
      fail("forwarded request reached the core");
    end

    // Responses pass unchanged
    foreign = response_frame(1'b1, 1'b0, 4'd9, 32'hcafef00d);
    push_frame(foreign, 0);
    check_forward(foreign, "response");
    foreign = response_frame(1'b0, 1'b1, 4'd2, 32'h00000000);
    push_frame(foreign, 3);
    check_forward(foreign, "response with gaps");

    // Response passing while a write waits for idle
    set_idle(1'b0);
    push_frame(request_frame(7'd0, 1'b1, ADDR_PATCH_SCALE, 32'd4), 0);
    wait_sent();
    sent_cycles.delete();
    foreign = response_frame(1'b0, 1'b0, 4'd1, 32'h11223344);
    push_frame(foreign, 0);
    check_forward(foreign, "response while pending");
    set_idle(1'b1);
    wait_frame(response, found);
    check_frame(response, response_frame(1'b0, 1'b1, ADDR_PATCH_SCALE, 32'd0), "own after pending");

    // Own response waits for the end of a passing frame, and a frame that
    // starts under the own response is dropped
    clear_frames();
    push_frame(request_frame(7'd0, 1'b0, ADDR_PATCH_SCALE, 32'd0), 0);
    foreign = response_frame(1'b0, 1'b0, 4'd7, 32'h55667788);
    push_frame(foreign, 4);
    push_frame(response_frame(1'b0, 1'b0, 4'd6, 32'h99aabbcc), 0);
    wait_sent();
    repeat (20) begin
      @(posedge ring_clk);
    end
    if (frames.size() != 2) begin
      fail($sformatf("boundary: %0d frames, expected 2", frames.size()));
    end else begin
      check_frame(frames[0], foreign, "boundary passing frame");
      check_frame(frames[1], response_frame(1'b0, 1'b0, ADDR_PATCH_SCALE, 32'd4), "boundary own response");
    end
    clear_frames();
  endtask

  task automatic test_stopped_core;
    logic [47:0] response;
    bit          found;
    $display("TEST stopped_core");
    clear_frames();
    push_frame(request_frame(7'd0, 1'b0, ADDR_TILE_ENABLE, 32'd0), 0);
    while (acknowledge !== 1'b1) begin
      @(negedge clk);
    end
    clk_run = 1'b0;
    wait_frame(response, found);
    if (!found) begin
      fail("stopped_core: no response");
    end

    // A request while the acknowledge is still high is discarded
    push_frame(request_frame(7'd0, 1'b1, ADDR_TILE_ENABLE, 32'd9), 0);
    expect_silence(30, "stopped_core");
    sent_cycles.delete();
    push_frame(request_frame(7'd2, 1'b0, ADDR_RAYS, 32'd0), 0);
    check_forward(request_frame(7'd1, 1'b0, ADDR_RAYS, 32'd0), "stopped_core forward");
    clk_run = 1'b1;
    repeat (3) begin
      @(posedge ring_clk);
    end
    expect_read(ADDR_TILE_ENABLE, response[47:16], 1'b0);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) begin
      @(posedge ring_clk);
    end
    #1.3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_reset_end();
    wait_core_reset_end();
    repeat (2) begin
      @(negedge ring_clk);
    end
    checking = 1'b1;
    if (ring_out_valid !== 1'b0 || request !== 1'b0 || acknowledge !== 1'b0 || write_pending !== 1'b0) begin
      fail($sformatf("outputs after reset %b %b %b %b", ring_out_valid, request, acknowledge, write_pending));
    end

    test_write_read();
    test_idle_write();
    test_back_to_back();
    test_ring_reset();
    test_core_reset();
    test_forwarding();
    test_stopped_core();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
