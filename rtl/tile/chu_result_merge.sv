// ---------------------------------------------------------------------------
// chu_result_merge.sv : cull rejects and hit tokens onto the result port
// ---------------------------------------------------------------------------
module chu_result_merge
  import chu_tile_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               reject_valid,
  input  logic [SLOT_W-1:0]  reject_slot,
  input  logic               token_valid,
  input  logic [TOKEN_W-1:0] token_data,
  output logic               res_valid,
  output logic [TOKEN_W-1:0] res_data,
  output logic               cnt_culled,
  output logic               cnt_refined
);

  // A reject that meets a hit token waits one cycle in its own register. Each
  // source delivers at most every second cycle, so the waiting reject always
  // leaves in the next cycle and never meets a second one.
  logic                 waiting_valid;
  logic [SLOT_W-1:0]    waiting_slot;
  logic                 reject_go;
  logic [SLOT_W-1:0]    reject_go_slot;
  logic [TOKEN_W-1:0]   reject_token;
  logic [TOKEN_W-1:0]   next_data;
  logic [TOKEN_W-1:0]   res_data_n;

  assign reject_go = waiting_valid | reject_valid;
  assign reject_go_slot = waiting_valid ? waiting_slot : reject_slot;

  always_comb begin
    reject_token = '0;
    reject_token[SLOT_W-1:0] = reject_go_slot;
  end

  assign next_data = token_valid ? token_data : reject_token;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
      res_valid <= 1'b0;
      cnt_culled <= 1'b0;
      cnt_refined <= 1'b0;
    end else begin
      waiting_valid <= reject_valid & token_valid;
      res_valid <= token_valid | reject_go;
      cnt_culled <= reject_valid;
      cnt_refined <= token_valid;
    end
  end

  // The port register holds the complement, so its inverted output drives
  // the port without an inverter.
  always_ff @(posedge clk) begin
    waiting_slot <= reject_slot;
    res_data_n <= ~next_data;
  end

  assign res_data = ~res_data_n;

`ifndef SYNTHESIS
  // Checks start at the first reset, since a random start state holds any
  // value until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!waiting_valid || !(reject_valid || token_valid))
      else $error("chu_result_merge: a source delivered in two cycles in a row");
    end
  end
`endif

endmodule
