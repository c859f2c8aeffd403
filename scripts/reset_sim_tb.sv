// Four-state reset check: no output of sorong_pcl is unknown after a reset
`timescale 1ns/1ps

module reset_sim_tb;

  // clocks, with qm_clk drifting against core_clk
  logic core_clk = 1'b0;
  logic qm_clk = 1'b0;

  always #4.3475 core_clk = ~core_clk;

  initial begin
    #3.37;
    forever #5.0 qm_clk = ~qm_clk;
  end

  // ports
  logic         core_rst_n;
  logic         qm_rst_n;
  logic         in_valid = 1'b0;
  logic [2:0]   in_port = 3'd0;
  logic [127:0] in_data = '0;
  logic [15:0]  in_lane_valid = '0;
  logic [15:0]  in_sof = '0;
  logic [15:0]  in_eof = '0;
  logic [1:0]   in_fcs_next = 2'd0;
  logic         qm_cong_valid = 1'b0;
  logic [11:0]  qm_cong_queue = '0;
  logic         qm_cong_set = 1'b0;

  wire          out_valid;
  wire  [2:0]   out_port;
  wire  [127:0] out_data;
  wire  [15:0]  out_lane_valid;
  wire  [15:0]  out_sof;
  wire  [15:0]  out_eof;
  wire          desc0_valid;
  wire  [1:0]   desc0_port;
  wire  [11:0]  desc0_queue;
  wire  [2:0]   desc0_class;
  wire          desc0_miss;
  wire          desc1_valid;
  wire  [1:0]   desc1_port;
  wire  [11:0]  desc1_queue;
  wire  [2:0]   desc1_class;
  wire          desc1_miss;
  wire          qm_cong_ready;
  wire  [7:0]   scan_out;

  sorong_pcl dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_port(in_port),
    .in_data(in_data),
    .in_lane_valid(in_lane_valid),
    .in_sof(in_sof),
    .in_eof(in_eof),
    .in_fcs_next(in_fcs_next),
    .out_valid(out_valid),
    .out_port(out_port),
    .out_data(out_data),
    .out_lane_valid(out_lane_valid),
    .out_sof(out_sof),
    .out_eof(out_eof),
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
    .qm_clk(qm_clk),
    .qm_rst_n(qm_rst_n),
    .qm_cong_valid(qm_cong_valid),
    .qm_cong_ready(qm_cong_ready),
    .qm_cong_queue(qm_cong_queue),
    .qm_cong_set(qm_cong_set),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Output check at every falling core_clk edge once checking is on. The
  // interface gives every output a defined value in every cycle (zeros beside
  // a 0 valid), so data outputs are held to it as well as control outputs.
  localparam int OUTPUTS = 18;
  localparam int CONTROLS = 13;

  string output_name [OUTPUTS] = '{
    "out_valid", "out_port", "out_lane_valid", "out_sof", "out_eof",
    "desc0_valid", "desc0_port", "desc0_miss", "desc1_valid", "desc1_port", "desc1_miss",
    "qm_cong_ready", "scan_out",
    "out_data", "desc0_queue", "desc0_class", "desc1_queue", "desc1_class"
  };
  bit   output_unknown [OUTPUTS];
  int   unknown_count [OUTPUTS];
  real  first_unknown [OUTPUTS];
  bit   checking = 1'b0;

  // In a netlist with stitched chains, scan_out shows the last flop of each
  // chain. Some chains end at SRAM read registers, which have no reset and stay
  // unknown until their bank is read, and scan_out carries nothing in operation,
  // so there it is reported and not counted as a failure.
  localparam int SCAN_OUT = 12;
`ifdef STITCHED_SCAN
  localparam bit SCAN_OUT_HELD = 1'b0;
