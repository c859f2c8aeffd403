// Frame-relay and Cisco-HDLC classifier for four OC-48c ports. Every word
// leaves 13 cycles after it arrives: stage 1 decodes the byte lanes, stage 2
// carries each port's header and forms up to two lookup keys, stages 3 to 7
// are the two lookup lanes, and stages 8 to 11 mark octet 2, correct the FCS
// and merge host responses while the descriptors follow their word out.
module sorong_pcl
  import pcl_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  input  logic [2:0]   in_port,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_lane_valid,
  input  logic [15:0]  in_sof,
  input  logic [15:0]  in_eof,
  input  logic [1:0]   in_fcs_next,

  output logic         out_valid,
  output logic [2:0]   out_port,
  output logic [127:0] out_data,
  output logic [15:0]  out_lane_valid,
  output logic [15:0]  out_sof,
  output logic [15:0]  out_eof,

  output logic         desc0_valid,
  output logic [1:0]   desc0_port,
  output logic [11:0]  desc0_queue,
  output logic [2:0]   desc0_class,
  output logic         desc0_miss,
  output logic         desc1_valid,
  output logic [1:0]   desc1_port,
  output logic [11:0]  desc1_queue,
  output logic [2:0]   desc1_class,
  output logic         desc1_miss,

  input  logic         qm_clk,
  input  logic         qm_rst_n,
  input  logic         qm_cong_valid,
  output logic         qm_cong_ready,
  input  logic [11:0]  qm_cong_queue,
  input  logic         qm_cong_set,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  logic rst_n_core;
  logic rst_n_qm;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n_core)
  );

  reset_sync u_qm_reset (
    .clk(qm_clk),
    .rst_in_n(qm_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n_qm)
  );

  // stage 0 input registers
  logic         s0_valid;
  logic [2:0]   s0_port;
  logic [127:0] s0_data;
  logic [15:0]  s0_lane_valid;
  logic [15:0]  s0_sof;
  logic [15:0]  s0_eof;
  logic [1:0]   s0_fcs_next;
  logic         s0_gated_clk;

  always_ff @(posedge core_clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  clock_gate u_input_gate (
    .clk(core_clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(s0_gated_clk)
  );

  always_ff @(posedge s0_gated_clk) begin
    s0_port <= in_port;
    s0_data <= in_data;
    s0_lane_valid <= in_lane_valid;
    s0_sof <= in_sof;
    s0_eof <= in_eof;
    s0_fcs_next <= in_fcs_next;
  end

  // stage 1 lane decode
  logic                         s1_valid;
  logic                         s1_dropped;
  logic [2:0]                   s1_port;
  logic [3:0]                   s1_port_select;
  logic [127:0]                 s1_data;
  logic [15:0]                  s1_lane_valid;
  logic [15:0]                  s1_sof;
  logic [15:0]                  s1_eof;
  logic [1:0]                   s1_fcs_next;
  logic [15:0]                  s1_before_first;
  logic                         s1_first_valid;
  logic [3:0]                   s1_first_lane;
  logic                         s1_second_valid;
  logic [3:0]                   s1_second_lane;
  logic [4:0]                   s1_a_bytes;
  logic                         s1_a_ends;
  logic [3:0]                   s1_a_end_lane;
  logic [4:0]                   s1_b_bytes;
  logic                         s1_b_ends;
  logic [3:0]                   s1_b_end_lane;
  logic [4:0]                   s1_c_bytes;
  logic                         s1_c_ends;
  logic [3:0]                   s1_c_end_lane;
  logic [HEADER_BYTES-1:0][7:0] s1_b_view;
  logic [HEADER_BYTES-2:0][7:0] s1_c_view;

  lane_decode u_decode (
    .clk(core_clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .word_valid(s0_valid),
    .word_port(s0_port),
    .word_data(s0_data),
    .word_lane_valid(s0_lane_valid),
    .word_sof(s0_sof),
    .word_eof(s0_eof),
    .word_fcs_next(s0_fcs_next),
    .valid_q(s1_valid),
    .dropped_q(s1_dropped),
    .port_q(s1_port),
    .port_select_q(s1_port_select),
    .data_q(s1_data),
    .lane_valid_q(s1_lane_valid),
    .sof_q(s1_sof),
    .eof_q(s1_eof),
    .fcs_next_q(s1_fcs_next),
    .before_first_q(s1_before_first),
    .first_valid_q(s1_first_valid),
    .first_lane_q(s1_first_lane),
    .second_valid_q(s1_second_valid),
    .second_lane_q(s1_second_lane),
    .a_bytes_q(s1_a_bytes),
    .a_ends_q(s1_a_ends),
    .a_end_lane_q(s1_a_end_lane),
    .b_bytes_q(s1_b_bytes),
    .b_ends_q(s1_b_ends),
    .b_end_lane_q(s1_b_end_lane),
    .c_bytes_q(s1_c_bytes),
    .c_ends_q(s1_c_ends),
    .c_end_lane_q(s1_c_end_lane),
    .b_bytes_view_q(s1_b_view),
    .c_bytes_view_q(s1_c_view)
  );

  // stage 2 header carry and extraction
  logic [3:0]                          port_cisco;
  logic                                s2_word_valid;
  logic [15:0]                         s2_lane_valid;
  logic [15:0]                         s2_sof;
  logic [15:0]                         s2_eof;
  side_t                               s2_side;
  logic [1:0]                          address_valid;
  logic [1:0][3:0][7:0]                address_bytes;
  logic [1:0]                          address_cisco;
  logic [1:0]                          window_valid;
  logic [1:0][HEADER_BYTES-1:0][7:0]   window_bytes;
  logic [1:0]                          window_cisco;
  logic [1:0][4:0]                     window_length;
  logic                                fcs_next_error;

  header_context u_context (
    .clk(core_clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .port_cisco(port_cisco),
    .valid(s1_valid),
    .port(s1_port),
    .port_select(s1_port_select),
    .data(s1_data),
    .lane_valid(s1_lane_valid),
    .sof(s1_sof),
    .eof(s1_eof),
    .fcs_next(s1_fcs_next),
    .before_first(s1_before_first),
    .first_valid(s1_first_valid),
    .first_lane(s1_first_lane),
    .second_valid(s1_second_valid),
    .second_lane(s1_second_lane),
    .a_bytes(s1_a_bytes),
    .a_ends(s1_a_ends),
    .a_end_lane(s1_a_end_lane),
    .b_bytes(s1_b_bytes),
    .b_ends(s1_b_ends),
    .b_end_lane(s1_b_end_lane),
    .c_bytes(s1_c_bytes),
    .c_ends(s1_c_ends),
    .c_end_lane(s1_c_end_lane),
    .b_view(s1_b_view),
    .c_view(s1_c_view),
    .word_valid(s2_word_valid),
    .word_lane_valid(s2_lane_valid),
    .word_sof(s2_sof),
    .word_eof(s2_eof),
    .side(s2_side),
    .address_valid(address_valid),
    .address_bytes(address_bytes),
    .address_cisco(address_cisco),
    .window_valid(window_valid),
    .window_bytes(window_bytes),
    .window_cisco(window_cisco),
    .window_length(window_length),
    .fcs_next_error(fcs_next_error)
  );

  logic [1:0][26:0] key;
  logic [1:0]       key_legal;
  logic [1:0]       key_markable;
  logic [1:0]       header_error;

  header_extract u_extract0 (
    .address_bytes(address_bytes[0]),
    .address_cisco(address_cisco[0]),
    .address_port(s1_port[1:0]),
    .key(key[0]),
    .key_legal(key_legal[0]),
    .key_markable(key_markable[0]),
    .window_bytes(window_bytes[0]),
    .window_cisco(window_cisco[0]),
    .window_length(window_length[0]),
    .header_error(header_error[0])
  );

  header_extract u_extract1 (
    .address_bytes(address_bytes[1]),
    .address_cisco(address_cisco[1]),
    .address_port(s1_port[1:0]),
    .key(key[1]),
    .key_legal(key_legal[1]),
    .key_markable(key_markable[1]),
    .window_bytes(window_bytes[1]),
    .window_cisco(window_cisco[1]),
    .window_length(window_length[1]),
    .header_error(header_error[1])
  );

  // Lookup requests reach the bank pins, so they have no reset. The valid
  // input is already held low by the reset of the stage 1 registers.
  logic [1:0]       s2_key_valid;
  logic [1:0][26:0] s2_key;
  logic [1:0]       s2_key_legal;
  logic [1:0]       s2_key_markable;

  always_ff @(posedge core_clk) begin
    s2_key_valid <= address_valid;
    s2_key <= key;
    s2_key_legal <= key_legal;
    s2_key_markable <= key_markable;
  end

  // word and side band delays
  logic         s10_valid;
  logic [2:0]   s10_port;
  logic [127:0] s10_data;
  logic [15:0]  s10_lane_valid;
  logic [15:0]  s10_sof;
  logic [15:0]  s10_eof;
  logic         s7_valid;
  side_t        s7_side;

  delay_line #(
    .WIDTH(3 + 128 + 48),
    .DEPTH(9)
  ) u_word_delay (
    .clk(core_clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .valid_in(s2_word_valid),
    .data_in({s1_port, s1_data, s2_lane_valid, s2_sof, s2_eof}),
    .valid_out(s10_valid),
    .data_out({s10_port, s10_data, s10_lane_valid, s10_sof, s10_eof})
  );

  delay_line #(
    .WIDTH($bits(side_t)),
    .DEPTH(6)
  ) u_side_delay (
    .clk(core_clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .valid_in(s2_word_valid),
    .data_in(s2_side),
    .valid_out(s7_valid),
    .data_out(s7_side)
  );

  // congestion side and its ready flag
  logic        bitmap_write;
  logic [7:0]  bitmap_row;
  logic [15:0] bitmap_mask;
  logic [15:0] bitmap_data;
  logic        bitmap_ready;
  logic        marking_enable;

  cong_update u_cong (
    .qm_clk(qm_clk),
    .rst_n(rst_n_qm),
    .qm_cong_valid(qm_cong_valid),
    .qm_cong_queue(qm_cong_queue),
    .qm_cong_set(qm_cong_set),
    .qm_cong_ready(qm_cong_ready),
    .bitmap_write(bitmap_write),
    .bitmap_row(bitmap_row),
    .bitmap_mask(bitmap_mask),
    .bitmap_data(bitmap_data),
    .bitmap_ready(bitmap_ready)
  );

  sync_2ff u_ready_sync (
    .clk(core_clk),
    .rst_n(rst_n_core),
    .data_in(bitmap_ready),
    .data_out(marking_enable)
  );

  // host configuration
  logic        table_write;
  logic        table_read;
  logic [1:0]  table_way;
  logic [8:0]  table_row;
  logic [63:0] table_data;
  logic        clear_write;
  logic [8:0]  clear_row;
  logic        table_busy;
  logic [63:0] table_read_data;
  logic [63:0] unused_read_data;
  logic        response_valid;
  logic [7:0]  response_status;
  logic        response_has_data;
  logic [63:0] response_data;
  logic [3:0][11:0] default_queue;
  logic [3:0][2:0]  default_class;
  logic [7:0]  frame_events;
  logic [7:0]  miss_events;
  logic [7:0]  mark_events;
  logic [7:0]  late_mark_events;
  logic [7:0]  header_error_events;
  logic [7:0]  fcs_next_error_events;
  logic        dropped_word_event;
  logic [1:0]  parity_error_events;

  host_config u_host (
    .clk(core_clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .host_valid(s1_valid && s1_port == 3'd4),
    .host_data(s1_data),
    .host_lane_valid(s1_lane_valid),
    .host_sof(s1_sof),
    .host_eof(s1_eof),
    .table_write(table_write),
    .table_read(table_read),
    .table_way(table_way),
    .table_row(table_row),
    .table_data(table_data),
    .clear_write(clear_write),
    .clear_row(clear_row),
    .table_busy(table_busy),
    .table_read_data(table_read_data),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_has_data(response_has_data),
    .response_data(response_data),
    .port_cisco(port_cisco),
    .default_queue(default_queue),
    .default_class(default_class),
    .marking_enable(marking_enable),
    .frame_events(frame_events),
    .miss_events(miss_events),
    .mark_events(mark_events),
    .late_mark_events(late_mark_events),
    .header_error_events(header_error_events),
    .fcs_next_error_events(fcs_next_error_events),
    .dropped_word_event(dropped_word_event),
    .parity_error_events(parity_error_events)
  );

  // lookup lanes
  logic [1:0]       result_valid;
  logic [1:0]       result_hit;
  logic [1:0][11:0] result_queue;
  logic [1:0][2:0]  result_class;
  logic [1:0]       result_fecn;
  logic [1:0]       result_becn;
  logic [1:0]       parity_error;

  lookup_lane u_lane0 (
    .clk(core_clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .key_valid(s2_key_valid[0]),
    .key(s2_key[0]),
    .key_legal(s2_key_legal[0]),
    .key_markable(s2_key_markable[0]),
    .host_write(table_write),
    .host_read(table_read),
    .host_way(table_way),
    .host_row(table_row),
    .host_data(table_data),
    .host_read_data(table_read_data),
    .clear_write(clear_write),
    .clear_row(clear_row),
    .table_busy(table_busy),
    .marking_enable(marking_enable),
    .qm_clk(qm_clk),
    .bitmap_write(bitmap_write),
    .bitmap_row(bitmap_row),
    .bitmap_mask(bitmap_mask),
    .bitmap_data(bitmap_data),
    .result_valid(result_valid[0]),
    .result_hit(result_hit[0]),
    .result_queue(result_queue[0]),
    .result_class(result_class[0]),
    .result_fecn(result_fecn[0]),
    .result_becn(result_becn[0]),
    .parity_error(parity_error[0])
  );

  // lane 1 takes host writes too, and its read data is not used
  lookup_lane u_lane1 (
    .clk(core_clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .key_valid(s2_key_valid[1]),
    .key(s2_key[1]),
    .key_legal(s2_key_legal[1]),
    .key_markable(s2_key_markable[1]),
    .host_write(table_write),
    .host_read(1'b0),
    .host_way(table_way),
    .host_row(table_row),
    .host_data(table_data),
    .host_read_data(unused_read_data),
    .clear_write(clear_write),
    .clear_row(clear_row),
    .table_busy(table_busy),
    .marking_enable(marking_enable),
    .qm_clk(qm_clk),
    .bitmap_write(bitmap_write),
    .bitmap_row(bitmap_row),
    .bitmap_mask(bitmap_mask),
    .bitmap_data(bitmap_data),
    .result_valid(result_valid[1]),
    .result_hit(result_hit[1]),
    .result_queue(result_queue[1]),
    .result_class(result_class[1]),
    .result_fecn(result_fecn[1]),
    .result_becn(result_becn[1]),
    .parity_error(parity_error[1])
  );

  // rewrite, stages 8 to 11
  logic         s11_valid;
  logic [2:0]   s11_port;
  logic [127:0] s11_data;
  logic [15:0]  s11_lane_valid;
  logic [15:0]  s11_sof;
  logic [15:0]  s11_eof;
  logic [3:0]   marked_port;
  logic [1:0]   marked_count;
  logic [3:0]   late_port;

  rewrite u_rewrite (
    .clk(core_clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .side_valid(s7_valid),
    .side(s7_side),
    .result_valid(result_valid),
    .result_fecn(result_fecn),
    .result_becn(result_becn),
    .word_valid(s10_valid),
    .word_port(s10_port),
    .word_data(s10_data),
    .word_lane_valid(s10_lane_valid),
    .word_sof(s10_sof),
    .word_eof(s10_eof),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_has_data(response_has_data),
    .response_data(response_data),
    .out_valid(s11_valid),
    .out_port(s11_port),
    .out_data(s11_data),
    .out_lane_valid(s11_lane_valid),
    .out_sof(s11_sof),
    .out_eof(s11_eof),
    .marked_port(marked_port),
    .marked_count(marked_count),
    .late_port(late_port)
  );

  // descriptors
  logic [3:0] frame_port;
  logic [1:0] frame_count;
  logic [1:0] miss_count;

  descriptor_out u_descriptor (
    .clk(core_clk),
    .rst_n(rst_n_core),
    .scan_en(scan_en),
    .side_valid(s7_valid),
    .side(s7_side),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_queue(result_queue),
    .result_class(result_class),
    .default_queue(default_queue),
    .default_class(default_class),
    .desc0_valid(desc0_valid),
    .desc0_port(desc0_port),
    .desc0_queue(desc0_queue),
    .desc0_class(desc0_class),
    .desc0_miss(desc0_miss),
    .desc1_valid(desc1_valid),
    .desc1_port(desc1_port),
    .desc1_queue(desc1_queue),
    .desc1_class(desc1_class),
    .desc1_miss(desc1_miss),
    .frame_port(frame_port),
    .frame_count(frame_count),
    .miss_count(miss_count)
  );

  // counter events, registered once on their way to the counters
  logic [1:0] header_error_count;

  assign header_error_count = 2'(window_valid[0] && header_error[0]) + 2'(window_valid[1] && header_error[1]);

  always_ff @(posedge core_clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      frame_events <= '0;
      miss_events <= '0;
      mark_events <= '0;
      late_mark_events <= '0;
      header_error_events <= '0;
      fcs_next_error_events <= '0;
      dropped_word_event <= 1'b0;
      parity_error_events <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        frame_events[2*p +: 2] <= frame_port[p] ? frame_count : 2'd0;
        miss_events[2*p +: 2] <= frame_port[p] ? miss_count : 2'd0;
        mark_events[2*p +: 2] <= marked_port[p] ? marked_count : 2'd0;
        late_mark_events[2*p +: 2] <= {1'b0, late_port[p]};
        header_error_events[2*p +: 2] <= (s1_valid && s1_port == 3'(p)) ? header_error_count : 2'd0;
        fcs_next_error_events[2*p +: 2] <= {1'b0, fcs_next_error && s1_port == 3'(p)};
      end
      dropped_word_event <= s1_dropped;
      parity_error_events <= 2'(parity_error[0]) + 2'(parity_error[1]);
    end
  end

  // stage 12 output registers, zero when idle
  always_ff @(posedge core_clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      out_valid <= 1'b0;
      out_port <= 3'd0;
      out_data <= 128'd0;
      out_lane_valid <= 16'd0;
      out_sof <= 16'd0;
      out_eof <= 16'd0;
    end else begin
      out_valid <= s11_valid;
      out_port <= s11_valid ? s11_port : 3'd0;
      out_data <= s11_valid ? s11_data : 128'd0;
      out_lane_valid <= s11_valid ? s11_lane_valid : 16'd0;
      out_sof <= s11_valid ? s11_sof : 16'd0;
      out_eof <= s11_valid ? s11_eof : 16'd0;
    end
  end

endmodule
