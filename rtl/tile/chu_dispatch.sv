// ---------------------------------------------------------------------------
// chu_dispatch.sv : survivor register and round-robin secant dispatch
// ---------------------------------------------------------------------------
module chu_dispatch
  import chu_tile_pkg::*;
#(
  parameter int UNITS = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               survivor_valid,
  input  logic [COEFS_W-1:0] survivor_coefs_n,
  input  logic [SIDE_W-1:0]  survivor_side_n,
  output logic               cull_advance,
  input  logic [UNITS-1:0]   unit_ready,
  output logic [UNITS-1:0]   unit_valid,
  output logic [COEFS_W-1:0] unit_coefs,
  output logic [SIDE_W-1:0]  unit_side
);

  localparam int ENTRY_W = COEFS_W + SIDE_W;

  // One survivor waits here, and the units read it straight from the flops.
  // The cull delivers the complement and the register stores it, so its
  // inverted outputs feed the units without inverters.
  logic               head_valid;
  logic [ENTRY_W-1:0] head_data_n;
  logic               head_clk;
  logic               dispatched;
  logic               dispatch;
  logic               push;
  logic [UNITS-1:0]   last_unit;
  logic [UNITS-1:0]   choice;

  // Unit choice
  // Round robin from the unit after the last one served, over the units
  // that show an empty slot at their entry stage.
  always_comb begin
    choice = '0;
    for (int offset = UNITS; offset >= 1; offset--) begin
      for (int i = 0; i < UNITS; i++) begin
        if (last_unit[i] && unit_ready[(i + offset) % UNITS]) begin
          choice = '0;
          choice[(i + offset) % UNITS] = 1'b1;
        end
      end
    end
  end

  // One dispatch every two cycles at most, so that results leave the units
  // at that rate too.
  assign dispatch = head_valid & ~dispatched & (|unit_ready);
  assign unit_valid = choice & {UNITS{dispatch}};
  assign unit_coefs = ~head_data_n[COEFS_W-1:0];
  assign unit_side = ~head_data_n[ENTRY_W-1:COEFS_W];

  // Back-pressure
  // The cull stops while its survivor finds the register full and not
  // leaving in this cycle.
  assign cull_advance = ~(survivor_valid & head_valid & ~dispatch);
  assign push = survivor_valid & cull_advance;

  // Storage
  chu_clock_gate u_head_gate (
    .clk(clk),
    .enable(push),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_n <= {survivor_side_n, survivor_coefs_n};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      dispatched <= 1'b0;
      last_unit <= UNITS'(1) << (UNITS - 1);
    end else begin
      head_valid <= (head_valid & ~dispatch) | push;
      dispatched <= dispatch;
      if (dispatch) begin
        last_unit <= choice;
      end
    end
  end

endmodule
