// Port partition

module ll_port
  import stadel_pkg::*;
(
  // Clocks, resets and test
  input  logic                   CORE_CLK,
  input  logic                   RX_CLK,
  input  logic                   RING_CLK,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,
  input  logic                   RX_RST_N,
  input  logic                   scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out,

  // PCS receive
  input  logic                   pcs_rx_valid,
  input  logic [255:0]           pcs_rx_data,
  input  logic [15:0]            pcs_rx_dstart,
  input  logic [15:0]            pcs_rx_lstart,
  input  logic [15:0]            pcs_rx_gend,
  input  logic [15:0]            pcs_rx_bend,

  // PCS transmit
  output logic                   pcs_tx_valid,
  output logic [255:0]           pcs_tx_data,
  output logic [15:0]            pcs_tx_dstart,
  output logic [15:0]            pcs_tx_lstart,
  output logic [15:0]            pcs_tx_gend,
  output logic [15:0]            pcs_tx_bend,
  input  logic                   pcs_tx_ready,

  // Buffer
  output logic [1:0]             buf_wr_valid,
  output logic [15:0]            buf_wr_block,
  output logic [511:0]           buf_wr_data,
  output logic [89:0]            buf_wext,
  output logic [71:0]            buf_region_first,
  output logic [80:0]            buf_region_blocks,
  output logic [8:0]             buf_region_load,
  output logic                   buf_desc_valid,
  output logic [3:0]             buf_desc_vl,
  output logic [3:0]             buf_desc_sl,
  output logic [15:0]            buf_desc_dlid,
  output logic [10:0]            buf_desc_pktlen,
  output logic                   buf_desc_bank,
  output logic                   buf_stat_valid,
  output logic [3:0]             buf_stat_vl,
  output logic                   buf_stat_bad,
  input  logic                   buf_free_valid,
  input  logic [3:0]             buf_free_vl,

  // Crossbar transmit
  output logic [63:0]            xbar_tx_sl2vl,
  input  logic                   xbar_tx_desc_valid,
  input  logic [3:0]             xbar_tx_desc_vl,
  input  logic [10:0]            xbar_tx_desc_pktlen,
  input  logic [5:0]             xbar_tx_desc_tag,
  output logic                   xbar_tx_desc_credit_valid,
  output logic [3:0]             xbar_tx_desc_credit_vl,
  output logic                   xbar_tx_grant_valid,
  output logic [5:0]             xbar_tx_grant_tag,
  input  logic                   xbar_tx_beat_valid,
  input  logic [255:0]           xbar_tx_beat_data,
  input  logic                   xbar_tx_beat_last,
  output logic                   xbar_tx_beat_credit,
  input  logic                   xbar_tx_stat_valid,
  input  logic                   xbar_tx_stat_bad,

  // Ring
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_frame
);

  // Configuration
  logic [15:0]                  cfg_fc_interval;
  logic [7:0]                   cfg_high_limit;
  logic [63:0]                  cfg_sl2vl;
  logic [71:0]                  cfg_region_first;
  logic [80:0]                  cfg_region_blocks;
  logic [8:0]                   cfg_region_load;
  logic [ARB_TABLE_DEPTH*12-1:0] cfg_high_table;
  logic [ARB_TABLE_DEPTH*12-1:0] cfg_low_table;

  // Status and events
  logic [95:0]                  tx_cl;
  logic [95:0]                  tx_fctbs;
  logic [95:0]                  rx_abr;
  logic [71:0]                  rx_free;
  logic [1:0]                   ev_rx_pkt;
  logic [1:0]                   ev_vcrc_err;
  logic [1:0]                   ev_icrc_err;
  logic [1:0]                   ev_bad_end;
  logic [1:0]                   ev_length_err;
  logic [1:0]                   ev_drop_vl;
  logic [1:0]                   ev_drop_full;
  logic [2:0]                   ev_link_err;
  logic [1:0]                   ev_tx_pkt;

  // Receive to transmit
  logic [7:0]                   rx_cl_write;
  logic [95:0]                  rx_cl_value;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Receive input register and clock crossing
  logic         rx_side_rst_n;
  logic         in_valid;
  logic [255:0] in_data;
  logic [15:0]  in_dstart;
  logic [15:0]  in_lstart;
  logic [15:0]  in_gend;
  logic [15:0]  in_bend;
  logic         fifo_valid;
  logic         fifo_cut;
  logic [255:0] fifo_data;
  logic [15:0]  fifo_dstart;
  logic [15:0]  fifo_lstart;
  logic [15:0]  fifo_gend;
  logic [15:0]  fifo_bend;

  rx_input u_rx_input (
    .rx_clk       (RX_CLK),
    .rx_rst_n     (rx_side_rst_n),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_dstart(pcs_rx_dstart),
    .pcs_rx_lstart(pcs_rx_lstart),
    .pcs_rx_gend  (pcs_rx_gend),
    .pcs_rx_bend  (pcs_rx_bend),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_dstart    (in_dstart),
    .in_lstart    (in_lstart),
    .in_gend      (in_gend),
    .in_bend      (in_bend)
  );

  rx_fifo u_rx_fifo (
    .rx_clk        (RX_CLK),
    .core_clk      (CORE_CLK),
    .rx_rst_async_n(RX_RST_N),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .rx_side_rst_n (rx_side_rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_dstart     (in_dstart),
    .in_lstart     (in_lstart),
    .in_gend       (in_gend),
    .in_bend       (in_bend),
    .fifo_valid    (fifo_valid),
    .fifo_cut      (fifo_cut),
    .fifo_data     (fifo_data),
    .fifo_dstart   (fifo_dstart),
    .fifo_lstart   (fifo_lstart),
    .fifo_gend     (fifo_gend),
    .fifo_bend     (fifo_bend)
  );

  // Lane decode
  logic         beat_valid;
  logic [255:0] lane_data;
  logic         word0_valid;
  logic [3:0]   word0_phase;
  logic         word0_first;
  logic         word0_last;
  logic         word0_nodata;
  logic         word1_valid;
  logic [3:0]   carried_end_lane;
  logic         carried_bad_end;
  logic         carried_cut;
  logic         whole_valid;
  logic [1:0]   whole_shift;
  logic [3:0]   whole_end_lane;
  logic         whole_bad_end;
  logic [3:0]   first0_vl;
  logic [10:0]  first0_pktlen;
  logic [6:0]   first0_blocks;
  logic [3:0]   first0_region;
  logic         first0_drop_vl;
  logic         first0_drop_length;
  logic         first0_credit;
  logic [3:0]   first1_vl;
  logic [10:0]  first1_pktlen;
  logic [6:0]   first1_blocks;
  logic [3:0]   first1_region;
  logic         first1_drop_vl;
  logic         first1_credit;
  logic [1:0]   short_count;
  logic         protocol_error;
  logic [15:0]  crc_lane;
  logic [15:0]  crc_vcrc_lane;
  logic [15:0]  crc_invert16;
  logic [15:0]  crc_invert32;
  logic [15:0]  crc_mask_low;
  logic [15:0]  crc_mask_vl;
  logic [15:0]  crc_mask_high;
  logic         crc_carried;
  logic         crc_carried_more;
  logic         crc_carried_end;
  logic         crc_carried_end_lane0;
  logic         crc_carried_end_lane1;
  logic         crc_carried_icrc;
  logic         crc_whole;
  logic         crc_whole_icrc;
  logic         crc_start;
  logic [3:0]   crc_boundary;
  logic         crc_boundary_high;
  logic [14:0]  link_start;
  logic [1:0]   link_span;

  rx_lanes u_rx_lanes (
    .core_clk             (CORE_CLK),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .cfg_region_blocks    (cfg_region_blocks),
    .fifo_valid           (fifo_valid),
    .fifo_cut             (fifo_cut),
    .fifo_data            (fifo_data),
    .fifo_dstart          (fifo_dstart),
    .fifo_lstart          (fifo_lstart),
    .fifo_gend            (fifo_gend),
    .fifo_bend            (fifo_bend),
    .beat_valid           (beat_valid),
    .lane_data            (lane_data),
    .word0_valid          (word0_valid),
    .word0_phase          (word0_phase),
    .word0_first          (word0_first),
    .word0_last           (word0_last),
    .word0_nodata         (word0_nodata),
    .word1_valid          (word1_valid),
    .carried_end_lane     (carried_end_lane),
    .carried_bad_end      (carried_bad_end),
    .carried_cut          (carried_cut),
    .whole_valid          (whole_valid),
    .whole_shift          (whole_shift),
    .whole_end_lane       (whole_end_lane),
    .whole_bad_end        (whole_bad_end),
    .first0_vl            (first0_vl),
    .first0_pktlen        (first0_pktlen),
    .first0_blocks        (first0_blocks),
    .first0_region        (first0_region),
    .first0_drop_vl       (first0_drop_vl),
    .first0_drop_length   (first0_drop_length),
    .first0_credit        (first0_credit),
    .first1_vl            (first1_vl),
    .first1_pktlen        (first1_pktlen),
    .first1_blocks        (first1_blocks),
    .first1_region        (first1_region),
    .first1_drop_vl       (first1_drop_vl),
    .first1_credit        (first1_credit),
    .short_count          (short_count),
    .protocol_error       (protocol_error),
    .crc_lane             (crc_lane),
    .crc_vcrc_lane        (crc_vcrc_lane),
    .crc_invert16         (crc_invert16),
    .crc_invert32         (crc_invert32),
    .crc_mask_low         (crc_mask_low),
    .crc_mask_vl          (crc_mask_vl),
    .crc_mask_high        (crc_mask_high),
    .crc_carried          (crc_carried),
    .crc_carried_more     (crc_carried_more),
    .crc_carried_end      (crc_carried_end),
    .crc_carried_end_lane0(crc_carried_end_lane0),
    .crc_carried_end_lane1(crc_carried_end_lane1),
    .crc_carried_icrc     (crc_carried_icrc),
    .crc_whole            (crc_whole),
    .crc_whole_icrc       (crc_whole_icrc),
    .crc_start            (crc_start),
    .crc_boundary         (crc_boundary),
    .crc_boundary_high    (crc_boundary_high),
    .link_start           (link_start),
    .link_span            (link_span)
  );

  // CRC checks
  logic [15:0] link_good;
  logic        carried_vcrc_bad;
  logic        carried_icrc_bad;
  logic        whole_vcrc_bad;
  logic        whole_icrc_bad;

  rx_crc u_rx_crc (
    .core_clk             (CORE_CLK),
    .core_rst_n           (core_rst_n),
    .beat_valid           (beat_valid),
    .lane_data            (lane_data),
    .crc_lane             (crc_lane),
    .crc_vcrc_lane        (crc_vcrc_lane),
    .crc_invert16         (crc_invert16),
    .crc_invert32         (crc_invert32),
    .crc_mask_low         (crc_mask_low),
    .crc_mask_vl          (crc_mask_vl),
    .crc_mask_high        (crc_mask_high),
    .crc_carried          (crc_carried),
    .crc_carried_more     (crc_carried_more),
    .crc_carried_end      (crc_carried_end),
    .crc_carried_end_lane0(crc_carried_end_lane0),
    .crc_carried_end_lane1(crc_carried_end_lane1),
    .crc_carried_icrc     (crc_carried_icrc),
    .crc_whole            (crc_whole),
    .crc_whole_icrc       (crc_whole_icrc),
    .crc_start            (crc_start),
    .crc_boundary         (crc_boundary),
    .crc_boundary_high    (crc_boundary_high),
    .link_start_lane14    (link_start[14]),
    .link_good            (link_good),
    .carried_vcrc_bad     (carried_vcrc_bad),
    .carried_icrc_bad     (carried_icrc_bad),
    .whole_vcrc_bad       (whole_vcrc_bad),
    .whole_icrc_bad       (whole_icrc_bad)
  );

  // Link packets and credit limits
  // Link packets that start on lane 14 or 15 end in the next beat and reach
  // rx_link through link_span, so rx_link takes lanes 0 to 13 only.
  rx_link u_rx_link (
    .core_clk     (CORE_CLK),
    .core_rst_n   (core_rst_n),
    .beat_valid   (beat_valid),
    .lane_data    (lane_data),
    .link_start   (link_start[13:0]),
    .link_span    (link_span),
    .word0_valid  (word0_valid),
    .word0_first  (word0_first),
    .first0_vl    (first0_vl[2:0]),
    .first0_blocks(first0_blocks),
    .first0_credit(first0_credit),
    .whole_valid  (whole_valid),
    .first1_vl    (first1_vl[2:0]),
    .first1_blocks(first1_blocks),
    .first1_credit(first1_credit),
    .link_good    (link_good),
    .rx_cl_write  (rx_cl_write),
    .rx_cl_value  (rx_cl_value),
    .rx_abr       (rx_abr),
    .ev_link_err  (ev_link_err)
  );

  // Alignment and buffer writes
  rx_align u_rx_align (
    .core_clk          (CORE_CLK),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .cfg_region_first  (cfg_region_first),
    .cfg_region_blocks (cfg_region_blocks),
    .cfg_region_load   (cfg_region_load),
    .beat_valid        (beat_valid),
    .lane_data         (lane_data),
    .word0_valid       (word0_valid),
    .word0_phase       (word0_phase),
    .word0_first       (word0_first),
    .word0_last        (word0_last),
    .word0_nodata      (word0_nodata),
    .word1_valid       (word1_valid),
    .carried_end_lane  (carried_end_lane),
    .carried_bad_end   (carried_bad_end),
    .carried_cut       (carried_cut),
    .whole_valid       (whole_valid),
    .whole_shift       (whole_shift),
    .whole_end_lane    (whole_end_lane),
    .whole_bad_end     (whole_bad_end),
    .first0_vl         (first0_vl),
    .first0_pktlen     (first0_pktlen),
    .first0_blocks     (first0_blocks),
    .first0_region     (first0_region),
    .first0_drop_vl    (first0_drop_vl),
    .first0_drop_length(first0_drop_length),
    .first1_vl         (first1_vl),
    .first1_pktlen     (first1_pktlen),
    .first1_blocks     (first1_blocks),
    .first1_region     (first1_region),
    .first1_drop_vl    (first1_drop_vl),
    .short_count       (short_count),
    .protocol_error    (protocol_error),
    .carried_vcrc_bad  (carried_vcrc_bad),
    .carried_icrc_bad  (carried_icrc_bad),
    .whole_vcrc_bad    (whole_vcrc_bad),
    .whole_icrc_bad    (whole_icrc_bad),
    .buf_wr_valid      (buf_wr_valid),
    .buf_wr_block      (buf_wr_block),
    .buf_wr_data       (buf_wr_data),
    .buf_wext          (buf_wext),
    .buf_region_first  (buf_region_first),
    .buf_region_blocks (buf_region_blocks),
    .buf_region_load   (buf_region_load),
    .buf_desc_valid    (buf_desc_valid),
    .buf_desc_vl       (buf_desc_vl),
    .buf_desc_sl       (buf_desc_sl),
    .buf_desc_dlid     (buf_desc_dlid),
    .buf_desc_pktlen   (buf_desc_pktlen),
    .buf_desc_bank     (buf_desc_bank),
    .buf_stat_valid    (buf_stat_valid),
    .buf_stat_vl       (buf_stat_vl),
    .buf_stat_bad      (buf_stat_bad),
    .buf_free_valid    (buf_free_valid),
    .buf_free_vl       (buf_free_vl),
    .rx_free           (rx_free),
    .ev_rx_pkt         (ev_rx_pkt),
    .ev_vcrc_err       (ev_vcrc_err),
    .ev_icrc_err       (ev_icrc_err),
    .ev_bad_end        (ev_bad_end),
    .ev_length_err     (ev_length_err),
    .ev_drop_vl        (ev_drop_vl),
    .ev_drop_full      (ev_drop_full)
  );

  // Transmit queues
  logic [55:0] queue_head_blocks;
  logic [53:0] queue_head_tag;
  logic [26:0] queue_head_tail;
  logic [8:0]  queue_hold_valid;
  logic [55:0] queue_hold_blocks;
  logic [8:0]  queue_pop_valid;
  logic [55:0] queue_pop_blocks;
  logic [8:0]  queue_pop;

  tx_queue u_tx_queue (
    .CORE_CLK                 (CORE_CLK),
    .core_rst_n               (core_rst_n),
    .scan_en                  (scan_en),
    .cfg_sl2vl                (cfg_sl2vl),
    .xbar_tx_sl2vl            (xbar_tx_sl2vl),
    .xbar_tx_desc_valid       (xbar_tx_desc_valid),
    .xbar_tx_desc_vl          (xbar_tx_desc_vl),
    .xbar_tx_desc_pktlen      (xbar_tx_desc_pktlen),
    .xbar_tx_desc_tag         (xbar_tx_desc_tag),
    .xbar_tx_desc_credit_valid(xbar_tx_desc_credit_valid),
    .xbar_tx_desc_credit_vl   (xbar_tx_desc_credit_vl),
    .queue_head_blocks        (queue_head_blocks),
    .queue_head_tag           (queue_head_tag),
    .queue_head_tail          (queue_head_tail),
    .queue_hold_valid         (queue_hold_valid),
    .queue_hold_blocks        (queue_hold_blocks),
    .queue_pop_valid          (queue_pop_valid),
    .queue_pop_blocks         (queue_pop_blocks),
    .queue_pop                (queue_pop)
  );

  // Transmit arbiter
  logic       grant_room;
  logic [3:0] grant_vl;
  logic [2:0] grant_tail;

  tx_arb u_tx_arb (
    .CORE_CLK           (CORE_CLK),
    .core_rst_n         (core_rst_n),
    .cfg_high_table     (cfg_high_table),
    .cfg_low_table      (cfg_low_table),
    .cfg_high_limit     (cfg_high_limit),
    .rx_cl_write        (rx_cl_write),
    .rx_cl_value        (rx_cl_value),
    .tx_cl              (tx_cl),
    .tx_fctbs           (tx_fctbs),
    .queue_head_blocks  (queue_head_blocks),
    .queue_head_tag     (queue_head_tag),
    .queue_head_tail    (queue_head_tail),
    .queue_hold_valid   (queue_hold_valid),
    .queue_hold_blocks  (queue_hold_blocks),
    .queue_pop_valid    (queue_pop_valid),
    .queue_pop_blocks   (queue_pop_blocks),
    .queue_pop          (queue_pop),
    .grant_room         (grant_room),
    .xbar_tx_grant_valid(xbar_tx_grant_valid),
    .xbar_tx_grant_tag  (xbar_tx_grant_tag),
    .grant_vl           (grant_vl),
    .grant_tail         (grant_tail)
  );

  // Transmit beats
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_first;
  logic         word_last;
  logic [2:0]   word_tail;
  logic [15:0]  word_vcrc;
  logic         word_take;
  logic [1:0]   status_count;
  logic [1:0]   status_bad;
  logic [1:0]   status_pop;
  logic [1:0]   offer_ends;

  tx_data u_tx_data (
    .CORE_CLK           (CORE_CLK),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .xbar_tx_beat_valid (xbar_tx_beat_valid),
    .xbar_tx_beat_data  (xbar_tx_beat_data),
    .xbar_tx_beat_last  (xbar_tx_beat_last),
    .xbar_tx_beat_credit(xbar_tx_beat_credit),
    .xbar_tx_stat_valid (xbar_tx_stat_valid),
    .xbar_tx_stat_bad   (xbar_tx_stat_bad),
    .grant_valid        (xbar_tx_grant_valid),
    .grant_vl           (grant_vl),
    .grant_tail         (grant_tail),
    .grant_room         (grant_room),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_first         (word_first),
    .word_last          (word_last),
    .word_tail          (word_tail),
    .word_vcrc          (word_vcrc),
    .word_take          (word_take),
    .status_count       (status_count),
    .status_bad         (status_bad),
    .status_pop         (status_pop),
    .offer_ends         (offer_ends),
    .pcs_tx_ready       (pcs_tx_ready)
  );

  // Flow-control packets
  logic         fc_valid;
  logic [191:0] fc_data;
  logic         fc_last;
  logic         fc_take;
  logic         data_start_valid;
  logic [2:0]   data_start_vl;
  logic [6:0]   data_start_blocks;

  fc_gen u_fc_gen (
    .CORE_CLK         (CORE_CLK),
    .core_rst_n       (core_rst_n),
    .cfg_fc_interval  (cfg_fc_interval),
    .rx_abr           (rx_abr),
    .rx_free          (rx_free),
    .data_start_valid (data_start_valid),
    .data_start_vl    (data_start_vl),
    .data_start_blocks(data_start_blocks),
    .fc_valid         (fc_valid),
    .fc_data          (fc_data),
    .fc_last          (fc_last),
    .fc_take          (fc_take)
  );

  // Transmit lane packer
  tx_pack u_tx_pack (
    .CORE_CLK         (CORE_CLK),
    .core_rst_n       (core_rst_n),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_tail        (word_tail),
    .word_vcrc        (word_vcrc),
    .word_take        (word_take),
    .status_count     (status_count),
    .status_bad       (status_bad),
    .status_pop       (status_pop),
    .fc_valid         (fc_valid),
    .fc_data          (fc_data),
    .fc_last          (fc_last),
    .fc_take          (fc_take),
    .data_start_valid (data_start_valid),
    .data_start_vl    (data_start_vl),
    .data_start_blocks(data_start_blocks),
    .pcs_tx_valid     (pcs_tx_valid),
    .pcs_tx_data      (pcs_tx_data),
    .pcs_tx_dstart    (pcs_tx_dstart),
    .pcs_tx_lstart    (pcs_tx_lstart),
    .pcs_tx_gend      (pcs_tx_gend),
    .pcs_tx_bend      (pcs_tx_bend),
    .pcs_tx_ready     (pcs_tx_ready),
    .ev_tx_pkt        (ev_tx_pkt),
    .offer_ends       (offer_ends)
  );

  // Ring node
  ring_node u_ring_node (
    .CORE_CLK         (CORE_CLK),
    .RING_CLK         (RING_CLK),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .cfg_fc_interval  (cfg_fc_interval),
    .cfg_high_limit   (cfg_high_limit),
    .cfg_sl2vl        (cfg_sl2vl),
    .cfg_region_first (cfg_region_first),
    .cfg_region_blocks(cfg_region_blocks),
    .cfg_region_load  (cfg_region_load),
    .cfg_high_table   (cfg_high_table),
    .cfg_low_table    (cfg_low_table),
    .tx_cl            (tx_cl),
    .tx_fctbs         (tx_fctbs),
    .rx_abr           (rx_abr),
    .rx_free          (rx_free),
    .ev_rx_pkt        (ev_rx_pkt),
    .ev_vcrc_err      (ev_vcrc_err),
    .ev_icrc_err      (ev_icrc_err),
    .ev_bad_end       (ev_bad_end),
    .ev_length_err    (ev_length_err),
    .ev_drop_vl       (ev_drop_vl),
    .ev_drop_full     (ev_drop_full),
    .ev_link_err      (ev_link_err),
    .ev_tx_pkt        (ev_tx_pkt)
  );

endmodule
