// Port ring node

module ring_node
  import stadel_pkg::*;
(
  input  logic                          CORE_CLK,
  input  logic                          RING_CLK,
  input  logic                          core_rst_n,
  input  logic                          ring_rst_n,

  // Ring
  input  logic [7:0]                    ring_in_data,
  input  logic                          ring_in_frame,
  output logic [7:0]                    ring_out_data,
  output logic                          ring_out_frame,

  // Configuration
  output logic [15:0]                   cfg_fc_interval,
  output logic [7:0]                    cfg_high_limit,
  output logic [63:0]                   cfg_sl2vl,
  output logic [71:0]                   cfg_region_first,
  output logic [80:0]                   cfg_region_blocks,
  output logic [8:0]                    cfg_region_load,
  output logic [ARB_TABLE_DEPTH*12-1:0] cfg_high_table,
  output logic [ARB_TABLE_DEPTH*12-1:0] cfg_low_table,

  // Status
  input  logic [95:0]                   tx_cl,
  input  logic [95:0]                   tx_fctbs,
  input  logic [95:0]                   rx_abr,
  input  logic [71:0]                   rx_free,

  // Event counts
  input  logic [1:0]                    ev_rx_pkt,
  input  logic [1:0]                    ev_vcrc_err,
  input  logic [1:0]                    ev_icrc_err,
  input  logic [1:0]                    ev_bad_end,
  input  logic [1:0]                    ev_length_err,
  input  logic [1:0]                    ev_drop_vl,
  input  logic [1:0]                    ev_drop_full,
  input  logic [2:0]                    ev_link_err,
  input  logic [1:0]                    ev_tx_pkt
);

  localparam int TABLE_BITS = (ARB_TABLE_DEPTH > 1) ? $clog2(ARB_TABLE_DEPTH) : 1;
  localparam int COUNTERS = 9;

  localparam logic [1:0] CMD_EMPTY = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;
  localparam logic [1:0] CMD_FETCH = 2'd3;

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;

  // Region reset values
  function automatic logic [7:0] region_first_reset(input int region);
    return (region < 8) ? 8'(28 * region) : 8'd224;
  endfunction

  function automatic logic [8:0] region_blocks_reset(input int region);
    return (region < 8) ? 9'd28 : 9'd32;
  endfunction

  // Ring side

  logic [3:0]  next_position;
  logic [3:0]  position;
  logic        frame_target;
  logic [1:0]  frame_command;
  logic        frame_free;
  logic        frame_fetch_ready;

  logic        request;
  logic [1:0]  taken_delay;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  logic        access_busy;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic        read_valid;
  logic [31:0] core_read_data;

  logic        frame_access;
  logic        frame_taken;
  logic [7:0]  out_byte;

  // Follow the byte position, 8 outside a frame
  assign position = ring_in_frame ? 4'd0 : next_position;

  always_ff @(posedge RING_CLK) begin
    if (!ring_rst_n) begin
      next_position <= 4'd8;
    end else if (position < 4'd8) begin
      next_position <= position + 4'd1;
    end
  end

  assign access_busy = request | acknowledge_sync | (|taken_delay);

  // Latch the frame header
  always_ff @(posedge RING_CLK) begin
    if (!ring_rst_n) begin
      frame_target <= 1'b0;
      frame_command <= CMD_EMPTY;
      frame_free <= 1'b0;
      frame_fetch_ready <= 1'b0;
    end else if (position == 4'd0) begin
      frame_target <= (ring_in_data[3:0] == 4'd0);
      frame_command <= ring_in_data[7:6];
      frame_free <= !access_busy;
      frame_fetch_ready <= read_valid;
    end
  end

  assign frame_access = frame_target && frame_free
                        && (frame_command == CMD_WRITE || frame_command == CMD_READ);
  assign frame_taken = frame_access && !core_reset_sync;

  // Capture address and data of an access that can be taken
  always_ff @(posedge RING_CLK) begin
    if (frame_access) begin
      if (position == 4'd1) begin
        access_address[15:8] <= ring_in_data;
      end
      if (position == 4'd2) begin
        access_address[7:0] <= ring_in_data;
      end
      if (position >= 4'd3 && position <= 4'd6) begin
        access_data <= {access_data[23:0], ring_in_data};
      end
    end
  end

  // Raise the request two cycles after the frame is taken
  // RING_RST_N clears the nodes from the fifth RING_CLK edge after the pin
  // falls. A frame whose byte 6 came after the fall reaches position 7 at
  // port 0 on the third edge at the earliest, so the reset drops it before
  // the core sees it.
  always_ff @(posedge RING_CLK) begin
    if (!ring_rst_n) begin
      taken_delay <= '0;
    end else begin
      taken_delay <= {taken_delay[0], position == 4'd7 && frame_taken};
    end
  end

  // Start and finish accesses
  always_ff @(posedge RING_CLK) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      access_write <= 1'b0;
      read_valid <= 1'b0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
      if (!access_write) begin
        read_valid <= 1'b1;
      end
    end else if (position == 4'd7 && frame_taken) begin
      access_write <= (frame_command == CMD_WRITE);
      if (frame_command == CMD_READ) begin
        read_valid <= 1'b0;
      end
    end else if (taken_delay[1]) begin
      request <= 1'b1;
    end
  end

  // Take the read data once the core has acknowledged
  // The core holds its read register from before its acknowledge until the
  // request falls, so the handshake makes this crossing safe.
  always_ff @(posedge RING_CLK) begin
    if (request && acknowledge_sync && !access_write) begin
      read_data <= core_read_data;
    end
  end

  // Modify the passing byte
  always_comb begin
    out_byte = ring_in_data;
    if (position == 4'd0) begin
      if (ring_in_data[3:0] == 4'd0) begin
        out_byte[3:0] = 4'd15;
      end else if (ring_in_data[3:0] != 4'd15) begin
        out_byte[3:0] = ring_in_data[3:0] - 4'd1;
      end
    end else if (frame_target && frame_command == CMD_FETCH && frame_fetch_ready
                 && position >= 4'd3 && position <= 4'd6) begin
      case (position)
        4'd3: out_byte = read_data[31:24];
        4'd4: out_byte = read_data[23:16];
        4'd5: out_byte = read_data[15:8];
        default: out_byte = read_data[7:0];
      endcase
    end else if (frame_target && frame_command != CMD_EMPTY && position == 4'd7) begin
      if (frame_command == CMD_FETCH) begin
        out_byte = frame_fetch_ready ? STATUS_DONE : STATUS_BUSY;
      end else begin
        out_byte = frame_taken ? STATUS_DONE : STATUS_BUSY;
      end
    end
  end

  always_ff @(posedge RING_CLK) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= out_byte;
      ring_out_frame <= ring_in_frame;
    end
  end

  // Synchronize the handshake and the core reset
  sync_bit #(.STAGES(2)) u_acknowledge_sync (
    .clk  (RING_CLK),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // Sync the core reset as active high, so that the node takes accesses in
  // the first cycles after a ring reset while the core is running
  sync_bit #(.STAGES(2)) u_core_reset_sync (
    .clk  (RING_CLK),
    .rst_n(ring_rst_n),
    .d    (!core_rst_n),
    .q    (core_reset_sync)
  );

  // Core side

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ANSWER
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_data;
  logic        write_strobe;

  sync_bit #(.STAGES(2)) u_request_sync (
    .clk  (CORE_CLK),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // Copy the held access into the core domain, then answer
  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_sync && !acknowledge) begin
            core_state <= CORE_ACCESS;
          end
          if (!request_sync) begin
            acknowledge <= 1'b0;
          end
        end
        CORE_ACCESS: begin
          core_state <= CORE_ANSWER;
        end
        default: begin
          acknowledge <= 1'b1;
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // The ring side holds these from before the request until the acknowledge
  always_ff @(posedge CORE_CLK) begin
    if (core_state == CORE_IDLE && request_sync && !acknowledge) begin
      core_write <= access_write;
      core_address <= access_address;
      core_data <= access_data;
    end
  end

  assign write_strobe = (core_state == CORE_ACCESS) && core_write;

  // Decode the address
  logic                     select_fc_interval;
  logic                     select_high_limit;
  logic                     select_sl2vl_low;
  logic                     select_sl2vl_high;
  logic                     select_region;
  logic                     select_tx_credit;
  logic                     select_rx_credit;
  logic                     select_counter;
  logic                     select_high_table;
  logic                     select_low_table;
  logic [3:0]               address_index;
  logic [TABLE_BITS-1:0]    table_index;

  assign address_index = core_address[3:0];
  assign table_index = core_address[TABLE_BITS-1:0];

  assign select_fc_interval = (core_address == 16'h0001);
  assign select_high_limit = (core_address == 16'h0002);
  assign select_sl2vl_low = (core_address == 16'h0003);
  assign select_sl2vl_high = (core_address == 16'h0004);
  assign select_region = (core_address[15:4] == 12'h001) && (address_index < 4'd9);
  assign select_tx_credit = (core_address[15:4] == 12'h002) && (address_index < 4'd8);
  assign select_rx_credit = (core_address[15:4] == 12'h003) && (address_index < 4'd8);
  assign select_counter = (core_address[15:4] == 12'h004) && (address_index < 4'(COUNTERS));
  assign select_high_table = (core_address[15:8] == 8'h01)
                             && ({1'b0, core_address[7:0]} < 9'(ARB_TABLE_DEPTH));
  assign select_low_table = (core_address[15:8] == 8'h02)
                            && ({1'b0, core_address[7:0]} < 9'(ARB_TABLE_DEPTH));

  // Registers

  logic [15:0] fc_interval;
  logic [7:0]  high_limit;
  logic [63:0] sl2vl;
  logic [7:0]  region_first [REGIONS];
  logic [8:0]  region_blocks [REGIONS];
  logic [REGIONS-1:0] region_load;
  logic [11:0] high_table [ARB_TABLE_DEPTH];
  logic [11:0] low_table [ARB_TABLE_DEPTH];
  logic [15:0] counter [COUNTERS];
  logic [2:0]  event_count [COUNTERS];

  // Scalar settings
  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      fc_interval <= 16'd2048;
      high_limit <= 8'd255;
      sl2vl <= 64'hF654_3210_7654_3210;
    end else if (write_strobe) begin
      if (select_fc_interval) begin
        fc_interval <= core_data[15:0];
      end
      if (select_high_limit) begin
        high_limit <= core_data[7:0];
      end
      if (select_sl2vl_low) begin
        sl2vl[31:0] <= core_data;
      end
      if (select_sl2vl_high) begin
        sl2vl[63:32] <= core_data;
      end
    end
  end

  // Buffer regions
  always_ff @(posedge CORE_CLK) begin
    for (int region = 0; region < REGIONS; region++) begin
      if (!core_rst_n) begin
        region_first[region] <= region_first_reset(region);
        region_blocks[region] <= region_blocks_reset(region);
        region_load[region] <= 1'b0;
      end else begin
        region_load[region] <= write_strobe && select_region && (address_index == 4'(region));
        if (write_strobe && select_region && (address_index == 4'(region))) begin
          region_first[region] <= core_data[7:0];
          region_blocks[region] <= core_data[24:16];
        end
      end
    end
  end

  // Arbitration tables
  always_ff @(posedge CORE_CLK) begin
    for (int entry = 0; entry < ARB_TABLE_DEPTH; entry++) begin
      if (!core_rst_n) begin
        high_table[entry] <= 12'd0;
        low_table[entry] <= (entry < 8) ? {4'(entry), 8'd16} : 12'd0;
      end else if (write_strobe) begin
        if (select_high_table && table_index == TABLE_BITS'(entry)) begin
          high_table[entry] <= core_data[11:0];
        end
        if (select_low_table && table_index == TABLE_BITS'(entry)) begin
          low_table[entry] <= core_data[11:0];
        end
      end
    end
  end

  // Register the event counts
  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        event_count[index] <= 3'd0;
      end
    end else begin
      event_count[0] <= {1'b0, ev_rx_pkt};
      event_count[1] <= {1'b0, ev_vcrc_err};
      event_count[2] <= {1'b0, ev_icrc_err};
      event_count[3] <= {1'b0, ev_bad_end};
      event_count[4] <= {1'b0, ev_length_err};
      event_count[5] <= {1'b0, ev_drop_vl};
      event_count[6] <= {1'b0, ev_drop_full};
      event_count[7] <= ev_link_err;
      event_count[8] <= {1'b0, ev_tx_pkt};
    end
  end

  // Count events, saturating at 0xFFFF
  // A ring write wins over the count that reaches its counter in the same cycle.
  logic [16:0] counter_sum [COUNTERS];

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_sum[index] = {1'b0, counter[index]} + {14'd0, event_count[index]};
    end
  end

  always_ff @(posedge CORE_CLK) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!core_rst_n) begin
        counter[index] <= 16'd0;
      end else if (write_strobe && select_counter && address_index == 4'(index)) begin
        counter[index] <= core_data[15:0];
      end else if (counter_sum[index][16]) begin
        counter[index] <= 16'hFFFF;
      end else begin
        counter[index] <= counter_sum[index][15:0];
      end
    end
  end

  // Read the addressed register
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    if (select_fc_interval) begin
      read_word |= {16'd0, fc_interval};
    end
    if (select_high_limit) begin
      read_word |= {24'd0, high_limit};
    end
    if (select_sl2vl_low) begin
      read_word |= sl2vl[31:0];
    end
    if (select_sl2vl_high) begin
      read_word |= sl2vl[63:32];
    end
    for (int region = 0; region < REGIONS; region++) begin
      if (select_region && address_index == 4'(region)) begin
        read_word |= {7'd0, region_blocks[region], 8'd0, region_first[region]};
      end
    end
    for (int vl = 0; vl < 8; vl++) begin
      if (select_tx_credit && address_index == 4'(vl)) begin
        read_word |= {4'd0, tx_cl[12*vl +: 12], 4'd0, tx_fctbs[12*vl +: 12]};
      end
      if (select_rx_credit && address_index == 4'(vl)) begin
        read_word |= {7'd0, rx_free[9*vl +: 9], 4'd0, rx_abr[12*vl +: 12]};
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (select_counter && address_index == 4'(index)) begin
        read_word |= {16'd0, counter[index]};
      end
    end
    for (int entry = 0; entry < ARB_TABLE_DEPTH; entry++) begin
      if (select_high_table && table_index == TABLE_BITS'(entry)) begin
        read_word |= {20'd0, high_table[entry]};
      end
      if (select_low_table && table_index == TABLE_BITS'(entry)) begin
        read_word |= {20'd0, low_table[entry]};
      end
    end
  end

  // Keep the read word over a core reset
  // An acknowledge already in the ring side's synchronizer still arrives after
  // the core reset clears it, and the ring side then copies this register.
  always_ff @(posedge CORE_CLK) begin
    if (core_state == CORE_ACCESS && !core_write) begin
      core_read_data <= read_word;
    end
  end

  // Drive the configuration outputs
  assign cfg_fc_interval = fc_interval;
  assign cfg_high_limit = high_limit;
  assign cfg_sl2vl = sl2vl;
  assign cfg_region_load = region_load;

  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      cfg_region_first[8*region +: 8] = region_first[region];
      cfg_region_blocks[9*region +: 9] = region_blocks[region];
    end
    for (int entry = 0; entry < ARB_TABLE_DEPTH; entry++) begin
      cfg_high_table[12*entry +: 12] = high_table[entry];
      cfg_low_table[12*entry +: 12] = low_table[entry];
    end
  end

endmodule
