// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import netlist_harness_pkg::*;

  localparam realtime SCAN_PERIOD = 10.0;

  logic                       scan_clock;
  logic                       scan_enable;
  logic                       tx_ready;
  logic [FUNCTIONAL_BITS-1:0] functional_inputs;
  logic [CHAINS-1:0]          scan_in;
  logic [CHAINS-1:0]          scan_out;

  // Shift mode with the functional inputs toggling
  // Every flop must load its scan input while scan_en is high, so new
  // values on the functional inputs in every cycle must leave the chains'
  // contents unchanged. This is the check behind the shift mode's false
  // paths to D pins and to the partitions' functional inputs.
  netlist_harness u_harness (
    .core_clock       (1'b0),
    .rx_clock         ('0),
    .ring_clock       (1'b0),
    .scan_clock       (scan_clock),
    .core_reset_n     (1'b1),
    .rx_reset_n       (1'b1),
    .ring_reset_n     (1'b1),
    .scan_mode        (1'b1),
    .scan_enable      (scan_enable),
    .tx_ready         (tx_ready),
    .functional_inputs(functional_inputs),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .core_controls    (),
    .ring_controls    (),
    .data_outputs     ()
  );

  // Step one xorshift generator
  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  int          cycles;
  int          capture_cycle;
  string       trace_name;
  int          trace;
  logic [31:0] state [CHAINS];
  logic [31:0] noise;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $fatal(1, "scan: no +cycles=N");
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan: no +trace=FILE");
    end

    // Drop scan_en for one cycle only where a bad case asks for it
    if (!$value$plusargs("capture_cycle=%d", capture_cycle)) begin
      capture_cycle = -1;
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "scan: cannot write %s", trace_name);
    end

    // Seed each chain's sequence apart
    // Each chain gets its own sequence, so that a chain wired to another
    // chain's input cannot pass.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
    end

    $display("scan: %s, %0d chains, %0d shift cycles, %0d functional input bits toggling", LEVEL, CHAINS, cycles,
             FUNCTIONAL_BITS);
    if (capture_cycle >= 0) begin
      $display("scan: scan_en low in cycle %0d", capture_cycle);
    end
    scan_clock = 1'b0;
    scan_enable = 1'b1;
    scan_in = '0;
    tx_ready = 1'b0;
    functional_inputs = '0;
    noise = 32'h1234_5678;

    // Drive each bit in the low phase and sample scan_out before the rising edge
    // A lockup latch passes its bit while the clock is low, so the sample
    // already shows the last flop's new value.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      for (int bit_index = 0; bit_index < FUNCTIONAL_BITS; bit_index++) begin
        noise = next_state(noise);
        functional_inputs[bit_index] = noise[0];
      end
      noise = next_state(noise);
      tx_ready = noise[0];
      scan_enable = (cycle != capture_cycle);
      #(SCAN_PERIOD / 2 - 1.0);
      $fwrite(trace, "%0d %b %b\n", cycle, scan_in, scan_out);
      #1.0;
      scan_clock = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clock = 1'b0;
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    $fclose(trace);
    $display("scan: trace written to %s", trace_name);
    $finish;
  end

endmodule
