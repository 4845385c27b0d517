// ---------------------------------------------------------------------------
// chu_mul2.sv : two-stage signed multiply-add
// ---------------------------------------------------------------------------
module chu_mul2 #(
  parameter int AW     = 18,
  parameter int BW     = 18,
  parameter int CW     = 36,
  parameter int PW     = 36,
  parameter int SHIFT  = 0,
  parameter int CSHIFT = 0,
  parameter int SQUARE = 0
) (
  input  logic                 clk,
  input  logic signed [AW-1:0] a,
  // A square reads a alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [BW-1:0] b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [CW-1:0] c,
  output logic signed [PW-1:0] p
);

  // p = (a * b + (c << CSHIFT)) >>> SHIFT in PW bits, or the same with a * a
  // when SQUARE is set, where b is not read. Stage 1 compresses the partial
  // products and the addend, column by column, to a sum word and a carry
  // word, and stage 2 adds them. Every row is formed modulo 2^W.
  //
  // A product has radix-4 rows of a by the digits of b. The sign of each row
  // is folded into one constant, and the negation bit of each row rides in
  // the next row. The last one has a row of its own, shared with a one-bit
  // addend. A square uses x = a ^ sign, so that a * a = x * x + sign (2 x + 1),
  // and x * x takes each cross term once at twice its weight.
  localparam int W            = PW + SHIFT;
  localparam int DIGITS       = (BW + 1) / 2;
  localparam int MAGNITUDE    = AW - 1;
  localparam int PRODUCT_ROWS = SQUARE != 0 ? MAGNITUDE + 1 : DIGITS;
  localparam int ADDEND_W     = CW + CSHIFT;
  localparam int ADDEND_ROW   = ADDEND_W > 1 ? 1 : 0;
  localparam int LAST_NEG     = SQUARE != 0 ? W : 2 * (DIGITS - 1);
  localparam int BIT_ROW      = ADDEND_ROW == 0 || LAST_NEG < W ? 1 : 0;
  localparam int ROWS         = PRODUCT_ROWS + BIT_ROW + ADDEND_ROW;
  localparam int MAX_LEVELS   = 12;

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
    for (int i = 0; i < PRODUCT_ROWS; i++) begin
      if (SQUARE != 0 && i < MAGNITUDE) begin
        mask[i] = (W'(1) << (2 * i)) | (low_ones(MAGNITUDE + i + 1) & ~low_ones(2 * i + 2));
      end else if (SQUARE != 0) begin
        mask[i] = low_ones(MAGNITUDE + 1);
      end else begin
        mask[i] = low_ones(AW + 1) << (2 * i);
        if (i > 0) begin
          mask[i] = mask[i] | (W'(1) << (2 * i - 2));
        end
      end
    end
    if (BIT_ROW != 0) begin
      mask[PRODUCT_ROWS] = (ADDEND_ROW == 0 ? W'(1) : W'(0)) | (LAST_NEG < W ? W'(1) << LAST_NEG : W'(0));
    end
    if (ADDEND_ROW != 0) begin
      mask[ROWS-1] = low_ones(ADDEND_W) & ~low_ones(CSHIFT);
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
    if (SQUARE == 0) begin
      for (int i = 0; i < DIGITS; i++) begin
        if (AW + 2 * i < W) begin
          total = total - (W'(1) << (AW + 2 * i));
        end
      end
    end
    if (ADDEND_ROW == 0 || ADDEND_W < W) begin
      total = total - (W'(1) << (ADDEND_W - 1));
    end
    return total;
  endfunction

  localparam logic [W-1:0] OFFSET = offset();

  // -------------------------------------------------------------------------
  // Stage 1: partial product rows
  // -------------------------------------------------------------------------
  logic [W-1:0]      rows [ROWS];
  logic [DIGITS-1:0] negative;

  if (SQUARE != 0) begin : g_square
    logic                 sign;
    logic [MAGNITUDE-1:0] x;

    assign sign = a[AW-1];
    assign x = a[MAGNITUDE-1:0] ^ {MAGNITUDE{sign}};
    assign negative = '0;

    for (genvar i = 0; i < MAGNITUDE; i++) begin : g_row
      logic [W-1:0] pairs;

      assign pairs = W'(x & {MAGNITUDE{x[i]}}) << (i + 1);
      assign rows[i] = (W'(x[i]) << (2 * i)) | (pairs & ~low_ones(2 * i + 2));
    end

    assign rows[MAGNITUDE] = W'({x & {MAGNITUDE{sign}}, sign});
  end else begin : g_product
    logic [2*DIGITS:0] b_digits;

    assign b_digits = (2 * DIGITS + 1)'({b[BW-1], b, 1'b0});

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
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
      assign negative[i] = high;
      assign one = middle ^ low;
      assign two = (high & ~middle & ~low) | (~high & middle & low);
      assign multiple = one ? {a[AW-1], a} : (two ? {a, 1'b0} : '0);
      assign product = multiple ^ {(AW + 1){high}};
      assign row = W'({~product[AW], product[AW-1:0]}) << (2 * i);

      if (i > 0) begin : g_carry_in
        assign rows[i] = row | (W'(negative[i-1]) << (2 * i - 2));
      end else begin : g_first
        assign rows[i] = row;
      end
    end
  end

  // Negation bit of the last row, and a one-bit addend
  if (BIT_ROW != 0) begin : g_bits
    assign rows[PRODUCT_ROWS] = (ADDEND_ROW == 0 ? W'({~c[0]}) : W'(0)) |
                                (LAST_NEG < W ? W'(negative[DIGITS-1]) << LAST_NEG : W'(0));
  end

  if (ADDEND_ROW != 0 && ADDEND_W >= W) begin : g_wide_addend
    assign rows[ROWS-1] = W'(ADDEND_W'(c) << CSHIFT);
  end else if (ADDEND_ROW != 0) begin : g_addend
    logic [ADDEND_W-1:0] addend;

    assign addend = ADDEND_W'(c) << CSHIFT;
    assign rows[ROWS-1] = W'({~addend[ADDEND_W-1], addend[ADDEND_W-2:0]});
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
  // The product register holds the complement, so that its inverted output
  // gives the product itself to the partial products of a multiplier behind.
  // The bits below SHIFT only carry into the product.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [W-1:0]  total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PW-1:0] p_n;

  assign total = sum_word + carry_word + OFFSET;

  always_ff @(posedge clk) begin
    p_n <= ~total[W-1:SHIFT];
  end

  assign p = ~p_n;

endmodule
