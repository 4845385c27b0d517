// ---------------------------------------------------------------------------
// chu_secant.sv : secant refinement unit, 20-slow interleaved
// ---------------------------------------------------------------------------
module chu_secant
  import chu_tile_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  output logic                in_ready,
  input  logic                in_valid,
  input  logic [COEFS_W-1:0]  in_c,
  input  logic [SIDE_W-1:0]   in_side,
  output logic                out_side_valid,
  output logic [SIDE_W-1:0]   out_side,
  output logic                out_valid,
  output logic [PARAM_W-1:0]  out_t,
  output logic                busy
);

  // The recurrence is slowed by 20, so that 20 pairs share the loop, and its
  // registers are placed by cut-set retiming (Multiplier-free recursive filter
  // architectures, section 3). Stage k ends in register k and register 20
  // feeds stage 1. A pair enters into register 20 with t = 1 as if it had
  // just been updated, and leaves from stage 20 after its sixth pass, so a new
  // pair can take the slot in the same cycle.
  localparam int STAGES  = 20;
  localparam int PASSES  = 6;
  localparam int F_W     = 21;
  localparam int MAG_W   = 21;
  localparam int RECIP_W = 16;
  localparam int SCALED_W = 34;
  localparam int RATIO_W = 17;
  localparam int STEP_W  = 17;

  // -------------------------------------------------------------------------
  // Reciprocal seed table
  // -------------------------------------------------------------------------
  // Entry i is floor(2^31 / (256 i + 32896)), the reciprocal of the mantissa
  // interval 1.i at its midpoint. Every entry lies in [2^15, 2^16), so its top
  // bit is not stored.
  function automatic logic [127:0][RECIP_W-1:0] recip_table();
    for (int i = 0; i < 128; i++) begin
      recip_table[i] = RECIP_W'((64'd1 << 31) / 64'(256 * i + 32896));
    end
  endfunction

  localparam logic [127:0][RECIP_W-1:0] RECIP_TABLE = recip_table();

  // -------------------------------------------------------------------------
  // Pair state
  // -------------------------------------------------------------------------
  // Registers of odd stages hold the complement of their value. ASAP7 flops
  // have only an inverted output, so a register that copies an odd-stage
  // register takes its QN pin as it is, and no copy needs an inverter.
  logic                  valid_q  [1:STAGES];
  logic [2:0]            pass_q   [1:STAGES];
  coefs_t                coef_q   [1:STAGES];
  logic [SIDE_W-1:0]     side_q   [1:STAGES];
  logic [PARAM_W-1:0]    t_q      [1:STAGES];

  // Previous point, register 20 and stages 1 to 10
  logic [PARAM_W-1:0]    t_prev_q [0:10];
  logic signed [F_W-1:0] f_prev_q [0:10];

  // Update terms, stages 11 to 19
  logic signed [F_W-1:0] f_cur_q    [11:19];
  logic                  negative_q [11:19];
  logic                  zero_q     [11:16];
  logic [PARAM_W-1:0]    dt_mag_q   [11:17];
  logic [MAG_W-1:0]      df_mag_q   [11:12];
  logic [4:0]            lead_q     [12:16];
  logic [6:0]            seed_index_q;
  logic [RECIP_W-2:0]    recip_q;
  logic [F_W-2:0]        f_abs_q;
  logic [RATIO_W-1:0]    ratio_q;

  // Loop control and exit
  logic               slot_free_q;
  logic               leave_q;
  logic               out_valid_q;
  logic [PARAM_W-1:0] out_t_q;

  // -------------------------------------------------------------------------
  // Stages 1 to 10: f(t) by Horner's rule
  // -------------------------------------------------------------------------
  // acc = ((acc * t) >> 14) + c[k], with c[k] added at weight 2^14 before the
  // shift, which leaves the floor unchanged.
  logic signed [18:0] horner_4;
  logic signed [19:0] horner_3;
  logic signed [19:0] horner_2;
  logic signed [20:0] horner_1;
  logic signed [20:0] f_cur;

  chu_mul2 #(.AW(18), .BW(16), .CW(COEF_W), .PW(19), .SHIFT(14), .CSHIFT(14)) u_horner_5 (
    .clk (clk),
    .a   ($signed(coef_q[STAGES][5])),
    .b   ($signed({1'b0, t_q[STAGES]})),
    .c   ($signed(coef_q[STAGES][4])),
    .p   (horner_4)
  );

  chu_mul2 #(.AW(19), .BW(16), .CW(COEF_W), .PW(20), .SHIFT(14), .CSHIFT(14)) u_horner_4 (
    .clk (clk),
    .a   (horner_4),
    .b   ($signed({1'b0, t_q[2]})),
    .c   ($signed(coef_q[2][3])),
    .p   (horner_3)
  );

  chu_mul2 #(.AW(20), .BW(16), .CW(COEF_W), .PW(20), .SHIFT(14), .CSHIFT(14)) u_horner_3 (
    .clk (clk),
    .a   (horner_3),
    .b   ($signed({1'b0, t_q[4]})),
    .c   ($signed(coef_q[4][2])),
    .p   (horner_2)
  );

  chu_mul2 #(.AW(20), .BW(16), .CW(COEF_W), .PW(21), .SHIFT(14), .CSHIFT(14)) u_horner_2 (
    .clk (clk),
    .a   (horner_2),
    .b   ($signed({1'b0, t_q[6]})),
    .c   ($signed(coef_q[6][1])),
    .p   (horner_1)
  );

  chu_mul2 #(.AW(21), .BW(16), .CW(COEF_W), .PW(21), .SHIFT(14), .CSHIFT(14)) u_horner_1 (
    .clk (clk),
    .a   (horner_1),
    .b   ($signed({1'b0, t_q[8]})),
    .c   ($signed(coef_q[8][0])),
    .p   (f_cur)
  );

  // -------------------------------------------------------------------------
  // Stage 11: differences
  // -------------------------------------------------------------------------
  logic signed [F_W:0]     df_forward;
  logic [MAG_W-1:0]        df_backward;
  logic signed [PARAM_W:0] dt_forward;
  logic [PARAM_W-1:0]      dt_backward;
  logic                    df_negative;
  logic                    dt_negative;
  logic [MAG_W-1:0]        df_mag;
  logic [PARAM_W-1:0]      dt_mag;
  logic                    negative;

  logic signed [F_W-1:0] f_prev;

  assign f_prev = f_prev_q[10];
  assign df_forward = (F_W + 1)'(f_cur) - (F_W + 1)'(f_prev);
  assign df_backward = MAG_W'(f_prev - f_cur);
  assign df_negative = df_forward[F_W];
  assign df_mag = df_negative ? df_backward : df_forward[MAG_W-1:0];
  assign dt_forward = $signed({1'b0, t_q[10]}) - $signed({1'b0, t_prev_q[10]});
  assign dt_backward = t_prev_q[10] - t_q[10];
  assign dt_negative = dt_forward[PARAM_W];
  assign dt_mag = dt_negative ? dt_backward : dt_forward[PARAM_W-1:0];
  assign negative = f_cur[F_W-1] ^ df_negative ^ dt_negative;

  // -------------------------------------------------------------------------
  // Stage 12: leading one of |df|
  // -------------------------------------------------------------------------
  logic [MAG_W-1:0] df_mag_11;
  logic [4:0]       lead;

  assign df_mag_11 = ~df_mag_q[11];

  always_comb begin
    lead = '0;
    for (int i = 1; i < MAG_W; i++) begin
      if (df_mag_11[i]) begin
        lead = 5'(i);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 13: mantissa bits below the leading one
  // -------------------------------------------------------------------------
  // Only the seven bits below the leading one index the table.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MAG_W-1:0] mantissa;
  /* verilator lint_on UNUSEDSIGNAL */

  assign mantissa = df_mag_q[12] << (5'(MAG_W - 1) - lead_q[12]);

  // -------------------------------------------------------------------------
  // Stage 14: reciprocal seed and |f|
  // -------------------------------------------------------------------------
  logic signed [F_W-1:0] f_13;
  logic [F_W-2:0]        f_negated;

  assign f_13 = ~f_cur_q[13];
  assign f_negated = (F_W - 1)'(-f_13);

  // -------------------------------------------------------------------------
  // Stages 15 and 16: |f| * reciprocal / 4
  // -------------------------------------------------------------------------
  logic signed [SCALED_W-1:0] product;

  chu_mul2 #(.AW(F_W), .BW(RECIP_W + 1), .CW(1), .PW(SCALED_W), .SHIFT(2)) u_ratio (
    .clk (clk),
    .a   ($signed({1'b0, f_abs_q})),
    .b   ($signed({2'b01, recip_q})),
    .c   (1'sb0),
    .p   (product)
  );

  // -------------------------------------------------------------------------
  // Stage 17: scale by 2^-lead and saturate
  // -------------------------------------------------------------------------
  // A zero difference holds t, which a step of zero does exactly.
  logic [SCALED_W-1:0] product_shifted;
  logic                ratio_saturated;
  logic [RATIO_W-1:0]  ratio;

  assign product_shifted = product >> lead_q[16];
  assign ratio_saturated = |product_shifted[SCALED_W-1:RATIO_W];

  always_comb begin
    if (zero_q[16]) begin
      ratio = '0;
    end else if (ratio_saturated) begin
      ratio = '1;
    end else begin
      ratio = product_shifted[RATIO_W-1:0];
    end
  end

  // -------------------------------------------------------------------------
  // Stages 18 and 19: step = ratio * |dt| >> 14
  // -------------------------------------------------------------------------
  logic signed [STEP_W-1:0] step;

  chu_mul2 #(.AW(RATIO_W + 1), .BW(PARAM_W + 1), .CW(1), .PW(STEP_W), .SHIFT(14)) u_step (
    .clk (clk),
    .a   ($signed({1'b0, ratio_q})),
    .b   ($signed({1'b0, ~dt_mag_q[17]})),
    .c   (1'sb0),
    .p   (step)
  );

  // -------------------------------------------------------------------------
  // Stage 20: update and clamp to [0, 1]
  // -------------------------------------------------------------------------
  logic [PARAM_W-1:0]     t_19;
  logic [STEP_W:0]        t_raised;
  logic signed [STEP_W:0] t_lowered;
  logic [PARAM_W-1:0]     t_next;

  assign t_19 = ~t_q[19];
  assign t_raised = (STEP_W + 1)'(t_19) + (STEP_W + 1)'($unsigned(step));
  assign t_lowered = $signed((STEP_W + 1)'(t_19)) - $signed((STEP_W + 1)'($unsigned(step)));

  always_comb begin
    if (!negative_q[19]) begin
      t_next = t_raised > (STEP_W + 1)'(PARAM_ONE) ? PARAM_W'(PARAM_ONE) : t_raised[PARAM_W-1:0];
    end else begin
      t_next = t_lowered < 0 ? '0 : t_lowered[PARAM_W-1:0];
    end
  end

  // -------------------------------------------------------------------------
  // Entry into register 20
  // -------------------------------------------------------------------------
  // The slot is free when it is empty or its pair leaves this cycle. Data
  // registers take the input whenever the slot is free and only the valid
  // bit looks at in_valid, so the wide multiplexer is steered by a register
  // alone. in_ready is held low in reset by rst itself, because the unit's
  // clock may stop as soon as reset ends.
  coefs_t entry_coef;

  assign entry_coef = coefs_t'(in_c);
  assign in_ready = slot_free_q && !rst;

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------
  // Valid bits and loop control
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= STAGES; k++) begin
        valid_q[k] <= k % 2 == 1;
      end
      slot_free_q <= 1'b1;
      leave_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      valid_q[1] <= ~valid_q[STAGES];
      for (int k = 2; k < STAGES; k++) begin
        valid_q[k] <= ~valid_q[k-1];
      end
      valid_q[STAGES] <= slot_free_q ? in_valid : ~valid_q[STAGES-1];
      slot_free_q <= !valid_q[STAGES-2] || pass_q[STAGES-2] == 3'(PASSES - 1);
      leave_q <= valid_q[STAGES-2] && pass_q[STAGES-2] == 3'(PASSES - 1);
      out_valid_q <= leave_q;
    end
  end

  // Pair state carried round the loop
  always_ff @(posedge clk) begin
    pass_q[1] <= ~pass_q[STAGES];
    coef_q[1] <= ~coef_q[STAGES];
    side_q[1] <= ~side_q[STAGES];
    t_q[1] <= ~t_q[STAGES];
    for (int k = 2; k < STAGES; k++) begin
      pass_q[k] <= ~pass_q[k-1];
      coef_q[k] <= ~coef_q[k-1];
      side_q[k] <= ~side_q[k-1];
      t_q[k] <= ~t_q[k-1];
    end
    pass_q[STAGES] <= slot_free_q ? 3'd0 : ~pass_q[STAGES-1] + 3'd1;
    coef_q[STAGES] <= slot_free_q ? entry_coef : ~coef_q[STAGES-1];
    side_q[STAGES] <= slot_free_q ? in_side : ~side_q[STAGES-1];
    t_q[STAGES] <= slot_free_q ? PARAM_W'(PARAM_ONE) : t_next;
  end

  // Previous point; index 0 is register 20
  always_ff @(posedge clk) begin
    t_prev_q[0] <= slot_free_q ? '0 : t_19;
    f_prev_q[0] <= slot_free_q ? F_W'($signed(entry_coef[0])) : ~f_cur_q[19];
    for (int k = 1; k <= 10; k++) begin
      t_prev_q[k] <= ~t_prev_q[k-1];
      f_prev_q[k] <= ~f_prev_q[k-1];
    end
  end

  // Update terms
  always_ff @(posedge clk) begin
    f_cur_q[11] <= ~f_cur;
    negative_q[11] <= ~negative;
    zero_q[11] <= ~(f_cur == f_prev);
    dt_mag_q[11] <= ~dt_mag;
    df_mag_q[11] <= ~df_mag;
    for (int k = 12; k <= 19; k++) begin
      f_cur_q[k] <= ~f_cur_q[k-1];
      negative_q[k] <= ~negative_q[k-1];
    end
    for (int k = 12; k <= 16; k++) begin
      zero_q[k] <= ~zero_q[k-1];
    end
    for (int k = 12; k <= 17; k++) begin
      dt_mag_q[k] <= ~dt_mag_q[k-1];
    end
    df_mag_q[12] <= ~df_mag_q[11];
    lead_q[12] <= lead;
    for (int k = 13; k <= 16; k++) begin
      lead_q[k] <= ~lead_q[k-1];
    end
    seed_index_q <= mantissa[MAG_W-2:MAG_W-8];
    recip_q <= RECIP_TABLE[seed_index_q][RECIP_W-2:0];
    f_abs_q <= f_13[F_W-1] ? f_negated : f_13[F_W-2:0];
    ratio_q <= ratio;
  end

  // Exit
  always_ff @(posedge clk) begin
    out_t_q <= t_next;
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------
  logic any_valid;

  always_comb begin
    any_valid = out_valid_q;
    for (int k = 1; k <= STAGES; k++) begin
      any_valid = any_valid | (valid_q[k] ^ (k % 2 == 1));
    end
  end

  assign out_side_valid = leave_q;
  assign out_side = ~side_q[STAGES-1];
  assign out_valid = out_valid_q;
  assign out_t = out_t_q;
  assign busy = any_valid;

endmodule
