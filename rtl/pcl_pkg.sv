// Shared sizes and functions of the classifier
package pcl_pkg;

  // extracted header length, 10 to 14
  localparam int HEADER_BYTES = 14;

  // cycles by which the word with a split address's last octet may follow
  localparam int SPLIT_WINDOW = 3;

  // reflected CRC-32 polynomial
  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  // mark sources of an octet 2
  localparam logic [1:0] MARK_LANE0 = 2'd0;
  localparam logic [1:0] MARK_LANE1 = 2'd1;
  localparam logic [1:0] MARK_SPLIT = 2'd2;
  localparam logic [1:0] MARK_NONE = 2'd3;

  // descriptor result sources
  localparam logic [1:0] RESULT_LANE0 = 2'd0;
  localparam logic [1:0] RESULT_LANE1 = 2'd1;
  localparam logic [1:0] RESULT_PORT = 2'd2;

  // per-word side band from the header stage to the rewrite stages
  typedef struct packed {
    logic            line;
    logic [1:0]      port;
    logic [1:0]      lookup_valid;
    logic [1:0]      desc_valid;
    logic [1:0][1:0] desc_source;
    logic [1:0]      mark_valid;
    logic [1:0][3:0] mark_lane;
    logic [1:0][1:0] mark_source;
    logic [1:0][1:0] mark_original;
    logic [1:0]      fcs_valid;
    logic [1:0][3:0] fcs_lane;
    logic [1:0]      fcs_continuing;
    logic [1:0]      fcs_straddle;
    logic [1:0]      fcs_mark_valid;
    logic [1:0]      fcs_mark_slot;
    logic [1:0][3:0] fcs_mark_shift;
    logic            rest_valid;
    logic [3:0]      rest_end_lane;
    logic            diff_advance;
    logic            diff_load;
    logic            diff_load_slot;
    logic [4:0]      diff_load_shift;
    logic            split_done;
    logic            split_in_window;
    logic            split_far;
    logic [1:0]      split_original;
  } side_t;

  // CRC state advanced through a number of zero bytes, linear part only
  function automatic logic [31:0] crc_zero_bytes(input logic [31:0] state, input int bytes);
    logic [31:0] value;
    value = state;
    for (int b = 0; b < bytes; b++) begin
      for (int i = 0; i < 8; i++) begin
        if (value[0]) begin
          value = (value >> 1) ^ CRC_POLY;
        end else begin
          value = value >> 1;
        end
      end
    end
    return value;
  endfunction

  // columns of the zero-byte advance matrix
  function automatic logic [31:0][31:0] crc_matrix(input int bytes);
    logic [31:0][31:0] columns;
    for (int i = 0; i < 32; i++) begin
      columns[i] = crc_zero_bytes(32'h1 << i, bytes);
    end
    return columns;
  endfunction

  // product of a constant matrix and a vector over GF(2)
  function automatic logic [31:0] crc_apply(input logic [31:0][31:0] columns, input logic [31:0] value);
    logic [31:0] result;
    result = '0;
    for (int i = 0; i < 32; i++) begin
      result = result ^ (columns[i] & {32{value[i]}});
    end
    return result;
  endfunction

  // one byte value advanced through 0 to 16 zero bytes
  function automatic logic [16:0][31:0] crc_byte_terms(input logic [7:0] value);
    logic [16:0][31:0] terms;
    for (int m = 0; m <= 16; m++) begin
      terms[m] = crc_zero_bytes({24'd0, value}, m);
    end
    return terms;
  endfunction

  // octet number (1 to 4) at which an address is complete
  function automatic logic [2:0] address_end(input logic [7:0] octet1, input logic [7:0] octet2,
                                            input logic [7:0] octet3, input logic cisco);
    logic [2:0] position;
    if (cisco) begin
      position = 3'd4;
    end else if (octet1[0]) begin
      position = 3'd1;
    end else if (octet2[0]) begin
      position = 3'd2;
    end else if (octet3[0]) begin
      position = 3'd3;
    end else begin
      position = 3'd4;
    end
    return position;
  endfunction

  // Octet (2 to 4) whose byte slot takes the lookup. An illegal address, with
  // EA set in octet 1, looks up in octet 4's slot and not at octet 1, so that
  // no word completes more than two lookups.
  function automatic logic [2:0] lookup_end(input logic [7:0] octet1, input logic [7:0] octet2,
                                           input logic [7:0] octet3, input logic cisco);
    logic [2:0] position;
    position = address_end(octet1, octet2, octet3, cisco);
    if (position == 3'd1) begin
      position = 3'd4;
    end
    return position;
  endfunction

endpackage
