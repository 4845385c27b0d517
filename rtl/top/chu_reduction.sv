// ---------------------------------------------------------------------------
// chu_reduction.sv : closest-hit table and ray completion
// ---------------------------------------------------------------------------
module chu_reduction #(
  parameter int OUTPUT_CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [7:0]   res_valid,
  input  logic [791:0] res_data,

  input  logic         issued_valid,
  input  logic [4:0]   issued_slot,
  input  logic [2:0]   issued_count,
  input  logic         issued_close,

  input  logic         alloc_valid,
  input  logic [4:0]   alloc_slot,
  input  logic [15:0]  alloc_tag,
  input  logic         alloc_empty,

  output logic         slot_free_valid,
  output logic [4:0]   slot_free_index,

  output logic         record_valid,
  output logic [109:0] record_data,
  input  logic         record_taken,

  output logic         busy
);

  localparam int ENTRY_WIDTH = 94;
  localparam int KEY_WIDTH = 30;
  localparam int COUNT_WIDTH = 10;
  localparam int CREDIT_WIDTH = $clog2(OUTPUT_CREDITS + 1);

  // A token holds the slot in bits 4:0 and the record fields above it,
  // lowest first: hit, t, u, index, nx, ny, nz.

  // Comparison key: hit flag, then t and index
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [KEY_WIDTH-1:0] entry_key(input logic [ENTRY_WIDTH-1:0] entry);
    entry_key = {entry[0], entry[18:1], entry[45:35]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Closest hit first, then the lower segment index
  // The comparison is a tree of bit pairs, lower and equal, merged upwards
  // in five levels, because a carry chain over 29 bits misses the cycle.
  function automatic logic closer(input logic [KEY_WIDTH-1:0] candidate, input logic [KEY_WIDTH-1:0] best);
    logic [31:0] lower;
    logic [31:0] equal;
    lower = '0;
    equal = '1;
    for (int i = 0; i < KEY_WIDTH - 1; i++) begin
      lower[i] = ~candidate[i] & best[i];
      equal[i] = ~(candidate[i] ^ best[i]);
    end
    for (int width = 1; width < 32; width = 2 * width) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        lower[i] = lower[i + width] | (equal[i + width] & lower[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    closer = ~best[KEY_WIDTH-1] | lower[0];
  endfunction

  // -------------------------------------------------------------------------
  // Result links
  // -------------------------------------------------------------------------
  // The link register sits by its tile, since the tile's own output takes
  // half of the cycle. Hits go on to the center in the next cycle, and misses
  // only count against their slot.
  logic [7:0]             lane_valid;
  logic [7:0][98:0]       lane_data;
  logic [7:0]             lane_hit;
  logic [7:0]             lane_miss;
  logic [7:0][31:0]       lane_miss_select;
  logic                   miss_pending;

  for (genvar l = 0; l < 8; l++) begin : g_link
    logic        lane_clk;
    logic [98:0] lane_q;

    chu_clock_gate u_lane_gate (
      .clk(clk),
      .enable(res_valid[l]),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= res_data[99*l +: 99];
    end

    assign lane_data[l] = lane_q;
    assign lane_hit[l] = lane_valid[l] & lane_q[5];
    assign lane_miss[l] = lane_valid[l] & ~lane_q[5];
    assign lane_miss_select[l] = lane_miss[l] ? (32'd1 << lane_q[4:0]) : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      miss_pending <= 1'b0;
    end else begin
      lane_valid <= res_valid;
      miss_pending <= (lane_miss != '0);
    end
  end

  // -------------------------------------------------------------------------
  // Hit ports
  // -------------------------------------------------------------------------
  // The north and south tile of a column share one table port, which takes
  // one hit a cycle: a held hit first, north before south, then a new one.
  // A hit that is not taken waits in its lane's hold register. Each tile
  // sends hits at least two cycles apart, less one cycle of delay in its
  // result merge, and under that rule one hold for each lane never overflows.
  logic [7:0]                  held;
  logic [7:0]                  hold_load;
  logic [7:0]                  hold_taken;
  logic [7:0]                  lane_taken;
  logic [7:0][98:0]            hold_data;
  logic [3:0]                  port_valid;
  logic [3:0][4:0]             port_slot;
  logic [3:0][31:0]            port_select;
  logic [3:0][ENTRY_WIDTH-1:0] port_entry;

  for (genvar c = 0; c < 4; c++) begin : g_port_select
    assign hold_taken[c] = held[c];
    assign hold_taken[c+4] = ~held[c] & held[c+4];
    assign lane_taken[c] = ~held[c] & ~held[c+4] & lane_hit[c];
    assign lane_taken[c+4] = ~held[c] & ~held[c+4] & ~lane_hit[c] & lane_hit[c+4];
  end

  assign hold_load = lane_hit & ~lane_taken;

  for (genvar l = 0; l < 8; l++) begin : g_hold
    logic        hold_clk;
    logic [98:0] hold_q;

    chu_clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_load[l]),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= lane_data[l];
    end

    assign hold_data[l] = hold_q;
  end

  // Hold overflow
`ifndef SYNTHESIS
  // Checks start at the first reset, since a random start state holds any
  // value until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_hold_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) ~(hold_load[l] & held[l] & ~hold_taken[l]))
      else $error("chu_reduction: hit hold %0d overflow", l);
  end
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= hold_load | (held & ~hold_taken);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_port_register
    logic [98:0]            chosen;
    logic [4:0]             slot_q;
    logic [31:0]            select_q;
    logic [ENTRY_WIDTH-1:0] entry_q;

    always_comb begin
      chosen = lane_data[c+4];
      if (hold_taken[c]) begin
        chosen = hold_data[c];
      end else if (hold_taken[c+4]) begin
        chosen = hold_data[c+4];
      end else if (lane_taken[c]) begin
        chosen = lane_data[c];
      end
    end

    // The slot select is zero when the port takes no hit, so that the token
    // count needs no port_valid.
    always_ff @(posedge clk) begin
      slot_q <= chosen[4:0];
      select_q <= (hold_taken[c] | hold_taken[c+4] | lane_taken[c] | lane_taken[c+4]) ? (32'd1 << chosen[4:0]) : 32'd0;
      entry_q <= chosen[98:5];
    end

    assign port_slot[c] = slot_q;
    assign port_select[c] = select_q;
    assign port_entry[c] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
    end else begin
      port_valid <= hold_taken[3:0] | hold_taken[7:4] | lane_taken[3:0] | lane_taken[7:4];
    end
  end

  // -------------------------------------------------------------------------
  // Table ports
  // -------------------------------------------------------------------------
  // Each hit goes through two stages before it is written. In the read stage
  // the slot's best key is read, from the write register when that holds the
  // slot, since its write lands only at the end of the cycle. In the compare
  // stage, hits that meet on one slot keep the closer one only (the lower
  // port on equal keys), and it wins when it is closer than that key, or
  // than the write register's entry when the compare stage has just won the
  // same slot, which is then the newer best.
  // The ports lie apart along the spine, so every comparison between two
  // ports is made one stage early and registered: the hits of the port
  // registers among themselves, and each against the compare stage, which is
  // the write stage one cycle later. The compare stage then only compares
  // each hit with its own stored key.
  logic [31:0][ENTRY_WIDTH-1:0] table_entry;
  logic [31:0][KEY_WIDTH-1:0]   table_key;
  logic [3:0]                   compare_valid;
  logic [3:0]                   compare_alive;
  logic [3:0][4:0]              compare_slot;
  logic [3:0][ENTRY_WIDTH-1:0]  compare_entry;
  logic [3:0][KEY_WIDTH-1:0]    compare_best;
  // Only the pairs of a port with the ports below it are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]              compare_pair_same;
  logic [3:0][3:0]              compare_pair_closer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][3:0]              compare_write_same;
  logic [3:0][3:0]              compare_write_closer;
  logic [3:0]                   port_win;
  logic [3:0]                   write_valid;
  logic [3:0][4:0]              write_slot;
  logic [3:0][ENTRY_WIDTH-1:0]  write_entry;

  for (genvar p = 0; p < 4; p++) begin : g_read
    logic [3:0]             write_match;
    logic [KEY_WIDTH-1:0]   forward_key;
    logic [3:0]             next_write_same;
    logic [3:0]             next_write_closer;
    logic [4:0]             slot_q;
    logic [ENTRY_WIDTH-1:0] entry_q;
    logic [KEY_WIDTH-1:0]   best_q;
    logic [3:0]             pair_same_q;
    logic [3:0]             pair_closer_q;
    logic [3:0]             write_same_q;
    logic [3:0]             write_closer_q;

    for (genvar q = 0; q < 4; q++) begin : g_match
      assign write_match[q] = write_valid[q] & (write_slot[q] == port_slot[p]);
      if (q < p) begin : g_pair
        logic same_q;
        logic closer_q;

        always_ff @(posedge clk) begin
          same_q <= (port_slot[q] == port_slot[p]);
          closer_q <= closer(entry_key(port_entry[p]), entry_key(port_entry[q]));
        end

        assign pair_same_q[q] = same_q;
        assign pair_closer_q[q] = closer_q;
      end else begin : g_no_pair
        assign pair_same_q[q] = 1'b0;
        assign pair_closer_q[q] = 1'b0;
      end

      assign next_write_same[q] = (compare_slot[q] == port_slot[p]);
      assign next_write_closer[q] = closer(entry_key(port_entry[p]), entry_key(compare_entry[q]));
    end

    always_comb begin
      forward_key = table_key[port_slot[p]];
      for (int q = 0; q < 4; q++) begin
        if (write_match[q]) begin
          forward_key = entry_key(write_entry[q]);
        end
      end
    end

    always_ff @(posedge clk) begin
      slot_q <= port_slot[p];
      entry_q <= port_entry[p];
      best_q <= forward_key;
      write_same_q <= next_write_same;
      write_closer_q <= next_write_closer;
    end

    assign compare_slot[p] = slot_q;
    assign compare_entry[p] = entry_q;
    assign compare_best[p] = best_q;
    assign compare_pair_same[p] = pair_same_q;
    assign compare_pair_closer[p] = pair_closer_q;
    assign compare_write_same[p] = write_same_q;
    assign compare_write_closer[p] = write_closer_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= port_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_alive
    logic [3:0] beaten;

    for (genvar q = 0; q < 4; q++) begin : g_pair
      if (q < p) begin : g_lower
        assign beaten[q] = compare_valid[q] & compare_pair_same[p][q] & ~compare_pair_closer[p][q];
      end else if (q > p) begin : g_higher
        assign beaten[q] = compare_valid[q] & compare_pair_same[q][p] & compare_pair_closer[q][p];
      end else begin : g_self
        assign beaten[q] = 1'b0;
      end
    end

    assign compare_alive[p] = compare_valid[p] & (beaten == 4'd0);
  end

  // The stored key and the writes just decided were compared in parallel, and
  // the match of a write only picks among the results.
  for (genvar p = 0; p < 4; p++) begin : g_compare
    logic [3:0] write_match;
    logic       best_closer;

    assign write_match = write_valid & compare_write_same[p];
    assign best_closer = closer(entry_key(compare_entry[p]), compare_best[p]);
    assign port_win[p] = compare_alive[p] & ((write_match != 4'd0) ? |(write_match & compare_write_closer[p]) : best_closer);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      write_valid <= port_win;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= compare_slot;
    write_entry <= compare_entry;
  end

  // -------------------------------------------------------------------------
  // Slot state
  // -------------------------------------------------------------------------
  // Returned tokens are summed for each slot one cycle after a hit reaches its
  // port register and two cycles after a miss reaches its link register, and
  // the sum is taken from the count in the next cycle. A hit's table write
  // lands at the end of the second cycle after its port register, and a
  // record is read no earlier than the fourth, so the last hit of a ray is in
  // the table when it is read.
  logic [31:0]                  allocated;
  logic [31:0]                  done;
  logic [31:0]                  issue_select;
  logic [2:0]                   issue_count;
  logic                         issue_close;
  logic [31:0][15:0]            tag;
  logic                         pick_valid;
  logic [4:0]                   pick_slot;
  logic                         read_valid;
  logic [4:0]                   read_slot;

  // Issued pairs are counted one cycle late, with the slot decoded, because
  // the issue's registers lie apart from the table. A ray's tokens return
  // long after its last issue, so the delay never shows in a record.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_select <= '0;
    end else begin
      issue_select <= issued_valid ? (32'd1 << issued_slot) : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    issue_count <= issued_count;
    issue_close <= issued_close;
  end

  for (genvar s = 0; s < 32; s++) begin : g_slot
    logic [3:0]             miss_count;
    logic [3:0]             miss_returned;
    logic [3:0]             port_returned;
    logic [3:0]             returned;
    logic [2:0]             added;
    logic [3:0]             port_match;
    logic                   table_write;
    logic [ENTRY_WIDTH-1:0] table_data;
    logic                   table_clk;
    logic                   tag_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;
    logic [15:0]            tag_q;
    logic                   allocated_q;
    logic                   closed_q;
    logic [COUNT_WIDTH-1:0] outstanding_q;

    // Returned tokens
    always_comb begin
      miss_count = 4'd0;
      for (int l = 0; l < 8; l++) begin
        miss_count = miss_count + {3'd0, lane_miss_select[l][s]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        miss_returned <= 4'd0;
      end else begin
        miss_returned <= miss_count;
      end
    end

    assign port_returned = {3'd0, port_select[0][s]} + {3'd0, port_select[1][s]} + {3'd0, port_select[2][s]}
                         + {3'd0, port_select[3][s]};

    always_ff @(posedge clk) begin
      if (rst) begin
        returned <= 4'd0;
      end else begin
        returned <= miss_returned + port_returned;
      end
    end
    assign added = issue_select[s] ? issue_count : 3'd0;

    // Best hit
    // A completed slot is cleared as it is read, so that a new ray starts
    // with no hit. The reset also runs through this gate.
    for (genvar p = 0; p < 4; p++) begin : g_match
      assign port_match[p] = write_valid[p] & (write_slot[p] == 5'(s));
    end

    assign table_write = (port_match != 4'd0) | (read_valid & (read_slot == 5'(s))) | rst;

    always_comb begin
      table_data = '0;
      for (int p = 0; p < 4; p++) begin
        if (port_match[p]) begin
          table_data = table_data | write_entry[p];
        end
      end
    end

    chu_clock_gate u_table_gate (
      .clk(clk),
      .enable(table_write),
      .scan_en(scan_en),
      .gated_clk(table_clk)
    );

    always_ff @(posedge table_clk) begin
      entry_q <= table_data;
    end

    assign table_entry[s] = entry_q;
    assign table_key[s] = entry_key(entry_q);

    // Tag, written at allocation
    chu_clock_gate u_tag_gate (
      .clk(clk),
      .enable(alloc_valid & (alloc_slot == 5'(s))),
      .scan_en(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= alloc_tag;
    end

    assign tag[s] = tag_q;

    // Ray state
    always_ff @(posedge clk) begin
      if (rst) begin
        allocated_q <= 1'b0;
        closed_q <= 1'b0;
        outstanding_q <= '0;
      end else begin
        outstanding_q <= outstanding_q + COUNT_WIDTH'(added) - COUNT_WIDTH'(returned);
        if (alloc_valid & (alloc_slot == 5'(s))) begin
          allocated_q <= 1'b1;
          closed_q <= alloc_empty;
        end else if (pick_valid & (pick_slot == 5'(s))) begin
          allocated_q <= 1'b0;
          closed_q <= 1'b0;
        end else if (issue_select[s] & issue_close) begin
          closed_q <= 1'b1;
        end
      end
    end

    assign allocated[s] = allocated_q;
    assign done[s] = allocated_q & closed_q & (outstanding_q == '0);
  end

  // -------------------------------------------------------------------------
  // Completion
  // -------------------------------------------------------------------------
  // A done slot is picked only while the hit output has room for its record,
  // and it leaves the done set in the same cycle.
  logic [31:0]             pick_mask;
  logic [4:0]              pick_next;
  logic                    pick_any;
  logic [CREDIT_WIDTH-1:0] credit;

  assign pick_mask = done & ~({31'd0, pick_valid} << pick_slot);

  always_comb begin
    pick_next = 5'd0;
    for (int s = 31; s >= 0; s--) begin
      if (pick_mask[s]) begin
        pick_next = 5'(s);
      end
    end
  end

  assign pick_any = (pick_mask != '0) & (credit != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      read_valid <= 1'b0;
      record_valid <= 1'b0;
      credit <= CREDIT_WIDTH'(OUTPUT_CREDITS);
    end else begin
      pick_valid <= pick_any;
      read_valid <= pick_valid;
      record_valid <= read_valid;
      credit <= credit - CREDIT_WIDTH'(pick_any) + CREDIT_WIDTH'(record_taken);
    end
  end

  always_ff @(posedge clk) begin
    pick_slot <= pick_next;
    read_slot <= pick_slot;
  end

  // Record read and slot release
  always_ff @(posedge clk) begin
    record_data <= {table_entry[read_slot], tag[read_slot]};
  end

  assign slot_free_valid = read_valid;
  assign slot_free_index = read_slot;

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  assign busy = (lane_valid != '0) | miss_pending | (held != '0) | (port_valid != '0) | (compare_valid != '0)
              | (write_valid != '0) | ((allocated & ~done) != '0);

endmodule
