// Transmit VL arbiter

module tx_arb
  import stadel_pkg::*;
#(
  parameter int TABLE_DEPTH = ARB_TABLE_DEPTH
) (
  input  logic                      CORE_CLK,
  input  logic                      core_rst_n,

  input  logic [TABLE_DEPTH*12-1:0] cfg_high_table,
  input  logic [TABLE_DEPTH*12-1:0] cfg_low_table,
  input  logic [7:0]                cfg_high_limit,

  input  logic [7:0]                rx_cl_write,
  input  logic [95:0]               rx_cl_value,
  output logic [95:0]               tx_cl,
  output logic [95:0]               tx_fctbs,

  input  logic [55:0]               queue_head_blocks,
  input  logic [53:0]               queue_head_tag,
  input  logic [26:0]               queue_head_tail,
  input  logic [8:0]                queue_hold_valid,
  input  logic [55:0]               queue_hold_blocks,
  input  logic [8:0]                queue_pop_valid,
  input  logic [55:0]               queue_pop_blocks,
  output logic [8:0]                queue_pop,

  input  logic                      grant_room,
  output logic                      xbar_tx_grant_valid,
  output logic [5:0]                xbar_tx_grant_tag,
  output logic [3:0]                grant_vl,
  output logic [2:0]                grant_tail
);

  // Check a packet of b blocks against the credit limit
  function automatic logic credit_fits(input logic [11:0] limit, input logic [11:0] sent,
                                       input logic [6:0] blocks);
    logic [11:0] distance;
    distance = limit - sent - 12'(blocks);
    return !distance[11] || distance == 12'h800;
  endfunction

  // Hold the credit counters
  logic [11:0] fctbs [8];
  logic [11:0] limit [8];
  logic [8:0]  eligible;

  // Name this cycle's grant, one-hot by queue (queue 8 is VL15)
  logic [8:0]  granted;
  logic        grant_any;

  // Count the credit and prepare both eligibilities of the next cycle
  // The granted VL is only known late in the cycle, so the next eligibility
  // is computed for both outcomes here and picked by the grant at the end.
  // The sums and checks are kept as nets so that synthesis cannot share one
  // adder between the outcomes and put the grant in front of it.
  (* keep *) logic [95:0] fctbs_charged;
  (* keep *) logic [7:0]  fits_hold;
  (* keep *) logic [7:0]  fits_pop;
  logic [11:0] limit_next [8];

  for (genvar v = 0; v < 8; v++) begin : g_credit
    assign fctbs_charged[12*v +: 12] = fctbs[v] + 12'(queue_head_blocks[7*v +: 7]);
    assign limit_next[v] = rx_cl_write[v] ? rx_cl_value[12*v +: 12] : limit[v];
    assign fits_hold[v] = queue_hold_valid[v]
                          && credit_fits(limit_next[v], fctbs[v], queue_hold_blocks[7*v +: 7]);
    assign fits_pop[v] = queue_pop_valid[v]
                         && credit_fits(limit_next[v], fctbs_charged[12*v +: 12], queue_pop_blocks[7*v +: 7]);

    always_ff @(posedge CORE_CLK) begin
      if (!core_rst_n) begin
        fctbs[v] <= '0;
        limit[v] <= '0;
        eligible[v] <= 1'b0;
      end else begin
        limit[v] <= limit_next[v];
        if (granted[v]) begin
          fctbs[v] <= fctbs_charged[12*v +: 12];
          eligible[v] <= fits_pop[v];
        end else begin
          eligible[v] <= fits_hold[v];
        end
      end
    end

    assign tx_fctbs[12*v +: 12] = fctbs[v];
    assign tx_cl[12*v +: 12] = limit[v];
  end

  // Track VL15 without credit
  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      eligible[8] <= 1'b0;
    end else if (granted[8]) begin
      eligible[8] <= queue_pop_valid[8];
    end else begin
      eligible[8] <= queue_hold_valid[8];
    end
  end

  // Walk both tables
  logic [7:0]  high_hit;
  logic [7:0]  low_hit;
  logic        high_any;
  logic        low_any;
  logic        high_grant;
  logic        low_grant;

  tx_arb_table #(
    .TABLE_DEPTH(TABLE_DEPTH)
  ) u_high (
    .CORE_CLK   (CORE_CLK),
    .core_rst_n (core_rst_n),
    .cfg_table  (cfg_high_table),
    .eligible   (eligible[7:0]),
    .head_blocks(queue_head_blocks),
    .grant      (high_grant),
    .hit_any    (high_any),
    .hit_vl     (high_hit)
  );

  tx_arb_table #(
    .TABLE_DEPTH(TABLE_DEPTH)
  ) u_low (
    .CORE_CLK   (CORE_CLK),
    .core_rst_n (core_rst_n),
    .cfg_table  (cfg_low_table),
    .eligible   (eligible[7:0]),
    .head_blocks(queue_head_blocks),
    .grant      (low_grant),
    .hit_any    (low_any),
    .hit_vl     (low_hit)
  );

  // Count high-priority blocks against the limit
  // The count is exact at the start of each cycle, so the limit test is a
  // compare of registers. The count after a grant is summed for every VL's
  // head before the grant is known, and the grant only picks one sum.
  logic [13:0]  high_count;
  (* keep *) logic [111:0] high_charged;
  logic [13:0]  high_count_next;
  logic         high_limit_reached;
  logic         limit_off;

  for (genvar v = 0; v < 8; v++) begin : g_high
    assign high_charged[14*v +: 14] = high_count + 14'(queue_head_blocks[7*v +: 7]);
  end

  always_comb begin
    high_count_next = '0;
    for (int v = 0; v < 8; v++) begin
      high_count_next = high_count_next | (high_hit[v] ? high_charged[14*v +: 14] : 14'd0);
    end
  end

  assign limit_off = cfg_high_limit == 8'hFF;
  assign high_limit_reached = !limit_off && high_count != '0
                              && high_count >= {cfg_high_limit, 6'b000000};

  // Pick the grant
  logic vl15_grant;

  assign vl15_grant = eligible[8];
  assign high_grant = grant_room && !vl15_grant && high_any && (!high_limit_reached || !low_any);
  assign low_grant = grant_room && !vl15_grant && low_any && (!high_any || high_limit_reached);

  assign granted[7:0] = (high_grant ? high_hit : 8'h00) | (low_grant ? low_hit : 8'h00);
  assign granted[8] = grant_room && vl15_grant;
  assign grant_any = grant_room && (vl15_grant || high_any || low_any);
  assign queue_pop = granted;

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      high_count <= '0;
    end else if (low_grant) begin
      high_count <= '0;
    end else if (high_grant && low_any && !limit_off) begin
      high_count <= high_count_next;
    end
  end

  // Register the grant
  logic [5:0] tag_next;
  logic [2:0] tail_next;
  logic [3:0] vl_next;

  always_comb begin
    tag_next = '0;
    tail_next = '0;
    vl_next = '0;
    for (int q = 0; q < 9; q++) begin
      tag_next = tag_next | (granted[q] ? queue_head_tag[6*q +: 6] : 6'd0);
      tail_next = tail_next | (granted[q] ? queue_head_tail[3*q +: 3] : 3'd0);
      vl_next = vl_next | (granted[q] ? (q == 8 ? 4'd15 : 4'(q)) : 4'd0);
    end
  end

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      xbar_tx_grant_valid <= 1'b0;
      xbar_tx_grant_tag <= '0;
      grant_vl <= '0;
      grant_tail <= '0;
    end else begin
      xbar_tx_grant_valid <= grant_any;
      if (grant_any) begin
        xbar_tx_grant_tag <= tag_next;
        grant_vl <= vl_next;
        grant_tail <= tail_next;
      end
    end
  end

endmodule
