// ---------------------------------------------------------------------------
// chu_hit.sv : hit test and unnormalized normal at the final t
// ---------------------------------------------------------------------------
module chu_hit
  import chu_tile_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         patch_scale,
  // The side data is loaded in every cycle, so its valid is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               in_side_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SIDE_W-1:0]  in_side,
  input  logic               in_valid,
  input  logic [PARAM_W-1:0] in_t,
  output logic               out_valid,
  output logic [TOKEN_W-1:0] out_token
);

  // The side data of a pair comes one cycle ahead of its t, and pairs come at
  // least two cycles apart. Cycle 0 holds the side data and cycle 1 the t,
  // and register k ends cycle k. The side data and t are registered as they
  // come, because the secant units run on a gated clock and the side data
  // passes the tile's multiplexer. Each of the two Horner lanes serves two
  // cubics of a pair in consecutive cycles: lane A takes u and then v, lane B
  // takes r and then w. The token is formed in cycle 11 from registers 10
  // and leaves without a register of its own, since the result port
  // registers it.
  //
  // Registers that carry a pair's fields hold the complement in odd cycles.
  // ASAP7 flops have only an inverted output, so each copy takes the QN pin of
  // the one before it without an inverter.
  //
  // Widths hold for any 14-bit u and v points, 21-bit w points and 10-bit
  // radii with t in [0, 1]: each cubic then lies between its smallest point
  // less 3 and its largest point, its second Horner term within three times
  // the largest difference of points, and its first within six times the
  // largest point.
  localparam int LATENCY   = 10;
  localparam int P_W       = NORMAL_POINT_W;
  localparam int UA3_W     = P_W + 3;
  localparam int UA2_W     = P_W + 4;
  localparam int UA1_W     = P_W + 3;
  localparam int U_W       = P_W + 1;
  localparam int WA3_W     = COORD_W + 3;
  localparam int WA2_W     = COORD_W + 4;
  localparam int WA1_W     = COORD_W + 3;
  localparam int W_W       = COORD_W + 1;
  localparam int RA3_W     = RAW_RADIUS_W + 3;
  localparam int RA2_W     = RAW_RADIUS_W + 4;
  localparam int RA1_W     = RAW_RADIUS_W + 3;
  localparam int R_W       = RAW_RADIUS_W + 1;
  localparam int SQUARE_W  = 2 * P_W - 1;
  localparam int RADIUS2_W = 2 * RAW_RADIUS_W;
  localparam int LIMIT_W   = SQUARE_W + 1;

  side_t side;

  assign side = side_t'(in_side);

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------
  logic valid_q [1:LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= LATENCY; k++) begin
        valid_q[k] <= 1'b0;
      end
    end else begin
      valid_q[1] <= in_valid;
      for (int k = 2; k <= LATENCY; k++) begin
        valid_q[k] <= valid_q[k-1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Cycle 0: side data
  // -------------------------------------------------------------------------
  logic [3:0][P_W-1:0]          u_point_q;
  logic [3:0][P_W-1:0]          v_point_q;
  logic [3:0][COORD_W-1:0]      w_point_q;
  logic [3:0][RAW_RADIUS_W-1:0] r_point_q;
  logic [SLOT_W-1:0]            slot_q  [0:10];
  logic [INDEX_W-1:0]           index_q [0:10];
  logic [TMAX_W-1:0]            tmax_q  [0:8];
  logic [SHIFT_W-1:0]           shift_q [0:9];

  always_ff @(posedge clk) begin
    u_point_q <= side.u;
    v_point_q <= side.v;
    w_point_q <= side.w;
    r_point_q <= side.r;
    slot_q[0] <= side.slot;
    index_q[0] <= side.index;
    tmax_q[0] <= side.tmax;
    shift_q[0] <= side.shift;
    for (int k = 1; k <= 10; k++) begin
      slot_q[k] <= ~slot_q[k-1];
      index_q[k] <= ~index_q[k-1];
    end
    for (int k = 1; k <= 8; k++) begin
      tmax_q[k] <= ~tmax_q[k-1];
    end
    for (int k = 1; k <= 9; k++) begin
      shift_q[k] <= ~shift_q[k-1];
    end
  end

  // -------------------------------------------------------------------------
  // Cycle 1: power basis
  // -------------------------------------------------------------------------
  // a0 = p0, a1 = 3 (p1 - p0), a2 = 3 (p0 - 2 p1 + p2), a3 = p3 - p0 + 3 (p1 - p2)
  function automatic logic signed [COORD_W+3:0] basis_3(logic signed [COORD_W-1:0] p [4]);
    return (COORD_W + 4)'(p[3]) - (COORD_W + 4)'(p[0]) + 3 * ((COORD_W + 4)'(p[1]) - (COORD_W + 4)'(p[2]));
  endfunction

  function automatic logic signed [COORD_W+3:0] basis_2(logic signed [COORD_W-1:0] p [4]);
    return 3 * ((COORD_W + 4)'(p[0]) - 2 * (COORD_W + 4)'(p[1]) + (COORD_W + 4)'(p[2]));
  endfunction

  function automatic logic signed [COORD_W+3:0] basis_1(logic signed [COORD_W-1:0] p [4]);
    return 3 * ((COORD_W + 4)'(p[1]) - (COORD_W + 4)'(p[0]));
  endfunction

  logic signed [COORD_W-1:0] u_point [4];
  logic signed [COORD_W-1:0] v_point [4];
  logic signed [COORD_W-1:0] w_point [4];
  logic signed [COORD_W-1:0] r_point [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      u_point[k] = COORD_W'($signed(u_point_q[k]));
      v_point[k] = COORD_W'($signed(v_point_q[k]));
      w_point[k] = $signed(w_point_q[k]);
      r_point[k] = COORD_W'($signed({1'b0, r_point_q[k]}));
    end
  end

  logic signed [UA3_W-1:0] u_a3;
  logic signed [UA2_W-1:0] u_a2;
  logic signed [UA1_W-1:0] u_a1;
  logic signed [UA3_W-1:0] v_a3;
  logic signed [UA2_W-1:0] v_a2;
  logic signed [UA1_W-1:0] v_a1;
  logic signed [WA3_W-1:0] w_a3;
  logic signed [WA2_W-1:0] w_a2;
  logic signed [WA1_W-1:0] w_a1;
  logic signed [RA3_W-1:0] r_a3;
  logic signed [RA2_W-1:0] r_a2;
  logic signed [RA1_W-1:0] r_a1;

  assign u_a3 = UA3_W'(basis_3(u_point));
  assign u_a2 = UA2_W'(basis_2(u_point));
  assign u_a1 = UA1_W'(basis_1(u_point));
  assign v_a3 = UA3_W'(basis_3(v_point));
  assign v_a2 = UA2_W'(basis_2(v_point));
  assign v_a1 = UA1_W'(basis_1(v_point));
  assign w_a3 = WA3_W'(basis_3(w_point));
  assign w_a2 = WA2_W'(basis_2(w_point));
  assign w_a1 = WA1_W'(basis_1(w_point));
  assign r_a3 = RA3_W'(basis_3(r_point));
  assign r_a2 = RA2_W'(basis_2(r_point));
  assign r_a1 = RA1_W'(basis_1(r_point));

  // -------------------------------------------------------------------------
  // Horner terms, one register per cycle until use
  // -------------------------------------------------------------------------
  logic [UA3_W-1:0]         v_a3_q;
  logic [UA2_W-1:0]         v_a2_q;
  logic [WA3_W-1:0]         w_a3_q;
  logic [WA2_W-1:0]         w_a2_q;
  logic [UA1_W-1:0]         u_a1_q [1:2];
  logic [RA1_W-1:0]         r_a1_q [1:2];
  logic [UA1_W-1:0]         v_a1_q [1:3];
  logic [WA1_W-1:0]         w_a1_q [1:3];
  logic [P_W-1:0]           u_a0_q [1:4];
  logic [RAW_RADIUS_W-1:0]  r_a0_q [1:4];
  logic [P_W-1:0]           v_a0_q [1:5];
  logic [COORD_W-1:0]       w_a0_q [1:5];

  always_ff @(posedge clk) begin
    v_a3_q <= v_a3;
    v_a2_q <= v_a2;
    w_a3_q <= w_a3;
    w_a2_q <= w_a2;
    u_a1_q[1] <= ~u_a1;
    r_a1_q[1] <= ~r_a1;
    v_a1_q[1] <= ~v_a1;
    w_a1_q[1] <= ~w_a1;
    u_a0_q[1] <= ~u_point_q[0];
    r_a0_q[1] <= ~r_point_q[0];
    v_a0_q[1] <= ~v_point_q[0];
    w_a0_q[1] <= ~w_point_q[0];
    u_a1_q[2] <= ~u_a1_q[1];
    r_a1_q[2] <= ~r_a1_q[1];
    for (int k = 2; k <= 3; k++) begin
      v_a1_q[k] <= ~v_a1_q[k-1];
      w_a1_q[k] <= ~w_a1_q[k-1];
    end
    for (int k = 2; k <= 4; k++) begin
      u_a0_q[k] <= ~u_a0_q[k-1];
      r_a0_q[k] <= ~r_a0_q[k-1];
    end
    for (int k = 2; k <= 5; k++) begin
      v_a0_q[k] <= ~v_a0_q[k-1];
      w_a0_q[k] <= ~w_a0_q[k-1];
    end
  end

  // -------------------------------------------------------------------------
  // Lane operands
  // -------------------------------------------------------------------------
  // Each lane multiplier reads registers of its own, loaded in the cycle
  // before each use with the terms of its first cubic and then of its second,
  // so that no multiplexer lies before a multiplier. t is held for two cycles
  // in each step, since both cubics of a lane take the same t.
  logic [UA3_W-1:0]   lane_a3_a_q;
  logic [UA2_W-1:0]   lane_a3_c_q;
  logic [UA1_W-1:0]   lane_a2_c_q;
  logic [P_W-1:0]     lane_a1_c_q;
  logic [WA3_W-1:0]   lane_b3_a_q;
  logic [WA2_W-1:0]   lane_b3_c_q;
  logic [WA1_W-1:0]   lane_b2_c_q;
  logic [COORD_W-1:0] lane_b1_c_q;
  logic [PARAM_W-1:0] t_step3_q;
  logic [PARAM_W-1:0] t_step2_q;
  logic [PARAM_W-1:0] t_step1_q;
  logic [PARAM_W-1:0] t_wait_q;
  logic [PARAM_W-1:0] t_token_q;

  always_ff @(posedge clk) begin
    lane_a3_a_q <= in_valid ? u_a3 : v_a3_q;
    lane_a3_c_q <= in_valid ? u_a2 : v_a2_q;
    lane_b3_a_q <= in_valid ? WA3_W'(r_a3) : w_a3_q;
    lane_b3_c_q <= in_valid ? WA2_W'(r_a2) : w_a2_q;
    lane_a2_c_q <= valid_q[2] ? u_a1_q[2] : ~v_a1_q[3];
    lane_b2_c_q <= valid_q[2] ? WA1_W'($signed(r_a1_q[2])) : ~w_a1_q[3];
    lane_a1_c_q <= valid_q[4] ? u_a0_q[4] : ~v_a0_q[5];
    lane_b1_c_q <= valid_q[4] ? COORD_W'({1'b0, r_a0_q[4]}) : ~w_a0_q[5];
    if (in_valid) begin
      t_step3_q <= in_t;
    end
    if (valid_q[2]) begin
      t_step2_q <= t_step3_q;
    end
    if (valid_q[4]) begin
      t_step1_q <= t_step2_q;
    end
    if (valid_q[6]) begin
      t_wait_q <= t_step1_q;
    end
    if (valid_q[8]) begin
      t_token_q <= t_wait_q;
    end
  end

  // -------------------------------------------------------------------------
  // Cycles 2 to 7: Horner lanes
  // -------------------------------------------------------------------------
  // acc = ((acc * t) >> 14) + a[k], with a[k] added at weight 2^14 before the
  // shift.

  // Lane A: u, then v
  logic signed [UA2_W-1:0] lane_a_2;
  logic signed [UA1_W-1:0] lane_a_1;
  logic signed [U_W-1:0]   lane_a_0;

  chu_mul2 #(.AW(UA3_W), .BW(PARAM_W + 1), .CW(UA2_W), .PW(UA2_W), .SHIFT(14), .CSHIFT(14)) u_lane_a_3 (
    .clk (clk),
    .a   ($signed(lane_a3_a_q)),
    .b   ($signed({1'b0, t_step3_q})),
    .c   ($signed(lane_a3_c_q)),
    .p   (lane_a_2)
  );

  chu_mul2 #(.AW(UA2_W), .BW(PARAM_W + 1), .CW(UA1_W), .PW(UA1_W), .SHIFT(14), .CSHIFT(14)) u_lane_a_2 (
    .clk (clk),
    .a   (lane_a_2),
    .b   ($signed({1'b0, t_step2_q})),
    .c   ($signed(lane_a2_c_q)),
    .p   (lane_a_1)
  );

  chu_mul2 #(.AW(UA1_W), .BW(PARAM_W + 1), .CW(P_W), .PW(U_W), .SHIFT(14), .CSHIFT(14)) u_lane_a_1 (
    .clk (clk),
    .a   (lane_a_1),
    .b   ($signed({1'b0, t_step1_q})),
    .c   ($signed(lane_a1_c_q)),
    .p   (lane_a_0)
  );

  // Lane B: r, then w
  logic signed [WA2_W-1:0] lane_b_2;
  logic signed [WA1_W-1:0] lane_b_1;
  logic signed [W_W-1:0]   lane_b_0;

  chu_mul2 #(.AW(WA3_W), .BW(PARAM_W + 1), .CW(WA2_W), .PW(WA2_W), .SHIFT(14), .CSHIFT(14)) u_lane_b_3 (
    .clk (clk),
    .a   ($signed(lane_b3_a_q)),
    .b   ($signed({1'b0, t_step3_q})),
    .c   ($signed(lane_b3_c_q)),
    .p   (lane_b_2)
  );

  chu_mul2 #(.AW(WA2_W), .BW(PARAM_W + 1), .CW(WA1_W), .PW(WA1_W), .SHIFT(14), .CSHIFT(14)) u_lane_b_2 (
    .clk (clk),
    .a   (lane_b_2),
    .b   ($signed({1'b0, t_step2_q})),
    .c   ($signed(lane_b2_c_q)),
    .p   (lane_b_1)
  );

  chu_mul2 #(.AW(WA1_W), .BW(PARAM_W + 1), .CW(COORD_W), .PW(W_W), .SHIFT(14), .CSHIFT(14)) u_lane_b_1 (
    .clk (clk),
    .a   (lane_b_1),
    .b   ($signed({1'b0, t_step1_q})),
    .c   ($signed(lane_b1_c_q)),
    .p   (lane_b_0)
  );

  // -------------------------------------------------------------------------
  // Cycles 8 to 10: squares, range test and normal
  // -------------------------------------------------------------------------
  // u and r leave the lanes in cycle 8, v and w in cycle 9. The squarer takes
  // u and then v. The normal needs no shift, because |u| and |v| stay below
  // 2^14.
  logic signed [SQUARE_W-1:0]  square;
  logic signed [RADIUS2_W-1:0] radius_square;
  logic [SQUARE_W-1:0]         u_square_q;
  logic [15:0]                 nx_q [8:10];
  logic [15:0]                 ny_q [9:10];
  logic [TMAX_W-1:0]           w_q  [9:10];
  logic                        in_range_q [9:10];

  chu_mul2 #(.AW(U_W), .BW(1), .CW(1), .PW(SQUARE_W), .SHIFT(0), .SQUARE(1)) u_square (
    .clk (clk),
    .a   (lane_a_0),
    .b   (1'sb0),
    .c   (1'sb0),
    .p   (square)
  );

  chu_mul2 #(.AW(R_W), .BW(1), .CW(1), .PW(RADIUS2_W), .SHIFT(0), .SQUARE(1)) u_radius_square (
    .clk (clk),
    .a   (lane_b_0[R_W-1:0]),
    .b   (1'sb0),
    .c   (1'sb0),
    .p   (radius_square)
  );

  // r^2 4^(scale - shift), floored, saturated to LIMIT_W bits. The distance
  // test compares u^2 + v^2 with it, which is the same as comparing
  // (u^2 + v^2) 4^shift with (r 2^scale)^2.
  logic [RADIUS2_W+13:0] radius_raised;
  logic [SHIFT_W-1:0]    shift;
  logic [5:0]            drop;
  logic [RADIUS2_W+13:0] radius_scaled;
  logic [LIMIT_W-1:0]    limit_q;

  assign radius_raised = {radius_square, 14'b0};
  assign shift = ~shift_q[9];
  assign drop = 6'd14 + 6'(2 * shift) - 6'(2 * patch_scale);
  assign radius_scaled = radius_raised >> drop;

  always_ff @(posedge clk) begin
    nx_q[8] <= -16'(lane_a_0);
    nx_q[9] <= ~nx_q[8];
    nx_q[10] <= ~nx_q[9];
    ny_q[9] <= ~(-16'(lane_a_0));
    ny_q[10] <= ~ny_q[9];
    w_q[9] <= ~lane_b_0[TMAX_W-1:0];
    w_q[10] <= ~w_q[9];
    in_range_q[9] <= !(!lane_b_0[W_W-1] && lane_b_0 <= W_W'($signed({1'b0, tmax_q[8]})));
    in_range_q[10] <= ~in_range_q[9];
    u_square_q <= square;
    limit_q <= |radius_scaled[RADIUS2_W+13:LIMIT_W] ? '1 : radius_scaled[LIMIT_W-1:0];
  end

  // -------------------------------------------------------------------------
  // Cycle 11: distance test and token
  // -------------------------------------------------------------------------
  logic   near;
  logic   hit;
  token_t token;

  assign near = LIMIT_W'(u_square_q) + LIMIT_W'($unsigned(square)) <= limit_q;
  assign hit = near && in_range_q[10];

  always_comb begin
    token = '0;
    token.slot = slot_q[10];
    if (hit) begin
      token.hit = 1'b1;
      token.t = w_q[10];
      token.u = t_token_q[PARAM_W-1] ? 16'hffff : {t_token_q[PARAM_W-2:0], 2'b00};
      token.index = index_q[10];
      token.nx = nx_q[10];
      token.ny = ny_q[10];
    end
  end

  assign out_valid = valid_q[LATENCY];
  assign out_token = token;

endmodule
