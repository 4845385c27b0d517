// ---------------------------------------------------------------------------
// chu_crossbar.sv : bank read data to tile column buses
// ---------------------------------------------------------------------------
module chu_crossbar #(
  parameter int RAY_POINTER = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [3:0]             column_valid,
  input  logic [3:0]             column_south,
  input  logic [11:0]            column_bank,
  input  logic [43:0]            column_index,
  input  logic [RAY_POINTER-1:0] column_ray,
  input  logic                   issued_close,

  input  logic [2047:0]          rd_data,

  output logic [RAY_POINTER-1:0] ray_read_pointer,
  input  logic [181:0]           ray_read_record,
  input  logic [4:0]             ray_read_slot,
  output logic                   ray_release,

  output logic [7:0]             seg_valid,
  output logic [1023:0]          seg_points,
  output logic [43:0]            seg_index,
  output logic [19:0]            seg_slot,
  output logic [727:0]           seg_ray,

  output logic                   busy
);

  // Bank data arrives three cycles after the issue registers, so the column
  // control waits in three stages before it selects a bank register.
  localparam int CONTROL_STAGES = 3;

  // -------------------------------------------------------------------------
  // Control delay
  // -------------------------------------------------------------------------
  logic [CONTROL_STAGES-1:0][3:0]             delay_valid;
  logic [CONTROL_STAGES-1:0][3:0]             delay_south;
  logic [CONTROL_STAGES-1:0][11:0]            delay_bank;
  logic [CONTROL_STAGES-1:0][43:0]            delay_index;
  logic [CONTROL_STAGES-1:0][RAY_POINTER-1:0] delay_ray;
  logic [CONTROL_STAGES-1:0]                  delay_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
      delay_close <= '0;
    end else begin
      delay_valid <= {delay_valid[CONTROL_STAGES-2:0], column_valid};
      delay_close <= {delay_close[CONTROL_STAGES-2:0], issued_close};
    end
  end

  always_ff @(posedge clk) begin
    delay_south <= {delay_south[CONTROL_STAGES-2:0], column_south};
    delay_bank <= {delay_bank[CONTROL_STAGES-2:0], column_bank};
    delay_index <= {delay_index[CONTROL_STAGES-2:0], column_index};
    delay_ray <= {delay_ray[CONTROL_STAGES-2:0], column_ray};
  end

  // The ray entry is read in the same cycle as the bank data, and a closed
  // ray's entry is released to the ray queue in that cycle.
  logic [3:0] select_valid;
  logic [3:0] select_south;
  logic [11:0] select_bank;
  logic [43:0] select_index;

  assign select_valid = delay_valid[CONTROL_STAGES-1];
  assign select_south = delay_south[CONTROL_STAGES-1];
  assign select_bank = delay_bank[CONTROL_STAGES-1];
  assign select_index = delay_index[CONTROL_STAGES-1];
  assign ray_read_pointer = delay_ray[CONTROL_STAGES-1];
  assign ray_release = delay_close[CONTROL_STAGES-1];

  // -------------------------------------------------------------------------
  // Column select registers
  // -------------------------------------------------------------------------
  logic [3:0]         column_stage_valid;
  logic [3:0]         column_stage_south;
  logic [3:0][255:0]  column_stage_points;
  logic [3:0][10:0]   column_stage_index;
  logic [181:0]       ray_stage;
  logic [4:0]         slot_stage;
  logic               ray_select_clk;
  logic [7:0][255:0]  rd_words;

  assign rd_words = rd_data;

  for (genvar c = 0; c < 4; c++) begin : g_select
    logic [255:0] bank_word;
    logic         select_clk;
    logic [255:0] points_q;
    logic [10:0]  index_q;
    logic         south_q;

    assign bank_word = rd_words[select_bank[3*c +: 3]];

    chu_clock_gate u_select_gate (
      .clk(clk),
      .enable(select_valid[c]),
      .scan_en(scan_en),
      .gated_clk(select_clk)
    );

    always_ff @(posedge select_clk) begin
      points_q <= bank_word;
      index_q <= select_index[11*c +: 11];
      south_q <= select_south[c];
    end

    assign column_stage_points[c] = points_q;
    assign column_stage_index[c] = index_q;
    assign column_stage_south[c] = south_q;
  end

  chu_clock_gate u_ray_select_gate (
    .clk(clk),
    .enable(select_valid != 4'd0),
    .scan_en(scan_en),
    .gated_clk(ray_select_clk)
  );

  always_ff @(posedge ray_select_clk) begin
    ray_stage <= ray_read_record;
    slot_stage <= ray_read_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_stage_valid <= '0;
    end else begin
      column_stage_valid <= select_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Column output registers
  // -------------------------------------------------------------------------
  // Each column drives its north and south tile, which face each other across
  // the spine, and holds its own copy of the ray beside its segment.
  for (genvar c = 0; c < 4; c++) begin : g_column_out
    logic         out_clk;
    logic [255:0] points_out;
    logic [10:0]  index_out;
    logic [4:0]   slot_out;
    logic [181:0] ray_out;
    logic [63:0]  outer1;
    logic [63:0]  outer2;
    logic [59:0]  sixth1;
    logic [59:0]  sixth2;
    logic [63:0]  inner1;
    logic [63:0]  inner2;
    logic [11:0]  radius1;
    logic [11:0]  radius2;

    // Inner control points with saturation
    // The bank word holds P1, the sixths of the chords P2 - P0 and P3 - P1,
    // and P2, so B1 = P1 + (P2 - P0)/6 and B2 = P2 - (P3 - P1)/6 are formed
    // here. The coordinate sums use a prefix carry tree to leave the cycle
    // for the wire to the tiles.
    assign outer1 = column_stage_points[c][63:0];
    assign sixth1 = column_stage_points[c][123:64];
    assign sixth2 = column_stage_points[c][183:124];
    assign outer2 = column_stage_points[c][247:184];

    for (genvar axis = 0; axis < 3; axis++) begin : g_coordinate
      for (genvar side = 0; side < 2; side++) begin : g_side
        logic [18:0]      point;
        logic [18:0]      term;
        logic [18:0]      total;
        logic [18:0]      half;
        logic [5:0][18:0] generate_bits;
        logic [4:0][18:0] propagate_bits;

        // B1 adds the sixth, B2 subtracts it as the inverse plus one
        if (side == 0) begin : g_add
          assign point = 19'(signed'(outer1[18*axis +: 18]));
          assign term = 19'(signed'(sixth1[17*axis +: 17]));
        end else begin : g_subtract
          assign point = 19'(signed'(outer2[18*axis +: 18]));
          assign term = ~19'(signed'(sixth2[17*axis +: 17]));
        end

        assign half = point ^ term;
        assign generate_bits[0] = (point & term) | {18'd0, half[0] & 1'(side)};
        assign propagate_bits[0] = {half[18:1], 1'b0};

        for (genvar level = 0; level < 5; level++) begin : g_level
          for (genvar i = 0; i < 19; i++) begin : g_bit
            if (((i >> level) & 1) == 1) begin : g_merge
              localparam int J = ((i >> level) << level) - 1;
              assign generate_bits[level+1][i] = generate_bits[level][i]
                                               | (propagate_bits[level][i] & generate_bits[level][J]);
              if (level < 4) begin : g_propagate
                assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][J];
              end
            end else begin : g_pass
              assign generate_bits[level+1][i] = generate_bits[level][i];
              if (level < 4) begin : g_propagate
                assign propagate_bits[level+1][i] = propagate_bits[level][i];
              end
            end
          end
        end

        assign total = half ^ {generate_bits[5][17:0], 1'(side)};

        if (side == 0) begin : g_inner1
          assign inner1[18*axis +: 18] = (total[18] == total[17]) ? total[17:0] : {total[18], {17{~total[18]}}};
        end else begin : g_inner2
          assign inner2[18*axis +: 18] = (total[18] == total[17]) ? total[17:0] : {total[18], {17{~total[18]}}};
        end
      end
    end

    assign radius1 = {2'b00, outer1[63:54]} + 12'(signed'(sixth1[59:51]));
    assign radius2 = {2'b00, outer2[63:54]} - 12'(signed'(sixth2[59:51]));
    assign inner1[63:54] = radius1[11] ? 10'd0 : (radius1[10] ? 10'd1023 : radius1[9:0]);
    assign inner2[63:54] = radius2[11] ? 10'd0 : (radius2[10] ? 10'd1023 : radius2[9:0]);

    chu_clock_gate u_out_gate (
      .clk(clk),
      .enable(column_stage_valid[c]),
      .scan_en(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      points_out <= {outer2, inner2, inner1, outer1};
      index_out <= column_stage_index[c];
      slot_out <= slot_stage;
      ray_out <= ray_stage;
    end

    assign seg_points[256*c +: 256] = points_out;
    assign seg_index[11*c +: 11] = index_out;
    assign seg_slot[5*c +: 5] = slot_out;
    assign seg_ray[182*c +: 182] = ray_out;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= '0;
    end else begin
      seg_valid <= {column_stage_valid & column_stage_south, column_stage_valid & ~column_stage_south};
    end
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  assign busy = (delay_valid != '0) | (delay_close != '0) | (column_stage_valid != 4'd0);

endmodule
