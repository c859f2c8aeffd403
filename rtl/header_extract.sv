// Header parser for one slot of a word. The address side forms the lookup key
// of the frame whose address completes in this slot, from its Q.922 EA bits
// or its Cisco-HDLC type. The window side checks the control, NLPID and SNAP
// bytes of the frame whose header window completes in this slot, looking only
// at bytes inside the window.
module header_extract
  import pcl_pkg::*;
(
  // address side
  input  logic [3:0][7:0]              address_bytes,
  input  logic                         address_cisco,
  input  logic [1:0]                   address_port,
  output logic [26:0]                  key,
  output logic                         key_legal,
  output logic                         key_markable,

  // window side
  input  logic [HEADER_BYTES-1:0][7:0] window_bytes,
  input  logic                         window_cisco,
  input  logic [4:0]                   window_length,
  output logic                         header_error
);

  logic [2:0]  address_octets;
  logic [1:0]  format;
  logic [22:0] identifier;

  logic [2:0]  window_octets;
  logic        window_legal;
  logic [3:0]  control_position;
  logic [3:0]  nlpid_position;
  logic [7:0]  control_byte;
  logic [7:0]  pad_byte;
  logic [7:0]  nlpid_byte;
  logic [7:0]  oui_first;
  logic [7:0]  oui_second;
  logic [7:0]  oui_third;
  logic        pad_present;
  logic        control_ok;
  logic        nlpid_ok;
  logic        oui_first_seen;
  logic        oui_second_seen;
  logic        oui_third_seen;
  logic        oui_zero;
  logic        oui_bridged;
  logic        recognized;

  // lookup key
  assign address_octets = address_end(address_bytes[0], address_bytes[1], address_bytes[2], address_cisco);

  always_comb begin
    format = 2'd2;
    identifier = '0;
    key_legal = 1'b0;
    if (address_cisco) begin
      format = 2'd3;
      identifier = {7'd0, address_bytes[2], address_bytes[3]};
      key_legal = 1'b1;
    end else begin
      case (address_octets)
        3'd2: begin
          format = 2'd0;
          identifier = {13'd0, address_bytes[0][7:2], address_bytes[1][7:4]};
          key_legal = 1'b1;
        end
        3'd3: begin
          format = 2'd1;
          identifier = {7'd0, address_bytes[0][7:2], address_bytes[1][7:4], address_bytes[2][7:2]};
          key_legal = 1'b1;
        end
        3'd4: begin
          format = 2'd2;
          identifier = {address_bytes[0][7:2], address_bytes[1][7:4], address_bytes[2][7:1], address_bytes[3][7:2]};
          key_legal = address_bytes[3][0];
        end
        default: begin
          format = 2'd2;
          identifier = '0;
          key_legal = 1'b0;
        end
      endcase
    end
  end

  assign key = {address_port, format, identifier};
  assign key_markable = key_legal && !address_cisco;

  // address length of the window's frame
  assign window_octets = address_end(window_bytes[0], window_bytes[1], window_bytes[2], 1'b0);
  assign window_legal = (window_octets == 3'd2) || (window_octets == 3'd3) || (window_octets == 3'd4 && window_bytes[3][0]);

  // control, optional pad, NLPID
  assign control_position = {1'b0, window_octets};
  assign control_byte = window_bytes[control_position];
  assign pad_byte = window_bytes[control_position + 4'd1];
  assign pad_present = (5'(control_position) + 5'd1 < window_length) && (pad_byte == 8'h00);
  assign nlpid_position = pad_present ? control_position + 4'd2 : control_position + 4'd1;
  assign nlpid_byte = window_bytes[nlpid_position];
  assign control_ok = (5'(control_position) >= window_length) || (control_byte == 8'h03);

  // SNAP OUI, bytes past the window match anything
  assign oui_first = window_bytes[nlpid_position + 4'd1];
  assign oui_second = window_bytes[nlpid_position + 4'd2];
  assign oui_third = window_bytes[nlpid_position + 4'd3];
  assign oui_first_seen = 5'(nlpid_position) + 5'd1 < window_length;
  assign oui_second_seen = 5'(nlpid_position) + 5'd2 < window_length;
  assign oui_third_seen = 5'(nlpid_position) + 5'd3 < window_length;
  assign oui_zero = (!oui_first_seen || oui_first == 8'h00) && (!oui_second_seen || oui_second == 8'h00) && (!oui_third_seen || oui_third == 8'h00);
  assign oui_bridged = (!oui_first_seen || oui_first == 8'h00) && (!oui_second_seen || oui_second == 8'h80) && (!oui_third_seen || oui_third == 8'hC2);

  always_comb begin
    if (5'(nlpid_position) >= window_length) begin
      nlpid_ok = 1'b1;
    end else if (nlpid_byte == 8'hCC || nlpid_byte == 8'h8E) begin
      nlpid_ok = 1'b1;
    end else if (nlpid_byte == 8'h80) begin
      nlpid_ok = oui_zero || oui_bridged;
    end else begin
      nlpid_ok = 1'b0;
    end
  end

  always_comb begin
    if (window_cisco) begin
      recognized = (window_bytes[0] == 8'h0F || window_bytes[0] == 8'h8F) && window_bytes[1] == 8'h00;
    end else begin
      recognized = window_legal && control_ok && nlpid_ok;
    end
  end

  assign header_error = !recognized;

endmodule
