// Weighted VL table walker

module tx_arb_table
  import stadel_pkg::*;
#(
  parameter int TABLE_DEPTH = ARB_TABLE_DEPTH
) (
  input  logic                      CORE_CLK,
  input  logic                      core_rst_n,
  input  logic [TABLE_DEPTH*12-1:0] cfg_table,
  input  logic [7:0]                eligible,
  input  logic                      grant,
  input  logic [6:0]                grant_blocks,
  output logic                      hit_any,
  output logic [7:0]                hit_vl
);

  localparam int INDEX_WIDTH = $clog2(TABLE_DEPTH);

  // Keep the lowest set bit
  // The OR of all lower bits is built as a log-depth prefix, not a chain.
  function automatic logic [TABLE_DEPTH-1:0] first_set(input logic [TABLE_DEPTH-1:0] bits);
    logic [TABLE_DEPTH-1:0] below;
    below = bits << 1;
    for (int span = 1; span < TABLE_DEPTH; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  // Split the entries
  logic [3:0]             entry_vl [TABLE_DEPTH];
  logic [7:0]             entry_weight [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0] candidate;

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_entry
    assign entry_vl[i] = cfg_table[12*i+8 +: 4];
    assign entry_weight[i] = cfg_table[12*i +: 8];
    assign candidate[i] = entry_weight[i] != '0 && !entry_vl[i][3] && eligible[entry_vl[i][2:0]];
  end

  // Hold the table state
  // The last grant's blocks are subtracted in the next cycle, so the
  // subtraction and its test for an exhausted entry stay off the grant path.
  logic [INDEX_WIDTH-1:0] current;
  logic                   fresh;
  logic [7:0]             base;
  logic [6:0]             spent;
  logic [8:0]             remaining;
  logic                   advance;

  assign remaining = {1'b0, base} - {2'b00, spent};
  assign advance = !fresh && (remaining[8] || remaining == '0);

  // Find the first candidate at or after the current entry, in circular order
  logic [TABLE_DEPTH-1:0] at_or_after;
  logic [TABLE_DEPTH-1:0] after;
  logic [TABLE_DEPTH-1:0] window;
  logic [TABLE_DEPTH-1:0] in_window;
  logic [TABLE_DEPTH-1:0] pick;

  assign at_or_after = {TABLE_DEPTH{1'b1}} << current;
  assign after = at_or_after << 1;

  assign window = advance ? after : at_or_after;
  assign in_window = candidate & window;
  assign pick = |in_window ? first_set(in_window) : first_set(candidate);

  assign hit_any = |candidate;

  // Read the picked entry
  logic [INDEX_WIDTH-1:0] pick_index;
  logic [7:0]             pick_weight;
  logic [2:0]             pick_vl;
  logic                   pick_is_current;

  always_comb begin
    pick_index = '0;
    pick_weight = '0;
    pick_vl = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      pick_index = pick_index | (pick[i] ? INDEX_WIDTH'(i) : '0);
      pick_weight = pick_weight | (pick[i] ? entry_weight[i] : 8'd0);
      pick_vl = pick_vl | (pick[i] ? entry_vl[i][2:0] : 3'd0);
    end
  end

  assign hit_vl = hit_any ? 8'h01 << pick_vl : 8'h00;

  assign pick_is_current = pick[current] && !fresh && !advance;

  // Take the packet's blocks from the entry that it was granted from
  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      current <= '0;
      fresh <= 1'b1;
      base <= '0;
      spent <= '0;
    end else if (grant) begin
      current <= pick_index;
      fresh <= 1'b0;
      base <= pick_is_current ? remaining[7:0] : pick_weight;
      spent <= grant_blocks;
    end
  end

endmodule
