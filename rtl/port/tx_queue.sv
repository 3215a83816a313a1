// Transmit descriptor queues

module tx_queue
  import stadel_pkg::*;
#(
  parameter int DEPTH = TXQ_DEPTH
) (
  input  logic         CORE_CLK,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [63:0]  cfg_sl2vl,
  output logic [63:0]  xbar_tx_sl2vl,

  input  logic         xbar_tx_desc_valid,
  input  logic [3:0]   xbar_tx_desc_vl,
  input  logic [10:0]  xbar_tx_desc_pktlen,
  input  logic [5:0]   xbar_tx_desc_tag,
  output logic         xbar_tx_desc_credit_valid,
  output logic [3:0]   xbar_tx_desc_credit_vl,

  output logic [55:0]  queue_head_blocks,
  output logic [53:0]  queue_head_tag,
  output logic [26:0]  queue_head_tail,
  output logic [8:0]   queue_hold_valid,
  output logic [55:0]  queue_hold_blocks,
  output logic [8:0]   queue_pop_valid,
  output logic [55:0]  queue_pop_blocks,
  input  logic [8:0]   queue_pop
);

  localparam int QUEUES = 9;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  // Register the crossbar inputs
  // The packet's blocks are counted ahead of the register, so that the credit
  // checks start from registers.
  logic        desc_valid;
  logic [3:0]  desc_vl;
  logic [6:0]  desc_blocks;
  logic [2:0]  desc_tail;
  logic [5:0]  desc_tag;

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      desc_valid <= 1'b0;
      desc_vl <= '0;
      desc_blocks <= '0;
      desc_tail <= '0;
      desc_tag <= '0;
    end else begin
      desc_valid <= xbar_tx_desc_valid;
      desc_vl <= xbar_tx_desc_vl;
      desc_blocks <= blocks_of(xbar_tx_desc_pktlen);
      desc_tail <= xbar_tx_desc_pktlen[2:0];
      desc_tag <= xbar_tx_desc_tag;
    end
  end

  // Register the SL-to-VL table for the crossbar
  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      xbar_tx_sl2vl <= '0;
    end else begin
      xbar_tx_sl2vl <= cfg_sl2vl;
    end
  end

  // Steer the descriptor to its queue
  // Queue 8 holds VL15. VL8 to VL14 have no queue.
  logic [QUEUES-1:0] desc_hit;
  logic              desc_discard;

  always_comb begin
    desc_hit = '0;
    if (desc_valid && !desc_vl[3]) begin
      desc_hit[{1'b0, desc_vl[2:0]}] = 1'b1;
    end
    if (desc_valid && desc_vl == 4'd15) begin
      desc_hit[8] = 1'b1;
    end
  end

  assign desc_discard = desc_valid && desc_vl[3] && desc_vl != 4'd15;

  // Store each queue as a shift register on its own gated clock
  // Entry 0 is the newest and entry count-1 the oldest, so a push moves every
  // entry on the gated edge and a pop only lowers the count. No entry needs a
  // load enable. Odd entries hold the inverse of the descriptor, so that each
  // flop loads from the previous one's inverted output without an inverter.
  logic [COUNT_WIDTH-1:0] count [QUEUES];
  logic [QUEUES-1:0]      push;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    localparam int WIDTH = q < 8 ? 16 : 9;

    logic                   queue_clk;
    logic [WIDTH-1:0]       entry [DEPTH];
    logic [WIDTH-1:0]       value [DEPTH];
    logic [WIDTH-1:0]       head;
    logic [INDEX_WIDTH-1:0] head_index;

    // Accept a push only below full, so that the gate enable comes from registers
    assign push[q] = desc_hit[q] && count[q] != COUNT_WIDTH'(DEPTH);

    clock_gate u_gate (
      .clk        (CORE_CLK),
      .enable     (push[q]),
      .test_enable(scan_en),
      .gated_clk  (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      entry[0] <= WIDTH'({desc_blocks, desc_tail, desc_tag});
      for (int k = 1; k < DEPTH; k++) begin
        entry[k] <= ~entry[k-1];
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_value
      assign value[k] = k % 2 == 1 ? ~entry[k] : entry[k];
    end

    // Track the fill level
    always_ff @(posedge CORE_CLK) begin
      if (!core_rst_n) begin
        count[q] <= '0;
      end else if (push[q] && !queue_pop[q]) begin
        count[q] <= count[q] + 1'b1;
      end else if (!push[q] && queue_pop[q]) begin
        count[q] <= count[q] - 1'b1;
      end
    end

    // Read the oldest entry
    assign head_index = INDEX_WIDTH'(count[q] - COUNT_WIDTH'(1));
    assign head = value[head_index];

    assign queue_head_tag[6*q +: 6] = head[5:0];
    assign queue_head_tail[3*q +: 3] = head[8:6];

    // Give the head of the next cycle for both outcomes of this cycle's grant
    assign queue_hold_valid[q] = count[q] != '0 || push[q];
    assign queue_pop_valid[q] = count[q] > COUNT_WIDTH'(1) || count[q] == COUNT_WIDTH'(1) && push[q];

    // Keep the blocks of the two oldest entries in registers for the credit VLs
    // A grant moves the second into the head and the third, or the arriving
    // descriptor, into the second, so the grant only picks between registers.
    if (q < 8) begin : g_credit
      logic [INDEX_WIDTH-1:0] third_index;
      logic [6:0]             third_blocks;
      logic [6:0]             head_blocks;
      logic [6:0]             second_blocks;

      assign third_index = INDEX_WIDTH'(count[q] - COUNT_WIDTH'(3));
      assign third_blocks = value[third_index][15:9];

      always_ff @(posedge CORE_CLK) begin
        if (!core_rst_n) begin
          head_blocks <= '0;
          second_blocks <= '0;
        end else if (queue_pop[q]) begin
          head_blocks <= count[q] > COUNT_WIDTH'(1) ? second_blocks : desc_blocks;
          second_blocks <= count[q] > COUNT_WIDTH'(2) ? third_blocks : desc_blocks;
        end else begin
          head_blocks <= count[q] != '0 ? head_blocks : desc_blocks;
          second_blocks <= count[q] > COUNT_WIDTH'(1) ? second_blocks : desc_blocks;
        end
      end

      assign queue_head_blocks[7*q +: 7] = head_blocks;
      assign queue_hold_blocks[7*q +: 7] = count[q] != '0 ? head_blocks : desc_blocks;
      assign queue_pop_blocks[7*q +: 7] = count[q] > COUNT_WIDTH'(1) ? second_blocks : desc_blocks;
    end
  end

  // Return descriptor credits
  // A grant's credit leaves with the grant. A discarded descriptor's credit
  // goes out in a cycle without a grant, and discards that wait together are
  // counted and returned on the VL of the last of them.
  logic       pop_any;
  logic [3:0] pop_vl;
  logic [3:0] discard_count;
  logic [3:0] discard_vl;
  logic       discard_send;

  always_comb begin
    pop_any = |queue_pop;
    pop_vl = 4'd15;
    for (int v = 0; v < 8; v++) begin
      if (queue_pop[v]) begin
        pop_vl = 4'(v);
      end
    end
  end

  assign discard_send = !pop_any && (desc_discard || discard_count != '0);

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      xbar_tx_desc_credit_valid <= 1'b0;
      xbar_tx_desc_credit_vl <= '0;
    end else begin
      xbar_tx_desc_credit_valid <= pop_any || discard_send;
      if (pop_any) begin
        xbar_tx_desc_credit_vl <= pop_vl;
      end else if (desc_discard) begin
        xbar_tx_desc_credit_vl <= desc_vl;
      end else begin
        xbar_tx_desc_credit_vl <= discard_vl;
      end
    end
  end

  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      discard_count <= '0;
      discard_vl <= '0;
    end else begin
      if (desc_discard) begin
        discard_vl <= desc_vl;
      end
      if (desc_discard && !discard_send && discard_count != 4'hF) begin
        discard_count <= discard_count + 1'b1;
      end else if (!desc_discard && discard_send) begin
        discard_count <= discard_count - 1'b1;
      end
    end
  end

endmodule
