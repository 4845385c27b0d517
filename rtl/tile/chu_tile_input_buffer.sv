// ---------------------------------------------------------------------------
// chu_tile_input_buffer.sv : segment and ray buffer, one credit per entry
// ---------------------------------------------------------------------------
module chu_tile_input_buffer #(
  parameter int ENTRIES = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_points,
  input  logic [10:0]  in_index,
  input  logic [4:0]   in_slot,
  input  logic [181:0] in_ray,
  input  logic         advance,
  output logic         head_valid,
  output logic [107:0] head_points_n,
  output logic [39:0]  head_radii_n,
  output logic [10:0]  head_index_n,
  output logic [4:0]   head_slot_n,
  output logic [179:0] head_ray_n,
  input  logic         head_pop,
  output logic         credit
);

  localparam int HALF_W   = 2 * 54;
  localparam int NEAR_LO  = 108;
  localparam int INDEX_LO = NEAR_LO;
  localparam int SLOT_LO  = INDEX_LO + 11;
  localparam int RADII_LO = SLOT_LO + 5;
  localparam int FAR_LO   = RADII_LO + 40;
  localparam int REST_W   = FAR_LO + 72;

  // Entries hold the value as it arrives. The head outputs are the
  // complement, read from the inverted flop outputs, and the cull's first
  // registers store that complement, so neither side needs inverters.
  logic [ENTRIES-1:0]   write_select;
  logic [ENTRIES-1:0]   read_select;
  logic [ENTRIES-1:0]   read_select_next;
  logic                 read_high;
  logic                 read_high_next;
  logic [2*ENTRIES-1:0] point_select;
  logic [ENTRIES-1:0]   rest_select;
  logic [ENTRIES-1:0]   near_select;
  logic [HALF_W-1:0]    head_points;
  logic [REST_W-1:0]    head_rest;
  logic [ENTRIES-1:0]   entry_full;
  logic [ENTRIES-1:0]   entry_write;
  logic [ENTRIES-1:0]   entry_clk;
  logic [HALF_W-1:0]    entry_low [ENTRIES];
  logic [HALF_W-1:0]    entry_high [ENTRIES];
  logic [REST_W-1:0]    entry_rest [ENTRIES];
  logic [3:0][53:0]     ray_points;
  logic [3:0][9:0]      radii;
  logic [1:0]           axis_z;

  // Points into ray axes
  // The axis order is applied on entry, so the cull sees x, y and z of the
  // ray frame. An axis code of 3 is taken as 2, as in the header.
  assign axis_z = in_ray[181:180];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      radii[k] = in_points[64*k + 54 +: 10];
      case (axis_z)
        2'd0: begin
          ray_points[k] = {in_points[64*k +: 18], in_points[64*k + 36 +: 18], in_points[64*k + 18 +: 18]};
        end
        2'd1: begin
          ray_points[k] = {in_points[64*k + 18 +: 18], in_points[64*k +: 18], in_points[64*k + 36 +: 18]};
        end
        default: begin
          ray_points[k] = in_points[64*k +: 54];
        end
      endcase
    end
  end

  // Entry storage
  // Each entry is loaded through its own clock gate, so the data flops need
  // no hold multiplexer.
  assign entry_write = write_select & ~entry_full & {ENTRIES{in_valid}};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [HALF_W-1:0] low_q;
    logic [HALF_W-1:0] high_q;
    logic [REST_W-1:0] rest_q;

    chu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      low_q <= {ray_points[1], ray_points[0]};
      high_q <= {ray_points[3], ray_points[2]};
      rest_q <= {in_ray[179:NEAR_LO], radii, in_slot, in_index, in_ray[NEAR_LO-1:0]};
    end

    assign entry_low[i] = low_q;
    assign entry_high[i] = high_q;
    assign entry_rest[i] = rest_q;
  end

  // Occupancy and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_full <= '0;
      write_select <= ENTRIES'(1);
      credit <= 1'b0;
    end else begin
      entry_full <= (entry_full | entry_write) & ~(read_select & {ENTRIES{head_pop}});
      if (|entry_write) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      credit <= head_pop;
    end
  end

  // Head entry
  // The cull reads a pair in two halves. Its half register is followed
  // here, so that each multiplexer select of the points is a register of its
  // own, chosen by entry and half together. The origin and the shear terms
  // that the cull subtracts have their own copy of the entry select, and the
  // other fields another.
  assign read_select_next = head_pop ? {read_select[ENTRIES-2:0], read_select[ENTRIES-1]} : read_select;
  assign read_high_next = advance ? (~read_high & head_valid) : read_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= ENTRIES'(1);
      read_high <= 1'b0;
      point_select <= (2*ENTRIES)'(1);
      rest_select <= ENTRIES'(1);
      near_select <= ENTRIES'(1);
    end else begin
      read_select <= read_select_next;
      read_high <= read_high_next;
      point_select <= {read_select_next & {ENTRIES{read_high_next}}, read_select_next & {ENTRIES{~read_high_next}}};
      rest_select <= read_select_next;
      near_select <= read_select_next;
    end
  end

  always_comb begin
    head_points = '0;
    head_rest = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_points = head_points | (entry_low[i] & {HALF_W{point_select[i]}}) | (entry_high[i] & {HALF_W{point_select[ENTRIES+i]}});
      head_rest[REST_W-1:NEAR_LO] = head_rest[REST_W-1:NEAR_LO] | (entry_rest[i][REST_W-1:NEAR_LO] & {(REST_W-NEAR_LO){rest_select[i]}});
      head_rest[NEAR_LO-1:0] = head_rest[NEAR_LO-1:0] | (entry_rest[i][NEAR_LO-1:0] & {NEAR_LO{near_select[i]}});
    end
  end

  assign head_valid = |(entry_full & read_select);
  assign head_points_n = ~head_points;
  assign head_index_n = ~head_rest[SLOT_LO-1:INDEX_LO];
  assign head_slot_n = ~head_rest[RADII_LO-1:SLOT_LO];
  assign head_radii_n = ~head_rest[FAR_LO-1:RADII_LO];
  assign head_ray_n = ~{head_rest[REST_W-1:FAR_LO], head_rest[NEAR_LO-1:0]};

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
      assert (!in_valid || |(write_select & ~entry_full))
      else $error("chu_tile_input_buffer: pair sent without a credit");
    end
  end
`endif

endmodule
