// CRC lane matrices

package crc_pkg;

  localparam logic [31:0] ICRC_POLY = 32'hEDB88320;
  localparam logic [15:0] VCRC_POLY = 16'hD008;

  // Advance an ICRC register over one byte
  function automatic logic [31:0] icrc_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] crc;
    crc = state ^ {24'h0, data};
    for (int step = 0; step < 8; step++) begin
      crc = crc[0] ? ((crc >> 1) ^ ICRC_POLY) : (crc >> 1);
    end
    return crc;
  endfunction

  // Advance a VCRC or LPCRC register over one byte
  function automatic logic [15:0] vcrc_byte(input logic [15:0] state, input logic [7:0] data);
    logic [15:0] crc;
    crc = state ^ {8'h0, data};
    for (int step = 0; step < 8; step++) begin
      crc = crc[0] ? ((crc >> 1) ^ VCRC_POLY) : (crc >> 1);
    end
    return crc;
  endfunction

  // Advance an ICRC register over a number of zero lanes
  function automatic logic [31:0] icrc_zero_lanes(input logic [31:0] state, input int lanes);
    logic [31:0] crc;
    crc = state;
    for (int count = 0; count < 2 * lanes; count++) begin
      crc = icrc_byte(crc, 8'h00);
    end
    return crc;
  endfunction

  // Advance a VCRC register over a number of zero lanes
  function automatic logic [15:0] vcrc_zero_lanes(input logic [15:0] state, input int lanes);
    logic [15:0] crc;
    crc = state;
    for (int count = 0; count < 2 * lanes; count++) begin
      crc = vcrc_byte(crc, 8'h00);
    end
    return crc;
  endfunction

  // Build the ICRC matrix of one lane: column k in bits 32k+31:32k
  // A column is the beat-end register for a lane value with only bit k set.
  function automatic logic [511:0] icrc_lane_matrix(input int lane);
    logic [511:0] matrix;
    logic [31:0] crc;
    logic [15:0] unit;
    for (int k = 0; k < 16; k++) begin
      unit = 16'(1) << k;
      crc = icrc_byte(32'h0, unit[7:0]);
      crc = icrc_byte(crc, unit[15:8]);
      matrix[32*k +: 32] = icrc_zero_lanes(crc, 15 - lane);
    end
    return matrix;
  endfunction

  // Build the VCRC matrix of one lane: column k in bits 16k+15:16k
  function automatic logic [255:0] vcrc_lane_matrix(input int lane);
    logic [255:0] matrix;
    logic [15:0] crc;
    logic [15:0] unit;
    for (int k = 0; k < 16; k++) begin
      unit = 16'(1) << k;
      crc = vcrc_byte(16'h0, unit[7:0]);
      crc = vcrc_byte(crc, unit[15:8]);
      matrix[16*k +: 16] = vcrc_zero_lanes(crc, 15 - lane);
    end
    return matrix;
  endfunction

  // Build the ICRC full-beat advance: column k in bits 32k+31:32k
  function automatic logic [1023:0] icrc_beat_matrix();
    logic [1023:0] matrix;
    for (int k = 0; k < 32; k++) begin
      matrix[32*k +: 32] = icrc_zero_lanes(32'(1) << k, 16);
    end
    return matrix;
  endfunction

  // Build the VCRC full-beat advance: column k in bits 16k+15:16k
  function automatic logic [255:0] vcrc_beat_matrix();
    logic [255:0] matrix;
    for (int k = 0; k < 16; k++) begin
      matrix[16*k +: 16] = vcrc_zero_lanes(16'(1) << k, 16);
    end
    return matrix;
  endfunction

  // Multiply a 16-bit lane value by a lane matrix
  function automatic logic [31:0] icrc_apply_lane(input logic [511:0] matrix, input logic [15:0] value);
    logic [31:0] result;
    result = '0;
    for (int k = 0; k < 16; k++) begin
      result = result ^ (matrix[32*k +: 32] & {32{value[k]}});
    end
    return result;
  endfunction

  function automatic logic [15:0] vcrc_apply_lane(input logic [255:0] matrix, input logic [15:0] value);
    logic [15:0] result;
    result = '0;
    for (int k = 0; k < 16; k++) begin
      result = result ^ (matrix[16*k +: 16] & {16{value[k]}});
    end
    return result;
  endfunction

  function automatic logic [31:0] icrc_apply_beat(input logic [1023:0] matrix, input logic [31:0] value);
    logic [31:0] result;
    result = '0;
    for (int k = 0; k < 32; k++) begin
      result = result ^ (matrix[32*k +: 32] & {32{value[k]}});
    end
    return result;
  endfunction

  function automatic logic [15:0] vcrc_apply_beat(input logic [255:0] matrix, input logic [15:0] value);
    logic [15:0] result;
    result = '0;
    for (int k = 0; k < 16; k++) begin
      result = result ^ (matrix[16*k +: 16] & {16{value[k]}});
    end
    return result;
  endfunction

  // ICRC register after a good ICRC field taken as it was sent
  function automatic logic [31:0] icrc_residue();
    logic [31:0] crc;
    crc = '0;
    for (int count = 0; count < 4; count++) begin
      crc = icrc_byte(crc, 8'hFF);
    end
    return crc;
  endfunction

  // Beat-end value for a good ICRC whose first lane was taken as sent and
  // whose second lane, lane 0 of the beat, was inverted
  function automatic logic [31:0] icrc_split_residue();
    logic [31:0] crc;
    crc = icrc_byte(32'h0, 8'hFF);
    crc = icrc_byte(crc, 8'hFF);
    crc = icrc_byte(crc, 8'h00);
    crc = icrc_byte(crc, 8'h00);
    return icrc_zero_lanes(crc, 15);
  endfunction

endpackage
