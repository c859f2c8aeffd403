// Frames, CRC-32, host commands and port byte streams for the testbench
package pcl_frames_pkg;

  typedef bit [7:0] octets_t[$];

  typedef struct packed {
    bit         valid;
    bit [2:0]   port;
    bit [127:0] data;
    bit [15:0]  lane_valid;
    bit [15:0]  sof;
    bit [15:0]  eof;
    bit [1:0]   fcs_next;
  } word_t;

  // host opcodes and status
  localparam bit [7:0] OP_NOP = 8'h00;
  localparam bit [7:0] OP_TABLE_WRITE = 8'h01;
  localparam bit [7:0] OP_TABLE_READ = 8'h02;
  localparam bit [7:0] OP_REG_WRITE = 8'h03;
  localparam bit [7:0] OP_REG_READ = 8'h04;
  localparam bit [7:0] ST_OK = 8'h80;
  localparam bit [7:0] ST_ERROR = 8'h81;
  localparam bit [7:0] ST_BUSY = 8'h82;

  // per-port register offsets, then the global registers
  localparam int REG_PORT_CFG = 0;
  localparam int REG_FRAMES = 1;
  localparam int REG_MISSES = 2;
  localparam int REG_MARKED_FRAMES = 3;
  localparam int REG_LATE_MARKS = 4;
  localparam int REG_HEADER_ERRORS = 5;
  localparam int REG_FCS_NEXT_ERRORS = 6;
  localparam bit [7:0] REG_DROPPED_WORDS = 8'h40;
  localparam bit [7:0] REG_PARITY_ERRORS = 8'h41;
  localparam bit [7:0] REG_HOST_ERRORS = 8'h42;
  localparam bit [7:0] REG_STATUS = 8'h43;

  // header after the Q.922 address
  typedef enum int {
    HDR_IPV4,
    HDR_IPV6,
    HDR_PAD_IPV4,
    HDR_SNAP_PAD,
    HDR_SNAP,
    HDR_BAD_CONTROL,
    HDR_BAD_NLPID,
    HDR_BAD_OUI
  } header_kind_t;

  // xorshift, so that runs do not depend on the simulator's own generator
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // CRC-32 of V.42 and RFC 1662, reflected
  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
    crc ^= {24'b0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] fcs32(octets_t bytes);
    bit [31:0] crc = '1;
    foreach (bytes[i]) crc = crc32_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  // D followed by zero bytes, no initial value and no final XOR
  function automatic bit [31:0] crc_difference(bit [7:0] delta, int zeros);
    bit [31:0] crc = crc32_byte(32'h0, delta);
    for (int i = 0; i < zeros; i++) crc = crc32_byte(crc, 8'h00);
    return crc;
  endfunction

  // Q.922 address, spare holds the C/R, DE and D/C bits
  function automatic octets_t q922_address(int octets, bit [22:0] dlci, bit fecn, bit becn, bit [1:0] spare);
    octets_t a;
    case (octets)
      2: begin
        a.push_back({dlci[9:4], spare[0], 1'b0});
        a.push_back({dlci[3:0], fecn, becn, spare[1], 1'b1});
      end
      3: begin
        a.push_back({dlci[15:10], spare[0], 1'b0});
        a.push_back({dlci[9:6], fecn, becn, spare[1], 1'b0});
        a.push_back({dlci[5:0], spare[0], 1'b1});
      end
      default: begin
        a.push_back({dlci[22:17], spare[0], 1'b0});
        a.push_back({dlci[16:13], fecn, becn, spare[1], 1'b0});
        a.push_back({dlci[12:6], 1'b0});
        a.push_back({dlci[5:0], spare[1], 1'b1});
      end
    endcase
    return a;
  endfunction

  function automatic octets_t q922_header(header_kind_t kind);
    octets_t h;
    case (kind)
      HDR_IPV4: h = '{8'h03, 8'hCC};
      HDR_IPV6: h = '{8'h03, 8'h8E};
      HDR_PAD_IPV4: h = '{8'h03, 8'h00, 8'hCC};
      HDR_SNAP_PAD: h = '{8'h03, 8'h00, 8'h80, 8'h00, 8'h00, 8'h00, 8'h08, 8'h00};
      HDR_SNAP: h = '{8'h03, 8'h80, 8'h00, 8'h80, 8'hC2, 8'h00, 8'h07};
      HDR_BAD_CONTROL: h = '{8'h13, 8'hCC};
      HDR_BAD_NLPID: h = '{8'h03, 8'h81};
      default: h = '{8'h03, 8'h80, 8'h00, 8'h00, 8'h01, 8'h08, 8'h00};
    endcase
    return h;
  endfunction

  function automatic octets_t cisco_header(bit multicast, bit [15:0] protocol, bit [7:0] control);
    octets_t h;
    h.push_back(multicast ? 8'h8F : 8'h0F);
    h.push_back(control);
    h.push_back(protocol[15:8]);
    h.push_back(protocol[7:0]);
    return h;
  endfunction

  // pad the header with payload to length - 4 bytes, then append the FCS
  function automatic octets_t close_frame(octets_t head, int length, prng random, bit bad_fcs);
    octets_t f = head;
    bit [31:0] fcs;
    while (f.size() < length - 4) f.push_back(8'(random.next() >> 24));
    fcs = fcs32(f);
    if (bad_fcs) fcs ^= random.next() | 32'h0000_0100;
    for (int j = 0; j < 4; j++) f.push_back(fcs[8*j+:8]);
    return f;
  endfunction

  // replace the last four bytes with the FCS of the rest
  function automatic octets_t fix_fcs(octets_t f);
    octets_t body = f;
    bit [31:0] fcs;
    repeat (4) void'(body.pop_back());
    fcs = fcs32(body);
    for (int j = 0; j < 4; j++) body.push_back(fcs[8*j+:8]);
    return body;
  endfunction

  function automatic word_t host_word(bit [7:0] opcode, bit [15:0] address, bit [63:0] data);
    word_t w = '0;
    w.valid = 1;
    w.port = 4;
    w.lane_valid = '1;
    w.sof = 16'h0001;
    w.eof = 16'h8000;
    w.data[7:0] = opcode;
    w.data[23:16] = address[7:0];
    w.data[31:24] = address[15:8];
    w.data[95:32] = data;
    return w;
  endfunction

  function automatic bit [63:0] table_entry(bit [26:0] key, bit [11:0] forward, bit [11:0] reverse,
                                            bit fecn_enable, bit becn_enable, bit [2:0] class_of_service);
    bit [63:0] e = {1'b1, key, forward, reverse, fecn_enable, becn_enable, class_of_service, 7'b0};
    e[0] = ^e[63:1];
    return e;
  endfunction

  typedef struct packed {
    bit       valid;
    bit [7:0] data;
    bit       sof;
    bit       eof;
  } lane_item_t;

  // a table entry as the tests know it, octets 0 for Cisco-HDLC
  class circuit;
    int port;
    int octets;
    bit [22:0] ident;
    bit [11:0] forward;
    bit [11:0] reverse;
    bit fecn_enable;
    bit becn_enable;
    bit [2:0] service_class;
  endclass

  // One port's byte lanes as the deframer fills them: frames separated by
  // at least one empty lane, cut into words of 16 lanes.
  class port_stream;
    int port;
    lane_item_t items[$];
    bit need_flag;

    function new(int port);
      this.port = port;
      need_flag = 0;
    endfunction

    function int next_lane();
      return items.size() % 16;
    endfunction

    function void flags(int count);
      repeat (count) items.push_back('0);
      if (count > 0) need_flag = 0;
    endfunction

    // the next frame starts in this byte lane
    function void align(int lane);
      if (need_flag) flags(1);
      while (next_lane() != lane) flags(1);
    endfunction

    function void push_frame(octets_t f);
      if (need_flag) flags(1);
      foreach (f[i]) items.push_back({1'b1, f[i], i == 0, i == f.size() - 1});
      need_flag = 1;
    endfunction

    function bit has_word();
      return items.size() > 0;
    endfunction

    function word_t pop_word();
      word_t w = '0;
      lane_item_t item;
      w.valid = 1;
      w.port = 3'(port);
      for (int i = 0; i < 16; i++) begin
        if (items.size() > 0) begin
          item = items.pop_front();
        end else begin
          item = '0;
          need_flag = 0;
        end
        w.data[8*i+:8] = item.valid ? item.data : 8'h00;
        w.lane_valid[i] = item.valid;
        w.sof[i] = item.valid & item.sof;
        w.eof[i] = item.valid & item.eof;
      end

      // FCS bytes that the next word holds for the open frame
      if (w.lane_valid[15] && !w.eof[15]) begin
        for (int k = 0; k < items.size(); k++) begin
          if (items[k].eof) begin
            if (k < 3) w.fcs_next = 2'(k + 1);
            break;
          end
        end
      end
      return w;
    endfunction
  endclass

endpackage
