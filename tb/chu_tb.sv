// ---------------------------------------------------------------------------
// chu_tb.sv : self-checking top-level testbench of chu
// ---------------------------------------------------------------------------
module chu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Fixed depths around the read-to-token path, in edges: a header with a list
  // accepted at edge p has its first bank read issued after edge p + 14, a
  // candidate beat accepted at edge c whose ray record is derived has its read
  // after edge c + 4, and a token taken by the reduction's link register at
  // edge k is on hit_valid after edge k + 9. An empty ray closed by its header
  // at edge p is on hit_valid after edge p + 8.
  localparam int HEADER_TO_READ_CYCLES     = 14;
  localparam int RAY_TO_READ_CYCLES        = 4;
  localparam int TOKEN_TO_HIT_CYCLES       = 9;
  localparam int EMPTY_RAY_TO_HIT_CYCLES   = 8;
  localparam int LATENCY_LIMIT_CYCLES      = 160;

  // Reset sequence of either domain, counted in edges of its clock: beats
  // transfer at edges 1 to 3 after the reset input is sampled low, the ports
  // are low after edge 3, and the logic leaves reset after edge r4 of the
  // release. ray_ready rises after edge r5 with no further input, and a fill
  // beat offered from the release is accepted within 16 cycles of it.
  localparam int RESET_TO_PORTS_CYCLES     = 3;
  localparam int RELEASE_CYCLES            = 4;
  localparam int RELEASE_TO_READY_CYCLES   = 16;

  // Ring cycles from a byte driven on ring_in to the same byte seen on ring_out
  localparam int RING_FORWARD_CYCLES       = 1;

  // Limits
  localparam int RING_TIMEOUT_CYCLES       = 600;
  localparam int STALL_LIMIT_CYCLES        = 5000;
  localparam int RING_WAIT_LIMIT_CYCLES    = 20000;
  localparam int RUN_LIMIT_CYCLES          = 80000;
  localparam int ERROR_LIMIT               = 20;
  localparam real RING_PERIOD_NS           = 10.0;

  // Stream depths
  localparam int CTL_DEPTH                 = 4096;
  localparam int FILL_DEPTH                = 4096;
  localparam int RAY_DEPTH                 = 8192;
  localparam int EXP_DEPTH                 = 4096;

  // Control opcodes, as written by tests/gen_cases.py
  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_FILL          = 8'h01;
  localparam logic [7:0] OP_RAY           = 8'h02;
  localparam logic [7:0] OP_EXPECT        = 8'h03;
  localparam logic [7:0] OP_DRAIN         = 8'h04;
  localparam logic [7:0] OP_WAIT          = 8'h05;
  localparam logic [7:0] OP_RING          = 8'h06;
  localparam logic [7:0] OP_RING_WAIT     = 8'h07;
  localparam logic [7:0] OP_RING_QUIET    = 8'h08;
  localparam logic [7:0] OP_CORE_RESET    = 8'h09;
  localparam logic [7:0] OP_RESUME        = 8'h0A;
  localparam logic [7:0] OP_RING_RESET    = 8'h0B;
  localparam logic [7:0] OP_STALLS        = 8'h0C;
  localparam logic [7:0] OP_MEASURE_START = 8'h0D;
  localparam logic [7:0] OP_MEASURE_END   = 8'h0E;
  localparam logic [7:0] OP_LATENCY       = 8'h0F;
  localparam logic [7:0] OP_FORWARD       = 8'h11;
  localparam logic [7:0] OP_FORBID_CLEAR  = 8'h12;
  localparam logic [7:0] OP_NOTE          = 8'h13;
  localparam logic [7:0] OP_WINDOW        = 8'h14;

  // Ring outcomes
  localparam int RING_OK          = 0;
  localparam int RING_ERROR       = 1;
  localparam int RING_OK_OR_ERROR = 2;

  // Last event of a tag
  localparam logic [1:0] TAG_IDLE    = 2'd0;
  localparam logic [1:0] TAG_DONE    = 2'd1;
  localparam logic [1:0] TAG_DROPPED = 2'd2;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         fill_valid;
  wire          fill_ready;
  logic [511:0] fill_data;
  logic         fill_first;
  logic         fill_last;
  logic [2:0]   fill_start;
  logic [2:0]   fill_count;
  logic [10:0]  fill_base;
  logic         ray_valid;
  wire          ray_ready;
  logic         ray_head;
  logic         ray_last;
  logic [143:0] ray_data;
  wire          hit_valid;
  logic         hit_ready;
  wire  [127:0] hit_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [40:0]  scan_in;
  wire  [40:0]  scan_out;

  chu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_first     (fill_first),
    .fill_last      (fill_last),
    .fill_start     (fill_start),
    .fill_count     (fill_count),
    .fill_base      (fill_base),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_head       (ray_head),
    .ray_last       (ray_last),
    .ray_data       (ray_data),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_data       (hit_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Stimulus and expected records
  // ==========================================================================
  logic [255:0] ctl_mem  [CTL_DEPTH];
  logic [535:0] fill_mem [FILL_DEPTH];
  logic [147:0] ray_mem  [RAY_DEPTH];
  logic [127:0] exp_mem  [EXP_DEPTH];

  logic [127:0] expected     [65536];
  int unsigned  tag_pending  [65536];
  logic [1:0]   tag_event    [65536];
  int unsigned  head_cycle   [65536];
  int unsigned  list_cycle   [65536];

  string test_name;
  real   period_ns;
  int    errors;
  bit    finished;

  // ==========================================================================
  // Core-domain state
  // ==========================================================================
  int unsigned cycle;
  int unsigned core_seed;

  // streams
  int fill_ptr;
  int fill_end;
  int ray_ptr;
  int ray_end;
  int exp_ptr;

  // stalls in percent
  int hit_stall_pct;
  int fill_gap_pct;
  int ray_gap_pct;

  // transfers seen at the sample point, taken at the next edge
  bit fill_fire;
  bit ray_fire;
  bit ports_open;

  // records
  int          pending_count;
  int          received_count;
  int          dropped_count;
  longint      pairs_accepted;
  logic [15:0] current_tag;
  bit          ray_open;

  // resets
  int  reset_edges;
  int  release_edges;
  int  pulse_edges;
  bit  pulse_active;
  bit  reset_fired;
  bit  fill_ready_low_seen;
  bit  ray_ready_low_seen;
  bit  fill_ready_seen;
  bit  ray_ready_seen;
  bit  fill_taken;
  bit  ray_taken;
  bit  write_seen;
  bit  fill_offered;
  bit  offer_quiet;
  int unsigned offer_edge;
  int          quiet_offers;
  int          rays_in_flight;
  int unsigned last_fill_edge;
  int unsigned last_ray_edge;
  int unsigned head_list_edge;
  bit [1:0] fill_valid_edge;

  // record offered and not yet taken
  bit           hit_held;
  logic [127:0] hit_held_data;

  // measurement
  int unsigned measure_cycle;
  longint      measure_pairs;
  bit          window_armed;
  int          window_opening;
  int          window_closing;
  int          window_length;
  int          window_minimum;
  int          window_reads;
  int unsigned window_cycle;
  logic [31:0] window_count;
  real         window_ns;
  longint      window_flight;
  int unsigned window_flight_cycles;
  bit          latency_on;
  int          latency_worst;
  int          latency_samples;
  int          latency_last_delayed;
  bit          latency_last_kind;

  // ==========================================================================
  // Ring-domain state
  // ==========================================================================
  int unsigned ring_cycle;
  int unsigned ring_seed;

  // request posted by the command sequence
  bit          post_valid;
  bit          post_force;
  bit          post_gaps;
  bit          post_forward;
  logic [47:0] post_frame;
  logic [47:0] post_forward_frame;
  bit          post_write;
  logic [3:0]  post_address;
  int          post_outcome;
  logic [31:0] post_expect;
  logic [31:0] post_mask;
  logic [31:0] post_alternative;
  bit          post_use_alternative;
  bit          post_capture;

  // request outstanding on the ring
  bit          outstanding;
  bit          out_write;
  logic [3:0]  out_address;
  int          out_outcome;
  logic [31:0] out_expect;
  logic [31:0] out_mask;
  logic [31:0] out_alternative;
  bit          out_use_alternative;
  int unsigned out_start;
  bit          out_capture;

  // core edge at which a window read of REFINED crosses
  bit          capture_pending;
  int unsigned capture_ring_cycle;
  int unsigned capture_cycle;
  real         capture_ns;
  bit          capture_busy;

  // frame forwarded to the next node
  bit          forward_pending;
  logic [47:0] forward_expect;
  int unsigned forward_start;

  // frame being sent
  bit          sending;
  logic [47:0] send_frame;
  bit          send_gaps;
  int          send_index;
  int unsigned send_cycle;

  // frame being received
  logic [47:0] receive_frame;
  int          receive_count;
  int unsigned receive_cycle;

  // requests that must never be answered: {write, address}
  bit          forbidden [32];

  // ring reset
  int  ring_reset_edges;
  int  ring_release_edges;
  bit  ring_reset_busy;
  bit  ring_junk;
  bit  ring_open;
  bit  ring_ready;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      $display("SUMMARY test=%s records=%0d dropped=%0d pending=%0d idle_fills=%0d errors=%0d", test_name,
               received_count, dropped_count, pending_count, quiet_offers, errors);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  function automatic int unsigned next_random(inout int unsigned state);
    state = state * 32'd1664525 + 32'd1013904223;
    return state >> 8;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    period_ns = 0.714;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Core ports: drive a quarter period after the edge, sample at three quarters
  // ==========================================================================
  function automatic int candidate_count(input logic [143:0] data);
    int count;
    count = int'(data[135:132]);
    return count > 12 ? 12 : count;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      reset_edges   = reset_edges + 1;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000000) release_edges = release_edges + 1;
    end
    if (pulse_active) begin
      pulse_edges = pulse_edges + 1;
    end
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail("watchdog: run limit reached");
      finish_run();
    end

    #(period_ns / 4.0);

    // transfers taken at this edge
    if (fill_fire) begin
      fill_ptr = fill_ptr + 1;
    end
    if (ray_fire) begin
      if (ray_head) begin
        current_tag             = ray_data[15:0];
        rays_in_flight          = rays_in_flight + 1;
        head_cycle[current_tag] = cycle;
        list_cycle[current_tag] = 0;
        ray_open                = !ray_last;
      end else if (ray_open) begin
        pairs_accepted = pairs_accepted + candidate_count(ray_data);
        if (candidate_count(ray_data) > 0 && list_cycle[current_tag] == 0) list_cycle[current_tag] = cycle;
        ray_open = !ray_last;
      end
      ray_ptr = ray_ptr + 1;
    end

    // fill port
    if (fill_ptr < fill_end) begin
      if (!fill_valid || fill_fire) begin
        fill_valid = !chance(core_seed, fill_gap_pct);
      end
      fill_data  = fill_mem[fill_ptr][511:0];
      fill_base  = fill_mem[fill_ptr][522:512];
      fill_start = fill_mem[fill_ptr][525:523];
      fill_count = fill_mem[fill_ptr][528:526];
      fill_first = fill_mem[fill_ptr][529];
      fill_last  = fill_mem[fill_ptr][530];
    end else begin
      fill_valid = 1'b0;
    end

    // ray port
    if (ray_ptr < ray_end) begin
      if (!ray_valid || ray_fire) begin
        ray_valid = !chance(core_seed, ray_gap_pct);
      end
      ray_data = ray_mem[ray_ptr][143:0];
      ray_head = ray_mem[ray_ptr][144];
      ray_last = ray_mem[ray_ptr][145];
    end else begin
      ray_valid = 1'b0;
    end

    // hit port
    hit_ready = ports_open && !chance(core_seed, hit_stall_pct);

    #(period_ns / 2.0);
    sample_core();
  end

  task automatic sample_core();
    logic [15:0] tag;
    bit          released;

    fill_fire = fill_valid && (fill_ready === 1'b1);
    ray_fire  = ray_valid && (ray_ready === 1'b1);
    released  = rst_n && release_edges <= RELEASE_CYCLES;

    // A reset input low at one edge resets the core, so rays in flight are dropped once the
    // transfers that the synchronizer still lets through have been seen.
    if (pulse_active && pulse_edges >= RESET_TO_PORTS_CYCLES) begin
      pulse_active = 0;
      drop_pending();
    end

    // ports during a core reset and until the logic leaves it
    if ((!rst_n && reset_edges >= RESET_TO_PORTS_CYCLES) || (ports_open && released)) begin
      if (fill_ready !== 1'b0) fail("fill_ready is not low during a core reset");
      if (ray_ready !== 1'b0) fail("ray_ready is not low during a core reset");
      if (hit_valid !== 1'b0) fail("hit_valid is not low during a core reset");
    end
    if (!rst_n && ports_open && reset_edges >= 2) begin
      if (fill_ready === 1'b0) fill_ready_low_seen = 1;
      if (ray_ready === 1'b0) ray_ready_low_seen = 1;
      if (fill_ready_low_seen && fill_fire) fail("fill beat accepted after fill_ready dropped for a reset");
      if (ray_ready_low_seen && ray_fire) fail("ray beat accepted after ray_ready dropped for a reset");
    end

    // Ready outputs after a release: ray_ready rises after edge r5 with no
    // further input, and a fill beat offered from the release is taken within
    // 16 cycles unless ray traffic or a pending write goes first.
    if (!rst_n) begin
      fill_ready_seen = 0;
      ray_ready_seen  = 0;
      fill_taken      = 0;
      ray_taken       = 0;
      write_seen      = 0;
      fill_offered    = 0;
    end else begin
      fill_ready_low_seen = 0;
      ray_ready_low_seen  = 0;
      if ((outstanding && out_write) || (post_valid && post_write)) write_seen = 1;
      if (release_edges == RELEASE_CYCLES) fill_offered = fill_valid;
      if (release_edges == RELEASE_CYCLES + 1 && ports_open && !write_seen && ray_ready !== 1'b1) begin
        fail("ray_ready did not rise after edge r5 of the core reset release");
      end
      if (release_edges == RELEASE_CYCLES + RELEASE_TO_READY_CYCLES && ports_open && !write_seen && fill_offered &&
          !fill_taken && !ray_taken) begin
        fail("fill beat offered at the core reset release was not accepted within 16 cycles");
      end
      if (fill_fire && !fill_taken && release_edges < 1000) begin
        $display("first fill beat after the release accepted at edge r%0d", release_edges + 1);
      end
      if (ray_fire && !ray_taken && release_edges < 1000) begin
        $display("first ray beat after the release accepted at edge r%0d", release_edges + 1);
      end
      if (fill_ready === 1'b1) fill_ready_seen = 1;
      if (ray_ready === 1'b1) ray_ready_seen = 1;
      if (fill_fire) fill_taken = 1;
      if (ray_fire) ray_taken = 1;
    end

    // A header with a list closes ray_ready for one cycle.
    if (ray_fire && head_list_edge == cycle && ports_open) begin
      fail("ray beat accepted in the cycle after a header with a list");
    end
    if (ray_fire) begin
      last_ray_edge = cycle + 1;
      if (ray_head && !ray_last) head_list_edge = cycle + 1;
    end

    // A fill beat first sampled at edge a while nothing else is under way is
    // accepted at edge a + 2 or a + 3, depending on when ray_ready falls.
    if (fill_valid && !fill_valid_edge[0]) begin
      offer_edge  = cycle + 1;
      offer_quiet = ports_open && rst_n && release_edges > 40 && !pulse_active && rays_in_flight == 0 &&
                    cycle + 1 - last_ray_edge > 40 && cycle + 1 - last_fill_edge > 12 &&
                    !(outstanding && out_write) && !(post_valid && post_write) && !ring_reset_busy &&
                    ring_rst_n && ring_release_edges > 10;
    end
    if (fill_fire) begin
      if (offer_quiet && cycle + 1 - offer_edge > 3) begin
        fail($sformatf("fill beat offered to an idle block at edge %0d accepted at edge %0d", offer_edge, cycle + 1));
      end
      if (offer_quiet) quiet_offers++;
      offer_quiet    = 0;
      last_fill_edge = cycle + 1;
    end

    // The feeder raises fill_ready only for a beat that it has seen offered at
    // this edge and the one before, and the two ready outputs are never high
    // together.
    if (ports_open) begin
      if (fill_ready === 1'b1 && !(fill_valid_edge[0] && fill_valid_edge[1])) begin
        fail("fill_ready high without fill_valid sampled at the last two edges");
      end
      if (fill_ready === 1'b1 && ray_ready === 1'b1) fail("fill_ready and ray_ready high in the same cycle");
    end
    fill_valid_edge = {fill_valid_edge[0], fill_valid};

    // unknown controls once the ports are open
    if (ports_open && (rst_n || reset_edges >= RESET_TO_PORTS_CYCLES)) begin
      if ($isunknown(fill_ready)) fail("fill_ready is unknown");
      if ($isunknown(ray_ready)) fail("ray_ready is unknown");
      if ($isunknown(hit_valid)) fail("hit_valid is unknown");
    end

    // an offered record stays until it is taken, except at a core reset
    if (hit_held && rst_n && !pulse_active && reset_edges == 0) begin
      if (hit_valid !== 1'b1 || hit_data !== hit_held_data) begin
        fail($sformatf("record %h withdrawn or changed before hit_ready took it", hit_held_data));
      end
    end
    hit_held      = hit_valid === 1'b1 && !hit_ready;
    hit_held_data = hit_data;

    if (window_reads == 1) begin
      window_flight        = window_flight + rays_in_flight;
      window_flight_cycles = window_flight_cycles + 1;
    end

    // records
    if (hit_valid === 1'b1 && hit_ready) begin
      tag = hit_data[15:0];
      if ($isunknown(hit_data)) begin
        fail($sformatf("hit_data has unknown bits: %h", hit_data));
      end else if (tag_pending[tag] > 0) begin
        if (latency_on) begin
          check_latency(tag);
        end
        if (hit_data !== expected[tag]) begin
          fail($sformatf("record of tag %0d differs\n  got      %h %s\n  expected %h %s", tag, hit_data,
                         describe(hit_data), expected[tag], describe(expected[tag])));
        end
        tag_pending[tag] = tag_pending[tag] - 1;
        tag_event[tag]   = TAG_DONE;
        if (rays_in_flight > 0) rays_in_flight = rays_in_flight - 1;
        pending_count    = pending_count - 1;
        received_count   = received_count + 1;
        if (window_armed && (received_count == window_opening || received_count == window_closing)) begin
          post_window_read();
        end
      end else if (tag_event[tag] == TAG_DONE) begin
        fail($sformatf("record of tag %0d once more than expected: %h", tag, hit_data));
      end else if (tag_event[tag] == TAG_DROPPED) begin
        fail($sformatf("record of tag %0d, whose ray a core reset dropped: %h", tag, hit_data));
      end else begin
        fail($sformatf("record of tag %0d, which no ray carries: %h", tag, hit_data));
      end
    end
  endtask

  function automatic string describe(input logic [127:0] record);
    return $sformatf("(hit %0d t %0d u %0d index %0d n %0d %0d %0d)", record[16], record[34:17], record[50:35],
                     record[61:51], $signed(record[77:62]), $signed(record[93:78]), $signed(record[109:94]));
  endfunction

  task automatic drop_pending();
    ray_open = 0;
    rays_in_flight = 0;
    for (int tag = 0; tag < 65536; tag++) begin
      if (tag_pending[tag] > 0) begin
        pending_count    = pending_count - int'(tag_pending[tag]);
        dropped_count    = dropped_count + int'(tag_pending[tag]);
        tag_pending[tag] = 0;
        tag_event[tag]   = TAG_DROPPED;
      end
    end
  endtask

  // The read of a ray's first candidate waits for the later of its derived
  // record and its candidate beat. The latency run sends rays of one candidate
  // both right behind the header and long after it, so both depths are used.
  task automatic check_latency(input logic [15:0] tag);
    int          latency;
    int unsigned read_cycle;
    if (list_cycle[tag] == 0) begin
      if (cycle - head_cycle[tag] != EMPTY_RAY_TO_HIT_CYCLES) begin
        fail($sformatf("empty ray of tag %0d on hit_valid %0d cycles after its header, not %0d", tag,
                       cycle - head_cycle[tag], EMPTY_RAY_TO_HIT_CYCLES));
      end
      return;
    end
    read_cycle = head_cycle[tag] + HEADER_TO_READ_CYCLES;
    if (list_cycle[tag] + RAY_TO_READ_CYCLES > read_cycle) read_cycle = list_cycle[tag] + RAY_TO_READ_CYCLES;
    latency = int'(cycle - read_cycle) - TOKEN_TO_HIT_CYCLES;
    latency_samples = latency_samples + 1;
    if (latency > latency_worst) latency_worst = latency;
    $display("latency tag %0d: header at edge %0d, candidates at edge %0d, hit_valid after edge %0d, %0d %s", tag,
             head_cycle[tag], list_cycle[tag], cycle, latency, "cycles from read to token");
    if (latency_last_delayed >= 0 && list_cycle[tag] - head_cycle[tag] <= 10 && latency != latency_last_delayed &&
        latency_last_kind == expected[tag][16]) begin
      fail($sformatf("latency %0d behind the header differs from %0d with a derived record", latency,
                     latency_last_delayed));
    end
    if (list_cycle[tag] - head_cycle[tag] > 20) begin
      latency_last_delayed = latency;
      latency_last_kind    = expected[tag][16];
    end
  endtask

  // ==========================================================================
  // Outputs change only at clock edges
  // ==========================================================================
  // Every port output comes from a register, so a change at any other time is
  // a combinational path from an input, the reset pin included.
  realtime core_edge_ns;
  realtime ring_edge_ns;

  always @(posedge clk) core_edge_ns = $realtime;
  always @(posedge ring_clk) ring_edge_ns = $realtime;

  always @(fill_ready or ray_ready or hit_valid or hit_data) begin
    if (ports_open && $realtime != core_edge_ns) begin
      fail($sformatf("a core port output changed %0.3f ns after the clock edge", $realtime - core_edge_ns));
    end
  end

  always @(ring_out_valid or ring_out_data) begin
    if (ring_open && $realtime != ring_edge_ns) begin
      fail($sformatf("a ring port output changed %0.3f ns after the ring clock edge", $realtime - ring_edge_ns));
    end
  end

  // ==========================================================================
  // Ring controller: drive at a quarter ring period, sample at three quarters
  // ==========================================================================
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (capture_pending && ring_cycle == capture_ring_cycle) begin
      capture_pending = 0;
      capture_cycle   = cycle;
      capture_ns      = $realtime;
      capture_busy    = ray_ptr < ray_end;
    end
    if (!ring_rst_n) begin
      ring_reset_edges   = ring_reset_edges + 1;
      ring_release_edges = 0;
    end else begin
      ring_reset_edges = 0;
      if (ring_release_edges < 1000000) ring_release_edges = ring_release_edges + 1;
    end

    #(RING_PERIOD_NS / 4.0);
    ring_drive();

    #(RING_PERIOD_NS / 2.0);
    ring_sample();
  end

  task automatic ring_drive();
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;

    // bytes sent while the node is in reset must be ignored
    if (ring_junk) begin
      ring_in_valid = chance(ring_seed, 70);
      ring_in_data  = 8'(next_random(ring_seed));
      return;
    end
    if (!sending && post_valid && ring_ready && (post_force || post_forward || !outstanding)) begin
      start_frame();
    end
    if (sending && ring_rst_n) begin
      if (send_index == 0 || !send_gaps || !chance(ring_seed, 40)) begin
        if (send_index == 0) send_cycle = ring_cycle;
        ring_in_valid = 1'b1;
        ring_in_data  = send_frame[8 * send_index +: 8];
        send_index    = send_index + 1;
        if (send_index == 6) begin
          sending = 0;
          if (outstanding && out_capture) begin
            capture_pending    = 1;
            capture_ring_cycle = ring_cycle + 2;
          end
        end
      end
    end
  endtask

  task automatic start_frame();
    sending    = 1;
    send_index = 0;
    send_gaps  = post_gaps;
    if (post_forward) begin
      send_frame      = post_frame;
      forward_pending = 1;
      forward_expect  = post_forward_frame;
      forward_start   = ring_cycle;
    end else begin
      send_frame = '0;
      send_frame[6:0]   = post_frame[6:0];
      send_frame[15:8]  = {post_write, 3'(next_random(ring_seed)), post_address};
      send_frame[47:16] = post_frame[47:16];
      if (post_force) begin
        if (post_frame[6:0] == 0) forbidden[{post_write, post_address}] = 1;
      end else begin
        outstanding         = 1;
        out_capture         = post_capture;
        out_write           = post_write;
        out_address         = post_address;
        out_outcome         = post_outcome;
        out_expect          = post_expect;
        out_mask            = post_mask;
        out_alternative     = post_alternative;
        out_use_alternative = post_use_alternative;
        out_start           = ring_cycle;
      end
    end
    post_valid = 0;
  endtask

  task automatic ring_sample();
    bit in_reset;
    in_reset = (!ring_rst_n && ring_reset_edges >= RESET_TO_PORTS_CYCLES) ||
               (ring_rst_n && ring_release_edges <= RELEASE_CYCLES);
    if (!ring_rst_n || in_reset) begin
      receive_count = 0;
      if (in_reset && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not low during a ring reset");
      end
      if (in_reset && ring_out_data !== 8'h00) begin
        fail("ring_out_data is not zero during a ring reset");
      end
      return;
    end
    if (ring_open) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (ring_out_valid === 1'b0 && ring_out_data !== 8'h00) fail("ring_out_data is not zero while idle");
    end
    if (ring_out_valid === 1'b1) begin
      if (receive_count == 0) receive_cycle = ring_cycle;
      receive_frame[8 * receive_count +: 8] = ring_out_data;
      receive_count = receive_count + 1;
      if (receive_count == 6) begin
        receive_count = 0;
        ring_frame(receive_frame);
      end
    end else if (receive_count != 0) begin
      fail("gap inside a frame on ring_out");
    end
    if (outstanding && ring_cycle - out_start > RING_TIMEOUT_CYCLES) begin
      fail($sformatf("ring request to address %0d timed out", out_address));
      outstanding = 0;
    end
    if (forward_pending && ring_cycle - forward_start > 50) begin
      fail("frame for another node was not forwarded");
      forward_pending = 0;
    end
  endtask

  task automatic ring_frame(input logic [47:0] frame);
    logic        is_error;
    logic        is_write;
    logic [3:0]  address;
    logic [31:0] data;
    bit          agrees;

    if (forward_pending) begin
      if (frame !== forward_expect) begin
        fail($sformatf("forwarded frame %h, expected %h", frame, forward_expect));
      end
      if (receive_cycle - send_cycle != RING_FORWARD_CYCLES) begin
        fail($sformatf("frame forwarded after %0d ring cycles", receive_cycle - send_cycle));
      end
      forward_pending = 0;
      return;
    end
    if (frame[7] !== 1'b1) begin
      fail($sformatf("request frame %h on ring_out, none was sent for another node", frame));
      return;
    end
    is_error = frame[15];
    is_write = frame[14];
    address  = frame[11:8];
    data     = frame[47:16];
    if (frame[7:0] !== 8'h80 || frame[13:12] !== 2'b00) begin
      fail($sformatf("malformed response frame %h", frame));
    end
    if (!outstanding || is_write != out_write || address != out_address) begin
      if (forbidden[{is_write, address}]) begin
        fail($sformatf("response %h to a request that was discarded or dropped by a ring reset", frame));
      end else begin
        fail($sformatf("response %h agrees no outstanding request", frame));
      end
      return;
    end
    outstanding = 0;
    if (out_outcome == RING_ERROR) begin
      if (!is_error) fail($sformatf("response %h to address %0d has no error flag", frame, address));
    end
    if (is_error) begin
      if (out_outcome == RING_OK) begin
        fail($sformatf("error response %h to address %0d", frame, address));
      end
      if (data !== 32'h0) fail($sformatf("error response %h carries data", frame));
      return;
    end
    if (out_outcome == RING_ERROR) return;
    if (is_write) begin
      if (data !== 32'h0) fail($sformatf("write response %h carries data", frame));
      return;
    end
    agrees = (data & out_mask) == (out_expect & out_mask);
    if (out_use_alternative) begin
      agrees = agrees || ((data & out_mask) == (out_alternative & out_mask));
    end
    if (!agrees) begin
      fail($sformatf("register %0d read %h, expected %h (mask %h)%s", address, data, out_expect, out_mask,
                     out_use_alternative ? $sformatf(" or %h", out_alternative) : ""));
    end
    if (out_capture) window_sample(data);
  endtask

  // ==========================================================================
  // Refined-pair window
  // ==========================================================================
  // REFINED is read twice in sustained traffic. The core samples it a fixed
  // number of its edges after the node raises the request, one ring edge after
  // the last request byte, so the window runs between the first core edges
  // after those two ring edges. The pair count is exact, and either end may be
  // one edge late where a synchronizer misses the change.
  task automatic post_window_read();
    if (post_valid || sending || outstanding) begin
      fail("ring busy at a refined-pair window read");
      return;
    end
    if (hit_stall_pct != 0 || ray_gap_pct != 0) fail("refined-pair window read with port stalls set");
    post_probe(4'd6, RING_OK, 32'h0, 32'h0, 32'h0, 0);
    post_capture = 1;
  endtask

  task automatic window_sample(input logic [31:0] count);
    real         rate;
    int unsigned cycles;
    logic [31:0] pairs;
    window_reads++;
    if (!capture_busy) fail("the ray stream ran out before a refined-pair window read");
    if (window_reads == 1) begin
      window_cycle = capture_cycle;
      window_count = count;
      window_ns    = capture_ns;
      return;
    end
    window_armed = 0;
    cycles = capture_cycle - window_cycle;
    pairs  = count - window_count;
    rate   = real'(pairs) / real'(cycles);
    if (window_length == 0) begin
      $display("FIGURE refined_pairs_per_cycle %0.4f", rate);
      $display("FIGURE window_start_ns %0.1f", window_ns);
      $display("FIGURE window_end_ns %0.1f", capture_ns);
    end else begin
      $display("FIGURE refined_pairs_per_cycle_c%0d %0.4f", window_length, rate);
    end
    $display("window of %0d cycles, %0d refined pairs, %0.1f rays in flight on average", cycles, pairs,
             real'(window_flight) / real'(window_flight_cycles));
    if (rate * 1000.0 < real'(window_minimum)) begin
      fail($sformatf("rate %0.4f refined pairs a cycle is below %0.3f", rate, real'(window_minimum) / 1000.0));
    end
  endtask

  // ==========================================================================
  // Command sequence helpers
  // ==========================================================================
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_until_streams_done();
    int waited;
    int fill_seen;
    int ray_seen;
    waited = 0;
    while ((fill_ptr < fill_end || ray_ptr < ray_end) && !reset_fired) begin
      fill_seen = fill_ptr;
      ray_seen  = ray_ptr;
      next_cycle();
      waited = fill_ptr == fill_seen && ray_ptr == ray_seen ? waited + 1 : 0;
      if (waited > STALL_LIMIT_CYCLES) begin
        fail($sformatf("no progress on the %s port", fill_ptr < fill_end ? "fill" : "ray"));
        finish_run();
      end
    end
  endtask

  task automatic wait_for_records();
    int waited;
    waited = 0;
    while (pending_count > 0 && !reset_fired) begin
      next_cycle();
      waited++;
      if (waited > STALL_LIMIT_CYCLES) begin
        fail($sformatf("%0d records still missing", pending_count));
        report_missing();
        finish_run();
      end
    end
  endtask

  task automatic report_missing();
    int shown;
    shown = 0;
    for (int tag = 0; tag < 65536 && shown < 8; tag++) begin
      if (tag_pending[tag] > 0) begin
        $display("  missing record of tag %0d", tag);
        shown++;
      end
    end
  endtask

  task automatic wait_ring_idle();
    int waited;
    waited = 0;
    while (post_valid || sending || outstanding || forward_pending) begin
      next_cycle();
      waited++;
      if (waited > RING_WAIT_LIMIT_CYCLES) begin
        fail("ring controller stuck");
        finish_run();
      end
    end
  endtask

  task automatic post_request(input logic [247:0] args);
    int waited;
    waited = 0;
    while (post_valid) begin
      next_cycle();
      if (++waited > RING_WAIT_LIMIT_CYCLES) begin
        fail("ring request never sent");
        finish_run();
      end
    end
    post_frame           = '0;
    post_frame[6:0]      = args[142:136];
    post_frame[47:16]    = args[31:0];
    post_write           = args[132];
    post_address         = args[131:128];
    post_outcome         = int'(args[135:134]);
    post_expect          = args[63:32];
    post_mask            = args[95:64];
    post_alternative     = args[127:96];
    post_use_alternative = args[146];
    post_gaps            = args[144];
    post_force           = args[145];
    post_forward         = 0;
    post_capture         = 0;
    post_valid           = 1;
  endtask

  task automatic post_probe(input logic [3:0] address, input int outcome, input logic [31:0] expect_data,
                            input logic [31:0] mask, input logic [31:0] alternative, input bit use_alternative);
    post_frame           = '0;
    post_write           = 0;
    post_address         = address;
    post_outcome         = outcome;
    post_expect          = expect_data;
    post_mask            = mask;
    post_alternative     = alternative;
    post_use_alternative = use_alternative;
    post_gaps            = 0;
    post_force           = 0;
    post_forward         = 0;
    post_capture         = 0;
    post_valid           = 1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_sequence(input int delay, input int hold, input bit probe, input bit set_scan,
                                     input bit scan_value);
    repeat (delay) @(posedge clk);
    #(period_ns / 2.0);
    rst_n        = 1'b0;
    reset_fired  = 1;
    pulse_edges  = 0;
    pulse_active = 1;
    $display("core reset asserted at %0.1f ns, cycle %0d, fill_valid %b ray_valid %b", $realtime, cycle, fill_valid,
             ray_valid);
    for (int n = 0; n < hold; n++) begin
      @(posedge clk);
      if (probe && n == 100) begin
        if (post_valid || sending || outstanding) begin
          fail("ring busy when the reset probe is due");
        end
        post_probe(4'd3, RING_ERROR, 32'h0, 32'h0, 32'h0, 0);
      end
      if (set_scan && n == hold / 2) begin
        scan_mode = scan_value;
      end
    end
    #(period_ns / 16.0);
    rst_n = 1'b1;
    $display("core reset released at %0.1f ns, cycle %0d", $realtime, cycle);
  endtask

  task automatic ring_reset_sequence(input logic [247:0] args);
    int delay;
    int hold;
    delay = int'(args[31:0]);
    hold  = int'(args[63:32]);
    ring_reset_busy = 1;
    repeat (delay) @(posedge ring_clk);
    #(RING_PERIOD_NS / 2.0);
    ring_rst_n = 1'b0;
    ring_ready = 0;
    $display("ring reset asserted at %0.1f ns", $realtime);

    // The controller shares the ring reset, so it abandons its request and never expects the answer.
    sending = 0;
    post_valid = 0;
    if (outstanding) begin
      forbidden[{out_write, out_address}] = 1;
      outstanding = 0;
    end

    // bytes reach the node from edge 4 of the reset to edge r4 of the release
    repeat (RESET_TO_PORTS_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD_NS / 8.0);
    ring_junk = 1;
    repeat (hold - RESET_TO_PORTS_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD_NS / 8.0);
    ring_rst_n = 1'b1;
    $display("ring reset released at %0.1f ns", $realtime);
    repeat (RELEASE_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD_NS / 8.0);
    ring_junk  = 0;
    ring_ready = 1;

    // a request in the first ring cycle after the reset ends
    if (args[65]) begin
      post_probe(args[69:66], RING_OK, args[101:70], args[133:102], args[165:134], args[166]);
    end
    ring_reset_busy = 0;
  endtask

  // ==========================================================================
  // Command sequence
  // ==========================================================================
  task automatic run_commands();
    int          pc;
    logic [7:0]  opcode;
    logic [247:0] args;
    int          count;
    real         rate;
    real         bound;

    pc = 0;
    forever begin
      if (pc >= CTL_DEPTH) begin
        fail("control stream has no end");
        return;
      end
      opcode = ctl_mem[pc][255:248];
      args   = ctl_mem[pc][247:0];
      pc++;

      // a core reset in mid-traffic abandons the commands up to the next resume point
      if (reset_fired && opcode != OP_RESUME) begin
        continue;
      end

      case (opcode)
        OP_END: begin
          return;
        end

        OP_NOTE: begin
          $display("-- %0.1f ns, cycle %0d: %s", $realtime, cycle, string'(args[247:0]));
        end

        // Beats of the two ports are offered one stream at a time, unless bit
        // 32 lets them overlap.
        OP_FILL: begin
          while (ray_ptr < ray_end && !reset_fired && !args[32]) next_cycle();
          fill_end = fill_end + int'(args[31:0]);
        end

        OP_RAY: begin
          while (fill_ptr < fill_end && !reset_fired && !args[32]) next_cycle();
          ray_end = ray_end + int'(args[31:0]);
        end

        OP_EXPECT: begin
          count = int'(args[31:0]);
          for (int n = 0; n < count; n++) begin
            register_expected(exp_mem[exp_ptr]);
            exp_ptr++;
          end
        end

        OP_DRAIN: begin
          wait_until_streams_done();
          wait_for_records();
          repeat (int'(args[31:0])) next_cycle();
        end

        OP_WAIT: begin
          if (!args[32]) wait_until_streams_done();
          for (int n = 0; n < int'(args[31:0]) && !reset_fired; n++) next_cycle();
        end

        OP_RING: begin
          wait_until_streams_done();
          post_request(args);
          if (!args[133]) begin
            wait_ring_idle();
          end
        end

        OP_RING_WAIT: begin
          wait_until_streams_done();
          wait_ring_idle();
        end

        OP_RING_QUIET: begin
          if (!outstanding) begin
            fail("a ring write completed while the core could not be idle");
          end
        end

        OP_FORWARD: begin
          wait_ring_idle();
          post_frame         = args[47:0];
          post_forward_frame = args[95:48];
          post_forward       = 1;
          post_capture       = 0;
          post_force         = 0;
          post_gaps          = 0;
          post_valid         = 1;
          wait_ring_idle();
        end

        OP_FORBID_CLEAR: begin
          for (int n = 0; n < 32; n++) forbidden[n] = 0;
        end

        OP_CORE_RESET: begin
          if (args[64]) begin
            // the forked sequence takes its own copy, since args moves on to the next command
            fork
              automatic logic [247:0] reset_args = args;
              core_reset_sequence(int'(reset_args[31:0]), int'(reset_args[63:32]), reset_args[65], reset_args[67],
                                  reset_args[68]);
            join_none
          end else begin
            wait_until_streams_done();
            core_reset_sequence(int'(args[31:0]), int'(args[63:32]), args[65], args[67], args[68]);
            while (!rst_n || pulse_active) next_cycle();
            reset_fired = 0;
          end
        end

        OP_RESUME: begin
          while (!reset_fired) next_cycle();
          while (!rst_n || pulse_active) next_cycle();
          fill_ptr    = int'(args[31:0]);
          fill_end    = fill_ptr;
          ray_ptr     = int'(args[63:32]);
          ray_end     = ray_ptr;
          exp_ptr     = int'(args[95:64]);
          reset_fired = 0;
        end

        OP_RING_RESET: begin
          while (ring_reset_busy) next_cycle();
          if (args[64]) begin
            ring_reset_busy = 1;
            fork
              automatic logic [247:0] reset_args = args;
              ring_reset_sequence(reset_args);
            join_none
          end else begin
            ring_reset_sequence(args);
          end
        end

        OP_STALLS: begin
          $display("stalls at cycle %0d: hit %0d fill %0d ray %0d, %0d rays in flight", cycle, int'(args[7:0]),
                   int'(args[15:8]), int'(args[23:16]), rays_in_flight);
          hit_stall_pct = int'(args[7:0]);
          fill_gap_pct  = int'(args[15:8]);
          ray_gap_pct   = int'(args[23:16]);
        end

        OP_MEASURE_START: begin
          wait_until_streams_done();
          measure_cycle = cycle;
          measure_pairs = pairs_accepted;
        end

        OP_MEASURE_END: begin
          wait_until_streams_done();
          rate = real'(pairs_accepted - measure_pairs) / real'(cycle - measure_cycle);
          case (int'(args[7:0]))
            2: $display("FIGURE one_tile_pairs_per_cycle %0.3f", rate);
            default: begin
              bound = 32.0 * real'(args[15:8]) / 160.0;
              $display("FIGURE short_list_pairs_per_cycle_c%0d %0.3f", int'(args[15:8]), rate);
              $display("short lists of %0d candidates: %0.3f pairs a cycle against 32C/160 = %0.3f, a ratio of %0.3f",
                       int'(args[15:8]), rate, bound, rate / bound);
            end
          endcase
          $display("window of %0d cycles, %0d pairs", cycle - measure_cycle, pairs_accepted - measure_pairs);
          if (args[47:16] != 0 && rate * 1000.0 < real'(args[47:16])) begin
            fail($sformatf("rate %0.4f pairs a cycle is below %0.4f", rate, real'(args[47:16]) / 1000.0));
          end
        end

        OP_WINDOW: begin
          window_armed   = 1;
          window_reads   = 0;
          window_opening = received_count + int'(args[31:0]);
          window_closing = received_count + int'(args[63:32]);
          window_length  = int'(args[71:64]);
          window_minimum = int'(args[103:72]);
        end

        OP_LATENCY: begin
          wait_until_streams_done();
          latency_on = args[0];
          if (args[1]) begin
            if (latency_samples == 0) begin
              fail("no latency sample");
            end else begin
              $display("FIGURE uncontended_latency_cycles %0d", latency_worst);
              if (latency_worst > LATENCY_LIMIT_CYCLES) begin
                fail($sformatf("read-to-token latency %0d is above %0d", latency_worst, LATENCY_LIMIT_CYCLES));
              end
            end
          end
        end

        default: begin
          fail($sformatf("unknown control opcode %h at %0d", opcode, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // Rays in flight may share a tag only with equal records, since records are matched by tag.
  task automatic register_expected(input logic [127:0] record);
    logic [15:0] tag;
    tag = record[15:0];
    if (tag_pending[tag] > 0 && expected[tag] !== record) begin
      fail($sformatf("tag %0d is expected with two different records at once", tag));
    end
    expected[tag]    = record;
    tag_pending[tag] = tag_pending[tag] + 1;
    pending_count    = pending_count + 1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    fill_valid    = 1'b0;
    fill_data     = '0;
    fill_first    = 1'b0;
    fill_last     = 1'b0;
    fill_start    = '0;
    fill_count    = '0;
    fill_base     = '0;
    ray_valid     = 1'b0;
    ray_head      = 1'b0;
    ray_last      = 1'b0;
    ray_data      = '0;
    hit_ready     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;

    errors = 0;
    finished = 0;
    cycle = 0;
    fill_ptr = 0;
    fill_end = 0;
    ray_ptr = 0;
    ray_end = 0;
    exp_ptr = 0;
    hit_stall_pct = 0;
    fill_gap_pct = 0;
    ray_gap_pct = 0;
    fill_fire = 0;
    ray_fire = 0;
    ports_open = 0;
    pending_count = 0;
    received_count = 0;
    dropped_count = 0;
    pairs_accepted = 0;
    current_tag = '0;
    reset_edges = 0;
    release_edges = 0;
    pulse_edges = 0;
    pulse_active = 0;
    fill_ready_seen = 0;
    ray_ready_seen = 0;
    fill_taken = 0;
    ray_taken = 0;
    write_seen = 0;
    fill_offered = 0;
    fill_valid_edge = '0;
    offer_quiet = 0;
    offer_edge = 0;
    quiet_offers = 0;
    rays_in_flight = 0;
    last_fill_edge = 0;
    last_ray_edge = 0;
    head_list_edge = 0;
    hit_held = 0;
    hit_held_data = '0;
    reset_fired = 0;
    fill_ready_low_seen = 0;
    ray_ready_low_seen = 0;
    measure_cycle = 0;
    measure_pairs = 0;
    window_armed = 0;
    window_opening = 0;
    window_closing = 0;
    window_length = 0;
    window_minimum = 0;
    window_reads = 0;
    window_cycle = 0;
    window_count = '0;
    window_ns = 0.0;
    window_flight = 0;
    window_flight_cycles = 0;
    latency_on = 0;
    latency_worst = 0;
    latency_samples = 0;
    latency_last_delayed = -1;
    latency_last_kind = 0;
    ray_open = 0;
    ring_cycle = 0;
    post_valid = 0;
    post_force = 0;
    post_gaps = 0;
    post_forward = 0;
    post_frame = '0;
    post_forward_frame = '0;
    post_write = 0;
    post_address = '0;
    post_outcome = 0;
    post_expect = '0;
    post_mask = '0;
    post_alternative = '0;
    post_use_alternative = 0;
    post_capture = 0;
    outstanding = 0;
    out_write = 0;
    out_address = '0;
    out_outcome = 0;
    out_expect = '0;
    out_mask = '0;
    out_alternative = '0;
    out_use_alternative = 0;
    out_start = 0;
    out_capture = 0;
    capture_pending = 0;
    capture_ring_cycle = 0;
    capture_cycle = 0;
    capture_ns = 0.0;
    capture_busy = 0;
    forward_pending = 0;
    forward_expect = '0;
    forward_start = 0;
    sending = 0;
    send_frame = '0;
    send_gaps = 0;
    send_index = 0;
    send_cycle = 0;
    receive_frame = '0;
    receive_count = 0;
    receive_cycle = 0;
    ring_reset_edges = 0;
    ring_release_edges = 0;
    ring_reset_busy = 0;
    ring_junk = 0;
    ring_open = 0;
    ring_ready = 0;
    core_edge_ns = 0.0;
    ring_edge_ns = 0.0;
    for (int n = 0; n < 32; n++) forbidden[n] = 0;
    for (int tag = 0; tag < 65536; tag++) begin
      tag_pending[tag] = 0;
      tag_event[tag] = TAG_IDLE;
      expected[tag] = '0;
      head_cycle[tag] = 0;
      list_cycle[tag] = 0;
    end

    // stimulus
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", core_seed)) core_seed = 1;
    ring_seed = core_seed ^ 32'h5A5A_1234;
    for (int n = 0; n < CTL_DEPTH; n++) ctl_mem[n] = '1;
    $readmemh({"tests/cases/", test_name, ".ctl.hex"}, ctl_mem);
    $readmemh({"tests/cases/", test_name, ".fill.hex"}, fill_mem);
    $readmemh({"tests/cases/", test_name, ".ray.hex"}, ray_mem);
    $readmemh({"tests/cases/", test_name, ".exp.hex"}, exp_mem);
    if (ctl_mem[0][255:248] !== OP_NOTE) begin
      fail($sformatf("no stimulus for test %s in tests/cases", test_name));
      finish_run();
    end
    $display("test %s", test_name);

    // power-on resets
    repeat (24) @(posedge clk);
    #(period_ns / 16.0);
    rst_n = 1'b1;
    ports_open = 1;
    // The ring reset is held until it has reached the ring node's ports, as
    // the synchronizer needs, before it is released.
    fork
      begin
        repeat (RESET_TO_PORTS_CYCLES + 1) @(posedge ring_clk);
        #(RING_PERIOD_NS / 8.0);
        ring_rst_n = 1'b1;
        ring_open  = 1;
        repeat (RELEASE_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD_NS / 8.0);
        ring_ready = 1;
      end
    join_none
    next_cycle();

    run_commands();

    // everything sent must come back
    wait_until_streams_done();
    wait_for_records();
    wait_ring_idle();
    repeat (10) next_cycle();
    if (pending_count != 0) begin
      fail($sformatf("%0d records missing at the end", pending_count));
      report_missing();
    end
    if (window_armed) fail("the refined-pair window was not closed");
    finish_run();
  end

endmodule
