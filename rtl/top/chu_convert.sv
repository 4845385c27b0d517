// ---------------------------------------------------------------------------
// chu_convert.sv : one chord difference of a beat, divided by six
// ---------------------------------------------------------------------------
module chu_convert (
  input  logic        difference_clk,
  input  logic        product_clk,
  input  logic        quotient_clk,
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
    localparam int PARTIAL = FIELD + 7;
    localparam int LEVELS = $clog2(FIELD + 1);

    logic [FIELD:0]             far_value;
    logic [FIELD:0]             near_value;
    logic [FIELD:0]             difference;
    logic [FIELD:0]             inverse;
    logic [FIELD:0]             half;
    logic [LEVELS:0][FIELD:0]   carry_generate;
    logic [LEVELS-1:0][FIELD:0] carry_propagate;
    logic [PARTIAL-1:0]         spread;
    logic [PARTIAL-1:0]         partial_next;
    logic [PARTIAL-1:0]         partial;
    logic [FIELD+1:0]           offset;
    logic                       tie_down_next;
    logic                       tie_down;
    logic [PRODUCT-1:0]         high_row;
    logic [PRODUCT-1:0]         middle_row;
    logic [PRODUCT-1:0]         low_row;
    logic                       carry_in;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PRODUCT-1:0]         product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [QUOTIENT-1:0]        quotient;

    // Stage 1: chord difference
    // Coordinates are signed, the radius is unsigned.
    if (axis == 3) begin : g_unsigned
      assign far_value = {1'b0, far_point[LOW +: FIELD]};
      assign near_value = {1'b0, near_point[LOW +: FIELD]};
    end else begin : g_signed
      assign far_value = {far_point[LOW + FIELD - 1], far_point[LOW +: FIELD]};
      assign near_value = {near_point[LOW + FIELD - 1], near_point[LOW +: FIELD]};
    end

    // The difference uses a prefix carry tree, because the fill port register
    // drives many loads and a ripple carry over 19 bits misses the cycle.
    assign inverse = ~near_value;
    assign half = far_value ^ inverse;
    assign carry_generate[0] = (far_value & inverse) | {{FIELD{1'b0}}, half[0]};
    assign carry_propagate[0] = {half[FIELD:1], 1'b0};

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      for (genvar i = 0; i <= FIELD; i++) begin : g_bit
        if (((i >> level) & 1) == 1) begin : g_merge
          localparam int J = ((i >> level) << level) - 1;
          assign carry_generate[level+1][i] = carry_generate[level][i]
                                             | (carry_propagate[level][i] & carry_generate[level][J]);
          if (level < LEVELS - 1) begin : g_propagate
            assign carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][J];
          end
        end else begin : g_pass
          assign carry_generate[level+1][i] = carry_generate[level][i];
          if (level < LEVELS - 1) begin : g_propagate
            assign carry_propagate[level+1][i] = carry_propagate[level][i];
          end
        end
      end
    end

    always_ff @(posedge difference_clk) begin
      difference <= half ^ {carry_generate[LEVELS][FIELD-1:0], 1'b1};
    end

    // Stage 2: partial product and rounding offset
    // 10923 d is taken as 2^14 d - 2^7 (43 d) + 43 d, and 43 d as
    // 2^5 d + 2^3 d + 2^1 d + d, so each stage adds few shifted terms
    // (Multiplier-free recursive filter architectures, section 2). Half an
    // LSB of the quotient rides on the first term as d + 2.
    assign spread = PARTIAL'(signed'(difference));
    assign partial_next = (spread << 5) + (spread << 3) + (spread << 1) + spread;

    // Round half to even on the 16 fraction bits. Since 10923 is odd and 3
    // modulo 4, the product is an exact tie with an even quotient only when
    // the difference is 3 modulo 4 times 2^15, which its low 17 bits show.
    // The radius difference is too short for a tie.
    if (axis == 3) begin : g_no_tie
      assign tie_down_next = 1'b0;
    end else begin : g_tie
      assign tie_down_next = (difference[16:0] == 17'h18000);
    end

    always_ff @(posedge product_clk) begin
      partial <= partial_next;
      offset <= (FIELD+2)'(signed'(difference)) + (FIELD+2)'(2);
      tie_down <= tie_down_next;
    end

    // Stage 3: sum of the three terms and the quotient
    // The middle term is inverted, and its missing one comes as the carry-in
    // unless the tie correction takes it away.
    assign high_row = PRODUCT'(signed'(offset)) << 14;
    assign middle_row = ~(PRODUCT'(signed'(partial)) << 7);
    assign low_row = PRODUCT'(signed'(partial));
    assign carry_in = ~tie_down;
    assign product = high_row + middle_row + low_row + PRODUCT'(carry_in);

    always_ff @(posedge quotient_clk) begin
      quotient <= product[PRODUCT-1:16];
    end

    assign sixth[OUT +: QUOTIENT] = quotient;
  end

endmodule
