// Stages 8 to 11: octet-2 marking and incremental FCS correction. Marks from
// the lookup lanes become difference bytes at stage 8, the per-port CRC
// difference closes its one-cycle loop at stage 10 by whole-word advances,
// and stage 11 forms each FCS correction from the difference before the FCS
// word, ORs the marks into octet 2 and merges the host responses. A split
// address takes its mark from the port's next word while that word is still
// in stages 8 to 10.
module rewrite
  import pcl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // side band and lookup results, stage 8
  input  logic         side_valid,
  input  side_t        side,
  input  logic [1:0]   result_valid,
  input  logic [1:0]   result_fecn,
  input  logic [1:0]   result_becn,

  // word, stage 11
  input  logic         word_valid,
  input  logic [2:0]   word_port,
  input  logic [127:0] word_data,
  input  logic [15:0]  word_lane_valid,
  input  logic [15:0]  word_sof,
  input  logic [15:0]  word_eof,

  // host response, stage 11
  input  logic         response_valid,
  input  logic [7:0]   response_status,
  input  logic         response_has_data,
  input  logic [63:0]  response_data,

  // stage 11 registers
  output logic         out_valid,
  output logic [2:0]   out_port,
  output logic [127:0] out_data,
  output logic [15:0]  out_lane_valid,
  output logic [15:0]  out_sof,
  output logic [15:0]  out_eof,

  // events, stage 8
  output logic [3:0]   marked_port,
  output logic [1:0]   marked_count,
  output logic [3:0]   late_port
);

  localparam logic [31:0][31:0] ADVANCE_1 = crc_matrix(1);
  localparam logic [31:0][31:0] ADVANCE_2 = crc_matrix(2);
  localparam logic [31:0][31:0] ADVANCE_3 = crc_matrix(3);
  localparam logic [31:0][31:0] ADVANCE_4 = crc_matrix(4);
  localparam logic [31:0][31:0] ADVANCE_8 = crc_matrix(8);
  localparam logic [31:0][31:0] ADVANCE_12 = crc_matrix(12);
  localparam logic [31:0][31:0] ADVANCE_16 = crc_matrix(16);
  localparam logic [16:0][31:0] FECN_TERMS = crc_byte_terms(8'h08);
  localparam logic [16:0][31:0] BECN_TERMS = crc_byte_terms(8'h04);

  // stage 8: marks and difference bytes
  logic [1:0]   mark_fecn;
  logic [1:0]   mark_becn;
  logic [1:0]   diff_fecn;
  logic [1:0]   diff_becn;
  logic         split_fecn;
  logic         split_becn;
  logic         split_marks;
  logic         split_late;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      mark_fecn[k] = 1'b0;
      mark_becn[k] = 1'b0;
      if (side.mark_valid[k] && side.mark_source[k] == MARK_LANE0) begin
        mark_fecn[k] = result_fecn[0];
        mark_becn[k] = result_becn[0];
      end else if (side.mark_valid[k] && side.mark_source[k] == MARK_LANE1) begin
        mark_fecn[k] = result_fecn[1];
        mark_becn[k] = result_becn[1];
      end
      diff_fecn[k] = mark_fecn[k] && !side.mark_original[k][1];
      diff_becn[k] = mark_becn[k] && !side.mark_original[k][0];
    end
  end

  assign split_marks = side_valid && side.split_done && result_valid[0];
  assign split_late = split_marks && !side.split_in_window;
  assign split_fecn = split_marks && side.split_in_window && result_fecn[0] && !side.split_original[1];
  assign split_becn = split_marks && side.split_in_window && result_becn[0] && !side.split_original[0];

  // mark counters
  always_comb begin
    logic [1:0] count;
    logic       lane0_marked;
    logic       lane1_marked;
    lane0_marked = side_valid && result_valid[0] && (result_fecn[0] || result_becn[0]);
    lane1_marked = side_valid && result_valid[1] && (result_fecn[1] || result_becn[1]);
    count = 2'(lane0_marked && !split_late) + 2'(lane1_marked);
    marked_count = count;
    marked_port = '0;
    late_port = '0;
    if (count != 2'd0) begin
      marked_port[side.port] = 1'b1;
    end
    if (lane0_marked && split_late) begin
      late_port[side.port] = 1'b1;
    end
  end

  // valid chain, stages 8 to 11
  logic         s8_valid;
  logic         s9_valid;
  logic         s10_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {s8_valid, s9_valid, s10_valid, out_valid} <= '0;
    end else begin
      {s8_valid, s9_valid, s10_valid, out_valid} <= {side_valid, s8_valid, s9_valid, word_valid};
    end
  end

  // stage 8 registers
  side_t        s8_side;
  logic [1:0]   s8_mark_fecn;
  logic [1:0]   s8_mark_becn;
  logic [1:0]   s8_diff_fecn;
  logic [1:0]   s8_diff_becn;
  logic         s8_split_fecn;
  logic         s8_split_becn;
  logic         s8_x_fecn;
  logic         s8_x_becn;
  logic         s8_gated_clk;

  clock_gate u_gate8 (
    .clk(clk),
    .enable(side_valid),
    .scan_en(scan_en),
    .gated_clk(s8_gated_clk)
  );

  always_ff @(posedge s8_gated_clk) begin
    s8_side <= side;
    s8_mark_fecn <= mark_fecn;
    s8_mark_becn <= mark_becn;
    s8_diff_fecn <= diff_fecn;
    s8_diff_becn <= diff_becn;
    s8_split_fecn <= split_fecn;
    s8_split_becn <= split_becn;
    s8_x_fecn <= split_marks && result_fecn[0];
    s8_x_becn <= split_marks && result_becn[0];
  end

  // stage 9: difference terms of the marks
  function automatic logic [31:0] mark_term(logic [4:0] shift, logic fecn, logic becn);
    return (FECN_TERMS[shift] & {32{fecn}}) ^ (BECN_TERMS[shift] & {32{becn}});
  endfunction

  logic [1:0][31:0] fcs_term;
  logic [31:0]      load_term;
  logic [31:0]      split_term;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic fecn;
      logic becn;
      fecn = s8_side.fcs_mark_valid[k] && s8_diff_fecn[s8_side.fcs_mark_slot[k]];
      becn = s8_side.fcs_mark_valid[k] && s8_diff_becn[s8_side.fcs_mark_slot[k]];
      fcs_term[k] = mark_term(5'(s8_side.fcs_mark_shift[k]), fecn, becn);
    end
  end

  always_comb begin
    logic fecn;
    logic becn;
    fecn = s8_side.diff_load && s8_diff_fecn[s8_side.diff_load_slot];
    becn = s8_side.diff_load && s8_diff_becn[s8_side.diff_load_slot];
    load_term = mark_term(5'(s8_side.diff_load_shift), fecn, becn);
  end

  // the split octet 2 sat 14 or 15 lanes into the previous word
  assign split_term = mark_term(s8_side.split_far ? 5'd2 : 5'd1, s8_split_fecn, s8_split_becn);

  // stage 9 registers
  side_t            s9_side;
  logic [1:0]       s9_mark_fecn;
  logic [1:0]       s9_mark_becn;
  logic [1:0][31:0] s9_fcs_term;
  logic [31:0]      s9_load_term;
  logic [31:0]      s9_split_term;
  logic             s9_x_fecn;
  logic             s9_x_becn;
  logic             s9_gated_clk;

  clock_gate u_gate9 (
    .clk(clk),
    .enable(s8_valid),
    .scan_en(scan_en),
    .gated_clk(s9_gated_clk)
  );

  always_ff @(posedge s9_gated_clk) begin
    s9_side <= s8_side;
    s9_mark_fecn <= s8_mark_fecn;
    s9_mark_becn <= s8_mark_becn;
    s9_fcs_term <= fcs_term;
    s9_load_term <= load_term;
    s9_split_term <= split_term;
    s9_x_fecn <= s8_x_fecn;
    s9_x_becn <= s8_x_becn;
  end

  // stage 10: per-port CRC difference loop
  logic [3:0][31:0] difference;
  logic [31:0]      difference_before;
  logic [31:0]      difference_next;
  logic [31:0]      partial;
  logic             continuing_fcs;

  assign difference_before = difference[s9_side.port] ^ (s9_side.split_done ? s9_split_term : 32'd0);
  assign difference_next = (s9_side.diff_advance ? crc_apply(ADVANCE_16, difference_before) : 32'd0) ^ s9_load_term;

  // first half of the advance to the first FCS byte
  always_comb begin
    case (s9_side.fcs_lane[0][3:2])
      2'd0: partial = difference_before;
      2'd1: partial = crc_apply(ADVANCE_4, difference_before);
      2'd2: partial = crc_apply(ADVANCE_8, difference_before);
      default: partial = crc_apply(ADVANCE_12, difference_before);
    endcase
  end

  assign continuing_fcs = s9_side.fcs_valid[0] && s9_side.fcs_continuing[0];

  for (genvar p = 0; p < 4; p++) begin : g_difference
    logic write;
    logic gated_clk;

    assign write = s9_valid && s9_side.line && s9_side.port == 2'(p);

    clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [31:0] difference_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        difference_q <= 32'd0;
      end else begin
        difference_q <= difference_next;
      end
    end

    assign difference[p] = difference_q;
  end

  // FCS byte select for every lane
  logic [15:0][1:0] lane_source;
  logic [15:0][1:0] lane_byte;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [4:0] rest_offset;
      lane_source[i] = 2'd0;
      lane_byte[i] = 2'd0;
      rest_offset = 5'(i) + 5'd3 - 5'(s9_side.rest_end_lane);
      for (int k = 0; k < 2; k++) begin
        if (s9_side.fcs_valid[k] && 4'(i) >= s9_side.fcs_lane[k] && 5'(i) <= 5'(s9_side.fcs_lane[k]) + 5'd3) begin
          lane_source[i] = 2'(k + 1);
          lane_byte[i] = 2'(4'(i) - s9_side.fcs_lane[k]);
        end
      end
      if (s9_side.rest_valid && 4'(i) <= s9_side.rest_end_lane && rest_offset <= 5'd3) begin
        lane_source[i] = 2'd3;
        lane_byte[i] = rest_offset[1:0];
      end
    end
  end

  // stage 10 registers
  side_t            s10_side;
  logic [1:0]       s10_mark_fecn;
  logic [1:0]       s10_mark_becn;
  logic [1:0][31:0] s10_fcs_term;
  logic [31:0]      s10_partial;
  logic             s10_continuing;
  logic [15:0][1:0] s10_lane_source;
  logic [15:0][1:0] s10_lane_byte;
  logic             s10_gated_clk;

  clock_gate u_gate10 (
    .clk(clk),
    .enable(s9_valid),
    .scan_en(scan_en),
    .gated_clk(s10_gated_clk)
  );

  always_ff @(posedge s10_gated_clk) begin
    s10_side <= s9_side;
    s10_mark_fecn <= s9_mark_fecn;
    s10_mark_becn <= s9_mark_becn;
    s10_fcs_term <= s9_fcs_term;
    s10_partial <= partial;
    s10_continuing <= continuing_fcs;
    s10_lane_source <= lane_source;
    s10_lane_byte <= lane_byte;
  end

  // stage 11: corrections
  logic [1:0][31:0] correction;
  logic [3:0][31:0] stored_correction;
  logic [31:0]      rest_correction;
  logic [31:0]      finished;

  always_comb begin
    case (s10_side.fcs_lane[0][1:0])
      2'd0: finished = s10_partial;
      2'd1: finished = crc_apply(ADVANCE_1, s10_partial);
      2'd2: finished = crc_apply(ADVANCE_2, s10_partial);
      default: finished = crc_apply(ADVANCE_3, s10_partial);
    endcase
  end

  assign correction[0] = (s10_continuing ? finished : 32'd0) ^ s10_fcs_term[0];
  assign correction[1] = s10_fcs_term[1];
  assign rest_correction = stored_correction[s10_side.port];

  for (genvar p = 0; p < 4; p++) begin : g_stored
    logic write;
    logic gated_clk;

    assign write = s10_valid && s10_side.line && s10_side.port == 2'(p) && |(s10_side.fcs_valid & s10_side.fcs_straddle);

    clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [31:0] correction_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        correction_q <= 32'd0;
      end else if (s10_side.fcs_valid[1] && s10_side.fcs_straddle[1]) begin
        correction_q <= correction[1];
      end else begin
        correction_q <= correction[0];
      end
    end

    assign stored_correction[p] = correction_q;
  end

  // split-address marks from the port's next word
  logic split_found;
  logic split_fecn_now;
  logic split_becn_now;

  always_comb begin
    split_found = 1'b0;
    split_fecn_now = 1'b0;
    split_becn_now = 1'b0;
    if (s9_valid && s9_side.line && s9_side.port == s10_side.port) begin
      split_found = 1'b1;
      split_fecn_now = s9_x_fecn;
      split_becn_now = s9_x_becn;
    end else if (s8_valid && s8_side.line && s8_side.port == s10_side.port) begin
      split_found = 1'b1;
      split_fecn_now = s8_x_fecn;
      split_becn_now = s8_x_becn;
    end else if (side_valid && side.line && side.port == s10_side.port) begin
      split_found = 1'b1;
      split_fecn_now = split_marks && result_fecn[0];
      split_becn_now = split_marks && result_becn[0];
    end
  end

  // octet 2, FCS and host response
  logic [15:0][7:0] lanes;
  logic [15:0][7:0] rewritten;

  assign lanes = word_data;

  always_comb begin
    rewritten = lanes;

    for (int k = 0; k < 2; k++) begin
      logic fecn;
      logic becn;
      if (s10_side.mark_source[k] == MARK_SPLIT) begin
        fecn = split_found && split_fecn_now;
        becn = split_found && split_becn_now;
      end else begin
        fecn = s10_mark_fecn[k];
        becn = s10_mark_becn[k];
      end
      if (s10_side.mark_valid[k] && s10_side.line) begin
        rewritten[s10_side.mark_lane[k]][3] = rewritten[s10_side.mark_lane[k]][3] | fecn;
        rewritten[s10_side.mark_lane[k]][2] = rewritten[s10_side.mark_lane[k]][2] | becn;
      end
    end

    for (int i = 0; i < 16; i++) begin
      logic [31:0] source;
      case (s10_lane_source[i])
        2'd1: source = correction[0];
        2'd2: source = correction[1];
        2'd3: source = rest_correction;
        default: source = 32'd0;
      endcase
      if (s10_side.line) begin
        rewritten[i] = rewritten[i] ^ source[8*s10_lane_byte[i] +: 8];
      end
    end

    if (response_valid) begin
      rewritten[1] = response_status;
      if (response_has_data) begin
        rewritten[11:4] = response_data;
      end
    end
  end

  // stage 11 registers
  logic s11_gated_clk;

  clock_gate u_gate11 (
    .clk(clk),
    .enable(word_valid),
    .scan_en(scan_en),
    .gated_clk(s11_gated_clk)
  );

  always_ff @(posedge s11_gated_clk) begin
    out_port <= word_port;
    out_data <= rewritten;
    out_lane_valid <= word_lane_valid;
    out_sof <= word_sof;
    out_eof <= word_eof;
  end

endmodule