`else
  localparam bit SCAN_OUT_HELD = 1'b1;
`endif

  function automatic string output_kind(input int index);
    if (index == SCAN_OUT && !SCAN_OUT_HELD) return "test";
    if (index < CONTROLS) return "control";
    return "data";
  endfunction

  int   checked_cycles = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      output_unknown[0] = $isunknown(out_valid);
      output_unknown[1] = $isunknown(out_port);
      output_unknown[2] = $isunknown(out_lane_valid);
      output_unknown[3] = $isunknown(out_sof);
      output_unknown[4] = $isunknown(out_eof);
      output_unknown[5] = $isunknown(desc0_valid);
      output_unknown[6] = $isunknown(desc0_port);
      output_unknown[7] = $isunknown(desc0_miss);
      output_unknown[8] = $isunknown(desc1_valid);
      output_unknown[9] = $isunknown(desc1_port);
      output_unknown[10] = $isunknown(desc1_miss);
      output_unknown[11] = $isunknown(qm_cong_ready);
      output_unknown[12] = $isunknown(scan_out);
      output_unknown[13] = $isunknown(out_data);
      output_unknown[14] = $isunknown(desc0_queue);
      output_unknown[15] = $isunknown(desc0_class);
      output_unknown[16] = $isunknown(desc1_queue);
      output_unknown[17] = $isunknown(desc1_class);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (output_unknown[i]) begin
          if (unknown_count[i] == 0) first_unknown[i] = $realtime;
          unknown_count[i]++;
        end
      end
    end
  end

  // traffic counts
  int words = 0;
  int host_words = 0;
  int out_words = 0;
  int descriptors = 0;
  int hits = 0;
  int failures = 0;
  int updates = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      if (out_valid === 1'b1) out_words++;
      if (desc0_valid === 1'b1) descriptors++;
      if (desc1_valid === 1'b1) descriptors++;
      if (desc0_valid === 1'b1 && desc0_miss === 1'b0) hits++;
      if (desc1_valid === 1'b1 && desc1_miss === 1'b0) hits++;
    end
  end

  // Word generator. Each line port carries frames of four shapes: one word,
  // two words with the FCS split 2 + 2 (in_fcs_next = 2), three words, and a
  // word with two starts. A port's continuation words wait in its own small
  // queue.
  int seed = 1;
  logic [127:0] next_data [4][2];
  logic [15:0]  next_lane_valid [4][2];
  logic [15:0]  next_sof [4][2];
  logic [15:0]  next_eof [4][2];
  logic [1:0]   next_fcs [4][2];
  int           waiting [4];
  int           queued [4];
  int           two_start_words = 0;
  bit           table_ready = 1'b0;
  bit           cisco_port3 = 1'b0;
  logic [9:0]   circuit_dlci [4];

  function automatic logic [7:0] random_byte();
    return 8'($random(seed));
  endfunction

  function automatic int pick(input int range);
    return $unsigned($random(seed)) % range;
  endfunction

  // header bytes of a frame on port p, Q.922 with a two-octet address or Cisco-HDLC
  function automatic logic [31:0] header(input int p);
    logic [9:0] dlci;
    if (p == 3 && cisco_port3) begin
      return {8'h00, 8'h08, 8'h00, 8'h0F};
    end
    dlci = (pick(2) == 0) ? circuit_dlci[p] : 10'(pick(1024));
    return {8'hCC, 8'h03, dlci[3:0], 4'b0001, dlci[9:4], 2'b00};
  endfunction

  task automatic put_bytes(inout logic [127:0] data, inout logic [15:0] lane_valid, input int first, input int last);
    for (int lane = first; lane <= last; lane++) begin
      data[8*lane +: 8] = random_byte();
      lane_valid[lane] = 1'b1;
    end
  endtask

  // A later word of the frame on port p, bytes in lanes 0 to last
  task automatic queue_word(input int p, input int slot, input int last, input logic [15:0] eof);
    next_data[p][slot] = '0;
    next_lane_valid[p][slot] = '0;
    put_bytes(next_data[p][slot], next_lane_valid[p][slot], 0, last);
    next_sof[p][slot] = '0;
    next_eof[p][slot] = eof;
    next_fcs[p][slot] = 2'd0;
  endtask

  task automatic start_frame(input int p);
    logic [31:0] head;
    int shape;
    head = header(p);
    shape = pick(4);
    in_valid = 1'b1;
    in_port = 3'(p);
    in_data = '0;
    in_lane_valid = '0;
    in_sof = '0;
    in_eof = '0;
    in_fcs_next = 2'd0;
    if (shape == 3) begin
      // Lanes 0 to 7, a flag lane, then a second frame from lane 9 that ends in
      // lanes 0 to 3 of the next word. Its address completes second in the
      // word, so it is looked up in lookup lane 1, whose banks nothing else reads.
      put_bytes(in_data, in_lane_valid, 4, 7);
      in_data[0 +: 32] = head;
      in_lane_valid[3:0] = 4'hF;
      in_sof[0] = 1'b1;
      in_eof[7] = 1'b1;
      put_bytes(in_data, in_lane_valid, 13, 15);
      in_data[72 +: 32] = header(p);
      in_lane_valid[12:9] = 4'hF;
      in_sof[9] = 1'b1;
      queue_word(p, 0, 3, 16'h0008);
      waiting[p] = 1;
      queued[p] = 1;
      two_start_words++;
    end else if (shape == 2) begin
      // lanes 8 to 15, then a full word, then lanes 0 to 5
      put_bytes(in_data, in_lane_valid, 12, 15);
      in_data[64 +: 32] = head;
      in_lane_valid[11:8] = 4'hF;
      in_sof[8] = 1'b1;
      queue_word(p, 0, 15, '0);
      queue_word(p, 1, 5, 16'h0020);
      waiting[p] = 2;
      queued[p] = 2;
    end else if (shape == 1) begin
      // lanes 1 to 15 with two FCS bytes, then lanes 0 and 1
      put_bytes(in_data, in_lane_valid, 5, 15);
      in_data[8 +: 32] = head;
      in_lane_valid[4:1] = 4'hF;
      in_sof[1] = 1'b1;
      in_fcs_next = 2'd2;
      queue_word(p, 0, 1, 16'h0002);
      waiting[p] = 1;
      queued[p] = 1;
    end else begin
      // lanes 1 to 14
      put_bytes(in_data, in_lane_valid, 5, 14);
      in_data[8 +: 32] = head;
      in_lane_valid[4:1] = 4'hF;
      in_sof[1] = 1'b1;
      in_eof[14] = 1'b1;
      waiting[p] = 0;
      queued[p] = 0;
    end
  endtask

  task automatic continue_frame(input int p);
    int slot;
    slot = queued[p] - waiting[p];
    in_valid = 1'b1;
    in_port = 3'(p);
    in_data = next_data[p][slot];
    in_lane_valid = next_lane_valid[p][slot];
    in_sof = next_sof[p][slot];
    in_eof = next_eof[p][slot];
    in_fcs_next = next_fcs[p][slot];
    waiting[p]--;
  endtask

  task automatic dropped_word();
    in_valid = 1'b1;
    in_port = 3'(5 + pick(3));
    put_bytes(in_data, in_lane_valid, 0, 15);
    in_sof[0] = 1'b1;
    in_eof[15] = 1'b1;
  endtask

  task automatic host_word(input logic [7:0] opcode, input logic [15:0] address, input logic [63:0] value);
    in_valid = 1'b1;
    in_port = 3'd4;
    in_data = '0;
    in_data[7:0] = opcode;
    in_data[31:16] = address;
    in_data[95:32] = value;
    in_lane_valid = 16'hFFFF;
    in_sof = 16'h0001;
    in_eof = 16'h8000;
    in_fcs_next = 2'd0;
    host_words++;
  endtask

  // way 0 bucket of a key, as the lookup lanes hash it
  function automatic logic [8:0] rotate_left(input logic [8:0] value, input int places);
    return (value << places) | (value >> (9 - places));
  endfunction

  function automatic logic [63:0] table_entry(input int p);
    logic [63:0] entry;
    logic [26:0] key;
    key = {2'(p), 2'd0, 13'd0, circuit_dlci[p]};
    entry = {1'b1, key, 12'(16 * p + 5), 12'(16 * p + 9), 1'b1, 1'b1, 3'(p + 1), 7'd0};
    entry[0] = ^entry[63:1];
    return entry;
  endfunction

  function automatic logic [8:0] entry_row(input int p);
    logic [26:0] key;
    key = {2'(p), 2'd0, 13'd0, circuit_dlci[p]};
    return key[8:0] ^ rotate_left(key[17:9], 1) ^ rotate_left(key[26:18], 2);
  endfunction

  int host_turn = 0;

  task automatic next_host_word();
    int p;
    p = host_turn % 4;
    case (host_turn % 7)
      0: host_word(8'h04, 16'h0043, 64'd0);
      1: begin
        host_word(8'h03, 16'(16 * p), {32'd0, 4'd0, 12'(100 + p), 9'd0, 3'(p), 3'd0, (p == 3) ? 1'b1 : 1'b0});
        if (p == 3) cisco_port3 = 1'b1;
      end
      2: host_word(8'h04, 16'(16 * p + 1), 64'd0);
      3: begin
        if (table_ready) begin
          host_word(8'h01, {7'd0, entry_row(p)}, table_entry(p));
        end else begin
          host_word(8'h02, 16'(p), 64'd0);
        end
      end
      4: host_word(8'h02, {7'd0, entry_row(p)}, 64'd0);
      5: host_word(8'h07, 16'h0000, 64'd0);
      default: host_word(8'h04, 16'(16 * p + 3), 64'd0);
    endcase
    host_turn++;
  endtask

  task automatic next_word();
    int action;
    int p;
    int first;
    action = pick(100);
    in_valid = 1'b0;
    in_port = 3'd0;
    in_data = '0;
    in_lane_valid = '0;
    in_sof = '0;
    in_eof = '0;
    in_fcs_next = 2'd0;

    // a waiting continuation half of the time
    first = -1;
    for (int q = 0; q < 4; q++) begin
      if (waiting[q] > 0 && first < 0) first = q;
    end
    if (first >= 0 && action < 50) begin
      continue_frame(first);
    end else if (action < 60) begin
      // idle
    end else if (action < 68) begin
      next_host_word();
    end else if (action < 71) begin
      dropped_word();
    end else begin
      p = pick(4);
      if (waiting[p] == 0) begin
        start_frame(p);
      end
    end
    if (in_valid) words++;
  endtask

  // congestion updates on qm_clk: the circuits' queues set, others toggled
  bit updates_on = 1'b0;

  always @(negedge qm_clk) begin
    if (qm_cong_valid && qm_cong_ready === 1'b1) begin
      qm_cong_valid <= 1'b0;
      updates++;
    end else if (!qm_cong_valid && updates_on && pick(4) == 0) begin
      qm_cong_valid <= 1'b1;
      qm_cong_queue <= (pick(2) == 0) ? 12'(16 * pick(4) + 5 + 4 * pick(2)) : 12'(pick(4096));
      qm_cong_set <= (pick(4) != 0);
    end
  end

  // Table read registers, two bits of each by their netlist names. They have
  // no reset and load only when their own bank is read.
  localparam int READ_REGISTERS = 8;
  wire [1:0] read_register_bits [READ_REGISTERS];
  int        unread_registers = 0;

  assign read_register_bits[0] = {dut.\u_lane0.entry0_q[63] , dut.\u_lane0.entry0_q[0] };
  assign read_register_bits[1] = {dut.\u_lane0.entry1_q[63] , dut.\u_lane0.entry1_q[0] };
  assign read_register_bits[2] = {dut.\u_lane0.entry2_q[63] , dut.\u_lane0.entry2_q[0] };
  assign read_register_bits[3] = {dut.\u_lane0.entry3_q[63] , dut.\u_lane0.entry3_q[0] };
  assign read_register_bits[4] = {dut.\u_lane1.entry0_q[63] , dut.\u_lane1.entry0_q[0] };
  assign read_register_bits[5] = {dut.\u_lane1.entry1_q[63] , dut.\u_lane1.entry1_q[0] };
  assign read_register_bits[6] = {dut.\u_lane1.entry2_q[63] , dut.\u_lane1.entry2_q[0] };
  assign read_register_bits[7] = {dut.\u_lane1.entry3_q[63] , dut.\u_lane1.entry3_q[0] };

  task automatic run_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
      #1;
      next_word();
    end
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      waiting[p] = 0;
      queued[p] = 0;
      circuit_dlci[p] = 10'(16 + 37 * p);
    end
    core_rst_n = 1'b0;
    if ($test$plusargs("fault=no_qm_reset")) begin
      // deliberately wrong: qm_rst_n is never asserted at start
      qm_rst_n = 1'b1;
      $display("reset-sim: fault: qm_rst_n held inactive from time zero");
    end else begin
      qm_rst_n = 1'b0;
    end

    // both resets from time zero, released apart, clocks and idle inputs running
    repeat (10) @(negedge qm_clk);
    qm_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    checking = 1'b1;
    updates_on = 1'b1;
    $display("reset-sim: both resets released, checking every output from %0.1f ns", $realtime);

    // traffic through the table clear, then circuits written and hit
    run_cycles(600);
    table_ready = 1'b1;
    run_cycles(400);

    // core reset alone in traffic
    @(negedge core_clk);
    core_rst_n = 1'b0;
    table_ready = 1'b0;
    cisco_port3 = 1'b0;
    run_cycles(5);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("reset-sim: core reset released at %0.1f ns", $realtime);
    run_cycles(600);
    table_ready = 1'b1;
    run_cycles(200);

    // qm reset alone in traffic
    @(negedge qm_clk);
    qm_rst_n = 1'b0;
    repeat (5) @(negedge qm_clk);
    qm_rst_n = 1'b1;
    $display("reset-sim: qm reset released at %0.1f ns", $realtime);
    run_cycles(500);

    checking = 1'b0;
    $display("reset-sim: %0d cycles checked, %0d words in (%0d host, %0d with two starts), %0d words out, %0d descriptors (%0d hits), %0d congestion updates",
             checked_cycles, words, host_words, two_start_words, out_words, descriptors, hits, updates);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        $display("reset-sim: %0s output %0s unknown in %0d cycles, first at %0.1f ns",
                 output_kind(i), output_name[i], unknown_count[i], first_unknown[i]);
        if (i != SCAN_OUT || SCAN_OUT_HELD) failures++;
      end
    end
    if (failures != 0) begin
      $display("reset-sim: FAIL, %0d outputs unknown after reset", failures);
      $fatal(1);
    end
    for (int r = 0; r < READ_REGISTERS; r++) begin
      if ($isunknown(read_register_bits[r])) begin
        $display("reset-sim: lookup lane %0d bank %0d read register unknown at the end", r / 4, r % 4);
        unread_registers++;
      end
    end
    if (unread_registers != 0) begin
      $display("reset-sim: FAIL, %0d table read registers never loaded", unread_registers);
      $fatal(1);
    end
    if (out_words == 0 || descriptors == 0 || hits == 0 || updates == 0) begin
      $display("reset-sim: FAIL, the traffic did not reach the outputs");
      $fatal(1);
    end
    $display("reset-sim: passed, no unknown control or data output in %0d cycles, every table read register loaded",
             checked_cycles);
    $finish;
  end

endmodule
