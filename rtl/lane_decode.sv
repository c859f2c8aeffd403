// Stage 1: byte-lane decode of a word into the continuing frame (A), the
// frame of the first start mark (B) and the frame of the second start mark
// (C). Each frame gets its byte count and end lane in this word, and B and C
// get their bytes aligned to frame position 0 for the header stage.
module lane_decode
  import pcl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // stage 0 word
  input  logic                         word_valid,
  input  logic [2:0]                   word_port,
  input  logic [127:0]                 word_data,
  input  logic [15:0]                  word_lane_valid,
  input  logic [15:0]                  word_sof,
  input  logic [15:0]                  word_eof,
  input  logic [1:0]                   word_fcs_next,

  // stage 1 registers
  output logic                         valid_q,
  output logic                         dropped_q,
  output logic [2:0]                   port_q,
  output logic [3:0]                   port_select_q,
  output logic [127:0]                 data_q,
  output logic [15:0]                  lane_valid_q,
  output logic [15:0]                  sof_q,
  output logic [15:0]                  eof_q,
  output logic [1:0]                   fcs_next_q,
  output logic [15:0]                  before_first_q,
  output logic                         first_valid_q,
  output logic [3:0]                   first_lane_q,
  output logic                         second_valid_q,
  output logic [3:0]                   second_lane_q,
  output logic [4:0]                   a_bytes_q,
  output logic                         a_ends_q,
  output logic [3:0]                   a_end_lane_q,
  output logic [4:0]                   b_bytes_q,
  output logic                         b_ends_q,
  output logic [3:0]                   b_end_lane_q,
  output logic [4:0]                   c_bytes_q,
  output logic                         c_ends_q,
  output logic [3:0]                   c_end_lane_q,
  output logic [HEADER_BYTES-1:0][7:0] b_bytes_view_q,
  output logic [HEADER_BYTES-2:0][7:0] c_bytes_view_q
);

  logic [15:0]  sof_mask;
  logic [15:0]  eof_mask;
  logic         first_valid;
  logic [3:0]   first_lane;
  logic         second_valid;
  logic [3:0]   second_lane;
  logic [15:0]  before_first;
  logic [15:0]  before_second;
  logic [15:0]  a_eof;
  logic [15:0]  b_eof;
  logic [15:0]  c_eof;
  logic         a_ends;
  logic [3:0]   a_end_lane;
  logic         b_ends;
  logic [3:0]   b_end_lane;
  logic         c_ends;
  logic [3:0]   c_end_lane;
  logic [4:0]   a_bytes;
  logic [4:0]   b_bytes;
  logic [4:0]   c_bytes;
  logic [127:0] b_shifted;
  logic [127:0] c_shifted;
  logic         accept;
  logic         gated_clk;

  assign sof_mask = word_sof & word_lane_valid;
  assign eof_mask = word_eof & word_lane_valid;

  // start marks
  always_comb begin
    first_valid = 1'b0;
    first_lane = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (sof_mask[i]) begin
        first_valid = 1'b1;
        first_lane = 4'(i);
      end
    end
  end

  always_comb begin
    second_valid = 1'b0;
    second_lane = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (sof_mask[i] && before_first[i] == 1'b0 && 4'(i) != first_lane) begin
        second_valid = 1'b1;
        second_lane = 4'(i);
      end
    end
  end

  // lane masks ahead of each start
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      before_first[i] = !first_valid || (4'(i) < first_lane);
      before_second[i] = !second_valid || (4'(i) < second_lane);
    end
  end

  // end marks of the three frames
  assign a_eof = eof_mask & before_first;
  assign b_eof = eof_mask & ~before_first & before_second & {16{first_valid}};
  assign c_eof = eof_mask & ~before_second & {16{second_valid}};

  always_comb begin
    a_ends = 1'b0;
    a_end_lane = 4'd0;
    b_ends = 1'b0;
    b_end_lane = 4'd0;
    c_ends = 1'b0;
    c_end_lane = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (a_eof[i]) begin
        a_ends = 1'b1;
        a_end_lane = 4'(i);
      end
      if (b_eof[i]) begin
        b_ends = 1'b1;
        b_end_lane = 4'(i);
      end
      if (c_eof[i]) begin
        c_ends = 1'b1;
        c_end_lane = 4'(i);
      end
    end
  end

  // byte counts in this word
  always_comb begin
    a_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      a_bytes = a_bytes + 5'(word_lane_valid[i] & before_first[i]);
    end
  end

  always_comb begin
    if (b_ends) begin
      b_bytes = 5'(b_end_lane) - 5'(first_lane) + 5'd1;
    end else if (second_valid) begin
      b_bytes = 5'(second_lane) - 5'(first_lane) - 5'd1;
    end else begin
      b_bytes = 5'd16 - 5'(first_lane);
    end
  end

  always_comb begin
    if (c_ends) begin
      c_bytes = 5'(c_end_lane) - 5'(second_lane) + 5'd1;
    end else begin
      c_bytes = 5'd16 - 5'(second_lane);
    end
  end

  // header bytes aligned to the frame start
  assign b_shifted = word_data >> {first_lane, 3'b000};
  assign c_shifted = word_data >> {second_lane, 3'b000};

  // tags 5 to 7 stop here
  assign accept = word_valid && (word_port <= 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      valid_q <= accept;
      dropped_q <= word_valid && !accept;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    port_q <= word_port;
    port_select_q <= word_port[2] ? 4'b0000 : 4'b0001 << word_port[1:0];
    data_q <= word_data;
    lane_valid_q <= word_lane_valid;
    sof_q <= sof_mask;
    eof_q <= eof_mask;
    fcs_next_q <= word_fcs_next;
    before_first_q <= before_first;
    first_valid_q <= first_valid;
    first_lane_q <= first_lane;
    second_valid_q <= second_valid;
    second_lane_q <= second_lane;
    a_bytes_q <= a_bytes;
    a_ends_q <= a_ends;
    a_end_lane_q <= a_end_lane;
    b_bytes_q <= b_bytes;
    b_ends_q <= b_ends;
    b_end_lane_q <= b_end_lane;
    c_bytes_q <= c_bytes;
    c_ends_q <= c_ends;
    c_end_lane_q <= c_end_lane;
    b_bytes_view_q <= b_shifted[8*HEADER_BYTES-1:0];
    c_bytes_view_q <= c_shifted[8*HEADER_BYTES-9:0];
  end

endmodule
