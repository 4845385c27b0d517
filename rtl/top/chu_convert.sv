// ---------------------------------------------------------------------------
// chu_convert.sv : one chord difference of a beat, divided by six
// ---------------------------------------------------------------------------
module chu_convert (
  input  logic        difference_clk,
  input  logic        product_clk,
  input  logic [63:0] far_point,
  input  logic [63:0] near_point,
  output logic [59:0] sixth
);

  // Axes x, y, z and the radius
  // The sixth of x, y and z is 17 bits wide, that of the radius 9 bits, at
  // bits 0, 17, 34 and 51.
  for (genvar axis = 0; axis < 4; axis++) begin : g_axis
    localparam int LOW = 18 * axis;
    localparam int OUT = 17 * axis;
    localparam int FIELD = (axis == 3) ? 10 : 18;
    localparam int PRODUCT = FIELD + 15;
    localparam int QUOTIENT = PRODUCT - 16;

    logic [PRODUCT-1:0]       far_value;
    logic [PRODUCT-1:0]       near_value;
    logic [16:0]              low_difference;
    logic                     tie_down_next;
    logic [16:0][PRODUCT-1:0] row;
    logic [11:0][PRODUCT-1:0] level1;
    logic [7:0][PRODUCT-1:0]  level2;
    logic [5:0][PRODUCT-1:0]  level3;
    logic [3:0][PRODUCT-1:0]  level4;
    logic [2:0][PRODUCT-1:0]  level5;
    logic [1:0][PRODUCT-1:0]  level6;
    logic [PRODUCT-1:0]       sum;
    logic [PRODUCT-1:0]       carry;
    logic                     tie_down;
    logic                     carry_in;
    logic [PRODUCT-1:0]       product;
    logic [QUOTIENT-1:0]      quotient;

    // Field extension
    // Coordinates are signed, the radius is unsigned.
    if (axis == 3) begin : g_unsigned
      assign far_value = PRODUCT'(far_point[LOW +: FIELD]);
      assign near_value = PRODUCT'(near_point[LOW +: FIELD]);
    end else begin : g_signed
      assign far_value = PRODUCT'(signed'(far_point[LOW +: FIELD]));
      assign near_value = PRODUCT'(signed'(near_point[LOW +: FIELD]));
    end

    // Stage 1: product rows in carry-save form
    // 10923 (far - near) is taken as the canonic signed digits of 10923,
    // 2^14 - 2^12 - 2^10 - 2^8 - 2^6 - 2^4 - 2^2 - 2^0 (Multiplier-free
    // recursive filter architectures, section 2), applied to both points, so
    // that no carry-propagate add comes ahead of the tree. Each negative digit
    // is an inverted row, and its missing one joins the rounding constant.
    assign row[0] = far_value << 14;
    assign row[1] = ~(near_value << 14);
    for (genvar k = 0; k < 7; k++) begin : g_digit
      assign row[2 + 2*k] = ~(far_value << (12 - 2*k));
      assign row[3 + 2*k] = near_value << (12 - 2*k);
    end

    // Round half to even on the 16 fraction bits: half an LSB and seven of
    // the eight ones of the inverted rows are in the last row, and the eighth
    // comes as the carry-in unless the tie correction takes it away. Since 10923 is odd
    // and 3 modulo 4, the product is an exact tie with an even quotient only
    // when the difference is 3 modulo 4 times 2^15, which its low 17 bits show.
    assign row[16] = PRODUCT'(17'h08007);

    if (axis == 3) begin : g_no_tie
      assign low_difference = '0;
      assign tie_down_next = 1'b0;
    end else begin : g_tie
      assign low_difference = far_point[LOW +: 17] - near_point[LOW +: 17];
      assign tie_down_next = (low_difference == 17'h18000);
    end

    // Six levels of 3:2 compression, 17 rows to 2
    for (genvar g = 0; g < 5; g++) begin : g_level1
      assign level1[2*g] = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
      assign level1[2*g+1] = ((row[3*g] & row[3*g+1]) | (row[3*g] & row[3*g+2]) | (row[3*g+1] & row[3*g+2])) << 1;
    end
    assign level1[10] = row[15];
    assign level1[11] = row[16];

    for (genvar g = 0; g < 4; g++) begin : g_level2
      assign level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      assign level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2])
                            | (level1[3*g+1] & level1[3*g+2])) << 1;
    end

    for (genvar g = 0; g < 2; g++) begin : g_level3
      assign level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      assign level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2])
                            | (level2[3*g+1] & level2[3*g+2])) << 1;
    end
    assign level3[4] = level2[6];
    assign level3[5] = level2[7];

    for (genvar g = 0; g < 2; g++) begin : g_level4
      assign level4[2*g] = level3[3*g] ^ level3[3*g+1] ^ level3[3*g+2];
      assign level4[2*g+1] = ((level3[3*g] & level3[3*g+1]) | (level3[3*g] & level3[3*g+2])
                            | (level3[3*g+1] & level3[3*g+2])) << 1;
    end

    assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
    assign level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    assign level5[2] = level4[3];

    assign level6[0] = level5[0] ^ level5[1] ^ level5[2];
    assign level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;

    always_ff @(posedge difference_clk) begin
      sum <= level6[0];
      carry <= level6[1];
      tie_down <= tie_down_next;
    end

    // Stage 2: carry-propagate add and the quotient
    assign carry_in = ~tie_down;
    assign product = sum + carry + PRODUCT'(carry_in);

    always_ff @(posedge product_clk) begin
      quotient <= product[PRODUCT-1:16];
    end

    assign sixth[OUT +: QUOTIENT] = quotient;
  end

endmodule
