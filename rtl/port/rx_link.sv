// Receive link packet handler

module rx_link (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         beat_valid,
  input  logic [255:0] lane_data,
  input  logic [13:0]  link_start,
  input  logic [1:0]   link_span,
  input  logic         word0_valid,
  input  logic         word0_first,
  input  logic [2:0]   first0_vl,
  input  logic [6:0]   first0_blocks,
  input  logic         first0_credit,
  input  logic         whole_valid,
  input  logic [2:0]   first1_vl,
  input  logic [6:0]   first1_blocks,
  input  logic         first1_credit,
  input  logic [15:0]  link_good,
  output logic [7:0]   rx_cl_write,
  output logic [95:0]  rx_cl_value,
  output logic [95:0]  rx_abr,
  output logic [2:0]   ev_link_err
);

  localparam int BINS = 6;

  // Keep the last two lanes for link packets that span beats
  logic [31:0] last_lanes;

  always_ff @(posedge core_clk) begin
    if (beat_valid) begin
      last_lanes <= lane_data[255:224];
    end
  end

  // Place the starts in an 18-lane window
  // Window position 0 and 1 are lanes 14 and 15 of the last beat, and
  // position w + 2 is lane w of this beat. Starts lie three positions
  // apart, so each bin of three positions holds one packet at most.
  logic [15:0] window_start;
  logic [287:0] window_lane;

  assign window_start = {link_start, link_span[1], link_span[0]};
  assign window_lane = {lane_data, last_lanes};

  // Read the fields of the packet in each bin
  logic [BINS-1:0] bin_valid;
  logic [BINS-1:0] bin_legal;
  logic [1:0]      bin_place [BINS];
  logic [2:0]      bin_vl [BINS];
  logic [11:0]     bin_fctbs [BINS];
  logic [11:0]     bin_fccl [BINS];

  always_comb begin
    logic [31:0] fields;
    logic [1:0] place;
    for (int bin = 0; bin < BINS; bin++) begin
      bin_valid[bin] = 1'b0;
      place = 2'd0;
      fields = window_lane[16*(3*bin) +: 32];
      for (int offset = 0; offset < 3; offset++) begin
        if (3*bin + offset < 16) begin
          if (window_start[3*bin + offset]) begin
            bin_valid[bin] = 1'b1;
            place = 2'(offset);
            fields = window_lane[16*(3*bin + offset) +: 32];
          end
        end
      end
      bin_place[bin] = place;
      bin_legal[bin] = (fields[7:4] < 4'd2) & (fields[23] == 1'b0);
      bin_vl[bin] = fields[22:20];
      bin_fctbs[bin] = {fields[3:0], fields[15:8]};
      bin_fccl[bin] = {fields[19:16], fields[31:24]};
    end
  end

  // Register the bins and the data packets of the beat
  logic [BINS-1:0] bin_valid_q;
  logic [BINS-1:0] bin_legal_q;
  logic [1:0]      bin_place_q [BINS];
  logic [2:0]      bin_vl_q [BINS];
  logic [11:0]     bin_fctbs_q [BINS];
  logic [11:0]     bin_fccl_q [BINS];
  logic [7:0]      early_select_q;
  logic [6:0]      early_blocks_q;
  logic [7:0]      late_select_q;
  logic [6:0]      late_blocks_q;
  logic [7:0]      both_blocks_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bin_valid_q <= '0;
      early_select_q <= '0;
      late_select_q <= '0;
    end else begin
      bin_valid_q <= bin_valid;
      for (int vl = 0; vl < 8; vl++) begin
        early_select_q[vl] <= word0_valid & word0_first & first0_credit & (first0_vl == 3'(vl));
        late_select_q[vl] <= whole_valid & first1_credit & (first1_vl == 3'(vl));
      end
    end
  end

  // Add the two packets' blocks ahead, for a VL that takes both
  always_ff @(posedge core_clk) begin
    bin_legal_q <= bin_legal;
    early_blocks_q <= first0_blocks;
    late_blocks_q <= first1_blocks;
    both_blocks_q <= {1'b0, first0_blocks} + {1'b0, first1_blocks};
    for (int bin = 0; bin < BINS; bin++) begin
      bin_place_q[bin] <= bin_place[bin];
      bin_vl_q[bin] <= bin_vl[bin];
      bin_fctbs_q[bin] <= bin_fctbs[bin];
      bin_fccl_q[bin] <= bin_fccl[bin];
    end
  end

  // Accept the packets whose LPCRC is good
  logic [BINS-1:0] bin_good;
  logic [2:0]      error_count;

  always_comb begin
    logic bin_crc_good;
    error_count = 3'd0;
    for (int bin = 0; bin < BINS; bin++) begin
      bin_crc_good = 1'b0;
      for (int offset = 0; offset < 3; offset++) begin
        if (3*bin + offset < 16 && bin_place_q[bin] == 2'(offset)) begin
          bin_crc_good = link_good[3*bin + offset];
        end
      end
      bin_good[bin] = bin_valid_q[bin] & bin_legal_q[bin] & bin_crc_good;
      error_count = error_count + {2'b00, bin_valid_q[bin] & ~bin_good[bin]};
    end
  end

  // Take the last good packet of each VL
  // A data packet of the beat that is not the first word lies after every
  // link packet but one in bin 0, so bin 0 alone can lie ahead of it.
  logic [7:0]  vl_hit;
  logic [7:0]  vl_after_late;
  logic [11:0] vl_fctbs [8];
  logic [11:0] vl_fccl [8];

  always_comb begin
    for (int vl = 0; vl < 8; vl++) begin
      vl_hit[vl] = 1'b0;
      vl_after_late[vl] = 1'b0;
      vl_fctbs[vl] = '0;
      vl_fccl[vl] = '0;
      for (int bin = 0; bin < BINS; bin++) begin
        if (bin_good[bin] && bin_vl_q[bin] == 3'(vl)) begin
          vl_hit[vl] = 1'b1;
          vl_after_late[vl] = (bin != 0);
          vl_fctbs[vl] = bin_fctbs_q[bin];
          vl_fccl[vl] = bin_fccl_q[bin];
        end
      end
    end
  end

  // Update CL and ABR in wire order
  // Only bin 0 can lie ahead of the late data packet, so its sum with that
  // packet's blocks is formed beside the bin selection.
  logic [11:0] first_late_fctbs;

  assign first_late_fctbs = bin_fctbs_q[0] + {5'd0, late_blocks_q};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_cl_write <= '0;
      rx_abr <= '0;
      ev_link_err <= '0;
    end else begin
      rx_cl_write <= vl_hit;
      ev_link_err <= error_count;
      for (int vl = 0; vl < 8; vl++) begin
        logic [11:0] credit_add;
        case ({early_select_q[vl], late_select_q[vl]})
          2'b11: credit_add = {4'd0, both_blocks_q};
          2'b10: credit_add = {5'd0, early_blocks_q};
          2'b01: credit_add = {5'd0, late_blocks_q};
          default: credit_add = 12'd0;
        endcase
        if (vl_after_late[vl]) begin
          rx_abr[12*vl +: 12] <= vl_fctbs[vl];
        end else if (vl_hit[vl]) begin
          rx_abr[12*vl +: 12] <= late_select_q[vl] ? first_late_fctbs : bin_fctbs_q[0];
        end else begin
          rx_abr[12*vl +: 12] <= rx_abr[12*vl +: 12] + credit_add;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int vl = 0; vl < 8; vl++) begin
      if (vl_hit[vl]) begin
        rx_cl_value[12*vl +: 12] <= vl_fccl[vl];
      end
    end
  end

endmodule
