// ---------------------------------------------------------------------------
// chu_bank.sv : one segment bank, SRAM pair and its registers
// ---------------------------------------------------------------------------
module chu_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [7:0]   wr_row,
  input  logic [247:0] wr_data,
  input  logic         rd_valid,
  input  logic [7:0]   rd_row,
  output logic         rd_data_valid,
  output logic [255:0] rd_data
);

  logic         write_clk;
  logic         access_clk;
  logic         read_clk;
  logic         access;

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [247:0] write_data;
  logic [255:0] segment;
  logic [127:0] low_rdata;
  logic [127:0] high_rdata;
  logic         read_address_valid;
  logic         read_output_valid;

  // Clock gates
  assign access = wr_valid | rd_valid;

  chu_clock_gate u_write_gate (
    .clk(clk),
    .enable(wr_valid),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  chu_clock_gate u_access_gate (
    .clk(clk),
    .enable(access),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  chu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_output_valid),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  // SRAM input registers
  // A fill write and a read never meet here, since the fill and candidate
  // paths exclude each other. The write would win.
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      read_address_valid <= 1'b0;
    end else begin
      sram_ce <= access;
      sram_we <= wr_valid;
      read_address_valid <= rd_valid & ~wr_valid;
    end
  end

  always_ff @(posedge access_clk) begin
    sram_addr <= wr_valid ? wr_row : rd_row;
  end

  always_ff @(posedge write_clk) begin
    write_data <= wr_data;
  end

  // Stored segment
  // A segment is kept as P1, the sixths of the chords P2 - P0 and P3 - P1,
  // and P2. The crossbar forms the inner control points on the way out.
  assign segment = {8'd0, write_data};

  // SRAM pair
  // Points 0 and 1 go to the first macro, points 2 and 3 to the second.
  chu_sram_256x128 u_sram_low (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(segment[127:0]),
    .rdata(low_rdata)
  );

  chu_sram_256x128 u_sram_high (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(segment[255:128]),
    .rdata(high_rdata)
  );

  // Read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_output_valid <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_output_valid <= read_address_valid;
      rd_data_valid <= read_output_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    rd_data <= {high_rdata, low_rdata};
  end

  // Exclusion of fill writes and reads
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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) ~(wr_valid & rd_valid))
    else $error("chu_bank: read of row %0d met a fill write", rd_row);
`endif

endmodule
