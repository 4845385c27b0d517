// ---------------------------------------------------------------------------
// chu_reset_sync.sv : reset synchronizer with port block request
// ---------------------------------------------------------------------------
module chu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic port_block,
  output logic rst
);

  logic sample_first;
  logic sample_second;
  logic reset_level_n;
  logic reset_request;

  // Reset sampling
  always_ff @(posedge clk) begin
    sample_first <= rst_n;
    sample_second <= sample_first;
  end

  // The raw port is selected in test so that the tester controls the reset
  // without the synchronizer's latency.
  assign reset_level_n = scan_mode ? rst_n : sample_second;

  // Port block and internal reset
  // The block rises one cycle ahead of the reset and falls with it, so it
  // covers every reset cycle, even of a reset one cycle long.
  always_ff @(posedge clk) begin
    reset_request <= ~reset_level_n;
    port_block <= ~reset_level_n | reset_request;
    rst <= reset_request;
  end

endmodule
