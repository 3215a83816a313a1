// PCS receive input register

module rx_input (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         pcs_rx_valid,
  input  logic [255:0] pcs_rx_data,
  input  logic [15:0]  pcs_rx_dstart,
  input  logic [15:0]  pcs_rx_lstart,
  input  logic [15:0]  pcs_rx_gend,
  input  logic [15:0]  pcs_rx_bend,
  output logic         in_valid,
  output logic [255:0] in_data,
  output logic [15:0]  in_dstart,
  output logic [15:0]  in_lstart,
  output logic [15:0]  in_gend,
  output logic [15:0]  in_bend
);

  // Register the beat at the pins
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pcs_rx_valid;
    end
  end

  // Take the lanes and masks unconditionally, since in_valid qualifies them
  always_ff @(posedge rx_clk) begin
    in_data <= pcs_rx_data;
    in_dstart <= pcs_rx_dstart;
    in_lstart <= pcs_rx_lstart;
    in_gend <= pcs_rx_gend;
    in_bend <= pcs_rx_bend;
  end

endmodule
