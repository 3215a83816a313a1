// Stadel-LL reference model

`timescale 1ns/1ps

package stadel_ref_pkg;

  // Sizes
  localparam int PORTS = 8;
  localparam int LANES = 16;
  localparam int TXQ_DEPTH = 8;
  localparam int TXD_DEPTH = 10;
  localparam int REGIONS = 9;
  localparam int TAGS = 64;
  localparam int MIN_PKTLEN = 6;
  localparam int MAX_PKTLEN = 1056;
  localparam int BLOCK_BYTES = 64;
  localparam int WORD_BYTES = 32;
  localparam int LINK_BYTES = 6;
  localparam int RUNT_BYTES = 26;
  localparam int CREDIT_MODULUS = 4096;
  localparam int CREDIT_WINDOW = 2048;
  localparam int STATUS_DELAY_MAX = 6;

  // Header codes
  localparam int LNH_RAW = 0;
  localparam int LNH_LOCAL = 2;
  localparam int LNH_GLOBAL = 3;
  localparam int OP_NORMAL = 0;
  localparam int OP_INIT = 1;

  // Ring frame codes
  localparam int CMD_EMPTY = 0;
  localparam int CMD_WRITE = 1;
  localparam int CMD_READ = 2;
  localparam int CMD_FETCH = 3;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_BUSY = 2;
  localparam int FRAME_BYTES = 8;
  localparam int HOP_TOP = 0;
  localparam int HOP_PASSED = 15;

  // Register addresses
  localparam int ADDR_ID = 16'h0000;
  localparam int ADDR_SCRATCH = 16'h0001;
  localparam int ADDR_FC_INTERVAL = 16'h0001;
  localparam int ADDR_HIGH_LIMIT = 16'h0002;
  localparam int ADDR_SL2VL_LOW = 16'h0003;
  localparam int ADDR_SL2VL_HIGH = 16'h0004;
  localparam int ADDR_REGION = 16'h0010;
  localparam int ADDR_TX_CREDIT = 16'h0020;
  localparam int ADDR_RX_CREDIT = 16'h0030;
  localparam int ADDR_COUNTER = 16'h0040;
  localparam int ADDR_HIGH_TABLE = 16'h0100;
  localparam int ADDR_LOW_TABLE = 16'h0200;

  // Counters, in address order
  localparam int CNT_RX_PKTS = 0;
  localparam int CNT_VCRC_ERR = 1;
  localparam int CNT_ICRC_ERR = 2;
  localparam int CNT_BAD_END = 3;
  localparam int CNT_LENGTH_ERR = 4;
  localparam int CNT_DROP_VL = 5;
  localparam int CNT_DROP_FULL = 6;
  localparam int CNT_LINK_ERR = 7;
  localparam int CNT_TX_PKTS = 8;
  localparam int COUNTERS = 9;
  localparam int COUNTER_MAX = 16'hFFFF;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'h53544C4C;
  localparam int RESET_FC_INTERVAL = 2048;
  localparam int RESET_HIGH_LIMIT = 255;
  localparam logic [31:0] RESET_SL2VL_LOW = 32'h76543210;
  localparam logic [31:0] RESET_SL2VL_HIGH = 32'hF6543210;
  localparam int FC_AFTER_RESET_CYCLES = 64;

  // CRC generators, bit-reversed
  localparam logic [31:0] ICRC_POLY = 32'hEDB88320;
  localparam logic [31:0] VCRC_POLY = 32'h0000D008;

  typedef byte unsigned byte_array_t[];

  string counter_names[COUNTERS] = '{"CNT_RX_PKTS", "CNT_VCRC_ERR", "CNT_ICRC_ERR", "CNT_BAD_END",
                                     "CNT_LENGTH_ERR", "CNT_DROP_VL", "CNT_DROP_FULL", "CNT_LINK_ERR",
                                     "CNT_TX_PKTS"};

  // Region of a VL: 0 to 7, 8 for VL15, -1 for none
  function automatic int region_of_vl(int vl);
    if (vl >= 0 && vl < 8) return vl;
    if (vl == 15) return 8;
    return -1;
  endfunction

  function automatic int vl_of_region(int region);
    return (region == 8) ? 15 : region;
  endfunction

  function automatic int reset_region_first(int region);
    return (region == 8) ? 224 : 28 * region;
  endfunction

  function automatic int reset_region_blocks(int region);
    return (region == 8) ? 32 : 28;
  endfunction

  function automatic logic [31:0] region_value(int first, int blocks);
    return {7'd0, 9'(blocks), 8'd0, 8'(first)};
  endfunction

  function automatic logic [31:0] reset_low_table(int index);
    return (index < 8) ? {20'd0, 4'(index), 8'd16} : 32'd0;
  endfunction

  function automatic logic [31:0] table_value(int vl, int weight);
    return {20'd0, 4'(vl), 8'(weight)};
  endfunction

  // Sizes of a data packet
  function automatic int bytes_of_pktlen(int pktlen);
    return 4 * pktlen + 2;
  endfunction

  function automatic int blocks_of_bytes(int count);
    return (count + BLOCK_BYTES - 1) / BLOCK_BYTES;
  endfunction

  function automatic int words_of_bytes(int count);
    return (count + WORD_BYTES - 1) / WORD_BYTES;
  endfunction

  function automatic int blocks_of_pktlen(int pktlen);
    return blocks_of_bytes(bytes_of_pktlen(pktlen));
  endfunction

  function automatic int words_of_pktlen(int pktlen);
    return words_of_bytes(bytes_of_pktlen(pktlen));
  endfunction

  function automatic bit pktlen_legal(int pktlen);
    return pktlen >= MIN_PKTLEN && pktlen <= MAX_PKTLEN;
  endfunction

  // Credit rules
  function automatic bit credit_allows(int limit, int sent, int blocks);
    return ((limit - sent - blocks) & (CREDIT_MODULUS - 1)) <= CREDIT_WINDOW;
  endfunction

  function automatic int credit_fccl(int abr, int free);
    return (abr + ((free < CREDIT_WINDOW) ? free : CREDIT_WINDOW)) & (CREDIT_MODULUS - 1);
  endfunction

  function automatic int credit_add(int count, int blocks);
    return (count + blocks) & (CREDIT_MODULUS - 1);
  endfunction

  // Field helpers of a packet image
  function automatic int field_vl(byte_array_t image);
    return image[0] >> 4;
  endfunction

  function automatic int field_sl(byte_array_t image);
    return image[1] >> 4;
  endfunction

  function automatic int field_lnh(byte_array_t image);
    return image[1] & 3;
  endfunction

  function automatic int field_dlid(byte_array_t image);
    return {image[2], image[3]};
  endfunction

  function automatic int field_pktlen(byte_array_t image);
    return {image[4][2:0], image[5]};
  endfunction

  // The three CRCs
  class stadel_crc;
    static logic [31:0] icrc_table[256];
    static logic [31:0] vcrc_table[256];
    static bit tables_ready = 0;

    // Bit-serial step, exactly as defined: reflected register, one byte
    static function automatic logic [31:0] serial_byte(logic [31:0] crc, byte unsigned value, logic [31:0] poly);
      crc = crc ^ {24'd0, value};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (crc[0]) begin
          crc = (crc >> 1) ^ poly;
        end else begin
          crc = crc >> 1;
        end
      end
      return crc;
    endfunction

    // Byte tables built from the bit-serial step, for speed
    static function automatic void tables_init();
      for (int value = 0; value < 256; value++) begin
        icrc_table[value] = serial_byte(32'd0, 8'(value), ICRC_POLY);
        vcrc_table[value] = serial_byte(32'd0, 8'(value), VCRC_POLY);
      end
      tables_ready = 1;
    endfunction

    static function automatic logic [31:0] step(logic [31:0] crc, byte unsigned value, bit icrc, bit serial);
      if (serial) return serial_byte(crc, value, icrc ? ICRC_POLY : VCRC_POLY);
      if (!tables_ready) tables_init();
      if (icrc) return (crc >> 8) ^ icrc_table[crc[7:0] ^ value];
      return (crc >> 8) ^ vcrc_table[crc[7:0] ^ value];
    endfunction

    // ICRC variant fields, taken as ones
    static function automatic byte unsigned masked(byte unsigned value, int index, int lnh);
      if (index == 0) return value | 8'hF0;
      if (lnh == LNH_LOCAL) begin
        if (index == 12) return 8'hFF;
      end else if (lnh == LNH_GLOBAL) begin
        if (index == 8) return value | 8'h0F;
        if (index == 9 || index == 10 || index == 11 || index == 15 || index == 52) return 8'hFF;
      end
      return value;
    endfunction

    // ICRC field over LRH byte 0 to the byte before the ICRC
    static function automatic logic [31:0] icrc_field(byte_array_t image, bit serial = 0);
      logic [31:0] crc = 32'hFFFFFFFF;
      int lnh = field_lnh(image);
      for (int index = 0; index < image.size() - 6; index++) begin
        crc = step(crc, masked(image[index], index, lnh), 1, serial);
      end
      return ~crc;
    endfunction

    // VCRC field over LRH byte 0 to the byte before the VCRC
    static function automatic logic [15:0] vcrc_field(byte_array_t image, bit serial = 0);
      logic [31:0] crc = 32'h0000FFFF;
      for (int index = 0; index < image.size() - 2; index++) crc = step(crc, image[index], 0, serial);
      return ~crc[15:0];
    endfunction

    static function automatic logic [15:0] lpcrc_field(byte_array_t link, bit serial = 0);
      logic [31:0] crc = 32'h0000FFFF;
      for (int index = 0; index < 4; index++) crc = step(crc, link[index], 0, serial);
      return ~crc[15:0];
    endfunction

    // Compare the table CRCs with the bit-serial ones and check the CRC-32 check value
    static function automatic bit self_check();
      byte_array_t text;
      logic [31:0] crc;
      int unsigned state = 32'h1234567;
      text = new[9];
      foreach (text[index]) text[index] = 8'h31 + index;
      crc = 32'hFFFFFFFF;
      foreach (text[index]) crc = serial_byte(crc, text[index], ICRC_POLY);
      if (~crc != 32'hCBF43926) return 0;
      for (int trial = 0; trial < 8; trial++) begin
        text = new[70 + 17 * trial];
        foreach (text[index]) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          text[index] = state[7:0];
        end
        text[1] = 8'h02 + (trial & 1);
        if (icrc_field(text, 1) != icrc_field(text, 0)) return 0;
        if (vcrc_field(text, 1) != vcrc_field(text, 0)) return 0;
        if (lpcrc_field(text, 1) != lpcrc_field(text, 0)) return 0;
      end
      return 1;
    endfunction
  endclass

  // Receive-side expectation of one packet body: what is stored and how it is counted
  typedef struct {
    int stored_bytes;
    int known_bytes;
    bit bad;
    int counter;
  } receive_verdict_t;

  typedef struct {
    bit good;
    int op;
    int fctbs;
    int vl;
    int fccl;
  } link_fields_t;

  // Packet images: building, checking and the transmit rewrite
  class stadel_packet;

    // Write the ICRC (IBA packets) and then the VCRC into an image
    static function automatic byte_array_t seal(byte_array_t image);
      int length = image.size();
      logic [31:0] icrc;
      logic [15:0] vcrc;
      if (image[1][1]) begin
        icrc = stadel_crc::icrc_field(image);
        for (int k = 0; k < 4; k++) image[length - 6 + k] = icrc[8*k +: 8];
      end
      vcrc = stadel_crc::vcrc_field(image);
      image[length - 2] = vcrc[7:0];
      image[length - 1] = vcrc[15:8];
      return image;
    endfunction

    static function automatic bit vcrc_good(byte_array_t image);
      logic [15:0] vcrc = stadel_crc::vcrc_field(image);
      return image[image.size() - 2] == vcrc[7:0] && image[image.size() - 1] == vcrc[15:8];
    endfunction

    static function automatic bit icrc_good(byte_array_t image);
      logic [31:0] icrc;
      int length = image.size();
      if (!image[1][1]) return 1;
      icrc = stadel_crc::icrc_field(image);
      for (int k = 0; k < 4; k++) begin
        if (image[length - 6 + k] != icrc[8*k +: 8]) return 0;
      end
      return 1;
    endfunction

    // Build a data packet: LRH, then GRH and BTH as LNH says, a filled payload and both CRCs
    static function automatic byte_array_t make(int vl, int sl, int lnh, int dlid, int slid, int pktlen,
                                                int unsigned seed);
      byte_array_t image;
      int length = bytes_of_pktlen(pktlen);
      int unsigned state = seed | 1;
      int bth;
      image = new[length];
      for (int index = 0; index < length; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        image[index] = state[7:0];
      end

      // Fill the LRH
      image[0] = {4'(vl), 4'h0};
      image[1] = {4'(sl), 2'b00, 2'(lnh)};
      image[2] = 8'(dlid >> 8);
      image[3] = 8'(dlid);
      image[4] = {5'd0, 3'(pktlen >> 8)};
      image[5] = 8'(pktlen);
      image[6] = 8'(slid >> 8);
      image[7] = 8'(slid);

      // Fill the GRH and BTH fixed fields
      bth = 8;
      if (lnh == LNH_GLOBAL) begin
        image[8] = {4'h6, image[8][3:0]};
        image[12] = 8'((length - 48) >> 8);
        image[13] = 8'(length - 48);
        image[14] = 8'h1B;
        bth = 48;
      end
      if (lnh == LNH_LOCAL || lnh == LNH_GLOBAL) begin
        image[bth + 1] = image[bth + 1] & 8'hC0;
        image[bth + 4] = 8'h00;
      end
      return seal(image);
    endfunction

    // body_bytes is the number of bytes that arrived before the end (or the cut)
    static function automatic receive_verdict_t verdict(byte_array_t body, int body_bytes, bit bad_end, bit cut);
      receive_verdict_t result;
      int length = bytes_of_pktlen(field_pktlen(body));
      byte_array_t image;
      result.stored_bytes = length;
      result.known_bytes = (body_bytes < length) ? body_bytes : length;
      result.bad = 1;
      if (cut || body_bytes != length) begin
        result.counter = CNT_LENGTH_ERR;
        return result;
      end
      if (bad_end) begin
        result.counter = CNT_BAD_END;
        return result;
      end
      image = new[length];
      foreach (image[index]) image[index] = body[index];
      if (!vcrc_good(image)) begin
        result.counter = CNT_VCRC_ERR;
        return result;
      end
      if (!icrc_good(image)) begin
        result.counter = CNT_ICRC_ERR;
        return result;
      end
      result.bad = 0;
      result.counter = -1;
      return result;
    endfunction

    // Transmitted image: the crossbar's bytes with the descriptor's VL and a new VCRC
    static function automatic byte_array_t transmit_image(byte_array_t sent, int pktlen, int vl);
      byte_array_t image;
      logic [15:0] vcrc;
      int length = bytes_of_pktlen(pktlen);
      image = new[length];
      foreach (image[index]) image[index] = sent[index];
      image[0] = {4'(vl), image[0][3:0]};
      vcrc = stadel_crc::vcrc_field(image);
      image[length - 2] = vcrc[7:0];
      image[length - 1] = vcrc[15:8];
      return image;
    endfunction

    // Link packets
    static function automatic byte_array_t make_link(int op, int fctbs, int vl, int fccl, bit corrupt = 0);
      byte_array_t link;
      logic [15:0] lpcrc;
      link = new[LINK_BYTES];
      link[0] = {4'(op), 4'(fctbs >> 8)};
      link[1] = 8'(fctbs);
      link[2] = {4'(vl), 4'(fccl >> 8)};
      link[3] = 8'(fccl);
      lpcrc = stadel_crc::lpcrc_field(link);
      if (corrupt) lpcrc = lpcrc ^ 16'h0100;
      link[4] = lpcrc[7:0];
      link[5] = lpcrc[15:8];
      return link;
    endfunction

    static function automatic link_fields_t parse_link(byte_array_t link);
      link_fields_t fields;
      logic [15:0] lpcrc = stadel_crc::lpcrc_field(link);
      fields.op = link[0] >> 4;
      fields.fctbs = {link[0][3:0], link[1]};
      fields.vl = link[2] >> 4;
      fields.fccl = {link[2][3:0], link[3]};
      fields.good = link[4] == lpcrc[7:0] && link[5] == lpcrc[15:8] && fields.op <= OP_INIT && fields.vl < 8;
      return fields;
    endfunction
  endclass

  // Weighted VL arbitration of one port, as the specification states it
  class vl_arbiter_model;
    int depth;
    int high_vl[];
    int high_weight[];
    int low_vl[];
    int low_weight[];
    int high_current;
    int high_remaining;
    int low_current;
    int low_remaining;
    int high_limit;
    int high_count;
    bit limit_reached;

    function new(int table_depth);
      depth = table_depth;
      high_vl = new[depth];
      high_weight = new[depth];
      low_vl = new[depth];
      low_weight = new[depth];
      for (int index = 0; index < depth; index++) begin
        high_vl[index] = 0;
        high_weight[index] = 0;
        low_vl[index] = (index < 8) ? index : 0;
        low_weight[index] = (index < 8) ? 16 : 0;
      end
      high_current = 0;
      high_remaining = 0;
      low_current = 0;
      low_remaining = low_weight[0];
      high_limit = RESET_HIGH_LIMIT;
      high_count = 0;
      limit_reached = 0;
    endfunction

    function bit candidate(bit high, bit eligible[16]);
      for (int index = 0; index < depth; index++) begin
        if (high && high_weight[index] != 0 && eligible[high_vl[index]]) return 1;
        if (!high && low_weight[index] != 0 && eligible[low_vl[index]]) return 1;
      end
      return 0;
    endfunction

    // Walk one table from its current entry and charge the packet
    function int walk(bit high, bit eligible[16], int blocks[16]);
      int current = high ? high_current : low_current;
      int remaining = high ? high_remaining : low_remaining;
      int chosen = -1;
      int vl;
      for (int step = 0; step < depth; step++) begin
        int index = (current + step) % depth;
        int weight = high ? high_weight[index] : low_weight[index];
        int entry_vl = high ? high_vl[index] : low_vl[index];
        if (weight != 0 && eligible[entry_vl]) begin
          chosen = index;
          break;
        end
      end
      if (chosen != current) begin
        current = chosen;
        remaining = high ? high_weight[chosen] : low_weight[chosen];
      end
      vl = high ? high_vl[chosen] : low_vl[chosen];
      remaining -= blocks[vl];
      if (remaining <= 0) begin
        current = (current + 1) % depth;
        remaining = high ? high_weight[current] : low_weight[current];
      end
      if (high) begin
        high_current = current;
        high_remaining = remaining;
      end else begin
        low_current = current;
        low_remaining = remaining;
      end
      return vl;
    endfunction

    // Grant one of the eligible VLs; -1 when none. from_high tells which table granted.
    function int grant(bit eligible[16], int blocks[16], output bit from_high);
      bit high_candidate = candidate(1, eligible);
      bit low_candidate = candidate(0, eligible);
      int vl;
      from_high = 0;
      if (eligible[15]) return 15;
      if (high_candidate && (!limit_reached || !low_candidate)) begin
        from_high = 1;
        vl = walk(1, eligible, blocks);
        if (low_candidate && high_limit != 255) begin
          high_count += blocks[vl];
          if (high_count >= 64 * high_limit) limit_reached = 1;
        end
        return vl;
      end
      if (low_candidate) begin
        vl = walk(0, eligible, blocks);
        high_count = 0;
        limit_reached = 0;
        return vl;
      end
      return -1;
    endfunction
  endclass

endpackage
