// Receive CRC checker

module rx_crc
  import crc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         beat_valid,
  input  logic [255:0] lane_data,
  input  logic [15:0]  crc_lane,
  input  logic [15:0]  crc_vcrc_lane,
  input  logic [15:0]  crc_invert16,
  input  logic [15:0]  crc_invert32,
  input  logic [15:0]  crc_mask_low,
  input  logic [15:0]  crc_mask_vl,
  input  logic [15:0]  crc_mask_high,
  input  logic         crc_carried,
  input  logic         crc_carried_more,
  input  logic         crc_carried_end,
  input  logic         crc_carried_end_lane0,
  input  logic         crc_carried_end_lane1,
  input  logic         crc_carried_icrc,
  input  logic         crc_whole,
  input  logic         crc_whole_icrc,
  input  logic         crc_start,
  input  logic [3:0]   crc_boundary,
  input  logic         crc_boundary_high,
  input  logic         link_start_lane14,
  output logic [15:0]  link_good,
  output logic         carried_vcrc_bad,
  output logic         carried_icrc_bad,
  output logic         whole_vcrc_bad,
  output logic         whole_icrc_bad
);

  localparam logic [1023:0] ICRC_BEAT = icrc_beat_matrix();
  localparam logic [255:0]  VCRC_BEAT = vcrc_beat_matrix();
  localparam logic [31:0]   ICRC_RESIDUE = icrc_residue();
  localparam logic [31:0]   ICRC_SPLIT = icrc_split_residue();

  // Form each lane's CRC inputs
  // ICRC lanes take the variant fields as ones and are zero outside the
  // ICRC's coverage. VCRC lanes are kept whole, because the link packet
  // checks use the same lane terms.
  logic [15:0] icrc_in [16];
  logic [15:0] icrc_flip;
  logic [15:0] vcrc_in [16];

  always_comb begin
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask = {{8{crc_mask_high[i]}}, {4{crc_mask_vl[i]}}, {4{crc_mask_low[i]}}};
      icrc_in[i] = (lane_data[16*i +: 16] | mask) & {16{crc_lane[i] & ~crc_vcrc_lane[i]}};
      icrc_flip[i] = crc_invert32[i] & crc_lane[i] & ~crc_vcrc_lane[i];
      vcrc_in[i] = lane_data[16*i +: 16];
    end
  end

  // Take each lane to the beat end
  // An inverted lane adds the image of an all-ones lane, so the inversion
  // is applied behind the matrix rather than ahead of it.
  logic [31:0] icrc_term [16];
  logic [15:0] vcrc_term [16];
  logic [15:0] vcrc_data [16];

  for (genvar i = 0; i < 16; i++) begin : g_lane
    localparam logic [511:0] ICRC_LANE = icrc_lane_matrix(i);
    localparam logic [255:0] VCRC_LANE = vcrc_lane_matrix(i);
    localparam logic [31:0]  ICRC_ONES = icrc_apply_lane(ICRC_LANE, 16'hFFFF);
    localparam logic [15:0]  VCRC_ONES = vcrc_apply_lane(VCRC_LANE, 16'hFFFF);

    assign icrc_term[i] = icrc_apply_lane(ICRC_LANE, icrc_in[i]) ^ (ICRC_ONES & {32{icrc_flip[i]}});
    assign vcrc_term[i] = vcrc_apply_lane(VCRC_LANE, vcrc_in[i]) ^ (VCRC_ONES & {16{crc_invert16[i]}});
    assign vcrc_data[i] = vcrc_term[i] & {16{crc_lane[i]}};
  end

  // Sum the lanes below the boundary from a tree of pairs
  // The lane sum below lane b is one tree node per set bit of b, so the
  // total and the boundary share one tree.
  logic [31:0] icrc_total;
  logic [31:0] icrc_below;
  logic [31:0] icrc_top;
  logic [15:0] vcrc_total;
  logic [15:0] vcrc_below;
  logic [15:0] vcrc_top;

  always_comb begin
    logic [31:0] icrc_pair [8];
    logic [31:0] icrc_quad [4];
    logic [31:0] icrc_half [2];
    logic [15:0] vcrc_pair [8];
    logic [15:0] vcrc_quad [4];
    logic [15:0] vcrc_half [2];
    for (int j = 0; j < 8; j++) begin
      icrc_pair[j] = icrc_term[2*j] ^ icrc_term[2*j+1];
      vcrc_pair[j] = vcrc_data[2*j] ^ vcrc_data[2*j+1];
    end
    for (int j = 0; j < 4; j++) begin
      icrc_quad[j] = icrc_pair[2*j] ^ icrc_pair[2*j+1];
      vcrc_quad[j] = vcrc_pair[2*j] ^ vcrc_pair[2*j+1];
    end
    for (int j = 0; j < 2; j++) begin
      icrc_half[j] = icrc_quad[2*j] ^ icrc_quad[2*j+1];
      vcrc_half[j] = vcrc_quad[2*j] ^ vcrc_quad[2*j+1];
    end
    icrc_total = icrc_half[0] ^ icrc_half[1];
    vcrc_total = vcrc_half[0] ^ vcrc_half[1];

    icrc_below = ({32{crc_boundary[3]}} & icrc_half[0])
               ^ ({32{crc_boundary[2]}} & icrc_quad[{crc_boundary[3], 1'b0}])
               ^ ({32{crc_boundary[1]}} & icrc_pair[{crc_boundary[3:2], 1'b0}])
               ^ ({32{crc_boundary[0]}} & icrc_term[{crc_boundary[3:1], 1'b0}]);
    vcrc_below = ({16{crc_boundary[3]}} & vcrc_half[0])
               ^ ({16{crc_boundary[2]}} & vcrc_quad[{crc_boundary[3], 1'b0}])
               ^ ({16{crc_boundary[1]}} & vcrc_pair[{crc_boundary[3:2], 1'b0}])
               ^ ({16{crc_boundary[0]}} & vcrc_data[{crc_boundary[3:1], 1'b0}]);

    icrc_top = crc_boundary_high ? icrc_pair[7] : icrc_term[15];
    vcrc_top = crc_boundary_high ? vcrc_pair[7] : vcrc_data[15];
  end

  // Check link packets that lie within the beat
  logic [13:0] link_good_within;

  always_comb begin
    for (int s = 0; s < 14; s++) begin
      link_good_within[s] = (vcrc_term[s] ^ vcrc_term[s+1] ^ vcrc_term[s+2]) == 16'h0;
    end
  end

  // Check link packets that started in the last beat
  logic [15:0] span_term;
  logic [15:0] span_advanced;
  logic [1:0]  link_good_span;
  logic [15:0] link_good_next;

  assign span_advanced = vcrc_apply_beat(VCRC_BEAT, span_term);
  assign link_good_span[0] = (span_advanced ^ vcrc_term[0]) == 16'h0;
  assign link_good_span[1] = (span_advanced ^ vcrc_term[0] ^ vcrc_term[1]) == 16'h0;
  assign link_good_next = {link_good_within, link_good_span};

  always_ff @(posedge core_clk) begin
    if (beat_valid) begin
      span_term <= link_start_lane14 ? (vcrc_term[14] ^ vcrc_term[15]) : vcrc_term[15];
    end
  end

  // Register the lane sums
  logic [31:0] icrc_total_q;
  logic [31:0] icrc_below_q;
  logic [31:0] icrc_top_q;
  logic [15:0] vcrc_total_q;
  logic [15:0] vcrc_below_q;
  logic [15:0] vcrc_top_q;
  logic        step_q;
  logic        carried_q;
  logic        carried_more_q;
  logic        carried_end_q;
  logic        carried_end_lane0_q;
  logic        carried_end_lane1_q;
  logic        carried_icrc_q;
  logic        whole_q;
  logic        whole_icrc_q;
  logic        start_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_q <= 1'b0;
      link_good <= '0;
    end else begin
      step_q <= beat_valid;
      link_good <= link_good_next;
    end
  end

  always_ff @(posedge core_clk) begin
    icrc_total_q <= icrc_total;
    icrc_below_q <= icrc_below;
    icrc_top_q <= icrc_top;
    vcrc_total_q <= vcrc_total;
    vcrc_below_q <= vcrc_below;
    vcrc_top_q <= vcrc_top;
    carried_q <= crc_carried;
    carried_more_q <= crc_carried_more;
    carried_end_q <= crc_carried_end;
    carried_end_lane0_q <= crc_carried_end_lane0;
    carried_end_lane1_q <= crc_carried_end_lane1;
    carried_icrc_q <= crc_carried_icrc;
    whole_q <= crc_whole;
    whole_icrc_q <= crc_whole_icrc;
    start_q <= crc_start;
  end

  // Split the beat into its packet segments
  logic [31:0] icrc_carried_segment;
  logic [31:0] icrc_whole_segment;
  logic [31:0] icrc_start_segment;
  logic [15:0] vcrc_carried_segment;
  logic [15:0] vcrc_whole_segment;
  logic [15:0] vcrc_start_segment;

  always_comb begin
    if (whole_q | start_q) begin
      icrc_carried_segment = icrc_below_q;
      vcrc_carried_segment = vcrc_below_q;
    end else begin
      icrc_carried_segment = icrc_total_q;
      vcrc_carried_segment = vcrc_total_q;
    end

    if (carried_q & start_q) begin
      icrc_whole_segment = icrc_total_q ^ icrc_below_q ^ icrc_top_q;
      vcrc_whole_segment = vcrc_total_q ^ vcrc_below_q ^ vcrc_top_q;
    end else if (carried_q) begin
      icrc_whole_segment = icrc_total_q ^ icrc_below_q;
      vcrc_whole_segment = vcrc_total_q ^ vcrc_below_q;
    end else if (start_q) begin
      icrc_whole_segment = icrc_below_q;
      vcrc_whole_segment = vcrc_below_q;
    end else begin
      icrc_whole_segment = icrc_total_q;
      vcrc_whole_segment = vcrc_total_q;
    end

    if (carried_q & whole_q) begin
      icrc_start_segment = icrc_top_q;
      vcrc_start_segment = vcrc_top_q;
    end else if (carried_q | whole_q) begin
      icrc_start_segment = icrc_total_q ^ icrc_below_q;
      vcrc_start_segment = vcrc_total_q ^ vcrc_below_q;
    end else begin
      icrc_start_segment = icrc_total_q;
      vcrc_start_segment = vcrc_total_q;
    end
  end

  // Advance the open packet's registers by one beat
  logic [31:0] icrc_state;
  logic [15:0] vcrc_state;
  logic [31:0] icrc_advanced;
  logic [15:0] vcrc_advanced;

  assign icrc_advanced = icrc_apply_beat(ICRC_BEAT, icrc_state);
  assign vcrc_advanced = vcrc_apply_beat(VCRC_BEAT, vcrc_state);

  always_ff @(posedge core_clk) begin
    if (step_q) begin
      if (carried_more_q) begin
        icrc_state <= icrc_advanced ^ icrc_total_q;
        vcrc_state <= vcrc_advanced ^ vcrc_total_q;
      end else begin
        icrc_state <= icrc_start_segment;
        vcrc_state <= vcrc_start_segment;
      end
    end
  end

  // Check the packets that end in this beat
  logic [31:0] icrc_carried_check;
  logic [15:0] vcrc_carried_check;

  always_comb begin
    if (carried_end_lane0_q) begin
      icrc_carried_check = icrc_state ^ ICRC_RESIDUE;
    end else if (carried_end_lane1_q) begin
      icrc_carried_check = icrc_advanced ^ icrc_carried_segment ^ ICRC_SPLIT;
    end else begin
      icrc_carried_check = icrc_advanced ^ icrc_carried_segment;
    end
    vcrc_carried_check = vcrc_advanced ^ vcrc_carried_segment;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      carried_vcrc_bad <= 1'b0;
      carried_icrc_bad <= 1'b0;
      whole_vcrc_bad <= 1'b0;
      whole_icrc_bad <= 1'b0;
    end else begin
      carried_vcrc_bad <= carried_end_q & (|vcrc_carried_check);
      carried_icrc_bad <= carried_end_q & carried_icrc_q & (|icrc_carried_check);
      whole_vcrc_bad <= whole_q & (|vcrc_whole_segment);
      whole_icrc_bad <= whole_q & whole_icrc_q & (|icrc_whole_segment);
    end
  end

endmodule
