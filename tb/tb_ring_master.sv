// Register ring master pins

`timescale 1ns/1ps

module tb_ring_master (
  input  logic       ring_clk,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  import stadel_tb_pkg::*;

  initial begin
    ring_in_data = 0;
    ring_in_frame = 0;
  end

  // Sample the returning byte at the edge, drive the next one at the falling edge
  always @(posedge ring_clk) begin
    if (ring != null) ring.edge_sample(ring_out_data, ring_out_frame);
  end

  always @(negedge ring_clk) begin
    if (ring != null) begin
      ring_in_data = ring.next_data;
      ring_in_frame = ring.next_frame;
    end
  end

endmodule
