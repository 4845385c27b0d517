// ---------------------------------------------------------------------------
// scan_flush_tb.sv : shift test through every scan chain
// ---------------------------------------------------------------------------
module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain count, lengths, inversions and clocks of the netlist under test
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.0;
  localparam int WINDOW = 256;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  // The run lasts two windows past the longest chain, so that the delay of a
  // chain up to one window longer than listed can still be measured.
  localparam int CYCLES = longest_chain() + 2 * WINDOW;

  // -------------------------------------------------------------------------
  // Clocks and test controls
  // -------------------------------------------------------------------------
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;

  logic [CHAINS-1:0] core_in = '0;
  logic [CHAINS-1:0] ring_in = '0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_in
    assign scan_in[chain] = RING[chain] ? ring_in[chain] : core_in[chain];
  end

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  // Functional inputs are held low, since every flop takes its scan input.
`ifdef SCAN_LEVEL_CHU
  chu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_data(512'd0),
    .fill_first(1'b0),
    .fill_last(1'b0),
    .fill_start(3'd0),
    .fill_count(3'd0),
    .fill_base(11'd0),
    .ray_valid(1'b0),
    .ray_ready(),
    .ray_head(1'b0),
    .ray_last(1'b0),
    .ray_data(144'd0),
    .hit_valid(),
    .hit_ready(1'b0),
    .hit_data(),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  chu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_valid(1'b0),
    .seg_points(256'd0),
    .seg_index(11'd0),
    .seg_slot(5'd0),
    .seg_ray(182'd0),
    .seg_credit(),
    .res_valid(),
    .res_data(),
    .cfg_patch_scale(3'd0),
    .cnt_culled(),
    .cnt_refined(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------
  bit   sent     [CHAINS][CYCLES];
  logic received [CHAINS][CYCLES];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    automatic logic [31:0] seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = (seed + chain + 1) * 32'h9e37_79b9;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = xorshift(state);
        sent[chain][cycle] = state[16];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------
  // Each domain drives and samples on the falling edge of its own clock, so a
  // bit driven in cycle n is at scan_out in cycle n + LENGTH.
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  initial begin
    #0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!RING[chain]) begin
          received[chain][cycle] = scan_out[chain];
          core_in[chain] = sent[chain][cycle];
        end
      end
    end
    core_done = 1'b1;
  end

  initial begin
    #0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) @(negedge ring_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING[chain]) begin
          received[chain][cycle] = scan_out[chain];
          ring_in[chain] = sent[chain][cycle];
        end
      end
    end
    ring_done = 1'b1;
  end

  // -------------------------------------------------------------------------
  // Check
  // -------------------------------------------------------------------------
  // The delay is also measured over the last window, as the shortest one at
  // which every sample matches the pattern with one polarity, to report how a
  // failing chain differs from its listing.
  function automatic string measured_delay(int chain);
    for (int delay = 1; delay <= CYCLES - WINDOW; delay++) begin
      logic polarity = received[chain][CYCLES - WINDOW] ^ sent[chain][CYCLES - WINDOW - delay];
      bit matched = (polarity !== 1'bx);
      for (int cycle = CYCLES - WINDOW; cycle < CYCLES && matched; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity)) matched = 1'b0;
      end
      if (matched) return $sformatf("%0d/%0d", delay, polarity);
    end
    return "none";
  endfunction

  initial begin
    automatic int failed = 0;
    wait (core_done && ring_done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      for (int cycle = LENGTH[chain]; cycle < LENGTH[chain] + WINDOW; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          mismatches++;
        end
      end
      if (mismatches != 0 || LENGTH[chain] == 0) failed++;
      $display("SCAN chain %0d clock %s length %0d inverted %0d window %0d mismatches %0d measured %s %s",
               chain, RING[chain] ? "ring_clk" : "clk", LENGTH[chain], INVERTED[chain], WINDOW,
               mismatches, measured_delay(chain), (mismatches == 0 && LENGTH[chain] != 0) ? "PASS" : "FAIL");
    end
    if (failed != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "scan_flush_tb: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
