// Stadel-LL top-level testbench

`timescale 1ns/1ps

// Connect port p of the DUT to element p of the bench's pin arrays
`define STADEL_TB_PORT(p) \
  .RX_CLK``p (rx_clk[p]), \
  .RX_RST_N``p (rx_rst_n[p]), \
  .pcs``p``_rx_valid (pcs_rx_valid[p]), \
  .pcs``p``_rx_data (pcs_rx_data[p]), \
  .pcs``p``_rx_dstart (pcs_rx_dstart[p]), \
  .pcs``p``_rx_lstart (pcs_rx_lstart[p]), \
  .pcs``p``_rx_gend (pcs_rx_gend[p]), \
  .pcs``p``_rx_bend (pcs_rx_bend[p]), \
  .pcs``p``_tx_valid (pcs_tx_valid[p]), \
  .pcs``p``_tx_data (pcs_tx_data[p]), \
  .pcs``p``_tx_dstart (pcs_tx_dstart[p]), \
  .pcs``p``_tx_lstart (pcs_tx_lstart[p]), \
  .pcs``p``_tx_gend (pcs_tx_gend[p]), \
  .pcs``p``_tx_bend (pcs_tx_bend[p]), \
  .pcs``p``_tx_ready (pcs_tx_ready[p]), \
  .xbar``p``_rxd_valid (rxd_valid[p]), \
  .xbar``p``_rxd_vl (rxd_vl[p]), \
  .xbar``p``_rxd_sl (rxd_sl[p]), \
  .xbar``p``_rxd_dlid (rxd_dlid[p]), \
  .xbar``p``_rxd_pktlen (rxd_pktlen[p]), \
  .xbar``p``_rxd_bank (rxd_bank[p]), \
  .xbar``p``_rxs_valid (rxs_valid[p]), \
  .xbar``p``_rxs_vl (rxs_vl[p]), \
  .xbar``p``_rxs_bad (rxs_bad[p]), \
  .xbar``p``_rd_valid (rd_valid[p]), \
  .xbar``p``_rd_vl (rd_vl[p]), \
  .xbar``p``_rd_last (rd_last[p]), \
  .xbar``p``_rd_bank (rd_bank[p]), \
  .xbar``p``_rd_ready (rd_ready[p]), \
  .xbar``p``_rdata_valid (rdata_valid[p]), \
  .xbar``p``_rdata (rdata[p]), \
  .xbar``p``_sl2vl (sl2vl[p]), \
  .xbar``p``_txd_valid (txd_valid[p]), \
  .xbar``p``_txd_vl (txd_vl[p]), \
  .xbar``p``_txd_pktlen (txd_pktlen[p]), \
  .xbar``p``_txd_tag (txd_tag[p]), \
  .xbar``p``_txd_credit_valid (txd_credit_valid[p]), \
  .xbar``p``_txd_credit_vl (txd_credit_vl[p]), \
  .xbar``p``_grant_valid (grant_valid[p]), \
  .xbar``p``_grant_tag (grant_tag[p]), \
  .xbar``p``_txb_valid (txb_valid[p]), \
  .xbar``p``_txb_data (txb_data[p]), \
  .xbar``p``_txb_last (txb_last[p]), \
  .xbar``p``_txb_credit (txb_credit[p]), \
  .xbar``p``_txs_valid (txs_valid[p]), \
  .xbar``p``_txs_bad (txs_bad[p])

