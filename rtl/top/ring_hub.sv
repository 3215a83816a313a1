// Top ring node

module ring_hub (
  input  logic       CORE_CLK,
  input  logic       RING_CLK,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,

  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame
);

  localparam logic [31:0] ID_VALUE = 32'h5354_4C4C;

  localparam logic [1:0] CMD_EMPTY = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;
  localparam logic [1:0] CMD_FETCH = 2'd3;

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;

  // Ring side
  logic [3:0]  next_position;
  logic [3:0]  position;
  logic        frame_target;
  logic [1:0]  frame_command;
  logic        frame_free;
  logic        frame_fetch_ready;

  logic        request;
  logic [2:0]  taken_delay;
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

  // Raise the request three cycles after the frame is taken
  // RING_RST_N clears the nodes from the fifth RING_CLK edge after the pin
  // falls. A frame whose byte 6 came after the fall reaches position 7 here
  // on the second edge at the earliest, so the reset drops it before the core
  // sees it.
  always_ff @(posedge RING_CLK) begin
    if (!ring_rst_n) begin
      taken_delay <= '0;
    end else begin
      taken_delay <= {taken_delay[1:0], position == 4'd7 && frame_taken};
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
    end else if (taken_delay[2]) begin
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
  logic [31:0] scratch;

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

  always_ff @(posedge CORE_CLK) begin
    if (core_state == CORE_IDLE && request_sync && !acknowledge) begin
      core_write <= access_write;
      core_address <= access_address;
      core_data <= access_data;
    end
  end

  // Scratch register
  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      scratch <= 32'd0;
    end else if (core_state == CORE_ACCESS && core_write && core_address == 16'h0001) begin
      scratch <= core_data;
    end
  end

  // Read the addressed register
  // An acknowledge already in the ring side's synchronizer still arrives after
  // a core reset clears it, and the ring side then copies this register, so
  // the register keeps its word over a core reset.
  always_ff @(posedge CORE_CLK) begin
    if (core_state == CORE_ACCESS && !core_write) begin
      case (core_address)
        16'h0000: core_read_data <= ID_VALUE;
        16'h0001: core_read_data <= scratch;
        default: core_read_data <= 32'd0;
      endcase
    end
  end

endmodule
