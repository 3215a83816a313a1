// Test clock mux wrapper

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic clk_out
);

  // Map to a plain two-input mux cell so that the tree builder sees one cell
  assign clk_out = test_select ? test_clk : functional_clk;

endmodule
