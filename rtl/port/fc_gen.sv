// Flow-control packet generator

module fc_gen
  import tx_crc_pkg::*;
(
  input  logic         CORE_CLK,
  input  logic         core_rst_n,

  input  logic [15:0]  cfg_fc_interval,
  input  logic [95:0]  rx_abr,
  input  logic [71:0]  rx_free,

  input  logic         data_start_valid,
  input  logic [2:0]   data_start_vl,
  input  logic [6:0]   data_start_blocks,

  output logic         fc_valid,
  output logic [191:0] fc_data,
  output logic         fc_last,
  input  logic         fc_take
);

  // Count the blocks of the data packets that have started on the link
  // A round carries these counts, not the charged FCTBS, because it goes out
  // ahead of granted packets that have not started. The packer starts no data
  // packet between the two halves of a round, so the counts hold still under
  // a round.
  logic [11:0] sent [8];
  logic [11:0] sent_sum;

  assign sent_sum = sent[data_start_vl] + 12'(data_start_blocks);

  for (genvar v = 0; v < 8; v++) begin : g_sent
    always_ff @(posedge CORE_CLK) begin
      if (!core_rst_n) begin
        sent[v] <= '0;
      end else if (data_start_valid && data_start_vl == 3'(v)) begin
        sent[v] <= sent_sum;
      end
    end
  end

  // Register each VL's credit limit to advertise
  // FREE is at most 511 by its width, so min(FREE, 2048) is FREE itself.
  logic [11:0] limit [8];

  for (genvar v = 0; v < 8; v++) begin : g_limit
    always_ff @(posedge CORE_CLK) begin
      if (!core_rst_n) begin
        limit[v] <= '0;
      end else begin
        limit[v] <= rx_abr[12*v +: 12] + 12'(rx_free[9*v +: 9]);
      end
    end
  end

  // Time the rounds
  logic [15:0] interval_count;
  logic [2:0]  startup_count;
  logic        startup_done;
  logic        interval_due;
  logic        startup_due;

  assign interval_due = cfg_fc_interval != '0 && interval_count >= cfg_fc_interval - 1'b1;
  assign startup_due = !startup_done && startup_count == 3'd7;

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      interval_count <= '0;
      startup_count <= '0;
      startup_done <= 1'b0;
    end else begin
      if (cfg_fc_interval == '0 || interval_due) begin
        interval_count <= '0;
      end else begin
        interval_count <= interval_count + 1'b1;
      end
      if (!startup_done) begin
        startup_count <= startup_count + 1'b1;
      end
      if (startup_due) begin
        startup_done <= 1'b1;
      end
    end
  end

  // Send a round as two halves of four packets
  // A round that falls due while one is waiting is merged into it. The
  // packer gives a waiting data packet its turn after the last half.
  logic half;

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      fc_valid <= 1'b0;
      half <= 1'b0;
    end else begin
      if (fc_take) begin
        half <= !half;
      end
      if (interval_due || startup_due) begin
        fc_valid <= 1'b1;
      end else if (fc_take && half) begin
        fc_valid <= 1'b0;
      end
    end
  end

  assign fc_last = half;

  // Build the half's packets
  for (genvar k = 0; k < 4; k++) begin : g_packet
    logic [3:0]  vl;
    logic [11:0] fctbs;
    logic [11:0] fccl;
    logic [31:0] header;

    assign vl = {1'b0, half, 2'(k)};
    assign fctbs = half ? sent[k+4] : sent[k];
    assign fccl = half ? limit[k+4] : limit[k];
    assign header = {fccl[7:0], vl, fccl[11:8], fctbs[7:0], 4'h0, fctbs[11:8]};
    assign fc_data[48*k +: 48] = {link_crc(header), header};
  end

endmodule
