// ---------------------------------------------------------------------------
// chu_reset_sync.sv : reset synchronizer with port block request
// ---------------------------------------------------------------------------
module chu_reset_sync #(
  parameter int BLOCKS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [BLOCKS-1:0] port_block,
  output logic              rst
);

  logic sample_first;
  logic sample_second;
  logic reset_request;

  // Reset sampling
  // There is no test bypass. Every register resets synchronously, so scan
  // controls the reset through these flops.
  always_ff @(posedge clk) begin
    sample_first <= rst_n;
    sample_second <= sample_first;
  end

  // Port block and internal reset
  // The block rises one cycle ahead of the reset and falls with it, so it
  // covers every reset cycle, even of a reset one cycle long. Each port gets
  // a copy of its own, placed by the port.
  always_ff @(posedge clk) begin
    reset_request <= ~sample_second;
    port_block <= {BLOCKS{~sample_second | reset_request}};
    rst <= reset_request;
  end

endmodule
