// Stage 2: per-port header carry and frame analysis. Each line port keeps the
// header bytes and parse state of its open frame, read and rewritten in the
// same cycle, so back-to-back words of one port close through one register.
// For the continuing frame (A) and the frames of the first and second start
// marks (B, C) it finds where addresses, header windows, octet 2 and the first
// FCS byte fall, assigns addresses to lookup lanes and windows to descriptor
// channels in lane order, and feeds the two header extractors.
module header_context
  import pcl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [3:0]                   port_cisco,

  // stage 1 registers
  input  logic                         valid,
  input  logic [2:0]                   port,
  input  logic [3:0]                   port_select,
  input  logic [127:0]                 data,
  input  logic [15:0]                  lane_valid,
  input  logic [15:0]                  sof,
  input  logic [15:0]                  eof,
  input  logic [1:0]                   fcs_next,
  input  logic [15:0]                  before_first,
  input  logic                         first_valid,
  input  logic [3:0]                   first_lane,
  input  logic                         second_valid,
  input  logic [3:0]                   second_lane,
  input  logic [4:0]                   a_bytes,
  input  logic                         a_ends,
  input  logic [3:0]                   a_end_lane,
  input  logic [4:0]                   b_bytes,
  input  logic                         b_ends,
  input  logic [3:0]                   b_end_lane,
  input  logic [4:0]                   c_bytes,
  input  logic                         c_ends,
  input  logic [3:0]                   c_end_lane,
  input  logic [HEADER_BYTES-1:0][7:0] b_view,
  input  logic [HEADER_BYTES-2:0][7:0] c_view,

  // word leaving the stage
  output logic                         word_valid,
  output logic [15:0]                  word_lane_valid,
  output logic [15:0]                  word_sof,
  output logic [15:0]                  word_eof,
  output side_t                        side,

  // extractor slots
  output logic [1:0]                   address_valid,
  output logic [1:0][3:0][7:0]         address_bytes,
  output logic [1:0]                   address_cisco,
  output logic [1:0]                   window_valid,
  output logic [1:0][HEADER_BYTES-1:0][7:0] window_bytes,
  output logic [1:0]                   window_cisco,
  output logic [1:0][4:0]              window_length,

  // events
  output logic                         fcs_next_error
);

  localparam int STORED = HEADER_BYTES - 1;

  // per-frame helpers for A, B and C
  function automatic logic [4:0] window_fill(logic [4:0] bytes);
    return (bytes > 5'(HEADER_BYTES)) ? 5'(HEADER_BYTES) : bytes;
  endfunction

  function automatic logic [3:0] first_fcs_lane(logic ends, logic [3:0] end_lane, logic [1:0] next);
    return ends ? end_lane - 4'd3 : 4'd12 + 4'(next);
  endfunction

  function automatic logic [1:0] mark_source_of(logic address_here, logic open_end, logic address_done,
                                                logic frame_cisco, logic lookup_slot);
    if (address_here && !frame_cisco) begin
      return lookup_slot ? MARK_LANE1 : MARK_LANE0;
    end else if (open_end && !address_done && !frame_cisco) begin
      return MARK_SPLIT;
    end
    return MARK_NONE;
  endfunction

  function automatic side_t put_mark(side_t current, logic slot, logic [3:0] lane, logic [1:0] source,
                                     logic [1:0] original);
    side_t updated;
    updated = current;
    updated.mark_valid[slot] = 1'b1;
    updated.mark_lane[slot] = lane;
    updated.mark_source[slot] = source;
    updated.mark_original[slot] = original;
    return updated;
  endfunction

  function automatic side_t put_fcs(side_t current, logic slot, logic [3:0] lane, logic straddle,
                                    logic mark_valid, logic mark_slot, logic [3:0] mark_shift);
    side_t updated;
    updated = current;
    updated.fcs_valid[slot] = 1'b1;
    updated.fcs_lane[slot] = lane;
    updated.fcs_straddle[slot] = straddle;
    updated.fcs_mark_valid[slot] = mark_valid;
    updated.fcs_mark_slot[slot] = mark_slot;
    updated.fcs_mark_shift[slot] = mark_shift;
    return updated;
  endfunction

  // per-port context
  logic [3:0]                  context_open;
  logic [3:0]                  context_drop;
  logic [3:0]                  context_cisco;
  logic [3:0][3:0]             context_count;
  logic [3:0][1:0]             context_fcs_next;
  logic [3:0][STORED-1:0][7:0] context_bytes;
  logic [3:0][1:0]             context_age;

  logic                        line;
  logic [1:0]                  line_port;
  logic                        open;
  logic                        drop;
  logic                        cisco;
  logic [3:0]                  count;
  logic [1:0]                  pending_fcs;
  logic [STORED-1:0][7:0]      stored;
  logic [1:0]                  age;
  logic                        new_cisco;

  logic [15:0][7:0]            lanes;
  logic [HEADER_BYTES-1:0][7:0] a_view;
  logic [4:0]                  a_total;
  logic [4:0]                  a_avail;
  logic [4:0]                  b_avail;
  logic [4:0]                  c_avail;

  logic                        accept;
  logic                        a_here;
  logic                        b_here;
  logic                        c_here;
  logic [2:0]                  a_address_end;
  logic [2:0]                  b_address_end;
  logic [2:0]                  c_address_end;
  logic                        a_address_here;
  logic                        b_address_here;
  logic                        c_address_here;
  logic                        a_address_done;
  logic                        b_address_done;
  logic                        c_address_done;
  logic                        a_window_here;
  logic                        b_window_here;
  logic                        a_open_end;
  logic                        b_open_end;
  logic                        c_open_end;
  logic                        last_open;
  logic                        a_octet2;
  logic                        b_octet2;
  logic                        c_octet2;
  logic [3:0]                  b_octet2_lane;
  logic [3:0]                  c_octet2_lane;
  logic [1:0]                  a_mark_source;
  logic [1:0]                  b_mark_source;
  logic [1:0]                  c_mark_source;
  logic                        b_lookup_slot;
  logic                        c_lookup_slot;
  logic                        b_mark_slot;
  logic                        c_mark_slot;
  logic                        a_fcs;
  logic                        b_fcs;
  logic                        c_fcs;
  logic [3:0]                  a_fcs_lane;
  logic [3:0]                  b_fcs_lane;
  logic [3:0]                  c_fcs_lane;
  logic                        split_done;

  logic                        write_enable;
  logic                        next_open;
  logic                        next_cisco;
  logic [3:0]                  next_count;
  logic [1:0]                  next_fcs_next;
  logic [STORED-1:0][7:0]      next_bytes;

  // context read
  assign line = valid && !port[2];
  assign line_port = port[1:0];

  // The read is an AND-OR on the one-hot port from stage 1, because the
  // binary port decode sat at the head of the stage's longest path.
  always_comb begin
    open = 1'b0;
    drop = 1'b0;
    cisco = 1'b0;
    count = 4'd0;
    pending_fcs = 2'd0;
    stored = '0;
    age = 2'd0;
    new_cisco = 1'b0;
    for (int p = 0; p < 4; p++) begin
      open |= port_select[p] & context_open[p];
      drop |= port_select[p] & context_drop[p];
      cisco |= port_select[p] & context_cisco[p];
      count |= {4{port_select[p]}} & context_count[p];
      pending_fcs |= {2{port_select[p]}} & context_fcs_next[p];
      stored |= {(8*STORED){port_select[p]}} & context_bytes[p];
      age |= {2{port_select[p]}} & context_age[p];
      new_cisco |= port_select[p] & port_cisco[p];
    end
  end

  assign lanes = data;

  // continuing frame bytes after the carried ones
  always_comb begin
    for (int j = 0; j < HEADER_BYTES; j++) begin
      a_view[j] = 8'h00;
      for (int c = 0; c <= j; c++) begin
        if (count == 4'(c)) begin
          a_view[j] = lanes[j-c];
        end
      end
      if (j < STORED && count > 4'(j)) begin
        a_view[j] = stored[j];
      end
    end
  end

  assign a_total = 5'(count) + a_bytes;
  assign a_avail = window_fill(a_total);
  assign b_avail = window_fill(b_bytes);
  assign c_avail = window_fill(c_bytes);

  // frames present
  assign accept = !port[2] ? (!drop || first_valid) : valid;
  assign a_here = line && !drop && open && a_bytes != 5'd0;
  assign b_here = line && first_valid;
  assign c_here = line && second_valid;

  // address completion
  assign a_address_end = lookup_end(a_view[0], a_view[1], a_view[2], cisco);
  assign b_address_end = lookup_end(b_view[0], b_view[1], b_view[2], new_cisco);
  assign c_address_end = lookup_end(c_view[0], c_view[1], c_view[2], new_cisco);

  assign a_address_done = 5'(a_address_end) <= a_total;
  assign b_address_done = 5'(b_address_end) <= b_bytes;
  assign c_address_done = 5'(c_address_end) <= c_bytes;
  assign a_address_here = a_here && (4'(a_address_end) > count) && a_address_done;
  assign b_address_here = b_here && b_address_done;
  assign c_address_here = c_here && c_address_done;

  // header windows
  assign a_window_here = a_here && (count < 4'(HEADER_BYTES)) && (a_total >= 5'(HEADER_BYTES) || a_ends);
  assign b_window_here = b_here && (b_bytes >= 5'(HEADER_BYTES) || b_ends);

  // frame still open at the end of the word
  assign a_open_end = a_here && !a_ends && !first_valid;
  assign b_open_end = b_here && !b_ends && !second_valid;
  assign c_open_end = c_here && !c_ends;
  assign last_open = a_open_end || b_open_end || c_open_end;

  // lookup lanes in lane order
  assign b_lookup_slot = a_address_here;
  assign c_lookup_slot = a_address_here || b_address_here;

  assign address_valid[0] = a_address_here || b_address_here || c_address_here;
  assign address_valid[1] = (a_address_here && b_address_here) || (c_address_here && (a_address_here || b_address_here));

  always_comb begin
    if (a_address_here) begin
      address_bytes[0] = a_view[3:0];
      address_cisco[0] = cisco;
    end else if (b_address_here) begin
      address_bytes[0] = b_view[3:0];
      address_cisco[0] = new_cisco;
    end else begin
      address_bytes[0] = c_view[3:0];
      address_cisco[0] = new_cisco;
    end
    if (a_address_here && b_address_here) begin
      address_bytes[1] = b_view[3:0];
    end else begin
      address_bytes[1] = c_view[3:0];
    end
    address_cisco[1] = new_cisco;
  end

  // descriptor channels in lane order
  assign window_valid[0] = a_window_here || b_window_here;
  assign window_valid[1] = a_window_here && b_window_here;

  always_comb begin
    if (a_window_here) begin
      window_bytes[0] = a_view;
      window_cisco[0] = cisco;
      window_length[0] = a_avail;
    end else begin
      window_bytes[0] = b_view;
      window_cisco[0] = new_cisco;
      window_length[0] = b_avail;
    end
    window_bytes[1] = b_view;
    window_cisco[1] = new_cisco;
    window_length[1] = b_avail;
  end

  // octet 2 and where its mark comes from
  assign a_octet2 = a_here && count == 4'd1;
  assign b_octet2 = b_here && b_bytes >= 5'd2;
  assign c_octet2 = c_here && c_bytes >= 5'd2;
  assign b_octet2_lane = first_lane + 4'd1;
  assign c_octet2_lane = second_lane + 4'd1;
  assign b_mark_slot = a_octet2;
  assign c_mark_slot = a_octet2 || b_octet2;

  assign a_mark_source = mark_source_of(a_address_here, a_open_end, a_address_done, cisco, 1'b0);
  assign b_mark_source = mark_source_of(b_address_here, b_open_end, b_address_done, new_cisco, b_lookup_slot);
  assign c_mark_source = mark_source_of(c_address_here, c_open_end, c_address_done, new_cisco, c_lookup_slot);

  // first FCS byte
  assign a_fcs_lane = first_fcs_lane(a_ends, a_end_lane, fcs_next);
  assign b_fcs_lane = first_fcs_lane(b_ends, b_end_lane, fcs_next);
  assign c_fcs_lane = first_fcs_lane(c_ends, c_end_lane, fcs_next);
  assign a_fcs = a_here && pending_fcs == 2'd0 && ((a_ends && a_end_lane >= 4'd3) || (a_open_end && fcs_next != 2'd0));
  assign b_fcs = b_here && ((b_ends && b_end_lane >= first_lane + 4'd3) || (b_open_end && fcs_next != 2'd0));
  assign c_fcs = c_here && ((c_ends && c_end_lane >= second_lane + 4'd3) || (c_open_end && fcs_next != 2'd0));

  // split address completing here
  assign split_done = a_address_here && count >= 4'd2 && !cisco;

  // side band
  always_comb begin
    side = '0;
    side.line = line && accept;
    side.port = line_port;
    side.lookup_valid = address_valid;

    side.desc_valid = window_valid;
    if (a_window_here) begin
      side.desc_source[0] = a_address_here ? RESULT_LANE0 : RESULT_PORT;
      side.desc_source[1] = b_lookup_slot ? RESULT_LANE1 : RESULT_LANE0;
    end else begin
      side.desc_source[0] = b_lookup_slot ? RESULT_LANE1 : RESULT_LANE0;
      side.desc_source[1] = RESULT_LANE0;
    end

    if (a_octet2) begin
      side = put_mark(side, 1'b0, 4'd0, a_mark_source, a_view[1][3:2]);
    end
    if (b_octet2) begin
      side = put_mark(side, b_mark_slot, b_octet2_lane, b_mark_source, b_view[1][3:2]);
    end
    if (c_octet2) begin
      side = put_mark(side, c_mark_slot, c_octet2_lane, c_mark_source, c_view[1][3:2]);
    end

    if (a_fcs) begin
      side = put_fcs(side, 1'b0, a_fcs_lane, a_open_end, a_octet2, 1'b0, a_fcs_lane);
      side.fcs_continuing[0] = 1'b1;
    end
    if (b_fcs) begin
      side = put_fcs(side, a_fcs, b_fcs_lane, b_open_end, b_octet2, b_mark_slot, b_fcs_lane - first_lane - 4'd1);
    end
    if (c_fcs) begin
      side = put_fcs(side, a_fcs || b_fcs, c_fcs_lane, c_open_end, c_octet2, c_mark_slot,
                     c_fcs_lane - second_lane - 4'd1);
    end

    side.rest_valid = a_here && pending_fcs != 2'd0 && a_ends;
    side.rest_end_lane = a_end_lane;

    side.diff_advance = a_open_end;
    if (a_open_end && a_octet2) begin
      side.diff_load = 1'b1;
      side.diff_load_slot = 1'b0;
      side.diff_load_shift = 5'd16;
    end else if (b_open_end && b_octet2) begin
      side.diff_load = 1'b1;
      side.diff_load_slot = b_mark_slot;
      side.diff_load_shift = 5'd16 - 5'(b_octet2_lane);
    end else if (c_open_end && c_octet2) begin
      side.diff_load = 1'b1;
      side.diff_load_slot = c_mark_slot;
      side.diff_load_shift = 5'd16 - 5'(c_octet2_lane);
    end

    side.split_done = split_done;
    side.split_in_window = age <= 2'(SPLIT_WINDOW - 1);
    side.split_far = count == 4'd3;
    side.split_original = stored[1][3:2];
  end

  // lanes ahead of the first start are emptied after a core reset
  assign word_valid = line ? accept : valid;
  assign word_lane_valid = (line && drop) ? lane_valid & ~before_first : lane_valid;
  assign word_sof = (line && drop) ? sof & ~before_first : sof;
  assign word_eof = (line && drop) ? eof & ~before_first : eof;

  assign fcs_next_error = a_here && pending_fcs != 2'd0 && !(a_ends && a_end_lane == 4'(pending_fcs) - 4'd1);

  // context write
  assign write_enable = line && accept;
  assign next_open = last_open;
  assign next_fcs_next = last_open ? fcs_next : 2'd0;

  always_comb begin
    if (second_valid) begin
      next_cisco = new_cisco;
      next_count = 4'(c_avail);
      next_bytes = c_view;
    end else if (first_valid) begin
      next_cisco = new_cisco;
      next_count = 4'(b_avail);
      next_bytes = b_view[STORED-1:0];
    end else begin
      next_cisco = cisco;
      next_count = 4'(a_avail);
      next_bytes = a_view[STORED-1:0];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic                   port_write;
    logic                   gated_clk;
    logic                   open_q;
    logic                   drop_q;
    logic                   cisco_q;
    logic [3:0]             count_q;
    logic [1:0]             fcs_next_q;
    logic [STORED-1:0][7:0] bytes_q;
    logic [1:0]             age_q;

    assign port_write = write_enable && line_port == 2'(p);

    clock_gate u_gate (
      .clk(clk),
      .enable(port_write),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        open_q <= 1'b0;
        drop_q <= 1'b1;
        cisco_q <= 1'b0;
        count_q <= 4'd0;
        fcs_next_q <= 2'd0;
      end else begin
        open_q <= next_open;
        drop_q <= 1'b0;
        cisco_q <= next_cisco;
        count_q <= next_count;
        fcs_next_q <= next_fcs_next;
      end
    end

    always_ff @(posedge gated_clk) begin
      bytes_q <= next_bytes;
    end

    assign context_open[p] = open_q;
    assign context_drop[p] = drop_q;
    assign context_cisco[p] = cisco_q;
    assign context_count[p] = count_q;
    assign context_fcs_next[p] = fcs_next_q;
    assign context_bytes[p] = bytes_q;
    assign context_age[p] = age_q;

    // cycles since the port's last word, for the split-address window
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        age_q <= 2'd3;
      end else if (line && line_port == 2'(p)) begin
        age_q <= 2'd0;
      end else if (age_q != 2'd3) begin
        age_q <= age_q + 2'd1;
      end
    end
  end

endmodule
