// Receive alignment and buffer writer

module rx_align (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [71:0]  cfg_region_first,
  input  logic [80:0]  cfg_region_blocks,
  input  logic [8:0]   cfg_region_load,
  input  logic         beat_valid,
  input  logic [255:0] lane_data,
  input  logic         word0_valid,
  input  logic [3:0]   word0_phase,
  input  logic         word0_first,
  input  logic         word0_last,
  input  logic         word0_nodata,
  input  logic         word1_valid,
  input  logic [3:0]   carried_end_lane,
  input  logic         carried_bad_end,
  input  logic         carried_cut,
  input  logic         whole_valid,
  input  logic [1:0]   whole_shift,
  input  logic [3:0]   whole_end_lane,
  input  logic         whole_bad_end,
  input  logic [3:0]   first0_vl,
  input  logic [10:0]  first0_pktlen,
  input  logic [6:0]   first0_blocks,
  input  logic [3:0]   first0_region,
  input  logic         first0_drop_vl,
  input  logic         first0_drop_length,
  input  logic [3:0]   first1_vl,
  input  logic [10:0]  first1_pktlen,
  input  logic [6:0]   first1_blocks,
  input  logic [3:0]   first1_region,
  input  logic         first1_drop_vl,
  input  logic [1:0]   short_count,
  input  logic         protocol_error,
  input  logic         carried_vcrc_bad,
  input  logic         carried_icrc_bad,
  input  logic         whole_vcrc_bad,
  input  logic         whole_icrc_bad,
  output logic [1:0]   buf_wr_valid,
  output logic [15:0]  buf_wr_block,
  output logic [511:0] buf_wr_data,
  output logic [89:0]  buf_wext,
  output logic [71:0]  buf_region_first,
  output logic [80:0]  buf_region_blocks,
  output logic [8:0]   buf_region_load,
  output logic         buf_desc_valid,
  output logic [3:0]   buf_desc_vl,
  output logic [3:0]   buf_desc_sl,
  output logic [15:0]  buf_desc_dlid,
  output logic [10:0]  buf_desc_pktlen,
  output logic         buf_desc_bank,
  output logic         buf_stat_valid,
  output logic [3:0]   buf_stat_vl,
  output logic         buf_stat_bad,
  input  logic         buf_free_valid,
  input  logic [3:0]   buf_free_vl,
  output logic [71:0]  rx_free,
  output logic [1:0]   ev_rx_pkt,
  output logic [1:0]   ev_vcrc_err,
  output logic [1:0]   ev_icrc_err,
  output logic [1:0]   ev_bad_end,
  output logic [1:0]   ev_length_err,
  output logic [1:0]   ev_drop_vl,
  output logic [1:0]   ev_drop_full
);

  localparam int REGIONS = 9;

  // Region bounds from the configuration
  // Each region's last block is registered so that no reservation adds
  // through the configuration. The register trails a region write by a
  // cycle, which is never seen because a region is written only while its
  // VL is idle.
  logic [7:0] region_first [REGIONS];
  logic [8:0] region_size [REGIONS];
  logic [7:0] region_last [REGIONS];

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    assign region_first[region] = cfg_region_first[8*region +: 8];
    assign region_size[region] = cfg_region_blocks[9*region +: 9];

    always_ff @(posedge core_clk) begin
      region_last[region] <= region_first[region] + region_size[region][7:0] - 8'd1;
    end
  end

  // Add blocks to a position inside a region, with the lap bit
  // The region's last block lies ahead of the position modulo 256. The wrap
  // is read from the carries of two sums that run in parallel with both
  // candidate positions, so no subtraction comes first.
  function automatic logic [8:0] region_add(
    input logic [8:0] position,
    input logic [7:0] blocks,
    input logic [7:0] more_blocks,
    input logic [7:0] size,
    input logic [7:0] last
  );
    logic [8:0] beyond_last;
    logic [9:0] past_last;
    logic [7:0] ahead;
    logic [7:0] wrapped;
    logic       wrap;
    beyond_last = {1'b0, position[7:0]} + {1'b0, ~last};
    past_last = {2'b00, position[7:0]} + {2'b00, blocks} + {2'b00, more_blocks} + {2'b00, ~last};
    wrap = beyond_last[8] ? past_last[9] : (past_last[9] | past_last[8]);
    ahead = position[7:0] + blocks + more_blocks;
    wrapped = position[7:0] + blocks + more_blocks - size;
    return {position[8] ^ wrap, wrap ? wrapped : ahead};
  endfunction

  // Keep the last beat for words that span two beats
  logic [255:0] held_data;
  logic         held_clk;

  clock_gate u_held_gate (
    .clk        (core_clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= lane_data;
  end

  // Register the freed blocks
  logic       free_valid_q;
  logic [3:0] free_vl_q;
  logic [8:0] free_return;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= buf_free_valid;
    end
    free_vl_q <= buf_free_vl;
  end

  always_comb begin
    for (int region = 0; region < 8; region++) begin
      free_return[region] = free_valid_q & (free_vl_q == 4'(region));
    end
    free_return[8] = free_valid_q & (free_vl_q == 4'd15);
  end

  // Region state
  logic [8:0] free_count [REGIONS];
  logic [8:0] alloc_position [REGIONS];
  logic [9:0] extent [REGIONS];

  // Decide storage at each first word
  // Both comparisons of the second packet, alone and behind the first, and
  // every next free count are formed before the decisions, which then only
  // steer selects.
  logic       decide0;
  logic       decide1;
  logic       same_region;
  logic [8:0] select0;
  logic [8:0] select1;
  logic [8:0] free0;
  logic [8:0] free1;
  logic       returned0;
  logic       returned1;
  logic [8:0] alloc0;
  logic [8:0] alloc1;
  logic [7:0] size0;
  logic [7:0] size1;
  logic [7:0] last0;
  logic [7:0] last1;
  logic [7:0] first_block0;
  logic       ok0;
  logic       ok1;
  logic       full0;
  logic       full1;
  logic       full1_alone;
  logic       full1_both;
  logic [10:0] room1_both;
  logic       store0;
  logic       store1;
  logic [8:0] left0;
  logic [8:0] left1;
  logic [8:0] left_both;

  function automatic logic [3:0] region_index(input logic [3:0] region);
    return (region > 4'd8) ? 4'd8 : region;
  endfunction

  assign decide0 = word0_valid & word0_first;
  assign decide1 = whole_valid;
  assign same_region = (first0_region == first1_region);

  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      select0[region] = (region_index(first0_region) == 4'(region));
      select1[region] = (region_index(first1_region) == 4'(region));
    end
    free0 = '0;
    free1 = '0;
    returned0 = 1'b0;
    returned1 = 1'b0;
    alloc0 = '0;
    alloc1 = '0;
    size0 = '0;
    size1 = '0;
    last0 = '0;
    last1 = '0;
    first_block0 = '0;
    for (int region = 0; region < REGIONS; region++) begin
      free0 |= free_count[region] & {9{select0[region]}};
      free1 |= free_count[region] & {9{select1[region]}};
      returned0 |= free_return[region] & select0[region];
      returned1 |= free_return[region] & select1[region];
      alloc0 |= alloc_position[region] & {9{select0[region]}};
      alloc1 |= alloc_position[region] & {9{select1[region]}};
      size0 |= region_size[region][7:0] & {8{select0[region]}};
      size1 |= region_size[region][7:0] & {8{select1[region]}};
      last0 |= region_last[region] & {8{select0[region]}};
      last1 |= region_last[region] & {8{select1[region]}};
      first_block0 |= region_first[region] & {8{select0[region]}};
    end
  end

  assign ok0 = decide0 & ~first0_drop_vl & ~first0_drop_length;
  assign ok1 = decide1 & ~first1_drop_vl;
  assign full0 = free0 < {2'b00, first0_blocks};
  assign full1_alone = free1 < {2'b00, first1_blocks};
  assign room1_both = {2'b00, free1} - {4'd0, first0_blocks} - {4'd0, first1_blocks};
  assign full1_both = room1_both[10];
  assign full1 = (same_region & store0) ? full1_both : full1_alone;
  assign store0 = ok0 & ~full0;
  assign store1 = ok1 & ~full1;

  assign left0 = free0 + {8'd0, returned0} - {2'b00, first0_blocks};
  assign left1 = free1 + {8'd0, returned1} - {2'b00, first1_blocks};
  assign left_both = free0 + {8'd0, returned0} - {2'b00, first0_blocks} - {2'b00, first1_blocks};

  // Reserve the blocks
  logic [8:0] end0;
  logic [8:0] end_both;
  logic [8:0] end1_alone;
  logic [7:0] base1_block;
  logic [8:0] end1;

  assign end0 = region_add(alloc0, {1'b0, first0_blocks}, 8'd0, size0, last0);
  assign end_both = region_add(alloc0, {1'b0, first0_blocks}, {1'b0, first1_blocks}, size0, last0);
  assign end1_alone = region_add(alloc1, {1'b0, first1_blocks}, 8'd0, size1, last1);
  assign base1_block = (same_region & store0) ? end0[7:0] : alloc1[7:0];
  assign end1 = (same_region & store0) ? end_both : end1_alone;

  // Open packet state
  logic       open_stored;
  logic [3:0] open_region;
  logic [3:0] open_vl;
  logic [7:0] open_first_block;
  logic [7:0] open_last_block;
  logic [9:0] open_position;
  logic [7:0] open_index;
  logic [7:0] open_last_index;
  logic [2:0] open_length_low;
  logic [8:0] open_end;

  // Pick the context of the continuing word
  logic       context_stored;
  logic [3:0] context_region;
  logic [3:0] context_vl;
  logic [7:0] context_first_block;
  logic [7:0] context_last_block;
  logic [9:0] context_position;
  logic [7:0] context_index;
  logic [7:0] context_last_index;
  logic [2:0] context_length_low;
  logic [8:0] context_end;

  always_comb begin
    if (word0_first) begin
      context_stored = store0;
      context_region = region_index(first0_region);
      context_vl = first0_vl;
      context_first_block = first_block0;
      context_last_block = last0;
      context_position = {alloc0, 1'b0};
      context_index = 8'd0;
      context_last_index = first0_pktlen[10:3];
      context_length_low = first0_pktlen[2:0];
      context_end = end0;
    end else begin
      context_stored = open_stored;
      context_region = open_region;
      context_vl = open_vl;
      context_first_block = open_first_block;
      context_last_block = open_last_block;
      context_position = open_position;
      context_index = open_index;
      context_last_index = open_last_index;
      context_length_low = open_length_low;
      context_end = open_end;
    end
  end

  // Place the words of the beat
  logic [9:0] position_after0;
  logic [7:0] index1;
  logic       present0;
  logic       present1;
  logic       present2;
  logic       write0;
  logic [9:0] extent0;
  logic [9:0] extent1;
  logic [9:0] extent2;

  always_comb begin
    if (context_position[0] == 1'b0) begin
      position_after0 = {context_position[9:1], 1'b1};
    end else if (context_position[8:1] == context_last_block) begin
      position_after0 = {~context_position[9], context_first_block, 1'b0};
    end else begin
      position_after0 = {context_position[9], context_position[8:1] + 8'd1, 1'b0};
    end
  end

  assign index1 = context_index + 8'd1;
  assign present0 = word0_valid & context_stored & (context_index <= context_last_index);
  assign present1 = word1_valid & context_stored & (index1 <= context_last_index);
  assign present2 = whole_valid & store1;
  assign write0 = present0 & ~word0_nodata;
  assign extent0 = (word0_last | (context_index == context_last_index)) ? {context_end, 1'b0} : position_after0;
  assign extent1 = {context_end, 1'b0};
  assign extent2 = {end1, 1'b0};

  // Shift the words to lane 0
  // The funnel takes the carried packet's first word of the beat from the
  // last and the current beat. The rotation takes the carried packet's
  // last word, or else the whole packet's, from the current beat. Both are
  // built as stages of two-way selects, and every select comes from a
  // register, so only the final choice of slot is late. Lanes past a word's
  // end are left as they fall, because the buffer holds them as undefined.
  logic [3:0]   funnel_shift;
  logic [3:0]   rotate_shift;
  logic [255:0] funnel_data;
  logic [255:0] rotate_data;
  logic [255:0] late_whole_data;

  assign funnel_shift = word0_phase - 4'd1;
  assign rotate_shift = word1_valid ? word0_phase : {2'b00, whole_shift};

  always_comb begin
    logic [15:0] span [31];
    logic [15:0] by8 [23];
    logic [15:0] by4 [19];
    logic [15:0] by2 [17];
    logic [15:0] turn [16];
    logic [15:0] turn8 [16];
    logic [15:0] turn4 [16];
    logic [15:0] turn2 [16];
    for (int i = 0; i < 31; i++) begin
      span[i] = (i < 15) ? held_data[16*(i+1) +: 16] : lane_data[16*(i-15) +: 16];
    end
    for (int i = 0; i < 23; i++) begin
      by8[i] = funnel_shift[3] ? span[i+8] : span[i];
    end
    for (int i = 0; i < 19; i++) begin
      by4[i] = funnel_shift[2] ? by8[i+4] : by8[i];
    end
    for (int i = 0; i < 17; i++) begin
      by2[i] = funnel_shift[1] ? by4[i+2] : by4[i];
    end
    for (int i = 0; i < 16; i++) begin
      funnel_data[16*i +: 16] = funnel_shift[0] ? by2[i+1] : by2[i];
    end

    for (int i = 0; i < 16; i++) begin
      turn[i] = lane_data[16*i +: 16];
    end
    for (int i = 0; i < 16; i++) begin
      turn8[i] = rotate_shift[3] ? turn[(i+8) % 16] : turn[i];
    end
    for (int i = 0; i < 16; i++) begin
      turn4[i] = rotate_shift[2] ? turn8[(i+4) % 16] : turn8[i];
    end
    for (int i = 0; i < 16; i++) begin
      turn2[i] = rotate_shift[1] ? turn4[(i+2) % 16] : turn4[i];
    end
    for (int i = 0; i < 16; i++) begin
      rotate_data[16*i +: 16] = rotate_shift[0] ? turn2[(i+1) % 16] : turn2[i];
    end

    late_whole_data = whole_shift[0] ? (lane_data >> 48) : (lane_data >> 32);
  end

  // Queue for the third word of a beat
  logic         queue_valid;
  logic         queue_write;
  logic [3:0]   queue_region;
  logic [7:0]   queue_block;
  logic [9:0]   queue_extent;
  logic [255:0] queue_data;

  // Assign the words to the slots in wire order
  // Slot 0 always holds the earlier word. The whole packet's word takes the
  // rotation when the carried packet has no last word in this beat, and the
  // queue otherwise.
  logic whole_ready;
  logic use_slot0;
  logic use_slot1;
  logic slot0_from_queue;
  logic slot0_from_funnel;
  logic slot1_from_funnel;
  logic queue_from_rotate;
  logic queue_from_late;
  logic next_queue_valid;
  logic overflow;

  assign whole_ready = present2 & ~word1_valid;

  always_comb begin
    slot0_from_queue = queue_valid;
    slot0_from_funnel = ~queue_valid & present0;
    slot1_from_funnel = queue_valid & present0;
    use_slot0 = queue_valid | present0 | whole_ready;
    if (queue_valid) begin
      use_slot1 = present0 | whole_ready;
      queue_from_rotate = present0 & (present1 | whole_ready);
    end else begin
      use_slot1 = present0 & (present1 | whole_ready);
      queue_from_rotate = 1'b0;
    end
    queue_from_late = present2 & word1_valid;
    next_queue_valid = queue_from_rotate | queue_from_late;
    overflow = (queue_valid & present0 & present1 & present2)
             | (queue_from_rotate & queue_from_late);
  end

  // The checks below wait 16 cycles from the start, by which the first reset
  // has reached this state. Gate-level runs start from random state.
  // Never lose a word: a beat that brings three words cannot follow one
  // that left a word queued.
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || $past(1'b1, 16) !== 1'b1) !overflow);

  // Describe the words of each source
  logic         rotate_write;
  logic [3:0]   rotate_region;
  logic [7:0]   rotate_block;
  logic [9:0]   rotate_extent;
  logic         slot0_write;
  logic [3:0]   slot0_region;
  logic [9:0]   slot0_extent;
  logic         slot1_write;
  logic [3:0]   slot1_region;
  logic [9:0]   slot1_extent;

  always_comb begin
    if (word1_valid) begin
      rotate_write = present1;
      rotate_region = context_region;
      rotate_block = position_after0[8:1];
      rotate_extent = extent1;
    end else begin
      rotate_write = present2;
      rotate_region = region_index(first1_region);
      rotate_block = base1_block;
      rotate_extent = extent2;
    end

    if (slot0_from_queue) begin
      slot0_write = queue_write;
      slot0_region = queue_region;
      slot0_extent = queue_extent;
    end else if (slot0_from_funnel) begin
      slot0_write = write0;
      slot0_region = context_region;
      slot0_extent = extent0;
    end else begin
      slot0_write = rotate_write;
      slot0_region = rotate_region;
      slot0_extent = rotate_extent;
    end

    if (slot1_from_funnel) begin
      slot1_write = write0;
      slot1_region = context_region;
      slot1_extent = extent0;
    end else begin
      slot1_write = rotate_write;
      slot1_region = rotate_region;
      slot1_extent = rotate_extent;
    end
  end

  // Update the queue
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk        (core_clk),
    .enable     (next_queue_valid),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= next_queue_valid;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (queue_from_rotate) begin
      queue_write <= rotate_write;
      queue_region <= rotate_region;
      queue_block <= rotate_block;
      queue_extent <= rotate_extent;
      queue_data <= rotate_data;
    end else begin
      queue_write <= 1'b1;
      queue_region <= region_index(first1_region);
      queue_block <= base1_block;
      queue_extent <= extent2;
      queue_data <= late_whole_data;
    end
  end

  // Alternate the banks word by word
  // The first word written in a cycle goes to the bank opposite the last
  // write and the second to the other bank, so each bank takes at most one.
  logic       write_slot0;
  logic       write_slot1;
  logic       last_bank;
  logic       last_bank_next;
  logic       bank0;
  logic       bank1;
  logic [1:0] take_slot0;
  logic       steer_slot0;
  logic [1:0] pick_queue;
  logic [1:0] pick_funnel;
  logic [1:0] bank_write;

  assign write_slot0 = use_slot0 & slot0_write;
  assign write_slot1 = use_slot1 & slot1_write;
  assign bank0 = ~last_bank;
  assign bank1 = write_slot0 ? last_bank : ~last_bank;
  assign last_bank_next = last_bank ^ write_slot0 ^ write_slot1;

  // Steer the sources to the bank ports
  // Each bank picks its word straight from the queue, the funnel or the
  // rotation, so the bank choice adds no select stage behind the slots.
  // A rotated word in slot 0 is steered as if it were written, because no
  // other word can reach that bank then. This keeps the second decision out
  // of the word selects.
  assign steer_slot0 = slot0_from_queue ? queue_write : (slot0_from_funnel ? write0 : 1'b1);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      take_slot0[bank] = write_slot0 & (bank0 == 1'(bank));
      pick_queue[bank] = steer_slot0 & (bank0 == 1'(bank)) & slot0_from_queue;
      pick_funnel[bank] = (steer_slot0 & (bank0 == 1'(bank))) ? slot0_from_funnel : slot1_from_funnel;
      bank_write[bank] = take_slot0[bank] | (write_slot1 & (bank1 == 1'(bank)));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_bank <= 1'b1;
      buf_wr_valid <= 2'b00;
    end else begin
      last_bank <= last_bank_next;
      buf_wr_valid <= bank_write;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (pick_queue[bank]) begin
        buf_wr_block[8*bank +: 8] <= queue_block;
        buf_wr_data[256*bank +: 256] <= queue_data;
      end else if (pick_funnel[bank]) begin
        buf_wr_block[8*bank +: 8] <= context_position[8:1];
        buf_wr_data[256*bank +: 256] <= funnel_data;
      end else begin
        buf_wr_block[8*bank +: 8] <= rotate_block;
        buf_wr_data[256*bank +: 256] <= rotate_data;
      end
    end
  end

  // Find the bank of each new packet's first word
  // The carried packet's first word is the funnel's, in slot 1 behind a
  // queued word. The whole packet's word is the rotation's, in slot 0 or
  // 1, or waits in the queue and takes the first bank of the next cycle.
  logic first_bank0;
  logic first_bank1;

  assign first_bank0 = slot1_from_funnel ? bank1 : bank0;

  always_comb begin
    if (next_queue_valid) begin
      first_bank1 = ~last_bank_next;
    end else if (!queue_valid && !present0) begin
      first_bank1 = bank0;
    end else begin
      first_bank1 = bank1;
    end
  end

  // Update the region state
  always_ff @(posedge core_clk) begin
    for (int region = 0; region < REGIONS; region++) begin
      if (!core_rst_n || cfg_region_load[region]) begin
        free_count[region] <= region_size[region];
        alloc_position[region] <= {1'b0, region_first[region]};
        extent[region] <= {1'b0, region_first[region], 1'b0};
      end else begin
        if (store1 && first1_region == 4'(region)) begin
          free_count[region] <= (same_region & store0) ? left_both : left1;
          alloc_position[region] <= end1;
        end else if (store0 && first0_region == 4'(region)) begin
          free_count[region] <= left0;
          alloc_position[region] <= end0;
        end else begin
          free_count[region] <= free_count[region] + {8'd0, free_return[region]};
        end
        if (use_slot1 && slot1_region == 4'(region)) begin
          extent[region] <= slot1_extent;
        end else if (use_slot0 && slot0_region == 4'(region)) begin
          extent[region] <= slot0_extent;
        end
      end
    end
  end

  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      buf_wext[10*region +: 10] = extent[region];
    end
  end

  // Export FREE a cycle late
  // rx_link counts a stored packet into ABR one cycle after its blocks are
  // reserved here, so the exported FREE waits a cycle too. Otherwise the FCCL
  // that fc_gen builds from the two would dip by the packet's blocks.
  always_ff @(posedge core_clk) begin
    for (int region = 0; region < 8; region++) begin
      rx_free[9*region +: 9] <= free_count[region];
    end
  end

  // Pass the regions to the buffer
  // The region fields come straight from the ring registers. The load pulse
  // is registered so that it reaches the buffer with the restarted extent.
  assign buf_region_first = cfg_region_first;
  assign buf_region_blocks = cfg_region_blocks;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      buf_region_load <= '0;
    end else begin
      buf_region_load <= cfg_region_load;
    end
  end

  // Follow the open packet
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_stored <= 1'b0;
    end else if (word0_valid) begin
      open_stored <= context_stored & ~word0_last & ~word1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word0_valid) begin
      open_region <= context_region;
      open_vl <= context_vl;
      open_first_block <= context_first_block;
      open_last_block <= context_last_block;
      open_position <= position_after0;
      open_index <= (context_index == 8'hFF) ? context_index : index1;
      open_last_index <= context_last_index;
      open_length_low <= context_length_low;
      open_end <= context_end;
    end
  end

  // Send each descriptor at its first word
  // Two can start in one beat, so the second waits a cycle in a hold
  // register. The first word becomes readable a cycle after its write, so
  // the descriptor is still in time.
  logic [35:0] descriptor0;
  logic [35:0] descriptor1;
  logic        hold_valid;
  logic [35:0] hold_descriptor;
  logic [35:0] out_descriptor;
  logic        out_valid;

  logic [19:0] whole_head;

  assign whole_head = lane_data[16*whole_shift + 12 +: 20];
  assign descriptor0 = {first0_vl, funnel_data[15:12], funnel_data[23:16], funnel_data[31:24], first0_pktlen,
                        first_bank0};
  assign descriptor1 = {first1_vl, whole_head[3:0], whole_head[11:4], whole_head[19:12], first1_pktlen,
                        first_bank1};

  always_comb begin
    out_valid = hold_valid | store0 | store1;
    if (hold_valid) begin
      out_descriptor = hold_descriptor;
    end else if (store0) begin
      out_descriptor = descriptor0;
    end else begin
      out_descriptor = descriptor1;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || $past(1'b1, 16) !== 1'b1) !(hold_valid & store0 & store1));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
      buf_desc_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & (store0 | store1)) | (store0 & store1);
      buf_desc_valid <= out_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_valid) begin
      hold_descriptor <= store0 ? descriptor0 : descriptor1;
    end else begin
      hold_descriptor <= descriptor1;
    end
    {buf_desc_vl, buf_desc_sl, buf_desc_dlid, buf_desc_pktlen, buf_desc_bank} <= out_descriptor;
  end

  // Record each stored packet that closes in this beat
  logic       close_carried;
  logic       close_carried_length;
  logic       close_whole;
  logic       close_whole_length;
  logic [7:0] end_index;

  assign close_carried = word0_valid & context_stored & (word0_last | word1_valid);
  assign end_index = word1_valid ? index1 : context_index;
  assign close_carried_length = carried_cut | (end_index != context_last_index)
                           | (carried_end_lane != {context_length_low, 1'b0});
  assign close_whole = store1;
  assign close_whole_length = (first1_pktlen[10:3] != 8'd0) | (whole_end_lane != {first1_pktlen[2:0], 1'b0});

  // Wait for the CRC results of the same beat
  logic [1:0] pending_valid [2];
  logic [3:0] pending_vl [2][2];
  logic [1:0] pending_length [2];
  logic [1:0] pending_bad_end [2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_valid[0] <= 2'b00;
      pending_valid[1] <= 2'b00;
    end else begin
      pending_valid[0] <= {close_whole, close_carried};
      pending_valid[1] <= pending_valid[0];
    end
    pending_vl[0][0] <= context_vl;
    pending_vl[0][1] <= first1_vl;
    pending_length[0] <= {close_whole_length, close_carried_length};
    pending_bad_end[0] <= {whole_bad_end, carried_bad_end & ~carried_cut};
    pending_vl[1] <= pending_vl[0];
    pending_length[1] <= pending_length[0];
    pending_bad_end[1] <= pending_bad_end[0];
  end

  // Rank each status's fault: length, bad end, VCRC, ICRC
  logic [1:0] status_valid;
  logic [3:0] status_vl [2];
  logic [3:0] status_reason [2];
  logic [1:0] vcrc_bad;
  logic [1:0] icrc_bad;

  assign vcrc_bad = {whole_vcrc_bad, carried_vcrc_bad};
  assign icrc_bad = {whole_icrc_bad, carried_icrc_bad};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      status_valid[k] = pending_valid[1][k];
      status_vl[k] = pending_vl[1][k];
      status_reason[k] = 4'b0000;
      if (pending_length[1][k]) begin
        status_reason[k] = 4'b0001;
      end else if (pending_bad_end[1][k]) begin
        status_reason[k] = 4'b0010;
      end else if (vcrc_bad[k]) begin
        status_reason[k] = 4'b0100;
      end else if (icrc_bad[k]) begin
        status_reason[k] = 4'b1000;
      end
    end
  end

  // Queue the statuses in wire order
  localparam int STATUS_DEPTH = 4;

  logic [7:0] status_entry [STATUS_DEPTH];
  logic [1:0] status_head;
  logic [1:0] status_tail;
  logic [2:0] status_count;
  logic       status_pop;
  logic [1:0] status_push;
  logic [7:0] status_out;

  assign status_pop = (status_count != 3'd0);
  assign status_push = {1'b0, status_valid[0]} + {1'b0, status_valid[1]};
  assign status_out = status_entry[status_head];

  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || $past(1'b1, 16) !== 1'b1)
                   ({1'b0, status_count} + {2'b00, status_push} <= 4'd4 + {3'b000, status_pop}));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_head <= 2'd0;
      status_tail <= 2'd0;
      status_count <= 3'd0;
    end else begin
      status_head <= status_head + {1'b0, status_pop};
      status_tail <= status_tail + status_push;
      status_count <= status_count + {1'b0, status_push} - {2'b00, status_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_valid[0]) begin
      status_entry[status_tail] <= {status_vl[0], status_reason[0]};
    end
    if (status_valid[1]) begin
      status_entry[status_tail + {1'b0, status_valid[0]}] <= {status_vl[1], status_reason[1]};
    end
  end

  // Count the events of the cycle
  logic [2:0] direct_length;
  logic [3:0] length_total;
  logic [3:0] length_backlog;
  logic       carried_cut_stored;

  assign carried_cut_stored = close_carried & carried_cut;
  assign direct_length = {1'b0, short_count}
                       + {2'b00, decide0 & first0_drop_length & ~carried_cut}
                       + {2'b00, protocol_error & ~carried_cut_stored};
  assign length_total = length_backlog + {1'b0, direct_length}
                      + {3'b000, status_pop & status_out[0]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      buf_stat_valid <= 1'b0;
      buf_stat_vl <= 4'd0;
      buf_stat_bad <= 1'b0;
      ev_rx_pkt <= 2'd0;
      ev_vcrc_err <= 2'd0;
      ev_icrc_err <= 2'd0;
      ev_bad_end <= 2'd0;
      ev_length_err <= 2'd0;
      ev_drop_vl <= 2'd0;
      ev_drop_full <= 2'd0;
      length_backlog <= 4'd0;
    end else begin
      buf_stat_valid <= status_pop;
      buf_stat_vl <= status_out[7:4];
      buf_stat_bad <= status_pop & (|status_out[3:0]);
      ev_rx_pkt <= {1'b0, status_pop};
      ev_bad_end <= {1'b0, status_pop & status_out[1]};
      ev_vcrc_err <= {1'b0, status_pop & status_out[2]};
      ev_icrc_err <= {1'b0, status_pop & status_out[3]};
      ev_drop_vl <= {1'b0, decide0 & first0_drop_vl & ~first0_drop_length} + {1'b0, decide1 & first1_drop_vl};
      ev_drop_full <= {1'b0, ok0 & full0} + {1'b0, ok1 & full1};
      if (length_total > 4'd3) begin
        ev_length_err <= 2'd3;
        length_backlog <= length_total - 4'd3;
      end else begin
        ev_length_err <= length_total[1:0];
        length_backlog <= 4'd0;
      end
    end
  end

endmodule
