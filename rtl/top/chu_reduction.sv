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
  output logic [127:0] record_data,
  input  logic         record_taken,

  output logic         busy
);

  localparam int ENTRY_WIDTH = 94;
  localparam int COUNT_WIDTH = 10;

  // Hit record fields, lowest first: hit, t, u, index, nx, ny, nz
  function automatic logic [ENTRY_WIDTH-1:0] token_entry(input logic [98:0] token);
    token_entry = {token[98:51], token[50:40], token[39:24], token[23:6], token[5]};
  endfunction

  // Closest hit first, then the lower segment index
  function automatic logic closer(input logic [ENTRY_WIDTH-1:0] candidate, input logic [ENTRY_WIDTH-1:0] best);
    logic [28:0] candidate_key;
    logic [28:0] best_key;
    candidate_key = {candidate[18:1], candidate[45:35]};
    best_key = {best[18:1], best[45:35]};
    closer = ~best[0] | (candidate_key < best_key);
  endfunction

  // -------------------------------------------------------------------------
  // Result links
  // -------------------------------------------------------------------------
  // The link register sits by its tile, since the tile's own output takes
  // half of the cycle. Hits go on to the center in the next cycle, and misses
  // keep only their slot for the count.
  logic [7:0]  lane_valid;
  logic [98:0] lane_data [8];
  logic [7:0]  lane_clk;
  logic [7:0]  lane_hit;
  logic [7:0]  miss_valid;
  logic [4:0]  miss_slot [8];

  for (genvar l = 0; l < 8; l++) begin : g_link
    logic [98:0] lane_q;

    chu_clock_gate u_lane_gate (
      .clk(clk),
      .enable(res_valid[l]),
      .scan_en(scan_en),
      .gated_clk(lane_clk[l])
    );

    always_ff @(posedge lane_clk[l]) begin
      lane_q <= res_data[99*l +: 99];
    end

    assign lane_data[l] = lane_q;
    assign lane_hit[l] = lane_valid[l] & lane_q[5];

    always_ff @(posedge clk) begin
      miss_slot[l] <= lane_q[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      miss_valid <= '0;
    end else begin
      lane_valid <= res_valid;
      miss_valid <= lane_valid & ~lane_hit;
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
  logic [3:0]             port_valid;
  logic [4:0]             port_slot [4];
  logic [31:0]            port_select [4];
  logic [ENTRY_WIDTH-1:0] port_entry [4];
  logic [7:0]             held;
  logic [98:0]            hold_data [8];
  logic [7:0]             hold_clk;
  logic [7:0]             hold_load;
  logic [7:0]             hold_taken;
  logic [7:0]             lane_taken;

  for (genvar c = 0; c < 4; c++) begin : g_port_select
    always_comb begin
      hold_taken[c] = 1'b0;
      hold_taken[c+4] = 1'b0;
      lane_taken[c] = 1'b0;
      lane_taken[c+4] = 1'b0;
      if (held[c]) begin
        hold_taken[c] = 1'b1;
      end else if (held[c+4]) begin
        hold_taken[c+4] = 1'b1;
      end else if (lane_hit[c]) begin
        lane_taken[c] = 1'b1;
      end else if (lane_hit[c+4]) begin
        lane_taken[c+4] = 1'b1;
      end
    end
  end

  assign hold_load = lane_hit & ~lane_taken;

  for (genvar l = 0; l < 8; l++) begin : g_hold
    logic [98:0] hold_q;

    chu_clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_load[l]),
      .scan_en(scan_en),
      .gated_clk(hold_clk[l])
    );

    always_ff @(posedge hold_clk[l]) begin
      hold_q <= lane_data[l];
    end

    assign hold_data[l] = hold_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        held[l] <= 1'b0;
      end else begin
        held[l] <= hold_load[l] | (held[l] & ~hold_taken[l]);
      end
    end

    assert property (@(posedge clk) disable iff (rst) ~(hold_load[l] & held[l] & ~hold_taken[l]))
      else $error("chu_reduction: hit hold %0d overflow", l);
  end

  for (genvar c = 0; c < 4; c++) begin : g_port_register
    logic [98:0] chosen;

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

    always_ff @(posedge clk) begin
      if (rst) begin
        port_valid[c] <= 1'b0;
      end else begin
        port_valid[c] <= hold_taken[c] | hold_taken[c+4] | lane_taken[c] | lane_taken[c+4];
      end
    end

    always_ff @(posedge clk) begin
      port_slot[c] <= chosen[4:0];
      port_select[c] <= 32'd1 << chosen[4:0];
      port_entry[c] <= token_entry(chosen);
    end
  end

  // -------------------------------------------------------------------------
  // Table ports
  // -------------------------------------------------------------------------
  // Ports that meet on one slot keep the closer hit only, the lower port on
  // equal keys. Each survivor is compared with the slot's stored hit and is
  // written over it in the next cycle when closer. A write still in that
  // register is the newer stored hit of its slot, so it is forwarded.
  logic [ENTRY_WIDTH-1:0] table_entry [32];
  logic [3:0]             port_alive;
  logic [3:0]             port_win;
  logic [ENTRY_WIDTH-1:0] port_stored [4];
  logic [3:0]             write_valid;
  logic [4:0]             write_slot [4];
  logic [ENTRY_WIDTH-1:0] write_entry [4];

  always_comb begin
    port_alive = port_valid;
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        if (port_valid[p] & port_valid[q] & (port_slot[p] == port_slot[q])) begin
          if (closer(port_entry[q], port_entry[p])) begin
            port_alive[p] = 1'b0;
          end else begin
            port_alive[q] = 1'b0;
          end
        end
      end
    end
  end

  // The stored hit and the four writes in flight are compared in parallel,
  // and the match of a write only picks among the results, so that no
  // multiplexer sits between the table read and the comparator.
  for (genvar p = 0; p < 4; p++) begin : g_compare
    logic       table_closer;
    logic [3:0] write_match;
    logic [3:0] write_closer;
    logic       forward_closer;

    always_comb begin
      port_stored[p] = '0;
      for (int s = 0; s < 32; s++) begin
        port_stored[p] = port_stored[p] | (table_entry[s] & {ENTRY_WIDTH{port_select[p][s]}});
      end
    end

    assign table_closer = closer(port_entry[p], port_stored[p]);

    for (genvar q = 0; q < 4; q++) begin : g_forward
      assign write_match[q] = write_valid[q] & (write_slot[q] == port_slot[p]);
      assign write_closer[q] = closer(port_entry[p], write_entry[q]);
    end

    assign forward_closer = |(write_match & write_closer);
    assign port_win[p] = port_alive[p] & ((write_match != 4'd0) ? forward_closer : table_closer);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      write_valid <= port_win;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      write_slot[p] <= port_slot[p];
      write_entry[p] <= port_entry[p];
    end
  end

  // -------------------------------------------------------------------------
  // Slot state
  // -------------------------------------------------------------------------
  logic [31:0]            allocated;
  logic [31:0]            closed;
  logic [COUNT_WIDTH-1:0] outstanding [32];
  logic [31:0]            done;
  logic [31:0]            table_write;
  logic [ENTRY_WIDTH-1:0] table_data [32];
  logic [31:0]            table_clk;
  logic                   pick_valid;
  logic [4:0]             pick_slot;
  logic                   read_valid;
  logic [4:0]             read_slot;

  for (genvar s = 0; s < 32; s++) begin : g_slot
    logic [3:0]             returned;
    logic [2:0]             added;
    logic [3:0]             port_match;

    always_comb begin
      returned = 4'd0;
      for (int l = 0; l < 8; l++) begin
        returned = returned + {3'd0, miss_valid[l] & (miss_slot[l] == 5'(s))};
      end
      for (int p = 0; p < 4; p++) begin
        returned = returned + {3'd0, port_valid[p] & (port_slot[p] == 5'(s))};
      end
    end

    assign added = (issued_valid & (issued_slot == 5'(s))) ? issued_count : 3'd0;

    for (genvar p = 0; p < 4; p++) begin : g_match
      assign port_match[p] = write_valid[p] & (write_slot[p] == 5'(s));
    end

    // A completed slot is cleared as it is read, so that a new ray starts
    // with no hit. The reset also runs through this gate.
    assign table_write[s] = (port_match != 4'd0) | (read_valid & (read_slot == 5'(s))) | rst;

    always_comb begin
      table_data[s] = '0;
      for (int p = 0; p < 4; p++) begin
        if (port_match[p]) begin
          table_data[s] = table_data[s] | write_entry[p];
        end
      end
    end

    chu_clock_gate u_table_gate (
      .clk(clk),
      .enable(table_write[s]),
      .scan_en(scan_en),
      .gated_clk(table_clk[s])
    );

    logic [ENTRY_WIDTH-1:0] entry_q;

    always_ff @(posedge table_clk[s]) begin
      entry_q <= table_data[s];
    end

    assign table_entry[s] = entry_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        allocated[s] <= 1'b0;
        closed[s] <= 1'b0;
        outstanding[s] <= '0;
      end else begin
        outstanding[s] <= outstanding[s] + COUNT_WIDTH'(added) - COUNT_WIDTH'(returned);
        if (alloc_valid & (alloc_slot == 5'(s))) begin
          allocated[s] <= 1'b1;
          closed[s] <= alloc_empty;
        end else if (pick_valid & (pick_slot == 5'(s))) begin
          allocated[s] <= 1'b0;
          closed[s] <= 1'b0;
        end else if (issued_valid & issued_close & (issued_slot == 5'(s))) begin
          closed[s] <= 1'b1;
        end
      end
    end

    assign done[s] = allocated[s] & closed[s] & (outstanding[s] == '0);
  end

  // Tags, written at allocation
  logic [15:0] tag [32];
  logic [31:0] tag_clk;

  for (genvar s = 0; s < 32; s++) begin : g_tag
    chu_clock_gate u_tag_gate (
      .clk(clk),
      .enable(alloc_valid & (alloc_slot == 5'(s))),
      .scan_en(scan_en),
      .gated_clk(tag_clk[s])
    );

    logic [15:0] tag_q;

    always_ff @(posedge tag_clk[s]) begin
      tag_q <= alloc_tag;
    end

    assign tag[s] = tag_q;
  end

  // -------------------------------------------------------------------------
  // Completion
  // -------------------------------------------------------------------------
  // A done slot is picked only while the hit output has room for its record,
  // and it leaves the done set in the same cycle.
  logic [31:0] pick_mask;
  logic [4:0]  pick_next;
  logic        pick_any;
  logic [$clog2(OUTPUT_CREDITS+1)-1:0] credit;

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
      credit <= ($clog2(OUTPUT_CREDITS+1))'(OUTPUT_CREDITS);
    end else begin
      pick_valid <= pick_any;
      read_valid <= pick_valid;
      record_valid <= read_valid;
      credit <= credit - {{($clog2(OUTPUT_CREDITS+1)-1){1'b0}}, pick_any}
                       + {{($clog2(OUTPUT_CREDITS+1)-1){1'b0}}, record_taken};
    end
  end

  always_ff @(posedge clk) begin
    pick_slot <= pick_next;
    read_slot <= pick_slot;
  end

  // Record read and slot release
  always_ff @(posedge clk) begin
    record_data <= {18'd0, table_entry[read_slot], tag[read_slot]};
  end

  assign slot_free_valid = read_valid;
  assign slot_free_index = read_slot;

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  assign busy = (lane_valid != '0) | (miss_valid != '0) | (held != '0) | (port_valid != '0) | (write_valid != '0)
              | ((allocated & ~done) != '0);

endmodule
