// ---------------------------------------------------------------------------
// chu_crossbar.sv : bank read data to tile column buses
// ---------------------------------------------------------------------------
module chu_crossbar #(
  parameter int RAY_POINTER = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [3:0]             column_valid,
  input  logic [3:0]             column_south,
  input  logic [11:0]            column_bank,
  input  logic [43:0]            column_index,
  input  logic [RAY_POINTER-1:0] column_ray,
  input  logic                   issued_close,

  input  logic [2047:0]          rd_data,

  output logic [RAY_POINTER-1:0] ray_read_pointer,
  input  logic [181:0]           ray_read_record,
  input  logic [4:0]             ray_read_slot,
  output logic                   ray_release,

  output logic [7:0]             seg_valid,
  output logic [1023:0]          seg_points,
  output logic [43:0]            seg_index,
  output logic [19:0]            seg_slot,
  output logic [363:0]           seg_ray,

  output logic                   busy
);

  // Bank data arrives three cycles after the issue registers, so the column
  // control waits in three stages before it selects a bank register.
  localparam int CONTROL_STAGES = 3;

  // -------------------------------------------------------------------------
  // Control delay
  // -------------------------------------------------------------------------
  logic [3:0]             delay_valid [CONTROL_STAGES];
  logic [3:0]             delay_south [CONTROL_STAGES];
  logic [11:0]            delay_bank [CONTROL_STAGES];
  logic [43:0]            delay_index [CONTROL_STAGES];
  logic [RAY_POINTER-1:0] delay_ray [CONTROL_STAGES];
  logic                   delay_close [CONTROL_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < CONTROL_STAGES; s++) begin
        delay_valid[s] <= '0;
        delay_close[s] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= column_valid;
      delay_close[0] <= issued_close;
      for (int s = 1; s < CONTROL_STAGES; s++) begin
        delay_valid[s] <= delay_valid[s-1];
        delay_close[s] <= delay_close[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_south[0] <= column_south;
    delay_bank[0] <= column_bank;
    delay_index[0] <= column_index;
    delay_ray[0] <= column_ray;
    for (int s = 1; s < CONTROL_STAGES; s++) begin
      delay_south[s] <= delay_south[s-1];
      delay_bank[s] <= delay_bank[s-1];
      delay_index[s] <= delay_index[s-1];
      delay_ray[s] <= delay_ray[s-1];
    end
  end

  // The ray entry is read in the same cycle as the bank data, and a closed
  // ray's entry is released to the ray queue in that cycle.
  logic [3:0] select_valid;
  logic [3:0] select_south;
  logic [11:0] select_bank;
  logic [43:0] select_index;

  assign select_valid = delay_valid[CONTROL_STAGES-1];
  assign select_south = delay_south[CONTROL_STAGES-1];
  assign select_bank = delay_bank[CONTROL_STAGES-1];
  assign select_index = delay_index[CONTROL_STAGES-1];
  assign ray_read_pointer = delay_ray[CONTROL_STAGES-1];
  assign ray_release = delay_close[CONTROL_STAGES-1];

  // -------------------------------------------------------------------------
  // Column select registers
  // -------------------------------------------------------------------------
  logic [3:0]   column_stage_valid;
  logic [3:0]   column_stage_south;
  logic [255:0] column_stage_points [4];
  logic [10:0]  column_stage_index [4];
  logic [181:0] ray_stage;
  logic [4:0]   slot_stage;
  logic [3:0]   column_select_clk;
  logic         ray_select_clk;

  for (genvar c = 0; c < 4; c++) begin : g_select
    logic [255:0] bank_word;

    always_comb begin
      bank_word = '0;
      for (int b = 0; b < 8; b++) begin
        if (select_bank[3*c +: 3] == 3'(b)) begin
          bank_word = rd_data[256*b +: 256];
        end
      end
    end

    chu_clock_gate u_select_gate (
      .clk(clk),
      .enable(select_valid[c]),
      .scan_en(scan_en),
      .gated_clk(column_select_clk[c])
    );

    logic [255:0] points_q;
    logic [10:0]  index_q;
    logic         south_q;

    always_ff @(posedge column_select_clk[c]) begin
      points_q <= bank_word;
      index_q <= select_index[11*c +: 11];
      south_q <= select_south[c];
    end

    assign column_stage_points[c] = points_q;
    assign column_stage_index[c] = index_q;
    assign column_stage_south[c] = south_q;
  end

  chu_clock_gate u_ray_select_gate (
    .clk(clk),
    .enable(select_valid != 4'd0),
    .scan_en(scan_en),
    .gated_clk(ray_select_clk)
  );

  always_ff @(posedge ray_select_clk) begin
    ray_stage <= ray_read_record;
    slot_stage <= ray_read_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_stage_valid <= '0;
    end else begin
      column_stage_valid <= select_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Column output registers
  // -------------------------------------------------------------------------
  // Each column drives its north and south tile. The ray is held twice, once
  // for the west columns and once for the east columns.
  logic [3:0] column_out_clk;
  logic [1:0] ray_out_clk;

  for (genvar c = 0; c < 4; c++) begin : g_column_out
    chu_clock_gate u_out_gate (
      .clk(clk),
      .enable(column_stage_valid[c]),
      .scan_en(scan_en),
      .gated_clk(column_out_clk[c])
    );

    logic [255:0] points_out;
    logic [10:0]  index_out;
    logic [4:0]   slot_out;

    always_ff @(posedge column_out_clk[c]) begin
      points_out <= column_stage_points[c];
      index_out <= column_stage_index[c];
      slot_out <= slot_stage;
    end

    assign seg_points[256*c +: 256] = points_out;
    assign seg_index[11*c +: 11] = index_out;
    assign seg_slot[5*c +: 5] = slot_out;

    always_ff @(posedge clk) begin
      if (rst) begin
        seg_valid[c] <= 1'b0;
        seg_valid[c+4] <= 1'b0;
      end else begin
        seg_valid[c] <= column_stage_valid[c] & ~column_stage_south[c];
        seg_valid[c+4] <= column_stage_valid[c] & column_stage_south[c];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_ray_out
    chu_clock_gate u_ray_gate (
      .clk(clk),
      .enable(column_stage_valid[2*h] | column_stage_valid[2*h+1]),
      .scan_en(scan_en),
      .gated_clk(ray_out_clk[h])
    );

    logic [181:0] ray_out;

    always_ff @(posedge ray_out_clk[h]) begin
      ray_out <= ray_stage;
    end

    assign seg_ray[182*h +: 182] = ray_out;
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------
  logic delay_busy;

  always_comb begin
    delay_busy = 1'b0;
    for (int s = 0; s < CONTROL_STAGES; s++) begin
      delay_busy = delay_busy | (delay_valid[s] != 4'd0) | delay_close[s];
    end
  end

  assign busy = delay_busy | (column_stage_valid != 4'd0);

endmodule
