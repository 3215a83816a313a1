// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stage;

  // Sample the raw reset as data, so that every flop keeps a synchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], async_rst_n};
  end

  assign sync_rst_n = stage[STAGES-1];

endmodule
