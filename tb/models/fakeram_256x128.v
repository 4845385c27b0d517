// ---------------------------------------------------------------------------
// fakeram_256x128.v : simulation model of the 256 x 128 SRAM
// ---------------------------------------------------------------------------
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // A write replaces the word and returns the old one on rd_out. With ce_in
  // low rd_out goes unknown, as in the kit's model, so no user relies on it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
