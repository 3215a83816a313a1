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
  input  logic [55:0]               head_blocks,
  input  logic                      grant,
  output logic                      hit_any,
  output logic [7:0]                hit_vl
);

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

  // Set every bit at or above the lowest set bit
  function automatic logic [TABLE_DEPTH-1:0] at_or_above(input logic [TABLE_DEPTH-1:0] bits);
    logic [TABLE_DEPTH-1:0] result;
    result = bits;
    for (int span = 1; span < TABLE_DEPTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // Take the blocks of each VL's head
  logic [6:0] vl_blocks [8];

  for (genvar v = 0; v < 8; v++) begin : g_vl
    assign vl_blocks[v] = head_blocks[7*v +: 7];
  end

  // Split the entries
  logic [3:0] entry_vl [TABLE_DEPTH];
  logic [7:0] entry_weight [TABLE_DEPTH];

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_entry
    assign entry_vl[i] = cfg_table[12*i+8 +: 4];
    assign entry_weight[i] = cfg_table[12*i +: 8];
  end

  // Mark each VL's entries and the entries whose VL is eligible
  logic [TABLE_DEPTH-1:0] vl_entries [8];
  logic [TABLE_DEPTH-1:0] candidate;

  always_comb begin
    candidate = '0;
    for (int v = 0; v < 8; v++) begin
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        vl_entries[v][i] = entry_weight[i] != '0 && entry_vl[i] == 4'(v);
      end
      candidate = candidate | (eligible[v] ? vl_entries[v] : '0);
    end
  end

  // Hold the table state
  // The last grant's blocks are subtracted in the next cycle, and the window
  // of the next search is registered at the grant, so the search starts from
  // registers.
  logic [TABLE_DEPTH-1:0] current;
  logic                   fresh;
  logic                   advance;
  logic [TABLE_DEPTH-1:0] window;
  logic [7:0]             base;
  logic [6:0]             spent;
  logic [8:0]             remaining;

  assign remaining = {1'b0, base} - {2'b00, spent};

  // Find the first candidate in the window, else the first of all
  logic [TABLE_DEPTH-1:0] in_window;
  logic [TABLE_DEPTH-1:0] pick;

  assign in_window = candidate & window;
  assign pick = |in_window ? first_set(in_window) : first_set(candidate);

  assign hit_any = |candidate;

  // Read the picked entry
  logic [7:0] pick_weight;
  logic [6:0] pick_blocks;
  logic       pick_is_current;
  logic [8:0] pick_left;
  logic       exhausted;

  for (genvar v = 0; v < 8; v++) begin : g_hit
    assign hit_vl[v] = |(pick & vl_entries[v]);
  end

  always_comb begin
    pick_weight = '0;
    pick_blocks = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      pick_weight = pick_weight | (pick[i] ? entry_weight[i] : 8'd0);
    end
    for (int v = 0; v < 8; v++) begin
      pick_blocks = pick_blocks | (hit_vl[v] ? vl_blocks[v] : 7'd0);
    end
  end

  assign pick_is_current = !fresh && !advance && |(pick & current);
  assign pick_left = pick_is_current ? remaining : {1'b0, pick_weight};
  assign exhausted = pick_left <= {2'b00, pick_blocks};

  // Take the packet's blocks from the entry that it was granted from
  // An entry whose remainder reaches zero or less hands the next search to
  // the entries after it.
  always_ff @(posedge CORE_CLK) begin
    if (!core_rst_n) begin
      current <= '0;
      fresh <= 1'b1;
      advance <= 1'b0;
      window <= '1;
      base <= '0;
      spent <= '0;
    end else if (grant) begin
      current <= pick;
      fresh <= 1'b0;
      advance <= exhausted;
      window <= exhausted ? at_or_above(pick) << 1 : at_or_above(pick);
      base <= pick_left[7:0];
      spent <= pick_blocks;
    end
  end

endmodule
