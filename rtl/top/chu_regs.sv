// ---------------------------------------------------------------------------
// chu_regs.sv : configuration and status registers, core side
// ---------------------------------------------------------------------------
module chu_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic        request_write,
  input  logic [3:0]  request_address,
  input  logic [7:0]  request_data,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,
  input  logic        core_idle,
  output logic        write_pending,
  input  logic        rays_done,
  input  logic        hits_done,
  input  logic [3:0]  culled_count,
  input  logic [3:0]  refined_count,
  output logic [2:0]  patch_scale,
  output logic [1:0]  bank_map,
  output logic [7:0]  tile_enable
);

  localparam logic [3:0] ADDR_PATCH_SCALE = 4'd0;
  localparam logic [3:0] ADDR_BANK_MAP = 4'd1;
  localparam logic [3:0] ADDR_TILE_ENABLE = 4'd2;
  localparam logic [3:0] ADDR_STATUS = 4'd3;
  localparam logic [3:0] ADDR_RAYS = 4'd4;
  localparam logic [3:0] ADDR_CULLED = 4'd5;
  localparam logic [3:0] ADDR_REFINED = 4'd6;
  localparam logic [3:0] ADDR_HITS = 4'd7;

  logic        request_sync;
  logic [7:0]  start_count;
  logic        started;
  logic        request_live;
  logic [2:0]  patch_scale_reg;
  logic [1:0]  bank_map_reg;
  logic [7:0]  tile_enable_reg;
  logic        patch_undefined;
  logic [31:0] rays_total;
  logic [31:0] culled_total;
  logic [31:0] refined_total;
  logic [31:0] hits_total;

  logic        request_new;
  logic        idle_write;
  logic        respond_now;
  logic        write_apply;
  logic        status_clear;
  logic [31:0] read_value;
  logic        read_error;

  // Request crossing
  // Kept out of the core reset, because the responder below must see requests
  // while that reset is asserted.
  chu_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(request),
    .sync_out(request_sync)
  );

  // Start after a core reset
  // New requests are taken only 128 cycles after the core reset. At power-on
  // both resets start together, and the ring node's request stays undefined
  // until the ring's own reset has passed its synchronizer, about five ring
  // cycles later, so the core must not act on it before then.
  assign started = start_count[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= 8'd0;
    end else if (~started) begin
      start_count <= start_count + 8'd1;
    end
  end

  assign request_live = request_sync & started;

  // Request decode
  // The snapshot fields are stable while request_sync is high.
  assign request_new = request_live & ~acknowledge & ~write_pending;
  assign idle_write = request_write & (request_address <= ADDR_TILE_ENABLE);
  assign respond_now = request_new & ~idle_write;
  assign write_apply = write_pending & request_sync & core_idle;
  assign status_clear = request_new & request_write & (request_address == ADDR_STATUS) & request_data[0];

  // Read data
  always_comb begin
    read_error = 1'b0;
    case (request_address)
      ADDR_PATCH_SCALE: read_value = {29'd0, patch_scale_reg};
      ADDR_BANK_MAP: read_value = {30'd0, bank_map_reg};
      ADDR_TILE_ENABLE: read_value = {24'd0, tile_enable_reg};
      ADDR_STATUS: read_value = {30'd0, ~core_idle, patch_undefined};
      ADDR_RAYS: read_value = rays_total;
      ADDR_CULLED: read_value = culled_total;
      ADDR_REFINED: read_value = refined_total;
      ADDR_HITS: read_value = hits_total;
      default: begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  // Responder
  // During the core reset every request is acknowledged with the error flag.
  // A withdrawn request (ring reset) clears a write still waiting for idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= request_sync;
      write_pending <= 1'b0;
    end else begin
      acknowledge <= request_sync & (acknowledge | respond_now | write_apply);
      write_pending <= request_sync & ((request_new & idle_write) | (write_pending & ~core_idle));
    end
  end

  // The response fields change only while acknowledge is low, so the ring side
  // always captures a settled response.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (~acknowledge) begin
        response_error <= 1'b1;
        response_data <= 32'd0;
      end
    end else if (respond_now) begin
      response_error <= read_error;
      response_data <= request_write ? 32'd0 : read_value;
    end else if (write_apply) begin
      response_error <= 1'b0;
      response_data <= 32'd0;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      patch_scale_reg <= 3'd0;
      bank_map_reg <= 2'd0;
      tile_enable_reg <= 8'hff;
      patch_undefined <= 1'b1;
    end else begin
      if (write_apply & (request_address == ADDR_PATCH_SCALE)) begin
        patch_scale_reg <= request_data[2:0];
      end
      if (write_apply & (request_address == ADDR_BANK_MAP)) begin
        bank_map_reg <= request_data[1:0];
      end
      if (write_apply & (request_address == ADDR_TILE_ENABLE)) begin
        tile_enable_reg <= request_data[7:0];
      end
      if (write_apply & (request_address == ADDR_BANK_MAP)) begin
        patch_undefined <= 1'b1;
      end else if (status_clear) begin
        patch_undefined <= 1'b0;
      end
    end
  end

  assign patch_scale = patch_scale_reg;
  assign bank_map = (bank_map_reg == 2'd3) ? 2'd0 : bank_map_reg;
  assign tile_enable = (tile_enable_reg == 8'd0) ? 8'hff : tile_enable_reg;

  // Status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      rays_total <= 32'd0;
      culled_total <= 32'd0;
      refined_total <= 32'd0;
      hits_total <= 32'd0;
    end else begin
      rays_total <= rays_total + {31'd0, rays_done};
      culled_total <= culled_total + {28'd0, culled_count};
      refined_total <= refined_total + {28'd0, refined_count};
      hits_total <= hits_total + {31'd0, hits_done};
    end
  end

endmodule
