// ---------------------------------------------------------------------------
// chu_issue.sv : pair issue to banks and tile columns
// ---------------------------------------------------------------------------
module chu_issue #(
  parameter int RAY_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [1:0]   bank_map,
  input  logic [7:0]   tile_enable,

  input  logic         ray_notice,
  input  logic [$clog2(RAY_DEPTH)-1:0] ray_notice_pointer,
  input  logic [4:0]   ray_notice_slot,

  input  logic         beat_available,
  output logic         beat_room,
  input  logic [131:0] beat_indices,
  input  logic [3:0]   beat_count,
  input  logic         beat_last,

  input  logic [7:0]   tile_credit,

  output logic [7:0]   rd_valid,
  output logic [63:0]  rd_row,

  output logic [3:0]   column_valid,
  output logic [3:0]   column_south,
  output logic [11:0]  column_bank,
  output logic [43:0]  column_index,
  output logic [$clog2(RAY_DEPTH)-1:0] column_ray,

  output logic         issued_valid,
  output logic [4:0]   issued_slot,
  output logic [2:0]   issued_count,
  output logic         issued_close,

  output logic         busy
);

  localparam int RAY_POINTER = $clog2(RAY_DEPTH);
  localparam int WINDOW = 12;
  localparam int TILE_CREDITS = 5;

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
  // Rays ready for issue
  // -------------------------------------------------------------------------
  // The ray input announces each ray whose derived terms are written, in
  // queue order. The head ray's entry and slot are kept here, so that the
  // issue pops rays without a path back to the ray input.
  logic [RAY_DEPTH-1:0][4:0] ray_slots;
  logic [RAY_POINTER-1:0]    ray_pointer;
  logic [RAY_POINTER:0]      ray_count;
  logic [RAY_POINTER:0]      ray_count_kept;
  logic [RAY_POINTER:0]      ray_count_popped;
  logic                      ray_available;
  logic [4:0]                ray_slot;
  logic                      ray_pop;

  function automatic logic [RAY_POINTER-1:0] ray_step(input logic [RAY_POINTER-1:0] pointer);
    ray_step = (pointer == RAY_POINTER'(RAY_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  for (genvar e = 0; e < RAY_DEPTH; e++) begin : g_ray_slot
    logic [4:0] slot_q;

    always_ff @(posedge clk) begin
      if (ray_notice & (ray_notice_pointer == RAY_POINTER'(e))) begin
        slot_q <= ray_notice_slot;
      end
    end

    assign ray_slots[e] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ray_pointer <= '0;
      ray_count <= '0;
    end else begin
      if (ray_pop) begin
        ray_pointer <= ray_step(ray_pointer);
      end
      ray_count <= ray_pop ? ray_count_popped : ray_count_kept;
    end
  end

  // ray_pop comes late from the selection, so both counts are ready for it.
  assign ray_count_kept = ray_count + (RAY_POINTER+1)'(ray_notice);
  assign ray_count_popped = ray_count_kept - 1'b1;
  assign ray_available = (ray_count != '0);
  assign ray_slot = ray_slots[ray_pointer];

  // -------------------------------------------------------------------------
  // Beat buffer
  // -------------------------------------------------------------------------
  // Two beats wait here ahead of the window. A beat moves from the ray
  // input's queue when that queue holds one and the registered room says it
  // fits, and both sides decide it from these two registers alone.
  logic [1:0][136:0] next_entry;
  logic              beat_send;
  logic              next_write;
  logic              next_read;
  logic [1:0]        next_count;
  logic [1:0]        next_count_next;
  logic              next_valid;
  logic [131:0]      next_indices;
  logic [3:0]        next_count_field;
  logic              next_last;
  logic              window_load;

  for (genvar e = 0; e < 2; e++) begin : g_next
    logic         next_clk;
    logic [136:0] entry_q;

    chu_clock_gate u_next_gate (
      .clk(clk),
      .enable(beat_send & (next_write == 1'(e))),
      .scan_en(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk) begin
      entry_q <= {beat_last, beat_count, beat_indices};
    end

    assign next_entry[e] = entry_q;
  end

  assign beat_send = beat_available & beat_room;
  assign next_valid = (next_count != 2'd0);
  assign next_count_next = next_count + 2'(beat_send) - 2'(window_load);
  assign {next_last, next_count_field, next_indices} = next_entry[next_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_write <= 1'b0;
      next_read <= 1'b0;
      next_count <= 2'd0;
      beat_room <= 1'b0;
    end else begin
      next_write <= next_write ^ beat_send;
      next_read <= next_read ^ window_load;
      next_count <= next_count_next;
      beat_room <= (next_count_next != 2'd2);
    end
  end

  // -------------------------------------------------------------------------
  // Window of the current beat
  // -------------------------------------------------------------------------
  // The next beat is loaded with its banks and a matrix of equal banks, so
  // that the selection below needs no comparators.
  logic                          window_valid;
  logic                          window_last;
  logic [WINDOW-1:0][10:0]       window_index;
  logic [WINDOW-1:0][2:0]        window_bank;
  logic [WINDOW-1:0]             window_left;
  logic [WINDOW-1:0][WINDOW-1:0] window_same;
  logic [WINDOW-1:0][10:0]       load_index;
  logic [WINDOW-1:0][2:0]        load_bank;
  logic [WINDOW-1:0]             load_left;
  logic [WINDOW-1:0][WINDOW-1:0] load_same;
  logic                          window_done;
  logic                          window_clk;

  for (genvar i = 0; i < WINDOW; i++) begin : g_load
    assign load_index[i] = next_indices[11*i +: 11];
    assign load_left[i] = (next_count_field > 4'(i));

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
    window_index <= load_index;
    window_bank <= load_bank;
    window_same <= load_same;
  end

  // -------------------------------------------------------------------------
  // Credits and columns
  // -------------------------------------------------------------------------
  // Each tile's credits are a thermometer code, one bit a credit, so that a
  // late credit return or issue only shifts it.
  logic [7:0][TILE_CREDITS-1:0] credit;
  logic [7:0]      issue_last;
  logic [7:0]      tile_open;
  logic [3:0]      column_open;
  logic [3:0]      column_turn;
  logic [3:0][2:0] column_rank;
  logic [2:0]      open_count;

  // The counters take an issue one cycle late, which keeps the selection out
  // of their path, so a tile issued to in the last cycle needs two credits.
  for (genvar t = 0; t < 8; t++) begin : g_open
    assign tile_open[t] = (issue_last[t] ? credit[t][1] : credit[t][0]) & enabled[t];
  end

  for (genvar c = 0; c < 4; c++) begin : g_column_open
    assign column_open[c] = tile_open[c] | tile_open[c+4];
  end

  // Columns are ranked from a rotating first column, which moves past the
  // columns served in each cycle. A fixed order would leave the last column
  // only the candidates that bank conflicts spare, and starve its tiles.
  logic [1:0] column_first;

  for (genvar c = 0; c < 4; c++) begin : g_column_rank
    logic [3:0][2:0] rank_from;

    for (genvar r = 0; r < 4; r++) begin : g_from
      always_comb begin
        rank_from[r] = 3'd0;
        for (int d = 0; d < 3; d++) begin
          if (d < ((c - r + 4) % 4)) begin
            rank_from[r] = rank_from[r] + {2'd0, column_open[(r + d) % 4]};
          end
        end
      end
    end

    assign column_rank[c] = rank_from[column_first];
  end

  assign open_count = 3'($countones(column_open));

  // -------------------------------------------------------------------------
  // Selection
  // -------------------------------------------------------------------------
  // An entry is a candidate when no earlier remaining entry shares its bank.
  // Candidates are taken in order, as many as there are open columns, and the
  // k-th one goes to the k-th open column. The window is done when every
  // remaining entry is a candidate and they fit the open columns, and the
  // k-th open column is used when there are more than k candidates, which
  // keeps both decisions clear of the ranks.
  logic [WINDOW-1:0]      first;
  logic [WINDOW-1:0][3:0] rank;
  logic [3:0]             first_count;
  logic [3:0]             left_count;
  logic [WINDOW-1:0]      take;
  logic                   issue_enable;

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

  assign first_count = 4'($countones(first));
  assign left_count = 4'($countones(window_left));

  for (genvar i = 0; i < WINDOW; i++) begin : g_take
    assign take[i] = issue_enable & first[i] & (rank[i] < {1'b0, open_count});
  end

  // Columns served this cycle
  logic [3:0] served_count;

  assign served_count = ~issue_enable ? 4'd0 : (first_count < {1'b0, open_count}) ? first_count : {1'b0, open_count};

  assign window_done = issue_enable & (first == window_left) & (left_count <= {1'b0, open_count});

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
        window_left <= window_left & ~take;
      end
    end
  end

  assign ray_pop = window_done & window_last;

  // -------------------------------------------------------------------------
  // Column and bank routing
  // -------------------------------------------------------------------------
  logic [3:0]       route_valid;
  logic [3:0]       route_south;
  logic [3:0][2:0]  route_bank;
  logic [3:0][10:0] route_index;
  logic [7:0]       bank_valid;
  logic [7:0][7:0]  bank_row;

  for (genvar c = 0; c < 4; c++) begin : g_route
    logic [WINDOW-1:0] pick;

    for (genvar i = 0; i < WINDOW; i++) begin : g_pick
      assign pick[i] = first[i] & (rank[i] == {1'b0, column_rank[c]});
    end

    assign route_valid[c] = issue_enable & column_open[c] & ({1'b0, column_rank[c]} < first_count);

    always_comb begin
      route_bank[c] = 3'd0;
      route_index[c] = 11'd0;
      for (int i = 0; i < WINDOW; i++) begin
        route_bank[c] = route_bank[c] | (window_bank[i] & {3{pick[i]}});
        route_index[c] = route_index[c] | (window_index[i] & {11{pick[i]}});
      end
    end

    // The south tile is used when the north one is closed, when it holds more
    // credits, or in turn when both hold the same number.
    assign route_south[c] = tile_open[c+4] & (~tile_open[c] | ((credit[c+4] & ~credit[c]) != '0)
                          | ((credit[c+4] == credit[c]) & column_turn[c]));
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_route
    logic [WINDOW-1:0] hit;

    for (genvar i = 0; i < WINDOW; i++) begin : g_hit
      assign hit[i] = take[i] & (window_bank[i] == 3'(b));
    end

    assign bank_valid[b] = (hit != '0);

    always_comb begin
      bank_row[b] = 8'd0;
      for (int i = 0; i < WINDOW; i++) begin
        bank_row[b] = bank_row[b] | (((map == 2'd1) ? window_index[i][7:0] : window_index[i][10:3]) & {8{hit[i]}});
      end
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
      credit <= '1;
      issue_last <= '0;
      column_turn <= '0;
      column_first <= 2'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (tile_credit[t] & ~issue_last[t]) begin
          credit[t] <= {credit[t][TILE_CREDITS-2:0], 1'b1};
        end else if (~tile_credit[t] & issue_last[t]) begin
          credit[t] <= {1'b0, credit[t][TILE_CREDITS-1:1]};
        end
      end
      issue_last <= tile_issue;
      column_turn <= column_turn ^ column_valid;
      column_first <= column_first + served_count[1:0];
    end
  end

  // -------------------------------------------------------------------------
  // Output registers
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
      column_valid <= '0;
      issued_valid <= 1'b0;
    end else begin
      rd_valid <= bank_valid;
      column_valid <= route_valid;
      issued_valid <= (route_valid != '0) | ray_pop;
    end
  end

  always_ff @(posedge clk) begin
    rd_row <= bank_row;
    column_south <= route_south;
    column_bank <= route_bank;
    column_index <= route_index;
    column_ray <= ray_pointer;
    issued_slot <= ray_slot;
    issued_close <= ray_pop;
  end

  assign issued_count = 3'($countones(column_valid));

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  assign busy = next_valid | window_valid | issued_valid;

endmodule
