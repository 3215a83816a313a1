// Receive clock-crossing FIFO

module rx_fifo (
  input  logic         rx_clk,
  input  logic         core_clk,
  input  logic         rx_rst_async_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  output logic         rx_side_rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_dstart,
  input  logic [15:0]  in_lstart,
  input  logic [15:0]  in_gend,
  input  logic [15:0]  in_bend,
  output logic         fifo_valid,
  output logic         fifo_cut,
  output logic [255:0] fifo_data,
  output logic [15:0]  fifo_dstart,
  output logic [15:0]  fifo_lstart,
  output logic [15:0]  fifo_gend,
  output logic [15:0]  fifo_bend
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 320;

  // Synchronize both resets into both clocks
  logic rx_rst_n_rx;
  logic core_rst_n_rx;
  logic rx_rst_n_core;

  reset_sync #(.STAGES(2)) u_rx_reset_rx (
    .clk        (rx_clk),
    .async_rst_n(rx_rst_async_n),
    .sync_rst_n (rx_rst_n_rx)
  );

  reset_sync #(.STAGES(2)) u_core_reset_rx (
    .clk        (rx_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (core_rst_n_rx)
  );

  reset_sync #(.STAGES(2)) u_rx_reset_core (
    .clk        (core_clk),
    .async_rst_n(rx_rst_async_n),
    .sync_rst_n (rx_rst_n_core)
  );

  assign rx_side_rst_n = rx_rst_n_rx;

  // Write side run state
  // Writes stop as soon as either reset is seen, but the write pointer is
  // cleared only after two more RX cycles. By then the read side has seen
  // the same reset and ignores the pointer, so the jump to zero is never
  // sampled.
  logic       write_run;
  logic [1:0] write_idle;
  logic       write_enable;

  assign write_run = rx_rst_n_rx & core_rst_n_rx;

  always_ff @(posedge rx_clk) begin
    if (write_run) begin
      write_idle <= 2'b00;
    end else begin
      write_idle <= {write_idle[0], 1'b1};
    end
  end

  assign write_enable = in_valid & write_run & ~write_idle[1];

  // Write pointer, binary and Gray
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge rx_clk) begin
    if (write_idle[1]) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Store each beat behind its own clock gate
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] write_word;

  assign write_word = {in_bend, in_gend, in_lstart, in_dstart, in_data};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic slot_enable;
    logic slot_clk;

    assign slot_enable = write_enable & (write_pointer[2:0] == 3'(slot));

    clock_gate u_gate (
      .clk        (rx_clk),
      .enable     (slot_enable),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    logic [WIDTH-1:0] slot_word;

    always_ff @(posedge slot_clk) begin
      slot_word <= write_word;
    end

    assign entry[slot] = slot_word;
  end

  // Read side run state
  logic read_run;
  logic read_run_last;

  assign read_run = core_rst_n & rx_rst_n_core;

  // Bring the Gray write pointer into the core clock
  logic [3:0] write_gray_core;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk  (core_clk),
      .rst_n(read_run),
      .d    (write_gray[bit_index]),
      .q    (write_gray_core[bit_index])
    );
  end

  // Read one entry a cycle, with a gap after three in a row
  // The gap bounds a run of beats to three core cycles, which bounds the
  // descriptor and word backlogs in rx_align. The reader still drains
  // 0.75 beats a cycle, above the writer's 0.694.
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [1:0] read_run_length;
  logic       read_enable;

  logic       read_ready;

  assign read_pointer_next = read_pointer + 4'd1;
  assign read_ready = rx_rst_n_core & (read_gray != write_gray_core) & (read_run_length != 2'd3);
  assign read_enable = core_rst_n & read_ready;

  always_ff @(posedge core_clk) begin
    if (!read_run) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      read_run_length <= 2'd0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        read_run_length <= read_run_length + 2'd1;
      end else begin
        read_run_length <= 2'd0;
      end
    end
  end

  // Mark the cycle in which an RX reset reaches the core side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_run_last <= 1'b0;
      fifo_valid <= 1'b0;
      fifo_cut <= 1'b0;
    end else begin
      read_run_last <= read_run;
      fifo_valid <= read_enable;
      fifo_cut <= read_run_last & ~read_run;
    end
  end

  // Read register behind a clock gate
  logic read_clk;

  clock_gate u_read_gate (
    .clk        (core_clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  logic [WIDTH-1:0] read_word;

  assign read_word = entry[read_pointer[2:0]];

  always_ff @(posedge read_clk) begin
    fifo_data <= read_word[255:0];
  end

  // Clear the masks in a cycle without a beat, so that no decode needs
  // fifo_valid to qualify them
  // The core reset is applied last, because it arrives late at the port.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      {fifo_bend, fifo_gend, fifo_lstart, fifo_dstart} <= '0;
    end else if (!read_ready) begin
      {fifo_bend, fifo_gend, fifo_lstart, fifo_dstart} <= '0;
    end else begin
      {fifo_bend, fifo_gend, fifo_lstart, fifo_dstart} <= read_word[319:256];
    end
  end

endmodule