module stadel_tb;
  import stadel_ref_pkg::*;
  import stadel_tb_pkg::*;

  // Clocks, resets and test pins
  logic core_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic rx_clk [PORTS];
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic rx_rst_n [PORTS];
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  // PCS pins
  logic pcs_rx_valid [PORTS];
  logic [255:0] pcs_rx_data [PORTS];
  logic [15:0] pcs_rx_dstart [PORTS];
  logic [15:0] pcs_rx_lstart [PORTS];
  logic [15:0] pcs_rx_gend [PORTS];
  logic [15:0] pcs_rx_bend [PORTS];
  logic pcs_tx_valid [PORTS];
  logic [255:0] pcs_tx_data [PORTS];
  logic [15:0] pcs_tx_dstart [PORTS];
  logic [15:0] pcs_tx_lstart [PORTS];
  logic [15:0] pcs_tx_gend [PORTS];
  logic [15:0] pcs_tx_bend [PORTS];
  logic pcs_tx_ready [PORTS];

  // Crossbar pins
  logic rxd_valid [PORTS];
  logic [3:0] rxd_vl [PORTS];
  logic [3:0] rxd_sl [PORTS];
  logic [15:0] rxd_dlid [PORTS];
  logic [10:0] rxd_pktlen [PORTS];
  logic rxd_bank [PORTS];
  logic rxs_valid [PORTS];
  logic [3:0] rxs_vl [PORTS];
  logic rxs_bad [PORTS];
  logic rd_valid [PORTS];
  logic [3:0] rd_vl [PORTS];
  logic rd_last [PORTS];
  logic rd_bank [PORTS];
  logic rd_ready [PORTS];
  logic rdata_valid [PORTS];
  logic [255:0] rdata [PORTS];
  logic [63:0] sl2vl [PORTS];
  logic txd_valid [PORTS];
  logic [3:0] txd_vl [PORTS];
  logic [10:0] txd_pktlen [PORTS];
  logic [5:0] txd_tag [PORTS];
  logic txd_credit_valid [PORTS];
  logic [3:0] txd_credit_vl [PORTS];
  logic grant_valid [PORTS];
  logic [5:0] grant_tag [PORTS];
  logic txb_valid [PORTS];
  logic [255:0] txb_data [PORTS];
  logic txb_last [PORTS];
  logic txb_credit [PORTS];
  logic txs_valid [PORTS];
  logic txs_bad [PORTS];

  // Ring pins
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;

  stadel_ll dut (
    .CORE_CLK (core_clk),
    .RING_CLK (ring_clk),
    .SCAN_CLK (scan_clk),
    .CORE_RST_N (core_rst_n),
    .RING_RST_N (ring_rst_n),
    .scan_mode (scan_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .ring_in_data (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame (ring_out_frame),
    `STADEL_TB_PORT(0),
    `STADEL_TB_PORT(1),
    `STADEL_TB_PORT(2),
    `STADEL_TB_PORT(3),
    `STADEL_TB_PORT(4),
    `STADEL_TB_PORT(5),
    `STADEL_TB_PORT(6),
    `STADEL_TB_PORT(7)
  );

  tb_ring_master ring_pins (
    .ring_clk (ring_clk),
    .ring_in_data (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Clocks
  realtime core_half = 0.44444;
  int core_period_ps = 888;
  realtime watchdog_ns = 60000.0;
  bit core_quiet = 1;
  bit core_idle_check = 0;
  int reset_descriptor_port = -1;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    core_half = core_period / 2.0;
    core_period_ps = int'(core_half * 1000.0) * 2;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Run the test clock in functional mode too
  // With scan_mode low the root muxes must keep it off every tree.
  initial begin
    #0.37;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Statuses while RX_RST_N is low
  // Only a fall with CORE_RST_N high opens a window, because a core reset clears the status path as well. A
  // status that leaves in the cycle after another may be late, because statuses leave one a cycle.
  localparam int RX_RESET_STATUS_CYCLES = 11;
  realtime rx_fall_time [PORTS];
  bit rx_fall_open [PORTS];
  realtime last_status_time [PORTS];
  int rx_reset_statuses [PORTS];
  realtime rx_reset_status_latest = 0;

  always @(negedge core_rst_n) begin
    for (int p = 0; p < PORTS; p++) rx_fall_open[p] = 0;
  end

  function automatic void check_rx_reset_status(int port);
    realtime after = $realtime - rx_fall_time[port];
    bit queued = $realtime - last_status_time[port] < 1.5 * core_period;
    if (rx_fall_open[port]) begin
      rx_reset_statuses[port]++;
      if (after > rx_reset_status_latest) rx_reset_status_latest = after;
      if (after > RX_RESET_STATUS_CYCLES * core_period + 0.01 && !queued) begin
        fail($sformatf("port %0d sent a status %0.2f ns (%0.2f core cycles) after RX_RST_N%0d fell, later than %0d core cycles and not behind another status",
                       port, after, after / core_period, port, RX_RESET_STATUS_CYCLES));
      end
    end
    last_status_time[port] = $realtime;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : rx_side
    initial begin
      rx_clk[p] = 0;
      rx_rst_n[p] = 0;
      pcs_rx_valid[p] = 0;
      pcs_rx_data[p] = '0;
      pcs_rx_dstart[p] = '0;
      pcs_rx_lstart[p] = '0;
      pcs_rx_gend[p] = '0;
      pcs_rx_bend[p] = '0;
      #(0.11 + 0.157 * p);
      forever #0.64 rx_clk[p] = ~rx_clk[p];
    end

    // Build each receive beat at one edge, drive it at the falling edge
    always @(posedge rx_clk[p]) begin
      if (partners[p] != null) partners[p].rx_edge($realtime);
    end

    // Open a status window at each fall of RX_RST_N alone
    // The switch +break=rx_reset_status moves the first odd port's fall one core cycle earlier.
    always @(negedge rx_rst_n[p]) begin
      if (core_rst_n === 1'b1) begin
        rx_fall_time[p] = $realtime;
        if (breaking("rx_reset_status", 5)) rx_fall_time[p] = rx_fall_time[p] - core_period;
        rx_fall_open[p] = 1;
      end
    end

    always @(posedge rx_rst_n[p]) rx_fall_open[p] = 0;

    always @(negedge rx_clk[p]) begin
      if (partners[p] != null) begin
        pcs_rx_valid[p] = partners[p].out_valid;
        pcs_rx_data[p] = partners[p].out_data;
        pcs_rx_dstart[p] = partners[p].out_dstart;
        pcs_rx_lstart[p] = partners[p].out_lstart;
        pcs_rx_gend[p] = partners[p].out_gend;
        pcs_rx_bend[p] = partners[p].out_bend;
      end
    end
  end

  // Sample every core-side output, update the models and choose the next inputs
  always @(posedge core_clk) begin
    core_cycle++;
    if (board != null) begin
      board.vl15_edge();
      for (int p = 0; p < PORTS; p++) begin
        if (core_idle_check) begin
          if (rxd_valid[p] !== 1'b0 || rxs_valid[p] !== 1'b0 || rdata_valid[p] !== 1'b0 || rd_ready[p] !== 1'b0 ||
              txd_credit_valid[p] !== 1'b0 || grant_valid[p] !== 1'b0 || txb_credit[p] !== 1'b0 ||
              pcs_tx_valid[p] !== 1'b0 || breaking("idle")) begin
            fail($sformatf("port %0d outputs are not idle during core reset", p));
          end
        end
        if (!core_quiet) begin
          partners[p].tx_edge(pcs_tx_valid[p], pcs_tx_data[p], pcs_tx_dstart[p], pcs_tx_lstart[p], pcs_tx_gend[p],
                              pcs_tx_bend[p]);
          partners[p].partner_edge();
          if (rxs_valid[p] === 1'b1) check_rx_reset_status(p);
          xbar.rx_edge(p, rxd_valid[p], rxd_vl[p], rxd_sl[p], rxd_dlid[p], rxd_pktlen[p], rxd_bank[p], rxs_valid[p],
                       rxs_vl[p], rxs_bad[p], rd_ready[p], rdata_valid[p], rdata[p]);
          xbar.tx_edge(p, sl2vl[p], txd_credit_valid[p], txd_credit_vl[p], grant_valid[p], grant_tag[p],
                       txb_credit[p]);
        end
        partners[p].ready_edge(core_period_ps);
      end
    end
  end

  // Control fields of a transfer whose valid is low carry random values, drawn from a sequence of their own so that
  // the traffic stays the same. The beat data is left alone, to keep the workload's activity for power.
  logic [31:0] idle_state = 32'h6C8E_9CF5;

  function automatic logic [31:0] idle_word();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return idle_state;
  endfunction

  always @(negedge core_clk) begin
    if (xbar != null) begin
      for (int p = 0; p < PORTS; p++) begin
        logic [31:0] noise;
        pcs_tx_ready[p] = partners[p].ready_next;
        partners[p].ready_now = partners[p].ready_next;
        rd_valid[p] = !core_quiet && xbar.drive_rd_valid[p];
        rd_vl[p] = xbar.drive_rd_vl[p];
        rd_last[p] = xbar.drive_rd_last[p];
        rd_bank[p] = xbar.drive_rd_bank[p];
        txd_valid[p] = !core_quiet && xbar.drive_txd_valid[p];
        txd_vl[p] = xbar.drive_txd_vl[p];
        txd_pktlen[p] = xbar.drive_txd_pktlen[p];
        txd_tag[p] = xbar.drive_txd_tag[p];
        txb_valid[p] = !core_quiet && xbar.drive_txb_valid[p];
        txb_data[p] = xbar.drive_txb_data[p];
        txb_last[p] = xbar.drive_txb_last[p];
        txs_valid[p] = !core_quiet && xbar.drive_txs_valid[p];
        txs_bad[p] = xbar.drive_txs_bad[p];

        // Scramble the idle fields
        noise = idle_word();
        if (!rd_valid[p]) {rd_vl[p], rd_last[p], rd_bank[p]} = noise[5:0];
        if (!txd_valid[p]) {txd_vl[p], txd_pktlen[p], txd_tag[p]} = noise[26:6];
        if (!txb_valid[p]) txb_last[p] = noise[27];
        if (!txs_valid[p]) txs_bad[p] = noise[28];

        // A VL15 descriptor with tag 63 offered while CORE_RST_N is low
        if (p == reset_descriptor_port || reset_descriptor_port == PORTS) begin
          txd_valid[p] = 1;
          txd_vl[p] = 15;
          txd_pktlen[p] = 8;
          txd_tag[p] = 63;
        end
      end
    end
  end

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      pcs_tx_ready[p] = 0;
      rd_valid[p] = 0;
      rd_vl[p] = 0;
      rd_last[p] = 0;
      rd_bank[p] = 0;
      txd_valid[p] = 0;
      txd_vl[p] = 0;
      txd_pktlen[p] = 0;
      txd_tag[p] = 0;
      txb_valid[p] = 0;
      txb_data[p] = '0;
      txb_last[p] = 0;
      txs_valid[p] = 0;
      txs_bad[p] = 0;
    end
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
        $finish;
      end
    end
  end

  final begin
    if (errors != 0) $display("BENCH FAIL");
    else if (broken_check != "") $display("BENCH FAIL (the broken check %s never failed)", broken_check);
    else $display("BENCH PASS");
  end

  // Per-port jobs. Each runs in its own process with its port as a constant, because the simulator (Verilator
  // 5.046) lets copies of a task forked in a loop share their local variables once they wait.
  typedef enum int {JOB_NONE, JOB_RX_RESET, JOB_VOID_STREAM, JOB_ERRORS, JOB_QUIET_CREDIT, JOB_ARBITRATION, JOB_CREDIT, JOB_RING_TRAFFIC, JOB_CREDIT_PROTOCOL} port_job_t;
  port_job_t port_job[PORTS];
  realtime void_stop = 0;

  for (genvar g = 0; g < PORTS; g++) begin : port_jobs
    initial begin
      port_job[g] = JOB_NONE;
      forever begin
        while (port_job[g] == JOB_NONE) #5.0;
        case (port_job[g])
          JOB_RX_RESET: rx_reset_pulse(g, 100.0, 1);
          JOB_VOID_STREAM: void_stream(g, void_stop);
          JOB_ERRORS: port_errors(g);
          JOB_QUIET_CREDIT: check_quiet_credit(g);
          JOB_ARBITRATION: port_arbitration(g);
          JOB_CREDIT: port_credit(g);
          JOB_RING_TRAFFIC: port_ring_traffic(g);
          JOB_CREDIT_PROTOCOL: begin
            fork
              case_whole_packets(g);
              case_longer_behind_shorter(g);
            join
          end
          default: fail($sformatf("bench: unknown job %0d for port %0d", port_job[g], g));
        endcase
        port_job[g] = JOB_NONE;
      end
    end
  end

  task automatic start_on_ports(port_job_t job, int ports[$]);
    foreach (ports[k]) begin
      if (port_job[ports[k]] != JOB_NONE) fail($sformatf("bench: port %0d is still busy", ports[k]));
      port_job[ports[k]] = job;
    end
  endtask

  task automatic run_on_ports(port_job_t job, int ports[$]);
    start_on_ports(job, ports);
    foreach (ports[k]) while (port_job[ports[k]] != JOB_NONE) #5.0;
  endtask

  // Reset and configuration steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  logic [31:0] value_sink;
  int status_sink;
  bit lost_sink;
  int forks_done = 0;

  // Wait for forked steps; a poll, since wait() on a forked block's variables is not safe in every simulator
  task automatic wait_forks(int count);
    while (forks_done < count) #10.0;
    forks_done = 0;
  endtask

  // Resets for 200 ns; the far ends clear their link state before the release, so that the port's first
  // flow-control round after the release is kept
  task automatic power_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    core_quiet = 1;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 0;
      partners[p].link_reset();
      partners[p].muted = 1;
    end
    #200.0;
    @(posedge core_clk);
    #0.1;
    core_quiet = 0;
    core_rst_n = 1;
    ring_rst_n = 1;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1;
    #40.0;
    ring.listening = 1;
    for (int p = 0; p < PORTS; p++) begin
      partners[p].muted = 0;
      if (!partners[p].silent) partners[p].send_fc_round(OP_INIT);
    end
    reset_tables();
    ring.access(CMD_EMPTY, HOP_PASSED, 0, 0, status_sink, value_sink, lost_sink);
    note("out of reset");
  endtask

  task automatic configure_intervals(int cycles, int count);
    for (int p = 0; p < count; p++) begin
      fork
        automatic int port = p;
        begin
          setup.set_fc_interval(port, cycles);
          forks_done++;
        end
      join_none
    end
    wait_forks(count);
  endtask

  // Read counters of several ports at once, frames back to back, and compare them with the bench's count
  task automatic check_counters(int ports[$], int list[$]);
    foreach (ports[k]) begin
      fork
        automatic int port = ports[k];
        begin
          setup.check_counters(port, list);
          forks_done++;
        end
      join_none
    end
    wait_forks(ports.size());
  endtask

  // Two sets at once, so that the frames of both share the ring
  task automatic check_two_counter_sets(int ports_a[$], int list_a[$], int ports_b[$], int list_b[$]);
    foreach (ports_a[k]) begin
      fork
        automatic int port = ports_a[k];
        begin
          setup.check_counters(port, list_a);
          forks_done++;
        end
      join_none
    end
    foreach (ports_b[k]) begin
      fork
        automatic int port = ports_b[k];
        begin
          setup.check_counters(port, list_b);
          forks_done++;
        end
      join_none
    end
    wait_forks(ports_a.size() + ports_b.size());
  endtask

  task automatic check_all_counters(int ports[$]);
    int list[$];
    for (int c = 0; c < COUNTERS; c++) list.push_back(c);
    check_counters(ports, list);
  endtask

  // Stop new traffic and wait until every packet owed has arrived
  task automatic drain(realtime limit);
    realtime start = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      partners[p].profile.enable = 0;
      xbar.inject[p].enable = 0;
    end
    while (xbar.outstanding(0) != 0 && $realtime - start < limit) #50.0;
    if (xbar.outstanding(0) != 0) begin
      fail($sformatf("traffic did not drain within %0.0f ns", limit));
      void'(xbar.outstanding(1));
    end
    board.drop_uncertain();
    note($sformatf("drained after %0.0f ns", $realtime - start));
  endtask

  // Flow control of a quiet port: FCCL is ABR plus the whole region
  task automatic check_quiet_credit(int port);
    realtime start;
    partners[port].send_fc_round();
    #40.0;
    for (int v = 0; v < 8; v++) partners[port].quiet_fc_seen[v] = 0;
    start = $realtime;
    while ($realtime - start < (board.fc_interval[port] + 400) * core_period) begin
      bit all = 1;
      for (int v = 0; v < 8; v++) all &= partners[port].quiet_fc_seen[v];
      if (all) break;
      #20.0;
    end
    for (int v = 0; v < 8; v++) begin
      int expected = credit_fccl(partners[port].fctbs_sent[v], board.region_blocks[port][v]);
      if (!partners[port].quiet_fc_seen[v]) begin
        fail($sformatf("port %0d sent no flow-control packet for VL%0d", port, v));
      end else if (partners[port].quiet_fc_fccl[v] != expected) begin
        fail($sformatf("port %0d quiet FCCL of VL%0d is %0d, expected %0d", port, v,
                       partners[port].quiet_fc_fccl[v], expected));
      end
    end
  endtask

  // Receive credit registers of a quiet port
  task automatic check_rx_credit(int port, int vl);
    logic [31:0] expected = {7'd0, 9'(board.region_blocks[port][vl]), 4'd0, 12'(partners[port].fctbs_sent[vl])};
    ring.expect_read(port + 1, ADDR_RX_CREDIT + vl, expected, 32'h01FF0FFF, $sformatf("RX_CREDIT[%0d]", vl));
  endtask

  // Rate window on every port
  realtime window_start = 0;
  realtime window_end = 1;

  task automatic open_window();
    for (int p = 0; p < PORTS; p++) begin
      partners[p].window_open = 1;
      partners[p].rx_window_bytes = 0;
      partners[p].tx_window_bits = 0;
      partners[p].rx_window_bits = 0;
      partners[p].rx_wire_bytes = 0;
      partners[p].rx_idle_lanes = 0;
      partners[p].rx_link_lanes = 0;
      partners[p].tx_idle_lanes = 0;
      partners[p].tx_ready_unused = 0;
      partners[p].tx_starved = 0;
      partners[p].reads_moved = 0;
      partners[p].reads_waiting = 0;
    end
    window_start = $realtime;
  endtask

  task automatic close_window();
    for (int p = 0; p < PORTS; p++) partners[p].window_open = 0;
    window_end = $realtime;
  endtask

  // Rates count packets on the link, data and link packets alike, as the transmit direction does
  function automatic real rx_gbps(int port);
    return partners[port].rx_window_bits / (window_end - window_start);
  endfunction

  // Stored-data rate, from the bytes of stored packets at the PCS pins, each of which must reach the crossbar
  // intact
  function automatic real rx_stored_gbps(int port);
    return partners[port].rx_wire_bytes * 8.0 / (window_end - window_start);
  endfunction

  function automatic real rx_read_gbps(int port);
    return partners[port].rx_window_bytes * 8.0 / (window_end - window_start);
  endfunction

  function automatic real tx_gbps(int port);
    return partners[port].tx_window_bits / (window_end - window_start);
  endfunction

  function automatic reset_window_t open_reset(bit core);
    reset_window_t window;
    window.core = core;
    window.fall = $realtime;
    window.rise = 1.0e12;
    return window;
  endfunction

  function automatic tx_packet vl15_descriptor(int port);
    tx_packet packet = new();
    packet.port = port;
    packet.sl = 15;
    packet.vl = 15;
    packet.pktlen = 8;
    packet.words = 2;
    packet.data = stadel_packet::make(15, 15, LNH_LOCAL, 16'hFFFF, 16'h0000 + port, 8, random_word());
    packet.data = new[64](packet.data);
    return packet;
  endfunction

  // A frame at the seventh RING_CLK edge after RING_RST_N rises must be taken. Call it just after the release,
  // with the ring master held.
  task automatic ring_seventh_edge(int hop, int address, logic [31:0] value);
    int status;
    logic [31:0] result;
    bit lost;
    longint sent_cycle;
    longint release_cycle = ring.ring_cycle;
    repeat (5) @(posedge ring_clk);
    #0.1;
    ring.hold = 0;
    ring.access_with(CMD_WRITE, hop, address, value, 8'h00, 1, status, result, lost, sent_cycle);
    if (sent_cycle != release_cycle + 7) begin
      fail($sformatf("bench: the frame went out %0d RING_CLK cycles after the release, not 7", sent_cycle - release_cycle));
    end
    if (lost || status != STATUS_DONE || breaking("release_ring", 1)) begin
      fail($sformatf("the ring frame at the seventh RING_CLK edge after the release came back %s, status 0x%02h",
                     lost ? "lost" : "whole", status));
    end else begin
      note("the ring frame at the seventh RING_CLK edge after the release was taken");
    end
  endtask

  bit ring_probe_done = 0;
  int stray_before[PORTS];

  // Keep short packets coming on a port while its core logic is in reset. The last one ends well before the
  // release, so a receive path that kept beats from the reset would store a packet that started in it.
  task automatic void_stream(int port, realtime stop);
    while ($realtime < stop) begin
      if (partners[port].directed.size() == 0) begin
        rx_item item = local_item(port, good_packet(port, random_range(0, 7), LNH_LOCAL, random_range(6, 9), port));
        item.obey_credit = 0;
        partners[port].directed.push_back(item);
      end
      @(posedge rx_clk[port]);
    end
  endtask

  // Pulse CORE_RST_N (with the other resets if asked): the bench forgets everything in flight and checks that the
  // outputs are idle and that nothing offered meanwhile is taken. Every port receives packets during the reset and
  // is offered a descriptor in it. The ports of one parity are offered a descriptor in the first cycle after the
  // release, which may be ignored, and every port a descriptor and a read request at the seventh CORE_CLK edge,
  // which must be taken.
  task automatic core_reset_pulse(realtime length, bit with_rx, bit with_ring, int first_cycle_parity);
    realtime fall = $realtime;
    realtime rise;
    longint rise_cycle;
    tx_packet probe[PORTS];
    tx_packet seventh_descriptor[PORTS];
    rx_item seventh_read[PORTS];
    int taken = 0;
    int ignored = 0;
    core_rst_n = 0;
    core_reset_active = 1;
    if (with_ring) begin
      ring_rst_n = 0;
      ring.allow_loss = 1;
      ring.hold = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      board.reset_log[p].push_back(open_reset(1));
      partners[p].muted = 1;
      if (with_rx) rx_rst_n[p] = 0;
    end
    wait_cycles(20);
    #0.1;
    core_quiet = 1;
    xbar.reset();
    board.flush();
    board.reset_registers();
    reset_tables();
    for (int p = 0; p < PORTS; p++) partners[p].link_reset();
    core_idle_check = 1;

    // Offered during the reset: packets on every port, and a descriptor with tag 63
    void_stop = fall + length - 10.0;
    start_on_ports(JOB_VOID_STREAM, '{0, 1, 2, 3, 4, 5, 6, 7});
    for (int p = 0; p < PORTS; p++) stray_before[p] = xbar.stray_grants[p];
    wait_cycles(4);
    reset_descriptor_port = PORTS;
    wait_cycles(1);
    reset_descriptor_port = -1;
    while ($realtime < fall + length - 0.5 * core_period) @(posedge core_clk);
    core_idle_check = 0;

    // VL15 descriptors wait for the first cycle after the release
    for (int p = 0; p < PORTS; p++) begin
      probe[p] = null;
      if (p % 2 != first_cycle_parity) continue;
      probe[p] = vl15_descriptor(p);
      probe[p].optional = 1;
      xbar.waiting[p][15].push_back(probe[p]);
    end
    @(posedge core_clk);
    #0.1;
    core_quiet = 0;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
    core_reset_active = 0;
    if (with_ring) ring_rst_n = 1;
    for (int p = 0; p < PORTS; p++) if (with_rx) rx_rst_n[p] = 1;
    rise = $realtime;
    rise_cycle = core_cycle;
    for (int p = 0; p < PORTS; p++) begin
      board.reset_log[p][board.reset_log[p].size() - 1].rise = rise;
      if (with_rx) begin
        reset_window_t window = open_reset(0);
        window.fall = fall;
        window.rise = rise;
        board.reset_log[p].push_back(window);
      end
    end
    ring_probe_done = 0;
    if (with_ring) begin
      fork
        begin
          ring_seventh_edge(HOP_TOP, ADDR_SCRATCH, 32'h0707_C0DE);
          ring_probe_done = 1;
        end
      join_none
    end

    // At the seventh edge, on every port: a VL15 descriptor, and a read request for a VL15 packet that has not
    // arrived yet. The first bank after a core reset is not specified, so the read names bank 0.
    for (int p = 0; p < PORTS; p++) begin
      seventh_descriptor[p] = vl15_descriptor(p);
      seventh_read[p] = board.new_item(p, board.routed_packet(p, 15, 15, LNH_LOCAL, 6, p));
      seventh_read[p].forward = 0;
    end
    repeat (5) @(posedge core_clk);
    #0.1;
    for (int p = 0; p < PORTS; p++) begin
      xbar.waiting[p][15].push_back(seventh_descriptor[p]);
      xbar.post_guess(seventh_read[p], 0);
    end
    note($sformatf("reset held %0.1f ns and released", rise - fall));
    #(40.0 - ($realtime - rise));
    for (int p = 0; p < PORTS; p++) begin
      partners[p].muted = 0;
      if (!partners[p].silent) partners[p].send_fc_round(OP_INIT);
      partners[p].directed.push_back(seventh_read[p]);
    end
    if (with_ring) begin
      ring.allow_loss = 0;
      ring.latency = -1;
      ring.collect_index = -1;
    end
    wait_cycles(120);
    for (int p = 0; p < PORTS; p++) begin
      if (probe[p] == null) continue;
      if (probe[p].granted) begin
        taken++;
      end else if (probe[p].tag >= 0) begin
        ignored++;
        xbar.forget(probe[p]);
      end else begin
        fail($sformatf("the bench did not send port %0d its descriptor in the first cycle after the release", p));
      end
    end
    note($sformatf("descriptors sent in the first cycle after the release: %0d taken, %0d not taken", taken, ignored));

    // The VL15 packet whose read waited from the seventh edge is alone on its port, so it must reach the crossbar
    // within the latency budget of 11 core cycles and two RX_CLK cycles, one more for each idle beat inside its
    // first word
    begin
      realtime worst = 0;
      realtime worst_net = 0;
      int worst_idle = 0;
      int held = 0;
      for (int p = 0; p < PORTS; p++) begin
        realtime latency = seventh_read[p].t_first_word - seventh_read[p].t_first;
        realtime budget = first_word_budget(seventh_read[p]);
        int idle = first_word_idle(seventh_read[p]);
        if (seventh_read[p].t_first_word <= 0) begin
          fail($sformatf("port %0d had not returned the first word of its VL15 packet 120 cycles after it started", p));
          continue;
        end
        if (seventh_read[p].bank_wrong) begin
          note($sformatf("port %0d VL15 packet was read from a wrongly guessed bank, so its latency is not held", p));
          continue;
        end
        held++;
        if (latency > worst) begin
          worst = latency;
          worst_idle = idle;
        end
        if (latency - idle * 1.28 > worst_net) worst_net = latency - idle * 1.28;
        if (latency > budget || breaking("reset_latency", 6)) begin
          fail($sformatf("port %0d took %0.2f ns from the first beat to the first word after the core reset, %0d idle beat%s inside the first word, budget %0.2f ns",
                         p, latency, idle, (idle == 1) ? "" : "s", budget));
        end
      end
      if (held == 0) fail("bench: no port's first packet after the release was held to the latency budget");
      note($sformatf("first packet after the release reached the crossbar on %0d ports within %0.2f ns, that packet with %0d idle beat%s inside its first word; %0.2f ns at most less the idle beats",
                     held, worst, worst_idle, (worst_idle == 1) ? "" : "s", worst_net));
    end

    // Every access at the seventh edge was taken, and sl2vl is back at its reset value
    for (int p = 0; p < PORTS; p++) begin
      if (seventh_descriptor[p].offer_cycle != rise_cycle + 7) begin
        fail($sformatf("bench: the port %0d descriptor went out at %0d cycles after the release, not 7", p,
                       seventh_descriptor[p].offer_cycle - rise_cycle));
      end
      if (!seventh_descriptor[p].granted || breaking("release_descriptor", 6)) begin
        fail($sformatf("port %0d did not take the descriptor offered at the seventh CORE_CLK edge after the release",
                       p));
      end
      if (seventh_read[p].first_offer_cycle != rise_cycle + 7) begin
        fail($sformatf("bench: the port %0d read request went out %0d cycles after the release, not 7", p,
                       seventh_read[p].first_offer_cycle - rise_cycle));
      end
      if (seventh_read[p].first_request_cycle != rise_cycle + 7 || breaking("release_read", 6)) begin
        fail($sformatf("the port %0d read request offered at the seventh CORE_CLK edge after the release moved %0d cycles after it",
                       p, seventh_read[p].first_request_cycle - rise_cycle));
      end
      if (sl2vl[p] !== {RESET_SL2VL_HIGH, RESET_SL2VL_LOW} || breaking("reset_sl2vl", 6)) begin
        fail($sformatf("port %0d sl2vl is 0x%016h after the core reset", p, sl2vl[p]));
      end

      // Nothing offered during the reset was taken
      if (xbar.stray_grants[p] != stray_before[p] || breaking("reset_descriptor", 6)) begin
        fail($sformatf("port %0d granted the descriptor offered during the core reset", p));
      end
      if (partners[p].first_fc_cycle < 0 || partners[p].first_fc_cycle - rise_cycle > FC_AFTER_RESET_CYCLES + 32) begin
        fail($sformatf("port %0d sent no flow-control round within %0d cycles of the core reset's end", p,
                       FC_AFTER_RESET_CYCLES + 32));
      end
    end
    note("the descriptors and read requests at the seventh CORE_CLK edge after the release were taken");
    note($sformatf("first flow-control packet %0d cycles after the release", partners[0].first_fc_cycle - rise_cycle));
    while (with_ring && !ring_probe_done) #10.0;
  endtask

  // Pulse one port's RX_RST_N in mid-traffic. With a probe, the release follows an RX_CLK edge, a packet starts in
  // the first cycle after it, which may be ignored, and a VL15 packet starts at the seventh RX_CLK edge, which
  // must be stored.
  rx_item rx_seventh[PORTS];

  task automatic rx_reset_pulse(int port, realtime length, bit probe);
    realtime fall;
    int guard = 0;

    // On the even ports the reset falls behind a run of 30-byte bodies with a bad end and a PktLen of 8, one a beat,
    // so that every FIFO entry holds a bad end on lane 14. Such a packet counts as a length error whether or not the
    // reset cuts it, and the reset itself must not turn the lanes of an old entry into another one.
    if (probe && port % 2 == 0) begin
      partners[port].muted = 1;
      partners[port].in_order = 1;
      partners[port].no_gaps = 1;
      while (partners[port].current != null && guard < 400) begin
        @(posedge rx_clk[port]);
        guard++;
      end
      for (int k = 0; k < 20; k++) begin
        byte_array_t body = good_packet(port, k % 8, LNH_LOCAL, 8, port);
        byte_array_t shorter = new[30](body);
        rx_item item = local_item(port, shorter);
        item.bad_end = 1;
        item.start_lane = 0;
        partners[port].directed.push_back(item);
      end

      // The run goes on past the fall, so that the beats still written after it have the same lanes
      while (partners[port].directed.size() > 8) @(posedge rx_clk[port]);
      #0.05;
      guard = 0;
    end

    // On the odd ports the reset falls behind a run of 62-byte packets of the right length with a bad end, each
    // filling two beats, so that the reset cuts one of them. One whose status left before the fall counts as a bad
    // end, and one that the reset may have cut counts as a bad end or a length error.
    if (probe && port % 2 == 1) begin
      partners[port].muted = 1;
      partners[port].in_order = 1;
      partners[port].no_gaps = 1;
      while (partners[port].current != null && guard < 400) begin
        @(posedge rx_clk[port]);
        guard++;
      end
      for (int k = 0; k < 20; k++) begin
        rx_item item = local_item(port, good_packet(port, k % 8, LNH_LOCAL, 15, port));
        item.bad_end = 1;
        item.start_lane = 0;
        partners[port].directed.push_back(item);
      end
      while (partners[port].directed.size() > 8) @(posedge rx_clk[port]);
      #0.05;
      guard = 0;
    end
    fall = $realtime;
    rx_rst_n[port] = 0;
    board.reset_log[port].push_back(open_reset(0));
    if (probe) begin
      #(length - 20.0);

      // Hold back the far end's own traffic, flow-control packets and idle beats, so that both probes go out on
      // lane 0 of exactly the beats meant for them
      partners[port].muted = 1;
      partners[port].in_order = 1;
      partners[port].links_held = 1;
      while (partners[port].current != null && guard < 400) begin
        @(posedge rx_clk[port]);
        guard++;
      end
      while ($realtime < fall + length - 1.0) @(posedge rx_clk[port]);
      #0.05;
      partners[port].no_gaps = 1;
      begin
        rx_item item = board.new_item(port, board.routed_packet(port, 0, 0, LNH_LOCAL, 10, (port + 1) % PORTS));
        item.obey_credit = 0;
        item.start_lane = 0;
        partners[port].directed.push_back(item);
      end
      @(posedge rx_clk[port]);
      #0.05;
      rx_rst_n[port] = 1;
      board.reset_log[port][board.reset_log[port].size() - 1].rise = $realtime;

      // Built at the sixth edge, so the port samples its start at the seventh
      repeat (5) @(posedge rx_clk[port]);
      #0.05;
      rx_seventh[port] = board.new_item(port, board.routed_packet(port, 15, 15, LNH_LOCAL, 10, port));
      rx_seventh[port].forward = 0;
      rx_seventh[port].start_lane = 0;
      partners[port].directed.push_back(rx_seventh[port]);
      @(posedge rx_clk[port]);
      #0.05;
      partners[port].no_gaps = 0;
      partners[port].links_held = 0;
      #30.0;
      begin
        realtime after = rx_seventh[port].t_first - board.reset_log[port][board.reset_log[port].size() - 1].rise;
        if (breaking("rx_slot", 3)) after = after + 1.28;
        if (after <= 6 * 1.28 || after > 7 * 1.28) begin
          fail($sformatf("bench: the port %0d packet started %0.2f ns after the release, not at the seventh RX_CLK edge",
                         port, after));
        end
      end
      partners[port].in_order = 0;
    end else begin
      #(length);
      rx_rst_n[port] = 1;
      board.reset_log[port][board.reset_log[port].size() - 1].rise = $realtime;
      #30.0;
    end
    #10.0;
    partners[port].muted = 0;
    partners[port].send_fc_round();
  endtask

  // Pulse RING_RST_N alone. Without a probe at the seventh edge, a read request goes out in the first ring cycle
  // after the release and may be lost. With it, a write to every port offered during the reset must not be taken,
  // and a write of SCRATCH at the seventh RING_CLK edge must be.
  int ring_reset_status[PORTS];
  logic [31:0] ring_reset_value[PORTS];
  bit ring_reset_lost[PORTS];

  task automatic ring_reset_pulse(bit seventh);
    int status;
    logic [31:0] value;
    bit lost;
    while (seventh && !ring.idle()) @(posedge ring_clk);
    ring.allow_loss = 1;
    ring_rst_n = 0;
    if (seventh) begin
      for (int p = 0; p < PORTS; p++) begin
        fork
          automatic int port = p;
          ring.access(CMD_WRITE, port + 1, ADDR_FC_INTERVAL, 999, ring_reset_status[port], ring_reset_value[port],
                      ring_reset_lost[port]);
        join_none
      end
      #0.01;
      while (!ring.idle()) @(posedge ring_clk);
      #0.1;
      ring.hold = 1;
    end
    #90.0;
    @(posedge ring_clk);
    #0.1;
    if (!seventh) begin
      fork
        ring.access(CMD_READ, 5, ADDR_FC_INTERVAL, 0, status, value, lost);
      join_none
      @(posedge ring_clk);
      #0.1;
      ring_rst_n = 1;
    end else begin
      ring_rst_n = 1;
      ring_seventh_edge(HOP_TOP, ADDR_SCRATCH, 32'h7E1E_A5E7);
    end
    #400.0;
    ring.allow_loss = 0;
  endtask

  // All RX resets fall together and rise one after another, 1 ns apart, so that over four rounds the releases
  // cover the 32 ns pattern of RX_CLK against CORE_CLK
  task automatic rx_release_sweep(int round);
    realtime fall = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 0;
      board.reset_log[p].push_back(open_reset(0));
    end
    for (int p = 0; p < PORTS; p++) begin
      realtime release_time = fall + 100.0 + (round * PORTS + p) * 1.0;
      if (release_time > $realtime) #(release_time - $realtime);
      rx_rst_n[p] = 1;
      board.reset_log[p][board.reset_log[p].size() - 1].rise = $realtime;
    end
    #40.0;
    for (int p = 0; p < PORTS; p++) partners[p].send_fc_round();
  endtask

  // Moderate traffic on every port, each to the next port
  task automatic start_traffic(int gap_percent);
    for (int p = 0; p < PORTS; p++) begin
      partners[p].profile.enable = 1;
      partners[p].profile.vl_list = '{0, 1, 2, 3, 4, 5, 6, 7};
      partners[p].profile.pktlen_max = 300;
      partners[p].profile.gap_percent = gap_percent;
      partners[p].profile.dest = (p + 1) % PORTS;
    end
  endtask

  // Runs

  task automatic run_workload();
    real lowest = 1.0e9;
    real rx_lowest = 1.0e9;
    real tx_lowest = 1.0e9;
    real stored_lowest = 1.0e9;
    watchdog_ns = 40000.0;
    power_up();

    // VL0 of 84 blocks takes the longest packets; VL3 to VL7 keep 28 blocks each
    note("configuring regions and a 128-cycle flow-control interval");
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          setup.widen_vl0(port, 84, 128);
          forks_done++;
        end
      join_none
    end
    wait_forks(PORTS);
    for (int p = 0; p < PORTS; p++) begin
      partners[p].profile.enable = 1;
      partners[p].profile.vl_list = '{0, 3, 4, 5, 6, 7};
      partners[p].profile.short_percent = 30;
      partners[p].profile.grh_percent = 25;
      partners[p].profile.raw_percent = 10;
      partners[p].profile.vl15_percent = 1;
      partners[p].profile.dest = (p + 1) % PORTS;

      // Other switch ports top up each transmit port, so that it is offered more than line rate
      xbar.inject[p].enable = 1;
      xbar.inject[p].sl_list = '{0, 3, 4, 5, 6, 7};
      xbar.inject[p].pktlen_max = 40;
      xbar.inject[p].waiting_max = 1;
      xbar.inject[p].bad_percent = 10;
    end
    xbar.bank_check = 1;
    note("line-rate traffic on all ports");
    #1500.0;
    open_window();
    note("measuring window open");

    // Ring accesses to every port at line rate: FC_INTERVAL written with its own value, an unmapped address, and
    // the region that VL0 took
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          ring.write(port + 1, ADDR_FC_INTERVAL, 32'hABCD_0080);
          ring.write(port + 1, 16'h0005, 32'hFFFF_FFFF);
          ring.expect_read(port + 1, ADDR_FC_INTERVAL, 128, 32'hFFFFFFFF,
                           $sformatf("port %0d FC_INTERVAL at line rate", port));
          ring.expect_read(port + 1, 16'h0005, 0, 32'hFFFFFFFF, $sformatf("port %0d unmapped 0x0005 at line rate", port));
          ring.expect_read(port + 1, ADDR_REGION + 1, region_value(28, 0), 32'hFFFFFFFF,
                           $sformatf("port %0d REGION[1] at line rate", port), "busy_read", 6);
          forks_done++;
        end
      join_none
    end
    #5000.0;
    close_window();
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d receive %0.1f Gb/s of packets, %0.1f of stored data, %0.1f read by the crossbar", p,
                     rx_gbps(p), rx_stored_gbps(p), rx_read_gbps(p)));
      note($sformatf("port %0d transmit %0.1f Gb/s of packets", p, tx_gbps(p)));
      note($sformatf("port %0d receive link: %0d idle lanes, %0d link-packet lanes", p, partners[p].rx_idle_lanes,
                     partners[p].rx_link_lanes));
      note($sformatf("port %0d transmit link: %0d idle lanes, %0d ready cycles unused, crossbar empty %0d cycles", p,
                     partners[p].tx_idle_lanes, partners[p].tx_ready_unused, partners[p].tx_starved));
      if (rx_gbps(p) < rx_lowest) rx_lowest = rx_gbps(p);
      if (tx_gbps(p) < tx_lowest) tx_lowest = tx_gbps(p);
      if (rx_stored_gbps(p) < stored_lowest) stored_lowest = rx_stored_gbps(p);
    end
    lowest = (rx_lowest < tx_lowest) ? rx_lowest : tx_lowest;
    note($sformatf("%0d packets sent, %0d to %0d bytes, %0d with a GRH, %0d raw, %0d on VL15", board.sent_packets,
                   board.sent_min_bytes, board.sent_max_bytes, board.sent_global, board.sent_raw, board.sent_vl15));
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    $display("FIGURE port_gbps_min %0.1f", lowest);
    $display("FIGURE rx_gbps_min %0.1f", rx_lowest);
    $display("FIGURE tx_gbps_min %0.1f", tx_lowest);
    $display("FIGURE rx_stored_gbps_min %0.1f", stored_lowest);
    drain(8000.0);
    wait_forks(PORTS);
    run_on_ports(JOB_QUIET_CREDIT, '{0, 1, 2, 3, 4, 5, 6, 7});
    check_two_counter_sets('{0}, '{CNT_RX_PKTS, CNT_VCRC_ERR, CNT_ICRC_ERR, CNT_BAD_END, CNT_LENGTH_ERR, CNT_DROP_VL,
                                  CNT_DROP_FULL, CNT_LINK_ERR, CNT_TX_PKTS},
                           '{1, 2, 3, 4, 5, 6, 7}, '{CNT_RX_PKTS, CNT_TX_PKTS});
  endtask

  // Packets start on every lane and the crossbar's read of the first word waits for them. Each port has one
  // packet in flight, so every packet is held to the latency budget. The first after reset is read from bank 0,
  // a guess, because the first bank after a core reset is not specified.
  task automatic run_latency();
    int lengths[5] = '{6, 7, 15, 16, 40};
    watchdog_ns = 20000.0;
    power_up();
    xbar.bank_check = 1;
    xbar.vl15_alias[5] = 1;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          for (int k = 0; k < 20; k++) begin
            int lane = (3 * k + port) % LANES;
            int vl = (k % 5 == 4) ? 15 : (k + port) % 8;
            int pktlen = lengths[(k + port) % 5];
            int lnh = (pktlen >= 16 && k % 3 == 0) ? LNH_GLOBAL : LNH_LOCAL;
            rx_item item = board.new_item(port, board.routed_packet(port, vl, vl & 7, lnh, pktlen, port));
            item.start_lane = lane;
            item.preposted = 1;
            item.forward = 0;
            item.latency_held = 1;
            if (k == 0) xbar.post_guess(item, 0);
            partners[port].directed.push_back(item);
            while (!item.read_done) #5.0;
            #(random_range(5, 40) * 1.0 + 0.37 * k);
          end
          forks_done++;
        end
      join_none
    end
    wait_forks(PORTS);
    note($sformatf("%0d packets held to the budget, %0d read from a wrong guess; latency %0.2f to %0.2f ns, at most %0d idle beats inside a first word, %0.2f ns at most less the idle beats; statuses at most %0.2f ns after the last beat",
                   xbar.latency_count, xbar.latency_unheld, xbar.latency_min, xbar.latency_max, xbar.latency_idle_max,
                   xbar.latency_net_max, xbar.status_delay_max));
    if (xbar.latency_count + xbar.latency_unheld != 20 * PORTS) begin
      fail($sformatf("bench: %0d of %0d packets were held to the latency budget", xbar.latency_count, 20 * PORTS));
    end
    $display("FIGURE latency_max_ns %0.2f", xbar.latency_max);
    $display("FIGURE latency_idle_beats_max %0d", xbar.latency_idle_max);
    drain(2000.0);
  endtask

  // Line rate of 46- and 70-byte streams on ports 6 and 7, each after a stream of 42-byte packets in the streams
  // run. The ports take the run's regions and switch lengths 500 ns before the window opens.
  localparam real LINE_RATE_MIN_GBPS = 199.0;
  localparam int LEAD_PORTS[2] = '{6, 7};
  localparam int LEAD_LENGTHS[2] = '{46, 70};
  localparam real LEAD_SWITCH_NS = 500.0;

  task automatic lead_in_stream(int port, int lead, int length);
    partners[port].profile.enable = 1;
    partners[port].profile.vl_list = '{0};
    partners[port].profile.fixed_pktlen = (lead - 2) / 4;
    partners[port].profile.fixed_lnh = (lead >= 66) ? LNH_GLOBAL : LNH_LOCAL;
    #(LEAD_SWITCH_NS);
    note($sformatf("port %0d switches from %0d- to %0d-byte packets", port, lead, length));
    partners[port].profile.fixed_pktlen = (length - 2) / 4;
    partners[port].profile.fixed_lnh = (length >= 66) ? LNH_GLOBAL : LNH_LOCAL;
    while (!partners[port].window_open) #5.0;
    while (partners[port].window_open) #5.0;
    $display("FIGURE lead_%0d_%0d_gbps %0.1f", lead, length, rx_stored_gbps(port));
    if (rx_stored_gbps(port) < LINE_RATE_MIN_GBPS) begin
      fail($sformatf("port %0d received %0d-byte packets after %0d-byte ones at %0.1f Gb/s, below line rate", port,
                     length, lead, rx_stored_gbps(port)));
    end
    forks_done++;
  endtask

  task automatic lead_in_streams(int lead);
    fork
      lead_in_stream(LEAD_PORTS[0], lead, LEAD_LENGTHS[0]);
      lead_in_stream(LEAD_PORTS[1], lead, LEAD_LENGTHS[1]);
    join_none
  endtask

  // Line-rate streams of one length on VL0 of one port each
  task automatic run_streams(int lengths[PORTS], string prefix, int lead);
    watchdog_ns = 20000.0;
    power_up();
    xbar.forward_enable = 0;
    note("configuring VL0 of 112 blocks and a 32-cycle flow-control interval");
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          if (lengths[port] != 0 || lead != 0) setup.widen_vl0(port, 112, 32);
          forks_done++;
        end
      join_none
    end
    wait_forks(PORTS);
    if (lead != 0) lead_in_streams(lead);
    for (int p = 0; p < PORTS; p++) begin
      if (lengths[p] == 0) continue;
      partners[p].profile.enable = 1;
      partners[p].profile.vl_list = '{0};
      partners[p].profile.fixed_pktlen = (lengths[p] - 2) / 4;
      partners[p].profile.fixed_lnh = (lengths[p] >= 66) ? LNH_GLOBAL : LNH_LOCAL;
    end
    xbar.bank_check = 1;
    note("streams running");
    if (prefix == "bank") start_transmit_cases();
    #1000.0;
    open_window();
    #2500.0;
    close_window();
    for (int p = 0; p < PORTS; p++) begin
      if (lengths[p] == 0) continue;
      note($sformatf("port %0d, %0d-byte stream: %0d idle lanes on the link; %0d reads moved, %0d cycles a read waited",
                     p, lengths[p], partners[p].rx_idle_lanes, partners[p].reads_moved, partners[p].reads_waiting));
      $display("FIGURE %s_%0d_gbps %0.1f", prefix, lengths[p], rx_stored_gbps(p));
    end
    if (prefix == "bank" || lead != 0) wait_forks(2);
    drain(4000.0);
    begin
      int ports[$];
      for (int p = 0; p < PORTS; p++) if (lengths[p] != 0) ports.push_back(p);
      check_counters(ports, '{CNT_RX_PKTS, CNT_DROP_FULL, CNT_LENGTH_ERR});
    end
  endtask

  // Transmit cases on ports 6 and 7, which the bank balance run leaves idle

  task automatic start_transmit_cases();
    fork
      begin
        case_tx_pause_in_packet(6);
        forks_done++;
      end
      begin
        case_tx_grant_limit(7);
        case_tx_fc_interval_short(7);
        forks_done++;
      end
    join_none
  endtask

  // A one-word packet and a six-word packet on VL0, the second with cycles without a beat before one of its words.
  // The leading packet leaves part of a beat, so the second packet starts above lane 0 and each of its words is
  // split across two beats. The far end checks every byte and the length of both. The first pair pauses one cycle
  // before word 3 behind a 26-byte packet, and the others take leading packets of 26 to 54 bytes and pauses of 1, 3
  // and 8 cycles before words 1, 2 and 3.
  task automatic case_tx_pause_in_packet(int port);
    string name = "tx_pause_in_packet";
    int pauses[3] = '{1, 3, 8};
    int errors_before = errors;
    partners[port].ready_mode = READY_ALWAYS;
    for (int k = -1; k < 24; k++) begin
      tx_packet leading;
      tx_packet paused;
      realtime start;
      xbar.beat_hold[port] = 1;
      leading = queue_tx(port, 0, (k < 0) ? 6 : 6 + k / 3);
      paused = queue_tx(port, 0, 40);
      leading.status_early = 1;
      paused.status_early = 1;
      paused.pause_word = (k < 0) ? 3 : 1 + k % 3;
      paused.pause_cycles = (k < 0) ? 1 : pauses[k % 3];
      start = $realtime;
      while (!(leading.granted && paused.granted) && $realtime - start < 1000.0) #5.0;
      if (!paused.granted) fail($sformatf("%s: port %0d never granted both packets", name, port));
      xbar.beat_hold[port] = 0;
      wait_sent(name, port, 0, 1000.0);
    end
    partners[port].ready_mode = READY_PATTERN;
    note($sformatf("%s done on port %0d, %0d errors in 25 pairs", name, port, errors - errors_before));
  endtask

  // The PCS holds its ready low while 30 one-word packets on random VLs arrive, each status right behind its grant.
  // Every grant stays outstanding, so exactly 16 are granted, and the crossbar model fails a seventeenth.
  task automatic case_tx_grant_limit(int port);
    string name = "tx_grant_limit";
    longint grants_before = xbar.grants[port];
    int granted;
    partners[port].ready_mode = READY_NEVER;
    for (int k = 0; k < 30; k++) begin
      tx_packet packet;
      packet = queue_tx(port, random_range(0, 7), random_range(6, 7));
      packet.status_early = 1;
    end
    wait_cycles(200);
    granted = int'(xbar.grants[port] - grants_before);
    if (granted != 16 || breaking(name, 1)) begin
      fail($sformatf("%s: port %0d granted %0d packets while the PCS held its ready low, expected 16", name, port,
                     granted));
    end
    partners[port].ready_mode = READY_PATTERN;
    wait_tx_idle(port, 2000.0);
    note($sformatf("%s done on port %0d, %0d granted with the ready low", name, port, granted));
  endtask

  // FC_INTERVAL 1 and 2 make every round fall due before the one ahead of it has left. Ten short packets on VL0 must
  // still leave, and the rounds with them, with the PCS ready in every cycle and at 781.25 M beats a second.
  task automatic case_tx_fc_interval_short(int port);
    string name = "tx_fc_interval_short";
    int intervals[3] = '{1, 2, 1};
    ready_mode_t modes[3] = '{READY_ALWAYS, READY_ALWAYS, READY_PATTERN};
    for (int k = 0; k < 3; k++) begin
      int sent_before;
      int rounds_before;
      int sent;
      int rounds;
      longint start_cycle;
      setup.set_fc_interval(port, intervals[k]);
      partners[port].ready_mode = modes[k];
      wait_cycles(20);
      sent_before = partners[port].tx_data_packets;
      rounds_before = partners[port].fc_count[7];
      start_cycle = core_cycle;
      for (int n = 0; n < 10; n++) void'(queue_tx(port, 0, random_range(6, 12)));
      while (partners[port].tx_data_packets - sent_before < 10 && core_cycle - start_cycle < 400) #5.0;
      sent = partners[port].tx_data_packets - sent_before;
      rounds = partners[port].fc_count[7] - rounds_before;
      note($sformatf("%s: FC_INTERVAL %0d, ready %0s: %0d of 10 packets and %0d rounds in %0d cycles", name,
                     intervals[k], modes[k].name(), sent, rounds, core_cycle - start_cycle));
      if (sent != 10 || breaking(name, 1)) begin
        fail($sformatf("%s: port %0d sent %0d of 10 packets in 400 cycles at FC_INTERVAL %0d", name, port, sent,
                       intervals[k]));
      end
      if (rounds < 5 || breaking("tx_fc_interval_rounds", 1)) begin
        fail($sformatf("%s: port %0d sent %0d rounds beside its packets at FC_INTERVAL %0d", name, port, rounds,
                       intervals[k]));
      end
    end
    setup.set_fc_interval(port, RESET_FC_INTERVAL);
    partners[port].ready_mode = READY_PATTERN;
    wait_tx_idle(port, 2000.0);
    note($sformatf("%s done on port %0d", name, port));
  endtask

  function automatic byte_array_t good_packet(int port, int vl, int lnh, int pktlen, int dest);
    return board.routed_packet(port, vl, vl, lnh, pktlen, dest);
  endfunction

  function automatic rx_item item_of(int port, byte_array_t body);
    return board.new_item(port, body);
  endfunction

  function automatic rx_item local_item(int port, byte_array_t body);
    rx_item item = board.new_item(port, body);
    item.forward = 0;
    return item;
  endfunction

  // One lane whose masks break the receive rules
  function automatic rx_item fault_item(int port, bit dstart, bit lstart, bit gend, bit bend, bit counted);
    rx_item item = new();
    item.kind = ITEM_FAULT;
    item.port = port;
    item.lanes = 1;
    item.fault_dstart = dstart;
    item.fault_lstart = lstart;
    item.fault_gend = gend;
    item.fault_bend = bend;
    item.fault_counted = counted;
    return item;
  endfunction

  // An open packet whose last lane is the faulty one: the port stores it bad, without that lane
  function automatic rx_item open_before_fault(int port, int vl, int pktlen, int lane = 0);
    byte_array_t body = good_packet(port, vl, LNH_LOCAL, pktlen, port);
    byte_array_t other = new[body.size() - 2](body);
    rx_item item = local_item(port, other);
    item.cut = 1;
    item.start_lane = lane;
    return item;
  endfunction

  // An open packet that a lane with gend and bend cuts after its first kept_bytes bytes, from a given start lane,
  // then a good packet at lane 0 of a later beat
  task automatic cut_after(int port, int vl, int pktlen, int lane, int kept_bytes);
    byte_array_t body = good_packet(port, vl, LNH_LOCAL, pktlen, port);
    byte_array_t other = new[kept_bytes](body);
    rx_item item = local_item(port, other);
    item.cut = 1;
    item.start_lane = lane;
    partners[port].directed.push_back(item);
    partners[port].directed.push_back(fault_item(port, 0, 0, 1, 1, 0));
    item = local_item(port, good_packet(port, vl, LNH_LOCAL, 8, port));
    item.start_lane = 0;
    partners[port].directed.push_back(item);
  endtask

  // Protocol errors, each followed by a good packet in a later beat. The far end sends no flow control of its
  // own meanwhile, so CL of VL3 must stay where its last good flow-control packet left it.
  task automatic protocol_errors(int port);
    rx_item item;
    byte_array_t body;
    byte_array_t runt;
    int cl_before = partners[port].fccl_sent[3];
    partners[port].in_order = 1;

    // A lane in two packets, a data and a link start with nothing open: the data packet that starts after it in
    // the beat is discarded, and so is its rest in the next beats
    item = fault_item(port, 1, 1, 0, 0, 1);
    item.start_lane = 5;
    partners[port].directed.push_back(item);
    item = local_item(port, good_packet(port, 1, LNH_LOCAL, 20, port));
    item.obey_credit = 0;
    partners[port].directed.push_back(item);
    partners[port].directed.push_back(local_item(port, good_packet(port, 1, LNH_LOCAL, 8, port)));

    // gend and bend on the last lane of an open packet, then a good link packet later in the beat, which must be
    // discarded with the rest of the beat
    partners[port].directed.push_back(open_before_fault(port, 2, 30));
    partners[port].directed.push_back(fault_item(port, 0, 0, 1, 1, 0));
    item = new();
    item.kind = ITEM_LINK;
    item.port = port;
    item.fc_fixed = 1;
    item.lanes = 3;
    item.body = stadel_packet::make_link(OP_NORMAL, partners[port].fctbs_sent[3], 3, credit_add(cl_before, 50), 0);
    partners[port].directed.push_back(item);
    item = local_item(port, good_packet(port, 2, LNH_LOCAL, 8, port));
    item.start_lane = 0;
    partners[port].directed.push_back(item);

    // A lane in two packets, the end of an open packet and a data start
    partners[port].directed.push_back(open_before_fault(port, 3, 26));
    partners[port].directed.push_back(fault_item(port, 1, 0, 1, 0, 0));
    item = local_item(port, good_packet(port, 3, LNH_LOCAL, 8, port));
    item.start_lane = 0;
    partners[port].directed.push_back(item);

    // gend and bend on the last lane of an open packet where that lane is lane 0 of a beat, from start lanes 0 and 2.
    // The cut packet is one lane short in its last word, and that lane is the only one it lacks.
    partners[port].directed.push_back(open_before_fault(port, 4, 8));
    partners[port].directed.push_back(fault_item(port, 0, 0, 1, 1, 0));
    item = local_item(port, good_packet(port, 4, LNH_LOCAL, 8, port));
    item.start_lane = 0;
    partners[port].directed.push_back(item);
    partners[port].directed.push_back(open_before_fault(port, 5, 15, 2));
    partners[port].directed.push_back(fault_item(port, 0, 0, 1, 1, 0));
    item = local_item(port, good_packet(port, 5, LNH_LOCAL, 8, port));
    item.start_lane = 0;
    partners[port].directed.push_back(item);

    // A third data start, after a 4-byte runt and a whole 26-byte packet in the same beat
    body = good_packet(port, 1, LNH_LOCAL, 6, port);
    runt = new[4](body);
    item = local_item(port, runt);
    item.start_lane = 0;
    item.obey_credit = 0;
    partners[port].directed.push_back(item);
    item = local_item(port, good_packet(port, 1, LNH_LOCAL, 6, port));
    item.obey_credit = 0;
    partners[port].directed.push_back(item);
    item = local_item(port, good_packet(port, 2, LNH_LOCAL, 8, port));
    item.obey_credit = 0;
    item.force_start = 1;
    item.outcome = OUT_DISCARD;
    item.counter = CNT_LENGTH_ERR;
    partners[port].directed.push_back(item);
    partners[port].directed.push_back(local_item(port, good_packet(port, 2, LNH_LOCAL, 8, port)));

    // Cuts around the end of the first word, 32 bytes from the start lane. A packet cut before its first word is
    // complete is dropped, one cut after it is stored bad. The pairs from start lanes 10 and 2 put the cut in the
    // next beat, below the start lane but not in the top lanes of the beat, and in its top lane above the start
    // lane. The pair from lane 6 cuts one lane before and at the end of the first word. From lanes 0 and 1 the cut
    // lies in the start beat. The last pair cuts at lane 1 of the next beat, at the end of the first word from
    // start lane 1 and before it from start lane 2.
    cut_after(port, 1, 20, 10, 16);
    cut_after(port, 2, 20, 2, 58);
    cut_after(port, 3, 20, 6, 30);
    cut_after(port, 4, 20, 6, 32);
    cut_after(port, 5, 20, 0, 24);
    cut_after(port, 1, 20, 1, 28);
    cut_after(port, 2, 20, 1, 32);
    cut_after(port, 3, 20, 2, 30);

    while (partners[port].directed.size() != 0) #50.0;
    partners[port].in_order = 0;
    #300.0;
  endtask

  // Wait until a port's receive path and its crossbar reads hold nothing
  task automatic wait_port_quiet(int port, realtime limit);
    realtime start = $realtime;
    bit busy = 1;
    while (busy && $realtime - start < limit) begin
      busy = partners[port].current != null || partners[port].directed.size() != 0;
      for (int r = 0; r < REGIONS; r++) begin
        if (board.expect_q[port][r].size() != 0 || xbar.status_wait[port][r].size() != 0 ||
            xbar.issue_q[port][r].size() != 0) busy = 1;
      end
      if (busy) #20.0;
    end
    if (busy) fail($sformatf("port %0d did not go quiet within %0.0f ns", port, limit));
  endtask

  // Receive errors of every kind, each followed by a good packet
  task automatic receive_errors(int port, int dest);
    byte_array_t body;
    byte_array_t other;
    rx_item item;
    partners[port].directed.push_back(item_of(port, good_packet(port, 1, LNH_GLOBAL, 30, dest)));

    // GRH HopLmt changed: the VCRC fails and the ICRC passes
    body = good_packet(port, 1, LNH_GLOBAL, 30, dest);
    body[15] = body[15] ^ 8'h01;
    if (stadel_packet::vcrc_good(body) || !stadel_packet::icrc_good(body)) fail("bench: HopLmt case is not VCRC-only");
    partners[port].directed.push_back(item_of(port, body));
    partners[port].directed.push_back(item_of(port, good_packet(port, 2, LNH_LOCAL, 12, dest)));

    // Payload changed and the VCRC made good again: only the ICRC fails
    body = good_packet(port, 2, LNH_LOCAL, 20, dest);
    body[30] = body[30] ^ 8'h80;
    body = stadel_packet::transmit_image(body, field_pktlen(body), field_vl(body));
    if (!stadel_packet::vcrc_good(body) || stadel_packet::icrc_good(body)) fail("bench: payload case is not ICRC-only");
    partners[port].directed.push_back(item_of(port, body));

    // Bad end, and a bad end with a VCRC error
    item = item_of(port, good_packet(port, 3, LNH_LOCAL, 9, dest));
    item.bad_end = 1;
    partners[port].directed.push_back(item);
    body = good_packet(port, 3, LNH_LOCAL, 9, dest);
    body[20] = body[20] ^ 8'h04;
    item = item_of(port, body);
    item.bad_end = 1;
    partners[port].directed.push_back(item);

    // VCRC and ICRC both wrong
    body = good_packet(port, 4, LNH_GLOBAL, 40, dest);
    body[100] = body[100] ^ 8'h20;
    partners[port].directed.push_back(item_of(port, body));

    // Raw packets, good and with a VCRC error
    partners[port].directed.push_back(item_of(port, good_packet(port, 5, LNH_RAW, 11, dest)));
    body = good_packet(port, 5, LNH_RAW, 11, dest);
    body[12] = body[12] ^ 8'h40;
    partners[port].directed.push_back(item_of(port, body));

    // Body longer than PktLen, by 4 bytes and by 66
    for (int extra = 4; extra <= 66; extra += 62) begin
      body = good_packet(port, 6, LNH_LOCAL, 24, dest);
      other = new[body.size() + extra](body);
      for (int k = body.size(); k < other.size(); k++) other[k] = 8'(random_word());
      partners[port].directed.push_back(item_of(port, other));
      partners[port].directed.push_back(item_of(port, good_packet(port, 6, LNH_LOCAL, 7, dest)));
    end

    // Body shorter than PktLen, by 4 bytes and by 64
    for (int missing = 4; missing <= 64; missing += 60) begin
      body = good_packet(port, 7, LNH_LOCAL, 40, dest);
      other = new[body.size() - missing](body);
      partners[port].directed.push_back(item_of(port, other));
      partners[port].directed.push_back(item_of(port, good_packet(port, 7, LNH_LOCAL, 7, dest)));
    end

    // A start inside an open packet: the open packet closes bad, and the packet whose start broke the rule is
    // discarded with the rest of its beat. The cuts come after 44 and 100 bytes, both past the first word.
    for (int cut_bytes = 44; cut_bytes <= 100; cut_bytes += 56) begin
      body = good_packet(port, 1, LNH_LOCAL, 30, dest);
      other = new[cut_bytes](body);
      item = item_of(port, other);
      item.cut = 1;
      partners[port].directed.push_back(item);
      item = item_of(port, good_packet(port, 2, LNH_LOCAL, 8, dest));
      item.outcome = OUT_DISCARD;
      partners[port].directed.push_back(item);
      partners[port].directed.push_back(item_of(port, good_packet(port, 2, LNH_LOCAL, 8, dest)));
    end

    // An end mask with no open packet counts as a length error
    item = new();
    item.kind = ITEM_STRAY_END;
    item.port = port;
    item.lanes = 1;
    partners[port].directed.push_back(item);
    board.count_event(port, CNT_LENGTH_ERR);
    partners[port].directed.push_back(item_of(port, good_packet(port, 3, LNH_LOCAL, 8, dest)));

    // PktLen below and above the legal range, with bodies long enough for a first word
    body = good_packet(port, 4, LNH_RAW, 5, dest);
    other = new[34](body);
    partners[port].directed.push_back(item_of(port, other));
    partners[port].directed.push_back(item_of(port, good_packet(port, 4, LNH_LOCAL, 1057, dest)));
    partners[port].directed.push_back(item_of(port, good_packet(port, 4, LNH_LOCAL, 8, dest)));

    // A body shorter than 26 bytes
    body = good_packet(port, 5, LNH_LOCAL, 6, dest);
    other = new[22](body);
    partners[port].directed.push_back(item_of(port, other));
    partners[port].directed.push_back(item_of(port, good_packet(port, 5, LNH_LOCAL, 8, dest)));
  endtask

  // A good packet, a VCRC error, an ICRC error and a bad end delimiter ending on each lane, on VL0 to VL7
  task automatic end_lane_sweep(int port, int dest);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 4; kind++) begin
        int vl = (lane + kind) % 8;
        int pktlen = 6 + (lane * 5 + kind * 3) % 24;
        byte_array_t body = good_packet(port, vl, LNH_LOCAL, pktlen, dest);
        int lanes = body.size() / 2;
        rx_item item;
        if (kind == 1 || kind == 2) body[17] = body[17] ^ 8'h08;
        if (kind == 2) body = stadel_packet::transmit_image(body, pktlen, vl);
        if (stadel_packet::vcrc_good(body) != (kind != 1) || stadel_packet::icrc_good(body) != (kind == 0 || kind == 3)) begin
          fail($sformatf("bench: end-lane packet of kind %0d has the wrong CRCs", kind));
        end
        item = item_of(port, body);
        item.bad_end = kind == 3;
        item.start_lane = (lane - lanes + 1 + 16 * lanes) % LANES;
        partners[port].directed.push_back(item);
      end
    end
  endtask

  // GRH packets whose ICRC or last covered byte is BTH byte 52, each on two start lanes per port, so that the eight
  // ports cover all 16. With PktLen 14 byte 52 is the ICRC's first byte and enters the check as received. With
  // PktLen 15 it is Resv8a, taken as ones, so a changed byte 52 with the VCRC made good again leaves the ICRC good.
  task automatic icrc_byte52(int port, int dest);
    for (int k = 0; k < 2; k++) begin
      int lane = 2 * port + k;
      byte_array_t body;
      rx_item item;
      body = good_packet(port, 0, LNH_GLOBAL, 14, dest);
      if (!stadel_packet::vcrc_good(body) || !stadel_packet::icrc_good(body) || body.size() != 58) begin
        fail("bench: the 58-byte GRH packet is not good");
      end
      item = item_of(port, body);
      item.start_lane = lane;
      partners[port].directed.push_back(item);
      body = good_packet(port, 0, LNH_GLOBAL, 15, dest);
      body[52] = body[52] ^ 8'h5A;
      body = stadel_packet::transmit_image(body, 15, 0);
      if (!stadel_packet::vcrc_good(body) || !stadel_packet::icrc_good(body)) begin
        fail("bench: the 62-byte GRH packet with a new Resv8a is not good");
      end
      item = item_of(port, body);
      item.start_lane = (lane + 8) % LANES;
      partners[port].directed.push_back(item);
    end
  endtask

  // Link packets on every start lane. Each good one follows blocks lost on the link, so the port must take its
  // FCTBS as ABR and advertise it plus the free region in its next flow-control packets. The corrupted ones are
  // discarded and counted.
  task automatic link_lane_sweep(int port);
    pcs_partner partner = partners[port];
    partner.in_order = 1;
    for (int half = 0; half < 2; half++) begin
      rx_item items[8];
      bit placed = 0;
      longint after;
      realtime start = $realtime;
      for (int v = 0; v < 8; v++) begin
        partner.fctbs_sent[v] = credit_add(partner.fctbs_sent[v], 1 + v + half);
        items[v] = partner.fc_item(v);
        items[v].start_lane = 8 * half + v;
        partner.directed.push_back(items[v]);
      end
      while (!placed && $realtime - start < 1000.0) begin
        placed = 1;
        for (int v = 0; v < 8; v++) placed &= items[v].t_first >= 0;
        if (!placed) #5.0;
      end
      after = core_cycle + 8;
      for (int v = 0; v < 8; v++) begin
        int fccl;
        int fctbs;
        int want = credit_fccl(partner.fctbs_sent[v], board.region_blocks[port][v]);
        next_port_fc(port, v, after, fccl, fctbs);
        next_port_fc(port, v, partner.fc_seen_cycle[v], fccl, fctbs);
        if (breaking("link_lane", 3)) want = credit_add(want, 1);
        if (fccl >= 0 && fccl != want) begin
          fail($sformatf("port %0d advertised FCCL %0d for VL%0d after a flow-control packet on lane %0d, expected %0d",
                         port, fccl, v, 8 * half + v, want));
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rx_item item = partner.fc_item(lane % 8, 1);
      item.start_lane = lane;
      partner.directed.push_back(item);
    end
    while (partner.directed.size() != 0) #5.0;
    partner.in_order = 0;
  endtask

  // A bad LPCRC, Op 2 and VL9 around a good flow-control packet for VL3, then the protocol errors, one of which
  // hides a link packet for VL3 in a faulty beat; CL of VL3 must come from the good one. Then link packets on
  // every lane.
  task automatic link_errors(int port);
    partners[port].fc_auto = 0;
    #300.0;
    partners[port].send_fc(3);
    #100.0;
    partners[port].send_fc(3, 1);
    partners[port].send_link_raw(2, partners[port].fctbs_sent[3], 3, 200, 0);
    partners[port].send_link_raw(OP_NORMAL, 0, 9, 300, 0);
    #200.0;
    protocol_errors(port);
    ring.expect_read(port + 1, ADDR_TX_CREDIT + 3, {4'd0, 12'(partners[port].fccl_sent[3]), 16'd0}, 32'h0FFF0000,
                     $sformatf("port %0d TX_CREDIT[3] CL after bad flow-control packets and one in a faulty beat", port),
                     "fault_link", 1);
    wait_port_quiet(port, 3000.0);
    link_lane_sweep(port);
    partners[port].fc_auto = 1;
  endtask

  // Bad packets of each kind cross the switch and must leave with bad ends
  task automatic switch_errors(int port, int dest);
    byte_array_t body;
    rx_item item;
    for (int k = 0; k < 6; k++) begin
      body = good_packet(port, k % 8, (k % 2) ? LNH_GLOBAL : LNH_LOCAL, 20 + k, dest);
      if (k % 3 == 0) begin
        if (field_lnh(body) == LNH_GLOBAL) body[15] = body[15] ^ 8'h10;
        else body[30] = body[30] ^ 8'h10;
      end else if (k % 3 == 1) begin
        body[40] = body[40] ^ 8'h01;
        body = stadel_packet::transmit_image(body, field_pktlen(body), field_vl(body));
      end
      item = item_of(port, body);
      if (k % 3 == 2) item.bad_end = 1;
      partners[port].directed.push_back(item);
      partners[port].directed.push_back(item_of(port, good_packet(port, k % 8, LNH_LOCAL, 10 + k, dest)));
    end
  endtask

  // A packet on a VL whose region has no blocks is dropped and counted
  task automatic zero_region(int port);
    rx_item item;
    wait_port_quiet(port, 3000.0);
    setup.set_region(port, 3, 84, 0);
    item = local_item(port, good_packet(port, 3, LNH_LOCAL, 10, port));
    item.obey_credit = 0;
    partners[port].directed.push_back(item);
    partners[port].directed.push_back(local_item(port, good_packet(port, 2, LNH_LOCAL, 10, port)));
  endtask

  // Every error case on one port; the bad packets leave through the next port. The CRC and end counters are read
  // as soon as their packets are done, while the port goes on with the other cases.
  task automatic port_errors(int port);
    int dest = (port + 1) % PORTS;

    // Meanwhile the crossbar sends 400 packets of 26 to 162 bytes, half of them bad, so that good and bad packets
    // end on every transmit lane
    xbar.inject[port].enable = 1;
    xbar.inject[port].sl_list = '{0, 1, 2, 3, 4, 5, 6, 7};
    xbar.inject[port].pktlen_max = 40;
    xbar.inject[port].waiting_max = 4;
    xbar.inject[port].bad_percent = 50;
    xbar.inject[port].limit = xbar.injected[port] + 400;
    receive_errors(port, dest);
    end_lane_sweep(port, dest);
    icrc_byte52(port, dest);
    switch_errors(port, dest);
    wait_port_quiet(port, 4000.0);
    fork
      setup.check_counters(port, '{CNT_VCRC_ERR, CNT_ICRC_ERR, CNT_BAD_END, CNT_DROP_FULL});
    join_none
    link_errors(port);
    zero_region(port);
    wait_port_quiet(port, 4000.0);
  endtask

  // Receive errors, end lanes, protocol errors, link-packet errors and a zero-block region on every port
  task automatic run_errors();
    watchdog_ns = 40000.0;
    power_up();
    configure_intervals(64, PORTS);
    for (int p = 0; p < PORTS; p++) partners[p].profile.gap_percent = 5;
    note("error cases on every port");
    run_on_ports(JOB_ERRORS, '{0, 1, 2, 3, 4, 5, 6, 7});
    drain(6000.0);
    note("quiet flow control and counters");
    run_on_ports(JOB_QUIET_CREDIT, '{0, 1, 2, 3, 4, 5, 6, 7});
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d counts %0d stored, %0d VCRC, %0d ICRC, %0d bad end, %0d length, %0d VL drops, %0d link, %0d sent",
                     p, board.expected_counter[p][CNT_RX_PKTS], board.expected_counter[p][CNT_VCRC_ERR],
                     board.expected_counter[p][CNT_ICRC_ERR], board.expected_counter[p][CNT_BAD_END],
                     board.expected_counter[p][CNT_LENGTH_ERR], board.expected_counter[p][CNT_DROP_VL],
                     board.expected_counter[p][CNT_LINK_ERR], board.expected_counter[p][CNT_TX_PKTS]));
    end
    check_counters('{0, 1, 2, 3, 4, 5, 6, 7}, '{CNT_RX_PKTS, CNT_LENGTH_ERR, CNT_DROP_VL, CNT_LINK_ERR, CNT_TX_PKTS});
    // Every port received and sent good and bad packets ending, and link packets starting, on every lane
    for (int p = 0; p < PORTS; p++) begin
      logic [15:0] good = partners[p].rx_good_end_lanes;
      logic [15:0] bad = partners[p].rx_bad_end_lanes;
      logic [15:0] link = partners[p].rx_link_start_lanes;
      if (breaking("rx_lanes", 2)) good[9] = 0;
      if (good != 16'hFFFF || bad != 16'hFFFF || link != 16'hFFFF) begin
        fail($sformatf("bench: port %0d received good ends on lanes 0x%04h, bad ends on 0x%04h and link starts on 0x%04h",
                       p, good, bad, link));
      end
      good = partners[p].tx_good_end_lanes;
      bad = partners[p].tx_bad_end_lanes;
      link = partners[p].tx_link_start_lanes;
      if (breaking("tx_lanes", 8)) bad[9] = 0;
      if (good != 16'hFFFF || bad != 16'hFFFF || link != 16'hFFFF) begin
        fail($sformatf("bench: port %0d sent good ends on lanes 0x%04h, bad ends on 0x%04h and link starts on 0x%04h",
                       p, good, bad, link));
      end
    end
    note("every port received and sent good and bad ends and link starts on all 16 lanes");
  endtask

  // Credit cases of one port. The far end is silent at first, so that nothing but VL15 may leave; it gives VL1 no
  // room and starts its FCTBS near the wrap. Its receive cases start once it has sent its own flow control.
  task automatic port_credit(int port);
    rx_item item;
    rx_item receive_items[$];
    rx_item stalled[$];
    byte_array_t body;
    realtime start;

    // Transmit: VL15 must leave while no VL has credit, and VL0 and VL1 must wait
    xbar.inject[port].enable = 1;
    xbar.inject[port].sl_list = '{15, 0, 1};
    xbar.inject[port].pktlen_max = 40;
    xbar.inject[port].waiting_max = 4;
    #800.0;

    // Nothing is granted on a VL before its first FCCL
    if (xbar.grant_blocks[port][0] != 0 || breaking("no_credit_after_reset", 3)) begin
      fail($sformatf("port %0d granted %0d VL0 blocks before its far end sent any FCCL", port,
                     xbar.grant_blocks[port][0]));
    end
    if (xbar.grant_blocks[port][1] != 0) fail($sformatf("port %0d granted VL1 packets before it had credit", port));

    // A descriptor for the full VL1 queue is discarded without a credit
    xbar.inject[port].enable = 0;
    if (xbar.descriptor_credit[port][1] != 0 || xbar.ungranted[port][1].size() != TXQ_DEPTH) begin
      fail($sformatf("bench: port %0d VL1 queue is not full", port));
    end
    xbar.full_queue_vl[port] = 1;
    xbar.full_queue_request[port] = 1;
    wait_cycles(40);
    if (partners[port].tx_data_vl[1] != 0) fail($sformatf("port %0d sent VL1 packets before it had credit", port));
    if (partners[port].tx_data_vl[15] == 0) fail($sformatf("port %0d sent no VL15 packet while it had no credit", port));
    if (partners[port].tx_data_vl[0] != 0) fail($sformatf("port %0d sent VL0 packets before it had credit", port));
    note($sformatf("port %0d sent %0d VL15 packets without credit", port, partners[port].tx_data_vl[15]));

    // The far end speaks: a corrupted flow-control packet would give VL1 room, the good ones give the other VLs
    // theirs
    partners[port].fc_auto = 0;
    partners[port].set_capacity(1, 64);
    partners[port].send_fc(1, 1);
    partners[port].silent = 0;
    for (int v = 0; v < 8; v++) if (v != 1) partners[port].send_fc(v);
    #100.0;

    // VL15 fills while the crossbar does not read it
    xbar.read_stall[port][8] = 1;
    for (int k = 0; k < 10; k++) begin
      int pktlen = (k < 7) ? 70 : (k == 7) ? 30 : 6;
      item = item_of(port, good_packet(port, 15, LNH_LOCAL, pktlen, port));
      item.obey_credit = 0;
      if (k == 6 || k >= 8) item.outcome = OUT_DROP_FULL;
      item.forward = 0;
      partners[port].directed.push_back(item);
      if (item.outcome == OUT_STORE) receive_items.push_back(item);
      stalled.push_back(item);
    end

    // A VL9 packet dropped and counted; a descriptor on VL9 credited back
    partners[port].directed.push_back(item_of(port, good_packet(port, 9, LNH_LOCAL, 10, port)));
    item = item_of(port, good_packet(port, 0, LNH_LOCAL, 10, port));
    partners[port].directed.push_back(item);
    receive_items.push_back(item);
    xbar.protocol_descriptor_request[port] = 1;

    // A full VL2 region, then a VL4 packet whose VL field was corrupted to 2
    xbar.read_stall[port][2] = 1;
    for (int k = 0; k < 7; k++) begin
      item = item_of(port, good_packet(port, 2, LNH_LOCAL, 60, port));
      partners[port].directed.push_back(item);
      receive_items.push_back(item);
      stalled.push_back(item);
    end
    body = good_packet(port, 4, LNH_LOCAL, 60, port);
    body[0] = {4'd2, body[0][3:0]};
    item = item_of(port, body);
    item.credit_vl = 4;
    item.outcome = OUT_DROP_FULL;
    partners[port].directed.push_back(item);
    stalled.push_back(item);

    // VL0 traffic that takes ABR past its wrap
    partners[port].profile.enable = 1;
    partners[port].profile.vl_list = '{0};
    partners[port].profile.dest = (port + 5) % PORTS;
    partners[port].profile.pktlen_max = 400;
    #300.0;
    if (partners[port].tx_data_vl[1] != 0) begin
      fail($sformatf("port %0d sent VL1 packets on a corrupted flow-control packet", port));
    end
    partners[port].send_fc(1);
    partners[port].fc_auto = 1;

    // Transmit more than 4,096 blocks on VL0 from here on; the receive cases go on meanwhile
    partners[port].ready_mode = READY_ALWAYS;
    xbar.trace_grants[port] = 1;
    xbar.inject[port] = new();
    xbar.inject[port].enable = 1;
    xbar.inject[port].sl_list = '{0};
    xbar.inject[port].pktlen_min = 700;
    xbar.inject[port].pktlen_max = 1056;
    xbar.inject[port].waiting_max = 2;

    // Let VL15 and VL2 be read once the far end has sent them, then show the room came back
    start = $realtime;
    while ($realtime - start < 2000.0) begin
      bit all = 1;
      foreach (stalled[k]) all &= stalled[k].t_last >= 0;
      if (all) break;
      #20.0;
    end
    #100.0;
    xbar.read_stall[port][8] = 0;
    xbar.read_stall[port][2] = 0;
    for (int k = 0; k < 3; k++) begin
      item = item_of(port, good_packet(port, 15, LNH_LOCAL, 70, port));
      item.forward = 0;
      partners[port].directed.push_back(item);
      receive_items.push_back(item);
    end

    // Hold one-block packets on VL3 to VL7, so that FREE takes five values, and compare every FCCL exactly. A
    // round from the far end first brings ABR of VL4 back after the corrupted VL field.
    partners[port].send_fc_round();
    begin
      rx_item held[$];
      longint after;
      for (int v = 3; v < 8; v++) begin
        xbar.read_stall[port][v] = 1;
        for (int k = 0; k < v - 2; k++) begin
          item = local_item(port, good_packet(port, v, LNH_LOCAL, 8, port));
          partners[port].directed.push_back(item);
          held.push_back(item);
        end
      end
      start = $realtime;
      while ($realtime - start < 2000.0) begin
        bit all = 1;
        foreach (held[k]) all &= held[k].seen_desc;
        if (all) break;
        #10.0;
      end
      wait_cycles(20);
      after = core_cycle;
      for (int v = 3; v < 8; v++) begin
        int fccl;
        int fctbs;
        int want = credit_fccl(partners[port].fctbs_sent[v], board.region_blocks[port][v] - (v - 2));
        next_port_fc(port, v, after, fccl, fctbs);
        next_port_fc(port, v, partners[port].fc_seen_cycle[v], fccl, fctbs);
        if (breaking("held_fccl", 3)) want = credit_add(want, 1);
        if (fccl >= 0 && fccl != want) begin
          fail($sformatf("port %0d advertised FCCL %0d for VL%0d with %0d blocks held, expected %0d", port, fccl, v,
                         v - 2, want));
        end
      end
      ring.expect_read(port + 1, ADDR_RX_CREDIT + 5,
                       {7'd0, 9'(board.region_blocks[port][5] - 3), 4'd0, 12'(partners[port].fctbs_sent[5])},
                       32'h01FF0FFF, $sformatf("port %0d RX_CREDIT[5] with three blocks held", port));
      for (int v = 3; v < 8; v++) xbar.read_stall[port][v] = 0;
      wait_completed($sformatf("port %0d held packets", port), held, 2000.0);
    end

    // CL of VL0 wraps before FCTBS, and grants go on across both wraps. The receive counters are final meanwhile.
    wait_completed($sformatf("port %0d receive cases", port), receive_items, 3000.0);
    setup.check_counters(port, '{CNT_DROP_FULL, CNT_DROP_VL, CNT_LINK_ERR});
    start = $realtime;
    while (xbar.grant_blocks[port][0] < 4300 && $realtime - start < 15000.0) #200.0;
    note($sformatf("port %0d granted %0d blocks on VL0", port, xbar.grant_blocks[port][0]));
    if (xbar.grant_blocks[port][0] <= 4096) fail($sformatf("port %0d never passed the credit wrap", port));
    begin
      longint cl_wrap = partners[port].fccl_wrap_cycle[0];
      longint fctbs_wrap = xbar.fctbs_wrap_cycle[port][0];
      longint gap_max = 0;
      longint previous = -1;
      for (int k = 0; k < xbar.grant_trace[port].size(); k++) begin
        longint cycle = xbar.grant_trace[port][k].cycle;
        if (xbar.grant_trace[port][k].vl != 0) continue;
        if (previous >= 0 && cycle >= cl_wrap && previous <= fctbs_wrap + 200 && cycle - previous > gap_max) begin
          gap_max = cycle - previous;
        end
        previous = cycle;
      end
      xbar.trace_grants[port] = 0;
      note($sformatf("port %0d VL0: CL wrapped at cycle %0d, FCTBS at cycle %0d; longest gap between grants %0d cycles",
                     port, cl_wrap, fctbs_wrap, gap_max));
      if (cl_wrap < 0 || fctbs_wrap < 0 || cl_wrap >= fctbs_wrap || breaking("wrap_order", 3)) begin
        fail($sformatf("port %0d VL0: CL did not pass 4,095 before FCTBS did", port));
      end
      if (gap_max > 600 || breaking("wrap_gap", 3)) begin
        fail($sformatf("port %0d VL0 stalled for %0d cycles between grants across the credit wrap", port, gap_max));
      end
    end
    xbar.inject[port].enable = 0;
    partners[port].profile.enable = 0;
  endtask

  // Every credit case on every port, in parallel
  task automatic run_credit();
    watchdog_ns = 45000.0;
    for (int p = 0; p < PORTS; p++) begin
      partners[p].fctbs_offset = 4000;
      partners[p].silent = 1;
      partners[p].set_capacity(1, 0);

      // VL15 is read as VL8 to VL14; the corrupted VL field moves ABR of VL2 back at the next flow-control
      // packet, so that FCCL may fall there
      xbar.vl15_alias[p] = 1;
      partners[p].fccl_floor_off[2] = 1;
    end
    power_up();
    configure_intervals(256, PORTS);
    note("credit cases on every port: silent far end, full queue, VL15 overflow, VL9, full region, wrap");
    run_on_ports(JOB_CREDIT, '{0, 1, 2, 3, 4, 5, 6, 7});
    drain(8000.0);

    // The descriptor sent to each full queue was never granted and never credited
    for (int p = 0; p < PORTS; p++) begin
      if (xbar.full_queue_packet[p] == null) begin
        fail($sformatf("bench: no descriptor went to port %0d's full VL1 queue", p));
      end else begin
        if (xbar.full_queue_packet[p].granted) fail($sformatf("port %0d granted the descriptor sent to its full VL1 queue", p));
        if (xbar.descriptor_credit[p][1] != TXQ_DEPTH || breaking("full_queue", 3)) begin
          fail($sformatf("port %0d VL1 descriptor credits ended at %0d, expected %0d", p, xbar.descriptor_credit[p][1],
                         TXQ_DEPTH));
        end
        xbar.by_tag[p][xbar.full_queue_packet[p].tag] = null;
      end
    end

    // Registers after the wrap, once the last flow-control packets have landed
    for (int p = 0; p < PORTS; p++) partners[p].fc_auto = 0;
    #300.0;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          ring.expect_read(port + 1, ADDR_TX_CREDIT, {4'd0, 12'(partners[port].fccl_sent[0]), 4'd0,
                                                     12'(xbar.grant_blocks[port][0])}, 32'h0FFF0FFF,
                           $sformatf("port %0d TX_CREDIT[0]", port));
          ring.expect_read(port + 1, ADDR_RX_CREDIT, {7'd0, 9'(board.region_blocks[port][0]), 4'd0,
                                                     12'(partners[port].fctbs_sent[0])}, 32'h01FF0FFF,
                           $sformatf("port %0d RX_CREDIT[0]", port));
          forks_done++;
        end
      join_none
    end
    wait_forks(PORTS);
    run_on_ports(JOB_QUIET_CREDIT, '{0, 1, 2, 3, 4, 5, 6, 7});
    check_counters('{0, 1, 2, 3, 4, 5, 6, 7}, '{CNT_RX_PKTS, CNT_TX_PKTS});
  endtask

  // Wait until the crossbar owes a transmit port nothing and the far end has every packet
  task automatic wait_tx_idle(int port, realtime limit);
    realtime start = $realtime;
    bit busy = 1;
    while (busy && $realtime - start < limit) begin
      busy = xbar.beat_q[port].size() != 0 || xbar.status_q[port].size() != 0;
      for (int v = 0; v < 16; v++) begin
        if (xbar.waiting[port][v].size() != 0 || xbar.ungranted[port][v].size() != 0 ||
            partners[port].sink_expect[v].size() != 0) busy = 1;
      end
      if (busy) #20.0;
    end
    if (busy) fail($sformatf("port %0d did not finish its transmit traffic within %0.0f ns", port, limit));
  endtask

  task automatic stop_inject(int port);
    xbar.inject[port].enable = 0;
    wait_tx_idle(port, 4000.0);
    xbar.inject[port] = new();
    partners[port].ready_mode = READY_PATTERN;
  endtask

  // Arbitration tables and HIGH_LIMIT as the bench wrote them, for the reference arbiter
  int table_vl[PORTS][2][stadel_pkg::ARB_TABLE_DEPTH];
  int table_weight[PORTS][2][stadel_pkg::ARB_TABLE_DEPTH];
  int high_limit_written[PORTS];

  function automatic void reset_tables();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < stadel_pkg::ARB_TABLE_DEPTH; i++) begin
        table_vl[p][1][i] = 0;
        table_weight[p][1][i] = 0;
        table_vl[p][0][i] = reset_low_table(i) >> 8;
        table_weight[p][0][i] = reset_low_table(i) & 8'hFF;
      end
      high_limit_written[p] = RESET_HIGH_LIMIT;
    end
  endfunction

  task automatic write_table(int port, bit high, int index, int vl, int weight);
    ring.write(port + 1, (high ? ADDR_HIGH_TABLE : ADDR_LOW_TABLE) + index, table_value(vl, weight));
    table_vl[port][high][index] = vl;
    table_weight[port][high][index] = weight;
  endtask

  task automatic write_high_limit(int port, int limit);
    ring.write(port + 1, ADDR_HIGH_LIMIT, limit);
    high_limit_written[port] = limit;
  endtask

  // Blocks granted per VL in a port's trace, against the reference arbiter granting the same blocks with VL0 to
  // VL2 always eligible, packets of the given blocks on each VL
  task automatic check_shares(int port, string name, int vl_blocks[3]);
    int shares[3];
    longint total = 0;
    vl_arbiter_model model = new(stadel_pkg::ARB_TABLE_DEPTH);
    int expected[16];
    bit eligible[16];
    int blocks[16];
    bit from_high;
    for (int v = 0; v < 3; v++) shares[v] = 0;
    for (int k = 0; k < xbar.grant_trace[port].size(); k++) begin
      if (xbar.grant_trace[port][k].vl < 3) shares[xbar.grant_trace[port][k].vl] += xbar.grant_trace[port][k].blocks;
      total += xbar.grant_trace[port][k].blocks;
    end
    for (int v = 0; v < 16; v++) begin
      expected[v] = 0;
      eligible[v] = v < 3;
      blocks[v] = (v < 3) ? vl_blocks[v] : 1;
    end
    for (int v = 0; v < 3; v++) begin
      model.low_vl[v] = v;
      model.low_weight[v] = 4 * (v + 1);
    end
    model.low_remaining = model.low_weight[0];
    for (int granted = 0; granted < total;) begin
      int vl = model.grant(eligible, blocks, from_high);
      expected[vl] += blocks[vl];
      granted += blocks[vl];
    end
    note($sformatf("port %0d %s: granted blocks VL0 %0d, VL1 %0d, VL2 %0d of %0d; the reference arbiter gives %0d, %0d, %0d",
                   port, name, shares[0], shares[1], shares[2], total, expected[0], expected[1], expected[2]));
    for (int v = 0; v < 3; v++) begin
      int want = expected[v] + (breaking("share", 3) ? 100 : 0);
      if (total < 200 || shares[v] > want + 24 || shares[v] + 24 < want) begin
        fail($sformatf("port %0d %s: VL%0d got %0d of %0d blocks, expected about %0d", port, name, v, shares[v], total,
                       want));
      end
    end
  endtask

  // Low-table weights 4, 8 and 12 blocks for VL0 to VL2, with one-block packets and then with packets of 4, 3 and
  // 1 blocks, whose remainders reach zero and fall below it
  task automatic arb_weights(int port);
    write_table(port, 0, 0, 0, 4);
    write_table(port, 0, 1, 1, 8);
    write_table(port, 0, 2, 2, 12);
    wait_cycles(4);
    xbar.inject[port].enable = 1;
    xbar.inject[port].sl_list = '{0, 1, 2};
    xbar.inject[port].pktlen_max = 14;
    xbar.inject[port].waiting_max = 16;
    partners[port].ready_mode = READY_ALWAYS;
    #200.0;
    xbar.grant_trace[port].delete();
    xbar.trace_grants[port] = 1;
    #600.0;
    xbar.trace_grants[port] = 0;
    check_shares(port, "one-block packets", '{1, 1, 1});
    xbar.inject[port].sl_pktlen[0] = 58;
    xbar.inject[port].sl_pktlen[1] = 44;
    xbar.inject[port].sl_pktlen[2] = 14;
    #200.0;
    xbar.grant_trace[port].delete();
    xbar.trace_grants[port] = 1;
    #600.0;
    xbar.trace_grants[port] = 0;
    check_shares(port, "packets of 4, 3 and 1 blocks", '{4, 3, 1});
    if (xbar.back_to_back[port] == 0) fail($sformatf("port %0d never granted one VL in consecutive cycles", port));
    stop_inject(port);
  endtask

  // VL3 only in the high table, with HIGH_LIMIT 1 and then 0; VL0 in the low table
  task automatic arb_limit(int port);
    write_table(port, 1, 0, 3, 16);
    write_table(port, 0, 3, 0, 0);
    write_high_limit(port, 1);
    wait_cycles(4);
    xbar.inject[port].enable = 1;
    xbar.inject[port].sl_list = '{3, 0};
    xbar.inject[port].pktlen_min = 50;
    xbar.inject[port].pktlen_max = 62;
    xbar.inject[port].waiting_max = 16;
    partners[port].ready_mode = READY_ALWAYS;
    #200.0;
    xbar.grant_trace[port].delete();
    xbar.trace_grants[port] = 1;
    #900.0;
    xbar.trace_grants[port] = 0;

    // High-priority runs between low-priority grants, against the reference arbiter's run
    begin
      vl_arbiter_model model = new(stadel_pkg::ARB_TABLE_DEPTH);
      bit eligible[16];
      int blocks[16];
      bit from_high;
      int model_run = 0;
      int run = 0;
      int runs = 0;
      for (int v = 0; v < 16; v++) begin
        eligible[v] = v == 0 || v == 3;
        blocks[v] = 4;
      end
      model.high_vl[0] = 3;
      model.high_weight[0] = 16;
      model.high_remaining = 16;
      model.low_weight[3] = 0;
      model.high_limit = 1;
      for (int k = 0; k < 40 && model.grant(eligible, blocks, from_high) == 3; k++) model_run += 4;
      for (int k = 0; k < xbar.grant_trace[port].size(); k++) begin
        if (xbar.grant_trace[port][k].vl == 3) begin
          run += xbar.grant_trace[port][k].blocks;
        end else begin
          if (runs > 0 && run != model_run || breaking("limit", 3)) begin
            fail($sformatf("port %0d granted %0d high-priority blocks between low-priority grants, expected %0d", port,
                           run, model_run));
          end
          runs++;
          run = 0;
        end
      end
      note($sformatf("port %0d: %0d low-priority grants between runs of %0d high-priority blocks", port, runs,
                     model_run));
      if (runs < 3) fail($sformatf("port %0d made too few low-priority grants to judge the limit", port));
    end

    // HIGH_LIMIT 0 gives one high-priority packet between low-priority grants
    write_high_limit(port, 0);
    #100.0;
    xbar.grant_trace[port].delete();
    xbar.trace_grants[port] = 1;
    #400.0;
    xbar.trace_grants[port] = 0;
    begin
      int run = 0;
      int runs = 0;
      for (int k = 0; k < xbar.grant_trace[port].size(); k++) begin
        if (xbar.grant_trace[port][k].vl == 3) begin
          run++;
          if (run > 1) fail($sformatf("port %0d granted two high-priority packets in a row with HIGH_LIMIT 0", port));
        end else begin
          run = 0;
          runs++;
        end
      end
      if (runs < 5) fail($sformatf("port %0d made too few grants with HIGH_LIMIT 0", port));
    end
    stop_inject(port);
    arb_limit_long(port);
  endtask

  // HIGH_LIMIT 1 with 67-block packets on VL3 and on two more high-priority VLs. Each port places those at its own
  // two entries with its own one-bit weights, so that over the ports every weight bit stands alone at some entry.
  // Every high-priority packet reaches the limit alone, so a VL0 grant must follow each one while VL0 has packets
  // queued.
  task automatic arb_limit_long(int port);
    int first_vl = (port % 3 == 0) ? 4 : (port % 3 == 1) ? 6 : 1;
    int vls[3] = '{3, first_vl, first_vl + 1};
    int entries[3] = '{0, (2 * port + 4) % 15, (2 * port + 4) % 15 + 1};
    int weights[3] = '{16, 1 << ((port + 6) % 8), 1 << ((port + 2) % 8)};
    int granted[3] = '{0, 0, 0};
    int run = 0;
    int runs = 0;
    bit low_seen = 0;
    for (int k = 1; k < 3; k++) begin
      write_table(port, 1, entries[k], vls[k], weights[k]);
      write_table(port, 0, vls[k], 0, 0);
    end
    write_high_limit(port, 1);
    wait_cycles(4);
    partners[port].ready_mode = READY_ALWAYS;
    xbar.grant_trace[port].delete();
    xbar.trace_grants[port] = 1;

    // Fill the queues while the far end has no room, then give room to all four VLs in one beat
    for (int k = 0; k < 3; k++) partners[port].set_capacity(vls[k], 0);
    partners[port].set_capacity(0, 0);
    for (int k = 0; k < 3; k++) partners[port].send_fc(vls[k]);
    partners[port].send_fc(0);
    wait_cycles(40);
    for (int n = 0; n < 3; n++) begin
      for (int k = 0; k < 3; k++) void'(queue_tx(port, vls[k], 1056));
    end
    for (int n = 0; n < 24; n++) void'(queue_tx(port, 0, 6));
    wait_cycles(40);
    for (int k = 0; k < 3; k++) partners[port].set_capacity(vls[k], 2048);
    partners[port].set_capacity(0, 2048);
    for (int k = 0; k < 3; k++) partners[port].send_fc(vls[k]);
    partners[port].send_fc(0);
    wait_tx_idle(port, 4000.0);
    xbar.trace_grants[port] = 0;

    // Judge the high-priority blocks between two VL0 grants
    for (int n = 0; n < xbar.grant_trace[port].size(); n++) begin
      if (xbar.grant_trace[port][n].vl != 0) begin
        run += xbar.grant_trace[port][n].blocks;
        for (int k = 0; k < 3; k++) granted[k] += xbar.grant_trace[port][n].vl == vls[k];
      end else begin
        if (low_seen && run != 0) begin
          if (run != 67 || breaking("limit_long", 1)) begin
            fail($sformatf("port %0d granted %0d high-priority blocks between VL0 grants with HIGH_LIMIT 1, expected 67",
                           port, run));
          end
          runs++;
        end
        low_seen = 1;
        run = 0;
      end
    end
    note($sformatf("port %0d: %0d runs of one 67-block packet with HIGH_LIMIT 1, from HIGH_TABLE[%0d] and [%0d] with weights %0d and %0d",
                   port, runs, entries[1], entries[2], weights[1], weights[2]));
    for (int k = 0; k < 3; k++) begin
      if (granted[k] != 3 || (k == 1 && breaking("limit_long_entry", 1))) begin
        fail($sformatf("port %0d granted %0d of 3 packets from HIGH_TABLE[%0d], VL%0d with weight %0d", port, granted[k],
                       entries[k], vls[k], weights[k]));
      end
    end
    if (runs < 6) fail($sformatf("port %0d made too few VL0 grants to judge the limit on 67-block packets", port));
    partners[port].ready_mode = READY_PATTERN;
    for (int k = 1; k < 3; k++) begin
      write_table(port, 1, entries[k], 0, 0);
      write_table(port, 0, vls[k], vls[k], 16);
    end
  endtask

  // Eight entries of one table, on the even ports the high table with HIGH_LIMIT 255 and on the odd ports the low
  // table's second half, with multi-bit weights that together hold every weight bit. VL0 to VL3 appear at several entries, with
  // packets of 1, 2, 3 and 5 blocks, VL6 has no traffic and one entry has weight 0. The grants must follow the
  // reference arbiter exactly, from some start of its current entry and remaining weight, which the earlier cases
  // leave unknown.
  task automatic arb_table_walk(int port);
    bit high = port % 2 == 0;
    int order[4] = '{port % 4, (port + 1) % 4, (port + 2) % 4, (port + 3) % 4};
    int sizes[4] = '{1, 2, 3, 5};
    int pktlens[4] = '{14, 20, 40, 70};
    int entry_vl[8] = '{order[0], order[1], order[2], order[3], 6, order[1], order[0], order[2]};
    int entry_weight[8] = '{8'h03, 8'h26, 8'h0A, 8'h98, 8'h55, 8'h13, 8'h00, 8'h4C};
    bit eligible[16];
    int blocks[16];
    int round = 0;
    int total = 0;
    int fits = 0;
    int match_current = -1;
    int match_remaining = -1;
    int longest = -1;
    int longest_vl = -1;
    int queued_min = 99;
    int granted[4] = '{0, 0, 0, 0};
    int depth = stadel_pkg::ARB_TABLE_DEPTH;
    int index[8];
    bit broken = breaking("table_walk", 1);
    realtime start;
    for (int v = 0; v < 16; v++) begin
      eligible[v] = v < 4;
      blocks[v] = 1;
    end
    for (int k = 0; k < 4; k++) blocks[order[k]] = sizes[k];

    // Write the entries, and keep the other table from granting VL0 to VL3. The low table keeps its entries for
    // VL4 to VL7, which the next case needs.
    for (int j = 0; j < 8; j++) begin
      int weight = (entry_weight[j] == 0) ? 0 : entry_weight[j] + port;
      index[j] = high ? (3 * j + port) % depth : depth / 2 + (3 * j + port) % (depth / 2);
      write_table(port, high, index[j], entry_vl[j], weight);
    end
    if (high) begin
      write_high_limit(port, 255);
    end else begin
      for (int i = 0; i < stadel_pkg::ARB_TABLE_DEPTH; i++) begin
        if (table_weight[port][1][i] != 0 && table_vl[port][1][i] < 4) write_table(port, 1, i, 0, 0);
      end
    end
    for (int i = 0; i < stadel_pkg::ARB_TABLE_DEPTH; i++) begin
      if (table_weight[port][high][i] != 0 && eligible[table_vl[port][high][i]]) round += table_weight[port][high][i];
    end

    // Fill the four queues while the far end has no room, with more packets behind them than a round and a half can
    // take, then give room to all four in one beat. The trace starts once the grants have settled on the table.
    for (int v = 0; v < 4; v++) begin
      partners[port].set_capacity(v, 0);
      partners[port].send_fc(v);
    end
    wait_cycles(40);
    for (int k = 0; k < 4; k++) begin
      int weight = 0;
      for (int i = 0; i < depth; i++) if (table_vl[port][high][i] == order[k]) weight += table_weight[port][high][i];
      for (int n = 0; n < 2 * weight / sizes[k] + 24; n++) void'(queue_tx(port, order[k], pktlens[k]));
    end
    partners[port].ready_mode = READY_ALWAYS;
    wait_cycles(60);
    for (int v = 0; v < 4; v++) begin
      partners[port].set_capacity(v, 2048);
      partners[port].send_fc(v);
    end
    wait_cycles(40);
    xbar.grant_trace[port].delete();
    xbar.trace_grants[port] = 1;
    start = $realtime;
    while (total < round + round / 2 && $realtime - start < 3000.0) begin
      #20.0;
      total = 0;
      foreach (xbar.grant_trace[port][n]) total += xbar.grant_trace[port][n].blocks;
    end
    xbar.trace_grants[port] = 0;
    for (int v = 0; v < 4; v++) xbar.waiting[port][v].delete();

    // Every start state of the walked table, against the whole trace
    for (int current = 0; current < stadel_pkg::ARB_TABLE_DEPTH; current++) begin
      for (int remaining = 0; remaining < 256; remaining++) begin
        vl_arbiter_model model = new(stadel_pkg::ARB_TABLE_DEPTH);
        bit from_high;
        int n = 0;
        for (int i = 0; i < stadel_pkg::ARB_TABLE_DEPTH; i++) begin
          model.high_vl[i] = table_vl[port][1][i];
          model.high_weight[i] = table_weight[port][1][i];
          model.low_vl[i] = table_vl[port][0][i];
          model.low_weight[i] = table_weight[port][0][i];
        end
        if (broken && high) model.high_weight[index[0]] += 1;
        if (broken && !high) model.low_weight[index[0]] += 1;
        model.high_limit = high_limit_written[port];
        if (high) begin
          model.high_current = current;
          model.high_remaining = remaining;
        end else begin
          model.low_current = current;
          model.low_remaining = remaining;
        end
        for (n = 0; n < xbar.grant_trace[port].size(); n++) begin
          int vl = model.grant(eligible, blocks, from_high);
          if (n > longest) begin
            longest = n;
            longest_vl = vl;
          end
          if (vl != xbar.grant_trace[port][n].vl) break;
          if (from_high != high) break;
        end
        if (n == xbar.grant_trace[port].size()) begin
          fits++;
          match_current = current;
          match_remaining = remaining;
        end
      end
    end
    foreach (xbar.grant_trace[port][n]) begin
      if (xbar.grant_trace[port][n].vl < 4) granted[xbar.grant_trace[port][n].vl]++;
      if (xbar.grant_trace[port][n].queued_min < queued_min) queued_min = xbar.grant_trace[port][n].queued_min;
    end
    note($sformatf("port %0d %s table walk: %0d grants (VL0 %0d, VL1 %0d, VL2 %0d, VL3 %0d) over %0d blocks of a %0d-block round; %0d start states fit, such as entry %0d with %0d left",
                   port, high ? "high" : "low", xbar.grant_trace[port].size(), granted[0], granted[1], granted[2],
                   granted[3], total, round, fits, match_current, match_remaining));
    if (total < round + round / 2) fail($sformatf("port %0d granted too few blocks to judge its table walk", port));
    if (fits == 0) begin
      fail($sformatf("port %0d grants from the %s table differ from the reference arbiter for every start state; at best grant %0d of %0d, cycle %0d, went to VL%0d, not VL%0d",
                     port, high ? "high" : "low", longest, xbar.grant_trace[port].size(),
                     xbar.grant_trace[port][longest].cycle, xbar.grant_trace[port][longest].vl, longest_vl));
    end
    if (queued_min == 0) fail($sformatf("bench: port %0d ran out of descriptors on a VL during its table walk", port));
    stop_inject(port);
  endtask

  // SL5 and SL6 both on VL5, which has no credit, and SL7 on VL7, which must flow meanwhile
  task automatic arb_blocked(int port);
    int vl5_before = partners[port].tx_data_vl[5];
    int vl7_before = partners[port].tx_data_vl[7];
    partners[port].set_capacity(5, 0);
    partners[port].send_fc(5);
    ring.write(port + 1, ADDR_SL2VL_LOW, 32'h75543210);
    wait_cycles(4);
    xbar.inject[port].enable = 1;
    xbar.inject[port].sl_list = '{5, 6, 7};
    xbar.inject[port].pktlen_max = 30;
    #700.0;
    note($sformatf("port %0d sent %0d VL7 and %0d VL5 packets; VL5 credit %0d", port,
                   partners[port].tx_data_vl[7] - vl7_before, partners[port].tx_data_vl[5] - vl5_before,
                   xbar.descriptor_credit[port][5]));
    if (partners[port].tx_data_vl[7] - vl7_before < 20) begin
      fail($sformatf("port %0d VL7 stalled behind VL5, which has no credit", port));
    end
    if (partners[port].tx_data_vl[5] != vl5_before) fail($sformatf("port %0d sent on VL5 without credit", port));
    if (xbar.descriptor_credit[port][5] != 0) fail($sformatf("port %0d VL5 queue never filled", port));
    partners[port].set_capacity(5, 512);
    partners[port].send_fc(5);
    stop_inject(port);
  endtask

  // The crossbar holds every beat, so granting stops at 16 packets not yet sent, with descriptors still queued
  task automatic arb_stall(int port);
    realtime start;
    int queued = 0;
    xbar.beat_hold[port] = 1;
    xbar.in_flight_max[port] = 0;
    xbar.inject[port].enable = 1;
    xbar.inject[port].sl_list = '{0, 1, 2, 3};
    xbar.inject[port].pktlen_max = 20;
    xbar.inject[port].waiting_max = 8;
    partners[port].ready_mode = READY_ALWAYS;
    start = $realtime;
    while (xbar.in_flight[port] < 16 && $realtime - start < 1000.0) #20.0;
    #300.0;
    for (int v = 0; v < 16; v++) queued += xbar.ungranted[port][v].size();
    note($sformatf("port %0d: %0d granted packets not sent with the beats held, at most %0d; %0d descriptors queued",
                   port, xbar.in_flight[port], xbar.in_flight_max[port], queued));
    if (queued == 0) fail($sformatf("bench: port %0d had no descriptor left to grant", port));
    if (xbar.in_flight[port] != 16 || xbar.in_flight_max[port] != 16 || breaking("grant_stall", 3)) begin
      fail($sformatf("port %0d stopped granting at %0d packets not yet sent, not 16", port, xbar.in_flight[port]));
    end
    xbar.beat_hold[port] = 0;
    stop_inject(port);
  endtask

  // sl2vl and the low table change under traffic to a tight far end that drains slowly; some packets are bad
  task automatic arb_table_change(int port);
    for (int v = 0; v < 8; v++) partners[port].set_capacity(v, 24);
    partners[port].release_delay = 150;
    partners[port].send_fc_round();
    wait_cycles(40);
    xbar.inject[port].enable = 1;
    xbar.inject[port].bad_percent = 10;
    xbar.inject[port].sl_list = '{0, 1, 2, 3, 4, 5, 6, 7};
    xbar.inject[port].pktlen_max = 300;

    // Bound the backlog, which the slow far end takes microseconds to drain
    xbar.inject[port].limit = xbar.injected[port] + 40;
    #300.0;
    ring.write(port + 1, ADDR_SL2VL_LOW, 32'h01234567);
    write_table(port, 0, 1, 3, 40);
    write_table(port, 0, 3, 1, 2);
    #600.0;
    if (xbar.sl2vl_seen[port][31:0] != 32'h01234567) begin
      fail($sformatf("port %0d sl2vl reads 0x%08h after the write", port, xbar.sl2vl_seen[port][31:0]));
    end
    xbar.inject[port].enable = 0;
  endtask

  // Each port runs the cases in its own order, so that their ring writes spread out
  task automatic port_arbitration(int port);
    for (int k = 0; k < 4; k++) begin
      case ((k + port) % 4)
        0: arb_weights(port);
        1: arb_limit(port);
        2: arb_blocked(port);
        default: arb_stall(port);
      endcase
    end
    arb_table_walk(port);
    arb_table_change(port);
  endtask

  // Back-to-back grants on every port, then the arbitration cases on every port
  task automatic run_arbitration();
    watchdog_ns = 40000.0;
    power_up();

    // 26-byte packets on VL0 at line rate
    note("back-to-back 26-byte packets on every port");
    for (int p = 0; p < PORTS; p++) begin
      xbar.inject[p].enable = 1;
      xbar.inject[p].sl_list = '{0};
      xbar.inject[p].pktlen_max = 6;
      xbar.inject[p].waiting_max = 24;
    end
    #400.0;
    open_window();
    #1200.0;
    close_window();
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0d grants, %0d back to back, %0.1f Gb/s", p, xbar.grants[p], xbar.back_to_back[p],
                     tx_gbps(p)));
      if (xbar.back_to_back[p] == 0 || breaking("back_to_back", 3)) begin
        fail($sformatf("port %0d never granted VL0 in consecutive cycles", p));
      end
    end
    $display("FIGURE b2b_26_gbps %0.1f", tx_gbps(2));
    for (int p = 0; p < PORTS; p++) xbar.inject[p].enable = 0;
    for (int p = 0; p < PORTS; p++) stop_inject(p);

    note("weights, high-priority limit, blocked VL, grant stall and table changes on every port");
    run_on_ports(JOB_ARBITRATION, '{0, 1, 2, 3, 4, 5, 6, 7});
    drain(8000.0);
    check_counters('{0, 1, 2, 3, 4, 5, 6, 7}, '{CNT_TX_PKTS});
  endtask

  // Register kinds through the ring
  int sl2vl_status[7];
  longint sl2vl_sent[7];

  bit ring_side_done = 0;

  task automatic run_ring();
    logic [31:0] value;
    int status;
    bit lost;
    int count_before;
    int stored_after;
    watchdog_ns = 30000.0;
    power_up();

    // A fetch with no read since the ring reset is busy, at every port
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          probe_ring.expect_fetch_busy(port + 1, $sformatf("the first fetch at port %0d", port), "first_fetch", 5);
          forks_done++;
        end
      join_none
    end
    wait_forks(PORTS);

    // Top node: ID, SCRATCH, an unmapped address, a write to ID
    note("top node");
    fork
      ring.expect_read(HOP_TOP, ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
      ring.expect_read(1, ADDR_FC_INTERVAL, RESET_FC_INTERVAL, 32'hFFFFFFFF, "port 0 FC_INTERVAL");
      ring.expect_read(2, ADDR_HIGH_LIMIT, RESET_HIGH_LIMIT, 32'hFFFFFFFF, "port 1 HIGH_LIMIT");
      ring.expect_read(3, ADDR_SL2VL_LOW, RESET_SL2VL_LOW, 32'hFFFFFFFF, "port 2 SL2VL_LOW");
      ring.expect_read(4, ADDR_SL2VL_HIGH, RESET_SL2VL_HIGH, 32'hFFFFFFFF, "port 3 SL2VL_HIGH");
      ring.expect_read(5, ADDR_REGION + 8, region_value(224, 32), 32'hFFFFFFFF, "port 4 REGION[8]");
      ring.expect_read(6, ADDR_LOW_TABLE + 7, reset_low_table(7), 32'hFFFFFFFF, "port 5 LOW_TABLE[7]");
      ring.expect_read(7, ADDR_HIGH_TABLE + 7, 0, 32'hFFFFFFFF, "port 6 HIGH_TABLE[7]");
      ring.expect_read(8, ADDR_RX_CREDIT + 3, {7'd0, 9'd28, 16'd0}, 32'hFFFFFFFF, "port 7 RX_CREDIT[3]");
      ring.expect_read(1, ADDR_RX_CREDIT + 0, {7'd0, 9'd28, 16'd0}, 32'hFFFFFFFF, "port 0 RX_CREDIT[0]");
    join

    // Port 2: configuration, tables, read-only and unmapped addresses
    note("port 2 registers");
    ring.write(3, ADDR_FC_INTERVAL, 32'hFFFF_1234);
    ring.write(3, ADDR_HIGH_LIMIT, 32'h0000_01A5);

    // The new SL2VL_HIGH reaches the pins in one step. Read requests follow the write back to back, and the first
    // one that the node takes shows that the write had completed when that frame's status byte left the node, ring
    // cycle sent + 11 for port 2, the fourth node. sl2vl must change by two core cycles after that.
    begin
      logic [63:0] old_table = xbar.sl2vl_seen[2];
      int first_done = -1;
      realtime latest;
      realtime earliest;
      xbar.sl2vl_change_cycle[2].delete();
      xbar.sl2vl_change_value[2].delete();
      xbar.sl2vl_change_time[2].delete();
      fork
        begin
          ring.access_with(CMD_WRITE, 3, ADDR_SL2VL_HIGH, 32'hF0123456, 8'h00, 0, sl2vl_status[0], value_sink, lost_sink,
                           sl2vl_sent[0]);
          forks_done++;
        end
      join_none
      #0.01;
      for (int k = 1; k < 7; k++) begin
        fork
          automatic int index = k;
          begin
            ring.access_with(CMD_READ, 3, ADDR_SL2VL_HIGH, 0, 8'h00, 0, sl2vl_status[index], value_sink, lost_sink,
                             sl2vl_sent[index]);
            forks_done++;
          end
        join_none
        #0.01;
      end
      wait_forks(7);
      wait_cycles(8);
      for (int k = 6; k >= 1; k--) if (sl2vl_status[k] == STATUS_DONE) first_done = k;
      if (sl2vl_status[0] != STATUS_DONE || first_done < 0) begin
        fail("bench: the SL2VL_HIGH write or every read request after it was not taken");
      end else if (xbar.sl2vl_change_cycle[2].size() != 1) begin
        fail($sformatf("port 2 sl2vl changed %0d times after one SL2VL_HIGH write", xbar.sl2vl_change_cycle[2].size()));
      end else begin
        realtime changed = xbar.sl2vl_change_time[2][0];
        bit break_value = breaking("sl2vl", 1);
        bit break_time = breaking("sl2vl", 2);
        earliest = 10.0 * (sl2vl_sent[0] + 9) - 5.0;
        latest = 10.0 * (sl2vl_sent[first_done] + 11) - 5.0 + 2 * core_period + 0.01;
        note($sformatf("port 2 sl2vl changed %0.1f ns after the write's data reached the node", changed - earliest));
        note($sformatf("read request %0d after the write was the first taken, %0.1f ns after the change", first_done,
                       latest - changed - 2 * core_period));
        if (break_time) latest = changed - 1.0;
        if (xbar.sl2vl_change_value[2][0] != {32'hF0123456, old_table[31:0]} || break_value) begin
          fail($sformatf("port 2 sl2vl first changed to 0x%016h, not to the written table", xbar.sl2vl_change_value[2][0]));
        end
        if (changed <= earliest || changed > latest) begin
          fail($sformatf("port 2 sl2vl changed at %0.3f ns, outside %0.3f to %0.3f ns", changed, earliest, latest));
        end
      end
    end
    ring.write(3, ADDR_LOW_TABLE + stadel_pkg::ARB_TABLE_DEPTH - 1, 32'hFFFF_FFFF);
    ring.write(3, ADDR_HIGH_TABLE + 5, table_value(7, 200));
    ring.write(3, ADDR_LOW_TABLE + stadel_pkg::ARB_TABLE_DEPTH, 32'h0000_0321);
    partners[2].region_written(5, 1 << 30);
    ring.write(3, ADDR_REGION + 5, region_value(140, 20));
    partners[2].region_written(5, 300);
    ring.write(3, ADDR_TX_CREDIT + 1, 32'h0FFF_0FFF);
    ring.write(3, ADDR_RX_CREDIT + 1, 32'h01FF_0FFF);
    ring.write(3, 16'h0005, 32'hFFFF_FFFF);
    ring.expect_read(3, ADDR_FC_INTERVAL, 32'h0000_1234, 32'hFFFFFFFF, "FC_INTERVAL");
    ring.expect_read(3, ADDR_HIGH_LIMIT, 32'h0000_00A5, 32'hFFFFFFFF, "HIGH_LIMIT");
    ring.expect_read(3, ADDR_SL2VL_HIGH, 32'hF0123456, 32'hFFFFFFFF, "SL2VL_HIGH");
    if (xbar.sl2vl_seen[2][63:32] != 32'hF0123456) fail("port 2 sl2vl does not show the new SL2VL_HIGH");
    ring.expect_read(3, ADDR_LOW_TABLE + stadel_pkg::ARB_TABLE_DEPTH - 1, 32'h0000_0FFF, 32'hFFFFFFFF,
                     "last LOW_TABLE entry");
    ring.expect_read(3, ADDR_HIGH_TABLE + 5, table_value(7, 200), 32'hFFFFFFFF, "HIGH_TABLE[5]");
    ring.expect_read(3, ADDR_LOW_TABLE + stadel_pkg::ARB_TABLE_DEPTH, 0, 32'hFFFFFFFF, "past the low table");
    ring.expect_read(3, ADDR_REGION + 5, region_value(140, 20), 32'hFFFFFFFF, "REGION[5]");
    ring.expect_read(3, ADDR_RX_CREDIT + 5, {7'd0, 9'd20, 16'd0}, 32'hFFFFFFFF, "RX_CREDIT[5] after a region write");
    ring.expect_read(3, ADDR_RX_CREDIT + 1, {7'd0, 9'd28, 16'd0}, 32'hFFFFFFFF, "RX_CREDIT[1] after a write");
    ring.expect_read(3, ADDR_TX_CREDIT + 1, {4'd0, 12'(partners[2].fccl_sent[1]), 16'd0}, 32'hFFFFFFFF,
                     "TX_CREDIT[1] after a write");
    ring.expect_read(3, 16'h0005, 0, 32'hFFFFFFFF, "port unmapped 0x0005");
    ring.expect_read(3, 16'h0300, 0, 32'hFFFFFFFF, "port unmapped 0x0300");

    // A frame for a hop past the last node comes back untouched
    ring.access(CMD_WRITE, 12, ADDR_FC_INTERVAL, 32'h0000_0001, status, value, lost);

    // The rest of the top node's accesses, frames back to back and frames with status bits set go on while every
    // port carries traffic below
    fork
      begin
        ring.expect_read(HOP_TOP, ADDR_SCRATCH, 0, 32'hFFFFFFFF, "SCRATCH");
        ring.write(HOP_TOP, ADDR_SCRATCH, 32'hA5C3_0F96);
        ring.write(HOP_TOP, ADDR_ID, 32'h0);
        ring.write(HOP_TOP, 16'h0002, 32'h1234_5678);
        ring.expect_read(HOP_TOP, ADDR_SCRATCH, 32'hA5C3_0F96, 32'hFFFFFFFF, "SCRATCH");
        ring.expect_read(HOP_TOP, ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
        ring.expect_read(HOP_TOP, 16'h0002, 0, 32'hFFFFFFFF, "top unmapped 0x0002");

        // Frames back to back: the same node twice, then every node
        note("frames back to back");
        ring.lock_node(4);
        fork
          ring.access(CMD_WRITE, 4, ADDR_COUNTER + CNT_VCRC_ERR, 32'h1234, status, value, lost);
          ring.access(CMD_WRITE, 4, ADDR_COUNTER + CNT_ICRC_ERR, 32'h4321, status, value, lost);
        join
        ring.node_lock[4] = 0;
        ring.write(4, ADDR_COUNTER + CNT_VCRC_ERR, 32'h1234);
        ring.write(4, ADDR_COUNTER + CNT_ICRC_ERR, 32'h4321);
        fork
          ring.expect_read(4, ADDR_COUNTER + CNT_VCRC_ERR, 32'h1234, 32'hFFFFFFFF, "port 3 CNT_VCRC_ERR");
          ring.expect_read(5, ADDR_COUNTER + CNT_BAD_END, 0, 32'hFFFFFFFF, "port 4 CNT_BAD_END");
          ring.expect_read(6, ADDR_COUNTER + CNT_LINK_ERR, 0, 32'hFFFFFFFF, "port 5 CNT_LINK_ERR");
          ring.expect_read(7, ADDR_COUNTER + CNT_DROP_VL, 0, 32'hFFFFFFFF, "port 6 CNT_DROP_VL");
          ring.expect_read(8, ADDR_COUNTER + CNT_DROP_FULL, 0, 32'hFFFFFFFF, "port 7 CNT_DROP_FULL");
          ring.expect_read(1, ADDR_COUNTER + CNT_LENGTH_ERR, 0, 32'hFFFFFFFF, "port 0 CNT_LENGTH_ERR");
        join
        ring.expect_read(4, ADDR_COUNTER + CNT_ICRC_ERR, 32'h4321, 32'hFFFFFFFF, "port 3 CNT_ICRC_ERR");
        note($sformatf("%0d busy frames so far", ring.busy_seen));

        // Frames that arrive with status bits set are handled as usual and get a fresh status
        note("frames with status bits already set");
        begin
          longint sent_cycle;
          int tries = 0;
          ring.access_with(CMD_WRITE, HOP_TOP, ADDR_SCRATCH, 32'h5A5A_0303, 8'h03, 0, status, value, lost, sent_cycle);
          if (lost || status != STATUS_DONE || breaking("status_bits", 1)) begin
            fail($sformatf("a write that arrived with status 0x03 came back with status 0x%02h", status));
          end
          ring.lock_node(7);
          ring.access_with(CMD_READ, 7, ADDR_FC_INTERVAL, 0, 8'h02, 0, status, value, lost, sent_cycle);
          if (lost || status != STATUS_DONE || breaking("status_bits", 2)) begin
            fail($sformatf("a read request that arrived with status 0x02 came back with status 0x%02h", status));
          end
          do begin
            ring.access_with(CMD_FETCH, 7, ADDR_FC_INTERVAL, 32'hFFFF_FFFF, 8'h01, 0, status, value, lost, sent_cycle);
            tries++;
          end while (!lost && status == STATUS_BUSY && tries < 20);
          ring.node_lock[7] = 0;
          if (lost || status != STATUS_DONE || value != RESET_FC_INTERVAL || breaking("status_bits", 3)) begin
            fail($sformatf("a fetch that arrived with status 0x01 came back with status 0x%02h and 0x%08h", status, value));
          end
          ring.access_with(CMD_WRITE, 12, ADDR_FC_INTERVAL, 32'h1, 8'h03, 0, status, value, lost, sent_cycle);
          ring.expect_read(HOP_TOP, ADDR_SCRATCH, 32'h5A5A_0303, 32'hFFFFFFFF, "SCRATCH written with status bits set");
        end
        ring_side_done = 1;
      end
    join_none

    // Every port under traffic: a counter write racing packet events, a counter driven to its top, two writes back to
    // back, and a read whose fetch follows it back to back, with status bits already set on the frames
    note("ring accesses to every port under traffic");
    for (int p = 0; p < PORTS; p++) begin
      partners[p].profile.enable = 1;
      partners[p].profile.vl_list = '{0, 2, 3};
      partners[p].profile.pktlen_max = 20;
      partners[p].profile.dest = p;
    end
    #400.0;
    run_on_ports(JOB_RING_TRAFFIC, '{0, 1, 2, 3, 4, 5, 6, 7});
    while (!ring_side_done) #20.0;
    note($sformatf("%0d busy frames in all", ring.busy_seen));
    drain(3000.0);
  endtask

  // Ring accesses to one port while its receive and transmit paths are busy
  task automatic port_ring_traffic(int port);
    int hop = port + 1;
    int count_before;
    int stored_after;
    int sent_before;
    int status_a;
    int status_b;
    logic [31:0] value;
    bit ok;
    realtime start;

    // A counter stops at 0xFFFF
    ring.write(hop, ADDR_COUNTER + CNT_TX_PKTS, 32'hFFFE);
    board.expected_counter[port][CNT_TX_PKTS] = 16'hFFFE;
    sent_before = partners[port].tx_data_packets;

    // A counter write racing packet events: the written value stands and later events add to it
    count_before = board.expected_counter[port][CNT_RX_PKTS];
    ring.write(hop, ADDR_COUNTER + CNT_RX_PKTS, 32'h1000);
    stored_after = board.expected_counter[port][CNT_RX_PKTS];

    // Two writes of one table entry back to back: the second is taken only if the first has completed, and a busy
    // one changes nothing. Weight 0 keeps the entry out of arbitration.
    ring.lock_node(hop);
    ring.access_pair(hop, CMD_WRITE, ADDR_HIGH_TABLE + 9, table_value(12, 0), 8'h03, CMD_WRITE, ADDR_HIGH_TABLE + 9,
                     table_value(13, 0), 8'h00, status_a, status_b, value);
    if (status_a != STATUS_DONE || breaking("status_bits_port", 3)) begin
      fail($sformatf("port %0d: a write that arrived with status 0x03 came back with status %0d", port, status_a));
    end
    ring.node_lock[hop] = 0;
    ring.expect_read(hop, ADDR_HIGH_TABLE + 9, table_value((status_b == STATUS_DONE) ? 13 : 12, 0), 32'hFFFFFFFF,
                     $sformatf("port %0d HIGH_TABLE[9] after a second write %s back to back", port,
                               (status_b == STATUS_DONE) ? "taken" : "refused"), "pair_write", 3);

    // A read request and its fetch back to back: the fetch returns the data or is busy, and the repeat returns it
    ring.lock_node(hop);
    ring.access_pair(hop, CMD_READ, ADDR_LOW_TABLE + 6, 32'h0, 8'h02, CMD_FETCH, ADDR_LOW_TABLE + 6, 32'hFFFF_FFFF, 8'h01,
                     status_a, status_b, value);
    if (status_a != STATUS_DONE) begin
      fail($sformatf("port %0d: a read request that arrived with status 0x02 came back with status %0d", port, status_a));
    end
    if (status_b == STATUS_BUSY) begin
      ring.until_done(CMD_FETCH, hop, ADDR_LOW_TABLE + 6, 32'h0, value, ok);
    end else if (status_b != STATUS_DONE) begin
      fail($sformatf("port %0d: a fetch right behind its read request came back with status %0d", port, status_b));
    end
    ring.node_lock[hop] = 0;
    if (breaking("pair_fetch", 3)) value = value ^ 1;
    if (value != reset_low_table(6)) begin
      fail($sformatf("port %0d LOW_TABLE[6] fetched as 0x%08h right behind its request, expected 0x%08h", port, value,
                     reset_low_table(6)));
    end
    note($sformatf("port %0d: a fetch right behind its read request came back %s", port,
                   (status_b == STATUS_BUSY) ? "busy" : "done"));

    // Let a few more packets pass, then stop and read the two counters
    start = $realtime;
    while (partners[port].tx_data_packets < sent_before + 3 && $realtime - start < 2000.0) #20.0;
    partners[port].profile.enable = 0;
    wait_port_quiet(port, 3000.0);
    wait_tx_idle(port, 3000.0);
    ring.read(hop, ADDR_COUNTER + CNT_RX_PKTS, value);
    if (value < 32'h1000 || value > 32'h1000 + board.expected_counter[port][CNT_RX_PKTS] - count_before) begin
      fail($sformatf("port %0d CNT_RX_PKTS is 0x%04h after a write of 0x1000", port, value));
    end
    note($sformatf("port %0d CNT_RX_PKTS read 0x%04h after the write of 0x1000; %0d packets stored after it was sent",
                   port, value, board.expected_counter[port][CNT_RX_PKTS] - count_before));
    ring.expect_read(hop, ADDR_COUNTER + CNT_TX_PKTS, 32'hFFFF, 32'hFFFFFFFF,
                     $sformatf("port %0d CNT_TX_PKTS at its top", port));
  endtask

  // RING_RST_N cuts a write frame: bytes 0 to 5 go out, the reset falls in the cycle that would carry byte 6, and
  // the master sends nothing until the release. The top and port 0 reach the frame's position 7 before the reset
  // reaches them, so each of their registers must keep its value or take the whole word sent.
  task automatic ring_cut_frame(int hop, int address, logic [31:0] data);
    ring_frame frame = ring.make_frame(CMD_WRITE, hop, address, data, 8'h00);
    while (!ring.idle()) @(posedge ring_clk);
    ring.allow_loss = 1;
    ring.listening = 0;
    ring.send_q.push_back(frame);

    // Stop the frame once byte 5 is chosen, then drop the reset with the empty slot of byte 6
    do begin
      @(posedge ring_clk);
      #0.1;
    end while (ring.sending != frame || ring.send_index != 6);
    ring.hold = 1;
    ring.sending = null;
    @(posedge ring_clk);
    @(negedge ring_clk);
    #0.1;
    ring_rst_n = 0;
    #100.0;
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1;

    // Listen again once the ring has left reset, and let the cut frame time out
    repeat (6) @(posedge ring_clk);
    #0.1;
    ring.listening = 1;
    ring.hold = 0;
    while (!frame.done) @(posedge ring_clk);
    ring.allow_loss = 0;
  endtask

  task automatic ring_reset_cut_write(logic [31:0] scratch_before, logic [31:0] interval_before);
    logic [31:0] sent = 32'h5AA5_1F11;
    logic [31:0] scratch;
    logic [31:0] interval;
    note("RING_RST_N in the cycle of byte 6 of a write frame, at the top and at port 0");
    ring_cut_frame(HOP_TOP, ADDR_SCRATCH, sent);
    ring_cut_frame(1, ADDR_FC_INTERVAL, sent);
    fork
      ring.read(HOP_TOP, ADDR_SCRATCH, scratch);
      ring.read(1, ADDR_FC_INTERVAL, interval);
    join
    if ((scratch != scratch_before && scratch != sent) || breaking("ring_cut_write", 1)) begin
      fail($sformatf("SCRATCH reads 0x%08h after a write of 0x%08h cut by RING_RST_N, expected 0x%08h or 0x%08h",
                     scratch, sent, scratch_before, sent));
    end
    if ((interval != interval_before && interval != {16'd0, sent[15:0]}) || breaking("ring_cut_write", 2)) begin
      fail($sformatf("port 0 FC_INTERVAL reads 0x%04h after a write of 0x%08h cut by RING_RST_N, expected 0x%04h or 0x%04h",
                     interval, sent, interval_before, sent[15:0]));
    end
    note($sformatf("the cut writes left SCRATCH 0x%08h and port 0 FC_INTERVAL 0x%04h", scratch, interval));
    if (interval != interval_before) setup.set_fc_interval(0, interval_before);
  endtask

  // CORE_RST_N falls while read answers cross back to RING_CLK. Each round writes HIGH_LIMIT to one port, reads it
  // back and drops the reset 1 ns after a chosen RING_CLK edge after the request's position 7 at that port. Port 7
  // takes three rounds, with the falls after the first, third and fifth edges, and a read of the top's ID goes out
  // right behind its request, so that both reach position 7 at one edge. Ports 0 to 6 take one round each, at the
  // third edge. An answer waits two RING_CLK cycles in the acknowledge synchronizer, so the fall at the third edge
  // meets it there. After the release each fetch, repeated while busy, must return the value from before the reset
  // or from after it: HIGH_LIMIT written 7 or its reset value 255, and the fixed ID.
  localparam int READ_ANSWER_ROUNDS = 10;
  localparam int READ_ANSWER_HOP[READ_ANSWER_ROUNDS] = '{PORTS, PORTS, PORTS, 1, 2, 3, 4, 5, 6, 7};
  localparam int READ_ANSWER_OFFSET[READ_ANSWER_ROUNDS] = '{1, 3, 5, 3, 3, 3, 3, 3, 3, 3};

  task automatic check_read_answer(ring_frame fetch, int hop, int address, logic [31:0] old_value, logic [31:0] new_value,
                                   string name, int offset);
    logic [31:0] value = {fetch.returned[3], fetch.returned[4], fetch.returned[5], fetch.returned[6]};
    bit ok = 1;
    if (fetch.lost || fetch.returned[7] != STATUS_DONE) ring.until_done(CMD_FETCH, hop, address, 32'h0, value, ok);
    if ((value != old_value && value != new_value) || breaking("core_reset_read", 2)) begin
      fail($sformatf("%s fetched as 0x%08h after CORE_RST_N fell %0d RING_CLK cycles after its request's position 7, expected 0x%08h or 0x%08h",
                     name, value, offset, old_value, new_value));
    end else begin
      note($sformatf("%s fetched as 0x%08h, CORE_RST_N %0d RING_CLK cycles after position 7", name, value, offset));
    end
  endtask

  // A fetch that passes its node while CORE_RST_N is still low and comes back done found the read complete during
  // the reset. A read that the reset stopped completes only after the release, so this one was not stopped and must
  // return the value from before the reset.
  task automatic check_answer_in_reset(ring_frame fetch, int hop, logic [31:0] old_value, string name, int offset,
                                       longint rise_cycle, inout int answered);
    logic [31:0] value = {fetch.returned[3], fetch.returned[4], fetch.returned[5], fetch.returned[6]};
    longint passed_cycle = fetch.sent_cycle + FRAME_BYTES - 1 + hop;
    if (fetch.lost || passed_cycle > rise_cycle) begin
      fail($sformatf("bench: the fetch of %s during CORE_RST_N %s", name,
                     fetch.lost ? "was lost" : "passed its node after the release"));
      return;
    end
    if (fetch.returned[7] != STATUS_DONE) begin
      note($sformatf("%s fetched busy during CORE_RST_N, %0d RING_CLK cycles after position 7", name, offset));
      return;
    end
    answered++;
    if (breaking("read_answer_in_reset", 1)) value = ~old_value;
    if (value != old_value) begin
      fail($sformatf("%s fetched as 0x%08h while CORE_RST_N was low, %0d RING_CLK cycles after its request's position 7, expected 0x%08h from before the reset",
                     name, value, offset, old_value));
    end else begin
      note($sformatf("%s fetched as 0x%08h while CORE_RST_N was low, %0d RING_CLK cycles after position 7", name, value,
                     offset));
    end
  endtask

  task automatic core_reset_read_answer();
    ring_frame write;
    ring_frame request_port;
    ring_frame request_top;
    ring_frame early_port;
    ring_frame early_top;
    ring_frame fetch_port = null;
    ring_frame fetch_top = null;
    int hop = 0;
    int offset = 0;
    int answered = 0;
    longint fall_cycle;
    longint rise_cycle;
    note("CORE_RST_N while read answers cross back, at every port and at the top");
    for (int round = 0; round <= READ_ANSWER_ROUNDS; round++) begin
      // Write HIGH_LIMIT, fetch the last round's reads, then send the new read requests
      if (round < READ_ANSWER_ROUNDS) begin
        write = ring.make_frame(CMD_WRITE, READ_ANSWER_HOP[round], ADDR_HIGH_LIMIT, 7, 8'h00);
        ring.send_q.push_back(write);
      end
      if (round > 0) begin
        fetch_port = ring.make_frame(CMD_FETCH, hop, ADDR_HIGH_LIMIT, 32'h0, 8'h00);
        ring.send_q.push_back(fetch_port);
        if (hop == PORTS) begin
          fetch_top = ring.make_frame(CMD_FETCH, HOP_TOP, ADDR_ID, 32'h0, 8'h00);
          ring.send_q.push_back(fetch_top);
        end
      end
      if (round < READ_ANSWER_ROUNDS) begin
        request_port = ring.make_frame(CMD_READ, READ_ANSWER_HOP[round], ADDR_HIGH_LIMIT, 32'h0, 8'h00);
        request_port.after = write;
        request_port.gap = 16;
        ring.send_q.push_back(request_port);
        request_top = null;
        if (READ_ANSWER_HOP[round] == PORTS) begin
          request_top = ring.make_frame(CMD_READ, HOP_TOP, ADDR_ID, 32'h0, 8'h00);
          request_top.after = request_port;
          ring.send_q.push_back(request_top);
        end

        // Fetch again while the reset is low, reaching the node about six RING_CLK cycles after the fall
        early_port = ring.make_frame(CMD_FETCH, READ_ANSWER_HOP[round], ADDR_HIGH_LIMIT, 32'h0, 8'h00);
        early_port.after = request_port;
        early_port.gap = 2 * FRAME_BYTES;
        ring.send_q.push_back(early_port);
        early_top = null;
        if (request_top != null) begin
          early_top = ring.make_frame(CMD_FETCH, HOP_TOP, ADDR_ID, 32'h0, 8'h00);
          early_top.after = early_port;
          ring.send_q.push_back(early_top);
        end
      end
      if (round > 0) begin
        while (!fetch_port.done || (hop == PORTS && !fetch_top.done)) @(posedge ring_clk);
        check_read_answer(fetch_port, hop, ADDR_HIGH_LIMIT, 7, RESET_HIGH_LIMIT, $sformatf("port %0d HIGH_LIMIT", hop - 1),
                          offset);
        if (hop == PORTS) check_read_answer(fetch_top, HOP_TOP, ADDR_ID, ID_VALUE, ID_VALUE, "ID", offset);
      end
      if (round == READ_ANSWER_ROUNDS) break;

      // Drop CORE_RST_N 1 ns after the chosen RING_CLK edge
      hop = READ_ANSWER_HOP[round];
      offset = READ_ANSWER_OFFSET[round];
      while (request_port.sent_cycle == 0 || (request_top != null && request_top.sent_cycle == 0)) @(posedge ring_clk);
      if (request_top != null && request_top.sent_cycle != request_port.sent_cycle + FRAME_BYTES) begin
        fail("bench: the read requests to port 7 and to the top did not go out back to back");
      end
      fall_cycle = request_port.sent_cycle + 7 + hop + offset;
      do begin
        @(posedge ring_clk);
        #1.0;
      end while (ring.ring_cycle < fall_cycle);

      // The reset stays low until the early fetches have passed their nodes
      rise_cycle = 0;
      fork
        begin
          wait (core_rst_n == 1'b0);
          wait (core_rst_n == 1'b1);
          rise_cycle = ring.ring_cycle;
        end
      join_none
      core_reset_pulse(200.0, 0, 0, round % 2);
      while (rise_cycle == 0) #1.0;
      if (write.lost || request_port.lost || write.returned[7] != STATUS_DONE || request_port.returned[7] != STATUS_DONE
          || (request_top != null && (request_top.lost || request_top.returned[7] != STATUS_DONE))) begin
        fail("bench: the HIGH_LIMIT write or a read request before the core reset was not taken");
      end
      while (!early_port.done || (early_top != null && !early_top.done)) @(posedge ring_clk);
      check_answer_in_reset(early_port, hop, 7, $sformatf("port %0d HIGH_LIMIT", hop - 1), offset, rise_cycle, answered);
      if (early_top != null) check_answer_in_reset(early_top, HOP_TOP, ID_VALUE, "ID", offset, rise_cycle, answered);
    end
    note($sformatf("%0d fetches came back done while CORE_RST_N was low", answered));
    if (answered < PORTS) begin
      fail($sformatf("bench: only %0d fetches came back done while CORE_RST_N was low, fewer than one a port", answered));
    end
  endtask

  // Each reset alone in mid-traffic, the stepped RX releases, and all resets together
  int busy_before[PORTS + 1];

  task automatic run_resets();
    int status;
    logic [31:0] value;
    bit lost;
    realtime start;
    watchdog_ns = 60000.0;
    power_up();
    configure_intervals(256, PORTS);
    start_traffic(10);
    #500.0;

    // Write SL2VL_HIGH on every port meanwhile, so that the core reset must bring it back
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        ring.write(port + 1, ADDR_SL2VL_HIGH, 32'hF012_3450 + port);
      join_none
    end

    // RX_RST_N of each port alone, 100 ns, with packets in the first cycle and at the seventh edge after it. The
    // even ports are reset while the odd ones carry on, then the other way round.
    for (int parity = 0; parity < 2; parity++) begin
      note($sformatf("RX_RST_N of the %s ports, each alone", (parity == 0) ? "even" : "odd"));
      if (parity == 0) run_on_ports(JOB_RX_RESET, '{0, 2, 4, 6});
      else run_on_ports(JOB_RX_RESET, '{1, 3, 5, 7});
      #100.0;
      start = $realtime;
      for (int p = parity; p < PORTS; p += 2) begin
        while (!rx_seventh[p].completed && $realtime - start < 3000.0) #20.0;
        if (!rx_seventh[p].completed || breaking("release_rx", 1)) begin
          fail($sformatf("the packet that started at the seventh RX_CLK edge after RX_RST_N%0d rose was not stored", p));
        end
      end
    end
    note("the packets that started at the seventh RX_CLK edge after the releases were stored");

    // Releases stepped through the RX/core phase pattern, all ports at once
    note("RX releases stepped over 32 ns");
    for (int round = 0; round < 4; round++) begin
      rx_release_sweep(round);
      #300.0;
    end

    // Every port sent statuses after its RX resets fell
    begin
      int total = 0;
      for (int p = 0; p < PORTS; p++) begin
        total += rx_reset_statuses[p];
        if (rx_reset_statuses[p] == 0) begin
          fail($sformatf("bench: port %0d sent no status while its RX_RST_N was low, so the bound after the fall was not held",
                         p));
        end
      end
      note($sformatf("%0d statuses while RX_RST_N was low, the latest %0.2f ns (%0.2f core cycles) after the fall, against %0d core cycles",
                     total, rx_reset_status_latest, rx_reset_status_latest / core_period, RX_RESET_STATUS_CYCLES));
    end

    // Every packet that an RX reset cut after its storage was decided counts as a length error
    drain(3000.0);
    check_counters('{0, 1, 2, 3, 4, 5, 6, 7}, '{CNT_LENGTH_ERR});
    start_traffic(10);

    // RING_RST_N alone, with frames in flight, and a frame in the first ring cycle after it
    note("RING_RST_N alone");
    fork
      ring.read(3, ADDR_FC_INTERVAL, value);
      ring.read(4, ADDR_FC_INTERVAL, value);
    join_none
    #30.0;
    ring_reset_pulse(0);
    ring.access(CMD_FETCH, 6, ADDR_FC_INTERVAL, 0, status, value, lost);
    if (lost || status != STATUS_BUSY) begin
      fail($sformatf("a fetch after the ring reset came back with status %0d", status));
    end
    ring.expect_read(6, ADDR_FC_INTERVAL, 256, 32'hFFFFFFFF, "port 5 FC_INTERVAL kept over the ring reset");
    #100.0;

    // RING_RST_N alone again: writes to every port offered during the reset are not taken, one at the seventh edge
    // is, and a fetch to each port is busy until a new read completes
    note("RING_RST_N alone, with a write at the seventh RING_CLK edge");
    ring_reset_pulse(1);
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          probe_ring.expect_fetch_busy(port + 1, $sformatf("a fetch to port %0d after the ring reset", port),
                                       "fetch_after_ring_reset", 6);
          forks_done++;
        end
      join_none
    end
    wait_forks(PORTS);
    ring.expect_read(HOP_TOP, ADDR_SCRATCH, 32'h7E1E_A5E7, 32'hFFFFFFFF, "SCRATCH written at the seventh RING_CLK edge");
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          ring.expect_read(port + 1, ADDR_FC_INTERVAL, 256, 32'hFFFFFFFF,
                           $sformatf("port %0d FC_INTERVAL after a write offered during RING_RST_N", port),
                           "reset_ring", 5);
          forks_done++;
        end
      join_none
    end
    wait_forks(PORTS);
    #100.0;
    ring_reset_cut_write(32'h7E1E_A5E7, 256);

    // CORE_RST_N alone: idle outputs, registers back to reset values, and a ring write that comes back busy
    // during the reset and is repeated until it is taken after it
    note("CORE_RST_N alone");
    for (int p = 0; p < PORTS; p++) begin
      if (sl2vl[p][63:32] !== 32'hF012_3450 + p) fail($sformatf("bench: port %0d sl2vl was not written", p));
    end
    fork
      begin
        #1.0;
        busy_before[0] = ring.busy_seen;
        ring.write(1, ADDR_FC_INTERVAL, 300);
      end
    join_none
    core_reset_pulse(100.0, 0, 0, 0);
    ring.expect_read(2, ADDR_FC_INTERVAL, RESET_FC_INTERVAL, 32'hFFFFFFFF, "port 1 FC_INTERVAL after core reset");
    ring.expect_read(1, ADDR_FC_INTERVAL, 300, 32'hFFFFFFFF, "port 0 FC_INTERVAL written through a core reset");
    note($sformatf("the write during the reset came back busy %0d times before it was taken",
                   ring.busy_seen - busy_before[0]));
    if (ring.busy_seen == busy_before[0]) fail("a ring write during core reset never came back busy");
    start_traffic(10);
    #400.0;

    // CORE_RST_N alone for 1 us, long enough for a ring write to every node to arrive during it. The writes set
    // each port's flow-control interval for the traffic after it.
    note("CORE_RST_N alone for 1 us, with ring writes to every node");
    for (int hop = 0; hop <= PORTS; hop++) busy_before[hop] = ring.busy_hop[hop];
    fork
      begin
        #1.0;
        ring.write(HOP_TOP, ADDR_SCRATCH, 32'h5C0E_0000);
      end
    join_none
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          #1.0;
          ring.write(port + 1, ADDR_FC_INTERVAL, 250 + port);
        end
      join_none
    end
    core_reset_pulse(1000.0, 0, 0, 1);
    fork
      ring.expect_read(HOP_TOP, ADDR_SCRATCH, 32'h5C0E_0000, 32'hFFFFFFFF, "SCRATCH written through a core reset");
      ring.expect_read(1, ADDR_FC_INTERVAL, 250, 32'hFFFFFFFF, "port 0 FC_INTERVAL written through a core reset");
      ring.expect_read(2, ADDR_FC_INTERVAL, 251, 32'hFFFFFFFF, "port 1 FC_INTERVAL written through a core reset");
      ring.expect_read(3, ADDR_FC_INTERVAL, 252, 32'hFFFFFFFF, "port 2 FC_INTERVAL written through a core reset");
      ring.expect_read(4, ADDR_FC_INTERVAL, 253, 32'hFFFFFFFF, "port 3 FC_INTERVAL written through a core reset");
      ring.expect_read(5, ADDR_FC_INTERVAL, 254, 32'hFFFFFFFF, "port 4 FC_INTERVAL written through a core reset");
      ring.expect_read(6, ADDR_FC_INTERVAL, 255, 32'hFFFFFFFF, "port 5 FC_INTERVAL written through a core reset");
      ring.expect_read(7, ADDR_FC_INTERVAL, 256, 32'hFFFFFFFF, "port 6 FC_INTERVAL written through a core reset");
      ring.expect_read(8, ADDR_FC_INTERVAL, 257, 32'hFFFFFFFF, "port 7 FC_INTERVAL written through a core reset");
    join
    for (int hop = 0; hop <= PORTS; hop++) begin
      if (ring.busy_hop[hop] == busy_before[hop] || breaking("reset_busy", 3)) begin
        fail($sformatf("a ring write to hop %0d during core reset never came back busy", hop));
      end
    end
    for (int p = 0; p < PORTS; p++) board.fc_interval[p] = 250 + p;
    start_traffic(10);
    #500.0;
    core_reset_read_answer();

    // All resets together, from wherever the traffic has got to
    note("all resets together");
    #(random_range(0, 200) * 1.0);
    core_reset_pulse(100.0, 1, 1, 0);
    ring.access(CMD_EMPTY, HOP_PASSED, 0, 0, status, value, lost);
    ring.expect_read(HOP_TOP, ADDR_SCRATCH, 32'h0707_C0DE, 32'hFFFFFFFF,
                     "SCRATCH written at the seventh RING_CLK edge after all resets");
    configure_intervals(256, PORTS);
    start_traffic(10);
    #1000.0;
    drain(8000.0);
    check_two_counter_sets('{2}, '{CNT_RX_PKTS, CNT_VCRC_ERR, CNT_ICRC_ERR, CNT_BAD_END, CNT_LENGTH_ERR, CNT_DROP_VL,
                                  CNT_DROP_FULL, CNT_LINK_ERR, CNT_TX_PKTS},
                           '{5}, '{CNT_RX_PKTS, CNT_LENGTH_ERR});
  endtask

  // Credit-protocol cases

  function automatic tx_packet queue_tx(int port, int vl, int pktlen);
    tx_packet packet = new();
    byte_array_t image = stadel_packet::make(vl, vl, LNH_LOCAL, 16'h4000 | (xbar.injected[port] & 16'h0FFF),
                                             16'h0300 + port, pktlen, random_word());
    xbar.injected[port]++;
    packet.port = port;
    packet.sl = vl;
    packet.vl = vl;
    packet.pktlen = pktlen;
    packet.words = words_of_pktlen(pktlen);
    packet.data = new[packet.words * WORD_BYTES];
    foreach (packet.data[k]) packet.data[k] = (k < image.size()) ? image[k] : 8'(random_word());
    xbar.waiting[port][vl].push_back(packet);
    return packet;
  endfunction

  // The port's next flow-control packet for a VL after a given cycle
  task automatic next_port_fc(int port, int vl, longint after, output int fccl, output int fctbs);
    realtime start = $realtime;
    while (partners[port].fc_seen_cycle[vl] <= after && $realtime - start < 2000.0) #5.0;
    fccl = partners[port].fc_seen_fccl[vl];
    fctbs = partners[port].fc_seen_fctbs[vl];
    if (partners[port].fc_seen_cycle[vl] <= after) begin
      fail($sformatf("port %0d sent no flow-control packet for VL%0d", port, vl));
      fccl = -1;
      fctbs = -1;
    end
  endtask

  // Receive counters of a VL, from RX_CREDIT and from the FCCL of the port's next flow-control packet
  task automatic expect_receive_credit(string name, int port, int vl, int free, int abr);
    logic [31:0] value;
    int fccl;
    int fctbs;
    int want_abr = abr;
    int want_fccl = credit_fccl(abr, free);
    string register_check = {name, "_rx_credit"};
    string fccl_check = {name, "_fccl"};
    if (breaking(register_check, 1)) want_abr = credit_add(abr, 1);
    if (breaking(fccl_check, 1)) want_fccl = credit_add(want_fccl, 1);
    ring.read(port + 1, ADDR_RX_CREDIT + vl, value);
    if (value[24:16] != free || value[11:0] != want_abr) begin
      fail($sformatf("%s: port %0d RX_CREDIT[%0d] reads FREE %0d and ABR %0d, expected %0d and %0d", name, port, vl,
                     value[24:16], value[11:0], free, want_abr));
    end
    next_port_fc(port, vl, core_cycle, fccl, fctbs);
    if (fccl >= 0 && fccl != want_fccl) begin
      fail($sformatf("%s: port %0d advertised FCCL %0d for VL%0d, expected %0d", name, port, fccl, vl, want_fccl));
    end
  endtask

  // Transmit counters of a VL from TX_CREDIT: CL and the blocks granted
  task automatic expect_transmit_credit(string name, int port, int vl, int cl, int fctbs);
    logic [31:0] value;
    int want_fctbs = fctbs;
    string register_check = {name, "_tx_credit"};
    if (breaking(register_check, 1)) want_fctbs = credit_add(fctbs, 1);
    ring.read(port + 1, ADDR_TX_CREDIT + vl, value);
    if (value[27:16] != cl || value[11:0] != want_fctbs) begin
      fail($sformatf("%s: port %0d TX_CREDIT[%0d] reads CL %0d and FCTBS %0d, expected %0d and %0d", name, port, vl,
                     value[27:16], value[11:0], cl, want_fctbs));
    end
  endtask

  task automatic wait_completed(string name, rx_item items[$], realtime limit);
    realtime start = $realtime;
    bit all = 0;
    while (!all && $realtime - start < limit) begin
      all = 1;
      foreach (items[k]) all &= items[k].completed;
      if (!all) #20.0;
    end
    if (!all) fail($sformatf("%s: packets were never read whole", name));
  endtask

  task automatic wait_sent(string name, int port, int vl, realtime limit);
    realtime start = $realtime;
    while ((xbar.waiting[port][vl].size() + xbar.ungranted[port][vl].size() + partners[port].sink_expect[vl].size()) != 0
           && $realtime - start < limit) #20.0;
    if (partners[port].sink_expect[vl].size() != 0) fail($sformatf("%s: port %0d never sent its VL%0d packets", name, port, vl));
  endtask

  // A flow-control packet and data packets on VL1, placed on exact lanes, after five blocks lost on the link, so that
  // the resynchronization must move ABR. ABR must then equal the far end's count.
  task automatic case_resync(int port, int kind, string name);
    int vl = 1;
    int region = board.region_blocks[port][vl];
    pcs_partner partner = partners[port];
    rx_item data[$];
    rx_item links[$];
    rx_item order[$];
    rx_item item;
    partner.fc_hold[vl] = 1;
    partner.in_order = 1;
    while (partner.current != null || partner.links.size() != 0 || partner.directed.size() != 0) begin
      @(posedge rx_clk[port]);
    end
    partner.fctbs_sent[vl] = credit_add(partner.fctbs_sent[vl], 5);
    for (int k = 0; k < 3; k++) begin
      item = local_item(port, good_packet(port, vl, LNH_LOCAL, (kind == 1) ? 20 : 6, port));
      item.obey_credit = 0;
      data.push_back(item);
      links.push_back(partner.fc_item(vl));
    end
    case (kind)
      // Lanes 0 to 2 and 3 to 15 of one beat
      0: begin
        links[0].start_lane = 0;
        order = '{links[0], data[0]};
      end
      // The flow-control packet in one beat, a two-block packet from lane 0 of the next
      1: begin
        links[0].start_lane = 0;
        data[0].start_lane = 0;
        order = '{links[0], data[0]};
      end
      // The packet starts on lane 15, ends on lane 11 of the next beat, and the flow-control packet follows
      2: begin
        data[0].start_lane = 15;
        order = '{data[0], links[0]};
      end
      // Packet and flow-control packet in two consecutive beats, and a packet in the third
      default: begin
        data[0].start_lane = 0;
        data[1].start_lane = 0;
        data[2].start_lane = 0;
        order = '{data[0], links[0], data[1], links[1], data[2]};
      end
    endcase
    @(posedge rx_clk[port]);
    #0.05;
    foreach (order[k]) partner.directed.push_back(order[k]);
    while (partner.directed.size() != 0) #5.0;
    for (int k = data.size() - 1; k >= 0; k--) if (data[k].t_first < 0 && kind != 3) data.delete(k);
    wait_completed(name, data, 3000.0);

    // Check that the beats came out as the case describes
    begin
      realtime beat = 1.28;
      bit laid_out = 1;
      case (kind)
        0: laid_out = data[0].t_first == links[0].t_first;
        1: laid_out = data[0].t_first - links[0].t_first > 0.5 * beat && data[0].t_first - links[0].t_first < 1.5 * beat;
        2: laid_out = links[0].t_first - data[0].t_first > 0.5 * beat && links[0].t_first - data[0].t_first < 1.5 * beat;
        default: laid_out = data[0].t_first == links[0].t_first && data[1].t_first == links[1].t_first &&
                            data[1].t_first - data[0].t_first < 1.5 * beat && data[2].t_first - data[1].t_first < 1.5 * beat;
      endcase
      if (!laid_out) fail($sformatf("bench: %s did not come out on the lanes it describes", name));
    end
    wait_cycles(60);
    expect_receive_credit(name, port, vl, region, partner.fctbs_sent[vl]);
    partner.fc_hold[vl] = 0;
    partner.in_order = 0;
    note($sformatf("%s done", name));
  endtask

  // A two-block packet is granted and its beats held: FC packets meanwhile leave it out of FCTBS, while TX_CREDIT
  // counts it
  task automatic case_fctbs_counts_sent_only(int port);
    string name = "fctbs_counts_sent_only";
    int vl = 2;
    int fccl;
    int fctbs;
    realtime start;
    tx_packet packet;
    xbar.beat_hold[port] = 1;
    packet = queue_tx(port, vl, 20);
    start = $realtime;
    while (!packet.granted && $realtime - start < 2000.0) #10.0;
    if (!packet.granted) fail($sformatf("%s: port %0d never granted the packet", name, port));
    next_port_fc(port, vl, core_cycle + 2, fccl, fctbs);
    if (fctbs != partners[port].rx_blocks[vl] || breaking(name, 1)) begin
      fail($sformatf("%s: port %0d sent FCTBS %0d for VL%0d with a two-block packet granted and held, after %0d blocks",
                     name, port, fctbs, vl, partners[port].rx_blocks[vl]));
    end
    expect_transmit_credit(name, port, vl, partners[port].fccl_sent[vl], credit_add(partners[port].rx_blocks[vl], 2));
    xbar.beat_hold[port] = 0;
    wait_sent(name, port, vl, 2000.0);
    next_port_fc(port, vl, core_cycle, fccl, fctbs);
    if (fctbs != partners[port].rx_blocks[vl] || breaking(name, 2)) begin
      fail($sformatf("%s: port %0d sent FCTBS %0d for VL%0d after %0d blocks", name, port, fctbs, vl,
                     partners[port].rx_blocks[vl]));
    end
    note($sformatf("%s done", name));
  endtask

  // Credit for one two-block packet and two queued: the second waits for the next FCCL
  task automatic case_back_to_back_one_credit(int port);
    string name = "back_to_back_one_credit";
    int vl = 4;
    realtime start;
    tx_packet first;
    tx_packet second;
    partners[port].fc_hold[vl] = 1;
    partners[port].release_hold = 1;
    first = queue_tx(port, vl, 20);
    second = queue_tx(port, vl, 20);
    #600.0;
    if (!first.granted) fail($sformatf("%s: port %0d did not grant the first packet", name, port));
    if (second.granted || breaking(name, 1)) begin
      fail($sformatf("%s: port %0d granted the second packet on one packet's credit", name, port));
    end
    partners[port].release_hold = 0;
    wait_cycles(2);
    partners[port].send_fc(vl);
    start = $realtime;
    while (!second.granted && $realtime - start < 1000.0) #10.0;
    if (!second.granted) begin
      fail($sformatf("%s: port %0d never granted the second packet after the next FCCL", name, port));
    end else if (second.grant_cycle <= partners[port].fccl_sent_cycle[vl] || breaking(name, 2)) begin
      fail($sformatf("%s: port %0d granted the second packet before the next FCCL was sent", name, port));
    end
    wait_sent(name, port, vl, 1000.0);
    partners[port].fc_hold[vl] = 0;
    note($sformatf("%s done", name));
  endtask

  // The far end's 8-block region fills with a fifth two-block packet waiting, then drains
  task automatic case_region_full_transmit(int port);
    string name = "region_full_recovers_transmit";
    int vl = 5;
    realtime start;
    tx_packet packets[$];
    partners[port].release_hold = 1;
    for (int k = 0; k < 5; k++) packets.push_back(queue_tx(port, vl, 20));
    #800.0;
    if (partners[port].free_blocks[vl] != 0) fail($sformatf("bench: %s did not fill the far end", name));
    if (partners[port].tx_data_vl[vl] != 4 || packets[4].granted || breaking(name, 1)) begin
      fail($sformatf("%s: port %0d sent %0d two-block packets into an 8-block region, and the fifth was %s", name,
                     port, partners[port].tx_data_vl[vl], packets[4].granted ? "granted" : "not granted"));
    end
    partners[port].release_hold = 0;
    wait_sent(name, port, vl, 3000.0);
    start = $realtime;
    while (partners[port].fccl_sent[vl] != credit_fccl(partners[port].abr[vl], 8) && $realtime - start < 2000.0) #20.0;
    wait_cycles(100);
    if (((partners[port].fccl_sent[vl] - xbar.granted_fctbs[port][vl]) & (CREDIT_MODULUS - 1)) != 8 ||
        breaking(name, 2)) begin
      fail($sformatf("%s: the far end's full credit did not come back", name));
    end
    expect_transmit_credit(name, port, vl, partners[port].fccl_sent[vl], xbar.granted_fctbs[port][vl]);
    note($sformatf("%s done", name));
  endtask

  // One of the port's flow-control packets for VL6 is lost on the wire; the next one restores the far end
  task automatic case_lost_fc_transmit(int port);
    string name = "lost_flow_control_transmit";
    int vl = 6;
    int fccl;
    int fctbs;
    longint lost_cycle;
    realtime start;
    partners[port].fc_ignore[vl] = 1;
    for (int k = 0; k < 3; k++) void'(queue_tx(port, vl, 10));
    start = $realtime;
    while (partners[port].fc_ignore[vl] != 0 && $realtime - start < 2000.0) #5.0;
    lost_cycle = core_cycle;
    next_port_fc(port, vl, lost_cycle, fccl, fctbs);
    if (partners[port].fc_seen_cycle[vl] - lost_cycle > 2 * 64 + 32 || breaking(name, 1)) begin
      fail($sformatf("%s: port %0d sent its next VL%0d flow-control packet %0d cycles after the lost one", name, port,
                     vl, partners[port].fc_seen_cycle[vl] - lost_cycle));
    end
    wait_sent(name, port, vl, 2000.0);
    next_port_fc(port, vl, core_cycle, fccl, fctbs);
    if (fctbs != partners[port].rx_blocks[vl] || partners[port].credit_limit[vl] != fccl || breaking(name, 2)) begin
      fail($sformatf("%s: the far end did not recover at the next flow-control packet", name));
    end
    note($sformatf("%s done", name));
  endtask

  // The far end sends FCCL for VL3 in every beat while the port grants one-block packets that its credit limits
  task automatic case_cl_write_with_grant(int port);
    string name = "cl_write_with_grant";
    int vl = 3;
    longint blocks_before = xbar.grant_blocks[port][vl];
    realtime start;
    partners[port].release_delay = 24;
    partners[port].ready_mode = READY_ALWAYS;
    partners[port].fc_flood[vl] = 1;
    xbar.inject[port].enable = 1;
    xbar.inject[port].sl_list = '{vl};
    xbar.inject[port].pktlen_max = 14;
    xbar.inject[port].waiting_max = 16;
    #1500.0;
    xbar.inject[port].enable = 0;
    partners[port].fc_flood[vl] = 0;
    wait_sent(name, port, vl, 2000.0);
    start = $realtime;
    while (partners[port].releases.size() != 0 && $realtime - start < 1000.0) #20.0;
    wait_cycles(400);
    note($sformatf("%s: port %0d granted %0d blocks on VL%0d while the far end sent FCCL in every beat", name, port,
                   xbar.grant_blocks[port][vl] - blocks_before, vl));
    if (xbar.grant_blocks[port][vl] - blocks_before < 200) fail($sformatf("bench: %s granted too little", name));
    expect_transmit_credit(name, port, vl, partners[port].fccl_sent[vl], xbar.granted_fctbs[port][vl]);
    note($sformatf("%s done", name));
  endtask

  // Reservations and freed blocks meet on VL2 while packets stream in and the crossbar reads them
  task automatic case_reserve_with_return(int port);
    string name = "reserve_with_return";
    int vl = 2;
    int region = board.region_blocks[port][vl];
    realtime start;
    rx_item stored[$];
    xbar.read_stall[port][vl] = 1;
    for (int k = 0; k < 3; k++) begin
      rx_item item = local_item(port, good_packet(port, vl, LNH_LOCAL, 20, port));
      stored.push_back(item);
      partners[port].directed.push_back(item);
    end
    start = $realtime;
    while (!(stored[0].seen_desc && stored[1].seen_desc && stored[2].seen_desc) && $realtime - start < 2000.0) #10.0;
    wait_cycles(20);
    expect_receive_credit({name, "_stored"}, port, vl, region - 6, partners[port].fctbs_sent[vl]);
    xbar.read_stall[port][vl] = 0;
    partners[port].profile.vl_list = '{vl};
    partners[port].profile.fixed_pktlen = 20;
    partners[port].profile.forward = 0;
    partners[port].profile.enable = 1;
    #1000.0;
    partners[port].profile.enable = 0;
    start = $realtime;
    while ((partners[port].current != null || board.expect_q[port][vl].size() != 0 ||
            xbar.status_wait[port][vl].size() != 0 || xbar.issue_q[port][vl].size() != 0) && $realtime - start < 2000.0) begin
      #20.0;
    end
    wait_cycles(60);
    expect_receive_credit(name, port, vl, region, partners[port].fctbs_sent[vl]);
    note($sformatf("%s done", name));
  endtask

  // The shortest flow-control interval, data arriving on VL3 and no crossbar reads: FCCL never falls, and with
  // nothing read or resynchronized it stays where it is
  task automatic case_fccl_never_falls(int port);
    string name = "fccl_never_falls";
    int vl = 3;
    int count_before;
    int changes_before;
    int started_before;
    realtime start;
    setup.set_fc_interval(port, 1);
    xbar.read_stall[port][vl] = 1;
    wait_cycles(100);
    count_before = partners[port].fc_count[vl];
    changes_before = partners[port].fc_changes[vl];
    started_before = partners[port].rx_started[vl];
    partners[port].profile.vl_list = '{vl};
    partners[port].profile.pktlen_max = 40;
    partners[port].profile.forward = 0;
    partners[port].profile.enable = 1;
    #1200.0;
    partners[port].profile.enable = 0;
    note($sformatf("%s: %0d packets started on VL%0d, %0d flow-control packets, %0d FCCL changes", name,
                   partners[port].rx_started[vl] - started_before, vl, partners[port].fc_count[vl] - count_before,
                   partners[port].fc_changes[vl] - changes_before));
    if (partners[port].fc_count[vl] - count_before < 100 || partners[port].rx_started[vl] - started_before < 5) begin
      fail($sformatf("bench: %s saw too few packets", name));
    end
    if (partners[port].fc_changes[vl] != changes_before || breaking(name, 1)) begin
      fail($sformatf("%s: port %0d FCCL of VL%0d moved %0d times with nothing read", name, port, vl,
                     partners[port].fc_changes[vl] - changes_before));
    end
    xbar.read_stall[port][vl] = 0;
    start = $realtime;
    while ((partners[port].current != null || board.expect_q[port][vl].size() != 0 ||
            xbar.status_wait[port][vl].size() != 0) && $realtime - start < 2000.0) #20.0;
    setup.set_fc_interval(port, 64);
    note($sformatf("%s done", name));
  endtask

  // A flow-control packet for VL4 with a bad LPCRC, after three blocks lost on the link: ABR and CL stay, and
  // the next good packet restores both
  task automatic case_lost_fc_receive(int port);
    string name = "lost_flow_control";
    int vl = 4;
    int region = board.region_blocks[port][vl];
    pcs_partner partner = partners[port];
    int abr_before;
    int cl_before;
    partner.fc_hold[vl] = 1;
    abr_before = partner.fctbs_sent[vl];
    cl_before = partner.fccl_sent[vl];
    partner.fctbs_sent[vl] = credit_add(abr_before, 3);
    partner.send_link_raw(OP_NORMAL, partner.fctbs_sent[vl], vl, credit_add(cl_before, 100), 1);
    #200.0;
    expect_receive_credit({name, "_discarded"}, port, vl, region, abr_before);
    expect_transmit_credit({name, "_discarded"}, port, vl, cl_before, xbar.granted_fctbs[port][vl]);
    partner.send_fc(vl);
    #200.0;
    expect_receive_credit(name, port, vl, region, partner.fctbs_sent[vl]);
    expect_transmit_credit(name, port, vl, partner.fccl_sent[vl], xbar.granted_fctbs[port][vl]);
    partner.fc_hold[vl] = 0;
    note($sformatf("%s done", name));
  endtask

  // VL5's region fills with a packet waiting at the far end, then the crossbar drains it
  task automatic case_region_full_receive(int port);
    string name = "region_full_recovers";
    int vl = 5;
    int region = board.region_blocks[port][vl];
    int started = 0;
    rx_item items[$];
    xbar.read_stall[port][vl] = 1;
    for (int k = 0; k < region / 2 + 1; k++) begin
      rx_item item = local_item(port, good_packet(port, vl, LNH_LOCAL, 20, port));
      items.push_back(item);
      partners[port].directed.push_back(item);
    end
    #800.0;
    foreach (items[k]) started += items[k].t_first >= 0;
    if (started != region / 2 || breaking(name, 1)) begin
      fail($sformatf("%s: the far end sent %0d two-block packets into a %0d-block region, expected %0d and one waiting",
                     name, started, region, region / 2));
    end
    expect_receive_credit({name, "_full"}, port, vl, 0, partners[port].fctbs_sent[vl]);
    xbar.read_stall[port][vl] = 0;
    wait_completed(name, items, 3000.0);
    wait_cycles(60);
    expect_receive_credit(name, port, vl, region, partners[port].fctbs_sent[vl]);
    note($sformatf("%s done", name));
  endtask

  // Whole packets of 26 and 30 bytes on start lanes 0 to 3, one a beat; each adds its block to ABR
  task automatic case_whole_packets(int port);
    string name = "whole_packets_each_lane";
    int vl = 0;
    int region = board.region_blocks[port][vl];
    int lanes[5] = '{1, 2, 3, 0, 1};
    int lengths[5] = '{6, 6, 6, 7, 7};
    pcs_partner partner = partners[port];
    rx_item items[$];
    partner.fc_hold[vl] = 1;
    for (int k = 0; k < 5; k++) begin
      rx_item item = local_item(port, good_packet(port, vl, LNH_LOCAL, lengths[k], port));
      item.start_lane = lanes[k];
      items.push_back(item);
      partner.directed.push_back(item);
    end
    wait_completed(name, items, 3000.0);
    wait_cycles(60);
    expect_receive_credit(name, port, vl, region, partner.fctbs_sent[vl]);
    partner.fc_hold[vl] = 0;
    note($sformatf("%s done on port %0d", name, port));
  endtask

  // The far end has room for one block when a two-block descriptor reaches an empty queue, in the cycle after a
  // one-block descriptor on VL0. It must wait for more room. Ports 0 to 3 use VL7 and the others VL6, which their
  // other cases leave free.
  task automatic case_longer_behind_shorter(int port);
    string name = "longer_behind_shorter";
    int vl = (port < 4) ? 7 : 6;
    longint room_cycle;
    realtime start;
    tx_packet shorter;
    tx_packet longer;
    partners[port].set_capacity(vl, 1);
    partners[port].send_fc(vl);
    start = $realtime;
    while (partners[port].fccl_sent_cycle[vl] < 0 || partners[port].links.size() != 0) begin
      if ($realtime - start > 1000.0) break;
      #5.0;
    end
    wait_cycles(20);
    if (((partners[port].fccl_sent[vl] - xbar.granted_fctbs[port][vl]) & (CREDIT_MODULUS - 1)) != 1) begin
      fail($sformatf("bench: %s did not leave the far end with room for one block", name));
    end
    start = $realtime;
    while ($realtime - start < 1000.0) begin
      int waiting = 0;
      for (int v = 0; v < 16; v++) waiting += xbar.waiting[port][v].size();
      if (waiting == 0) break;
      #5.0;
    end
    shorter = queue_tx(port, 0, 6);
    longer = queue_tx(port, vl, 20);
    #200.0;
    if (!shorter.granted) fail($sformatf("%s: port %0d never granted the one-block packet on VL0", name, port));
    if (longer.granted || breaking(name, 1)) begin
      fail($sformatf("%s: port %0d granted a two-block packet on VL%0d with room for one", name, port, vl));
    end
    partners[port].set_capacity(vl, 2048);
    partners[port].send_fc(vl);
    room_cycle = core_cycle;
    start = $realtime;
    while (!longer.granted && $realtime - start < 1000.0) #10.0;
    if (!longer.granted) fail($sformatf("%s: port %0d never granted the two-block packet after the far end gave room", name,
                                        port));
    else if (longer.grant_cycle <= room_cycle) fail($sformatf("%s: port %0d granted the two-block packet early", name, port));

    // Port 5 runs its receive case at FC_INTERVAL 1, so its packets share the link with rounds that fall due back to
    // back
    wait_sent(name, port, vl, 3000.0);
    note($sformatf("%s done on port %0d", name, port));
  endtask

  task automatic run_credit_protocol();
    watchdog_ns = 20000.0;
    partners[1].set_capacity(4, 2);
    partners[2].set_capacity(5, 8);
    partners[4].set_capacity(3, 12);
    power_up();
    configure_intervals(64, PORTS);
    note("credit-protocol cases, one receive and one transmit case a port");
    fork
      begin
        case_resync(0, 0, "resync_then_data_same_beat");
        forks_done++;
      end
      begin
        case_resync(1, 1, "resync_then_data_next_beat");
        forks_done++;
      end
      begin
        case_resync(2, 2, "data_then_resync_same_beat");
        forks_done++;
      end
      begin
        case_resync(3, 3, "resync_consecutive_beats");
        forks_done++;
      end
      begin
        case_fctbs_counts_sent_only(0);
        forks_done++;
      end
      begin
        case_back_to_back_one_credit(1);
        forks_done++;
      end
      begin
        case_region_full_transmit(2);
        forks_done++;
      end
      begin
        case_lost_fc_transmit(3);
        forks_done++;
      end
      begin
        case_cl_write_with_grant(4);
        forks_done++;
      end
      begin
        case_reserve_with_return(4);
        forks_done++;
      end
      begin
        case_fccl_never_falls(5);
        forks_done++;
      end
      begin
        case_lost_fc_receive(6);
        forks_done++;
      end
      begin
        case_region_full_receive(7);
        forks_done++;
      end
    join_none
    start_on_ports(JOB_CREDIT_PROTOCOL, '{0, 1, 2, 3, 4, 5, 6, 7});
    wait_forks(13);
    for (int p = 0; p < PORTS; p++) while (port_job[p] != JOB_NONE) #5.0;
    note("cases done");
    drain(6000.0);
    check_two_counter_sets('{6}, '{CNT_LINK_ERR, CNT_RX_PKTS}, '{0, 1, 2, 3, 4}, '{CNT_TX_PKTS});
  endtask

  // Receive streams of 34 to 70 bytes from eight starting phases
  // Every port takes VL0 of 224 blocks and a 4-cycle flow-control interval,
  // starts its far end a fraction of a cycle after the port before it, and
  // runs the lengths in turn, each 1,500 core cycles to settle and 7,000
  // measured. 46- and 70-byte streams must reach line rate on every port.
  task automatic run_stream_phases();
    int lengths[10] = '{42, 46, 66, 70, 34, 38, 42, 46, 66, 70};
    real lowest[int];
    real highest[int];
    watchdog_ns = 200000.0;
    power_up();
    xbar.forward_enable = 0;
    note("configuring VL0 of 224 blocks and a 4-cycle flow-control interval on every port");
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          setup.widen_vl0(port, 224, 4);
          forks_done++;
        end
      join_none
    end
    wait_forks(PORTS);
    foreach (lengths[i]) begin
      string rates = "";
      for (int p = 0; p < PORTS; p++) begin
        partners[p].profile.enable = 1;
        partners[p].profile.vl_list = '{0};
        partners[p].profile.fixed_pktlen = (lengths[i] - 2) / 4;
        partners[p].profile.fixed_lnh = (lengths[i] >= 66) ? LNH_GLOBAL : LNH_LOCAL;
        if (i == 0) #(0.29 * p);
      end
      #(1500 * core_period);
      open_window();
      #(7000 * core_period);
      close_window();
      for (int p = 0; p < PORTS; p++) begin
        real rate = rx_stored_gbps(p);
        if (!lowest.exists(lengths[i]) || rate < lowest[lengths[i]]) lowest[lengths[i]] = rate;
        if (!highest.exists(lengths[i]) || rate > highest[lengths[i]]) highest[lengths[i]] = rate;
        rates = {rates, $sformatf(" %0.1f", rate)};
        if ((lengths[i] == 46 || lengths[i] == 70) && (rate < LINE_RATE_MIN_GBPS || breaking("stream_phases", 1))) begin
          fail($sformatf("port %0d received %0d-byte packets at %0.1f Gb/s, below line rate", p, lengths[i], rate));
        end
      end
      note($sformatf("%0d-byte streams, Gb/s by port:%s", lengths[i], rates));
    end
    foreach (lowest[length]) begin
      $display("FIGURE phases_%0d_gbps_min %0.1f", length, lowest[length]);
      $display("FIGURE phases_%0d_gbps_max %0.1f", length, highest[length]);
    end
  endtask

  // Run selection
  initial begin
    int seed;
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("break=%s", text)) broken_check = text;
    if ($test$plusargs("trace")) trace = 1;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    bench_init();
    note($sformatf("CORE_CLK period %0.5f ns", core_period));
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "streams": run_streams('{26, 30, 34, 38, 42, 66, 0, 0}, "stream", 42);
      "bank_balance": run_streams('{66, 70, 74, 78, 82, 86, 0, 0}, "bank", 0);
      "errors": run_errors();
      "credit": run_credit();
      "arbitration": run_arbitration();
      "ring": run_ring();
      "resets": run_resets();
      "credit_protocol": run_credit_protocol();
      "stream_phases": run_stream_phases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("done, %0d errors", errors));
    $finish;
  end

endmodule
