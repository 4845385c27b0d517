// ---------------------------------------------------------------------------
// chu_feeder.sv : fill port, strand state and segment conversion
// ---------------------------------------------------------------------------
module chu_feeder (
  input  logic          clk,
  input  logic          rst,
  input  logic          port_block,
  input  logic          scan_en,
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [511:0]  fill_data,
  input  logic          fill_first,
  input  logic          fill_last,
  input  logic [2:0]    fill_start,
  input  logic [2:0]    fill_count,
  input  logic [10:0]   fill_base,
  input  logic [1:0]    bank_map,
  input  logic          config_pending,
  input  logic          candidates_busy,
  output logic          fill_busy,
  output logic          strand_open,
  output logic [7:0]    wr_valid,
  output logic [63:0]   wr_row,
  output logic [1983:0] wr_data
);

  logic         port_clk;
  logic         history_clk;
  logic         difference_clk;
  logic         product_clk;
  logic         bezier_clk;

  logic         ready_reg;
  logic         request_reg;
  logic         fill_accept;
  logic         strand_open_next;
  logic         eligible_next;
  logic         request_next;
  logic         ready_next;
  logic         port_valid_next;
  logic         fill_busy_next;

  logic         port_valid;
  logic         port_active;
  logic         port_first;
  logic [2:0]   port_start;
  logic [2:0]   port_count;
  logic [10:0]  port_base;
  logic [511:0] port_data;

  logic [191:0] history;
  logic [1:0]   history_count;
  logic [10:0]  next_index;

  logic         serial;
  logic [2:0]   start_lane;
  logic [3:0]   end_sum;
  logic [2:0]   last_lane;
  logic [1:0]   held;
  logic [3:0]   segment_lane;
  logic         has_segments;
  logic [3:0]   segments;
  logic [10:0]  first_index;
  logic [10:0]  lane0;
  logic [7:0]   mask;
  logic [703:0] points;
  logic [3:0]   lanes;
  logic [3:0]   held_total;
  logic [1:0]   history_count_new;
  logic [191:0] history_new;
  logic [10:0]  next_index_new;

  logic         cursor_started;
  logic [2:0]   cursor_lane_reg;
  logic [10:0]  cursor_index_reg;
  logic [2:0]   cursor_lane;
  logic [10:0]  cursor_index;
  logic [2:0]   cursor_bank;
  logic [7:0]   cursor_row;
  logic         beat_done;
  logic         history_update;

  logic [7:0]   item_mask;
  logic [2:0]   item_amount;
  logic [7:0]   item_row;

  logic         difference_valid;
  logic [7:0]   difference_mask;
  logic [2:0]   difference_amount;
  logic [7:0]   difference_row;
  logic         difference_serial;
  logic [575:0] difference_points;

  logic         product_valid;
  logic [7:0]   product_mask;
  logic [2:0]   product_amount;
  logic [7:0]   product_row;
  logic         product_serial;
  logic [575:0] product_points;
  logic [8:0][59:0] sixth;

  logic         bezier_valid;
  logic [7:0]   bezier_mask;
  logic [2:0]   bezier_amount;
  logic [7:0]   bezier_row;
  logic         bezier_serial;
  logic [575:0] bezier_points;

  logic [7:0][247:0] segment;
  logic [7:0][247:0] rotate1;
  logic [7:0][247:0] rotate2;
  logic [7:0][247:0] rotate4;
  logic [7:0]   wrapped;
  logic [7:0]   next_row;

  // ------------------------------------------------------------------------
  // Fill port
  // ------------------------------------------------------------------------
  // The ready flop is masked by the reset synchronizer's port block, so that
  // no beat is taken in the cycle in which a reset arrives.
  assign fill_ready = ready_reg & ~port_block;
  assign fill_accept = fill_valid & fill_ready;

  chu_clock_gate u_port_gate (
    .clk(clk),
    .enable(fill_accept),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= fill_data;
    port_first <= fill_first;
    port_start <= fill_start;
    port_count <= fill_count;
    port_base <= fill_base;
    port_active <= fill_first | strand_open;
  end

  // Strand tracking at the port
  // A beat without fill_first and no open strand is taken and discarded.
  assign strand_open_next = fill_accept ? (~fill_last & (fill_first | strand_open)) : strand_open;

  // Acceptance rule
  // A pending configuration write closes the port before the next first beat.
  // A beat is taken only after fill_busy has announced it for one cycle and
  // the candidate path has been idle, so the two paths never take a transfer
  // at the same edge. Serial beats take the port one at a time.
  assign serial = (bank_map == 2'd1) | (bank_map == 2'd2);
  assign port_valid_next = fill_accept | (port_valid & ~beat_done);
  assign eligible_next = ~config_pending | strand_open_next;
  assign request_next = fill_valid & eligible_next;
  assign ready_next = fill_valid & request_reg & eligible_next & ~candidates_busy & (~serial | ~port_valid_next);

  // Busy while a beat is announced, held or not yet at its SRAM inputs
  assign fill_busy_next = request_next | ready_next | port_valid_next | port_valid | difference_valid
                          | product_valid | bezier_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
      request_reg <= 1'b0;
      strand_open <= 1'b0;
      port_valid <= 1'b0;
      fill_busy <= 1'b0;
    end else begin
      ready_reg <= ready_next;
      request_reg <= request_next;
      strand_open <= strand_open_next;
      port_valid <= port_valid_next;
      fill_busy <= fill_busy_next;
    end
  end

  // ------------------------------------------------------------------------
  // Strand state
  // ------------------------------------------------------------------------
  // Points are numbered over the history and the lanes, history first, so
  // that lane L ends the segment made of points L to L + 3. A continuation
  // beat starts at lane 0 and a first beat has no history, which keeps the
  // valid points one contiguous run.
  assign points = {port_data, history};
  assign start_lane = port_first ? port_start : 3'd0;
  assign end_sum = {1'b0, port_start} + {1'b0, port_count};
  assign last_lane = port_first ? (end_sum[3] ? 3'd7 : end_sum[2:0]) : port_count;
  assign held = port_first ? 2'd0 : history_count;
  assign segment_lane = {1'b0, start_lane} + 4'd3 - {2'd0, held};
  assign has_segments = port_active & ({1'b0, last_lane} >= segment_lane);
  assign segments = has_segments ? ({1'b0, last_lane} - segment_lane + 4'd1) : 4'd0;
  assign first_index = port_first ? port_base : next_index;
  assign lane0 = first_index - {8'd0, segment_lane[2:0]};

  assign mask = {8{port_active}} & (8'hff << segment_lane) & (8'hff >> (3'd7 - last_lane));

  // History after the beat
  assign lanes = {1'b0, last_lane} - {1'b0, start_lane} + 4'd1;
  assign held_total = {2'd0, held} + lanes;
  assign history_count_new = (held_total >= 4'd3) ? 2'd3 : held_total[1:0];
  assign history_new = points[64*last_lane + 64 +: 192];
  assign next_index_new = first_index + {7'd0, segments};

  // Serial cursor
  // Under the mappings that can put two segments of a beat in one bank, the
  // beat is held and its segments go out one a cycle.
  assign cursor_lane = cursor_started ? cursor_lane_reg : segment_lane[2:0];
  assign cursor_index = cursor_started ? cursor_index_reg : first_index;
  assign cursor_bank = (bank_map == 2'd1) ? cursor_index[10:8] : (cursor_index[2:0] ^ cursor_index[5:3]);
  assign cursor_row = (bank_map == 2'd1) ? cursor_index[7:0] : cursor_index[10:3];
  assign beat_done = ~serial | ~has_segments | (cursor_lane == last_lane);
  assign history_update = port_valid & beat_done & port_active;

  chu_clock_gate u_history_gate (
    .clk(clk),
    .enable(history_update),
    .scan_en(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= history_new;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_count <= 2'd0;
      next_index <= 11'd0;
      cursor_started <= 1'b0;
    end else begin
      if (history_update) begin
        history_count <= history_count_new;
        next_index <= next_index_new;
      end
      cursor_started <= port_valid & ~beat_done;
    end
  end

  // Bank routing of the item
  // Under the default mapping lane L goes to bank (lane0 + L) mod 8, a
  // rotation by lane0. A serial item is the one segment under the cursor,
  // rotated from its lane to its bank.
  assign item_mask = serial ? (mask & (8'd1 << cursor_lane)) : mask;
  assign item_amount = serial ? (cursor_bank - cursor_lane) : lane0[2:0];
  assign item_row = serial ? cursor_row : lane0[10:3];

  // ------------------------------------------------------------------------
  // Stage 1: chord differences
  // ------------------------------------------------------------------------
  // Segment j of the beat is made of points j to j + 3, so B1 of segment j
  // and B2 of segment j - 1 share the difference of points j + 2 and j.
  // Nine differences serve the eight segments, and only points 1 to 9 are
  // carried on.
  chu_clock_gate u_difference_gate (
    .clk(clk),
    .enable(port_valid),
    .scan_en(scan_en),
    .gated_clk(difference_clk)
  );

  for (genvar k = 0; k < 9; k++) begin : g_convert
    chu_convert u_convert (
      .difference_clk(difference_clk),
      .product_clk(product_clk),
      .quotient_clk(bezier_clk),
      .far_point(points[64*k + 128 +: 64]),
      .near_point(points[64*k +: 64]),
      .sixth(sixth[k])
    );
  end

  always_ff @(posedge difference_clk) begin
    difference_mask <= item_mask;
    difference_amount <= item_amount;
    difference_row <= item_row;
    difference_serial <= serial;
    difference_points <= points[64 +: 576];
    cursor_lane_reg <= cursor_lane + 3'd1;
    cursor_index_reg <= cursor_index + 11'd1;
  end

  // ------------------------------------------------------------------------
  // Stage 2: partial products of the differences
  // ------------------------------------------------------------------------
  chu_clock_gate u_product_gate (
    .clk(clk),
    .enable(difference_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_mask <= difference_mask;
    product_amount <= difference_amount;
    product_row <= difference_row;
    product_serial <= difference_serial;
    product_points <= difference_points;
  end

  // ------------------------------------------------------------------------
  // Stage 3: sixths of the differences
  // ------------------------------------------------------------------------
  // The inner control points are formed beside each bank, from the two outer
  // points and the two sixths of its segment.
  chu_clock_gate u_bezier_gate (
    .clk(clk),
    .enable(product_valid),
    .scan_en(scan_en),
    .gated_clk(bezier_clk)
  );

  always_ff @(posedge bezier_clk) begin
    bezier_mask <= product_mask;
    bezier_amount <= product_amount;
    bezier_row <= product_row;
    bezier_serial <= product_serial;
    bezier_points <= product_points;
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
      product_valid <= 1'b0;
      bezier_valid <= 1'b0;
    end else begin
      difference_valid <= port_valid;
      product_valid <= difference_valid;
      bezier_valid <= product_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Write buses to the banks
  // ------------------------------------------------------------------------
  // Segment j is sent as P1, the sixths of points j and j + 1, and P2. Bank
  // b takes segment (b - amount) mod 8, through three rotation levels.
  for (genvar j = 0; j < 8; j++) begin : g_assemble
    assign segment[j] = {bezier_points[64*j + 64 +: 64], sixth[j + 1], sixth[j], bezier_points[64*j +: 64]};
  end

  for (genvar b = 0; b < 8; b++) begin : g_rotate
    assign rotate1[b] = bezier_amount[0] ? segment[(b + 7) % 8] : segment[b];
    assign rotate2[b] = bezier_amount[1] ? rotate1[(b + 6) % 8] : rotate1[b];
    assign rotate4[b] = bezier_amount[2] ? rotate2[(b + 4) % 8] : rotate2[b];
  end

  // Under the default mapping the banks below the rotation amount take the
  // lanes that wrap into the next row.
  assign wrapped = ~bezier_serial ? ~(8'hff << bezier_amount) : 8'd0;
  assign next_row = bezier_row + 8'd1;

  for (genvar b = 0; b < 8; b++) begin : g_bus
    assign wr_valid[b] = bezier_valid & bezier_mask[3'(b) - bezier_amount];
    assign wr_row[8*b +: 8] = wrapped[b] ? next_row : bezier_row;
    assign wr_data[248*b +: 248] = rotate4[b];
  end

endmodule
