// ---------------------------------------------------------------------------
// chu_cull.sv : ray-space shear, swept-sphere cull, secant coefficients
// ---------------------------------------------------------------------------
module chu_cull
  import chu_tile_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               advance,
  input  logic [2:0]         patch_scale,
  input  logic               head_valid,
  input  logic [107:0]       head_points_n,
  input  logic [39:0]        head_radii_n,
  input  logic [10:0]        head_index_n,
  input  logic [4:0]         head_slot_n,
  input  logic [179:0]       head_ray_n,
  output logic               head_pop,
  output logic               busy,
  output logic               reject_valid,
  output logic [4:0]         reject_slot,
  output logic               survivor_valid,
  output logic [COEFS_W-1:0] survivor_coefs_n,
  output logic [SIDE_W-1:0]  survivor_side_n
);

  localparam int DIFF_W     = 19;
  localparam int PRODUCT_W  = 38;
  localparam int UV_W       = 22;
  localparam int DEPTH_W    = 21;
  localparam int POINT_W    = 14;
  localparam int POINT_MAX  = 9;
  localparam int RAW_W      = 37;
  localparam int COEF_MAX   = 19;
  localparam int SIDE_SLOTS = 4;

  // Flops hold only an inverted output. Registers whose data is a plain copy
  // of another register's therefore hold the complement (suffix _n) wherever
  // that lets the inverted output feed the next stage directly.

  // ---------------------------------------------------------------------------
  // Read and difference
  // ---------------------------------------------------------------------------
  // A pair is read in two halves on consecutive cycles, points 0 and 1 first,
  // and leaves the input buffer with its second half. The buffer delivers the
  // complement of every field.
  logic                     second_half;
  logic                     read_valid;
  logic                     read_second;
  logic [DIFF_W-1:0]        read_dx_n [2];
  logic [DIFF_W-1:0]        read_dy_n [2];
  logic [DIFF_W-1:0]        read_dz_n [2];
  logic [DIFF_W:0]          read_dxy_n [2];
  logic [18:0]              read_l12_l11_n;
  logic [17:0]              read_l12_n;
  logic [18:0]              read_l12_l22_n;
  logic [17:0]              read_kx_n;
  logic [17:0]              read_ky_n;
  logic [17:0]              read_sz_n;

  logic signed [DIFF_W-1:0] point_x [2];
  logic signed [DIFF_W-1:0] point_y [2];
  logic signed [DIFF_W-1:0] point_z [2];
  logic signed [DIFF_W-1:0] origin_x;
  logic signed [DIFF_W-1:0] origin_y;
  logic signed [DIFF_W-1:0] origin_z;
  logic signed [18:0]       ray_l11;
  logic signed [18:0]       ray_l12;
  logic signed [18:0]       ray_l22;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      point_x[k] = DIFF_W'($signed(~head_points_n[54*k +: 18]));
      point_y[k] = DIFF_W'($signed(~head_points_n[54*k + 18 +: 18]));
      point_z[k] = DIFF_W'($signed(~head_points_n[54*k + 36 +: 18]));
    end
  end

  assign origin_x = DIFF_W'($signed(~head_ray_n[17:0]));
  assign origin_y = DIFF_W'($signed(~head_ray_n[35:18]));
  assign origin_z = DIFF_W'($signed(~head_ray_n[53:36]));
  assign ray_l11 = 19'($signed(~head_ray_n[71:54]));
  assign ray_l12 = 19'($signed(~head_ray_n[89:72]));
  assign ray_l22 = 19'($signed(~head_ray_n[107:90]));

  assign head_pop = second_half & advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      second_half <= ~second_half & head_valid;
      read_valid <= head_valid;
    end
  end

  // The read registers hold the complement, so the multipliers read their
  // inverted outputs.
  always_ff @(posedge clk) begin
    read_second <= second_half;
    for (int k = 0; k < 2; k++) begin
      read_dx_n[k] <= ~(point_x[k] - origin_x);
      read_dy_n[k] <= ~(point_y[k] - origin_y);
      read_dz_n[k] <= ~(point_z[k] - origin_z);
      read_dxy_n[k] <= ~((DIFF_W+1)'(point_x[k]) + (DIFF_W+1)'(point_y[k]) - (DIFF_W+1)'(origin_x) - (DIFF_W+1)'(origin_y));
    end
    read_l12_l11_n <= ~(ray_l12 - ray_l11);
    read_l12_n <= head_ray_n[89:72];
    read_l12_l22_n <= ~(ray_l12 - ray_l22);
    read_kx_n <= head_ray_n[125:108];
    read_ky_n <= head_ray_n[143:126];
    read_sz_n <= head_ray_n[161:144];
  end

  // ---------------------------------------------------------------------------
  // Fields of the pair
  // ---------------------------------------------------------------------------
  // Loaded once a pair, with its second half, and moved on two cycles later,
  // so each register holds one pair for two cycles. The second holds the
  // bounds for both halves and feeds the side data of the pair.
  typedef struct packed {
    logic [10:0]      index;
    logic [4:0]       slot;
    logic [17:0]      tmax;
    logic [3:0][9:0]  radius;
  } fields_t;

  fields_t             fields_first_n;
  logic [9:0]          radius_max_first_n;
  fields_t             fields_second;
  logic [RADIUS_W-1:0] bound_second;
  logic                fields_first_clk;
  logic                fields_second_clk;
  logic                multiply_valid [2];
  logic                multiply_second [2];
  logic [9:0]          radius_max_low;
  logic [9:0]          radius_max_high;
  logic [9:0]          radius_max;
  logic [9:0]          radius_max_second;

  assign radius_max_low = (~head_radii_n[19:10] > ~head_radii_n[9:0]) ? ~head_radii_n[19:10] : ~head_radii_n[9:0];
  assign radius_max_high = (~head_radii_n[39:30] > ~head_radii_n[29:20]) ? ~head_radii_n[39:30] : ~head_radii_n[29:20];
  assign radius_max = (radius_max_high > radius_max_low) ? radius_max_high : radius_max_low;

  assign radius_max_second = ~radius_max_first_n;

  chu_clock_gate u_fields_first_gate (
    .clk(clk),
    .enable(second_half),
    .scan_en(scan_en),
    .gated_clk(fields_first_clk)
  );

  chu_clock_gate u_fields_second_gate (
    .clk(clk),
    .enable(multiply_valid[0] & multiply_second[0]),
    .scan_en(scan_en),
    .gated_clk(fields_second_clk)
  );

  always_ff @(posedge fields_first_clk) begin
    fields_first_n <= {head_index_n, head_slot_n, head_ray_n[179:162], head_radii_n};
    radius_max_first_n <= ~radius_max;
  end

  always_ff @(posedge fields_second_clk) begin
    fields_second <= ~fields_first_n;
    bound_second <= RADIUS_W'(radius_max_second) << patch_scale;
  end

  // ---------------------------------------------------------------------------
  // Shear products
  // ---------------------------------------------------------------------------
  // u = l12 (dx + dy) - ((l12 - l11) dx + kx dz) and
  // v = l12 (dx + dy) - ((l12 - l22) dy + ky dz) share their first product,
  // which saves one multiplier a point against the plain form. Each pair of
  // products in parentheses shares one carry-save tree.
  logic signed [PRODUCT_W-1:0] product_dxy [2];
  logic signed [PRODUCT_W-1:0] product_u_rest [2];
  logic signed [PRODUCT_W-1:0] product_v_rest [2];
  logic signed [DEPTH_W-1:0]   depth_product [2];

  for (genvar k = 0; k < 2; k++) begin : g_shear_point
    chu_mul2 #(
      .AW(DIFF_W+1),
      .BW(18),
      .CW(1),
      .PW(PRODUCT_W)
    ) u_mul_dxy (
      .clk(clk),
      .a(~read_dxy_n[k]),
      .b(~read_l12_n),
      .c(1'b0),
      .p(product_dxy[k])
    );

    chu_dot2 #(
      .AW(DIFF_W),
      .BW(19),
      .DW(DIFF_W),
      .EW(18),
      .CW(1),
      .PW(PRODUCT_W)
    ) u_dot_u (
      .clk(clk),
      .a(~read_dx_n[k]),
      .b(~read_l12_l11_n),
      .d(~read_dz_n[k]),
      .e(~read_kx_n),
      .c(1'b0),
      .p(product_u_rest[k])
    );

    chu_dot2 #(
      .AW(DIFF_W),
      .BW(19),
      .DW(DIFF_W),
      .EW(18),
      .CW(1),
      .PW(PRODUCT_W)
    ) u_dot_v (
      .clk(clk),
      .a(~read_dy_n[k]),
      .b(~read_l12_l22_n),
      .d(~read_dz_n[k]),
      .e(~read_ky_n),
      .c(1'b0),
      .p(product_v_rest[k])
    );

    // The depth needs no sum, so its multiplier drops the 16 low bits.
    chu_mul2 #(
      .AW(DIFF_W),
      .BW(18),
      .CW(1),
      .PW(DEPTH_W),
      .SHIFT(16)
    ) u_mul_depth (
      .clk(clk),
      .a(~read_dz_n[k]),
      .b(~read_sz_n),
      .c(1'b0),
      .p(depth_product[k])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid[0] <= 1'b0;
      multiply_valid[1] <= 1'b0;
    end else begin
      multiply_valid[0] <= read_valid;
      multiply_valid[1] <= multiply_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    multiply_second[0] <= read_second;
    multiply_second[1] <= multiply_second[0];
  end

  // ---------------------------------------------------------------------------
  // Ray-space points
  // ---------------------------------------------------------------------------
  logic                      shear_valid;
  logic                      shear_second;
  logic signed [UV_W-1:0]    shear_u [2];
  logic signed [UV_W-1:0]    shear_v [2];
  logic signed [DEPTH_W-1:0] shear_w [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      shear_valid <= 1'b0;
    end else begin
      shear_valid <= multiply_valid[1];
    end
  end

  // The sums stay below 2^37 in magnitude, so they are exact modulo 2^38
  // and bits 37:16 hold the shifted value.
  logic [PRODUCT_W-1:0] sum_u [2];
  logic [PRODUCT_W-1:0] sum_v [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      sum_u[k] = product_dxy[k] - product_u_rest[k];
      sum_v[k] = product_dxy[k] - product_v_rest[k];
    end
  end

  always_ff @(posedge clk) begin
    shear_second <= multiply_second[1];
    for (int k = 0; k < 2; k++) begin
      shear_u[k] <= sum_u[k][37:16];
      shear_v[k] <= sum_v[k][37:16];
      shear_w[k] <= depth_product[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Bounds and magnitude of one half
  // ---------------------------------------------------------------------------
  // Flags: u above, u below, v above, v below, w behind, w beyond, each true
  // when both points of the half lie outside.
  logic [5:0]               half_outside;
  logic [POINT_MAX-1:0]     half_large;
  logic signed [UV_W-1:0]   bound;
  logic signed [DEPTH_W:0]  limit;
  logic [UV_W-2:0]          half_magnitude [4];
  logic [UV_W-2:0]          half_either;
  logic [3:0]               half_sign;

  assign bound = UV_W'(bound_second);
  assign limit = (DEPTH_W+1)'(fields_second.tmax);

  always_comb begin
    half_outside = 6'b111111;
    for (int k = 0; k < 2; k++) begin
      half_outside[0] = half_outside[0] & (shear_u[k] > bound);
      half_outside[1] = half_outside[1] & (shear_u[k] < -bound);
      half_outside[2] = half_outside[2] & (shear_v[k] > bound);
      half_outside[3] = half_outside[3] & (shear_v[k] < -bound);
      half_outside[4] = half_outside[4] & shear_w[k][DEPTH_W-1];
      half_outside[5] = half_outside[5] & ((DEPTH_W+1)'(shear_w[k]) > limit);
    end
  end

  // Bit j is set when some |u| or |v| reaches 2^(13+j). The magnitude bits
  // are x for x >= 0 and |x| - 1 = ~x below zero, so a negative value reaches
  // 2^m also when its bits below m are all ones.
  assign half_sign = {shear_v[1][UV_W-1], shear_v[0][UV_W-1], shear_u[1][UV_W-1], shear_u[0][UV_W-1]};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      half_magnitude[k] = shear_u[k][UV_W-2:0] ^ {(UV_W-1){shear_u[k][UV_W-1]}};
      half_magnitude[k+2] = shear_v[k][UV_W-2:0] ^ {(UV_W-1){shear_v[k][UV_W-1]}};
    end
    half_either = half_magnitude[0] | half_magnitude[1] | half_magnitude[2] | half_magnitude[3];
    for (int j = 0; j < POINT_MAX; j++) begin
      half_large[j] = |(half_either >> (13 + j));
      for (int k = 0; k < 4; k++) begin
        half_large[j] = half_large[j] | (half_sign[k] & (&(half_magnitude[k] | ({(UV_W-1){1'b1}} << (13 + j)))));
      end
    end
  end

  // First half, one cycle behind
  logic                      held_valid;
  logic [5:0]                held_outside;
  logic [POINT_MAX-1:0]      held_large;
  logic signed [UV_W-1:0]    held_u_n [2];
  logic signed [UV_W-1:0]    held_v_n [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= shear_valid & ~shear_second;
    end
  end

  always_ff @(posedge clk) begin
    held_outside <= half_outside;
    held_large <= half_large;
    for (int k = 0; k < 2; k++) begin
      held_u_n[k] <= ~shear_u[k];
      held_v_n[k] <= ~shear_v[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Pair decision
  // ---------------------------------------------------------------------------
  // The points are normalized as the second half arrives, and the pair
  // registers hold them for the two cycles in which the u and then the v
  // points enter the basis.
  logic                      pair_complete;
  logic                      pair_culled_next;
  logic [POINT_MAX-1:0]      pair_large;
  logic                      pair_clk;
  logic                      pair_valid;
  logic                      pair_culled;
  logic [4:0]                pair_slot;
  logic signed [POINT_W-1:0] pair_u [4];
  logic signed [POINT_W-1:0] pair_v [4];
  logic [SIDE_SLOTS-1:0]     side_write_select;
  logic signed [UV_W-1:0]    whole_u [4];
  logic signed [UV_W-1:0]    whole_v [4];
  logic [POINT_MAX:0]        point_select;
  logic [SHIFT_W-1:0]        point_shift;
  logic signed [POINT_W-1:0] shifted_u [4];
  logic signed [POINT_W-1:0] shifted_v [4];

  assign pair_complete = shear_valid & shear_second & held_valid;
  assign pair_culled_next = |(held_outside & half_outside);
  assign pair_large = held_large | half_large;
  assign whole_u = '{~held_u_n[0], ~held_u_n[1], shear_u[0], shear_u[1]};
  assign whole_v = '{~held_v_n[0], ~held_v_n[1], shear_v[0], shear_v[1]};

  // The flags are a thermometer code, so the shift is their count.
  always_comb begin
    point_select = '0;
    point_shift = '0;
    for (int s = 0; s <= POINT_MAX; s++) begin
      if ((s == 0 || pair_large[s > 0 ? s - 1 : 0]) && (s == POINT_MAX || !pair_large[s < POINT_MAX ? s : 0])) begin
        point_select[s] = 1'b1;
        point_shift = SHIFT_W'(s);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shifted_u[k] = '0;
      shifted_v[k] = '0;
      for (int s = 0; s <= POINT_MAX; s++) begin
        shifted_u[k] = shifted_u[k] | (POINT_W'(whole_u[k] >>> s) & {POINT_W{point_select[s]}});
        shifted_v[k] = shifted_v[k] | (POINT_W'(whole_v[k] >>> s) & {POINT_W{point_select[s]}});
      end
    end
  end

  chu_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_complete),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair_complete;
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_culled <= pair_culled_next;
    pair_slot <= fields_second.slot;
    pair_u <= shifted_u;
    pair_v <= shifted_v;
  end

  assign reject_valid = pair_valid & pair_culled & advance;
  assign reject_slot = pair_slot;

  logic pair_survives;

  assign pair_survives = pair_valid & ~pair_culled;

  // ---------------------------------------------------------------------------
  // Side data of survivors
  // ---------------------------------------------------------------------------
  // A pair's slot is written in two parts as its fields become known: the
  // first half's depths, then the rest with the second half. It is freed when
  // the survivor leaves. At most four pairs lie between the first write and
  // the survivor.
  typedef struct packed {
    logic [10:0]                  index;
    logic [4:0]                   slot;
    logic [17:0]                  tmax;
    logic [3:0][9:0]              radius;
  } side_fields_t;

  typedef struct packed {
    logic [SHIFT_W-1:0]           shift;
    logic [3:0][POINT_W-1:0]      v;
    logic [3:0][POINT_W-1:0]      u;
  } side_points_t;

  logic [SIDE_SLOTS-1:0]   side_read_select;
  logic [SIDE_SLOTS-1:0]   side_first_write;
  logic [SIDE_SLOTS-1:0]   side_second_write;
  logic                    side_read;
  logic [1:0][DEPTH_W-1:0] side_first_w_n [SIDE_SLOTS];
  logic [1:0][DEPTH_W-1:0] side_second_w_n [SIDE_SLOTS];
  side_fields_t            side_fields_n [SIDE_SLOTS];
  side_points_t            side_points [SIDE_SLOTS];
  logic [1:0][DEPTH_W-1:0] head_first_w_n;
  logic [1:0][DEPTH_W-1:0] head_second_w_n;
  side_fields_t            head_fields_n;
  side_points_t            side_points_head;
  side_points_t            pair_points;
  side_t                   side_head_n;

  assign side_first_write = side_write_select & {SIDE_SLOTS{shear_valid & ~shear_second}};
  assign side_second_write = side_write_select & {SIDE_SLOTS{pair_complete}};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_points.u[k] = shifted_u[k];
      pair_points.v[k] = shifted_v[k];
    end
    pair_points.shift = point_shift;
  end

  for (genvar i = 0; i < SIDE_SLOTS; i++) begin : g_side
    logic                    first_clk;
    logic                    second_clk;
    logic [1:0][DEPTH_W-1:0] first_w_n_q;
    logic [1:0][DEPTH_W-1:0] second_w_n_q;
    side_fields_t            fields_n_q;
    side_points_t            points_q;

    chu_clock_gate u_first_gate (
      .clk(clk),
      .enable(side_first_write[i]),
      .scan_en(scan_en),
      .gated_clk(first_clk)
    );

    chu_clock_gate u_second_gate (
      .clk(clk),
      .enable(side_second_write[i]),
      .scan_en(scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_w_n_q <= ~{shear_w[1], shear_w[0]};
    end

    always_ff @(posedge second_clk) begin
      second_w_n_q <= ~{shear_w[1], shear_w[0]};
      fields_n_q <= ~{fields_second.index, fields_second.slot, fields_second.tmax, fields_second.radius};
      points_q <= pair_points;
    end

    assign side_first_w_n[i] = first_w_n_q;
    assign side_second_w_n[i] = second_w_n_q;
    assign side_fields_n[i] = fields_n_q;
    assign side_points[i] = points_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      side_write_select <= SIDE_SLOTS'(1);
      side_read_select <= SIDE_SLOTS'(1);
    end else begin
      if (pair_complete && !pair_culled_next) begin
        side_write_select <= {side_write_select[SIDE_SLOTS-2:0], side_write_select[SIDE_SLOTS-1]};
      end
      if (side_read) begin
        side_read_select <= {side_read_select[SIDE_SLOTS-2:0], side_read_select[SIDE_SLOTS-1]};
      end
    end
  end

  always_comb begin
    head_first_w_n = '0;
    head_second_w_n = '0;
    head_fields_n = '0;
    side_points_head = '0;
    for (int i = 0; i < SIDE_SLOTS; i++) begin
      head_first_w_n = head_first_w_n | (side_first_w_n[i] & {(2*DEPTH_W){side_read_select[i]}});
      head_second_w_n = head_second_w_n | (side_second_w_n[i] & {(2*DEPTH_W){side_read_select[i]}});
      head_fields_n = head_fields_n | (side_fields_n[i] & {$bits(side_fields_t){side_read_select[i]}});
      side_points_head = side_points_head | (side_points[i] & {$bits(side_points_t){side_read_select[i]}});
    end
    side_head_n.index = head_fields_n.index;
    side_head_n.slot = head_fields_n.slot;
    side_head_n.tmax = head_fields_n.tmax;
    side_head_n.r = head_fields_n.radius;
    side_head_n.w = {head_second_w_n, head_first_w_n};
    side_head_n.shift = ~side_points_head.shift;
    side_head_n.v = ~side_points_head.v;
    side_head_n.u = ~side_points_head.u;
  end

  // ---------------------------------------------------------------------------
  // Power basis and scaled operands
  // ---------------------------------------------------------------------------
  // The u points of a survivor go through on the cycle after the decision and
  // the v points on the next one, so that one basis and nine multipliers
  // serve both axes.
  logic                      axis_v;
  logic                      basis_valid;
  logic                      basis_second;
  logic signed [13:0]        basis_a0;
  logic signed [16:0]        basis_a1;
  logic signed [17:0]        basis_a2;
  logic signed [16:0]        basis_a3;
  logic signed [15:0]        basis_a0_triple;
  logic signed [18:0]        basis_a1_triple;
  logic signed [POINT_W-1:0] axis_point [4];
  logic signed [19:0]        p0;
  logic signed [19:0]        p1;
  logic signed [19:0]        p2;
  logic signed [19:0]        p3;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      axis_point[k] = axis_v ? pair_v[k] : pair_u[k];
    end
  end

  assign p0 = 20'(axis_point[0]);
  assign p1 = 20'(axis_point[1]);
  assign p2 = 20'(axis_point[2]);
  assign p3 = 20'(axis_point[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      axis_v <= 1'b0;
      basis_valid <= 1'b0;
    end else begin
      axis_v <= pair_survives;
      basis_valid <= pair_survives | axis_v;
    end
  end

  // Points of 14 bits bound a3 to 17 bits (|a3| <= 65532).
  always_ff @(posedge clk) begin
    basis_second <= axis_v;
    basis_a0 <= axis_point[0];
    basis_a1 <= 17'(20'sd3 * (p1 - p0));
    basis_a2 <= 18'(20'sd3 * (p0 - 20'sd2 * p1 + p2));
    basis_a3 <= 17'(p3 - p0 + 20'sd3 * (p1 - p2));
    basis_a0_triple <= 16'(20'sd3 * p0);
    basis_a1_triple <= 19'(20'sd9 * (p1 - p0));
  end

  // ---------------------------------------------------------------------------
  // Coefficient products
  // ---------------------------------------------------------------------------
  // c0 = a1 a0, c1 = 2 a2 a0 + a1 a1, c2 = a3 (3 a0) + a2 (3 a1),
  // c3 = 4 a3 a1 + 2 a2 a2, c4 = 5 a3 a2, c5 = 3 a3 a3, for u and then v.
  // Both products of c2 share one carry-save tree.
  // Product widths follow from |a0| <= 8192, |a1| <= 49149, |a2| <= 98298
  // and |a3| <= 65532.
  logic signed [29:0] product_a1_a0;
  logic signed [30:0] product_a2_a0;
  logic signed [34:0] product_c2;
  logic signed [32:0] product_a3_a1;
  logic signed [33:0] product_a3_a2;
  logic [31:0]        square_a1;
  logic [33:0]        square_a2;
  logic [31:0]        square_a3;

  chu_mul2 #(
    .AW(17),
    .BW(14),
    .CW(1),
    .PW(30)
  ) u_mul_a1_a0 (
    .clk(clk),
    .a(basis_a1),
    .b(basis_a0),
    .c(1'b0),
    .p(product_a1_a0)
  );

  chu_mul2 #(
    .AW(18),
    .BW(14),
    .CW(1),
    .PW(31)
  ) u_mul_a2_a0 (
    .clk(clk),
    .a(basis_a2),
    .b(basis_a0),
    .c(1'b0),
    .p(product_a2_a0)
  );

  chu_dot2 #(
    .AW(17),
    .BW(16),
    .DW(19),
    .EW(18),
    .CW(1),
    .PW(35)
  ) u_dot_c2 (
    .clk(clk),
    .a(basis_a3),
    .b(basis_a0_triple),
    .d(basis_a1_triple),
    .e(basis_a2),
    .c(1'b0),
    .p(product_c2)
  );

  chu_mul2 #(
    .AW(17),
    .BW(17),
    .CW(1),
    .PW(33)
  ) u_mul_a3_a1 (
    .clk(clk),
    .a(basis_a3),
    .b(basis_a1),
    .c(1'b0),
    .p(product_a3_a1)
  );

  chu_mul2 #(
    .AW(17),
    .BW(18),
    .CW(1),
    .PW(34)
  ) u_mul_a3_a2 (
    .clk(clk),
    .a(basis_a3),
    .b(basis_a2),
    .c(1'b0),
    .p(product_a3_a2)
  );

  // Squares
  // x^2 = h^2 2^18 + h l 2^10 + l^2 for x = h 2^9 + l with l unsigned, each
  // part a 9-bit product. The parts are registered and added in the second
  // cycle, as in chu_mul2, and a square takes about three quarters of the
  // cells of chu_mul2 with SQUARE set.
  logic signed [17:0] square_in [3];
  logic [33:0]        square_out [3];

  assign square_in[0] = 18'(basis_a1);
  assign square_in[1] = basis_a2;
  assign square_in[2] = 18'(basis_a3);

  for (genvar m = 0; m < 3; m++) begin : g_square
    logic signed [8:0]  high;
    logic [8:0]         low;
    logic [17:0]        high_square;
    logic signed [18:0] middle;
    logic [17:0]        low_square;
    logic [33:0]        total;

    assign high = square_in[m][17:9];
    assign low = square_in[m][8:0];

    always_ff @(posedge clk) begin
      high_square <= 18'(high * high);
      middle <= 19'(high * $signed({1'b0, low}));
      low_square <= low * low;
    end

    assign total = 34'($signed({high_square, low_square}) + (36'(middle) <<< 10));

    always_ff @(posedge clk) begin
      square_out[m] <= total;
    end
  end

  assign square_a1 = square_out[0][31:0];
  assign square_a2 = square_out[1];
  assign square_a3 = square_out[2][31:0];

  // u products, one cycle behind the v products
  logic                     product_valid [2];
  logic                     product_second [2];
  logic [29:0]              early_a1_a0;
  logic [30:0]              early_a2_a0;
  logic [34:0]              early_c2;
  logic [32:0]              early_a3_a1;
  logic [33:0]              early_a3_a2;
  logic [31:0]              early_square_a1_n;
  logic [33:0]              early_square_a2_n;
  logic [31:0]              early_square_a3_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid[0] <= 1'b0;
      product_valid[1] <= 1'b0;
    end else begin
      product_valid[0] <= basis_valid;
      product_valid[1] <= product_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    product_second[0] <= basis_second;
    product_second[1] <= product_second[0];
    early_a1_a0 <= product_a1_a0;
    early_a2_a0 <= product_a2_a0;
    early_c2 <= product_c2;
    early_a3_a1 <= product_a3_a1;
    early_a3_a2 <= product_a3_a2;
    early_square_a1_n <= ~square_a1;
    early_square_a2_n <= ~square_a2;
    early_square_a3_n <= ~square_a3;
  end

  // Raw coefficients
  // Each sum is formed at the width that its bound needs and read sign
  // extended. The registers are loaded once a survivor and hold it while
  // its shift is found and applied.
  logic                     raw_load;
  logic                     raw_clk;
  logic                     raw_valid;
  logic signed [30:0]       raw_c0;
  logic signed [33:0]       raw_c1;
  logic signed [35:0]       raw_c2;
  logic signed [36:0]       raw_c3;
  logic signed [36:0]       raw_c4;
  logic [34:0]              raw_c5;
  logic signed [RAW_W-1:0]  raw_coef [6];

  assign raw_load = product_valid[1] & product_second[1];

  chu_clock_gate u_raw_gate (
    .clk(clk),
    .enable(raw_load),
    .scan_en(scan_en),
    .gated_clk(raw_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= raw_load;
    end
  end

  always_ff @(posedge raw_clk) begin
    raw_c0 <= 31'($signed(early_a1_a0)) + 31'(product_a1_a0);
    raw_c1 <= (34'($signed(early_a2_a0)) <<< 1) + 34'($unsigned(~early_square_a1_n))
            + (34'(product_a2_a0) <<< 1) + 34'(square_a1);
    raw_c2 <= 36'($signed(early_c2)) + 36'(product_c2);
    raw_c3 <= (37'($signed(early_a3_a1)) <<< 2) + (37'($unsigned(~early_square_a2_n)) <<< 1)
            + (37'(product_a3_a1) <<< 2) + (37'(square_a2) <<< 1);
    raw_c4 <= 37'($signed(early_a3_a2)) + 37'(product_a3_a2)
            + (37'($signed(early_a3_a2)) <<< 2) + (37'(product_a3_a2) <<< 2);
    raw_c5 <= 35'($unsigned(~early_square_a3_n)) + 35'(square_a3)
            + (35'($unsigned(~early_square_a3_n)) <<< 1) + (35'(square_a3) <<< 1);
  end

  assign raw_coef[0] = RAW_W'(raw_c0);
  assign raw_coef[1] = RAW_W'(raw_c1);
  assign raw_coef[2] = RAW_W'(raw_c2);
  assign raw_coef[3] = raw_c3;
  assign raw_coef[4] = raw_c4;
  assign raw_coef[5] = RAW_W'($signed({1'b0, raw_c5}));

  // ---------------------------------------------------------------------------
  // Coefficient normalization
  // ---------------------------------------------------------------------------
  // Every |c| stays below 2^36, so the shift is at most 19. Bit j of the
  // flags is set when some |c| reaches 2^(17+j), by the rule of the points.
  // The shift is registered and applied in the next cycle to the raw
  // coefficients, which feed the dispatch register directly and stay here
  // while the cull is stopped.
  logic                     norm_valid;
  logic [4:0]               norm_shift;
  logic [COEF_MAX-1:0]      coef_large;
  logic [4:0]               coef_shift;
  logic [RAW_W-2:0]         coef_magnitude [6];
  logic [RAW_W-2:0]         coef_either;
  coefs_t                   survivor_c;

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      coef_magnitude[m] = raw_coef[m][RAW_W-2:0] ^ {(RAW_W-1){raw_coef[m][RAW_W-1]}};
    end
    coef_either = coef_magnitude[0] | coef_magnitude[1] | coef_magnitude[2] | coef_magnitude[3] | coef_magnitude[4] | coef_magnitude[5];
    for (int j = 0; j < COEF_MAX; j++) begin
      coef_large[j] = |(coef_either >> (17 + j));
      for (int m = 0; m < 6; m++) begin
        coef_large[j] = coef_large[j] | (raw_coef[m][RAW_W-1] & (&(coef_magnitude[m] | ({(RAW_W-1){1'b1}} << (17 + j)))));
      end
    end
  end

  // The flags are a thermometer code, so the shift is their count.
  always_comb begin
    coef_shift = '0;
    for (int j = 0; j < COEF_MAX; j++) begin
      coef_shift = coef_shift + 5'(coef_large[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_shift <= coef_shift;
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      survivor_c[m] = COEF_W'(raw_coef[m] >>> norm_shift);
    end
  end

  assign side_read = norm_valid & advance;
  assign survivor_valid = norm_valid;
  assign survivor_coefs_n = ~survivor_c;
  assign survivor_side_n = side_head_n;

  // Any pair in flight
  assign busy = second_half | read_valid | multiply_valid[0] | multiply_valid[1] | shear_valid | held_valid
              | pair_valid | axis_v | basis_valid | product_valid[0] | product_valid[1] | raw_valid | norm_valid;

endmodule
