// Stadel-LL testbench package

`timescale 1ns/1ps

package stadel_tb_pkg;
  import stadel_ref_pkg::*;

  // Run state
  string test_name = "workload";
  string broken_check = "";
  int errors = 0;
  int error_lines = 0;
  longint core_cycle = 0;
  realtime core_period = 0.88888;
  int unsigned random_state = 32'h2545F491;

  // Queues are kept in arrays of 16 per port. Verilator 5.046 loses pushes to a queue in an array whose size is
  // not a power of two, so the nine regions get 16 slots.
  localparam int SLOTS = 16;

  // Margins around a reset, for packets whose fate the specification leaves open. A port takes a start from
  // the seventh RX_CLK edge after RX_RST_N rises, and that edge lies more than six periods after the rise.
  realtime cut_before = 25.0;
  realtime rx_cut_after = 6 * 1.28;
  realtime core_cut_after = 30.0;

  function automatic void fail(string message);
    errors++;
    if (error_lines < 60) begin
      $display("[%0.3f ns] BENCH ERROR: %s", $realtime, message);
      error_lines++;
    end
  endfunction

  // CORE_RST_N is low: an offered transmit beat may be withdrawn
  bit core_reset_active = 0;

  // +trace prints every transfer the bench sees
  bit trace = 0;

  function automatic void trace_line(string message);
    if (trace) $display("[%0.3f ns] trace: %s", $realtime, message);
  endfunction

  function automatic string good_or_bad(bit bad);
    if (bad) return "bad";
    return "good";
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Turn one check's expectation wrong once, to show that the check can fail
  int broken_uses = 0;

  function automatic bit breaking(string name, int on_use = 3);
    if (broken_check != name) return 0;
    broken_uses++;
    return broken_uses == on_use;
  endfunction

  // Random numbers, the same sequence in every simulator
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  typedef enum int {ITEM_DATA, ITEM_LINK, ITEM_STRAY_END, ITEM_FAULT} item_kind_t;
  typedef enum int {OUT_STORE, OUT_DROP_VL, OUT_DROP_FULL, OUT_DISCARD} outcome_t;
  typedef enum int {CERTAIN, UNCERTAIN, VOID} certainty_t;
  typedef enum int {READY_PATTERN, READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_t;

  // One reset pulse seen by a port's receive path
  typedef struct {
    bit core;
    realtime fall;
    realtime rise;
  } reset_window_t;

  // Something the PCS partner puts on the receive link
  class rx_item;
    item_kind_t kind = ITEM_DATA;
    int port = 0;
    byte_array_t body;
    int lanes = 0;
    bit bad_end = 0;
    bit cut = 0;
    int start_lane = -1;
    bit obey_credit = 1;
    bit force_start = 0;

    // Masks of a lane that breaks the receive rules
    bit fault_dstart = 0;
    bit fault_lstart = 0;
    bit fault_gend = 0;
    bit fault_bend = 0;
    bit fault_counted = 0;

    // Link packet fields, built when the packet goes out
    int fc_vl = -1;
    int fc_op = OP_NORMAL;
    bit fc_corrupt = 0;
    bit fc_fixed = 0;

    // Data packet fields
    int vl = 0;
    int credit_vl = -1;
    int sl = 0;
    int dlid = 0;
    int pktlen = 0;
    int blocks = 0;
    int region = 0;
    int dest = 0;
    bit charge = 0;
    outcome_t outcome = OUT_STORE;
    int counter = -1;
    bit bad = 0;
    byte_array_t image;
    int known = 0;
    bit prepared = 0;
    int bank = -1;
    bit preposted = 0;
    bit posted = 0;
    bit bank_guessed = 0;
    bit forward = 1;
    longint serial = 0;

    // Stamps and observations
    realtime t_first = -1;
    realtime t_last = -1;
    realtime t_desc = -1;
    realtime t_first_word = -1;
    realtime t_first_request = -1;
    realtime t_status = -1;
    bit latency_held = 0;
    bit bank_wrong = 0;
    int first_word_idle = 0;
    bit seen_desc = 0;
    bit seen_status = 0;
    bit status_bad = 0;
    int words_issued = 0;
    bit read_done = 0;
    bit completed = 0;
    longint first_offer_cycle = -1;
    longint first_request_cycle = -1;
    certainty_t fate = CERTAIN;
    byte_array_t read_bytes;
  endclass

  // Idle beats inside a packet's first word
  // +break=idle_count drops the count of every packet, to show that the budget misses without it.
  function automatic int first_word_idle(rx_item item);
    if (broken_check == "idle_count") return 0;
    return item.first_word_idle;
  endfunction

  // First beat to first word: 11 core cycles and two RX_CLK cycles, one more for each idle beat
  function automatic realtime first_word_budget(rx_item item);
    return 11 * core_period + (2 + first_word_idle(item)) * 1.28;
  endfunction

  // A packet that the crossbar sends to a transmit port
  class tx_packet;
    int port = 0;
    int tag = -1;
    int vl = 0;
    int sl = 0;
    int pktlen = 0;
    int words = 0;
    byte_array_t data;
    bit bad = 0;
    byte_array_t expected;
    bit granted = 0;
    longint grant_cycle = 0;
    int beats_sent = 0;
    longint last_beat_cycle = -1;
    int status_lag = 0;
    bit protocol_error = 0;
    bit full_queue = 0;
    longint offer_cycle = -1;
    bit optional = 0;
    bit forgotten = 0;
    int pause_word = -1;
    int pause_cycles = 0;
    bit status_early = 0;
  endclass

  // Receive traffic of one port
  class traffic_profile;
    bit enable = 0;
    int vl_list[$];
    int pktlen_min = MIN_PKTLEN;
    int pktlen_max = MAX_PKTLEN;
    int short_percent = 30;
    int grh_percent = 20;
    int raw_percent = 10;
    int fixed_pktlen = 0;
    int fixed_lnh = -1;
    int dest = -1;
    int gap_percent = 0;
    int vl15_percent;
    bit forward = 1;
  endclass

  // Transmit traffic that the crossbar adds for one port
  class inject_profile;
    bit enable = 0;
    int sl_list[$];
    int pktlen_min = MIN_PKTLEN;
    int pktlen_max = 64;
    int bad_percent = 0;
    int waiting_max = 12;
    int limit = -1;
    int sl_pktlen[16] = '{default: 0};
  endclass

  // Expectations that the partners and the crossbar both use
  class scoreboard;
    int region_first[PORTS][REGIONS];
    int region_blocks[PORTS][REGIONS];
    int fc_interval[PORTS];
    int expected_counter[PORTS][COUNTERS];
    int either_count[PORTS][COUNTERS];
    rx_item expect_q[PORTS][SLOTS][$];
    reset_window_t reset_log[PORTS][$];
    longint serial_next[PORTS];
    int vl15_inflight[PORTS];
    typedef struct {
      longint due;
      int port;
      int blocks;
    } release_t;
    release_t vl15_releases[$];

    // Mix of the data packets sent
    longint sent_packets = 0;
    int sent_min_bytes = 1 << 20;
    int sent_max_bytes = 0;
    longint sent_global = 0;
    longint sent_raw = 0;
    longint sent_vl15 = 0;

    function void count_sent(rx_item item);
      int length = item.body.size();
      sent_packets++;
      if (length < sent_min_bytes) sent_min_bytes = length;
      if (length > sent_max_bytes) sent_max_bytes = length;
      if (field_lnh(item.body) == LNH_GLOBAL) sent_global++;
      if (field_lnh(item.body) < LNH_LOCAL) sent_raw++;
      if (item.vl == 15) sent_vl15++;
    endfunction

    function new();
      for (int p = 0; p < PORTS; p++) begin
        serial_next[p] = 0;
        vl15_inflight[p] = 0;
      end
      reset_registers();
    endfunction

    function void reset_registers();
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < REGIONS; r++) begin
          region_first[p][r] = reset_region_first(r);
          region_blocks[p][r] = reset_region_blocks(r);
        end
        fc_interval[p] = RESET_FC_INTERVAL;
        for (int c = 0; c < COUNTERS; c++) begin
          expected_counter[p][c] = 0;
          either_count[p][c] = 0;
        end
      end
    endfunction

    function void count_event(int port, int counter);
      if (counter < 0) return;
      if (expected_counter[port][counter] < COUNTER_MAX) expected_counter[port][counter]++;
    endfunction

    // One count in a bad packet's own counter or in CNT_LENGTH_ERR, whichever the reset left it
    function void count_either(int port, int counter);
      either_count[port][counter]++;
    endfunction

    function void flush();
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < REGIONS; r++) expect_q[p][r].delete();
        vl15_inflight[p] = 0;
      end
      vl15_releases.delete();
    endfunction

    // Fate of a packet against the resets around it
    // A packet is judged again at each use, since a reset can come after its descriptor
    function certainty_t fate_of(rx_item item);
      certainty_t fate = item.fate;
      for (int k = 0; k < reset_log[item.port].size(); k++) begin
        reset_window_t window = reset_log[item.port][k];
        realtime after = window.core ? core_cut_after : rx_cut_after;
        if (item.t_first > window.fall + 8.0 && item.t_first < window.rise) return VOID;
        if (item.t_first <= window.fall + 8.0 && (item.t_last < 0 || item.t_last >= window.fall - cut_before)) begin
          fate = UNCERTAIN;
        end
        if (item.t_first >= window.rise && item.t_first <= window.rise + after) fate = UNCERTAIN;
      end
      return fate;
    endfunction

    // A reset can cut a packet only if the packet was still open in the port when the reset fell. One whose status
    // left before the fall was whole, and one that started after a release is stored whole or not at all.
    function bit reset_may_cut(rx_item item);
      for (int k = 0; k < reset_log[item.port].size(); k++) begin
        reset_window_t window = reset_log[item.port][k];
        if (item.t_first > window.fall + 8.0) continue;
        if (item.t_last >= 0 && item.t_last < window.fall - cut_before) continue;
        if (item.seen_status && item.t_status < window.fall) continue;
        return 1;
      end
      return 0;
    endfunction

    // Expectation of a data packet as it starts on the link
    function void prepare_data(rx_item item);
      int body_bytes = item.body.size();
      receive_verdict_t verdict;
      item.prepared = 1;
      item.lanes = body_bytes / 2;
      item.vl = field_vl(item.body);
      item.sl = field_sl(item.body);
      item.dlid = field_dlid(item.body);
      item.pktlen = field_pktlen(item.body);
      item.blocks = blocks_of_pktlen(item.pktlen);
      item.region = region_of_vl(item.vl);
      item.dest = item.dlid & 7;
      if (item.credit_vl < 0) item.credit_vl = item.vl;
      item.charge = item.credit_vl < 8 && pktlen_legal(item.pktlen);
      if (item.outcome == OUT_DISCARD) return;

      // A protocol error that cuts a packet before its first word is complete drops it with no count of its own;
      // the error's one CNT_LENGTH_ERR is charged to the packet here, since the lane that cuts it counts nothing
      if (item.cut && body_bytes < WORD_BYTES) begin
        item.outcome = OUT_DISCARD;
        item.counter = CNT_LENGTH_ERR;
        return;
      end
      if (body_bytes < RUNT_BYTES && !item.cut) begin
        item.outcome = OUT_DISCARD;
        item.counter = CNT_LENGTH_ERR;
        return;
      end
      if (item.region < 0 || !pktlen_legal(item.pktlen) || region_blocks[item.port][item.region] == 0) begin
        item.outcome = OUT_DROP_VL;
        item.counter = CNT_DROP_VL;
        return;
      end
      if (item.outcome == OUT_DROP_FULL) begin
        item.counter = CNT_DROP_FULL;
        return;
      end
      verdict = stadel_packet::verdict(item.body, body_bytes, item.bad_end, item.cut);
      item.bad = verdict.bad;
      item.counter = verdict.counter;
      item.known = verdict.known_bytes;
      item.image = new[verdict.stored_bytes];
      for (int k = 0; k < item.known; k++) item.image[k] = item.body[k];
    endfunction

    function rx_item new_item(int port, byte_array_t body);
      rx_item item = new();
      item.port = port;
      item.body = body;
      item.serial = serial_next[port];
      serial_next[port]++;
      return item;
    endfunction

    // Packet whose DLID names its destination port and carries a serial number
    function byte_array_t routed_packet(int port, int vl, int sl, int lnh, int pktlen, int dest);
      int dlid = ((int'(serial_next[port]) & 16'h1FFF) << 3) | (dest & 7);
      return stadel_packet::make(vl, sl, lnh, dlid, 16'h0100 + port, pktlen, random_word());
    endfunction

    // Packets that a reset made void or left open are forgotten
    function void drop_uncertain();
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < REGIONS; r++) begin
          rx_item keep[$];
          for (int k = 0; k < expect_q[p][r].size(); k++) begin
            if (fate_of(expect_q[p][r][k]) == CERTAIN) keep.push_back(expect_q[p][r][k]);
          end
          expect_q[p][r] = keep;
        end
      end
    endfunction

    // Room in VL15 returns once the port has had time to free it
    function void vl15_freed(int port, int blocks);
      release_t entry;
      entry.due = core_cycle + 64;
      entry.port = port;
      entry.blocks = blocks;
      vl15_releases.push_back(entry);
    endfunction

    function void vl15_edge();
      while (vl15_releases.size() != 0 && vl15_releases[0].due <= core_cycle) begin
        vl15_inflight[vl15_releases[0].port] -= vl15_releases[0].blocks;
        void'(vl15_releases.pop_front());
      end
    endfunction
  endclass

  scoreboard board;

  typedef class crossbar_model;
  crossbar_model xbar;

  // PCS partner of one port: receive-link source and transmit-link sink, with its own credit state
  class pcs_partner;
    int port = 0;

    // Toward our receive path
    traffic_profile profile;
    rx_item directed[$];
    rx_item links[$];
    rx_item candidate[REGIONS];
    int round_robin = 0;
    int fctbs_sent[8];
    int credit_limit[8];
    bit credit_known[8];
    int fctbs_offset = 0;
    bit muted = 0;
    bit silent = 0;
    bit fc_hold[8];
    bit fc_flood[8];
    bit in_order = 0;
    bit no_gaps = 0;
    bit links_held = 0;
    longint fccl_sent_cycle[8];
    longint fc_first_sent[8];
    longint fccl_wrap_cycle[8];
    rx_item current;
    int offset = 0;
    bit follow_cut = 0;
    bit fault_in_beat = 0;
    rx_item beat_first[$];
    rx_item beat_last[$];
    logic out_valid = 0;
    logic [255:0] out_data = '0;
    logic [15:0] out_dstart = '0;
    logic [15:0] out_lstart = '0;
    logic [15:0] out_gend = '0;
    logic [15:0] out_bend = '0;

    // From our transmit path
    int abr[8];
    int free_blocks[8];
    int capacity[8];
    int fccl_sent[8];
    int rx_blocks[8];
    int rx_started[16];
    int release_delay = 0;
    bit release_hold = 0;
    int fc_ignore[8];
    int fc_threshold = 1024;
    longint fc_period = 8192;
    longint fc_last[8];
    bit fc_auto = 1;
    bit fc_check_fctbs = 1;
    typedef struct {
      longint due;
      int vl;
      int blocks;
    } release_t;
    release_t releases[$];

    // Transmit sink state
    ready_mode_t ready_mode = READY_PATTERN;
    int ready_percent = 70;
    int ready_accumulator = 0;
    logic ready_next = 0;
    logic ready_now = 0;
    bit held_valid = 0;
    logic [255:0] held_data = '0;
    logic [63:0] held_masks = '0;
    byte_array_t open_data;
    int open_data_count = 0;
    byte_array_t open_link;
    int open_link_lanes = 0;
    bit data_open = 0;
    bit link_open = 0;
    int fc_sequence = 0;
    longint first_fc_cycle = -1;
    int tx_data_packets = 0;
    int tx_data_vl[16];
    tx_packet sink_expect[16][$];
    bit quiet_fc_seen[8];
    int quiet_fc_fccl[8];

    // Every flow-control packet from our port: the last one per VL, and the FCCL floor
    longint fc_seen_cycle[8];
    int fc_seen_fccl[8];
    int fc_seen_fctbs[8];
    int fc_count[8];
    int fc_changes[8];
    int fccl_floor[8];
    bit fccl_floor_off[8];
    longint fccl_settle_until[8];

    // Rates, and where the receive link's lanes went in the window
    bit window_open = 0;
    longint rx_window_bytes = 0;
    longint tx_window_bits = 0;
    longint rx_window_bits = 0;
    longint rx_wire_bytes = 0;
    longint rx_idle_lanes = 0;
    longint rx_link_lanes = 0;
    longint tx_idle_lanes = 0;
    longint tx_ready_unused = 0;
    longint tx_starved = 0;
    longint reads_moved = 0;
    longint reads_waiting = 0;

    // Lanes on which packets of each kind ended or started, both directions
    logic [15:0] rx_good_end_lanes = '0;
    logic [15:0] rx_bad_end_lanes = '0;
    logic [15:0] rx_link_start_lanes = '0;
    logic [15:0] tx_good_end_lanes = '0;
    logic [15:0] tx_bad_end_lanes = '0;
    logic [15:0] tx_link_start_lanes = '0;

    function new(int index);
      port = index;
      profile = new();
      for (int v = 0; v < 8; v++) begin
        capacity[v] = 2048;
        quiet_fc_seen[v] = 0;
        quiet_fc_fccl[v] = 0;
        fc_hold[v] = 0;
        fc_flood[v] = 0;
        fc_ignore[v] = 0;
        fccl_floor_off[v] = 0;
        fc_count[v] = 0;
        fc_changes[v] = 0;
      end
      for (int v = 0; v < 16; v++) begin
        tx_data_vl[v] = 0;
        rx_started[v] = 0;
      end
      link_reset();
      out_valid = 0;
      out_data = '0;
      out_dstart = '0;
      out_lstart = '0;
      out_gend = '0;
      out_bend = '0;
      ready_next = 0;
      ready_now = 0;
    endfunction

    // Restart both directions of the link, as after a link-up
    function void link_reset();
      for (int v = 0; v < 8; v++) begin
        fctbs_sent[v] = fctbs_offset;
        credit_limit[v] = 0;
        credit_known[v] = 0;
        abr[v] = 0;
        free_blocks[v] = capacity[v];
        fccl_sent[v] = 0;
        fccl_sent_cycle[v] = -1;
        fc_first_sent[v] = -1;
        fccl_wrap_cycle[v] = -1;
        rx_blocks[v] = 0;
        fc_seen_cycle[v] = -1;
        fccl_settle_until[v] = 0;
        fc_last[v] = core_cycle;
      end
      releases.delete();
      links.delete();
      for (int r = 0; r < REGIONS; r++) candidate[r] = null;
      fc_sequence = 0;
      first_fc_cycle = -1;
      sink_reset();
    endfunction

    function void sink_reset();
      data_open = 0;
      link_open = 0;
      held_valid = 0;
      for (int v = 0; v < 16; v++) sink_expect[v].delete();
    endfunction

    function void set_capacity(int vl, int blocks);
      free_blocks[vl] += blocks - capacity[vl];
      capacity[vl] = blocks;
    endfunction

    function int fccl_now(int vl);
      return credit_fccl(abr[vl], free_blocks[vl]);
    endfunction

    // A region write may lower FCCL, so the floor restarts once the write has settled
    function void region_written(int vl, int cycles);
      if (vl < 8) fccl_settle_until[vl] = core_cycle + cycles;
    endfunction

    // A flow-control packet for our receive path, filled in when it goes out
    function rx_item fc_item(int vl, bit corrupt = 0, int op = OP_NORMAL);
      rx_item item = new();
      item.kind = ITEM_LINK;
      item.port = port;
      item.fc_vl = vl;
      item.fc_corrupt = corrupt;
      item.fc_op = op;
      item.lanes = 3;
      if (!corrupt) fc_last[vl] = core_cycle;
      if (corrupt) board.count_event(port, CNT_LINK_ERR);
      return item;
    endfunction

    function void send_fc(int vl, bit corrupt = 0, int op = OP_NORMAL);
      links.push_back(fc_item(vl, corrupt, op));
    endfunction

    // Fill in a flow-control packet from the counters at the moment it is placed on the link
    function void build_link(rx_item item);
      int fccl;
      if (item.fc_fixed) return;
      fccl = fccl_now(item.fc_vl);
      item.body = stadel_packet::make_link(item.fc_op, fctbs_sent[item.fc_vl], item.fc_vl, fccl, item.fc_corrupt);
      if (item.fc_corrupt) return;
      if (fccl < fccl_sent[item.fc_vl] && fccl_wrap_cycle[item.fc_vl] < 0) fccl_wrap_cycle[item.fc_vl] = core_cycle;
      if (fc_first_sent[item.fc_vl] < 0) fc_first_sent[item.fc_vl] = core_cycle;
      fccl_sent[item.fc_vl] = fccl;
      fccl_sent_cycle[item.fc_vl] = core_cycle;
    endfunction

    function void send_fc_round(int op = OP_NORMAL);
      for (int v = 0; v < 8; v++) send_fc(v, 0, op);
    endfunction

    // Queue a link packet with fixed fields, which the port must discard
    function void send_link_raw(int op, int fctbs, int vl, int fccl, bit corrupt);
      rx_item item = new();
      item.kind = ITEM_LINK;
      item.port = port;
      item.fc_fixed = 1;
      item.body = stadel_packet::make_link(op, fctbs, vl, fccl, corrupt);
      item.lanes = 3;
      links.push_back(item);
      board.count_event(port, CNT_LINK_ERR);
    endfunction

    function bit credit_ok(rx_item item);
      if (!item.prepared) board.prepare_data(item);
      if (!item.charge || !item.obey_credit) return 1;
      return credit_known[item.credit_vl] &&
             credit_allows(credit_limit[item.credit_vl], fctbs_sent[item.credit_vl], item.blocks);
    endfunction

    function bit vl15_room(rx_item item);
      if (!item.prepared) board.prepare_data(item);
      if (item.vl != 15 || !item.obey_credit || item.outcome != OUT_STORE) return 1;
      return board.vl15_inflight[port] + item.blocks <= board.region_blocks[port][8];
    endfunction

    // Generate the next packet of the profile for one region
    function rx_item generate_packet(int region);
      int vl = vl_of_region(region);
      int room = board.region_blocks[port][region];
      int pktlen = 0;
      int lnh = 0;
      int max_pktlen = 0;
      rx_item item;
      max_pktlen = (room * BLOCK_BYTES - 2) / 4;
      if (max_pktlen > profile.pktlen_max) max_pktlen = profile.pktlen_max;
      if (vl == 15 && max_pktlen > 70) max_pktlen = 70;
      if (profile.fixed_pktlen != 0) begin
        pktlen = profile.fixed_pktlen;
      end else if (random_percent(profile.short_percent)) begin
        pktlen = random_range(MIN_PKTLEN, 16);
      end else begin
        pktlen = random_range(profile.pktlen_min, max_pktlen);
      end
      if (pktlen > max_pktlen) pktlen = max_pktlen;
      if (profile.fixed_lnh >= 0) begin
        lnh = profile.fixed_lnh;
      end else if (random_percent(profile.grh_percent)) begin
        lnh = LNH_GLOBAL;
      end else if (random_percent(profile.raw_percent)) begin
        lnh = LNH_RAW;
      end else begin
        lnh = LNH_LOCAL;
      end
      if (lnh == LNH_GLOBAL && pktlen < 16) lnh = LNH_LOCAL;
      item = board.new_item(port, board.routed_packet(port, vl, vl, lnh, pktlen,
                                                      (profile.dest >= 0) ? profile.dest : (port + 1) % PORTS));
      item.forward = profile.forward;
      return item;
    endfunction

    // Choose what starts on this lane
    function rx_item pick(int lane, int data_starts, int link_starts);
      rx_item item;
      if (links.size() != 0 && link_starts < 6 && !follow_cut && !fault_in_beat && !links_held &&
          !(in_order && directed.size() != 0)) begin
        item = links.pop_front();
        build_link(item);
        return item;
      end

      // Directed items go out in order, links among them; a forced start may break the two-start rule
      if (directed.size() != 0) begin
        item = directed[0];
        if (item.start_lane >= 0 && item.start_lane != lane) return null;
        if (item.kind == ITEM_DATA && data_starts >= 2 && !item.force_start) return null;
        if (item.kind == ITEM_LINK && link_starts >= 6) return null;
        if (item.kind == ITEM_DATA && (!credit_ok(item) || !vl15_room(item)) && !follow_cut) return null;
        void'(directed.pop_front());
        follow_cut = 0;
        if (item.kind == ITEM_LINK) build_link(item);
        return item;
      end
      if (data_starts >= 2) return null;
      if (!profile.enable || muted) return null;
      if (profile.vl15_percent != 0 && candidate[8] == null && random_percent(profile.vl15_percent)) begin
        candidate[8] = generate_packet(8);
      end
      if (candidate[8] != null && vl15_room(candidate[8])) begin
        item = candidate[8];
        candidate[8] = null;
        return item;
      end
      for (int step = 0; step < profile.vl_list.size(); step++) begin
        int index = (round_robin + step) % profile.vl_list.size();
        int region = region_of_vl(profile.vl_list[index]);
        if (candidate[region] == null) candidate[region] = generate_packet(region);
        if (credit_ok(candidate[region])) begin
          item = candidate[region];
          candidate[region] = null;
          round_robin = (index + 1) % profile.vl_list.size();
          return item;
        end
      end
      return null;
    endfunction

    // A data packet starts: charge credit and record what the port must do with it
    function void on_start(rx_item item);
      if (!item.prepared) board.prepare_data(item);
      if (item.charge) fctbs_sent[item.credit_vl] = credit_add(fctbs_sent[item.credit_vl], item.blocks);
      if (item.vl >= 0 && item.vl < 16) rx_started[item.vl]++;
      if (item.vl == 15 && item.outcome == OUT_STORE) board.vl15_inflight[port] += item.blocks;
      if (item.outcome == OUT_STORE) begin
        board.count_sent(item);
        board.expect_q[port][item.region].push_back(item);
      end else begin
        board.count_event(port, item.counter);
      end
      if (item.preposted && !item.posted) xbar.prepost(item);
    endfunction

    // Build the beat that the port samples at the next RX_CLK edge
    function void rx_edge(realtime now);
      int data_starts = 0;
      int link_starts = 0;
      foreach (beat_first[k]) beat_first[k].t_first = now;
      foreach (beat_last[k]) beat_last[k].t_last = now;
      beat_first.delete();
      beat_last.delete();
      out_valid = 0;
      out_data = '0;
      out_dstart = '0;
      out_lstart = '0;
      out_gend = '0;
      out_bend = '0;
      fault_in_beat = 0;

      // A beat with pcs_rx_valid low carries nothing, so give it random lanes and masks
      if (!no_gaps && profile.gap_percent != 0 && random_percent(profile.gap_percent)) begin
        for (int k = 0; k < 8; k++) out_data[32*k +: 32] = random_word();
        {out_dstart, out_lstart} = random_word();
        {out_gend, out_bend} = random_word();

        // Count the beat against a data packet whose first word is still open
        if (current != null && current.kind == ITEM_DATA && offset < WORD_BYTES / 2) current.first_word_idle++;
        return;
      end
      out_valid = 1;
      for (int v = 0; v < 8; v++) begin
        bit pending = 0;
        if (!fc_flood[v]) continue;
        foreach (links[k]) if (links[k].fc_vl == v) pending = 1;
        if (!pending) send_fc(v);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (current == null) begin
          current = pick(lane, data_starts, link_starts);
          if (current == null) begin
            if (window_open) rx_idle_lanes++;
            continue;
          end
          offset = 0;
          beat_first.push_back(current);
          if (current.kind == ITEM_STRAY_END) begin
            out_gend[lane] = 1;
            beat_last.push_back(current);
            current = null;
            break;
          end

          // The port discards this lane and every later one of the beat, starts included
          if (current.kind == ITEM_FAULT) begin
            out_dstart[lane] = current.fault_dstart;
            out_lstart[lane] = current.fault_lstart;
            out_gend[lane] = current.fault_gend;
            out_bend[lane] = current.fault_bend;
            data_starts += current.fault_dstart;
            link_starts += current.fault_lstart;
            if (current.fault_counted) board.count_event(port, CNT_LENGTH_ERR);
            fault_in_beat = 1;
            follow_cut = 1;
            beat_last.push_back(current);
            current = null;
            continue;
          end
          if (current.kind == ITEM_DATA) begin
            if (fault_in_beat) begin
              if (!current.prepared) board.prepare_data(current);
              current.outcome = OUT_DISCARD;
              current.counter = -1;
            end
            out_dstart[lane] = 1;
            data_starts++;
            on_start(current);
          end else begin
            out_lstart[lane] = 1;
            link_starts++;
            if (!fault_in_beat) rx_link_start_lanes[lane] = 1;
          end
        end
        if (window_open && current.kind == ITEM_LINK) rx_link_lanes++;
        if (window_open) rx_window_bits += 16;
        if (window_open && current.kind == ITEM_DATA && current.outcome == OUT_STORE) rx_wire_bytes += 2;
        out_data[16*lane +: 16] = {current.body[2*offset + 1], current.body[2*offset]};
        offset++;
        if (offset == current.lanes) begin
          if (current.kind == ITEM_DATA && !current.cut) begin
            if (current.bad_end) out_bend[lane] = 1;
            else out_gend[lane] = 1;
            if (current.outcome == OUT_STORE && current.bad_end) rx_bad_end_lanes[lane] = 1;
            if (current.outcome == OUT_STORE && !current.bad_end) rx_good_end_lanes[lane] = 1;
          end
          if (current.kind == ITEM_DATA && current.cut) follow_cut = 1;
          beat_last.push_back(current);
          current = null;
        end
      end
    endfunction

    // PCS ready for the next core cycle; the pattern takes one beat per 1.28 ns of simulated time
    function void ready_edge(int period_ps);
      case (ready_mode)
        READY_ALWAYS: ready_next = 1;
        READY_NEVER: ready_next = 0;
        READY_RANDOM: ready_next = random_percent(ready_percent);
        default: begin
          ready_accumulator += period_ps;
          if (ready_accumulator >= 1280) begin
            ready_accumulator -= 1280;
            ready_next = 1;
          end else begin
            ready_next = 0;
          end
        end
      endcase
    endfunction

    // Partner's buffer drains, and its flow-control policy
    function void partner_edge();
      while (!release_hold && releases.size() != 0 && releases[0].due <= core_cycle) begin
        free_blocks[releases[0].vl] += releases[0].blocks;
        void'(releases.pop_front());
      end
      if (!fc_auto || silent) return;
      for (int v = 0; v < 8; v++) begin
        bit pending = 0;
        int threshold = (capacity[v] / 4 < fc_threshold) ? capacity[v] / 4 + 1 : fc_threshold;
        int gain = (fccl_now(v) - fccl_sent[v]) & 4095;
        int room = (fccl_sent[v] - abr[v]) & 4095;
        if (fc_hold[v]) continue;
        foreach (links[k]) if (links[k].fc_vl == v) pending = 1;
        if (pending) continue;
        if (gain >= threshold || (gain != 0 && room < 80 && core_cycle - fc_last[v] >= 200) ||
            core_cycle - fc_last[v] >= fc_period) begin
          send_fc(v);
        end
      end
    endfunction

    // One beat taken by the PCS from our transmit path
    function void tx_beat(logic [255:0] data, logic [15:0] dstart, logic [15:0] lstart, logic [15:0] gend,
                          logic [15:0] bend);
      int data_starts = 0;
      int link_starts = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [15:0] value = data[16*lane +: 16];
        bit d = dstart[lane];
        bit l = lstart[lane];
        bit g = gend[lane];
        bit b = bend[lane];
        data_starts += d;
        link_starts += l;
        if (d && l) fail($sformatf("port %0d transmit lane %0d starts a data and a link packet", port, lane));
        if (link_open) begin
          if (d || l || g || b) begin
            fail($sformatf("port %0d transmit lane %0d has a mask inside a link packet", port, lane));
          end
          open_link[2*open_link_lanes] = value[7:0];
          open_link[2*open_link_lanes + 1] = value[15:8];
          open_link_lanes++;
          if (window_open) tx_window_bits += 16;
          if (open_link_lanes == 3) begin
            link_open = 0;
            link_done();
          end
        end else if (data_open) begin
          if (d || l) fail($sformatf("port %0d transmit lane %0d starts a packet inside a data packet", port, lane));
          append_data(value);
          if (window_open) tx_window_bits += 16;
          if (g || b) begin
            if (g && b) fail($sformatf("port %0d transmit lane %0d has a good and a bad end", port, lane));
            if (b) tx_bad_end_lanes[lane] = 1;
            else tx_good_end_lanes[lane] = 1;
            data_open = 0;
            data_done(b);
          end
        end else begin
          if (g || b) fail($sformatf("port %0d transmit lane %0d ends a packet that is not open", port, lane));
          if (d) begin
            data_open = 1;
            open_data_count = 0;
            open_data = new[4300];
            append_data(value);
            if (window_open) tx_window_bits += 16;
          end else if (l) begin
            tx_link_start_lanes[lane] = 1;
            link_open = 1;
            open_link = new[LINK_BYTES];
            open_link[0] = value[7:0];
            open_link[1] = value[15:8];
            open_link_lanes = 1;
            if (window_open) tx_window_bits += 16;
          end else begin
            if (window_open) tx_idle_lanes++;
            if (value != 0) fail($sformatf("port %0d transmit idle lane %0d carries 0x%04h", port, lane, value));
          end
        end
      end
      if (data_starts > 2) fail($sformatf("port %0d transmit beat has %0d data starts", port, data_starts));
      if (link_starts > 6) fail($sformatf("port %0d transmit beat has %0d link starts", port, link_starts));
    endfunction

    function void append_data(logic [15:0] value);
      if (open_data_count + 2 > open_data.size()) begin
        fail($sformatf("port %0d transmit data packet runs past 4,226 bytes", port));
        data_open = 0;
        return;
      end
      open_data[open_data_count] = value[7:0];
      open_data[open_data_count + 1] = value[15:8];
      open_data_count += 2;
    endfunction

    // A whole data packet arrived at the far end
    function void data_done(bit bad);
      byte_array_t image;
      tx_packet expected;
      int vl = 0;
      int blocks = 0;
      image = new[open_data_count];
      foreach (image[k]) image[k] = open_data[k];
      tx_data_packets++;
      if (xbar.in_flight[port] > 0) xbar.in_flight[port]--;
      trace_line($sformatf("port %0d transmitted %0d bytes, %s end", port, image.size(), good_or_bad(bad)));
      board.count_event(port, CNT_TX_PKTS);
      vl = field_vl(image);
      tx_data_vl[vl]++;
      if (sink_expect[vl].size() == 0) begin
        fail($sformatf("port %0d sent an unexpected packet on VL%0d (%0d bytes, DLID 0x%04h)", port, vl,
                       image.size(), field_dlid(image)));
        return;
      end
      expected = sink_expect[vl].pop_front();
      if (image.size() != expected.expected.size()) begin
        fail($sformatf("port %0d VL%0d packet tag %0d is %0d bytes, expected %0d", port, vl, expected.tag,
                       image.size(), expected.expected.size()));
      end else begin
        for (int k = 0; k < image.size(); k++) begin
          byte unsigned want = expected.expected[k];
          if (k == 9 && breaking("tx_byte")) want = want ^ 8'h10;
          if (image[k] != want) begin
            fail($sformatf("port %0d VL%0d packet tag %0d byte %0d is 0x%02h, expected 0x%02h", port, vl,
                           expected.tag, k, image[k], want));
            break;
          end
        end
      end
      begin
        bit want_bad = expected.bad ^ breaking("tx_end");
        if (bad != want_bad) begin
          fail($sformatf("port %0d VL%0d packet tag %0d ends %s, expected %s", port, vl, expected.tag,
                         good_or_bad(bad), good_or_bad(want_bad)));
        end
      end

      // Far-end credit and buffer
      if (vl < 8) begin
        int limit = fccl_sent[vl];
        blocks = blocks_of_bytes(image.size());
        if (breaking("credit")) limit = abr[vl];
        if (!credit_allows(limit, abr[vl], blocks)) begin
          fail($sformatf("port %0d sent %0d blocks on VL%0d beyond its credit (FCCL %0d, received %0d)", port,
                         blocks, vl, limit, abr[vl]));
        end
        abr[vl] = credit_add(abr[vl], blocks);
        rx_blocks[vl] = credit_add(rx_blocks[vl], blocks);
        free_blocks[vl] -= blocks;
        if (breaking("overrun")) free_blocks[vl] = -1;
        if (free_blocks[vl] < 0) begin
          fail($sformatf("port %0d overran the far end's VL%0d buffer by %0d blocks", port, vl, -free_blocks[vl]));
          free_blocks[vl] += blocks;
        end else begin
          release_t entry;
          entry.due = core_cycle + release_delay;
          entry.vl = vl;
          entry.blocks = blocks;
          releases.push_back(entry);
        end
      end else if (vl != 15) begin
        fail($sformatf("port %0d sent a data packet on VL%0d", port, vl));
      end
    endfunction

    // A flow-control packet from our port
    function void link_done();
      link_fields_t fields = stadel_packet::parse_link(open_link);
      int want_fctbs = 0;
      trace_line($sformatf("port %0d transmitted flow control VL%0d FCTBS %0d FCCL %0d", port, fields.vl, fields.fctbs,
                           fields.fccl));
      if (!fields.good) begin
        fail($sformatf("port %0d sent a bad link packet %02h%02h%02h%02h%02h%02h", port, open_link[0],
                       open_link[1], open_link[2], open_link[3], open_link[4], open_link[5]));
        return;
      end
      if (first_fc_cycle < 0) first_fc_cycle = core_cycle;
      if (fields.vl != fc_sequence) begin
        fail($sformatf("port %0d flow-control round out of order: VL%0d after VL%0d", port, fields.vl,
                       (fc_sequence + 7) % 8));
      end
      fc_sequence = (fields.vl + 1) % 8;

      // A packet lost on the wire: this far end never sees it
      if (fc_ignore[fields.vl] > 0) begin
        fc_ignore[fields.vl]--;
        trace_line($sformatf("port %0d flow control VL%0d lost on the wire", port, fields.vl));
        return;
      end

      // FCCL never falls once this far end's own first flow-control packet has landed, except after a region
      // write
      if (fc_seen_cycle[fields.vl] >= 0 && fields.fccl != fc_seen_fccl[fields.vl]) fc_changes[fields.vl]++;
      if (!fccl_floor_off[fields.vl] && fc_first_sent[fields.vl] >= 0 &&
          fc_seen_cycle[fields.vl] > fc_first_sent[fields.vl] + 100 &&
          fc_seen_cycle[fields.vl] > fccl_settle_until[fields.vl]) begin
        int rise = (fields.fccl - fccl_floor[fields.vl]) & (CREDIT_MODULUS - 1);
        if (breaking("fccl_falls")) rise = CREDIT_MODULUS - 1;
        if (rise >= CREDIT_WINDOW) begin
          fail($sformatf("port %0d FCCL of VL%0d fell from %0d to %0d", port, fields.vl, fccl_floor[fields.vl],
                         fields.fccl));
        end
      end
      fccl_floor[fields.vl] = fields.fccl;
      fc_seen_cycle[fields.vl] = core_cycle;
      fc_seen_fccl[fields.vl] = fields.fccl;
      fc_seen_fctbs[fields.vl] = fields.fctbs;
      fc_count[fields.vl]++;
      want_fctbs = abr[fields.vl];
      if (breaking("fctbs")) want_fctbs = credit_add(want_fctbs, 1);
      if (fc_check_fctbs && fields.fctbs != want_fctbs) begin
        fail($sformatf("port %0d FCTBS of VL%0d is %0d, but %0d blocks arrived before it", port, fields.vl,
                       fields.fctbs, want_fctbs));
      end
      abr[fields.vl] = fields.fctbs;
      credit_limit[fields.vl] = fields.fccl;
      credit_known[fields.vl] = 1;
      quiet_fc_seen[fields.vl] = 1;
      quiet_fc_fccl[fields.vl] = fields.fccl;
    endfunction

    // Transmit pins sampled at a core clock edge
    function void tx_edge(logic valid, logic [255:0] data, logic [15:0] dstart, logic [15:0] lstart,
                          logic [15:0] gend, logic [15:0] bend);
      logic [63:0] masks = {dstart, lstart, gend, bend};
      if (core_reset_active) held_valid = 0;
      if (held_valid) begin
        if (!valid || data != held_data || masks != held_masks) begin
          fail($sformatf("port %0d changed an offered transmit beat before it moved", port));
        end
      end
      held_valid = valid && !ready_now;
      held_data = data;
      held_masks = masks;
      if (valid && ready_now) tx_beat(data, dstart, lstart, gend, bend);
      if (!valid && ready_now && window_open) tx_ready_unused++;
    endfunction
  endclass

  pcs_partner partners[PORTS];

  // Crossbar: reads each receive buffer, routes packets and feeds each transmit port
  class crossbar_model;
    rx_item issue_q[PORTS][SLOTS][$];
    rx_item status_wait[PORTS][SLOTS][$];
    bit read_stall[PORTS][REGIONS];
    bit read_enable[PORTS];
    int read_round_robin[PORTS];
    typedef struct {
      rx_item item;
      int word;
      bit last;
      bit aliased;
      longint moved;
    } read_request_t;
    read_request_t pending_reads[PORTS][$];
    bit request_valid[PORTS];
    read_request_t request[PORTS];

    realtime latency_max = 0;
    realtime latency_min = 1.0e9;
    int latency_count = 0;
    int latency_unheld = 0;
    int latency_idle_max = 0;
    realtime latency_net_max = 0;
    realtime status_delay_max = 0;

    // Bank of the next packet's first word: opposite the last word written on any VL
    int next_bank[PORTS];
    bit bank_check = 0;

    tx_packet waiting[PORTS][16][$];
    tx_packet by_tag[PORTS][TAGS];
    tx_packet ungranted[PORTS][16][$];
    tx_packet beat_q[PORTS][$];
    tx_packet status_q[PORTS][$];
    int descriptor_credit[PORTS][16];
    int beat_credit[PORTS];
    bit protocol_descriptor_request[PORTS];
    bit protocol_descriptor_open[PORTS];
    longint grants[PORTS];
    longint grant_blocks[PORTS][16];
    longint last_grant_cycle[PORTS];
    int last_grant_vl[PORTS];
    longint back_to_back[PORTS];
    logic [63:0] sl2vl_seen[PORTS];
    bit forward_enable = 1;
    bit beat_hold[PORTS];
    bit vl15_alias[PORTS];
    int in_flight[PORTS];
    int in_flight_max[PORTS];
    int stray_grants[PORTS];
    int granted_fctbs[PORTS][8];
    longint fctbs_wrap_cycle[PORTS][8];
    bit full_queue_request[PORTS];
    int full_queue_vl[PORTS];
    tx_packet full_queue_packet[PORTS];
    longint sl2vl_change_cycle[PORTS][$];
    realtime sl2vl_change_time[PORTS][$];
    logic [63:0] sl2vl_change_value[PORTS][$];
    inject_profile inject[PORTS];
    int injected[PORTS];
    int status_lag_max = 3;
    int early_status_percent = 20;

    // Grant trace for the arbitration checks
    typedef struct {
      longint cycle;
      int vl;
      int blocks;
      int queued_min;
    } grant_record_t;
    grant_record_t grant_trace[PORTS][$];
    bit trace_grants[PORTS];

    // Next drives of the crossbar pins
    logic drive_rd_valid[PORTS];
    logic [3:0] drive_rd_vl[PORTS];
    logic drive_rd_last[PORTS];
    logic drive_rd_bank[PORTS];
    logic drive_txd_valid[PORTS];
    logic [3:0] drive_txd_vl[PORTS];
    logic [10:0] drive_txd_pktlen[PORTS];
    logic [5:0] drive_txd_tag[PORTS];
    logic drive_txb_valid[PORTS];
    logic [255:0] drive_txb_data[PORTS];
    logic drive_txb_last[PORTS];
    logic drive_txs_valid[PORTS];
    logic drive_txs_bad[PORTS];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        inject[p] = new();
        read_enable[p] = 1;
        read_round_robin[p] = 0;
        grants[p] = 0;
        back_to_back[p] = 0;
        injected[p] = 0;
        trace_grants[p] = 0;
        last_grant_vl[p] = 0;
        beat_hold[p] = 0;
        vl15_alias[p] = 0;
        in_flight_max[p] = 0;
        stray_grants[p] = 0;
        full_queue_packet[p] = null;
        for (int r = 0; r < REGIONS; r++) read_stall[p][r] = 0;
        for (int v = 0; v < 16; v++) grant_blocks[p][v] = 0;
      end
      reset();
    endfunction

    // Core reset: everything in flight is gone and the credits start again
    function void reset();
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < REGIONS; r++) begin
          issue_q[p][r].delete();
          status_wait[p][r].delete();
        end
        pending_reads[p].delete();
        request_valid[p] = 0;
        for (int v = 0; v < 16; v++) begin
          waiting[p][v].delete();
          ungranted[p][v].delete();
          descriptor_credit[p][v] = (v < 8 || v == 15) ? TXQ_DEPTH : 0;
        end
        for (int t = 0; t < TAGS; t++) by_tag[p][t] = null;
        beat_q[p].delete();
        status_q[p].delete();
        beat_credit[p] = TXD_DEPTH;
        protocol_descriptor_request[p] = 0;
        protocol_descriptor_open[p] = 0;
        full_queue_request[p] = 0;
        in_flight[p] = 0;
        for (int v = 0; v < 8; v++) begin
          granted_fctbs[p][v] = 0;
          fctbs_wrap_cycle[p][v] = -1;
        end
        drive_rd_valid[p] = 0;
        drive_rd_vl[p] = 0;
        drive_rd_last[p] = 0;
        drive_rd_bank[p] = 0;
        next_bank[p] = -1;
        drive_txd_valid[p] = 0;
        drive_txd_vl[p] = 0;
        drive_txd_pktlen[p] = 0;
        drive_txd_tag[p] = 0;
        drive_txb_valid[p] = 0;
        drive_txb_data[p] = '0;
        drive_txb_last[p] = 0;
        drive_txs_valid[p] = 0;
        drive_txs_bad[p] = 0;
        last_grant_cycle[p] = -10;
        sl2vl_seen[p] = {RESET_SL2VL_HIGH, RESET_SL2VL_LOW};
      end
    endfunction

    // The crossbar knows this packet is coming and posts its reads ahead of it, with the bank that the port's
    // alternation gives; without a known bank it waits for the descriptor
    function void prepost(rx_item item);
      if (next_bank[item.port] < 0) begin
        item.preposted = 0;
        return;
      end
      item.bank = next_bank[item.port];
      item.read_bytes = new[words_of_pktlen(item.pktlen) * WORD_BYTES];
      issue_q[item.port][item.region].push_back(item);
    endfunction

    // Post the reads of a packet that has not arrived yet, on a bank that the specification does not give
    function void post_guess(rx_item item, int bank);
      if (!item.prepared) board.prepare_data(item);
      item.preposted = 1;
      item.posted = 1;
      item.bank_guessed = 1;
      item.bank = bank;
      item.read_bytes = new[words_of_pktlen(item.pktlen) * WORD_BYTES];
      issue_q[item.port][item.region].push_back(item);
    endfunction

    function void handle_descriptor(int port, int vl, int sl, int dlid, int pktlen, int bank);
      int region = region_of_vl(vl);
      int found = -1;
      rx_item item;
      trace_line($sformatf("port %0d descriptor VL%0d SL%0d DLID 0x%04h PktLen %0d bank %0d", port, vl, sl, dlid,
                           pktlen, bank));
      if (region < 0) begin
        fail($sformatf("port %0d descriptor on VL%0d", port, vl));
        return;
      end
      for (int k = 0; k < board.expect_q[port][region].size(); k++) begin
        if (board.expect_q[port][region][k].dlid == dlid) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("port %0d descriptor VL%0d DLID 0x%04h PktLen %0d matches no packet sent", port, vl, dlid,
                       pktlen));
        return;
      end
      for (int k = 0; k < found; k++) begin
        item = board.expect_q[port][region].pop_front();
        if (board.fate_of(item) == CERTAIN) begin
          fail($sformatf("port %0d VL%0d packet DLID 0x%04h (%0d bytes, first beat at %0.3f ns) was never stored", port,
                         item.vl, item.dlid, item.image.size(), item.t_first));
        end
      end
      item = board.expect_q[port][region].pop_front();
      item.fate = board.fate_of(item);
      if (item.fate == VOID) begin
        for (int k = 0; k < board.reset_log[port].size(); k++) begin
          note($sformatf("port %0d reset %s %0.3f to %0.3f", port,
                         board.reset_log[port][k].core ? string'("core") : string'("rx"),
                         board.reset_log[port][k].fall, board.reset_log[port][k].rise));
        end
        fail($sformatf("port %0d stored packet DLID 0x%04h that started at %0.3f while its port was in reset", port,
                       dlid, item.t_first));
      end
      begin
        int want_pktlen = item.pktlen + (breaking("rx_desc") ? 1 : 0);
        if (sl != item.sl || pktlen != want_pktlen) begin
          fail($sformatf("port %0d descriptor DLID 0x%04h has SL %0d PktLen %0d, expected SL %0d PktLen %0d", port,
                         dlid, sl, pktlen, item.sl, want_pktlen));
        end
      end
      if (bank_check && next_bank[port] >= 0 && bank != next_bank[port]) begin
        fail($sformatf("port %0d DLID 0x%04h starts in bank %0d, not opposite the last word written", port, dlid,
                       bank));
      end
      if (item.preposted && item.bank_guessed && bank != item.bank) begin
        note($sformatf("port %0d DLID 0x%04h starts in bank %0d; its reads were posted for bank %0d, so its data is not checked",
                       port, dlid, bank, item.bank));
        item.known = 0;
        item.bank_wrong = 1;
      end else if (item.preposted && bank != item.bank) begin
        fail($sformatf("port %0d DLID 0x%04h starts in bank %0d; its reads were posted for bank %0d", port, dlid, bank,
                       item.bank));
      end
      next_bank[port] = bank ^ (words_of_pktlen(pktlen) & 1);
      item.bank = bank;
      item.seen_desc = 1;
      item.t_desc = $realtime;
      if (!item.preposted) begin
        item.read_bytes = new[words_of_pktlen(item.pktlen) * WORD_BYTES];
        issue_q[port][region].push_back(item);
      end
      status_wait[port][region].push_back(item);
    endfunction

    // A packet read whole, with its status: check it and route it to its transmit port
    function void complete_item(rx_item item);
      int port = item.port;
      tx_packet packet;
      if (item.completed || !item.read_done || !item.seen_status) return;
      item.completed = 1;
      board.count_event(port, CNT_RX_PKTS);
      if (board.fate_of(item) == CERTAIN) begin
        bit want_bad = item.bad ^ breaking("rx_status");
        if (item.status_bad != want_bad) begin
          fail($sformatf("port %0d packet DLID 0x%04h status %s, expected %s", port, item.dlid,
                         good_or_bad(item.status_bad), good_or_bad(want_bad)));
        end
        if (item.status_bad) board.count_event(port, item.counter);
      end else if (!board.reset_may_cut(item)) begin
        // Stored whole near a reset: its status and counter are its own, and its data is checked here
        bit want_bad = item.bad ^ breaking("whole_near_reset", 1);
        if (item.status_bad != want_bad) begin
          fail($sformatf("port %0d packet DLID 0x%04h, stored whole near a reset, status %s, expected %s", port,
                         item.dlid, good_or_bad(item.status_bad), good_or_bad(want_bad)));
        end
        if (item.status_bad) board.count_event(port, item.counter);
        for (int k = 0; k < item.known; k++) begin
          if (item.read_bytes[k] != item.image[k]) begin
            fail($sformatf("port %0d packet DLID 0x%04h, stored whole near a reset, byte %0d is 0x%02h, expected 0x%02h",
                           port, item.dlid, k, item.read_bytes[k], item.image[k]));
            break;
          end
        end
      end else if (item.status_bad) begin
        // Cut by the reset it counts as a length error, and whole in its own counter
        if (item.bad && item.counter != CNT_LENGTH_ERR) board.count_either(port, item.counter);
        else board.count_event(port, CNT_LENGTH_ERR);
      end else begin
        bit sent_bad = item.bad;
        if (breaking("bad_near_reset", 1)) sent_bad = 1;
        if (sent_bad) begin
          fail($sformatf("port %0d packet DLID 0x%04h near a reset was sent bad but is marked good", port, item.dlid));
        end
        for (int k = 0; k < item.image.size(); k++) begin
          if (item.read_bytes[k] != item.body[k]) begin
            fail($sformatf("port %0d packet DLID 0x%04h near a reset is marked good but byte %0d differs", port,
                           item.dlid, k));
            break;
          end
        end
      end
      if (!forward_enable || !item.forward) return;
      packet = new();
      packet.port = item.dest;
      packet.sl = item.sl;
      packet.pktlen = item.pktlen;
      packet.words = words_of_pktlen(item.pktlen);
      packet.data = item.read_bytes;
      for (int k = bytes_of_pktlen(item.pktlen); k < packet.data.size(); k++) packet.data[k] = 8'(random_word());
      packet.bad = item.status_bad;
      packet.vl = sl2vl_seen[packet.port][4*item.sl +: 4];
      waiting[packet.port][packet.vl].push_back(packet);
    endfunction

    function void handle_status(int port, int vl, bit bad);
      int region = region_of_vl(vl);
      rx_item item;
      trace_line($sformatf("port %0d status VL%0d %s", port, vl, good_or_bad(bad)));
      if (region < 0 || status_wait[port][region].size() == 0) begin
        fail($sformatf("port %0d status for VL%0d with no packet waiting for one", port, vl));
        return;
      end
      item = status_wait[port][region].pop_front();
      item.seen_status = 1;
      item.t_status = $realtime;
      item.status_bad = bad;
      if (board.fate_of(item) == CERTAIN && item.t_last > 0) begin
        realtime delay = $realtime - item.t_last;
        if (delay > status_delay_max) status_delay_max = delay;
        if (delay > 2 * 1.28 + 16 * core_period + 0.01) begin
          fail($sformatf("port %0d status of DLID 0x%04h came %0.2f ns after its last beat", port, item.dlid, delay));
        end
      end
      complete_item(item);
    endfunction

    // First beat at the PCS pins to first word at the crossbar pins, for a packet whose read waits for it
    // The budget holds only while the read is already waiting, so a read that moved after the first beat's
    // bank write could have happened is a bench fault, not a latency.
    function void check_latency(int port, rx_item item);
      realtime budget = first_word_budget(item);
      realtime latency = $realtime - item.t_first;
      int idle = first_word_idle(item);
      if (item.t_first <= 0 || item.t_first_request < 0 || item.t_first_request > item.t_first + 4 * core_period) begin
        fail($sformatf("bench: the read of port %0d DLID 0x%04h was not waiting when its first beat arrived", port,
                       item.dlid));
        return;
      end
      if (item.bank_wrong) begin
        note($sformatf("port %0d DLID 0x%04h was read from a wrongly guessed bank, so its latency is not held", port,
                       item.dlid));
        latency_unheld++;
        return;
      end
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (idle > latency_idle_max) latency_idle_max = idle;
      if (latency - idle * 1.28 > latency_net_max) latency_net_max = latency - idle * 1.28;
      latency_count++;
      if (latency > budget || breaking("latency", 5)) begin
        fail($sformatf("port %0d packet DLID 0x%04h (VL%0d, PktLen %0d, start lane %0d) took %0.2f ns from its first beat at %0.3f ns to its first word at the crossbar, %0d idle beat%s inside the first word, budget %0.2f ns",
                       port, item.dlid, item.vl, item.pktlen, item.start_lane, latency, item.t_first, idle,
                       (idle == 1) ? "" : "s", budget));
      end
    endfunction

    function void handle_read_data(int port, logic [255:0] data);
      read_request_t entry;
      rx_item item;
      if (pending_reads[port].size() == 0) begin
        fail($sformatf("port %0d returned read data with no request", port));
        return;
      end
      entry = pending_reads[port].pop_front();
      item = entry.item;
      trace_line($sformatf("port %0d read data DLID 0x%04h word %0d", port, item.dlid, entry.word));
      if (core_cycle - entry.moved < 3) begin
        fail($sformatf("port %0d returned read data %0d cycles after the request", port, core_cycle - entry.moved));
      end
      for (int k = 0; k < WORD_BYTES; k++) item.read_bytes[WORD_BYTES*entry.word + k] = data[8*k +: 8];
      if (entry.word == 0) begin
        item.t_first_word = $realtime;
        if (!item.seen_desc) begin
          fail($sformatf("port %0d returned the first word of DLID 0x%04h before its descriptor", port, item.dlid));
        end
        if (item.latency_held) check_latency(port, item);
      end
      if (board.fate_of(item) == CERTAIN) begin
        for (int k = 0; k < WORD_BYTES; k++) begin
          int index = WORD_BYTES * entry.word + k;
          byte unsigned want;
          if (index >= item.known) break;
          want = item.image[index];
          if (index == 3 && breaking("rx_word")) want = want ^ 8'h01;
          if (index == 3 && entry.aliased && breaking("alias", 1)) want = want ^ 8'h02;
          if (data[8*k +: 8] != want) begin
            fail($sformatf("port %0d packet DLID 0x%04h word %0d byte %0d is 0x%02h, expected 0x%02h", port,
                           item.dlid, entry.word, k, data[8*k +: 8], want));
            break;
          end
        end
      end
      if (partners[port].window_open) begin
        int remaining = bytes_of_pktlen(item.pktlen) - WORD_BYTES * entry.word;
        partners[port].rx_window_bytes += (remaining < WORD_BYTES) ? remaining : WORD_BYTES;
      end
      if (entry.last) begin
        item.read_done = 1;
        complete_item(item);
      end
    endfunction

    // Receive side at a core clock edge
    function void rx_edge(int port, logic rxd_valid, logic [3:0] rxd_vl, logic [3:0] rxd_sl, logic [15:0] rxd_dlid,
                          logic [10:0] rxd_pktlen, logic rxd_bank, logic rxs_valid, logic [3:0] rxs_vl, logic rxs_bad,
                          logic rd_ready, logic rdata_valid, logic [255:0] rdata);
      if (rxd_valid) handle_descriptor(port, rxd_vl, rxd_sl, rxd_dlid, rxd_pktlen, rxd_bank);
      if (rxs_valid) handle_status(port, rxs_vl, rxs_bad);
      if (rdata_valid) handle_read_data(port, rdata);

      // Request handshake
      if (partners[port].window_open && request_valid[port]) begin
        if (rd_ready) partners[port].reads_moved++;
        else partners[port].reads_waiting++;
      end
      if (request_valid[port] && rd_ready) begin
        trace_line($sformatf("port %0d read request VL%0d word %0d%s", port, request[port].item.vl, request[port].word,
                             request[port].last ? string'(" last") : string'("")));
        request[port].moved = core_cycle;
        if (request[port].word == 0 && request[port].item.first_request_cycle < 0) begin
          request[port].item.first_request_cycle = core_cycle;
          request[port].item.t_first_request = $realtime;
        end
        pending_reads[port].push_back(request[port]);
        if (request[port].last && request[port].item.vl == 15) board.vl15_freed(port, request[port].item.blocks);
        request_valid[port] = 0;
      end

      // Choose the next request: one word of the oldest packet of a VL, VLs in turn
      if (!request_valid[port] && read_enable[port]) begin
        for (int step = 0; step < REGIONS; step++) begin
          int region = (read_round_robin[port] + step) % REGIONS;
          rx_item item;
          if (issue_q[port][region].size() == 0 || read_stall[port][region]) continue;
          item = issue_q[port][region][0];
          request[port].item = item;
          request[port].word = item.words_issued;
          request[port].last = item.words_issued == words_of_pktlen(item.pktlen) - 1;
          request[port].aliased = vl15_alias[port] && item.vl == 15;
          if (item.words_issued == 0 && item.first_offer_cycle < 0) item.first_offer_cycle = core_cycle + 1;
          item.words_issued++;
          if (request[port].last) void'(issue_q[port][region].pop_front());
          request_valid[port] = 1;
          read_round_robin[port] = (region + 1) % REGIONS;
          break;
        end
      end
      drive_rd_valid[port] = request_valid[port];
      drive_rd_vl[port] = request_valid[port] ? 4'(request[port].item.vl) : 4'd0;

      // VL8 to VL14 read VL15's region
      if (request_valid[port] && request[port].aliased) drive_rd_vl[port] = 4'(8 + (request[port].word + port) % 7);
      drive_rd_last[port] = request_valid[port] && request[port].last;
      drive_rd_bank[port] = request_valid[port] && request[port].item.bank == 1;
    endfunction

    // Packets that the crossbar adds for a transmit port
    function void inject_edge(int port);
      inject_profile profile = inject[port];
      tx_packet packet;
      int sl = 0;
      int vl = 0;
      int pktlen = 0;
      int lnh = 0;
      byte_array_t image;
      if (!profile.enable || profile.sl_list.size() == 0) return;
      if (profile.limit >= 0 && injected[port] >= profile.limit) return;
      sl = profile.sl_list[random_range(0, profile.sl_list.size() - 1)];
      vl = sl2vl_seen[port][4*sl +: 4];
      if (waiting[port][vl].size() >= profile.waiting_max) return;
      pktlen = random_range(profile.pktlen_min, profile.pktlen_max);
      if (profile.sl_pktlen[sl] != 0) pktlen = profile.sl_pktlen[sl];
      lnh = (pktlen >= 16 && random_percent(20)) ? LNH_GLOBAL : LNH_LOCAL;
      image = stadel_packet::make(random_range(0, 15), sl, lnh, 16'h8000 | (injected[port] & 16'h7FFF),
                                  16'h0200 + port, pktlen, random_word());
      packet = new();
      packet.port = port;
      packet.sl = sl;
      packet.vl = vl;
      packet.pktlen = pktlen;
      packet.words = words_of_pktlen(pktlen);
      packet.data = new[packet.words * WORD_BYTES];
      foreach (packet.data[k]) packet.data[k] = (k < image.size()) ? image[k] : 8'(random_word());
      packet.bad = random_percent(profile.bad_percent);
      waiting[port][vl].push_back(packet);
      injected[port]++;
    endfunction

    // A descriptor that the port did not take: give back its credit and tag and forget it
    function void forget(tx_packet packet);
      int port = packet.port;
      if (packet.forgotten) return;
      packet.forgotten = 1;
      for (int k = 0; k < ungranted[port][packet.vl].size(); k++) begin
        if (ungranted[port][packet.vl][k] == packet) begin
          ungranted[port][packet.vl].delete(k);
          break;
        end
      end
      for (int k = 0; k < partners[port].sink_expect[packet.vl].size(); k++) begin
        if (partners[port].sink_expect[packet.vl][k] == packet) begin
          partners[port].sink_expect[packet.vl].delete(k);
          break;
        end
      end
      if (packet.tag >= 0) by_tag[port][packet.tag] = null;
      descriptor_credit[port][packet.vl]++;
    endfunction

    function int free_tag(int port);
      for (int t = 0; t < TAGS; t++) if (by_tag[port][t] == null) return t;
      return -1;
    endfunction

    // Transmit side at a core clock edge
    function void tx_edge(int port, logic [63:0] sl2vl, logic credit_valid, logic [3:0] credit_vl,
                          logic grant_valid, logic [5:0] grant_tag, logic beat_credit_return);
      tx_packet packet;
      int tag = 0;
      if (sl2vl !== sl2vl_seen[port]) begin
        sl2vl_change_cycle[port].push_back(core_cycle);
        sl2vl_change_time[port].push_back($realtime);
        sl2vl_change_value[port].push_back(sl2vl);
      end
      sl2vl_seen[port] = sl2vl;

      // Descriptor credit back
      if (credit_valid) begin
        if (credit_vl >= 8 && credit_vl != 15) begin
          if (!protocol_descriptor_open[port]) begin
            fail($sformatf("port %0d returned descriptor credit on VL%0d", port, credit_vl));
          end
          protocol_descriptor_open[port] = 0;
          for (int t = 0; t < TAGS; t++) begin
            if (by_tag[port][t] != null && by_tag[port][t].protocol_error && !by_tag[port][t].full_queue) begin
              by_tag[port][t] = null;
            end
          end
        end else begin
          descriptor_credit[port][credit_vl]++;
          if (descriptor_credit[port][credit_vl] > TXQ_DEPTH) begin
            fail($sformatf("port %0d returned more than %0d descriptor credits on VL%0d", port, TXQ_DEPTH,
                           credit_vl));
          end
        end
      end

      // Grants
      if (grant_valid) begin
        trace_line($sformatf("port %0d grant tag %0d", port, grant_tag));
        packet = by_tag[port][grant_tag];
        if (packet == null || packet.granted) begin
          stray_grants[port]++;
          fail($sformatf("port %0d granted tag %0d, which is not queued", port, grant_tag));
        end else if (packet.full_queue) begin
          fail($sformatf("port %0d granted tag %0d, a descriptor that arrived for a full VL%0d queue", port, grant_tag,
                         packet.vl));
        end else if (packet.protocol_error) begin
          fail($sformatf("port %0d granted tag %0d, a descriptor on VL%0d", port, grant_tag, packet.vl));
        end else begin
          // A descriptor that the port was free to ignore, still queued ahead of the granted one, was ignored
          while (ungranted[port][packet.vl].size() != 0 && ungranted[port][packet.vl][0] != packet &&
                 ungranted[port][packet.vl][0].optional) begin
            forget(ungranted[port][packet.vl][0]);
          end
          if (ungranted[port][packet.vl].size() == 0 || ungranted[port][packet.vl][0] != packet) begin
            fail($sformatf("port %0d granted tag %0d out of order on VL%0d", port, grant_tag, packet.vl));
            for (int k = 0; k < ungranted[port][packet.vl].size(); k++) begin
              if (ungranted[port][packet.vl][k] == packet) begin
                ungranted[port][packet.vl].delete(k);
                break;
              end
            end
          end else begin
            void'(ungranted[port][packet.vl].pop_front());
          end
          packet.granted = 1;
          packet.grant_cycle = core_cycle;

          // The grant must fit the last FCCL that the far end had placed on the link, the most that the port can
          // know of
          if (packet.vl < 8) begin
            int blocks = blocks_of_pktlen(packet.pktlen);
            int limit = partners[port].fccl_sent[packet.vl];
            if (breaking("grant_limit")) limit = granted_fctbs[port][packet.vl];
            if (!credit_allows(limit, granted_fctbs[port][packet.vl], blocks)) begin
              fail($sformatf("port %0d granted %0d blocks on VL%0d at FCTBS %0d, beyond the far end's FCCL %0d", port,
                             blocks, packet.vl, granted_fctbs[port][packet.vl], limit));
            end
            if (granted_fctbs[port][packet.vl] + blocks >= CREDIT_MODULUS && fctbs_wrap_cycle[port][packet.vl] < 0) begin
              fctbs_wrap_cycle[port][packet.vl] = core_cycle;
            end
            granted_fctbs[port][packet.vl] = credit_add(granted_fctbs[port][packet.vl], blocks);
          end

          // At most 16 granted packets have not yet left on the link
          in_flight[port]++;
          if (in_flight[port] > in_flight_max[port]) in_flight_max[port] = in_flight[port];
          if (in_flight[port] > 16 || breaking("in_flight")) begin
            fail($sformatf("port %0d has %0d granted packets that have not left on the link", port, in_flight[port]));
          end
          beat_q[port].push_back(packet);
          status_q[port].push_back(packet);
          grants[port]++;
          grant_blocks[port][packet.vl] += blocks_of_pktlen(packet.pktlen);
          if (last_grant_cycle[port] == core_cycle - 1 && last_grant_vl[port] == packet.vl) back_to_back[port]++;
          last_grant_cycle[port] = core_cycle;
          last_grant_vl[port] = packet.vl;
          if (trace_grants[port]) begin
            grant_record_t record;
            record.cycle = core_cycle;
            record.vl = packet.vl;
            record.blocks = blocks_of_pktlen(packet.pktlen);
            record.queued_min = 99;
            for (int v = 0; v < 4; v++) begin
              if (ungranted[port][v].size() < record.queued_min) record.queued_min = ungranted[port][v].size();
            end
            grant_trace[port].push_back(record);
          end
        end
      end

      // Beat credit back
      if (beat_credit_return) begin
        beat_credit[port]++;
        if (beat_credit[port] > TXD_DEPTH) fail($sformatf("port %0d returned more than %0d beat credits", port,
                                                           TXD_DEPTH));
      end

      inject_edge(port);
      if (partners[port].window_open && beat_q[port].size() == 0) begin
        bit none = 1;
        for (int v = 0; v < 16; v++) if (waiting[port][v].size() != 0 || ungranted[port][v].size() != 0) none = 0;
        if (none) partners[port].tx_starved++;
      end

      // Next descriptor
      drive_txd_valid[port] = 0;
      tag = free_tag(port);
      if (full_queue_request[port] && tag >= 0) begin
        packet = new();
        packet.port = port;
        packet.vl = full_queue_vl[port];
        packet.pktlen = 6;
        packet.tag = tag;
        packet.protocol_error = 1;
        packet.full_queue = 1;
        by_tag[port][tag] = packet;
        full_queue_packet[port] = packet;
        drive_txd_valid[port] = 1;
        drive_txd_vl[port] = 4'(packet.vl);
        drive_txd_pktlen[port] = 6;
        drive_txd_tag[port] = 6'(tag);
        full_queue_request[port] = 0;
      end else if (protocol_descriptor_request[port] && tag >= 0) begin
        packet = new();
        packet.port = port;
        packet.vl = 9;
        packet.pktlen = 6;
        packet.tag = tag;
        packet.protocol_error = 1;
        by_tag[port][tag] = packet;
        drive_txd_valid[port] = 1;
        drive_txd_vl[port] = 9;
        drive_txd_pktlen[port] = 6;
        drive_txd_tag[port] = 6'(tag);
        protocol_descriptor_request[port] = 0;
        protocol_descriptor_open[port] = 1;
      end else if (tag >= 0) begin
        for (int v = 0; v < 16; v++) begin
          if (waiting[port][v].size() == 0 || descriptor_credit[port][v] == 0) continue;
          packet = waiting[port][v].pop_front();
          packet.tag = tag;
          packet.expected = stadel_packet::transmit_image(packet.data, packet.pktlen, packet.vl);
          packet.status_lag = random_percent(early_status_percent) ? -1 : random_range(0, status_lag_max);
          if (packet.status_early) packet.status_lag = -1;
          by_tag[port][tag] = packet;
          descriptor_credit[port][v]--;
          ungranted[port][v].push_back(packet);
          partners[port].sink_expect[v].push_back(packet);
          packet.offer_cycle = core_cycle + 1;
          drive_txd_valid[port] = 1;
          drive_txd_vl[port] = 4'(v);
          drive_txd_pktlen[port] = 11'(packet.pktlen);
          drive_txd_tag[port] = 6'(tag);
          break;
        end
      end

      // Next beat
      drive_txb_valid[port] = 0;
      drive_txb_last[port] = 0;
      if (beat_q[port].size() != 0 && beat_credit[port] > 0 && !beat_hold[port] &&
          beat_q[port][0].beats_sent == beat_q[port][0].pause_word && beat_q[port][0].pause_cycles > 0) begin
        // Leave cycles without a beat before one word, as cut-through forwarding of a source port's words may
        beat_q[port][0].pause_cycles--;
      end else if (beat_q[port].size() != 0 && beat_credit[port] > 0 && !beat_hold[port]) begin
        packet = beat_q[port][0];
        for (int k = 0; k < WORD_BYTES; k++) begin
          drive_txb_data[port][8*k +: 8] = packet.data[WORD_BYTES*packet.beats_sent + k];
        end
        drive_txb_valid[port] = 1;
        drive_txb_last[port] = packet.beats_sent == packet.words - 1;
        beat_credit[port]--;
        packet.beats_sent++;
        if (drive_txb_last[port]) begin
          packet.last_beat_cycle = core_cycle + 1;
          void'(beat_q[port].pop_front());
        end
      end

      // Next status, in grant order
      drive_txs_valid[port] = 0;
      if (status_q[port].size() != 0) begin
        packet = status_q[port][0];
        if (packet.grant_cycle < core_cycle + 1 &&
            (packet.status_lag < 0 ||
             (packet.last_beat_cycle >= 0 && core_cycle + 1 >= packet.last_beat_cycle + packet.status_lag))) begin
          if (packet.last_beat_cycle >= 0 && core_cycle + 1 > packet.last_beat_cycle + STATUS_DELAY_MAX) begin
            fail($sformatf("bench sent the status of port %0d tag %0d late", port, packet.tag));
          end
          drive_txs_valid[port] = 1;
          drive_txs_bad[port] = packet.bad;
          void'(status_q[port].pop_front());
          by_tag[port][packet.tag] = null;
        end
      end
    endfunction

    // Everything still owed by the port, for the drain check
    function int outstanding(bit report);
      int count = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < REGIONS; r++) begin
          for (int k = 0; k < board.expect_q[p][r].size(); k++) begin
            if (board.fate_of(board.expect_q[p][r][k]) == CERTAIN) begin
              count++;
              if (report) fail($sformatf("port %0d VL%0d packet DLID 0x%04h never stored", p, vl_of_region(r),
                                         board.expect_q[p][r][k].dlid));
            end
          end
          count += status_wait[p][r].size();
          if (report && status_wait[p][r].size() != 0) begin
            fail($sformatf("port %0d VL%0d: %0d packets never got a status", p, vl_of_region(r),
                           status_wait[p][r].size()));
          end
          for (int k = 0; k < issue_q[p][r].size(); k++) begin
            if (issue_q[p][r][k].seen_desc) count++;
          end
        end
        count += pending_reads[p].size() + request_valid[p];
        if (report && pending_reads[p].size() + request_valid[p] != 0) begin
          fail($sformatf("port %0d has read requests that were never answered", p));
        end
        for (int v = 0; v < 16; v++) begin
          count += waiting[p][v].size() + ungranted[p][v].size() + partners[p].sink_expect[v].size();
          if (report && waiting[p][v].size() != 0) begin
            fail($sformatf("port %0d VL%0d: %0d packets never got a descriptor", p, v, waiting[p][v].size()));
          end
          if (report && ungranted[p][v].size() != 0) begin
            fail($sformatf("port %0d VL%0d: %0d descriptors never granted", p, v, ungranted[p][v].size()));
          end
          if (report && partners[p].sink_expect[v].size() != 0) begin
            fail($sformatf("port %0d VL%0d: %0d packets never reached the PCS", p, v,
                           partners[p].sink_expect[v].size()));
          end
        end
        count += beat_q[p].size() + status_q[p].size() + protocol_descriptor_open[p];
        if (report && protocol_descriptor_open[p]) fail($sformatf("port %0d never credited back a VL9 descriptor", p));
      end
      return count;
    endfunction
  endclass

  // Ring master: frames go out back to back and come back after the ring's latency
  class ring_frame;
    byte unsigned sent[FRAME_BYTES];
    byte unsigned returned[FRAME_BYTES];
    longint sent_cycle = 0;
    bit done = 0;
    bit lost = 0;
    ring_frame after = null;
    int gap = 0;
  endclass

  class ring_master;
    // A fetch goes out this many RING_CLK cycles after its read request, so that it reaches the node about six
    // cycles after the request's last byte, once the access has crossed to the core and back. The top's node holds a
    // taken access a cycle longer than a port's.
    localparam int FETCH_GAP = 13;

    ring_frame send_q[$];
    ring_frame flight_q[$];
    ring_frame sending;
    int send_index = 0;
    longint ring_cycle = 0;
    int latency = -1;
    bit allow_loss = 0;
    bit hold = 0;
    int frames_lost = 0;
    int busy_seen = 0;
    int busy_hop[16] = '{default: 0};
    int retries_max = 4000;
    bit node_lock[16];
    byte unsigned collect[FRAME_BYTES];
    int collect_index = -1;
    bit listening = 0;
    logic [7:0] next_data = '0;
    logic next_frame = 0;

    function new();
      for (int hop = 0; hop < 16; hop++) node_lock[hop] = 0;
    endfunction

    // Hop field after the frame has passed the top and the eight ports
    function int hop_after_ring(int hop);
      for (int node = 0; node < PORTS + 1; node++) begin
        if (hop == 0) hop = HOP_PASSED;
        else if (hop < HOP_PASSED) hop = hop - 1;
      end
      return hop;
    endfunction

    // Compare a returned frame with what its target may change
    function void check_return(ring_frame frame);
      int cmd = frame.sent[0] >> 6;
      int hop = frame.sent[0] & 15;
      byte unsigned status = frame.returned[7];
      if (frame.returned[0] != {frame.sent[0][7:4], 4'(hop_after_ring(hop))}) begin
        fail($sformatf("ring frame byte 0 came back 0x%02h, sent 0x%02h", frame.returned[0], frame.sent[0]));
      end
      if (frame.returned[1] != frame.sent[1] || frame.returned[2] != frame.sent[2]) begin
        fail("ring frame address changed on the ring");
      end
      if (hop > PORTS || cmd == CMD_EMPTY) begin
        for (int k = 3; k < FRAME_BYTES; k++) begin
          if (frame.returned[k] != frame.sent[k]) begin
            fail($sformatf("a node changed byte %0d of a frame that was not its own", k));
            break;
          end
        end
        return;
      end
      if (status != STATUS_DONE && status != STATUS_BUSY) begin
        fail($sformatf("ring frame to hop %0d address 0x%04h came back with status 0x%02h", hop,
                       {frame.sent[1], frame.sent[2]}, status));
      end
      if (cmd != CMD_FETCH || status != STATUS_DONE) begin
        for (int k = 3; k < 7; k++) begin
          if (frame.returned[k] != frame.sent[k]) begin
            fail("ring frame data changed by a write, a request or a busy fetch");
            break;
          end
        end
      end
    endfunction

    function void lose(ring_frame frame);
      frame.lost = 1;
      frame.done = 1;
      frames_lost++;
      if (!allow_loss) fail("ring frame lost");
    endfunction

    function void frame_returned();
      ring_frame frame;
      longint start = ring_cycle - FRAME_BYTES + 1;
      while (flight_q.size() != 0 && latency >= 0 && start - flight_q[0].sent_cycle > latency) begin
        lose(flight_q.pop_front());
      end
      if (flight_q.size() == 0 || (latency >= 0 && start - flight_q[0].sent_cycle != latency)) begin
        if (!allow_loss) fail("ring returned a frame that was never sent");
        return;
      end
      frame = flight_q.pop_front();
      if (latency < 0) begin
        latency = start - frame.sent_cycle;
        note($sformatf("ring latency %0d RING_CLK cycles", latency));
      end
      foreach (collect[k]) frame.returned[k] = collect[k];
      check_return(frame);
      frame.done = 1;
    endfunction

    // Ring edge: take back returning bytes, then choose the next byte
    function void edge_sample(logic [7:0] data, logic frame_start);
      ring_cycle++;
      if (!listening) collect_index = -1;
      else if (frame_start === 1'b1) collect_index = 0;
      if (collect_index >= 0) begin
        collect[collect_index] = data;
        collect_index++;
        if (collect_index == FRAME_BYTES) begin
          collect_index = -1;
          frame_returned();
        end
      end
      while (flight_q.size() != 0 &&
             ring_cycle > flight_q[0].sent_cycle + ((latency < 0) ? 200 : latency + FRAME_BYTES + 2)) begin
        lose(flight_q.pop_front());
      end
      next_frame = 0;
      next_data = 0;

      // Keep the hold as an outer test. As a third term of the condition below it was miscompiled by the
      // simulator (Verilator 5.046), which then sent a frame every cycle.
      if (!hold) begin
        if (sending == null && send_q.size() != 0) begin
          for (int k = 0; k < send_q.size(); k++) begin
            if (!may_send(send_q[k])) continue;
            sending = send_q[k];
            send_q.delete(k);
            send_index = 0;
            sending.sent_cycle = ring_cycle + 1;
            flight_q.push_back(sending);
            break;
          end
        end
      end
      if (sending != null) begin
        next_frame = send_index == 0;
        next_data = sending.sent[send_index];
        send_index++;
        if (send_index == FRAME_BYTES) sending = null;
      end
    endfunction

    // A frame that follows another of its node waits for it, and for its gap after it
    function bit may_send(ring_frame frame);
      if (frame.after == null) return 1;
      if (frame.after.sent_cycle == 0) return 0;
      return ring_cycle + 1 >= frame.after.sent_cycle + frame.gap;
    endfunction

    function bit idle();
      return sending == null && send_q.size() == 0;
    endfunction

    function ring_frame make_frame(int cmd, int hop, int address, logic [31:0] data, logic [7:0] sent_status);
      ring_frame frame = new();
      frame.sent[0] = {2'(cmd), 2'b00, 4'(hop)};
      frame.sent[1] = 8'(address >> 8);
      frame.sent[2] = 8'(address);
      frame.sent[3] = data[31:24];
      frame.sent[4] = data[23:16];
      frame.sent[5] = data[15:8];
      frame.sent[6] = data[7:0];
      frame.sent[7] = sent_status;
      return frame;
    endfunction

    // One frame round trip, with a status byte already set if asked, and ahead of every queued frame if asked
    task access_with(input int cmd, input int hop, input int address, input logic [31:0] data,
                     input logic [7:0] sent_status, input bit front, output int status, output logic [31:0] result,
                     output bit lost, output longint sent_cycle);
      ring_frame frame = make_frame(cmd, hop, address, data, sent_status);
      if (front) send_q.push_front(frame);
      else send_q.push_back(frame);
      wait (frame.done);
      lost = frame.lost;
      status = frame.returned[7];
      result = {frame.returned[3], frame.returned[4], frame.returned[5], frame.returned[6]};
      sent_cycle = frame.sent_cycle;
    endtask

    // Two frames to one node back to back, so that the second arrives while the first access is in progress
    task access_pair(input int hop, input int cmd_a, input int address_a, input logic [31:0] data_a,
                     input logic [7:0] status_in_a, input int cmd_b, input int address_b, input logic [31:0] data_b,
                     input logic [7:0] status_in_b, output int status_a, output int status_b,
                     output logic [31:0] result_b);
      ring_frame first = make_frame(cmd_a, hop, address_a, data_a, status_in_a);
      ring_frame second = make_frame(cmd_b, hop, address_b, data_b, status_in_b);
      send_q.push_back(first);
      send_q.push_back(second);
      wait (first.done && second.done);
      status_a = first.lost ? -1 : first.returned[7];
      status_b = second.lost ? -1 : second.returned[7];
      result_b = {second.returned[3], second.returned[4], second.returned[5], second.returned[6]};
    endtask

    task access(input int cmd, input int hop, input int address, input logic [31:0] data, output int status,
                output logic [31:0] result, output bit lost);
      longint sent_cycle;
      access_with(cmd, hop, address, data, 8'h00, 0, status, result, lost, sent_cycle);
    endtask

    task lock_node(int hop);
      wait (!node_lock[hop]);
      node_lock[hop] = 1;
    endtask

    function string access_name(int cmd);
      if (cmd == CMD_WRITE) return "write";
      if (cmd == CMD_READ) return "read request";
      return "read fetch";
    endfunction

    // Repeat one frame while it comes back busy or lost
    task until_done(input int cmd, input int hop, input int address, input logic [31:0] data,
                    output logic [31:0] result, output bit ok);
      int status = 0;
      bit lost = 0;
      ok = 0;
      for (int tries = 0; tries < retries_max; tries++) begin
        access(cmd, hop, address, data, status, result, lost);
        if (!lost && status == STATUS_DONE) begin
          ok = 1;
          return;
        end
        if (!lost && status == STATUS_BUSY) begin
          busy_seen++;
          busy_hop[hop]++;
        end
      end
      fail($sformatf("ring %s to hop %0d address 0x%04h never completed",
                     access_name(cmd), hop, address));
    endtask

    // A write reaches its register within four RING_CLK cycles after the target node sends the status byte, and
    // the frame comes back PORTS + 1 - hop cycles after that
    task write(input int hop, input int address, input logic [31:0] value);
      logic [31:0] result = '0;
      bit ok = 0;
      longint settled;
      lock_node(hop);
      until_done(CMD_WRITE, hop, address, value, result, ok);
      settled = ring_cycle + 4 - (PORTS + 1 - hop);
      wait (ring_cycle >= settled);
      node_lock[hop] = 0;
    endtask

    // Count a busy frame as a repeat would
    function bit frame_ok(ring_frame frame, int hop);
      if (frame.lost) return 0;
      if (frame.returned[7] == STATUS_DONE) return 1;
      if (frame.returned[7] == STATUS_BUSY) begin
        busy_seen++;
        busy_hop[hop]++;
      end
      return 0;
    endfunction

    // Read requests with their fetches behind them, each pair after the last. A value stands only when both of its
    // frames came back done; any other address is read again one frame at a time.
    task read_list(input int hop, input int addresses[$], output logic [31:0] values[$]);
      ring_frame requests[$];
      ring_frame fetches[$];
      ring_frame previous = null;
      lock_node(hop);
      values.delete();
      foreach (addresses[k]) begin
        ring_frame request = make_frame(CMD_READ, hop, addresses[k], 32'h0, 8'h00);
        ring_frame fetch = make_frame(CMD_FETCH, hop, addresses[k], 32'h0, 8'h00);
        request.after = previous;
        fetch.after = request;
        fetch.gap = (hop == HOP_TOP) ? FETCH_GAP + 1 : FETCH_GAP;
        send_q.push_back(request);
        send_q.push_back(fetch);
        requests.push_back(request);
        fetches.push_back(fetch);
        previous = fetch;
      end
      foreach (fetches[k]) wait (requests[k].done && fetches[k].done);
      foreach (addresses[k]) begin
        logic [31:0] value = {fetches[k].returned[3], fetches[k].returned[4], fetches[k].returned[5],
                              fetches[k].returned[6]};
        bit ok = 0;
        if (frame_ok(requests[k], hop) && frame_ok(fetches[k], hop)) ok = 1;
        if (!ok) begin
          until_done(CMD_READ, hop, addresses[k], 32'h0, value, ok);
          if (ok) until_done(CMD_FETCH, hop, addresses[k], 32'h0, value, ok);
        end
        values.push_back(value);
      end
      node_lock[hop] = 0;
    endtask

    task read(input int hop, input int address, output logic [31:0] value);
      int addresses[$];
      logic [31:0] values[$];
      addresses.push_back(address);
      read_list(hop, addresses, values);
      value = values[0];
    endtask

    // Read and compare under a mask
    task expect_read(input int hop, input int address, input logic [31:0] expected, input logic [31:0] mask,
                     input string name, input string check = "", input int on_use = 1);
      logic [31:0] value = '0;
      read(hop, address, value);
      if (breaking("ring_data")) expected = expected ^ (mask & -mask);
      if (check != "" && breaking(check, on_use)) expected = expected ^ (mask & -mask);
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("ring read hop %0d address 0x%04h (%s) = 0x%08h, expected 0x%08h", hop, address, name,
                       value & mask, expected & mask));
      end
    endtask
  endclass

  ring_master ring;

  // Configuration steps through the ring, mirrored in the bench; class tasks, so that forked calls keep their own
  // arguments
  class port_setup;
    task set_region(int port, int vl, int first, int blocks);
      int region = region_of_vl(vl);
      partners[port].region_written(vl, 1 << 30);
      ring.write(port + 1, ADDR_REGION + region, region_value(first, blocks));
      partners[port].region_written(vl, 300);
      board.region_first[port][region] = first;
      board.region_blocks[port][region] = blocks;
    endtask

    task set_fc_interval(int port, int cycles);
      ring.write(port + 1, ADDR_FC_INTERVAL, cycles);
      board.fc_interval[port] = cycles;
    endtask

    // Read counters of one port and compare them with the bench's count
    // A packet that a reset may have cut counts in CNT_LENGTH_ERR or in its own counter. Both are then read, and
    // each must lie within its open counts and their excesses must add up to exactly those counts.
    task check_counters(int port, int list[$]);
      int open_total = 0;
      int excess_total = 0;
      bit all_read = 1;
      bit wanted[COUNTERS];
      int value[COUNTERS];
      for (int c = 0; c < COUNTERS; c++) begin
        wanted[c] = 0;
        open_total += board.either_count[port][c];
      end
      foreach (list[k]) wanted[list[k]] = 1;
      if (open_total != 0) begin
        bit involved = wanted[CNT_LENGTH_ERR];
        for (int c = 0; c < COUNTERS; c++) if (board.either_count[port][c] != 0 && wanted[c]) involved = 1;
        if (involved) begin
          wanted[CNT_LENGTH_ERR] = 1;
          for (int c = 0; c < COUNTERS; c++) if (board.either_count[port][c] != 0) wanted[c] = 1;
        end
      end
      begin
        int addresses[$];
        logic [31:0] words[$];
        for (int c = 0; c < COUNTERS; c++) if (wanted[c]) addresses.push_back(ADDR_COUNTER + c);
        ring.read_list(port + 1, addresses, words);
        foreach (addresses[k]) value[addresses[k] - ADDR_COUNTER] = words[k][15:0];
      end
      for (int c = 0; c < COUNTERS; c++) begin
        int expected;
        int open;
        if (!wanted[c]) continue;
        expected = board.expected_counter[port][c];
        open = (c == CNT_LENGTH_ERR) ? open_total : board.either_count[port][c];
        if (breaking("counter")) expected++;
        if (value[c] < expected || value[c] > expected + open) begin
          if (open == 0) begin
            fail($sformatf("port %0d %s reads %0d, expected %0d", port, counter_names[c], value[c], expected));
          end else begin
            fail($sformatf("port %0d %s reads %0d, expected %0d to %0d", port, counter_names[c], value[c], expected,
                           expected + open));
          end
        end
        if (c == CNT_LENGTH_ERR || board.either_count[port][c] != 0) excess_total += value[c] - expected;
      end
      for (int c = 0; c < COUNTERS; c++) if (board.either_count[port][c] != 0 && !wanted[c]) all_read = 0;
      if (open_total == 0 || !all_read) return;

      // Keep the sum test in statements of its own; the simulator (Verilator 5.046) got it wrong as one condition
      if (breaking("open_counts", 1)) excess_total++;
      if (excess_total != open_total) begin
        fail($sformatf("port %0d counted %0d packets that a reset may have cut, expected %0d", port, excess_total,
                       open_total));
      end
      note($sformatf("port %0d counted %0d of %0d packets near a reset as length errors", port,
                     value[CNT_LENGTH_ERR] - board.expected_counter[port][CNT_LENGTH_ERR], open_total));
    endtask

    // VL0 takes the first blocks of the buffer, and the VLs whose blocks it takes give them up
    task widen_vl0(int port, int blocks, int interval);
      for (int v = 1; v * 28 < blocks; v++) set_region(port, v, 28 * v, 0);
      set_region(port, 0, 0, blocks);
      if (interval != 0) set_fc_interval(port, interval);
    endtask
  endclass

  port_setup setup;

  // A fetch that must come back busy
  class ring_probe;
    task expect_fetch_busy(int hop, string name, string check, int on_use);
      int status;
      logic [31:0] value;
      bit lost;
      ring.access(CMD_FETCH, hop, ADDR_FC_INTERVAL, 0, status, value, lost);
      if (lost || status != STATUS_BUSY || breaking(check, on_use)) begin
        fail($sformatf("%s came back %s with status 0x%02h", name, lost ? "lost" : "whole", status));
      end
    endtask
  endclass

  ring_probe probe_ring;

  function automatic void bench_init();
    board = new();
    board.reset_registers();
    if (!stadel_crc::self_check()) fail("table CRCs disagree with the bit-serial definition");
    for (int p = 0; p < PORTS; p++) partners[p] = new(p);
    xbar = new();
    ring = new();
    setup = new();
    probe_ring = new();
  endfunction

endpackage
