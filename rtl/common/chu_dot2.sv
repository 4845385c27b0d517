// ---------------------------------------------------------------------------
// chu_dot2.sv : two-stage signed sum of two products
// ---------------------------------------------------------------------------
module chu_dot2 #(
  parameter int AW = 12,
  parameter int BW = 12,
  parameter int DW = 12,
  parameter int EW = 12,
  parameter int CW = 2,
  parameter int PW = 25
) (
  input  logic                 clk,
  input  logic signed [AW-1:0] a,
  input  logic signed [BW-1:0] b,
  input  logic signed [DW-1:0] d,
  input  logic signed [EW-1:0] e,
  input  logic signed [CW-1:0] c,
  output logic signed [PW-1:0] p
);

  // p = a * b + d * e + c in PW bits, built as chu_mul2 builds a product: the
  // radix-4 rows of both products, the row of single bits and the addend
  // share one column compression in stage 1, and stage 2 adds its two words.
  localparam int W          = PW;
  localparam int B_DIGITS   = (BW + 1) / 2;
  localparam int E_DIGITS   = (EW + 1) / 2;
  localparam int ADDEND_ROW = CW > 1 ? 1 : 0;
  localparam int B_LAST_NEG = 2 * (B_DIGITS - 1);
  localparam int E_LAST_NEG = 2 * (E_DIGITS - 1);
  localparam int PRODUCT_ROWS = B_DIGITS + E_DIGITS;
  localparam int ROWS       = PRODUCT_ROWS + 2 + ADDEND_ROW;
  localparam int MAX_LEVELS = 12;

  typedef logic [ROWS-1:0][W-1:0]            masks_t;
  typedef logic [W-1:0][7:0]                 counts_t;
  typedef logic [MAX_LEVELS:0][W-1:0][7:0]   table_t;

  // -------------------------------------------------------------------------
  // Matrix shape
  // -------------------------------------------------------------------------
  function automatic logic [W-1:0] low_ones(int count);
    return count >= W ? '1 : (W'(1) << count) - W'(1);
  endfunction

  // Bits of each row that can be nonzero
  function automatic masks_t row_masks();
    masks_t mask;
    mask = '0;
    for (int i = 0; i < B_DIGITS; i++) begin
      mask[i] = low_ones(AW + 1) << (2 * i);
      if (i > 0) begin
        mask[i] = mask[i] | (W'(1) << (2 * i - 2));
      end
    end
    for (int i = 0; i < E_DIGITS; i++) begin
      mask[B_DIGITS+i] = low_ones(DW + 1) << (2 * i);
      if (i > 0) begin
        mask[B_DIGITS+i] = mask[B_DIGITS+i] | (W'(1) << (2 * i - 2));
      end
    end
    mask[PRODUCT_ROWS] = (ADDEND_ROW == 0 ? W'(1) : W'(0)) | (B_LAST_NEG < W ? W'(1) << B_LAST_NEG : W'(0));
    mask[PRODUCT_ROWS+1] = E_LAST_NEG < W ? W'(1) << E_LAST_NEG : W'(0);
    if (ADDEND_ROW != 0) begin
      mask[ROWS-1] = low_ones(CW);
    end
    return mask;
  endfunction

  localparam masks_t ROW_MASKS = row_masks();

  // Position of each row's bit within its column
  typedef logic [ROWS-1:0][W-1:0][7:0] places_t;

  function automatic places_t placements();
    places_t    result;
    logic [7:0] count;
    result = '0;
    for (int column = 0; column < W; column++) begin
      count = '0;
      for (int r = 0; r < ROWS; r++) begin
        result[r][column] = count;
        count += 8'(ROW_MASKS[r][column]);
      end
    end
    return result;
  endfunction

  localparam places_t PLACES = placements();

  // Largest height of the Dadda sequence 2, 3, 4, 6, 9, ... below tallest
  function automatic int dadda_target(int tallest);
    int target;
    target = 2;
    while ((target * 3) / 2 < tallest) begin
      target = (target * 3) / 2;
    end
    return target;
  endfunction

  // Column heights before each level (kind 0), and full adders (kind 1) and
  // half adders (kind 2) of each level
  function automatic table_t schedule(int kind);
    table_t  result;
    counts_t height;
    counts_t next;
    int      tallest;
    int      target;
    int      carry;
    int      need;
    int      full;
    int      half;
    result = '0;
    for (int column = 0; column < W; column++) begin
      height[column] = '0;
      for (int r = 0; r < ROWS; r++) begin
        height[column] += 8'(ROW_MASKS[r][column]);
      end
    end
    if (kind == 0) begin
      result[0] = height;
    end
    for (int level = 0; level < MAX_LEVELS; level++) begin
      tallest = 0;
      for (int column = 0; column < W; column++) begin
        tallest = int'(height[column]) > tallest ? int'(height[column]) : tallest;
      end
      if (tallest > 2) begin
        target = dadda_target(tallest);
        carry = 0;
        for (int column = 0; column < W; column++) begin
          need = int'(height[column]) + carry - target;
          full = 0;
          half = 0;
          if (need > 0) begin
            full = need / 2 < int'(height[column]) / 3 ? need / 2 : int'(height[column]) / 3;
            half = need - 2 * full;
            if (2 * half > int'(height[column]) - 3 * full) begin
              half = (int'(height[column]) - 3 * full) / 2;
            end
          end
          next[column] = 8'(int'(height[column]) - 2 * full - half + carry);
          if (kind == 1) begin
            result[level][column] = 8'(full);
          end else if (kind == 2) begin
            result[level][column] = 8'(half);
          end
          carry = full + half;
        end
        height = next;
      end
      if (kind == 0) begin
        result[level+1] = height;
      end
    end
    return result;
  endfunction

  function automatic int level_count();
    table_t heights;
    int     levels;
    int     tallest;
    heights = schedule(0);
    levels = 0;
    for (int level = 0; level <= MAX_LEVELS; level++) begin
      tallest = 0;
      for (int column = 0; column < W; column++) begin
        tallest = int'(heights[level][column]) > tallest ? int'(heights[level][column]) : tallest;
      end
      if (tallest > 2 && level + 1 > levels) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam table_t HEIGHTS = schedule(0);
  localparam table_t FULLS   = schedule(1);
  localparam table_t HALVES  = schedule(2);
  localparam int     LEVELS  = level_count();

  // Adders of a column, which is the count of its sums and of its carries
  function automatic int adders(int level, int column);
    return column < 0 || column >= W ? 0 : int'(FULLS[level][column]) + int'(HALVES[level][column]);
  endfunction

  // Sum of the constants that replace the sign extensions
  function automatic logic [W-1:0] offset();
    logic [W-1:0] total;
    total = '0;
    for (int i = 0; i < B_DIGITS; i++) begin
      if (AW + 2 * i < W) begin
        total = total - (W'(1) << (AW + 2 * i));
      end
    end
    for (int i = 0; i < E_DIGITS; i++) begin
      if (DW + 2 * i < W) begin
        total = total - (W'(1) << (DW + 2 * i));
      end
    end
    if (ADDEND_ROW == 0 || CW < W) begin
      total = total - (W'(1) << (CW - 1));
    end
    return total;
  endfunction

  localparam logic [W-1:0] OFFSET = offset();

  // -------------------------------------------------------------------------
  // Stage 1: partial product rows
  // -------------------------------------------------------------------------
  logic [W-1:0]        rows [ROWS];
  logic [2*B_DIGITS:0] b_digits;
  logic [2*E_DIGITS:0] e_digits;
  logic [B_DIGITS-1:0] b_negative;
  logic [E_DIGITS-1:0] e_negative;

  assign b_digits = (2 * B_DIGITS + 1)'({b[BW-1], b, 1'b0});
  assign e_digits = (2 * E_DIGITS + 1)'({e[EW-1], e, 1'b0});

  for (genvar i = 0; i < B_DIGITS; i++) begin : g_b_digit
    logic         high;
    logic         middle;
    logic         low;
    logic         one;
    logic         two;
    logic [AW:0]  multiple;
    logic [AW:0]  product;
    logic [W-1:0] row;

    assign high = b_digits[2*i+2];
    assign middle = b_digits[2*i+1];
    assign low = b_digits[2*i];
    assign b_negative[i] = high;
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign multiple = one ? {a[AW-1], a} : (two ? {a, 1'b0} : '0);
    assign product = multiple ^ {(AW + 1){high}};
    assign row = W'({~product[AW], product[AW-1:0]}) << (2 * i);

    if (i > 0) begin : g_carry_in
      assign rows[i] = row | (W'(b_negative[i-1]) << (2 * i - 2));
    end else begin : g_first
      assign rows[i] = row;
    end
  end

  for (genvar i = 0; i < E_DIGITS; i++) begin : g_e_digit
    logic         high;
    logic         middle;
    logic         low;
    logic         one;
    logic         two;
    logic [DW:0]  multiple;
    logic [DW:0]  product;
    logic [W-1:0] row;

    assign high = e_digits[2*i+2];
    assign middle = e_digits[2*i+1];
    assign low = e_digits[2*i];
    assign e_negative[i] = high;
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign multiple = one ? {d[DW-1], d} : (two ? {d, 1'b0} : '0);
    assign product = multiple ^ {(DW + 1){high}};
    assign row = W'({~product[DW], product[DW-1:0]}) << (2 * i);

    if (i > 0) begin : g_carry_in
      assign rows[B_DIGITS+i] = row | (W'(e_negative[i-1]) << (2 * i - 2));
    end else begin : g_first
      assign rows[B_DIGITS+i] = row;
    end
  end

  // Negation bits of the last rows, and a one-bit addend
  assign rows[PRODUCT_ROWS] = (ADDEND_ROW == 0 ? W'({~c[0]}) : W'(0)) |
                              (B_LAST_NEG < W ? W'(b_negative[B_DIGITS-1]) << B_LAST_NEG : W'(0));
  assign rows[PRODUCT_ROWS+1] = E_LAST_NEG < W ? W'(e_negative[E_DIGITS-1]) << E_LAST_NEG : W'(0);

  if (ADDEND_ROW != 0) begin : g_addend
    if (CW >= W) begin : g_wide
      assign rows[ROWS-1] = c[W-1:0];
    end else begin : g_narrow
      assign rows[ROWS-1] = W'({~c[CW-1], c[CW-2:0]});
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: column compression
  // -------------------------------------------------------------------------
  // Level l holds the bits of column c at matrix[l][c], with the sums of the
  // level's full and half adders first, then the carries from column c - 1,
  // then the bits that pass. The simulator keeps every level and column as
  // a variable of its own, since the whole array would look like a loop.
  wire [ROWS-1:0] matrix [LEVELS+1][W] /* verilator split_var */;

  for (genvar column = 0; column < W; column++) begin : g_column
    for (genvar r = 0; r < ROWS; r++) begin : g_source
      if (ROW_MASKS[r][column]) begin : g_bit
        localparam int PLACE = int'(PLACES[r][column]);

        assign matrix[0][column][PLACE] = rows[r][column];
      end
    end

    for (genvar k = int'(HEIGHTS[0][column]); k < ROWS; k++) begin : g_empty
      assign matrix[0][column][k] = 1'b0;
    end
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar column = 0; column < W; column++) begin : g_column
      localparam int FULL      = int'(FULLS[l][column]);
      localparam int HALF      = int'(HALVES[l][column]);
      localparam int TALL      = int'(HEIGHTS[l][column]);
      localparam int USED      = 3 * FULL + 2 * HALF;
      localparam int KEPT      = FULL + HALF + adders(l, column - 1);
      localparam int NEXT_BASE = adders(l, column + 1);

      for (genvar i = 0; i < FULL; i++) begin : g_full
        logic x;
        logic y;
        logic z;

        assign x = matrix[l][column][3*i];
        assign y = matrix[l][column][3*i+1];
        assign z = matrix[l][column][3*i+2];
        assign matrix[l+1][column][i] = x ^ y ^ z;

        if (column + 1 < W) begin : g_carry
          assign matrix[l+1][column+1][NEXT_BASE+i] = (x & y) | (x & z) | (y & z);
        end
      end

      for (genvar j = 0; j < HALF; j++) begin : g_half
        logic x;
        logic y;

        assign x = matrix[l][column][3*FULL+2*j];
        assign y = matrix[l][column][3*FULL+2*j+1];
        assign matrix[l+1][column][FULL+j] = x ^ y;

        if (column + 1 < W) begin : g_carry
          assign matrix[l+1][column+1][NEXT_BASE+FULL+j] = x & y;
        end
      end

      for (genvar k = USED; k < TALL; k++) begin : g_pass
        assign matrix[l+1][column][KEPT+k-USED] = matrix[l][column][k];
      end

      for (genvar k = int'(HEIGHTS[l+1][column]); k < ROWS; k++) begin : g_empty
        assign matrix[l+1][column][k] = 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1 registers
  // -------------------------------------------------------------------------
  // Only bits that can be nonzero are stored.
  logic [W-1:0] sum_word;
  logic [W-1:0] carry_word;

  for (genvar column = 0; column < W; column++) begin : g_bit
    if (HEIGHTS[LEVELS][column] >= 8'd1) begin : g_sum
      logic sum_q;

      always_ff @(posedge clk) begin
        sum_q <= matrix[LEVELS][column][0];
      end

      assign sum_word[column] = sum_q;
    end else begin : g_no_sum
      assign sum_word[column] = 1'b0;
    end

    if (HEIGHTS[LEVELS][column] >= 8'd2) begin : g_carry
      logic carry_q;

      always_ff @(posedge clk) begin
        carry_q <= matrix[LEVELS][column][1];
      end

      assign carry_word[column] = carry_q;
    end else begin : g_no_carry
      assign carry_word[column] = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: carry-propagate sum
  // -------------------------------------------------------------------------
  // The result register holds the complement, as in chu_mul2.
  logic [W-1:0] total;
  logic [W-1:0] p_n;

  assign total = sum_word + carry_word + OFFSET;

  always_ff @(posedge clk) begin
    p_n <= ~total;
  end

  assign p = ~p_n;

endmodule
