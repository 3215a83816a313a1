// Four-state reset testbench

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import netlist_harness_pkg::*;

  // Clock periods and the minimum reset length of the Stadel-LL interface
  localparam realtime CORE_PERIOD = 0.88888;
  localparam realtime RX_PERIOD = 1.28;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 100.0;

  // The ports work normally from this rising edge after the reset pin rises
  localparam int FIRST_NORMAL_EDGE = 7;

  logic                     core_clock;
  logic [RX_CLOCKS-1:0]     rx_clock;
  logic                     ring_clock;
  logic                     reset_n;
  logic [CORE_CONTROLS-1:0] core_controls;
  logic [RING_CONTROLS-1:0] ring_controls;
  logic [DATA_BITS-1:0]     data_outputs;

  // Functional mode, every reset on one pin, idle inputs and a PCS that takes every beat
  netlist_harness u_harness (
    .core_clock       (core_clock),
    .rx_clock         (rx_clock),
    .ring_clock       (ring_clock),
    .scan_clock       (1'b0),
    .core_reset_n     (reset_n),
    .rx_reset_n       (reset_n),
    .ring_reset_n     (reset_n),
    .scan_mode        (1'b0),
    .scan_enable      (1'b0),
    .tx_ready         (1'b1),
    .functional_inputs('0),
    .scan_in          ('0),
    .scan_out         (),
    .core_controls    (core_controls),
    .ring_controls    (ring_controls),
    .data_outputs     (data_outputs)
  );

  // Run the clocks
  // The receive clocks start at staggered phases, as the PCS clocks are
  // asynchronous to the core and to each other.
  initial begin
    core_clock = 1'b0;
    forever #(CORE_PERIOD / 2) core_clock = ~core_clock;
  end

  for (genvar port = 0; port < RX_CLOCKS; port++) begin : g_rx_clock
    initial begin
      rx_clock[port] = 1'b0;
      #(0.05 + 0.13 * port);
      forever #(RX_PERIOD / 2) rx_clock[port] = ~rx_clock[port];
    end
  end

  initial begin
    ring_clock = 1'b0;
    #0.3;
    forever #(RING_PERIOD / 2) ring_clock = ~ring_clock;
  end

  // Count rising edges after the reset release
  int core_edges;
  int ring_edges;
  int core_cycles;
  int ring_cycles;
  bit released;

  initial begin
    core_edges = 0;
    ring_edges = 0;
    released = 1'b0;
  end

  always @(posedge core_clock) begin
    if (released) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge ring_clock) begin
    if (released) begin
      ring_edges <= ring_edges + 1;
    end
  end

  // Sample the control outputs in the middle of each cycle
  // Edge n is counted in the edge's own time step, so at the falling edge
  // after it the count already stands at n.
  int unknown_samples;
  int reported;
  int unknown_bits_core [CORE_CONTROLS];
  int unknown_bits_ring [RING_CONTROLS];
  bit high_bits_core [CORE_CONTROLS];
  bit high_bits_ring [RING_CONTROLS];

  initial begin
    unknown_samples = 0;
    reported = 0;
    core_cycles = 0;
    ring_cycles = 0;
    foreach (unknown_bits_core[bit_index]) begin
      unknown_bits_core[bit_index] = 0;
      high_bits_core[bit_index] = 1'b0;
    end
    foreach (unknown_bits_ring[bit_index]) begin
      unknown_bits_ring[bit_index] = 0;
      high_bits_ring[bit_index] = 1'b0;
    end
  end

  always @(negedge core_clock) begin
    if (released && core_edges >= FIRST_NORMAL_EDGE) begin
      core_cycles <= core_cycles + 1;
      for (int bit_index = 0; bit_index < CORE_CONTROLS; bit_index++) begin
        if (core_controls[bit_index] === 1'b1) begin
          high_bits_core[bit_index] = 1'b1;
        end
        if ($isunknown(core_controls[bit_index])) begin
          unknown_bits_core[bit_index]++;
          unknown_samples++;
          if (reported < 20) begin
            $display("xcheck: %s is %b at %0.3f ns, core edge %0d after the release",
              CORE_CONTROL_NAMES[bit_index], core_controls[bit_index], $realtime, core_edges);
            reported++;
          end
        end
      end
    end
  end

  always @(negedge ring_clock) begin
    if (released && ring_edges >= FIRST_NORMAL_EDGE) begin
      ring_cycles <= ring_cycles + 1;
      for (int bit_index = 0; bit_index < RING_CONTROLS; bit_index++) begin
        if (ring_controls[bit_index] === 1'b1) begin
          high_bits_ring[bit_index] = 1'b1;
        end
        if ($isunknown(ring_controls[bit_index])) begin
          unknown_bits_ring[bit_index]++;
          unknown_samples++;
          if (reported < 20) begin
            $display("xcheck: %s is %b at %0.3f ns, ring edge %0d after the release",
              RING_CONTROL_NAMES[bit_index], ring_controls[bit_index], $realtime, ring_edges);
            reported++;
          end
        end
      end
    end
  end

  // Reset, release and watch the window
  int window_core_cycles;
  int window_ring_cycles;
  int unknown_controls;
  int active_controls;
  int unknown_data;

  initial begin
    if (!$value$plusargs("core_cycles=%d", window_core_cycles)) begin
      window_core_cycles = 1024;
    end
    if (!$value$plusargs("ring_cycles=%d", window_ring_cycles)) begin
      window_ring_cycles = 64;
    end
    $display("xcheck: %s, every flop from X, %0d core and %0d ring control bits", LEVEL,
      CORE_CONTROLS, RING_CONTROLS);

    reset_n = 1'b0;
    #RESET_LENGTH;
    reset_n = 1'b1;
    released = 1'b1;
    $display("xcheck: resets released at %0.3f ns after %0.1f ns", $realtime, RESET_LENGTH);

    wait (core_cycles >= window_core_cycles && ring_cycles >= window_ring_cycles);
    #(CORE_PERIOD);

    // Summarize the control outputs
    unknown_controls = 0;
    for (int bit_index = 0; bit_index < CORE_CONTROLS; bit_index++) begin
      if (unknown_bits_core[bit_index] > 0) begin
        unknown_controls++;
        $display("xcheck: %s unknown in %0d of %0d core cycles", CORE_CONTROL_NAMES[bit_index],
          unknown_bits_core[bit_index], core_cycles);
      end
    end
    for (int bit_index = 0; bit_index < RING_CONTROLS; bit_index++) begin
      if (unknown_bits_ring[bit_index] > 0) begin
        unknown_controls++;
        $display("xcheck: %s unknown in %0d of %0d ring cycles", RING_CONTROL_NAMES[bit_index],
          unknown_bits_ring[bit_index], ring_cycles);
      end
    end

    // Count the control bits that were high at least once
    active_controls = 0;
    foreach (high_bits_core[bit_index]) begin
      active_controls += high_bits_core[bit_index];
    end
    foreach (high_bits_ring[bit_index]) begin
      active_controls += high_bits_ring[bit_index];
    end

    // List the data outputs still unknown, for information only
    for (int port = 0; port < DATA_PORTS; port++) begin
      unknown_data = 0;
      for (int bit_index = 0; bit_index < DATA_PORT_WIDTH[port]; bit_index++) begin
        if ($isunknown(data_outputs[DATA_PORT_LSB[port] + bit_index])) begin
          unknown_data++;
        end
      end
      if (unknown_data > 0) begin
        $display("xcheck: data output %s has %0d of %0d bits unknown at the end (not checked)",
          DATA_PORT_NAMES[port], unknown_data, DATA_PORT_WIDTH[port]);
      end
    end

    $display("xcheck: %0d core cycles from core edge %0d and %0d ring cycles from ring edge %0d checked",
      core_cycles, FIRST_NORMAL_EDGE, ring_cycles, FIRST_NORMAL_EDGE);
    $display("xcheck: %0d of %0d control bits high at least once in the window", active_controls,
      CORE_CONTROLS + RING_CONTROLS);
    $display("xcheck: %0d of %0d control bits unknown in %0d samples", unknown_controls,
      CORE_CONTROLS + RING_CONTROLS, unknown_samples);
    if (unknown_controls > 0) begin
      $display("XCHECK FAIL");
      $error("xcheck: control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
