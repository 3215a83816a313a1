// Transmit CRC-16 matrices

package tx_crc_pkg;

  localparam logic [15:0] CRC16_POLY = 16'hD008;
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;

  // Pack the matrices by rows
  // Row i selects the input bits that are XORed into output bit i, and lies at
  // bits [W*i +: W] of the vector.
  typedef logic [16*16-1:0] matrix16_t;
  typedef logic [16*32-1:0] matrix32_t;
  typedef logic [16*256-1:0] matrix256_t;

  // Shift one zero bit through the register
  function automatic logic [15:0] zero_step(input logic [15:0] state);
    return (state >> 1) ^ (state[0] ? CRC16_POLY : 16'h0000);
  endfunction

  // Undo one zero-bit step
  // The top bit of the result of a step is the feedback bit, because POLY[15] is set.
  function automatic logic [15:0] zero_unstep(input logic [15:0] state);
    logic [14:0] shifted;
    shifted = state[14:0] ^ (state[15] ? CRC16_POLY[14:0] : 15'h0000);
    return {shifted, state[15]};
  endfunction

  // Build the matrix that moves the register over a number of zero bits
  // A negative count moves it back.
  function automatic matrix16_t advance_matrix(input int bits);
    matrix16_t rows;
    logic [15:0] column;
    rows = '0;
    for (int j = 0; j < 16; j++) begin
      column = 16'h0001 << j;
      if (bits >= 0) begin
        for (int k = 0; k < bits; k++) begin
          column = zero_step(column);
        end
      end else begin
        for (int k = 0; k < -bits; k++) begin
          column = zero_unstep(column);
        end
      end
      for (int i = 0; i < 16; i++) begin
        rows[16*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  // Build the matrix of a 32-byte word's contribution from a zero register
  // Bit k is the k-th bit on the wire, so its column is POLY moved over the
  // 255 - k bits that follow it.
  function automatic matrix256_t word_matrix();
    matrix256_t rows;
    logic [15:0] column;
    rows = '0;
    column = CRC16_POLY;
    for (int k = 255; k >= 0; k--) begin
      for (int i = 0; i < 16; i++) begin
        rows[256*i + k] = column[i];
      end
      column = zero_step(column);
    end
    return rows;
  endfunction

  // Build the matrix of four bytes' contribution from a zero register
  function automatic matrix32_t link_matrix();
    matrix32_t rows;
    logic [15:0] column;
    rows = '0;
    column = CRC16_POLY;
    for (int k = 31; k >= 0; k--) begin
      for (int i = 0; i < 16; i++) begin
        rows[32*i + k] = column[i];
      end
      column = zero_step(column);
    end
    return rows;
  endfunction

  // Apply a 16-bit matrix
  function automatic logic [15:0] apply16(input matrix16_t rows, input logic [15:0] state);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(state & rows[16*i +: 16]);
    end
    return result;
  endfunction

  localparam matrix16_t WORD_ADVANCE = advance_matrix(256);
  localparam matrix256_t WORD_DATA = word_matrix();
  localparam matrix32_t LINK_DATA = link_matrix();

  // Register after one 32-byte word from the initial value, with zero data
  localparam logic [15:0] WORD_INIT = apply16(WORD_ADVANCE, CRC16_INIT);

  // Register after four bytes from the initial value, with zero data
  localparam logic [15:0] LINK_INIT = apply16(advance_matrix(32), CRC16_INIT);

  // Contribution of a 32-byte word, from a zero register
  function automatic logic [15:0] word_contribution(input logic [255:0] data);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(data & WORD_DATA[256*i +: 256]);
    end
    return result;
  endfunction

  // Contribution of four bytes at a place in a 32-byte word, from a zero register
  // The word's contribution is the XOR of its eight groups.
  function automatic logic [15:0] group_contribution(input logic [31:0] data, input int group);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(data & WORD_DATA[256*i + 32*group +: 32]);
    end
    return result;
  endfunction

  // Matrices that move the register back over 32 - 4 * tail bytes
  localparam matrix16_t TRIM_0 = advance_matrix(-256);
  localparam matrix16_t TRIM_1 = advance_matrix(-224);
  localparam matrix16_t TRIM_2 = advance_matrix(-192);
  localparam matrix16_t TRIM_3 = advance_matrix(-160);
  localparam matrix16_t TRIM_4 = advance_matrix(-128);
  localparam matrix16_t TRIM_5 = advance_matrix(-96);
  localparam matrix16_t TRIM_6 = advance_matrix(-64);
  localparam matrix16_t TRIM_7 = advance_matrix(-32);

  // Register over a last word that covers 4 * tail bytes
  // The word was taken whole with zeros past the covered bytes, so the
  // register is moved back over those zero bytes.
  function automatic logic [15:0] trim_tail(input logic [2:0] tail, input logic [15:0] state);
    logic [15:0] result;
    case (tail)
      3'd0: result = apply16(TRIM_0, state);
      3'd1: result = apply16(TRIM_1, state);
      3'd2: result = apply16(TRIM_2, state);
      3'd3: result = apply16(TRIM_3, state);
      3'd4: result = apply16(TRIM_4, state);
      3'd5: result = apply16(TRIM_5, state);
      3'd6: result = apply16(TRIM_6, state);
      default: result = apply16(TRIM_7, state);
    endcase
    return result;
  endfunction

  // LPCRC field of a link packet's first four bytes
  function automatic logic [15:0] link_crc(input logic [31:0] data);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(data & LINK_DATA[32*i +: 32]);
    end
    return ~(result ^ LINK_INIT);
  endfunction

endpackage
