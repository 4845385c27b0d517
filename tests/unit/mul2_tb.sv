// ---------------------------------------------------------------------------
// mul2_tb.sv : unit testbench of the multiply-add primitives
// ---------------------------------------------------------------------------
module mul2_tb;

  localparam int CYCLES = 20000;
  localparam int MUL_CONFIGS = 35;
  localparam int DOT_CONFIGS = 8;

  // Parameters AW, BW, CW, PW, SHIFT, CSHIFT and SQUARE of chu_mul2: the
  // tile's and the top's first, then odd digits, one-bit and wide addends,
  // narrow results, shifted addends and squares
  localparam bit [0:MUL_CONFIGS-1][0:6][7:0] MUL_TABLE = '{
    '{18, 16, 32, 19, 14, 0, 0},
    '{21, 16, 32, 21, 14, 0, 0},
    '{21, 17, 1, 36, 0, 0, 0},
    '{18, 16, 1, 17, 14, 0, 0},
    '{19, 19, 1, 38, 0, 0, 0},
    '{18, 20, 1, 37, 0, 0, 0},
    '{18, 19, 1, 21, 16, 0, 0},
    '{17, 14, 1, 31, 0, 0, 0},
    '{18, 18, 34, 34, 0, 0, 0},
    '{16, 18, 34, 16, 16, 0, 0},
    '{16, 19, 34, 18, 16, 0, 0},
    '{24, 16, 39, 26, 14, 0, 0},
    '{12, 12, 12, 24, 0, 0, 0},
    '{13, 7, 20, 18, 3, 0, 0},
    '{9, 9, 9, 9, 0, 0, 0},
    '{20, 11, 5, 30, 2, 0, 0},
    '{5, 1, 3, 6, 0, 0, 0},
    '{3, 2, 2, 5, 0, 0, 0},
    '{8, 8, 30, 10, 4, 0, 0},
    '{6, 20, 2, 8, 0, 0, 0},
    '{25, 9, 1, 20, 14, 0, 0},
    '{1, 5, 1, 7, 0, 0, 0},
    '{17, 16, 32, 18, 14, 0, 0},
    '{24, 16, 39, 25, 14, 0, 0},
    '{15, 1, 1, 27, 0, 0, 1},
    '{11, 1, 1, 20, 0, 0, 1},
    '{9, 1, 12, 18, 0, 0, 1},
    '{8, 1, 1, 12, 3, 0, 1},
    '{2, 1, 1, 3, 0, 0, 1},
    '{13, 1, 30, 22, 4, 0, 1},
    '{18, 16, 18, 19, 14, 14, 0},
    '{24, 16, 25, 25, 14, 14, 0},
    '{14, 7, 5, 20, 3, 6, 0},
    '{5, 4, 1, 12, 0, 3, 0},
    '{9, 1, 6, 20, 0, 4, 1}
  };

  // Widths AW, BW, DW, EW, CW and PW of chu_dot2, the tile's first
  localparam bit [0:DOT_CONFIGS-1][0:5][7:0] DOT_TABLE = '{
    '{19, 19, 19, 18, 1, 38},
    '{17, 16, 19, 18, 1, 35},
    '{15, 15, 15, 15, 1, 28},
    '{12, 12, 12, 12, 1, 25},
    '{25, 12, 24, 12, 1, 36},
    '{18, 18, 18, 18, 1, 35},
    '{7, 9, 11, 5, 10, 20},
    '{16, 3, 4, 16, 30, 31}
  };

  logic clk = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #1 clk = ~clk;

  // A random operand of the given width: extreme values one time in four
  function automatic longint operand(int width);
    longint low;
    longint high;
    longint value;
    low = -(longint'(1) << (width - 1));
    high = (longint'(1) << (width - 1)) - 1;
    case ($urandom_range(7))
      0: value = low;
      1: value = high;
      2: value = longint'($urandom_range(2)) - 1;
      default: value = {$urandom(), $urandom()};
    endcase
    value = value <<< (64 - width);
    return value >>> (64 - width);
  endfunction

  function automatic longint truncate(longint value, int width);
    return (value <<< (64 - width)) >>> (64 - width);
  endfunction

  // ------------------------------------------------------------------------
  // chu_mul2
  // ------------------------------------------------------------------------
  for (genvar i = 0; i < MUL_CONFIGS; i++) begin : g_mul
    localparam int AW = int'(MUL_TABLE[i][0]);
    localparam int BW = int'(MUL_TABLE[i][1]);
    localparam int CW = int'(MUL_TABLE[i][2]);
    localparam int PW = int'(MUL_TABLE[i][3]);
    localparam int SHIFT = int'(MUL_TABLE[i][4]);
    localparam int CSHIFT = int'(MUL_TABLE[i][5]);
    localparam int SQUARE = int'(MUL_TABLE[i][6]);

    logic signed [AW-1:0] a;
    logic signed [BW-1:0] b;
    logic signed [CW-1:0] c;
    logic signed [PW-1:0] p;
    longint expected [3];

    chu_mul2 #(.AW(AW), .BW(BW), .CW(CW), .PW(PW), .SHIFT(SHIFT), .CSHIFT(CSHIFT), .SQUARE(SQUARE)) u_mul (
      .clk (clk),
      .a   (a),
      .b   (b),
      .c   (c),
      .p   (p)
    );

    initial begin
      for (int n = 0; n < CYCLES; n++) begin
        @(negedge clk);
        if (n >= 2) begin
          if (longint'(p) !== expected[2]) begin
            $display("FAIL mul2 config %0d: p %0d expected %0d", i, p, expected[2]);
            failed++;
          end else begin
            passed++;
          end
        end
        a = AW'(operand(AW));
        b = BW'(operand(BW));
        c = CW'(operand(CW));
        expected[2] = expected[1];
        expected[1] = truncate((longint'(a) * (SQUARE != 0 ? longint'(a) : longint'(b)) + (longint'(c) <<< CSHIFT)) >>> SHIFT,
                               PW);
      end
    end
  end

  // ------------------------------------------------------------------------
  // chu_dot2
  // ------------------------------------------------------------------------
  for (genvar i = 0; i < DOT_CONFIGS; i++) begin : g_dot
    localparam int AW = int'(DOT_TABLE[i][0]);
    localparam int BW = int'(DOT_TABLE[i][1]);
    localparam int DW = int'(DOT_TABLE[i][2]);
    localparam int EW = int'(DOT_TABLE[i][3]);
    localparam int CW = int'(DOT_TABLE[i][4]);
    localparam int PW = int'(DOT_TABLE[i][5]);

    logic signed [AW-1:0] a;
    logic signed [BW-1:0] b;
    logic signed [DW-1:0] d;
    logic signed [EW-1:0] e;
    logic signed [CW-1:0] c;
    logic signed [PW-1:0] p;
    longint expected [3];

    chu_dot2 #(.AW(AW), .BW(BW), .DW(DW), .EW(EW), .CW(CW), .PW(PW)) u_dot (
      .clk (clk),
      .a   (a),
      .b   (b),
      .d   (d),
      .e   (e),
      .c   (c),
      .p   (p)
    );

    initial begin
      for (int n = 0; n < CYCLES; n++) begin
        @(negedge clk);
        if (n >= 2) begin
          if (longint'(p) !== expected[2]) begin
            $display("FAIL dot2 config %0d: p %0d expected %0d", i, p, expected[2]);
            failed++;
          end else begin
            passed++;
          end
        end
        a = AW'(operand(AW));
        b = BW'(operand(BW));
        d = DW'(operand(DW));
        e = EW'(operand(EW));
        c = CW'(operand(CW));
        expected[2] = expected[1];
        expected[1] = truncate(longint'(a) * longint'(b) + longint'(d) * longint'(e) + longint'(c), PW);
      end
    end
  end

  initial begin
    repeat (CYCLES + 2) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != (MUL_CONFIGS + DOT_CONFIGS) * (CYCLES - 2)) begin
      $fatal(1, "mul2_tb failed");
    end
    $finish;
  end

endmodule
