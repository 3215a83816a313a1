// Port receive buffer

module rbuf
  import stadel_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Partition side
  input  logic [1:0]   buf_wr_valid,
  input  logic [15:0]  buf_wr_block,
  input  logic [511:0] buf_wr_data,
  input  logic [89:0]  buf_wext,
  input  logic [71:0]  buf_region_first,
  input  logic [80:0]  buf_region_blocks,
  input  logic [8:0]   buf_region_load,
  input  logic         buf_desc_valid,
  input  logic [3:0]   buf_desc_vl,
  input  logic [3:0]   buf_desc_sl,
  input  logic [15:0]  buf_desc_dlid,
  input  logic [10:0]  buf_desc_pktlen,
  input  logic         buf_desc_bank,
  input  logic         buf_stat_valid,
  input  logic [3:0]   buf_stat_vl,
  input  logic         buf_stat_bad,
  output logic         buf_free_valid,
  output logic [3:0]   buf_free_vl,

  // Crossbar side
  output logic         xbar_rxd_valid,
  output logic [3:0]   xbar_rxd_vl,
  output logic [3:0]   xbar_rxd_sl,
  output logic [15:0]  xbar_rxd_dlid,
  output logic [10:0]  xbar_rxd_pktlen,
  output logic         xbar_rxd_bank,
  output logic         xbar_rxs_valid,
  output logic [3:0]   xbar_rxs_vl,
  output logic         xbar_rxs_bad,
  input  logic         xbar_rd_valid,
  input  logic [3:0]   xbar_rd_vl,
  input  logic         xbar_rd_last,
  input  logic         xbar_rd_bank,
  output logic         xbar_rd_ready,
  output logic         xbar_rdata_valid,
  output logic [255:0] xbar_rdata
);

  localparam int HELD = 2;

  // Register the partition's extents and regions
  logic [9:0]         extent [REGIONS];
  logic [7:0]         region_first [REGIONS];
  logic [8:0]         region_blocks [REGIONS];
  logic [7:0]         region_last [REGIONS];
  logic [REGIONS-1:0] region_load;

  always_ff @(posedge clk) begin
    for (int region = 0; region < REGIONS; region++) begin
      extent[region] <= buf_wext[10*region +: 10];
      region_first[region] <= buf_region_first[8*region +: 8];
      region_blocks[region] <= buf_region_blocks[9*region +: 9];
    end
  end

  // Find each region's last block
  // A region of 256 blocks wraps to the block before its first.
  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      region_last[region] = region_first[region] + region_blocks[region][7:0] - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_load <= '0;
    end else begin
      region_load <= buf_region_load;
    end
  end

  // Register descriptors and statuses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_rxd_valid <= 1'b0;
      xbar_rxs_valid <= 1'b0;
    end else begin
      xbar_rxd_valid <= buf_desc_valid;
      xbar_rxs_valid <= buf_stat_valid;
    end
  end

  always_ff @(posedge clk) begin
    xbar_rxd_vl <= buf_desc_vl;
    xbar_rxd_sl <= buf_desc_sl;
    xbar_rxd_dlid <= buf_desc_dlid;
    xbar_rxd_pktlen <= buf_desc_pktlen;
    xbar_rxd_bank <= buf_desc_bank;
    xbar_rxs_vl <= buf_stat_vl;
    xbar_rxs_bad <= buf_stat_bad;
  end

  // Register requests at the pins
  logic               request_valid;
  logic [3:0]         request_vl;
  logic               request_last;
  logic               request_bank;
  logic [REGIONS-1:0] request_select;
  logic               ready_seen;
  logic               incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      request_valid <= xbar_rd_valid;
      ready_seen <= xbar_rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_vl <= xbar_rd_vl;
    request_last <= xbar_rd_last;
    request_bank <= xbar_rd_bank;
  end

  // Decode the request's region
  // VL8 to VL14 read VL15's region.
  always_comb begin
    for (int region = 0; region < REGIONS - 1; region++) begin
      request_select[region] = !request_vl[3] && (request_vl[2:0] == 3'(region));
    end
    request_select[REGIONS-1] = request_vl[3];
  end

  assign incoming = request_valid && ready_seen;

  // Hold requests that wait
  logic [1:0]         held_count;
  logic [3:0]         held_vl [HELD];
  logic [REGIONS-1:0] held_select [HELD];
  logic               held_last [HELD];
  logic               held_bank [HELD];
  logic [3:0]         head_vl;
  logic [REGIONS-1:0] head_select;
  logic               head_last;
  logic               pop;
  logic               push;
  logic               push_index;
  logic [1:0]         count_next;
  logic               go;

  assign head_vl = (held_count != 2'd0) ? held_vl[0] : request_vl;
  assign head_last = (held_count != 2'd0) ? held_last[0] : request_last;
  assign head_select = (held_count != 2'd0) ? held_select[0] : request_select;

  assign pop = go && (held_count != 2'd0);
  assign push = incoming && !(go && held_count == 2'd0);
  assign count_next = held_count + {1'b0, push} - {1'b0, pop};
  assign push_index = held_count[0] ^ pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 2'd0;
    end else begin
      held_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      held_vl[0] <= held_vl[1];
      held_select[0] <= held_select[1];
      held_last[0] <= held_last[1];
      held_bank[0] <= held_bank[1];
    end
    if (push) begin
      held_vl[push_index] <= request_vl;
      held_select[push_index] <= request_select;
      held_last[push_index] <= request_last;
      held_bank[push_index] <= request_bank;
    end
  end

  // Take a request only where it can be held
  // The request seen at the pins in this cycle still arrives after the
  // ready that goes out now, so it is counted as held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_rd_ready <= 1'b0;
    end else begin
      xbar_rd_ready <= ({1'b0, count_next} + {2'd0, xbar_rd_ready}) <= 3'd1;
    end
  end

  // Read positions
  logic [9:0]         read_position [REGIONS];
  logic [REGIONS-1:0] read_at_last;
  logic [REGIONS-1:0] caught_up;
  logic [REGIONS-1:0] readable;
  logic [7:0]         read_next_block [REGIONS];
  logic [REGIONS-1:0] next_at_last;

  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      caught_up[region] = (read_position[region] == extent[region]);
      readable[region] = !caught_up[region] && !region_load[region];
      read_next_block[region] = read_at_last[region] ? region_first[region]
                                                     : read_position[region][8:1] + 8'd1;
      next_at_last[region] = (read_next_block[region] == region_last[region]);
    end
  end

  // Look up both candidates for the head
  // The oldest held request and the request from the pins are checked side
  // by side, so that the held count only picks the result.
  logic       held_readable;
  logic       held_word;
  logic       request_readable;
  logic       request_word;
  logic [7:0] head_block;

  always_comb begin
    held_readable = 1'b0;
    held_word = 1'b0;
    request_readable = 1'b0;
    request_word = 1'b0;
    head_block = 8'd0;
    for (int region = 0; region < REGIONS; region++) begin
      held_readable = held_readable | (held_select[0][region] & readable[region]);
      held_word = held_word | (held_select[0][region] & read_position[region][0]);
      request_readable = request_readable | (request_select[region] & readable[region]);
      request_word = request_word | (request_select[region] & read_position[region][0]);
      head_block = head_block | ({8{head_select[region]}} & read_position[region][8:1]);
    end
  end

  // Read when the word is written and its bank is free
  // Word k of a packet lies in bank k[0] XOR the packet's first bank, and
  // k[0] is the read position's word bit because packets start at word 0.
  // A read goes ahead of a held write, which stays in its register. A new
  // write to a bank whose holding register is full takes the bank from the
  // read, because the held word must then make room, and so does a held word
  // that the head itself reads. The holding register then writes, and the
  // read follows in the next cycle.
  logic [1:0] hold_valid;
  logic [1:0] hold_forced;
  logic [7:0] hold_block [2];
  logic       held_bank_now;
  logic       request_bank_now;
  logic       held_go;
  logic       request_go;
  logic       head_word;
  logic       head_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_hold_forced
    assign hold_forced[bank] = hold_valid[bank] && (buf_wr_valid[bank] || hold_block[bank] == head_block);
  end

  assign held_bank_now = held_word ^ held_bank[0];
  assign request_bank_now = request_word ^ request_bank;
  assign held_go = held_readable && !hold_forced[held_bank_now];
  assign request_go = incoming && request_readable && !hold_forced[request_bank_now];
  assign go = (held_count != 2'd0) ? held_go : request_go;
  assign head_word = (held_count != 2'd0) ? held_word : request_word;
  assign head_bank = (held_count != 2'd0) ? held_bank_now : request_bank_now;

  // Advance the head region
  // Each region steps from its own position, so the head request supplies
  // only the enable and its last flag.
  logic block_end;

  assign block_end = head_word || head_last;

  always_ff @(posedge clk) begin
    for (int region = 0; region < REGIONS; region++) begin
      if (!rst_n || region_load[region]) begin
        read_position[region] <= {1'b0, region_first[region], 1'b0};
        read_at_last[region] <= (region_blocks[region] == 9'd1);
      end else if (go && head_select[region]) begin
        if (read_position[region][0] || head_last) begin
          read_position[region] <= {read_position[region][9] ^ read_at_last[region], read_next_block[region], 1'b0};
          read_at_last[region] <= next_at_last[region];
        end else begin
          read_position[region][0] <= 1'b1;
        end
      end
    end
  end

  // Return each block that the reads pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_free_valid <= 1'b0;
    end else begin
      buf_free_valid <= go && block_end;
    end
  end

  always_ff @(posedge clk) begin
    buf_free_vl <= head_vl[3] ? 4'd15 : {1'b0, head_vl[2:0]};
  end

  // Drive the banks
  // The head read goes before a new or held write. A new write that meets
  // the read waits in the bank's holding register, which writes in the next
  // cycle without a read of its bank. The partition writes a bank at most
  // once a cycle, so one word per bank is enough.
  logic [1:0]   bank_written;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_read;
  logic [1:0]   bank_clock;
  logic [1:0]   hold_load;
  logic [1:0]   hold_clock;
  logic [7:0]   bank_address [2];
  logic [255:0] bank_write_data [2];
  logic [255:0] bank_read_data [2];
  logic [255:0] hold_data [2];

  // Track the holding registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 2'b00;
    end else begin
      hold_valid <= hold_load | (hold_valid & bank_read);
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0]   hold_block_q;
    logic [255:0] hold_data_q;

    // Decode the bank's read beside go, not from it, to keep the bank
    // controls off go's fan-out.
    assign bank_read[bank] = (held_count != 2'd0)
                             ? held_readable && (held_bank_now == 1'(bank)) && !hold_forced[bank]
                             : incoming && request_readable && (request_bank_now == 1'(bank)) && !hold_forced[bank];
    assign hold_load[bank] = buf_wr_valid[bank] && (hold_valid[bank] || bank_read[bank]);
    assign bank_written[bank] = !bank_read[bank] && (hold_valid[bank] || buf_wr_valid[bank]);
    assign bank_enable[bank] = bank_written[bank] || bank_read[bank];
    assign bank_address[bank] = bank_read[bank] ? head_block
                              : hold_valid[bank] ? hold_block[bank]
                              : buf_wr_block[8*bank +: 8];
    assign bank_write_data[bank] = hold_valid[bank] ? hold_data[bank] : buf_wr_data[256*bank +: 256];

    // Hold the write
    clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (hold_load[bank]),
      .test_enable(scan_en),
      .gated_clk  (hold_clock[bank])
    );

    always_ff @(posedge hold_clock[bank]) begin
      hold_block_q <= buf_wr_block[8*bank +: 8];
      hold_data_q <= buf_wr_data[256*bank +: 256];
    end

    assign hold_block[bank] = hold_block_q;
    assign hold_data[bank] = hold_data_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .test_enable(scan_en),
      .gated_clk  (bank_clock[bank])
    );

    sram_bank u_bank (
      .clk         (bank_clock[bank]),
      .chip_enable (bank_enable[bank]),
      .write_enable(bank_written[bank]),
      .address     (bank_address[bank]),
      .write_data  (bank_write_data[bank]),
      .read_data   (bank_read_data[bank])
    );
  end

  // Return the word through the bank mux
  logic       read_launched;
  logic [1:0] read_from_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_launched <= 1'b0;
      read_from_bank <= 2'b00;
      xbar_rdata_valid <= 1'b0;
    end else begin
      read_launched <= go;
      read_from_bank[0] <= go && !head_bank;
      read_from_bank[1] <= go && head_bank;
      xbar_rdata_valid <= read_launched;
    end
  end

  always_ff @(posedge clk) begin
    xbar_rdata <= ({256{read_from_bank[0]}} & bank_read_data[0])
                  | ({256{read_from_bank[1]}} & bank_read_data[1]);
  end

  // The checks below wait 16 cycles from the start, by which the first reset
  // has reached this state. Gate-level runs start from random state.
  // Check the held requests
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $past(1'b1, 16) !== 1'b1) held_count <= 2'd2);

  // Never read a bank whose holding register must write
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $past(1'b1, 16) !== 1'b1) (bank_read & hold_forced) == 2'b00);

endmodule
