// Transmit lane packer

module tx_pack
  import stadel_pkg::*;
(
  input  logic         CORE_CLK,
  input  logic         core_rst_n,

  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [2:0]   word_tail,
  input  logic [15:0]  word_vcrc,
  output logic         word_take,

  input  logic [1:0]   status_count,
  input  logic [1:0]   status_bad,
  output logic [1:0]   status_pop,

  input  logic         fc_valid,
  input  logic [191:0] fc_data,
  input  logic         fc_last,
  output logic         fc_take,

  output logic         data_start_valid,
  output logic [2:0]   data_start_vl,
  output logic [6:0]   data_start_blocks,

  output logic         pcs_tx_valid,
  output logic [255:0] pcs_tx_data,
  output logic [15:0]  pcs_tx_dstart,
  output logic [15:0]  pcs_tx_lstart,
  output logic [15:0]  pcs_tx_gend,
  output logic [15:0]  pcs_tx_bend,
  input  logic         pcs_tx_ready,

  output logic [1:0]   ev_tx_pkt,
  output logic [1:0]   offer_ends
);

  // Start the link packets of a half round on lanes 0, 3, 6 and 9
  localparam logic [15:0] LINK_STARTS = 16'h0249;
  localparam logic [4:0]  LINK_LANES = 5'd12;

  // Rotate a beat up by a number of lanes
  function automatic logic [255:0] rotate_lanes(input logic [255:0] data, input logic [3:0] lanes);
    logic [255:0] result;
    result = data;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (lanes[bit_index]) begin
        result = 256'({result, result} >> (256 - (16 << bit_index)));
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] rotate_mask(input logic [15:0] mask, input logic [3:0] lanes);
    return 16'({mask, mask} >> (5'd16 - {1'b0, lanes}));
  endfunction

  // Count the packet ends in a beat
  // Data packets are at least 13 lanes long, so a beat holds at most two ends,
  // the first in lanes 0 to 2 and the second in lanes 13 to 15.
  function automatic logic [1:0] end_count(input logic [15:0] ends);
    return 2'(|ends[12:0]) + 2'(|ends[15:13]);
  endfunction

  // Mark the ends whose status is bad
  function automatic logic [15:0] bad_ends(input logic [15:0] ends, input logic [1:0] bad);
    logic second_bad;
    second_bad = |ends[12:0] ? bad[1] : bad[0];
    return (ends & 16'h1FFF & {16{bad[0]}}) | (ends & 16'hE000 & {16{second_bad}});
  endfunction

  // Hold up to 15 lanes that wait for a full beat, from lane 0 up
  // Lanes at and above the residue count are always zero.
  // A partial beat that leaves by the bypass empties the residue. That
  // depends on the PCS ready, so a single register notes it, and the stored
  // lanes count as empty until they are cleared in the next cycle.
  logic [239:0] residue_data;
  logic [14:0]  residue_dstart;
  logic [14:0]  residue_lstart;
  logic [14:0]  residue_end;
  logic [3:0]   residue_count;
  logic [239:0] residue_data_q;
  logic [14:0]  residue_dstart_q;
  logic [14:0]  residue_lstart_q;
  logic [14:0]  residue_end_q;
  logic [3:0]   residue_count_q;
  logic         residue_sent;
  logic         data_next;

  // Choose the next chunk
  // A round of link packets goes ahead of any data packet that has not
  // started, except one that waited through the round before it. This lets
  // data share the link with rounds that fall due back to back at a short
  // FC_INTERVAL.
  logic         take_link;
  logic         chunk_valid;
  logic [255:0] chunk_data;
  logic [15:0]  chunk_dstart;
  logic [15:0]  chunk_lstart;
  logic [15:0]  chunk_end;
  logic [4:0]   chunk_lanes;

  assign take_link = fc_valid && !data_next;
  assign chunk_valid = take_link || word_valid;

  always_comb begin
    if (take_link) begin
      chunk_data = {64'h0, fc_data};
      chunk_dstart = '0;
      chunk_lstart = LINK_STARTS;
      chunk_end = '0;
      chunk_lanes = LINK_LANES;
    end else begin
      chunk_data = word_data;
      chunk_dstart = {15'h0, word_first};
      chunk_lstart = '0;
      chunk_end = word_last ? 16'h0001 << {word_tail, 1'b0} : 16'h0000;
      chunk_lanes = word_last ? {1'b0, word_tail, 1'b1} : 5'd16;
    end
  end

  // Place the chunk after the residue
  // The VCRC joins the data after the rotation, on the lane that the
  // rotated end mask marks, to keep the CRC off the rotator's path.
  logic [255:0] rotated_chunk;
  logic [255:0] rotated_vcrc;
  logic [255:0] rotated_data;
  logic [15:0]  rotated_dstart;
  logic [15:0]  rotated_lstart;
  logic [15:0]  rotated_end;
  logic [15:0]  low_lanes;
  logic [255:0] low_bits;
  logic [5:0]   total_lanes;
  logic         full;

  assign rotated_chunk = rotate_lanes(chunk_data, residue_count);
  assign rotated_data = rotated_chunk | rotated_vcrc;
  assign rotated_dstart = rotate_mask(chunk_dstart, residue_count);
  assign rotated_lstart = rotate_mask(chunk_lstart, residue_count);
  assign rotated_end = rotate_mask(chunk_end, residue_count);
  assign low_lanes = (16'h0001 << residue_count) - 1'b1;
  assign total_lanes = {2'b00, residue_count} + {1'b0, chunk_lanes};
  assign full = total_lanes[5] || total_lanes[4];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      low_bits[16*lane +: 16] = {16{low_lanes[lane]}};
      rotated_vcrc[16*lane +: 16] = rotated_end[lane] ? word_vcrc : 16'h0000;
    end
  end

  // Decide what moves
  // A staged beat sits between the packer and the output register, so that
  // the packer can run a beat ahead of the PCS and a beat can wait for its
  // statuses without holding the output. The PCS ready is used here
  // unregistered: an offered beat must be replaced in the cycle after it
  // moves, so its register must see the ready of the cycle in which it moved.
  // The stage has two entries, the older one in stage_* and the newer in
  // spare_*. The packer adds a full beat only where an entry is free at the
  // start of the cycle, so the PCS ready reaches the output register, the
  // stage and the bypass, but not the packer's take of a word or a round. The
  // second entry takes the beat that the packer would otherwise hold back
  // while the older one waits for the PCS, so no ready cycle goes without a
  // beat. Only the newest entry can wait for its statuses.
  logic         stage_valid;
  logic         stage_pending;
  logic [255:0] stage_data;
  logic [15:0]  stage_dstart;
  logic [15:0]  stage_lstart;
  logic [15:0]  stage_gend;
  logic [15:0]  stage_bend;
  logic         spare_valid;
  logic         spare_pending;
  logic [255:0] spare_data;
  logic [15:0]  spare_dstart;
  logic [15:0]  spare_lstart;
  logic [15:0]  spare_gend;
  logic [15:0]  spare_bend;
  logic         stage_free;
  logic         consume;
  logic         emit_ready;
  logic         emit_full;

  // The moves that the PCS ready decides are prepared for both of its
  // values, index 1 for a ready PCS, and the ready then picks the next state
  // at each register. It so passes one selection before a register.
  logic [1:0]   out_free;
  logic [1:0]   stage_moves;
  logic [1:0]   out_load;
  logic [1:0]   bypass;
  logic [1:0]   emit;
  logic [1:0]   push;
  logic [1:0]   stage_takes_spare;
  logic [1:0]   stage_takes_new;
  logic [1:0]   spare_takes_new;

  assign stage_free = !stage_valid || (!spare_valid && !stage_pending);
  assign consume = chunk_valid && (!full || stage_free);
  assign emit_ready = chunk_valid ? full : residue_count != '0 && !data_next;
  assign emit_full = chunk_valid && full && stage_free;

  assign word_take = consume && !take_link;
  assign fc_take = consume && take_link;

  // Build the beat to emit
  // It is prepared without the PCS ready, which only decides whether it loads.
  logic [255:0] emit_data;
  logic [15:0]  emit_dstart;
  logic [15:0]  emit_lstart;
  logic [15:0]  emit_end;

  always_comb begin
    if (chunk_valid) begin
      emit_data = {16'h0000, residue_data} | (rotated_data & ~low_bits);
      emit_dstart = {1'b0, residue_dstart} | (rotated_dstart & ~low_lanes);
      emit_lstart = {1'b0, residue_lstart} | (rotated_lstart & ~low_lanes);
      emit_end = {1'b0, residue_end} | (rotated_end & ~low_lanes);
    end else begin
      emit_data = {16'h0000, residue_data};
      emit_dstart = {1'b0, residue_dstart};
      emit_lstart = {1'b0, residue_lstart};
      emit_end = {1'b0, residue_end};
    end
  end

  // Keep the residue
  assign residue_data = residue_sent ? '0 : residue_data_q;
  assign residue_dstart = residue_sent ? '0 : residue_dstart_q;
  assign residue_lstart = residue_sent ? '0 : residue_lstart_q;
  assign residue_end = residue_sent ? '0 : residue_end_q;
  assign residue_count = residue_sent ? '0 : residue_count_q;

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      residue_data_q <= '0;
      residue_dstart_q <= '0;
      residue_lstart_q <= '0;
      residue_end_q <= '0;
      residue_count_q <= '0;
    end else if (consume && full) begin
      residue_data_q <= rotated_data[239:0] & low_bits[239:0];
      residue_dstart_q <= rotated_dstart[14:0] & low_lanes[14:0];
      residue_lstart_q <= rotated_lstart[14:0] & low_lanes[14:0];
      residue_end_q <= rotated_end[14:0] & low_lanes[14:0];
      residue_count_q <= 4'(total_lanes - 6'd16);
    end else if (consume) begin
      residue_data_q <= residue_data | rotated_data[239:0];
      residue_dstart_q <= residue_dstart | rotated_dstart[14:0];
      residue_lstart_q <= residue_lstart | rotated_lstart[14:0];
      residue_end_q <= residue_end | rotated_end[14:0];
      residue_count_q <= 4'(total_lanes);
    end else if (residue_sent) begin
      residue_data_q <= '0;
      residue_dstart_q <= '0;
      residue_lstart_q <= '0;
      residue_end_q <= '0;
      residue_count_q <= '0;
    end
  end

  // Without a chunk taken, an emitted beat can only be the residue, leaving
  // by the bypass.
  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      residue_sent <= 1'b0;
    end else begin
      residue_sent <= (pcs_tx_ready ? emit[1] : emit[0]) && !consume;
    end
  end

  // Note that the next chunk must be data
  // It must while a data packet is open, and from the take of a round's last
  // half with a data word waiting until that word is taken. A waiting word
  // stays in its register until it is taken, so the turn never holds a round
  // back with no data behind it. While a packet is open its lanes in the
  // residue wait for the next word, because a partial beat would put idle
  // lanes inside the packet.
  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      data_next <= 1'b0;
    end else if (word_take) begin
      data_next <= !word_last;
    end else if (fc_take && fc_last && word_valid) begin
      data_next <= 1'b1;
    end
  end

  // Match the ends of the staged beat with their statuses
  // Until they are matched, the ends wait in the good-end mask.
  logic [1:0]  emit_ends;
  logic [15:0] held_gend;
  logic [1:0]  held_ends;
  logic [15:0] resolved_gend;
  logic [15:0] resolved_bend;
  logic       resolve_emit;
  logic       resolve_held;

  assign emit_ends = end_count(emit_end);
  assign held_gend = spare_valid ? spare_gend : stage_gend;
  assign held_ends = end_count(held_gend);
  assign resolve_emit = emit_ends <= status_count;
  assign resolve_held = (spare_valid ? spare_pending : stage_valid && stage_pending) && held_ends <= status_count;
  assign resolved_gend = held_gend & ~bad_ends(held_gend, status_bad);
  assign resolved_bend = bad_ends(held_gend, status_bad);

  logic [1:0][1:0] pops;

  for (genvar r = 0; r < 2; r++) begin : g_pops
    always_comb begin
      pops[r] = 2'd0;
      if (emit[r] && resolve_emit) begin
        pops[r] = emit_ends;
      end else if (resolve_held) begin
        pops[r] = held_ends;
      end
    end
  end

  assign status_pop = pcs_tx_ready ? pops[1] : pops[0];

  // Bypass an empty stage
  // A beat that passed through an empty stage would reach the PCS a cycle
  // late, and a short last word would then leave a ready cycle without a beat.
  // A partial beat leaves only by the bypass, so it keeps filling while the
  // PCS holds the output. The PCS ready stays out of offer_next and only
  // enables the load.
  logic        offer_next;
  logic [15:0] emit_gend;
  logic [15:0] emit_bend;

  assign offer_next = stage_valid ? !stage_pending : emit_ready && resolve_emit;
  assign emit_gend = emit_end & ~bad_ends(emit_end, status_bad);
  assign emit_bend = bad_ends(emit_end, status_bad);

  // A new beat goes to the older entry if that one is empty or leaves in
  // this cycle, and else to the newer one; a leaving older entry takes the
  // newer one's beat, with its statuses if they arrive in this cycle.
  assign out_free[0] = !pcs_tx_valid;
  assign out_free[1] = 1'b1;

  for (genvar r = 0; r < 2; r++) begin : g_moves
    assign stage_moves[r] = stage_valid && !stage_pending && out_free[r];
    assign out_load[r] = out_free[r] && offer_next;
    assign bypass[r] = out_load[r] && !stage_valid;
    assign emit[r] = emit_full || bypass[r];
    assign push[r] = emit_full && !bypass[r];
    assign stage_takes_spare[r] = stage_moves[r] && spare_valid;
    assign stage_takes_new[r] = push[r] && (!stage_valid || stage_moves[r]);
    assign spare_takes_new[r] = push[r] && stage_valid && !stage_moves[r];
  end

  // Next states of the stage's older entry
  logic [1:0]        stage_valid_next;
  logic [1:0]        stage_pending_next;
  logic [1:0][15:0]  stage_dstart_next;
  logic [1:0][15:0]  stage_lstart_next;
  logic [1:0][15:0]  stage_gend_next;
  logic [1:0][15:0]  stage_bend_next;
  logic [1:0][255:0] stage_data_next;

  for (genvar r = 0; r < 2; r++) begin : g_stage
    always_comb begin
      stage_valid_next[r] = stage_valid;
      stage_pending_next[r] = stage_pending;
      stage_dstart_next[r] = stage_dstart;
      stage_lstart_next[r] = stage_lstart;
      stage_gend_next[r] = stage_gend;
      stage_bend_next[r] = stage_bend;
      if (stage_takes_spare[r]) begin
        stage_valid_next[r] = 1'b1;
        stage_pending_next[r] = spare_pending && !resolve_held;
        stage_dstart_next[r] = spare_dstart;
        stage_lstart_next[r] = spare_lstart;
        if (resolve_held) begin
          stage_gend_next[r] = resolved_gend;
          stage_bend_next[r] = resolved_bend;
        end else begin
          stage_gend_next[r] = spare_gend;
          stage_bend_next[r] = spare_bend;
        end
      end else if (stage_takes_new[r]) begin
        stage_valid_next[r] = 1'b1;
        stage_pending_next[r] = !resolve_emit;
        stage_dstart_next[r] = emit_dstart;
        stage_lstart_next[r] = emit_lstart;
        if (resolve_emit) begin
          stage_gend_next[r] = emit_gend;
          stage_bend_next[r] = emit_bend;
        end else begin
          stage_gend_next[r] = emit_end;
          stage_bend_next[r] = '0;
        end
      end else if (resolve_held && !spare_valid) begin
        stage_pending_next[r] = 1'b0;
        stage_gend_next[r] = resolved_gend;
        stage_bend_next[r] = resolved_bend;
      end else if (stage_moves[r]) begin
        stage_valid_next[r] = 1'b0;
      end
    end

    always_comb begin
      if (stage_takes_spare[r]) begin
        stage_data_next[r] = spare_data;
      end else if (stage_takes_new[r]) begin
        stage_data_next[r] = emit_data;
      end else begin
        stage_data_next[r] = stage_data;
      end
    end
  end

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      stage_pending <= 1'b0;
      stage_dstart <= '0;
      stage_lstart <= '0;
      stage_gend <= '0;
      stage_bend <= '0;
    end else begin
      stage_valid <= pcs_tx_ready ? stage_valid_next[1] : stage_valid_next[0];
      stage_pending <= pcs_tx_ready ? stage_pending_next[1] : stage_pending_next[0];
      stage_dstart <= pcs_tx_ready ? stage_dstart_next[1] : stage_dstart_next[0];
      stage_lstart <= pcs_tx_ready ? stage_lstart_next[1] : stage_lstart_next[0];
      stage_gend <= pcs_tx_ready ? stage_gend_next[1] : stage_gend_next[0];
      stage_bend <= pcs_tx_ready ? stage_bend_next[1] : stage_bend_next[0];
    end
  end

  always_ff @(posedge CORE_CLK) begin
    stage_data <= pcs_tx_ready ? stage_data_next[1] : stage_data_next[0];
  end

  // Next states of the stage's newer entry
  logic [1:0]        spare_valid_next;
  logic [1:0]        spare_pending_next;
  logic [1:0][15:0]  spare_dstart_next;
  logic [1:0][15:0]  spare_lstart_next;
  logic [1:0][15:0]  spare_gend_next;
  logic [1:0][15:0]  spare_bend_next;

  for (genvar r = 0; r < 2; r++) begin : g_spare
    always_comb begin
      spare_valid_next[r] = spare_valid;
      spare_pending_next[r] = spare_pending;
      spare_dstart_next[r] = spare_dstart;
      spare_lstart_next[r] = spare_lstart;
      spare_gend_next[r] = spare_gend;
      spare_bend_next[r] = spare_bend;
      if (spare_takes_new[r]) begin
        spare_valid_next[r] = 1'b1;
        spare_pending_next[r] = !resolve_emit;
        spare_dstart_next[r] = emit_dstart;
        spare_lstart_next[r] = emit_lstart;
        if (resolve_emit) begin
          spare_gend_next[r] = emit_gend;
          spare_bend_next[r] = emit_bend;
        end else begin
          spare_gend_next[r] = emit_end;
          spare_bend_next[r] = '0;
        end
      end else if (stage_takes_spare[r]) begin
        spare_valid_next[r] = 1'b0;
        spare_pending_next[r] = 1'b0;
      end else if (resolve_held && spare_valid) begin
        spare_pending_next[r] = 1'b0;
        spare_gend_next[r] = resolved_gend;
        spare_bend_next[r] = resolved_bend;
      end
    end
  end

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      spare_valid <= 1'b0;
      spare_pending <= 1'b0;
      spare_dstart <= '0;
      spare_lstart <= '0;
      spare_gend <= '0;
      spare_bend <= '0;
    end else begin
      spare_valid <= pcs_tx_ready ? spare_valid_next[1] : spare_valid_next[0];
      spare_pending <= pcs_tx_ready ? spare_pending_next[1] : spare_pending_next[0];
      spare_dstart <= pcs_tx_ready ? spare_dstart_next[1] : spare_dstart_next[0];
      spare_lstart <= pcs_tx_ready ? spare_lstart_next[1] : spare_lstart_next[0];
      spare_gend <= pcs_tx_ready ? spare_gend_next[1] : spare_gend_next[0];
      spare_bend <= pcs_tx_ready ? spare_bend_next[1] : spare_bend_next[0];
    end
  end

  // The newer entry loads only a new beat, which does not depend on the PCS
  // ready, so its data takes the ready in its enable alone.
  always_ff @(posedge CORE_CLK) begin
    if (pcs_tx_ready ? spare_takes_new[1] : spare_takes_new[0]) begin
      spare_data <= emit_data;
    end
  end

  // Count the ends that leave if the offered beat moves
  assign offer_ends = pcs_tx_valid ? end_count(pcs_tx_gend | pcs_tx_bend) : 2'd0;

  // Offer the staged beat, or the bypassing one, to the PCS
  // The offered fields do not depend on the PCS ready, which only enables
  // the load, or ends the offer when nothing follows.
  logic [15:0]  offer_dstart;
  logic [15:0]  offer_lstart;
  logic [15:0]  offer_gend;
  logic [15:0]  offer_bend;
  logic [255:0] offer_data;

  assign offer_dstart = stage_valid ? stage_dstart : emit_dstart;
  assign offer_lstart = stage_valid ? stage_lstart : emit_lstart;
  assign offer_gend = stage_valid ? stage_gend : emit_gend;
  assign offer_bend = stage_valid ? stage_bend : emit_bend;
  assign offer_data = stage_valid ? stage_data : emit_data;

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      pcs_tx_valid <= 1'b0;
      pcs_tx_dstart <= '0;
      pcs_tx_lstart <= '0;
      pcs_tx_gend <= '0;
      pcs_tx_bend <= '0;
    end else if (pcs_tx_ready ? out_load[1] : out_load[0]) begin
      pcs_tx_valid <= 1'b1;
      pcs_tx_dstart <= offer_dstart;
      pcs_tx_lstart <= offer_lstart;
      pcs_tx_gend <= offer_gend;
      pcs_tx_bend <= offer_bend;
    end else if (pcs_tx_ready) begin
      pcs_tx_valid <= 1'b0;
    end
  end

  always_ff @(posedge CORE_CLK) begin
    if (pcs_tx_ready ? out_load[1] : out_load[0]) begin
      pcs_tx_data <= offer_data;
    end
  end

  // Report data packet starts for the flow-control counts
  // VL15 packets carry no credit and are left out.
  always_comb begin
    data_start_valid = word_take && word_first && !word_data[7];
    data_start_vl = word_data[6:4];
    data_start_blocks = blocks_of({word_data[34:32], word_data[47:40]});
  end

  // Count sent data packets
  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      ev_tx_pkt <= '0;
    end else if (pcs_tx_valid && pcs_tx_ready) begin
      ev_tx_pkt <= end_count(pcs_tx_gend | pcs_tx_bend);
    end else begin
      ev_tx_pkt <= '0;
    end
  end

endmodule
