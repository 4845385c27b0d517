// ---------------------------------------------------------------------------
// chu_issue.sv : pair issue to banks and tile columns
// ---------------------------------------------------------------------------
module chu_issue #(
  parameter int RAY_POINTER = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [1:0]   bank_map,
  input  logic [7:0]   tile_enable,

  input  logic         ray_available,
  input  logic [4:0]   ray_slot,
  input  logic [RAY_POINTER-1:0] ray_pointer,
  output logic         ray_pop,

  input  logic         beat_available,
  input  logic [131:0] beat_indices,
  input  logic [3:0]   beat_count,
  input  logic         beat_last,
  output logic         beat_pop,

  input  logic [7:0]   tile_credit,

  output logic [7:0]   rd_valid,
  output logic [63:0]  rd_row,

  output logic [3:0]   column_valid,
  output logic [3:0]   column_south,
  output logic [11:0]  column_bank,
  output logic [43:0]  column_index,
  output logic [RAY_POINTER-1:0] column_ray,

  output logic         issued_valid,
  output logic [4:0]   issued_slot,
  output logic [2:0]   issued_count,
  output logic         issued_close,

  output logic         busy
);

  localparam int WINDOW = 12;
  localparam logic [2:0] TILE_CREDITS = 3'd5;

  // -------------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------------
  // Both fields change only while the core is idle, so a copy one cycle late
  // is exact and keeps the register ring's logic out of the selection path.
  logic [1:0] map;
  logic [7:0] enabled;

  always_ff @(posedge clk) begin
    if (rst) begin
      map <= 2'd0;
      enabled <= 8'hff;
    end else begin
      map <= bank_map;
      enabled <= tile_enable;
    end
  end

  // -------------------------------------------------------------------------
  // Next beat
  // -------------------------------------------------------------------------
  // The queue head is registered first, so that the window below is loaded
  // from a register and not through the queue's read multiplexer.
  logic         next_valid;
  logic [131:0] next_indices;
  logic [3:0]   next_count;
  logic         next_last;
  logic         next_load;
  logic         next_clk;
  logic         window_load;

  assign next_load = beat_available & (~next_valid | window_load);
  assign beat_pop = next_load;

  chu_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_indices <= beat_indices;
    next_count <= beat_count;
    next_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= next_load | (next_valid & ~window_load);
    end
  end

  // -------------------------------------------------------------------------
  // Window of the current beat
  // -------------------------------------------------------------------------
  // The next beat is loaded with its banks and a matrix of equal banks, so
  // that the selection below needs no comparators.
  logic                    window_valid;
  logic                    window_last;
  logic [10:0]             window_index [WINDOW];
  logic [2:0]              window_bank [WINDOW];
  logic [WINDOW-1:0]       window_left;
  logic [WINDOW-1:0]       window_same [WINDOW];

  logic [10:0]             load_index [WINDOW];
  logic [2:0]              load_bank [WINDOW];
  logic [WINDOW-1:0]       load_left;
  logic [WINDOW-1:0]       load_same [WINDOW];
  logic                    window_done;
  logic                    window_clk;

  for (genvar i = 0; i < WINDOW; i++) begin : g_load
    assign load_index[i] = next_indices[11*i +: 11];
    assign load_left[i] = (next_count > 4'(i));

    always_comb begin
      case (map)
        2'd1: load_bank[i] = load_index[i][10:8];
        2'd2: load_bank[i] = load_index[i][2:0] ^ load_index[i][5:3];
        default: load_bank[i] = load_index[i][2:0];
      endcase
    end

    for (genvar j = 0; j < WINDOW; j++) begin : g_same
      if (j < i) begin : g_lower
        assign load_same[i][j] = (load_bank[i] == load_bank[j]);
      end else begin : g_upper
        assign load_same[i][j] = 1'b0;
      end
    end
  end

  assign window_load = next_valid & (~window_valid | window_done);

  chu_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_load),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_last <= next_last;
    for (int i = 0; i < WINDOW; i++) begin
      window_index[i] <= load_index[i];
      window_bank[i] <= load_bank[i];
      window_same[i] <= load_same[i];
    end
  end

  // -------------------------------------------------------------------------
  // Credits and columns
  // -------------------------------------------------------------------------
  logic [2:0] credit [8];
  logic [7:0] tile_open;
  logic [3:0] column_open;
  logic [3:0] column_turn;
  logic [2:0] column_rank [4];
  logic [2:0] open_count;

  for (genvar t = 0; t < 8; t++) begin : g_open
    assign tile_open[t] = (credit[t] != 3'd0) & enabled[t];
  end

  for (genvar c = 0; c < 4; c++) begin : g_column_open
    assign column_open[c] = tile_open[c] | tile_open[c+4];
  end

  assign column_rank[0] = 3'd0;
  assign column_rank[1] = {2'd0, column_open[0]};
  assign column_rank[2] = column_rank[1] + {2'd0, column_open[1]};
  assign column_rank[3] = column_rank[2] + {2'd0, column_open[2]};
  assign open_count = column_rank[3] + {2'd0, column_open[3]};

  // -------------------------------------------------------------------------
  // Selection
  // -------------------------------------------------------------------------
  // An entry is a candidate when no earlier remaining entry shares its bank.
  // Candidates are taken in order, as many as there are open columns, and the
  // k-th one goes to the k-th open column.
  logic [WINDOW-1:0] first;
  logic [3:0]        rank [WINDOW];
  logic [WINDOW-1:0] take;
  logic [WINDOW-1:0] left_next;
  logic              issue_enable;

  assign issue_enable = window_valid & ray_available;

  for (genvar i = 0; i < WINDOW; i++) begin : g_first
    assign first[i] = window_left[i] & ~|(window_left & window_same[i]);
  end

  // Rank of each candidate among the candidates before it
  for (genvar i = 0; i < WINDOW; i++) begin : g_rank
    if (i == 0) begin : g_none
      assign rank[i] = 4'd0;
    end else begin : g_count
      assign rank[i] = 4'($countones(first[i-1:0]));
    end
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_take
    assign take[i] = issue_enable & first[i] & (rank[i] < {1'b0, open_count});
  end

  assign left_next = window_left & ~take;
  assign window_done = issue_enable & (left_next == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_left <= '0;
    end else begin
      if (window_load) begin
        window_valid <= 1'b1;
        window_left <= load_left;
      end else begin
        window_valid <= window_valid & ~window_done;
        window_left <= left_next;
      end
    end
  end

  assign ray_pop = window_done & window_last;

  // -------------------------------------------------------------------------
  // Column and bank routing
  // -------------------------------------------------------------------------
  logic [3:0]  route_valid;
  logic [3:0]  route_south;
  logic [2:0]  route_bank [4];
  logic [10:0] route_index [4];
  logic [7:0]  bank_valid;
  logic [7:0]  bank_row [8];
  logic [2:0]  take_count;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      route_valid[c] = 1'b0;
      route_bank[c] = 3'd0;
      route_index[c] = 11'd0;
      for (int i = 0; i < WINDOW; i++) begin
        if (take[i] & column_open[c] & (rank[i] == {1'b0, column_rank[c]})) begin
          route_valid[c] = 1'b1;
          route_bank[c] = route_bank[c] | window_bank[i];
          route_index[c] = route_index[c] | window_index[i];
        end
      end
    end
  end

  // The south tile is used when the north one is closed, when it holds more
  // credits, or in turn when both hold the same number.
  for (genvar c = 0; c < 4; c++) begin : g_south
    assign route_south[c] = tile_open[c+4] & (~tile_open[c] | (credit[c+4] > credit[c])
                          | ((credit[c+4] == credit[c]) & column_turn[c]));
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_valid[b] = 1'b0;
      bank_row[b] = 8'd0;
      for (int i = 0; i < WINDOW; i++) begin
        if (take[i] & (window_bank[i] == 3'(b))) begin
          bank_valid[b] = 1'b1;
          bank_row[b] = bank_row[b] | ((map == 2'd1) ? window_index[i][7:0] : window_index[i][10:3]);
        end
      end
    end
  end

  always_comb begin
    take_count = 3'd0;
    for (int i = 0; i < WINDOW; i++) begin
      take_count = take_count + {2'd0, take[i]};
    end
  end

  // -------------------------------------------------------------------------
  // Credit counters
  // -------------------------------------------------------------------------
  logic [7:0] tile_issue;

  for (genvar c = 0; c < 4; c++) begin : g_tile_issue
    assign tile_issue[c] = route_valid[c] & ~route_south[c];
    assign tile_issue[c+4] = route_valid[c] & route_south[c];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < 8; t++) begin
        credit[t] <= TILE_CREDITS;
      end
      column_turn <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        credit[t] <= credit[t] + {2'd0, tile_credit[t]} - {2'd0, tile_issue[t]};
      end
      for (int c = 0; c < 4; c++) begin
        if (route_valid[c] & tile_open[c] & tile_open[c+4]) begin
          column_turn[c] <= ~column_turn[c];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output registers
  // -------------------------------------------------------------------------
  logic any_take;

  assign any_take = (take != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
      column_valid <= '0;
      issued_valid <= 1'b0;
    end else begin
      rd_valid <= bank_valid;
      column_valid <= route_valid;
      issued_valid <= any_take | ray_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      rd_row[8*b +: 8] <= bank_row[b];
    end
    for (int c = 0; c < 4; c++) begin
      column_south[c] <= route_south[c];
      column_bank[3*c +: 3] <= route_bank[c];
      column_index[11*c +: 11] <= route_index[c];
    end
    column_ray <= ray_pointer;
    issued_slot <= ray_slot;
    issued_count <= take_count;
    issued_close <= ray_pop;
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  assign busy = next_valid | window_valid | issued_valid;

endmodule
