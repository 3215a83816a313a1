// Transmit beat buffer, VL rewrite and VCRC

module tx_data
  import stadel_pkg::*;
  import tx_crc_pkg::*;
#(
  parameter int DEPTH = TXD_DEPTH,
  parameter int PACKETS = 16
) (
  input  logic         CORE_CLK,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         xbar_tx_beat_valid,
  input  logic [255:0] xbar_tx_beat_data,
  input  logic         xbar_tx_beat_last,
  output logic         xbar_tx_beat_credit,
  input  logic         xbar_tx_stat_valid,
  input  logic         xbar_tx_stat_bad,

  input  logic         grant_valid,
  input  logic [3:0]   grant_vl,
  input  logic [2:0]   grant_tail,
  output logic         grant_room,

  output logic         word_valid,
  output logic [255:0] word_data,
  output logic         word_first,
  output logic         word_last,
  output logic [2:0]   word_tail,
  output logic [15:0]  word_vcrc,
  input  logic         word_take,

  output logic [1:0]   status_count,
  output logic [1:0]   status_bad,
  input  logic [1:0]   status_pop,

  input  logic [1:0]   offer_ends,
  input  logic         pcs_tx_ready
);

  localparam int PACKET_INDEX = $clog2(PACKETS);

  // Register the crossbar inputs
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         stat_valid;
  logic         stat_bad;

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      stat_valid <= 1'b0;
      stat_bad <= 1'b0;
    end else begin
      beat_valid <= xbar_tx_beat_valid;
      beat_last <= xbar_tx_beat_last;
      stat_valid <= xbar_tx_stat_valid;
      stat_bad <= xbar_tx_stat_bad;
    end
  end

  always_ff @(posedge CORE_CLK) begin
    beat_data <= xbar_tx_beat_data;
  end

  // Record each grant's VL and tail in grant order
  // The record of the packet being written is held in a register of its own,
  // so that the CRC of the write path starts from a register.
  logic [3:0]              record_vl [PACKETS];
  logic [2:0]              record_tail [PACKETS];
  logic [PACKET_INDEX-1:0] record_write;
  logic [PACKET_INDEX-1:0] record_read;
  logic [PACKET_INDEX:0]   record_fill;
  logic                    record_pop;
  logic                    write_ready;
  logic [3:0]              write_vl;
  logic [2:0]              write_tail;

  always_ff @(posedge CORE_CLK) begin
    if (grant_valid) begin
      record_vl[record_write] <= grant_vl;
      record_tail[record_write] <= grant_tail;
    end
  end

  assign record_pop = record_fill != '0 && (!write_ready || beat_valid && beat_last);

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_fill <= '0;
      write_ready <= 1'b0;
      write_vl <= '0;
      write_tail <= '0;
    end else begin
      if (grant_valid) begin
        record_write <= record_write + 1'b1;
      end
      if (record_pop) begin
        record_read <= record_read + 1'b1;
      end
      record_fill <= record_fill + (PACKET_INDEX+1)'(grant_valid) - (PACKET_INDEX+1)'(record_pop);
      if (record_pop) begin
        write_ready <= 1'b1;
        write_vl <= record_vl[record_read];
        write_tail <= record_tail[record_read];
      end else if (beat_valid && beat_last) begin
        write_ready <= 1'b0;
      end
    end
  end

  // Rewrite the VL and mask the word
  // Bytes past the covered ones in a last word are zeroed, so that the old
  // VCRC and any undefined bytes neither enter the CRC nor reach the link.
  // The CRC is summed per 4-byte group and the mask only drops whole groups,
  // so the mask joins at the end of the XOR trees, not at their inputs.
  logic         in_packet;
  logic         write_first;
  logic [255:0] write_word;
  logic [7:0]   write_keep;
  logic [255:0] write_data;
  logic [15:0]  write_crc;
  (* keep *) logic [127:0] group_crc;

  assign write_first = !in_packet;

  always_comb begin
    write_word = beat_data;
    if (write_first) begin
      write_word[7:4] = write_vl;
    end
  end

  // A last word covers 4 * tail bytes and the VCRC, so it never keeps group 7.
  assign write_keep[7] = !beat_last;

  for (genvar k = 0; k < 8; k++) begin : g_group
    if (k < 7) begin : g_keep
      assign write_keep[k] = !beat_last || 3'(k) < write_tail;
    end
    assign write_data[32*k +: 32] = write_keep[k] ? write_word[32*k +: 32] : 32'h0;
    assign group_crc[16*k +: 16] = group_contribution(write_word[32*k +: 32], k);
  end

  always_comb begin
    write_crc = '0;
    for (int k = 0; k < 8; k++) begin
      write_crc = write_crc ^ (write_keep[k] ? group_crc[16*k +: 16] : 16'h0000);
    end
  end

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      in_packet <= 1'b0;
    end else if (beat_valid) begin
      in_packet <= !beat_last;
    end
  end

  // Buffer the beats in a shift register on a gated clock
  // Entry 0 is the newest and entry count-1 the oldest. Odd entries hold the
  // inverse of the beat, so that each flop loads from the previous one's
  // inverted output without an inverter. Every beat is shifted in, also one
  // that goes straight to the output register, so the gate enable stays a
  // register. The output register is the last of the TXD_DEPTH places.
  localparam int SLOTS = DEPTH - 1;
  localparam int SLOT_COUNT = $clog2(SLOTS + 1);
  localparam int SLOT_WIDTH = 256 + 16 + 1 + 1 + 3;

  logic                  buffer_clk;
  logic [SLOT_WIDTH-1:0] write_slot;
  logic [SLOT_WIDTH-1:0] slot [SLOTS];
  logic [SLOT_WIDTH-1:0] slot_value [SLOTS];
  logic [SLOT_COUNT-1:0] slot_count;

  assign write_slot = {write_data, write_crc, write_first, beat_last, write_tail};

  clock_gate u_gate (
    .clk        (CORE_CLK),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    slot[0] <= write_slot;
    for (int k = 1; k < SLOTS; k++) begin
      slot[k] <= ~slot[k-1];
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    assign slot_value[k] = k % 2 == 1 ? ~slot[k] : slot[k];
  end

  // Read the oldest buffered beat
  logic [SLOT_WIDTH-1:0] buffer_head;

  always_comb begin
    buffer_head = '0;
    for (int k = 0; k < SLOTS; k++) begin
      buffer_head = buffer_head | (slot_count == SLOT_COUNT'(k + 1) ? slot_value[k] : '0);
    end
  end

  // Refill the output register
  // It is refilled in the cycle that the packer takes it, from the oldest
  // buffered beat or, with the buffer empty, from the beat being written.
  logic                  out_valid;
  logic                  out_free;
  logic                  from_buffer;
  logic                  from_write;
  logic [SLOT_WIDTH-1:0] next_slot;
  logic [255:0]          next_data;
  logic [15:0]           next_crc;
  logic                  next_first;
  logic                  next_last;
  logic [2:0]            next_tail;

  assign out_free = !out_valid || word_take;
  assign from_buffer = out_free && slot_count != '0;
  assign from_write = out_free && slot_count == '0 && beat_valid;
  assign next_slot = slot_count != '0 ? buffer_head : write_slot;
  assign {next_data, next_crc, next_first, next_last, next_tail} = next_slot;

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      slot_count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (beat_valid && !from_buffer && !from_write) begin
        slot_count <= slot_count + 1'b1;
      end else if (!beat_valid && from_buffer) begin
        slot_count <= slot_count - 1'b1;
      end
      if (out_free) begin
        out_valid <= slot_count != '0 || beat_valid;
      end
    end
  end

  // The checks below wait 16 cycles from the start, by which the first reset
  // has reached this state. Gate-level runs start from random state.
  // The crossbar's TXD_DEPTH beat credits keep a beat from finding the buffer full.
  assert property (@(posedge CORE_CLK) disable iff (core_rst_n !== 1'b1 || $past(1'b1, 16) !== 1'b1)
                   !(beat_valid && !from_buffer && !from_write && slot_count == SLOT_COUNT'(SLOTS)));

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      xbar_tx_beat_credit <= 1'b0;
    end else begin
      xbar_tx_beat_credit <= word_take;
    end
  end

  // Run the VCRC over the words in buffer order
  // Each word's running CRC is computed as it enters the output register,
  // from the running CRC of the word ahead of it, so the packer's VCRC is
  // only the trim of a register.
  logic [15:0] crc_state;
  logic [15:0] out_crc;
  logic [15:0] crc_ahead;
  logic [15:0] crc_next;

  assign crc_ahead = out_valid ? out_crc : crc_state;
  assign crc_next = (next_first ? WORD_INIT : apply16(WORD_ADVANCE, crc_ahead)) ^ next_crc;

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      crc_state <= '0;
    end else if (word_take) begin
      crc_state <= out_crc;
    end
  end

  always_ff @(posedge CORE_CLK) begin
    if (out_free) begin
      word_data <= next_data;
      word_first <= next_first;
      word_last <= next_last;
      word_tail <= next_tail;
      out_crc <= crc_next;
    end
  end

  assign word_vcrc = ~trim_tail(word_tail, out_crc);

  assign word_valid = out_valid;

  // Queue the receive statuses in grant order
  // The packer's pop comes late in the cycle, so every count is prepared for
  // each number of pops and the pop only picks one.
  logic                    status_fifo [PACKETS];
  logic [PACKET_INDEX-1:0] status_write;
  logic [PACKET_INDEX-1:0] status_read;
  logic [PACKET_INDEX-1:0] status_read_1;
  logic [PACKET_INDEX-1:0] status_read_2;
  logic [PACKET_INDEX:0]   status_fill;
  logic [PACKET_INDEX:0]   status_fill_0;
  logic [PACKET_INDEX:0]   status_fill_1;
  logic [PACKET_INDEX:0]   status_fill_2;

  always_ff @(posedge CORE_CLK) begin
    if (stat_valid) begin
      status_fifo[status_write] <= stat_bad;
    end
  end

  assign status_read_1 = status_read + 1'b1;
  assign status_read_2 = status_read + PACKET_INDEX'(2);
  assign status_fill_0 = status_fill + (PACKET_INDEX+1)'(stat_valid);
  assign status_fill_1 = status_fill_0 - 1'b1;
  assign status_fill_2 = status_fill_0 - (PACKET_INDEX+1)'(2);
  assign status_count = status_fill > (PACKET_INDEX+1)'(1) ? 2'd2 : 2'(status_fill);
  assign status_bad = {status_fifo[status_read_1], status_fifo[status_read]};

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      status_write <= '0;
      status_read <= '0;
      status_fill <= '0;
    end else begin
      if (stat_valid) begin
        status_write <= status_write + 1'b1;
      end
      case (status_pop)
        2'd1: begin
          status_read <= status_read_1;
          status_fill <= status_fill_1;
        end
        2'd2: begin
          status_read <= status_read_2;
          status_fill <= status_fill_2;
        end
        default: begin
          status_fill <= status_fill_0;
        end
      endcase
    end
  end

  // Limit the packets between grant and link
  // A packet counts from its grant until the beat with its last lane moves to
  // the PCS. Its record and status entries are free by then, so neither queue
  // can overflow. The move depends on the PCS ready, which picks one of the
  // two prepared counts.
  logic [PACKET_INDEX:0] outstanding;
  logic [PACKET_INDEX:0] outstanding_0;
  logic [PACKET_INDEX:0] outstanding_moved;

  assign outstanding_0 = outstanding + (PACKET_INDEX+1)'(grant_valid);
  assign outstanding_moved = outstanding_0 - (PACKET_INDEX+1)'(offer_ends);

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= pcs_tx_ready ? outstanding_moved : outstanding_0;
    end
  end

  assign grant_room = outstanding_0 < (PACKET_INDEX+1)'(PACKETS);

endmodule
