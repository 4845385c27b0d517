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
    localparam int DIFF = FIELD + 1;
    localparam int PRODUCT = DIFF + 14;
    localparam int QUOTIENT = PRODUCT - 16;

    logic signed [DIFF-1:0] far_value;
    logic signed [DIFF-1:0] near_value;
    logic signed [DIFF-1:0] difference;
    logic [PRODUCT-1:0]     extended;
    logic [PRODUCT-1:0]     pair;
    logic [PRODUCT-1:0]     product;
    logic                   tie_down;
    logic [QUOTIENT-1:0]    quotient;

    // Field extension
    // Coordinates are signed, the radius is unsigned.
    if (axis == 3) begin : g_unsigned
      assign far_value = {1'b0, far_point[LOW +: FIELD]};
      assign near_value = {1'b0, near_point[LOW +: FIELD]};
    end else begin : g_signed
      assign far_value = {far_point[LOW + FIELD - 1], far_point[LOW +: FIELD]};
      assign near_value = {near_point[LOW + FIELD - 1], near_point[LOW +: FIELD]};
    end

    // Stage 1: chord difference
    always_ff @(posedge difference_clk) begin
      difference <= far_value - near_value;
    end

    // Stage 2: product by 10923 with rounding
    // The canonic signed digits of 10923 are 2^14 - 2^12 - 2^10 - 2^8 - 2^6 -
    // 2^4 - 2^2 - 2^0 (Time-area efficient multiplier-free recursive filter
    // architectures for FPGA implementation, section 2). The negative digits
    // are taken in pairs through the shared sum 5d.
    assign extended = PRODUCT'(difference);
    assign pair = extended + (extended << 2);

    // Round half to even on the 16 fraction bits, folded into the sum as half
    // an LSB less a tie correction. Since 10923 is odd and 3 modulo 4, the
    // product is an exact tie with an even quotient only when the difference
    // is 3 modulo 4 times 2^15, so the correction needs no product bits.
    if (axis == 3) begin : g_no_tie
      assign tie_down = 1'b0;
    end else begin : g_tie
      assign tie_down = (difference[14:0] == 15'd0) & difference[15] & difference[16];
    end

    assign product = (extended << 14) - (extended << 12) - (pair << 8) - (pair << 4) - pair
                     + PRODUCT'(17'h08000) - PRODUCT'(tie_down);

    always_ff @(posedge product_clk) begin
      quotient <= product[PRODUCT-1:16];
    end

    assign sixth[OUT +: QUOTIENT] = quotient;
  end

endmodule
