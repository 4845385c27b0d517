// ---------------------------------------------------------------------------
// chu_tile.sv : tile top, cull and secant refinement of pairs
// ---------------------------------------------------------------------------
module chu_tile
  import chu_tile_pkg::*;
#(
  parameter int SECANT_UNITS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seg_valid,
  input  logic [255:0] seg_points,
  input  logic [10:0]  seg_index,
  input  logic [4:0]   seg_slot,
  input  logic [181:0] seg_ray,
  output logic         seg_credit,
  output logic         res_valid,
  output logic [98:0]  res_data,
  input  logic [2:0]   cfg_patch_scale,
  output logic         cnt_culled,
  output logic         cnt_refined,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset and configuration
  // ---------------------------------------------------------------------------
  // The port reset is registered once here and every unit runs from the
  // register. The top keeps seg_valid low while rst_n is low and for one
  // cycle after it rises.
  logic       rst;
  logic [2:0] patch_scale;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_scale <= '0;
    end else begin
      patch_scale <= cfg_patch_scale;
    end
  end

  // The chains are stitched after synthesis.
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Checks start once a reset has lasted two cycles. From a random start the
  // first two values of rst come from unreset registers (the top's port
  // register and this one), so only a longer reset shows that the top has
  // cleared seg_valid.
  /* verilator lint_off PROCASSINIT */
  logic reset_last = 1'b0;
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_last <= (rst === 1'b1);
    if (reset_last && rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst === 1'b1) begin
      assert (seg_valid !== 1'b1)
      else $error("chu_tile: pair sent while the tile is in reset");
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------
  logic         cull_advance;
  logic         head_valid;
  logic [107:0] head_points_n;
  logic [39:0]  head_radii_n;
  logic [10:0]  head_index_n;
  logic [4:0]   head_slot_n;
  logic [179:0] head_ray_n;
  logic         head_pop;

  chu_tile_input_buffer #(
    .ENTRIES(5)
  ) u_input_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(seg_valid),
    .in_points(seg_points),
    .in_index(seg_index),
    .in_slot(seg_slot),
    .in_ray(seg_ray),
    .advance(cull_advance),
    .head_valid(head_valid),
    .head_points_n(head_points_n),
    .head_radii_n(head_radii_n),
    .head_index_n(head_index_n),
    .head_slot_n(head_slot_n),
    .head_ray_n(head_ray_n),
    .head_pop(head_pop),
    .credit(seg_credit)
  );

  // ---------------------------------------------------------------------------
  // Cull
  // ---------------------------------------------------------------------------
  // The whole cull stalls through its clock gate while its survivor waits
  // for space, since the multipliers have no enable. The gate also stops
  // the cull while it holds no pair and none waits in the buffer.
  logic               cull_busy;
  logic               cull_clk;
  logic               reject_valid;
  logic [4:0]         reject_slot;
  logic               survivor_valid;
  logic [COEFS_W-1:0] survivor_coefs_n;
  logic [SIDE_W-1:0]  survivor_side_n;

  chu_clock_gate u_cull_gate (
    .clk(clk),
    .enable((cull_advance & (cull_busy | head_valid)) | rst),
    .scan_en(scan_en),
    .gated_clk(cull_clk)
  );

  chu_cull u_cull (
    .clk(cull_clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(cull_advance),
    .patch_scale(patch_scale),
    .head_valid(head_valid),
    .head_points_n(head_points_n),
    .head_radii_n(head_radii_n),
    .head_index_n(head_index_n),
    .head_slot_n(head_slot_n),
    .head_ray_n(head_ray_n),
    .head_pop(head_pop),
    .busy(cull_busy),
    .reject_valid(reject_valid),
    .reject_slot(reject_slot),
    .survivor_valid(survivor_valid),
    .survivor_coefs_n(survivor_coefs_n),
    .survivor_side_n(survivor_side_n)
  );

  // ---------------------------------------------------------------------------
  // Dispatch and secant units
  // ---------------------------------------------------------------------------
  logic [SECANT_UNITS-1:0] unit_ready;
  logic [SECANT_UNITS-1:0] unit_valid;
  logic [COEFS_W-1:0]      unit_coefs;
  logic [SIDE_W-1:0]       unit_side;
  logic [SECANT_UNITS-1:0] unit_busy;
  logic [SECANT_UNITS-1:0] unit_clk;
  logic [SECANT_UNITS-1:0] unit_out_side_valid;
  logic [SIDE_W-1:0]       unit_out_side [SECANT_UNITS];
  logic [SECANT_UNITS-1:0] unit_out_valid;
  logic [PARAM_W-1:0]      unit_out_t [SECANT_UNITS];

  chu_dispatch #(
    .UNITS(SECANT_UNITS)
  ) u_dispatch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .survivor_valid(survivor_valid),
    .survivor_coefs_n(survivor_coefs_n),
    .survivor_side_n(survivor_side_n),
    .cull_advance(cull_advance),
    .unit_ready(unit_ready),
    .unit_valid(unit_valid),
    .unit_coefs(unit_coefs),
    .unit_side(unit_side)
  );

  // A unit's clock runs while it holds a pair, takes one, or has not yet
  // shown a free slot, which is the case in the cycle after its reset.
  for (genvar n = 0; n < SECANT_UNITS; n++) begin : g_secant
    chu_clock_gate u_gate (
      .clk(clk),
      .enable(unit_busy[n] | unit_valid[n] | ~unit_ready[n] | rst),
      .scan_en(scan_en),
      .gated_clk(unit_clk[n])
    );

    chu_secant u_secant (
      .clk(unit_clk[n]),
      .rst(rst),
      .in_ready(unit_ready[n]),
      .in_valid(unit_valid[n]),
      .in_c(unit_coefs),
      .in_side(unit_side),
      .out_side_valid(unit_out_side_valid[n]),
      .out_side(unit_out_side[n]),
      .out_valid(unit_out_valid[n]),
      .out_t(unit_out_t[n]),
      .busy(unit_busy[n])
    );
  end

  // ---------------------------------------------------------------------------
  // Hit test and normal
  // ---------------------------------------------------------------------------
  // Entries are two cycles apart and every pair makes the same number of
  // passes, so at most one unit shows a result in a cycle. The side data of
  // a result comes one cycle ahead of its t.
  logic               refine_side_valid;
  logic [SIDE_W-1:0]  refine_side;
  logic               refine_valid;
  logic [PARAM_W-1:0] refine_t;
  logic               token_valid;
  logic [TOKEN_W-1:0] token_data;

  always_comb begin
    refine_side_valid = |unit_out_side_valid;
    refine_valid = |unit_out_valid;
    refine_side = '0;
    refine_t = '0;
    for (int n = 0; n < SECANT_UNITS; n++) begin
      refine_side = refine_side | (unit_out_side[n] & {SIDE_W{unit_out_side_valid[n]}});
      refine_t = refine_t | (unit_out_t[n] & {PARAM_W{unit_out_valid[n]}});
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ($onehot0(unit_out_side_valid) && $onehot0(unit_out_valid))
      else $error("chu_tile: two secant units leave in one cycle");
    end
  end
`endif

  chu_hit u_hit (
    .clk(clk),
    .rst(rst),
    .patch_scale(patch_scale),
    .in_side_valid(refine_side_valid),
    .in_side(refine_side),
    .in_valid(refine_valid),
    .in_t(refine_t),
    .out_valid(token_valid),
    .out_token(token_data)
  );

  // ---------------------------------------------------------------------------
  // Result port
  // ---------------------------------------------------------------------------
  chu_result_merge u_result_merge (
    .clk(clk),
    .rst(rst),
    .reject_valid(reject_valid),
    .reject_slot(reject_slot),
    .token_valid(token_valid),
    .token_data(token_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .cnt_culled(cnt_culled),
    .cnt_refined(cnt_refined)
  );

endmodule
