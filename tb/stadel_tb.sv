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
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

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
          xbar.rx_edge(p, rxd_valid[p], rxd_vl[p], rxd_sl[p], rxd_dlid[p], rxd_pktlen[p], rxd_bank[p], rxs_valid[p],
                       rxs_vl[p], rxs_bad[p], rd_ready[p], rdata_valid[p], rdata[p]);
          xbar.tx_edge(p, sl2vl[p], txd_credit_valid[p], txd_credit_vl[p], grant_valid[p], grant_tag[p],
                       txb_credit[p]);
        end
        partners[p].ready_edge(core_period_ps);
      end
    end
  end

  always @(negedge core_clk) begin
    if (xbar != null) begin
      for (int p = 0; p < PORTS; p++) begin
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

  // Receive rate: bytes of stored packets as they cross the PCS pins; each one must then reach the crossbar intact
  function automatic real rx_gbps(int port);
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

  // Pulse CORE_RST_N (with the other resets if asked): the bench forgets everything in flight,
  // checks that the outputs are idle, and sends a descriptor in the first cycle after the release
  task automatic core_reset_pulse(realtime length, bit with_rx, bit with_ring);
    realtime fall = $realtime;
    realtime rise;
    longint rise_cycle;
    tx_packet probe;
    core_rst_n = 0;
    core_reset_active = 1;
    if (with_ring) begin
      ring_rst_n = 0;
      ring.allow_loss = 1;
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
    for (int p = 0; p < PORTS; p++) partners[p].link_reset();
    core_idle_check = 1;
    while ($realtime < fall + length - 0.5 * core_period) @(posedge core_clk);
    core_idle_check = 0;

    // A VL15 descriptor waits for the first cycle after the release
    probe = new();
    probe.port = 2;
    probe.sl = 15;
    probe.vl = 15;
    probe.pktlen = 8;
    probe.words = 2;
    probe.data = stadel_packet::make(15, 15, LNH_LOCAL, 16'hFFFF, 16'h0002, 8, random_word());
    probe.data = new[64](probe.data);
    xbar.waiting[2][15].push_back(probe);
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
    note($sformatf("reset held %0.1f ns and released", rise - fall));
    #40.0;
    for (int p = 0; p < PORTS; p++) begin
      partners[p].muted = 0;
      if (!partners[p].silent) partners[p].send_fc_round(OP_INIT);
    end
    if (with_ring) begin
      ring.allow_loss = 0;
      ring.latency = -1;
      ring.collect_index = -1;
    end
    wait_cycles(120);
    if (probe.granted) begin
      note("the descriptor sent in the first cycle after the release was taken");
    end else if (probe.tag >= 0) begin
      note("the descriptor sent in the first cycle after the release was not taken");
      xbar.forget(probe);
    end else begin
      fail("the bench did not send its descriptor in the first cycle after the release");
    end
    for (int p = 0; p < PORTS; p++) begin
      if (partners[p].first_fc_cycle < 0 || partners[p].first_fc_cycle - rise_cycle > FC_AFTER_RESET_CYCLES + 32) begin
        fail($sformatf("port %0d sent no flow-control round within %0d cycles of the core reset's end", p,
                       FC_AFTER_RESET_CYCLES + 32));
      end
    end
    note($sformatf("first flow-control packet %0d cycles after the release", partners[0].first_fc_cycle - rise_cycle));
  endtask

  // Pulse one port's RX_RST_N in mid-traffic. With a probe, the release follows an RX_CLK edge and a packet
  // starts in the first cycle after it.
  task automatic rx_reset_pulse(int port, realtime length, bit probe);
    realtime fall = $realtime;
    int guard = 0;
    rx_rst_n[port] = 0;
    board.reset_log[port].push_back(open_reset(0));
    if (probe) begin
      #(length - 20.0);
      partners[port].muted = 1;
      while (partners[port].current != null && guard < 400) begin
        @(posedge rx_clk[port]);
        guard++;
      end
      while ($realtime < fall + length - 1.0) @(posedge rx_clk[port]);
      #0.05;
      begin
        rx_item item = board.new_item(port, board.routed_packet(port, 0, 0, LNH_LOCAL, 10, (port + 1) % PORTS));
        item.obey_credit = 0;
        partners[port].directed.push_back(item);
      end
      @(posedge rx_clk[port]);
      #0.05;
    end else begin
      #(length);
    end
    rx_rst_n[port] = 1;
    board.reset_log[port][board.reset_log[port].size() - 1].rise = $realtime;
    #40.0;
    partners[port].muted = 0;
    partners[port].send_fc_round();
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
    end
    xbar.bank_check = 1;
    note("line-rate traffic on all ports");
    #1500.0;
    open_window();
    note("measuring window open");
    #5000.0;
    close_window();
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d receive %0.1f Gb/s (%0.1f read by the crossbar in the window), transmit %0.1f Gb/s", p,
                     rx_gbps(p), rx_read_gbps(p), tx_gbps(p)));
      note($sformatf({"port %0d receive link: %0d idle lanes, %0d link-packet lanes; ",
                      "transmit link: %0d idle lanes, %0d ready cycles unused, crossbar empty %0d cycles"},
                     p, partners[p].rx_idle_lanes, partners[p].rx_link_lanes, partners[p].tx_idle_lanes,
                     partners[p].tx_ready_unused, partners[p].tx_starved));
      if (rx_gbps(p) < lowest) lowest = rx_gbps(p);
      if (tx_gbps(p) < lowest) lowest = tx_gbps(p);
    end
    note($sformatf("%0d packets sent, %0d to %0d bytes, %0d with a GRH, %0d raw, %0d on VL15", board.sent_packets,
                   board.sent_min_bytes, board.sent_max_bytes, board.sent_global, board.sent_raw, board.sent_vl15));
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    $display("FIGURE port_gbps_min %0.1f", lowest);
    drain(8000.0);
    check_quiet_credit(0);
    check_all_counters('{0});
    check_counters('{1, 2, 3, 4, 5, 6, 7}, '{CNT_RX_PKTS, CNT_TX_PKTS});
  endtask

  // Packets start on every lane and the crossbar's read of the first word waits for them
  task automatic run_latency();
    int lengths[5] = '{6, 7, 15, 16, 40};
    watchdog_ns = 20000.0;
    power_up();
    xbar.latency_probe = 1;
    xbar.bank_check = 1;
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
            partners[port].directed.push_back(item);
            while (!item.read_done) #5.0;
            #(random_range(5, 40) * 1.0 + 0.37 * k);
          end
          forks_done++;
        end
      join_none
    end
    wait_forks(PORTS);
    note($sformatf("%0d packets, latency %0.2f to %0.2f ns; statuses at most %0.2f ns after the last beat",
                   xbar.latency_count, xbar.latency_min, xbar.latency_max, xbar.status_delay_max));
    $display("FIGURE latency_max_ns %0.2f", xbar.latency_max);
    drain(2000.0);
  endtask

  // Line-rate streams of one length on VL0 of one port each
  task automatic run_streams(int lengths[PORTS], string prefix);
    watchdog_ns = 20000.0;
    power_up();
    xbar.forward_enable = 0;
    note("configuring VL0 of 112 blocks and a 32-cycle flow-control interval");
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          if (lengths[port] != 0) setup.widen_vl0(port, 112, 32);
          forks_done++;
        end
      join_none
    end
    wait_forks(PORTS);
    for (int p = 0; p < PORTS; p++) begin
      if (lengths[p] == 0) continue;
      partners[p].profile.enable = 1;
      partners[p].profile.vl_list = '{0};
      partners[p].profile.fixed_pktlen = (lengths[p] - 2) / 4;
      partners[p].profile.fixed_lnh = (lengths[p] >= 66) ? LNH_GLOBAL : LNH_LOCAL;
    end
    xbar.bank_check = 1;
    note("streams running");
    #1000.0;
    open_window();
    #2500.0;
    close_window();
    for (int p = 0; p < PORTS; p++) begin
      if (lengths[p] == 0) continue;
      note($sformatf("port %0d, %0d-byte stream: %0d idle lanes on the link; %0d reads moved, %0d cycles a read waited",
                     p, lengths[p], partners[p].rx_idle_lanes, partners[p].reads_moved, partners[p].reads_waiting));
      $display("FIGURE %s_%0d_gbps %0.1f", prefix, lengths[p], rx_gbps(p));
    end
    drain(4000.0);
    begin
      int ports[$];
      for (int p = 0; p < PORTS; p++) if (lengths[p] != 0) ports.push_back(p);
      check_counters(ports, '{CNT_RX_PKTS, CNT_DROP_FULL, CNT_LENGTH_ERR});
    end
  endtask

  function automatic byte_array_t good_packet(int port, int vl, int lnh, int pktlen, int dest);
    return board.routed_packet(port, vl, vl, lnh, pktlen, dest);
  endfunction

  function automatic rx_item item_of(int port, byte_array_t body);
    return board.new_item(port, body);
  endfunction

  // Receive errors at port 0, link-packet errors at port 2, bad packets from port 3 across the switch
  task automatic run_errors();
    byte_array_t body;
    byte_array_t other;
    rx_item item;
    watchdog_ns = 20000.0;
    power_up();
    configure_intervals(256, 4);

    note("receive errors at port 0");
    partners[0].directed.push_back(item_of(0, good_packet(0, 1, LNH_GLOBAL, 30, 1)));

    // GRH HopLmt changed: the VCRC fails and the ICRC passes
    body = good_packet(0, 1, LNH_GLOBAL, 30, 1);
    body[15] = body[15] ^ 8'h01;
    if (stadel_packet::vcrc_good(body) || !stadel_packet::icrc_good(body)) fail("bench: HopLmt case is not VCRC-only");
    partners[0].directed.push_back(item_of(0, body));
    partners[0].directed.push_back(item_of(0, good_packet(0, 2, LNH_LOCAL, 12, 1)));

    // Payload changed and the VCRC made good again: only the ICRC fails
    body = good_packet(0, 2, LNH_LOCAL, 20, 1);
    body[30] = body[30] ^ 8'h80;
    body = stadel_packet::transmit_image(body, field_pktlen(body), field_vl(body));
    if (!stadel_packet::vcrc_good(body) || stadel_packet::icrc_good(body)) fail("bench: payload case is not ICRC-only");
    partners[0].directed.push_back(item_of(0, body));

    // Bad end, and a bad end with a VCRC error
    item = item_of(0, good_packet(0, 3, LNH_LOCAL, 9, 1));
    item.bad_end = 1;
    partners[0].directed.push_back(item);
    body = good_packet(0, 3, LNH_LOCAL, 9, 1);
    body[20] = body[20] ^ 8'h04;
    item = item_of(0, body);
    item.bad_end = 1;
    partners[0].directed.push_back(item);

    // VCRC and ICRC both wrong
    body = good_packet(0, 4, LNH_GLOBAL, 40, 1);
    body[100] = body[100] ^ 8'h20;
    partners[0].directed.push_back(item_of(0, body));

    // Raw packets, good and with a VCRC error
    partners[0].directed.push_back(item_of(0, good_packet(0, 5, LNH_RAW, 11, 1)));
    body = good_packet(0, 5, LNH_RAW, 11, 1);
    body[12] = body[12] ^ 8'h40;
    partners[0].directed.push_back(item_of(0, body));

    // Body longer than PktLen, by 4 bytes and by 66
    for (int extra = 4; extra <= 66; extra += 62) begin
      body = good_packet(0, 6, LNH_LOCAL, 24, 1);
      other = new[body.size() + extra](body);
      for (int k = body.size(); k < other.size(); k++) other[k] = 8'(random_word());
      partners[0].directed.push_back(item_of(0, other));
      partners[0].directed.push_back(item_of(0, good_packet(0, 6, LNH_LOCAL, 7, 1)));
    end

    // Body shorter than PktLen, by 4 bytes and by 64
    for (int missing = 4; missing <= 64; missing += 60) begin
      body = good_packet(0, 7, LNH_LOCAL, 40, 1);
      other = new[body.size() - missing](body);
      partners[0].directed.push_back(item_of(0, other));
      partners[0].directed.push_back(item_of(0, good_packet(0, 7, LNH_LOCAL, 7, 1)));
    end

    // A start inside an open packet: the open packet closes bad, and the packet whose start broke the rule is
    // discarded with the rest of its beat. The cuts come after 44 and 100 bytes, both past the first word.
    for (int cut_bytes = 44; cut_bytes <= 100; cut_bytes += 56) begin
      body = good_packet(0, 1, LNH_LOCAL, 30, 1);
      other = new[cut_bytes](body);
      item = item_of(0, other);
      item.cut = 1;
      partners[0].directed.push_back(item);
      item = item_of(0, good_packet(0, 2, LNH_LOCAL, 8, 1));
      item.outcome = OUT_DISCARD;
      partners[0].directed.push_back(item);
      partners[0].directed.push_back(item_of(0, good_packet(0, 2, LNH_LOCAL, 8, 1)));
    end

    // An end mask with no open packet counts as a length error
    item = new();
    item.kind = ITEM_STRAY_END;
    item.port = 0;
    item.lanes = 1;
    partners[0].directed.push_back(item);
    board.count_event(0, CNT_LENGTH_ERR);
    partners[0].directed.push_back(item_of(0, good_packet(0, 3, LNH_LOCAL, 8, 1)));

    // PktLen below and above the legal range, with bodies long enough for a first word
    body = good_packet(0, 4, LNH_RAW, 5, 1);
    other = new[34](body);
    partners[0].directed.push_back(item_of(0, other));
    partners[0].directed.push_back(item_of(0, good_packet(0, 4, LNH_LOCAL, 1057, 1)));
    partners[0].directed.push_back(item_of(0, good_packet(0, 4, LNH_LOCAL, 8, 1)));

    // A body shorter than 26 bytes
    body = good_packet(0, 5, LNH_LOCAL, 6, 1);
    other = new[22](body);
    partners[0].directed.push_back(item_of(0, other));
    partners[0].directed.push_back(item_of(0, good_packet(0, 5, LNH_LOCAL, 8, 1)));

    // Port 2: a bad LPCRC, Op 2 and VL9 around a good flow-control packet for VL3
    note("link-packet errors at port 2");
    partners[2].fc_auto = 0;
    #300.0;
    partners[2].send_fc(3);
    #100.0;
    partners[2].send_fc(3, 1);
    partners[2].send_link_raw(2, partners[2].fctbs_sent[3], 3, 200, 0);
    partners[2].send_link_raw(OP_NORMAL, 0, 9, 300, 0);
    #200.0;
    ring.expect_read(3, ADDR_TX_CREDIT + 3, {4'd0, 12'(partners[2].fccl_sent[3]), 16'd0}, 32'h0FFF0000,
                     "TX_CREDIT[3] CL");
    partners[2].fc_auto = 1;

    // Port 3: bad packets of each kind cross the switch to port 4 and must leave with bad ends
    note("bad packets from port 3 to port 4");
    for (int k = 0; k < 6; k++) begin
      body = good_packet(3, k % 8, (k % 2) ? LNH_GLOBAL : LNH_LOCAL, 20 + k, 4);
      if (k % 3 == 0) begin
        if (field_lnh(body) == LNH_GLOBAL) body[15] = body[15] ^ 8'h10;
        else body[30] = body[30] ^ 8'h10;
      end else if (k % 3 == 1) begin
        body[40] = body[40] ^ 8'h01;
        body = stadel_packet::transmit_image(body, field_pktlen(body), field_vl(body));
      end
      item = item_of(3, body);
      if (k % 3 == 2) item.bad_end = 1;
      partners[3].directed.push_back(item);
      partners[3].directed.push_back(item_of(3, good_packet(3, k % 8, LNH_LOCAL, 10 + k, 4)));
    end

    while (partners[0].directed.size() != 0 || partners[3].directed.size() != 0) #50.0;
    drain(6000.0);
    check_all_counters('{0, 3});
    check_counters('{2}, '{CNT_LINK_ERR, CNT_RX_PKTS});
    check_counters('{1, 4}, '{CNT_TX_PKTS});
  endtask

  // Credit cases, one port each, in parallel
  task automatic run_credit();
    rx_item item;
    byte_array_t body;
    int vl15_sent;
    watchdog_ns = 40000.0;

    // Port 0's far end starts its FCTBS near the wrap; port 3's stays silent; port 7's gives VL1 no room
    partners[0].fctbs_offset = 4000;
    partners[3].silent = 1;
    partners[7].set_capacity(1, 0);
    power_up();
    configure_intervals(256, PORTS);

    // Port 1 transmits more than 4,096 blocks on VL0; port 0 receives past its ABR wrap
    note("credit wrap: port 1 transmits on VL0, port 0 receives from FCTBS 4000");
    partners[1].ready_mode = READY_ALWAYS;
    xbar.inject[1].enable = 1;
    xbar.inject[1].sl_list = '{0};
    xbar.inject[1].pktlen_min = 700;
    xbar.inject[1].pktlen_max = 1056;
    partners[0].profile.enable = 1;
    partners[0].profile.vl_list = '{0};
    partners[0].profile.dest = 5;
    partners[0].profile.pktlen_max = 400;

    // Port 2: VL15 fills while the crossbar does not read it
    note("VL15 overflow at port 2");
    xbar.read_stall[2][8] = 1;
    for (int k = 0; k < 10; k++) begin
      int pktlen = (k < 7) ? 70 : (k == 7) ? 30 : 6;
      item = item_of(2, good_packet(2, 15, LNH_LOCAL, pktlen, 2));
      item.obey_credit = 0;
      if (k == 6 || k >= 8) item.outcome = OUT_DROP_FULL;
      item.forward = 0;
      partners[2].directed.push_back(item);
    end

    // Port 4: a VL9 packet dropped and counted; a descriptor on VL9 credited back
    note("VL9 packet and VL9 descriptor at port 4");
    partners[4].directed.push_back(item_of(4, good_packet(4, 9, LNH_LOCAL, 10, 4)));
    partners[4].directed.push_back(item_of(4, good_packet(4, 0, LNH_LOCAL, 10, 4)));
    xbar.protocol_descriptor_request[4] = 1;

    // Port 6: a full VL2 region, then a VL4 packet whose VL field was corrupted to 2
    note("full VL2 region and a corrupted VL field at port 6");
    xbar.read_stall[6][2] = 1;
    for (int k = 0; k < 7; k++) partners[6].directed.push_back(item_of(6, good_packet(6, 2, LNH_LOCAL, 60, 6)));
    body = good_packet(6, 4, LNH_LOCAL, 60, 6);
    body[0] = {4'd2, body[0][3:0]};
    item = item_of(6, body);
    item.credit_vl = 4;
    item.outcome = OUT_DROP_FULL;
    partners[6].directed.push_back(item);

    // Port 7: VL1 packets with no credit, then a corrupted flow-control packet, then a good one
    note("transmit without credit at port 7");
    xbar.inject[7].enable = 1;
    xbar.inject[7].sl_list = '{1};
    xbar.inject[7].pktlen_max = 40;
    xbar.inject[7].limit = 10;

    // Port 3: VL15 must leave while no VL has credit
    note("VL15 transmit with no credit at port 3");
    xbar.inject[3].enable = 1;
    xbar.inject[3].sl_list = '{15, 0};
    xbar.inject[3].pktlen_max = 20;
    xbar.inject[3].limit = 8;

    #1500.0;
    if (partners[7].tx_data_vl[1] != 0) fail("port 7 sent VL1 packets before it had credit");
    if (xbar.descriptor_credit[7][1] != 0 && xbar.inject[7].limit > TXQ_DEPTH) begin
      note($sformatf("port 7 holds %0d VL1 descriptors", TXQ_DEPTH - xbar.descriptor_credit[7][1]));
    end
    partners[7].fc_auto = 0;
    partners[7].set_capacity(1, 64);
    partners[7].send_fc(1, 1);
    if (partners[3].tx_data_vl[15] == 0) fail("port 3 sent no VL15 packet while it had no credit");
    if (partners[3].tx_data_vl[0] != 0) fail("port 3 sent VL0 packets before it had credit");
    vl15_sent = partners[3].tx_data_vl[15];
    note($sformatf("port 3 sent %0d VL15 packets without credit", vl15_sent));
    partners[3].silent = 0;
    partners[3].send_fc_round();

    // Let port 2 read VL15, then show the room came back
    xbar.read_stall[2][8] = 0;
    xbar.read_stall[6][2] = 0;
    #600.0;
    if (partners[7].tx_data_vl[1] != 0) fail("port 7 sent VL1 packets on a corrupted flow-control packet");
    partners[7].send_fc(1);
    partners[7].fc_auto = 1;
    for (int k = 0; k < 3; k++) begin
      item = item_of(2, good_packet(2, 15, LNH_LOCAL, 70, 2));
      item.forward = 0;
      partners[2].directed.push_back(item);
    end

    // Run port 1 past the wrap
    while (xbar.grant_blocks[1][0] < 4300 && $realtime < 30000.0) #200.0;
    note($sformatf("port 1 granted %0d blocks on VL0", xbar.grant_blocks[1][0]));
    if (xbar.grant_blocks[1][0] <= 4096) fail("port 1 never passed the credit wrap");
    drain(8000.0);

    // Registers after the wrap, once the last flow-control packets have landed
    partners[1].fc_auto = 0;
    #300.0;
    ring.expect_read(2, ADDR_TX_CREDIT, {4'd0, 12'(partners[1].fccl_sent[0]), 4'd0,
                                         12'(xbar.grant_blocks[1][0])}, 32'h0FFF0FFF, "port 1 TX_CREDIT[0]");
    check_rx_credit(0, 0);
    check_quiet_credit(6);
    check_counters('{2, 6}, '{CNT_DROP_FULL, CNT_RX_PKTS});
    check_counters('{4}, '{CNT_DROP_VL, CNT_RX_PKTS});
    check_counters('{7}, '{CNT_LINK_ERR, CNT_TX_PKTS});
  endtask

  // Arbitration cases, one transmit port each, with packets the crossbar adds
  task automatic run_arbitration();
    int shares[3];
    longint total;
    watchdog_ns = 30000.0;

    // Port 3's far end has a tight buffer that drains slowly; port 4's gives VL1 no room
    for (int v = 0; v < 8; v++) partners[3].set_capacity(v, 24);
    partners[3].release_delay = 150;
    partners[4].set_capacity(1, 0);
    power_up();

    // Port 0: low-table weights 4, 8 and 12 blocks for VL0 to VL2
    // Port 1: VL3 only in the high table, with HIGH_LIMIT 1; VL0 in the low table
    // Port 4: SL1 and SL2 both on VL1, which has no credit, and SL3 on VL3
    fork
      begin
        ring.write(1, ADDR_LOW_TABLE + 0, table_value(0, 4));
        ring.write(1, ADDR_LOW_TABLE + 1, table_value(1, 8));
        ring.write(1, ADDR_LOW_TABLE + 2, table_value(2, 12));
        forks_done++;
      end
      begin
        ring.write(2, ADDR_HIGH_TABLE + 0, table_value(3, 16));
        ring.write(2, ADDR_LOW_TABLE + 3, 0);
        ring.write(2, ADDR_HIGH_LIMIT, 1);
        forks_done++;
      end
      begin
        ring.write(5, ADDR_SL2VL_LOW, 32'h76543110);
        forks_done++;
      end
    join_none
    wait_forks(3);
    wait_cycles(4);

    xbar.inject[0].enable = 1;
    xbar.inject[0].sl_list = '{0, 1, 2};
    xbar.inject[0].pktlen_max = 14;
    xbar.inject[0].waiting_max = 16;
    partners[0].ready_mode = READY_ALWAYS;

    xbar.inject[1].enable = 1;
    xbar.inject[1].sl_list = '{3, 0};
    xbar.inject[1].pktlen_min = 50;
    xbar.inject[1].pktlen_max = 62;
    xbar.inject[1].waiting_max = 16;
    partners[1].ready_mode = READY_ALWAYS;

    // Port 2: 26-byte packets on VL0 at line rate
    xbar.inject[2].enable = 1;
    xbar.inject[2].sl_list = '{0};
    xbar.inject[2].pktlen_max = 6;
    xbar.inject[2].waiting_max = 24;

    // Port 3: sl2vl and the low table change under traffic; some packets carry a bad status
    xbar.inject[3].enable = 1;
    xbar.inject[3].bad_percent = 10;
    xbar.inject[3].sl_list = '{0, 1, 2, 3, 4, 5, 6, 7};
    xbar.inject[3].pktlen_max = 300;

    xbar.inject[4].enable = 1;
    xbar.inject[4].sl_list = '{1, 2, 3};
    xbar.inject[4].pktlen_max = 30;

    note("weights, high-priority limit, back-to-back grants, table changes, blocked VL");
    #400.0;
    for (int p = 0; p < 3; p++) begin
      xbar.trace_grants[p] = 1;
      xbar.grant_trace[p].delete();
    end
    open_window();
    fork
      begin
        ring.write(4, ADDR_SL2VL_LOW, 32'h01234567);
        ring.write(4, ADDR_LOW_TABLE + 1, table_value(3, 40));
        ring.write(4, ADDR_LOW_TABLE + 3, table_value(1, 2));
      end
    join_none
    #1200.0;
    close_window();
    for (int p = 0; p < 3; p++) xbar.trace_grants[p] = 0;

    // Shares of the weights, against the reference arbiter granting the same blocks with every VL eligible
    total = 0;
    for (int v = 0; v < 3; v++) shares[v] = 0;
    for (int k = 0; k < xbar.grant_trace[0].size(); k++) begin
      if (xbar.grant_trace[0][k].vl < 3) shares[xbar.grant_trace[0][k].vl] += xbar.grant_trace[0][k].blocks;
      total += xbar.grant_trace[0][k].blocks;
    end
    begin
      vl_arbiter_model model = new(stadel_pkg::ARB_TABLE_DEPTH);
      int expected[16];
      bit eligible[16];
      int blocks[16];
      bit from_high;
      for (int v = 0; v < 16; v++) begin
        expected[v] = 0;
        eligible[v] = v < 3;
        blocks[v] = 1;
      end
      for (int v = 0; v < 3; v++) begin
        model.low_vl[v] = v;
        model.low_weight[v] = 4 * (v + 1);
      end
      model.low_remaining = model.low_weight[0];
      for (int k = 0; k < total; k++) begin
        int vl = model.grant(eligible, blocks, from_high);
        expected[vl] += 1;
      end
      note($sformatf({"port 0 granted blocks VL0 %0d, VL1 %0d, VL2 %0d of %0d; ",
                      "the reference arbiter gives %0d, %0d, %0d"},
                     shares[0], shares[1], shares[2], total, expected[0], expected[1], expected[2]));
      for (int v = 0; v < 3; v++) begin
        int want = expected[v] + (breaking("share") ? 100 : 0);
        if (total < 200 || shares[v] > want + 24 || shares[v] + 24 < want) begin
          fail($sformatf("port 0 VL%0d got %0d of %0d blocks, expected about %0d", v, shares[v], total, want));
        end
      end
    end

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
      for (int k = 0; k < xbar.grant_trace[1].size(); k++) begin
        if (xbar.grant_trace[1][k].vl == 3) begin
          run += xbar.grant_trace[1][k].blocks;
        end else begin
          if (runs > 0 && run != model_run || breaking("limit")) begin
            fail($sformatf("port 1 granted %0d high-priority blocks between low-priority grants, expected %0d", run,
                           model_run));
          end
          runs++;
          run = 0;
        end
      end
      note($sformatf("port 1: %0d low-priority grants between runs of %0d high-priority blocks", runs, model_run));
      if (runs < 3) fail("port 1 made too few low-priority grants to judge the limit");
    end

    // Back-to-back grants of 26-byte packets
    note($sformatf("port 2: %0d grants, %0d back to back, %0.1f Gb/s", xbar.grants[2], xbar.back_to_back[2],
                   tx_gbps(2)));
    $display("FIGURE b2b_26_gbps %0.1f", tx_gbps(2));
    if (xbar.back_to_back[2] == 0) fail("port 2 never granted VL0 in consecutive cycles");

    // Port 4: VL3 flowed while VL1 had no credit
    note($sformatf("port 4 sent %0d VL3 and %0d VL1 packets; VL1 credit %0d", partners[4].tx_data_vl[3],
                   partners[4].tx_data_vl[1], xbar.descriptor_credit[4][1]));
    if (partners[4].tx_data_vl[3] < 20) fail("port 4 VL3 stalled behind VL1, which has no credit");
    if (partners[4].tx_data_vl[1] != 0) fail("port 4 sent on VL1 without credit");
    if (xbar.descriptor_credit[4][1] != 0) fail("port 4 VL1 queue never filled");
    partners[4].set_capacity(1, 512);
    partners[4].send_fc(1);

    // Port 3's sl2vl now shows the written table
    if (xbar.sl2vl_seen[3][31:0] != 32'h01234567) fail($sformatf("port 3 sl2vl reads 0x%08h after the write",
                                                                   xbar.sl2vl_seen[3][31:0]));

    // HIGH_LIMIT 0 gives one high-priority packet between low-priority grants
    ring.write(2, ADDR_HIGH_LIMIT, 0);
    #200.0;
    xbar.grant_trace[1].delete();
    xbar.trace_grants[1] = 1;
    #500.0;
    xbar.trace_grants[1] = 0;
    begin
      int run = 0;
      int runs = 0;
      for (int k = 0; k < xbar.grant_trace[1].size(); k++) begin
        if (xbar.grant_trace[1][k].vl == 3) begin
          run++;
          if (run > 1) fail("port 1 granted two high-priority packets in a row with HIGH_LIMIT 0");
        end else begin
          run = 0;
          runs++;
        end
      end
      if (runs < 5) fail("port 1 made too few grants with HIGH_LIMIT 0");
    end
    drain(6000.0);
    check_counters('{0, 1, 2, 3, 4}, '{CNT_TX_PKTS});
  endtask

  // Register kinds through the ring
  task automatic run_ring();
    logic [31:0] value;
    int status;
    bit lost;
    int count_before;
    int stored_after;
    watchdog_ns = 30000.0;
    power_up();

    // A fetch with no read since the ring reset is busy
    ring.access(CMD_FETCH, 5, ADDR_FC_INTERVAL, 0, status, value, lost);
    if (lost || status != STATUS_BUSY) fail($sformatf("first fetch at port 4 came back with status %0d", status));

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
    join
    ring.expect_read(HOP_TOP, ADDR_SCRATCH, 0, 32'hFFFFFFFF, "SCRATCH");
    ring.write(HOP_TOP, ADDR_SCRATCH, 32'hA5C3_0F96);
    ring.write(HOP_TOP, ADDR_ID, 32'h0);
    ring.write(HOP_TOP, 16'h0002, 32'h1234_5678);
    fork
      ring.expect_read(HOP_TOP, ADDR_SCRATCH, 32'hA5C3_0F96, 32'hFFFFFFFF, "SCRATCH");
      ring.expect_read(1, ADDR_RX_CREDIT + 0, {7'd0, 9'd28, 16'd0}, 32'hFFFFFFFF, "port 0 RX_CREDIT[0]");
    join
    ring.expect_read(HOP_TOP, ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    ring.expect_read(HOP_TOP, 16'h0002, 0, 32'hFFFFFFFF, "top unmapped 0x0002");

    // Port 2: configuration, tables, read-only and unmapped addresses
    note("port 2 registers");
    ring.write(3, ADDR_FC_INTERVAL, 32'hFFFF_1234);
    ring.write(3, ADDR_HIGH_LIMIT, 32'h0000_01A5);
    ring.write(3, ADDR_SL2VL_HIGH, 32'hF0123456);
    ring.write(3, ADDR_LOW_TABLE + stadel_pkg::ARB_TABLE_DEPTH - 1, 32'hFFFF_FFFF);
    ring.write(3, ADDR_HIGH_TABLE + 5, table_value(7, 200));
    ring.write(3, ADDR_LOW_TABLE + stadel_pkg::ARB_TABLE_DEPTH, 32'h0000_0321);
    ring.write(3, ADDR_REGION + 5, region_value(140, 20));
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

    // Frames back to back: the same node twice, then every node
    note("frames back to back");
    fork
      ring.access(CMD_WRITE, 4, ADDR_COUNTER + CNT_VCRC_ERR, 32'h1234, status, value, lost);
      ring.access(CMD_WRITE, 4, ADDR_COUNTER + CNT_ICRC_ERR, 32'h4321, status, value, lost);
    join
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

    // A counter write racing packet events: the written value stands and later events add to it
    note("counter write under traffic at port 5");
    partners[5].profile.enable = 1;
    partners[5].profile.vl_list = '{0, 1, 2, 3};
    partners[5].profile.pktlen_max = 20;
    partners[5].profile.dest = 5;
    #400.0;
    count_before = board.expected_counter[5][CNT_RX_PKTS];
    ring.write(6, ADDR_COUNTER + CNT_RX_PKTS, 32'h1000);
    stored_after = board.expected_counter[5][CNT_RX_PKTS];
    #200.0;
    partners[5].profile.enable = 0;
    drain(3000.0);
    ring.read(6, ADDR_COUNTER + CNT_RX_PKTS, value);
    note($sformatf("CNT_RX_PKTS read 0x%04h after the write of 0x1000; %0d packets stored after it was sent", value,
                   board.expected_counter[5][CNT_RX_PKTS] - count_before));
    if (value < 32'h1000 || value > 32'h1000 + board.expected_counter[5][CNT_RX_PKTS] - count_before) begin
      fail($sformatf("port 5 CNT_RX_PKTS is 0x%04h after a write of 0x1000", value));
    end
    if (value == 32'h1000 + board.expected_counter[5][CNT_RX_PKTS] - count_before && stored_after != count_before) begin
      note("every event during the write counted on top of it");
    end

    // A counter stops at 0xFFFF
    ring.write(7, ADDR_COUNTER + CNT_TX_PKTS, 32'hFFFE);
    board.expected_counter[6][CNT_TX_PKTS] = 16'hFFFE;
    xbar.inject[6].enable = 1;
    xbar.inject[6].sl_list = '{2};
    xbar.inject[6].limit = 3;
    while (partners[6].tx_data_packets < 3) #50.0;
    ring.expect_read(7, ADDR_COUNTER + CNT_TX_PKTS, 32'hFFFF, 32'hFFFFFFFF, "port 6 CNT_TX_PKTS at its top");
    drain(2000.0);
  endtask

  // Each reset alone in mid-traffic, the stepped RX releases, and all resets together
  int busy_before = 0;

  task automatic run_resets();
    int status;
    logic [31:0] value;
    bit lost;
    watchdog_ns = 40000.0;
    power_up();
    configure_intervals(256, PORTS);
    start_traffic(10);
    #800.0;

    // RX_RST_N of port 2 alone, 100 ns, with a packet in the first cycle after it
    note("RX_RST_N2 alone");
    rx_reset_pulse(2, 100.0, 1);
    #600.0;

    // Releases stepped through the RX/core phase pattern, all ports at once
    note("RX releases stepped over 32 ns");
    for (int round = 0; round < 4; round++) begin
      rx_release_sweep(round);
      #300.0;
    end

    // RING_RST_N alone, with frames in flight, and a frame in the first ring cycle after it
    note("RING_RST_N alone");
    fork
      ring.read(3, ADDR_FC_INTERVAL, value);
      ring.read(4, ADDR_FC_INTERVAL, value);
    join_none
    #30.0;
    ring.allow_loss = 1;
    ring_rst_n = 0;
    #90.0;
    @(posedge ring_clk);
    #0.1;
    fork
      ring.access(CMD_READ, 5, ADDR_FC_INTERVAL, 0, status, value, lost);
    join_none
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1;
    #400.0;
    ring.allow_loss = 0;
    ring.access(CMD_FETCH, 6, ADDR_FC_INTERVAL, 0, status, value, lost);
    if (lost || status != STATUS_BUSY) begin
      fail($sformatf("a fetch after the ring reset came back with status %0d", status));
    end
    ring.expect_read(6, ADDR_FC_INTERVAL, 256, 32'hFFFFFFFF, "port 5 FC_INTERVAL kept over the ring reset");
    #300.0;

    // CORE_RST_N alone: idle outputs, registers back to reset values, and a ring write that comes back busy
    // during the reset and is repeated until it is taken after it
    note("CORE_RST_N alone");
    fork
      begin
        #1.0;
        busy_before = ring.busy_seen;
        ring.write(1, ADDR_FC_INTERVAL, 300);
      end
    join_none
    core_reset_pulse(100.0, 0, 0);
    ring.expect_read(2, ADDR_FC_INTERVAL, RESET_FC_INTERVAL, 32'hFFFFFFFF, "port 1 FC_INTERVAL after core reset");
    ring.expect_read(1, ADDR_FC_INTERVAL, 300, 32'hFFFFFFFF, "port 0 FC_INTERVAL written through a core reset");
    note($sformatf("the write during the reset came back busy %0d times before it was taken",
                   ring.busy_seen - busy_before));
    if (ring.busy_seen == busy_before) fail("a ring write during core reset never came back busy");
    configure_intervals(256, PORTS);
    start_traffic(10);
    #1000.0;

    // All resets together, from wherever the traffic has got to
    note("all resets together");
    #(random_range(0, 200) * 1.0);
    core_reset_pulse(100.0, 1, 1);
    ring.access(CMD_EMPTY, HOP_PASSED, 0, 0, status, value, lost);
    configure_intervals(256, PORTS);
    start_traffic(10);
    #1000.0;
    drain(8000.0);
    check_all_counters('{2});
    check_counters('{5}, '{CNT_RX_PKTS, CNT_LENGTH_ERR});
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
      "streams": run_streams('{26, 30, 34, 38, 42, 66, 0, 0}, "stream");
      "bank_balance": run_streams('{66, 70, 74, 78, 82, 86, 0, 0}, "bank");
      "errors": run_errors();
      "credit": run_credit();
      "arbitration": run_arbitration();
      "ring": run_ring();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("done, %0d errors", errors));
    $finish;
  end

endmodule
