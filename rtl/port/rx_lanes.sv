// Receive lane decoder

module rx_lanes
  import stadel_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [80:0]  cfg_region_blocks,
  input  logic         fifo_valid,
  input  logic         fifo_cut,
  input  logic [255:0] fifo_data,
  input  logic [15:0]  fifo_dstart,
  input  logic [15:0]  fifo_lstart,
  input  logic [15:0]  fifo_gend,
  input  logic [15:0]  fifo_bend,
  output logic         beat_valid,
  output logic [255:0] lane_data,
  output logic         word0_valid,
  output logic [3:0]   word0_phase,
  output logic         word0_first,
  output logic         word0_last,
  output logic         word0_nodata,
  output logic         word1_valid,
  output logic [3:0]   carried_end_lane,
  output logic         carried_bad_end,
  output logic         carried_cut,
  output logic         whole_valid,
  output logic [1:0]   whole_shift,
  output logic [3:0]   whole_end_lane,
  output logic         whole_bad_end,
  output logic [3:0]   first0_vl,
  output logic [10:0]  first0_pktlen,
  output logic [6:0]   first0_blocks,
  output logic [3:0]   first0_region,
  output logic         first0_drop_vl,
  output logic         first0_drop_length,
  output logic         first0_credit,
  output logic [3:0]   first1_vl,
  output logic [10:0]  first1_pktlen,
  output logic [6:0]   first1_blocks,
  output logic [3:0]   first1_region,
  output logic         first1_drop_vl,
  output logic         first1_credit,
  output logic [1:0]   short_count,
  output logic         protocol_error,
  output logic [15:0]  crc_lane,
  output logic [15:0]  crc_vcrc_lane,
  output logic [15:0]  crc_invert16,
  output logic [15:0]  crc_invert32,
  output logic [15:0]  crc_mask_low,
  output logic [15:0]  crc_mask_vl,
  output logic [15:0]  crc_mask_high,
  output logic         crc_carried,
  output logic         crc_carried_more,
  output logic         crc_carried_end,
  output logic         crc_carried_end_lane0,
  output logic         crc_carried_end_lane1,
  output logic         crc_carried_icrc,
  output logic         crc_whole,
  output logic         crc_whole_icrc,
  output logic         crc_start,
  output logic [3:0]   crc_boundary,
  output logic         crc_boundary_high,
  output logic [14:0]  link_start,
  output logic [1:0]   link_span
);

  // Lanes at or above the set bits of a mask
  function automatic logic [15:0] at_or_above(input logic [15:0] mask);
    logic [15:0] result;
    result = mask;
    for (int distance = 1; distance < 16; distance = 2 * distance) begin
      result = result | (result << distance);
    end
    return result;
  endfunction

  // Lowest set bit of a lane mask
  function automatic logic [15:0] lowest(input logic [15:0] mask);
    return mask & ~(at_or_above(mask) << 1);
  endfunction

  // Lane number of a one-hot mask
  function automatic logic [3:0] lane_of(input logic [15:0] onehot);
    logic [3:0] lane;
    lane = '0;
    for (int i = 0; i < 16; i++) begin
      lane = lane | ({4{onehot[i]}} & 4'(i));
    end
    return lane;
  endfunction

  // Pick the LNH field of the lane in a one-hot mask
  function automatic logic [1:0] lnh_pick(input logic [255:0] data, input logic [15:0] onehot);
    logic [1:0] value;
    value = '0;
    for (int i = 0; i < 16; i++) begin
      value = value | (data[16*i+8 +: 2] & {2{onehot[i]}});
    end
    return value;
  endfunction

  // Find where a data packet is open ahead of each lane
  // Bit i covers the lanes below lane i and bit 16 the whole beat. The scan
  // is written as a parallel prefix to keep it shallow.
  function automatic logic [16:0] open_ahead(input logic open_in, input logic [15:0] opens,
                                             input logic [15:0] closes);
    logic [15:0] open_out;
    logic [15:0] pass;
    logic [16:0] result;
    open_out = opens & ~closes;
    pass = ~closes;
    for (int distance = 1; distance < 16; distance = 2 * distance) begin
      for (int i = 15; i >= distance; i--) begin
        open_out[i] = open_out[i] | (pass[i] & open_out[i - distance]);
        pass[i] = pass[i] & pass[i - distance];
      end
    end
    result[0] = open_in;
    for (int i = 0; i < 16; i++) begin
      result[i + 1] = open_out[i] | (pass[i] & open_in);
    end
    return result;
  endfunction

  // Error check stage
  // Only the protocol error check and the state that it feeds back (open
  // packets and the discard window) close in the cycle of the FIFO read.
  // The decode stage works on its registers a cycle later.
  logic        open_data;
  logic        open_link;
  logic        open_link_late;
  logic        discard;

  // Apply the discard window
  // The FIFO clears the masks in a cycle without a beat, so a cut arrives
  // with all masks zero.
  logic        step;
  logic [15:0] window;
  logic [15:0] data_starts;
  logic [15:0] link_starts;
  logic [15:0] good_ends;
  logic [15:0] bad_ends;
  logic [15:0] ends;
  logic        any_start;

  assign step = fifo_valid | fifo_cut;
  assign window = discard ? at_or_above(fifo_dstart | fifo_lstart) : 16'hFFFF;
  assign data_starts = fifo_dstart & window;
  assign link_starts = fifo_lstart & window;
  assign good_ends = fifo_gend & window;
  assign bad_ends = fifo_bend & window;
  assign ends = good_ends | bad_ends;
  assign any_start = |(fifo_dstart | fifo_lstart);

  // Find the first two starts and the end of each packet
  // The kept lanes lie below the first error, so the lowest bit of a mask
  // among them is the mask's lowest bit if that bit is kept. These are
  // therefore found without the kept mask, which the decode applies.
  logic [15:0] above_first;
  logic [15:0] above_second;
  logic [15:0] first_start;
  logic [15:0] second_start;
  logic [15:0] first_end;
  logic [15:0] second_end;
  logic [15:0] lowest_end;

  assign above_first = at_or_above(data_starts);
  assign above_second = at_or_above(data_starts & (above_first << 1));
  assign first_start = data_starts & ~(above_first << 1);
  assign second_start = above_second & ~(above_second << 1);
  assign first_end = lowest(ends & above_first & ~above_second);
  assign second_end = lowest(ends & above_second);
  assign lowest_end = lowest(ends);

  // Find protocol errors
  logic [15:0] link_cover;
  logic [16:0] open_ahead_of;
  logic [15:0] error_lane;
  logic [15:0] kept;
  logic        error_any;

  assign link_cover = (link_starts << 1) | (link_starts << 2)
                    | {14'h0, open_link & open_link_late, open_link};
  assign open_ahead_of = open_ahead(open_data, data_starts, ends);

  always_comb begin
    logic open_here;
    logic two_starts_below;
    for (int i = 0; i < 16; i++) begin
      open_here = data_starts[i] | open_ahead_of[i];
      two_starts_below = (i > 0) ? above_second[(i + 15) % 16] : 1'b0;
      error_lane[i] = (data_starts[i] & (open_ahead_of[i] | link_cover[i] | link_starts[i] | two_starts_below))
                    | (link_starts[i] & (open_ahead_of[i] | link_cover[i]))
                    | (ends[i] & ~open_here)
                    | (good_ends[i] & bad_ends[i]);
    end
  end

  assign kept = ~at_or_above(error_lane);
  assign error_any = |error_lane;

  // Update the error check state
  // Without an error every lane is kept, so the packet left open at the
  // beat end is the one that the prefix carries out of lane 15.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_data <= 1'b0;
      open_link <= 1'b0;
      open_link_late <= 1'b0;
      discard <= 1'b1;
    end else if (step) begin
      open_data <= open_ahead_of[16] & ~error_any & ~fifo_cut;
      open_link <= (link_starts[14] | link_starts[15]) & ~error_any;
      open_link_late <= link_starts[15] & kept[15];
      discard <= fifo_cut | error_any | (discard & ~any_start);
    end
  end

  // Register the checked beat for the decode stage
  logic         checked_beat;
  logic         checked_step;
  logic         checked_cut;
  logic         checked_error;
  logic         checked_carried;
  logic         checked_link;
  logic         checked_link_late;
  logic [15:0]  checked_kept;
  logic [15:0]  checked_ends;
  logic [15:0]  checked_link_starts;
  logic [15:0]  checked_bad_ends;
  logic [15:0]  checked_cut_marks;
  logic [15:0]  checked_first_start;
  logic [15:0]  checked_second_start;
  logic [15:0]  checked_first_end;
  logic [15:0]  checked_second_end;
  logic [15:0]  checked_lowest_end;
  logic [255:0] checked_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checked_beat <= 1'b0;
      checked_step <= 1'b0;
      checked_cut <= 1'b0;
      checked_error <= 1'b0;
    end else begin
      checked_beat <= fifo_valid;
      checked_step <= step;
      checked_cut <= fifo_cut;
      checked_error <= error_any;
    end
  end

  always_ff @(posedge core_clk) begin
    checked_carried <= open_data;
    checked_link <= open_link;
    checked_link_late <= open_link_late;
    checked_kept <= kept;
    checked_ends <= ends & kept;
    checked_link_starts <= link_starts & kept;
    checked_bad_ends <= bad_ends;
    checked_cut_marks <= fifo_dstart | fifo_lstart | (fifo_gend & fifo_bend);
    checked_first_start <= first_start;
    checked_second_start <= second_start;
    checked_first_end <= first_end;
    checked_second_end <= second_end;
    checked_lowest_end <= lowest_end;
  end

  logic checked_data_clk;

  clock_gate u_checked_data_gate (
    .clk        (core_clk),
    .enable     (fifo_valid),
    .test_enable(scan_en),
    .gated_clk  (checked_data_clk)
  );

  always_ff @(posedge checked_data_clk) begin
    checked_data <= fifo_data;
  end

  // Decode stage
  // Open packet state of the decode, one beat behind the error check
  logic [3:0]  open_phase;
  logic        open_first;
  logic [1:0]  open_lnh;
  logic [15:0] pending_offset1;
  logic [15:0] pending_offset4;
  logic [15:0] pending_offset5;
  logic [15:0] pending_offset6;
  logic [15:0] pending_offset7;
  logic [15:0] pending_offset26;
  logic [15:0] later_offset26;

  // Keep lanes ahead of the first error
  logic [15:0] kept_ends;
  logic [15:0] kept_link_starts;

  assign kept_ends = checked_ends;
  assign kept_link_starts = checked_link_starts;

  // Keep link packets that end ahead of the first error
  logic [14:0] link_complete;

  assign link_complete = kept_link_starts[14:0] & {~checked_error, checked_kept[15:2]};

  // Find the continuing packet's end
  logic        carried;
  logic [15:0] carried_end_onehot;
  logic [3:0]  carried_end;
  logic        carried_ends;
  logic        carried_cut_now;
  logic [15:0] carried_lanes;

  assign carried = checked_carried;
  assign carried_end_onehot = checked_lowest_end & checked_kept;
  assign carried_end = lane_of(carried_end_onehot);
  assign carried_ends = carried & (|kept_ends);
  assign carried_cut_now = carried & ~carried_ends & (checked_error | checked_cut);
  assign carried_lanes = {16{carried}} & checked_kept & ~(at_or_above(kept_ends) << 1);

  // Split the packets that start in this beat
  logic [15:0] start_a;
  logic [15:0] start_b;
  logic [15:0] above_a;
  logic [15:0] above_b;
  logic [15:0] end_a;
  logic [15:0] end_b;
  logic [15:0] lanes_a;
  logic [15:0] lanes_b;
  logic [3:0]  start_a_lane;
  logic [3:0]  start_b_lane;
  logic [3:0]  end_a_lane;
  logic [3:0]  end_b_lane;
  logic        has_a;
  logic        has_b;
  logic        ends_a;
  logic        ends_b;
  logic        long_a;
  logic        long_b;
  logic [1:0]  lnh_a;
  logic [1:0]  lnh_b;

  assign start_a = checked_first_start & checked_kept;
  assign start_b = checked_second_start & checked_kept;
  assign above_a = at_or_above(start_a);
  assign above_b = at_or_above(start_b);
  assign end_a = checked_first_end & checked_kept;
  assign end_b = checked_second_end & checked_kept;
  assign lanes_a = above_a & ~above_b & ~(at_or_above(end_a) << 1) & checked_kept;
  assign lanes_b = above_b & ~(at_or_above(end_b) << 1) & checked_kept;
  assign start_a_lane = lane_of(start_a);
  assign start_b_lane = lane_of(start_b);
  assign end_a_lane = lane_of(end_a);
  assign end_b_lane = lane_of(end_b);
  assign has_a = |start_a;
  assign has_b = |start_b;
  assign ends_a = |end_a;
  assign ends_b = |end_b;

  // A segment of 13 lanes or more ends 12 or more lanes above its start
  assign long_a = |(end_a & (above_a << 12));
  assign long_b = |(end_b & (above_b << 12));

  assign lnh_a = lnh_pick(checked_data, start_a);
  assign lnh_b = lnh_pick(checked_data, start_b);

  // Classify the segments
  logic        whole_a;
  logic        whole_b;
  logic        whole;
  logic        start_is_a;
  logic        start_is_b;
  logic        start;
  logic [3:0]  whole_start;
  logic [3:0]  whole_end;
  logic [3:0]  start_lane;
  logic [1:0]  start_lnh;
  logic        whole_icrc;
  logic [1:0]  shorts;

  assign whole_a = has_a & long_a;
  assign whole_b = has_b & long_b;
  assign whole = whole_a | whole_b;
  assign whole_start = whole_a ? start_a_lane : start_b_lane;
  assign whole_end = whole_a ? end_a_lane : end_b_lane;
  assign whole_icrc = whole_a ? lnh_a[1] : lnh_b[1];
  assign start_is_b = has_b & ~ends_b & ~checked_error;
  assign start_is_a = has_a & ~ends_a & ~has_b & ~checked_error;
  assign start = start_is_a | start_is_b;
  assign start_lane = start_is_b ? start_b_lane : start_a_lane;
  assign start_lnh = start_is_b ? lnh_b : lnh_a;
  assign shorts = {1'b0, ends_a & ~long_a} + {1'b0, ends_b & ~long_b};

  // Form the words of the continuing packet
  logic       lane0_start;
  logic       phase_zero;
  logic       carried_kept_at_phase;
  logic       carried_in_first_word;
  logic       carried_second_word;

  assign lane0_start = start_is_a & start_a[0];
  assign phase_zero = (open_phase == 4'd0);
  assign carried_kept_at_phase = checked_kept[open_phase] & ~checked_cut;
  assign carried_in_first_word = (carried_ends & (carried_end < open_phase)) | (carried_cut_now & ~carried_kept_at_phase);
  assign carried_second_word = ~phase_zero & ((carried_ends & (carried_end >= open_phase)) | (carried_cut_now & carried_kept_at_phase));

  // Read the header of each packet at its first word
  // The continuing packet's header lies in the last beat, except its length
  // field when it started on lane 14 or 15.
  logic [3:0]  head0_vl;
  logic [10:0] head0_pktlen;
  logic [3:0]  head1_vl;
  logic [10:0] head1_pktlen;
  logic [6:0]  head1_blocks;
  logic        head1_credit;

  always_comb begin
    logic [511:0] span;
    span = {checked_data, lane_data};
    if (carried) begin
      head0_vl = span[16*open_phase + 4 +: 4];
      head0_pktlen = {span[16*(5'(open_phase) + 5'd2) +: 3], span[16*(5'(open_phase) + 5'd2) + 8 +: 8]};
    end else begin
      head0_vl = checked_data[7:4];
      head0_pktlen = {checked_data[34:32], checked_data[47:40]};
    end
  end

  // Map a VL to its region and check the drop rules
  logic [8:0] region_empty;

  for (genvar region = 0; region < 9; region++) begin : g_region_empty
    assign region_empty[region] = (cfg_region_blocks[9*region +: 9] == 9'd0);
  end

  function automatic logic [3:0] region_of(input logic [3:0] vl);
    if (vl[3] == 1'b0) begin
      return vl;
    end else if (vl == 4'd15) begin
      return 4'd8;
    end else begin
      return 4'd15;
    end
  endfunction

  function automatic logic no_region(input logic [3:0] region, input logic [8:0] empty);
    if (region > 4'd8) begin
      return 1'b1;
    end else begin
      return empty[region];
    end
  endfunction

  function automatic logic length_bad(input logic [10:0] pktlen);
    return (pktlen < 11'(PKTLEN_MIN)) | (pktlen > 11'(PKTLEN_MAX));
  endfunction

  // Check the header at each lane where a whole packet can start
  // A whole packet has 13 lanes or more, so it starts on lane 0 to 3. The
  // checks run on all four while the beat is decoded, and the start lane
  // picks one at the end.
  logic [3:0]  candidate_vl [4];
  logic [10:0] candidate_pktlen [4];
  logic [3:0]  candidate_region [4];
  logic [3:0]  candidate_drop_vl;
  logic [6:0]  candidate_blocks [4];
  logic [3:0]  candidate_credit;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      candidate_vl[lane] = checked_data[16*lane + 4 +: 4];
      candidate_pktlen[lane] = {checked_data[16*lane + 32 +: 3], checked_data[16*lane + 40 +: 8]};
      candidate_region[lane] = region_of(candidate_vl[lane]);
      candidate_drop_vl[lane] = no_region(candidate_region[lane], region_empty) | length_bad(candidate_pktlen[lane]);
      candidate_blocks[lane] = blocks_of(candidate_pktlen[lane]);
      candidate_credit[lane] = ~candidate_vl[lane][3] & ~candidate_drop_vl[lane];
    end
    head1_vl = candidate_vl[whole_start[1:0]];
    head1_pktlen = candidate_pktlen[whole_start[1:0]];
    head1_blocks = candidate_blocks[whole_start[1:0]];
    head1_credit = candidate_credit[whole_start[1:0]];
  end

  logic [3:0] region0;
  logic [3:0] region1;
  logic       drop_vl0;
  logic       drop_vl1;
  logic       drop_length0;

  assign region0 = region_of(head0_vl);
  assign region1 = candidate_region[whole_start[1:0]];
  assign drop_vl0 = no_region(region0, region_empty) | length_bad(head0_pktlen);
  assign drop_vl1 = candidate_drop_vl[whole_start[1:0]];

  // Drop a packet cut before its first word is complete
  // The lanes below the start lane complete the carried packet's first word,
  // so a cut at or above them leaves a packet that is decided as usual and,
  // if stored, closed bad. Only a start or a lane with both ends can cut an
  // open packet, so the raw masks stand in for the error scan here to keep
  // the term short. The assertion below holds that equivalence.
  logic [15:0] first_word_lanes;
  logic        first_word_cut;

  assign first_word_lanes = ~(16'hFFFF << open_phase);
  assign first_word_cut = checked_cut | (|(checked_cut_marks & first_word_lanes));
  assign drop_length0 = carried & open_first
                      & ((carried_ends & ((5'(carried_end) + 5'd4) < 5'(open_phase)))
                         | (~carried_ends & first_word_cut));

  // The checks below wait 16 cycles from the start, by which the first reset
  // has reached this state. Gate-level runs start from random state.
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || $past(1'b1, 16) !== 1'b1)
                   !(carried & ~carried_ends & first_word_cut & ~carried_cut_now));

  // Locate the ICRC variant fields of each packet
  logic [15:0] carried_offset4;
  logic [15:0] carried_offset5;
  logic [15:0] carried_offset6;
  logic [15:0] carried_offset7;
  logic [15:0] carried_offset26;
  logic [15:0] start_segment_a;
  logic [15:0] start_segment_b;
  logic [15:0] lanes_segment_a;
  logic [15:0] lanes_segment_b;
  logic        grh_carried;
  logic        bth_carried;
  logic        grh_a;
  logic        bth_a;
  logic        grh_b;
  logic        bth_b;
  logic [15:0] mask_low;
  logic [15:0] mask_vl;
  logic [15:0] mask_high;

  assign carried_offset4 = pending_offset4 & carried_lanes;
  assign carried_offset5 = pending_offset5 & carried_lanes;
  assign carried_offset6 = pending_offset6 & carried_lanes;
  assign carried_offset7 = pending_offset7 & carried_lanes;
  assign carried_offset26 = pending_offset26 & carried_lanes;
  assign start_segment_a = (whole_a | start_is_a) ? start_a : 16'h0;
  assign start_segment_b = (whole_b | start_is_b) ? start_b : 16'h0;
  assign lanes_segment_a = (whole_a | start_is_a) ? lanes_a : 16'h0;
  assign lanes_segment_b = (whole_b | start_is_b) ? lanes_b : 16'h0;
  assign grh_carried = (open_lnh == 2'b11);
  assign bth_carried = (open_lnh == 2'b10);
  assign grh_a = (lnh_a == 2'b11);
  assign bth_a = (lnh_a == 2'b10);
  assign grh_b = (lnh_b == 2'b11);
  assign bth_b = (lnh_b == 2'b10);

  always_comb begin
    logic [15:0] a4;
    logic [15:0] a5;
    logic [15:0] a6;
    logic [15:0] a7;
    logic [15:0] b4;
    logic [15:0] b5;
    logic [15:0] b6;
    logic [15:0] b7;
    a4 = (start_segment_a << 4) & lanes_segment_a;
    a5 = (start_segment_a << 5) & lanes_segment_a;
    a6 = (start_segment_a << 6) & lanes_segment_a;
    a7 = (start_segment_a << 7) & lanes_segment_a;
    b4 = (start_segment_b << 4) & lanes_segment_b;
    b5 = (start_segment_b << 5) & lanes_segment_b;
    b6 = (start_segment_b << 6) & lanes_segment_b;
    b7 = (start_segment_b << 7) & lanes_segment_b;
    mask_low = ({16{grh_carried}} & (carried_offset4 | carried_offset5 | carried_offset26))
             | ({16{bth_carried}} & carried_offset6)
             | ({16{grh_a}} & (a4 | a5)) | ({16{bth_a}} & a6)
             | ({16{grh_b}} & (b4 | b5)) | ({16{bth_b}} & b6);
    mask_vl = start_segment_a | start_segment_b
            | ({16{grh_carried}} & (carried_offset5 | carried_offset26))
            | ({16{bth_carried}} & carried_offset6)
            | ({16{grh_a}} & a5) | ({16{bth_a}} & a6)
            | ({16{grh_b}} & b5) | ({16{bth_b}} & b6);
    mask_high = ({16{grh_carried}} & (carried_offset4 | carried_offset5 | carried_offset7))
              | ({16{grh_a}} & (a4 | a5 | a7))
              | ({16{grh_b}} & (b4 | b5 | b7));
  end

  // Mark the lanes of each CRC
  logic [15:0] segment_lanes;
  logic [15:0] segment_starts;
  logic [15:0] vcrc_lanes;
  logic [15:0] invert16;
  logic [15:0] invert32;

  assign segment_lanes = carried_lanes | lanes_segment_a | lanes_segment_b;
  assign segment_starts = start_segment_a | start_segment_b;
  assign vcrc_lanes = kept_ends & segment_lanes;
  assign invert16 = segment_starts | vcrc_lanes | kept_link_starts | (kept_link_starts << 2)
                  | {14'h0, checked_link & checked_link_late, checked_link & ~checked_link_late};
  assign invert32 = segment_starts
                  | (((segment_starts << 1) | (pending_offset1 & carried_lanes)
                      | (vcrc_lanes >> 1) | (vcrc_lanes >> 2)) & segment_lanes);

  // Carry the variant field lanes of the open packet
  logic [15:0] start_onehot;
  logic [15:0] carry_offset1;
  logic [15:0] carry_offset4;
  logic [15:0] carry_offset5;
  logic [15:0] carry_offset6;
  logic [15:0] carry_offset7;
  logic [15:0] carry_offset26;
  logic [15:0] carry_later26;

  assign start_onehot = start_is_b ? start_b : start_a;

  // Find which start lanes carry byte 52 inside the ICRC's coverage
  // Byte 52 is the ICRC's first byte at PktLen 14, so its mask needs PktLen
  // 15 or more. The length lies two lanes above the start, in the next beat
  // for a start on lane 14 or 15, so those two are judged a beat later.
  logic [15:0] covers52;
  logic [1:0]  covers52_next;

  function automatic logic pktlen_covers52(input logic [255:0] data, input int lane);
    logic [10:0] pktlen;
    pktlen = {data[16*lane +: 3], data[16*lane + 8 +: 8]};
    return pktlen >= 11'd15;
  endfunction

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      covers52[s] = (s + 2 <= 15) ? pktlen_covers52(checked_data, (s + 2) % 16) : 1'b1;
    end
    covers52_next[0] = pktlen_covers52(checked_data, 0);
    covers52_next[1] = pktlen_covers52(checked_data, 1);
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      carry_offset1[j] = (j + 15 <= 15) ? start_onehot[(j + 15) % 16] : 1'b0;
      carry_offset4[j] = (j + 12 <= 15) ? start_onehot[(j + 12) % 16] : 1'b0;
      carry_offset5[j] = (j + 11 <= 15) ? start_onehot[(j + 11) % 16] : 1'b0;
      carry_offset6[j] = (j + 10 <= 15) ? start_onehot[(j + 10) % 16] : 1'b0;
      carry_offset7[j] = (j + 9 <= 15) ? start_onehot[(j + 9) % 16] : 1'b0;
      carry_offset26[j] = (j >= 10) ? start_onehot[(j + 6) % 16] & covers52[(j + 6) % 16] : 1'b0;
      carry_later26[j] = (j + 6 <= 15) ? start_onehot[(j + 6) % 16] & covers52[(j + 6) % 16] : 1'b0;
    end
  end

  // Update the open packet state
  logic carried_more;

  assign carried_more = carried & ~carried_ends & ~carried_cut_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_phase <= 4'd0;
      open_first <= 1'b0;
      open_lnh <= 2'd0;
      pending_offset1 <= '0;
      pending_offset4 <= '0;
      pending_offset5 <= '0;
      pending_offset6 <= '0;
      pending_offset7 <= '0;
      pending_offset26 <= '0;
      later_offset26 <= '0;
    end else if (checked_step) begin
      if (start) begin
        open_phase <= start_lane;
        open_lnh <= start_lnh;
      end
      open_first <= start & (start_lane != 4'd0);
      if (start) begin
        pending_offset1 <= carry_offset1;
        pending_offset4 <= carry_offset4;
        pending_offset5 <= carry_offset5;
        pending_offset6 <= carry_offset6;
        pending_offset7 <= carry_offset7;
        pending_offset26 <= carry_offset26;
        later_offset26 <= carry_later26;
      end else begin
        pending_offset1 <= '0;
        pending_offset4 <= '0;
        pending_offset5 <= '0;
        pending_offset6 <= '0;
        pending_offset7 <= '0;
        pending_offset26 <= carried_more ? (later_offset26 & {6'h3F, covers52_next, 8'hFF}) : '0;
        later_offset26 <= '0;
      end
    end
  end

  // Register the beat behind a clock gate
  logic data_clk;

  clock_gate u_data_gate (
    .clk        (core_clk),
    .enable     (checked_beat),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lane_data <= checked_data;
  end

  // Register the decode
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      word0_valid <= 1'b0;
      word1_valid <= 1'b0;
      whole_valid <= 1'b0;
      short_count <= 2'd0;
      protocol_error <= 1'b0;
      crc_carried <= 1'b0;
      crc_carried_more <= 1'b0;
      crc_carried_end <= 1'b0;
      crc_whole <= 1'b0;
      crc_start <= 1'b0;
      link_start <= '0;
      link_span <= '0;
    end else begin
      beat_valid <= checked_beat;
      word0_valid <= checked_step & (carried | lane0_start);
      word1_valid <= carried & carried_second_word;
      whole_valid <= whole;
      short_count <= shorts;
      protocol_error <= checked_error;
      crc_carried <= carried & checked_step;
      crc_carried_more <= carried_more & checked_step;
      crc_carried_end <= carried_ends;
      crc_whole <= whole;
      crc_start <= start;
      link_start <= link_complete;
      link_span <= {checked_beat & checked_link & checked_link_late & checked_kept[1], checked_beat & checked_link & ~checked_link_late & checked_kept[0]};
    end
  end

  always_ff @(posedge core_clk) begin
    word0_phase <= carried ? open_phase : 4'd0;
    word0_first <= carried ? open_first : 1'b1;
    word0_last <= carried & (phase_zero ? (carried_ends | carried_cut_now) : carried_in_first_word);
    word0_nodata <= carried & phase_zero & carried_cut_now & (~checked_kept[0] | checked_cut);
    carried_end_lane <= carried_end - open_phase;
    carried_bad_end <= |(checked_bad_ends & carried_end_onehot);
    carried_cut <= carried_cut_now;
    whole_shift <= whole_start[1:0];
    whole_end_lane <= whole_end - whole_start;
    whole_bad_end <= |(checked_bad_ends & (whole_a ? end_a : end_b));
    first0_vl <= head0_vl;
    first0_pktlen <= head0_pktlen;
    first0_blocks <= blocks_of(head0_pktlen);
    first0_region <= region0;
    first0_drop_vl <= drop_vl0;
    first0_drop_length <= drop_length0;
    first0_credit <= ~head0_vl[3] & ~drop_vl0 & ~drop_length0;
    first1_vl <= head1_vl;
    first1_pktlen <= head1_pktlen;
    first1_blocks <= head1_blocks;
    first1_region <= region1;
    first1_drop_vl <= drop_vl1;
    first1_credit <= head1_credit;
    crc_lane <= segment_lanes;
    crc_vcrc_lane <= vcrc_lanes;
    crc_invert16 <= invert16;
    crc_invert32 <= invert32;
    crc_mask_low <= mask_low;
    crc_mask_vl <= mask_vl;
    crc_mask_high <= mask_high;
    crc_carried_end_lane0 <= (carried_end == 4'd0);
    crc_carried_end_lane1 <= (carried_end == 4'd1);
    crc_carried_icrc <= open_lnh[1];
    crc_whole_icrc <= whole_icrc;
    crc_boundary <= (carried & whole) ? whole_start : start_lane;
    crc_boundary_high <= (start_lane == 4'd14);
  end

endmodule
