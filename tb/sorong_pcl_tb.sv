`timescale 1ns / 1ps

// Sorong-PCL testbench, checked against the reference model
module sorong_pcl_tb;
  import pcl_frames_pkg::*;
  import pcl_model_pkg::*;

  real core_period = 8.695;
  real qm_period = 10.0;
  string test_name = "workload";
  int seed = 1;

  logic core_clk = 0;
  logic qm_clk = 0;
  bit qm_clock_held = 0;
  logic core_rst_n = 1;
  logic qm_rst_n = 1;

  logic in_valid = 0;
  logic [2:0] in_port = 0;
  logic [127:0] in_data = 0;
  logic [15:0] in_lane_valid = 0;
  logic [15:0] in_sof = 0;
  logic [15:0] in_eof = 0;
  logic [1:0] in_fcs_next = 0;
  wire out_valid;
  wire [2:0] out_port;
  wire [127:0] out_data;
  wire [15:0] out_lane_valid;
  wire [15:0] out_sof;
  wire [15:0] out_eof;
  wire desc0_valid;
  wire [1:0] desc0_port;
  wire [11:0] desc0_queue;
  wire [2:0] desc0_class;
  wire desc0_miss;
  wire desc1_valid;
  wire [1:0] desc1_port;
  wire [11:0] desc1_queue;
  wire [2:0] desc1_class;
  wire desc1_miss;
  logic qm_cong_valid = 0;
  wire qm_cong_ready;
  logic [11:0] qm_cong_queue = 0;
  logic qm_cong_set = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  sorong_pcl dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .qm_clk        (qm_clk),
    .qm_rst_n      (qm_rst_n),
    .in_valid      (in_valid),
    .in_port       (in_port),
    .in_data       (in_data),
    .in_lane_valid (in_lane_valid),
    .in_sof        (in_sof),
    .in_eof        (in_eof),
    .in_fcs_next   (in_fcs_next),
    .out_valid     (out_valid),
    .out_port      (out_port),
    .out_data      (out_data),
    .out_lane_valid(out_lane_valid),
    .out_sof       (out_sof),
    .out_eof       (out_eof),
    .desc0_valid   (desc0_valid),
    .desc0_port    (desc0_port),
    .desc0_queue   (desc0_queue),
    .desc0_class   (desc0_class),
    .desc0_miss    (desc0_miss),
    .desc1_valid   (desc1_valid),
    .desc1_port    (desc1_port),
    .desc1_queue   (desc1_queue),
    .desc1_class   (desc1_class),
    .desc1_miss    (desc1_miss),
    .qm_cong_valid (qm_cong_valid),
    .qm_cong_ready (qm_cong_ready),
    .qm_cong_queue (qm_cong_queue),
    .qm_cong_set   (qm_cong_set),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // both resets fall just after time 0, so that every asynchronous clear sees an edge
  initial begin
    #1;
    core_rst_n = 0;
    qm_rst_n = 0;
  end

  // qm_clk starts at an offset that keeps its edges off the core edges
  initial begin
    #3.37;
    forever begin
      #(qm_period / 2.0);
      if (!qm_clock_held || qm_clk) qm_clk = ~qm_clk;
    end
  end

  // qm_cong_ready between the qm_clk edges, also while qm_clk is held
  initial begin
    forever begin
      @(negedge core_clk);
      if (model != null && !qm_rst_n && qm_cong_ready)
        model.error("qm_cong_ready high while qm_rst_n is low");
    end
  end

  // watchdog
  initial begin
    #800_000.0;
    $display("ERROR watchdog expired in cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  pcl_model model;
  prng random;
  port_stream streams[4];
  circuit circuits[$];
  bit [11:0] pool[$];
  bit cong_state[4096];

  int cycle = 0;
  bit checking = 0;
  int measure_from = 1 << 30;
  int measure_to = 1 << 30;
  int payload_words = 0;

  // congestion side
  int cong_queue[$];
  bit cong_value[$];
  bit qm_offer = 0;
  bit qm_ready_seen = 0;
  int qm_edges_since_release = 0;
  int qm_edges_since_rise = -1;
  int qm_clear_cycles = -1;
  int cong_taken = 0;
  int first_take_delay = -1;
  bit offer_reset_request = 0;
  bit [11:0] offer_queue = 0;
  real offer_edge_time = 0.0;

  // The scan_tie run: scan_out is tied low in the RTL, where the chains are
  // not stitched yet, so it must read 0 at every edge of both clocks in every
  // mode. Only that run judges it, because in the layout's netlist chain i
  // ends at scan_out[i]; sign-off runs it on the RTL alone, as an extra bench.
  bit scan_tie_run = 0;
  int scan_tie_checks = 0;
  int scan_tie_nonzero = 0;

  task automatic check_scan_out(string where);
    scan_tie_checks++;
    if (scan_out !== 8'h00) begin
      scan_tie_nonzero++;
      model.error($sformatf("scan_out = %b at %s (scan_en %b, test_mode %b), not tied low", scan_out, where,
                            scan_en, test_mode));
    end
  endtask

  always @(posedge core_clk) if (scan_tie_run) check_scan_out("the core_clk rise");
  always @(negedge core_clk) if (scan_tie_run) check_scan_out("the core_clk fall");
  always @(posedge qm_clk) if (scan_tie_run) check_scan_out("the qm_clk rise");
  always @(negedge qm_clk) if (scan_tie_run) check_scan_out("the qm_clk fall");

  // one core cycle: check what left, then present the next word

  function automatic observed_t observe();
    observed_t o;
    o.word = {out_valid, out_port, out_data, out_lane_valid, out_sof, out_eof, 2'd0};
    o.desc_valid = {desc1_valid, desc0_valid};
    o.desc_port = {desc1_port, desc0_port};
    o.desc_queue = {desc1_queue, desc0_queue};
    o.desc_class = {desc1_class, desc0_class};
    o.desc_miss = {desc1_miss, desc0_miss};
    return o;
  endfunction

  task automatic step(word_t w);
    @(posedge core_clk);
    #1;
    cycle++;
    if (checking) begin
      model.check_cycle(cycle, observe());
      if (out_valid && out_port < 4 && cycle >= measure_from && cycle <= measure_to) payload_words++;
    end
    if (scan_tie_run) begin
      check_scan_out("1 ns after a core_clk rise");
      scan_in = 8'(random.next());
    end
    if (!w.valid) w = '0;
    {in_valid, in_port, in_data, in_lane_valid, in_sof, in_eof, in_fcs_next} = w;
    model.process_word(cycle, $realtime - 1.0 + core_period, w);
  endtask

  task automatic idle(int count);
    repeat (count) step('0);
  endtask

  task automatic send(int p);
    if (streams[p].has_word()) step(streams[p].pop_word());
    else step('0);
  endtask

  task automatic drain(int p);
    while (streams[p].has_word()) send(p);
  endtask

  // resets

  // The outputs are checked again 1 ns after the reset falls, because the
  // reset is asserted asynchronously and must not wait for the next edge.
  task automatic core_reset_assert();
    core_rst_n = 0;
    model.core_reset_assert(cycle);
    #1;
    if (observe() != '0) model.error("outputs not cleared at once when core_rst_n fell");
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    model.core_reset_release(cycle, $realtime);
  endtask

  task automatic qm_reset_assert();
    qm_rst_n = 0;
    qm_ready_seen = 0;
    model.qm_reset_assert($realtime);
  endtask

  task automatic qm_reset_release();
    qm_rst_n = 1;
    qm_edges_since_release = 0;
  endtask

  // traffic manager: offers queued updates, notes the edge that takes each one
  initial begin
    real edge_time;
    forever begin
      @(posedge qm_clk);
      edge_time = $realtime;
      #1;
      if (qm_rst_n) qm_edges_since_release++;
      if (qm_edges_since_rise >= 0) qm_edges_since_rise++;
      if (qm_offer && qm_ready_seen) begin
        model.cong_taken(cong_queue[0], cong_value[0], edge_time);
        if (first_take_delay < 0 && qm_edges_since_rise >= 0) first_take_delay = qm_edges_since_rise;
        void'(cong_queue.pop_front());
        void'(cong_value.pop_front());
        cong_taken++;
      end
      if (!qm_rst_n && qm_cong_ready) model.error("qm_cong_ready high in qm reset");
      if (qm_rst_n && qm_cong_ready && !qm_ready_seen) begin
        qm_clear_cycles = qm_edges_since_release;
        qm_edges_since_rise = 0;
        first_take_delay = -1;
        model.qm_ready_rise(edge_time);
      end
      qm_ready_seen = qm_rst_n && qm_cong_ready;
      qm_offer = cong_queue.size() > 0;
      qm_cong_valid = qm_offer;
      if (qm_offer) begin
        qm_cong_queue = 12'(cong_queue[0]);
        qm_cong_set = cong_value[0];
      end
    end
  end

  // A qm reset timed from a qm_clk edge, on request from the core side. It
  // runs here and not in a fork, because a fork keeps Verilator from
  // inlining the bench into its root and the bench then builds many times slower.
  initial begin
    forever begin
      wait (offer_reset_request);
      @(posedge qm_clk);
      offer_edge_time = $realtime;
      congest(offer_queue, 1);
      #0.63;
      qm_reset_assert();
      #0.05;
      if (qm_cong_ready) model.error("qm_cong_ready still high 0.05 ns after qm_rst_n fell");
      #(qm_period - 0.7);
      if (qm_cong_ready || !qm_cong_valid)
        model.error($sformatf("at the qm_clk edge after qm_rst_n fell, qm_cong_valid %0d and qm_cong_ready %0d",
                              qm_cong_valid, qm_cong_ready));
      repeat (10) @(posedge qm_clk);
      #0.63;
      qm_reset_release();
      offer_reset_request = 0;
    end
  end

  task automatic congest(bit [11:0] queue, bit value);
    cong_queue.push_back(int'(queue));
    cong_value.push_back(value);
    cong_state[queue] = value;
  endtask

  task automatic wait_congestion();
    int waited = 0;
    while (cong_queue.size() > 0 && waited < 4000) begin
      idle(1);
      waited++;
    end
    if (cong_queue.size() > 0) model.error("congestion updates never taken");
    idle(4);
  endtask

  task automatic wait_qm_ready();
    int waited = 0;
    while (!qm_ready_seen && waited < 2000) begin
      idle(1);
      waited++;
    end
    if (!qm_ready_seen) model.error("qm_cong_ready never rose");
  endtask

  // host port

  task automatic host(bit [7:0] opcode, bit [15:0] address, bit [63:0] data);
    step(host_word(opcode, address, data));
  endtask

  task automatic host_wait(bit [7:0] opcode, bit [15:0] address, bit [63:0] data, output bit [127:0] response);
    int tag = model.host_count;
    host(opcode, address, data);
    for (int k = 0; k < LATENCY + 4 && !model.host_response.exists(tag); k++) idle(1);
    if (model.host_response.exists(tag)) begin
      response = model.host_response[tag];
    end else begin
      model.error($sformatf("no response to host opcode %02h", opcode));
      response = '0;
    end
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] value);
    host(OP_REG_WRITE, {8'h00, address}, {32'h0, value});
  endtask

  task automatic wait_table_ready();
    bit [127:0] response;
    int presented;
    for (int tries = 0; tries < 60; tries++) begin
      presented = cycle + 1;
      host_wait(OP_REG_READ, {8'h00, REG_STATUS}, 0, response);
      if (response[15:8] == ST_OK && !response[32]) begin
        model.table_clear_seen();
        return;
      end
      if (presented > model.accept_from + 520)
        model.error($sformatf("TABLE_BUSY still set %0d cycles after the first accepted cycle",
                              presented - model.accept_from));
      idle(8);
    end
    model.error("table clear never ended");
  endtask

  // Table reads in every cycle across the end of the clear. They must answer
  // BUSY up to one cycle and OK from then on, by 520 cycles after the first
  // accepted cycle. Gives that cycle as an offset from the first accepted one.
  task automatic probe_clear_end(output int offset);
    int tags[$];
    int presented[$];
    int first_ok = -1;
    bit [7:0] status;
    if (cycle + 1 > model.accept_from + 480) model.error("bench: clear probe started late");
    while (cycle + 1 < model.accept_from + 480) idle(1);
    model.clear_ending = 1;
    for (int k = 0; k < 48; k++) begin
      tags.push_back(model.host_count);
      presented.push_back(cycle + 1);
      host(OP_TABLE_READ, 16'h0000, 0);
    end
    model.clear_ending = 0;
    idle(LATENCY + 2);
    foreach (tags[k]) begin
      status = model.host_response.exists(tags[k]) ? model.host_response[tags[k]][15:8] : 8'h00;
      if (first_ok < 0 && status == ST_OK) first_ok = k;
      else if (status != ((first_ok < 0) ? ST_BUSY : ST_OK))
        model.error($sformatf("table read in cycle %0d after the first accepted cycle answered %02h",
                              presented[k] - model.accept_from, status));
    end
    offset = 0;
    if (first_ok < 0) begin
      model.error("table reads still BUSY 527 cycles after the first accepted cycle");
    end else begin
      offset = presented[first_ok] - model.accept_from;
      if (offset > 520) model.error($sformatf("first table read answered OK %0d cycles after the first accepted cycle", offset));
    end
    model.table_clear_seen();
    $display("core reset: first table command answered OK %0d cycles after the first accepted cycle", offset);
  endtask

  task automatic check_counters();
    idle(16);
    for (int p = 0; p < 4; p++) begin
      for (int k = REG_FRAMES; k <= REG_FCS_NEXT_ERRORS; k++) host(OP_REG_READ, 16'(p * 16 + k), 0);
    end
    host(OP_REG_READ, {8'h00, REG_DROPPED_WORDS}, 0);
    host(OP_REG_READ, {8'h00, REG_PARITY_ERRORS}, 0);
    host(OP_REG_READ, {8'h00, REG_HOST_ERRORS}, 0);
    idle(16);
  endtask

  function automatic int counter_value(int address);
    return model.counter_low[address] & 16'hFFFF;
  endfunction

  // circuits and frames

  function automatic bit [26:0] circuit_key(circuit c);
    return lookup_key(c.port, (c.octets == 0) ? 3 : c.octets - 2, c.ident);
  endfunction

  function automatic circuit make_circuit(int p, int octets, bit [11:0] forward, bit [11:0] reverse,
                                          bit fecn_enable, bit becn_enable);
    circuit c = new();
    bit [31:0] r = random.next();
    c.port = p;
    c.octets = octets;
    case (octets)
      2: c.ident = 23'(r[9:0]);
      3: c.ident = 23'(r[15:0]);
      4: c.ident = r[22:0];
      default: c.ident = 23'(r[15:0]);
    endcase
    c.forward = forward;
    c.reverse = reverse;
    c.fecn_enable = fecn_enable;
    c.becn_enable = becn_enable;
    c.service_class = 3'(random.range(0, 7));
    return c;
  endfunction

  // a random free way, so that every bank's hash is used
  function automatic int free_way(bit [26:0] key);
    int first = random.range(0, 3);
    int w;
    for (int k = 0; k < 4; k++) begin
      w = (first + k) % 4;
      if (!model.table_ram[w][hash_row(key, w)][63]) return w;
    end
    return -1;
  endfunction

  task automatic install(circuit c);
    bit [26:0] key = circuit_key(c);
    int w = free_way(key);
    if (w < 0) return;
    host(OP_TABLE_WRITE, {5'b0, 2'(w), hash_row(key, w)},
         table_entry(key, c.forward, c.reverse, c.fecn_enable, c.becn_enable, c.service_class));
    circuits.push_back(c);
  endtask

  function automatic octets_t circuit_frame(circuit c, int length, header_kind_t kind, bit bad_fcs,
                                            bit [1:0] preset);
    octets_t head;
    octets_t rest;
    bit [31:0] r = random.next();
    if (c.octets == 0) begin
      head = cisco_header(r[0], c.ident[15:0], 8'h00);
    end else begin
      head = q922_address(c.octets, c.ident, preset[1], preset[0], r[1:0]);
      rest = q922_header(kind);
      foreach (rest[i]) head.push_back(rest[i]);
    end
    if (length < head.size() + 4) length = head.size() + 4;
    if (length < 8) length = 8;
    return close_frame(head, length, random, bad_fcs);
  endfunction

  function automatic circuit pick_circuit(int p);
    circuit mine[$];
    foreach (circuits[i]) if (circuits[i].port == p) mine.push_back(circuits[i]);
    if (mine.size() == 0) return make_circuit(p, (model.port_config[p][0]) ? 0 : 2, 12'h0, 12'h0, 0, 0);
    return mine[random.range(0, mine.size() - 1)];
  endfunction

  function automatic octets_t random_frame(int p);
    circuit c = pick_circuit(p);
    int pick = random.range(0, 99);
    int size_pick = random.range(0, 99);
    int length;
    header_kind_t kind;
    case (random.range(0, 4))
      0: kind = HDR_IPV4;
      1: kind = HDR_IPV6;
      2: kind = HDR_PAD_IPV4;
      3: kind = HDR_SNAP_PAD;
      default: kind = HDR_SNAP;
    endcase
    if (pick >= 88) c = make_circuit(p, c.octets, 12'h0, 12'h0, 0, 0);
    if (pick >= 96) begin
      case (random.range(0, 2))
        0: kind = HDR_BAD_CONTROL;
        1: kind = HDR_BAD_NLPID;
        default: kind = HDR_BAD_OUI;
      endcase
    end
    if (size_pick < 25) length = random.range(8, 12);
    else if (size_pick < 70) length = random.range(13, 64);
    else length = random.range(65, 160);
    return circuit_frame(c, length, kind, random.chance(3), 2'b00);
  endfunction

  task automatic feed(int p);
    while (streams[p].items.size() < 40) begin
      if (random.chance(10)) streams[p].flags(random.range(1, 5));
      streams[p].push_frame(random_frame(p));
    end
  endtask

  // n cycles of other ports' traffic and idle cycles, keeping off one port
  task automatic filler(int count, int busy_port);
    int p;
    for (int k = 0; k < count; k++) begin
      p = random.range(0, 3);
      if (p == busy_port || random.chance(25)) begin
        idle(1);
      end else begin
        feed(p);
        send(p);
      end
    end
  endtask

  task automatic random_traffic(int count);
    int p = 0;
    for (int k = 0; k < count; k++) begin
      if (!random.chance(30)) p = random.range(0, 3);
      feed(p);
      send(p);
    end
  endtask

  // every port's frames end and no port has a frame open
  task automatic settle();
    for (int p = 0; p < 4; p++) drain(p);
  endtask

  function automatic bit [31:0] port_config_word(bit cisco, bit [11:0] queue, bit [2:0] service_class);
    return {4'h0, queue, 9'h0, service_class, 3'h0, cisco};
  endfunction

  function automatic bit [11:0] pool_queue(bit congested);
    bit [11:0] q;
    for (int tries = 0; tries < 100; tries++) begin
      q = pool[random.range(0, pool.size() - 1)];
      if (cong_state[q] == congested) return q;
    end
    return q;
  endfunction

  // both resets, the table clear and the bitmap clear
  task automatic start_up();
    idle(6);
    checking = 1;
    idle(2);
    core_reset_release();
    qm_reset_release();
    idle(4);
    wait_table_ready();
    wait_qm_ready();
  endtask

  task automatic configure_ports();
    reg_write(8'h00, port_config_word(0, 12'hF00, 3'd1));
    reg_write(8'h10, port_config_word(0, 12'hF11, 3'd2));
    reg_write(8'h20, port_config_word(1, 12'hF22, 3'd3));
    reg_write(8'h30, port_config_word(0, 12'hF33, 3'd5));
  endtask

  // queue pool on distinct bitmap rows, circuits on every port, half the pool congested
  task automatic standard_setup();
    start_up();
    traffic_setup();
  endtask

  task automatic traffic_setup();
    bit [11:0] forward;
    bit [11:0] reverse;
    int octets;
    configure_ports();
    pool.delete();
    for (int i = 0; i < 24; i++) pool.push_back({8'(i * 10 + 5), 4'(random.range(0, 15))});
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 9; i++) begin
        case (p)
          0: octets = 2;
          1: octets = (i < 4) ? 3 : 4;
          2: octets = 0;
          default: octets = 2 + i % 3;
        endcase
        forward = random.chance(75) ? pool[random.range(0, 23)] : {8'hF0 + 8'(i), 4'(p)};
        reverse = random.chance(75) ? pool[random.range(0, 23)] : {8'hF8 + 8'(i % 8), 4'(p)};
        install(make_circuit(p, octets, forward, reverse, random.chance(80), random.chance(50)));
      end
    end
    foreach (pool[i]) if (random.chance(50)) congest(pool[i], 1);
    wait_congestion();
  endtask

  task automatic review(string text);
    $display("REVIEW %s", text);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)));
    model = new(core_period, qm_period, test_name);
    scan_tie_run = test_name == "scan_tie";
    model.qm_reset_assert(0.0);
    for (int p = 0; p < 4; p++) streams[p] = new(p);
    for (int q = 0; q < 4096; q++) cong_state[q] = 0;
    $display("test %s, seed %0d, core_clk %0.3f ns, qm_clk %0.3f ns", test_name, seed, core_period, qm_period);
    case (test_name)
      "workload": test_workload();
      "formats": test_formats();
      "fcs": test_fcs();
      "split": test_split();
      "host": test_host();
      "core_reset": test_core_reset();
      "qm_reset": test_qm_reset();
      "collision": test_collision();
      "linerate": test_linerate();
      "scan_tie": test_scan_tie();
      default: model.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    idle(LATENCY + 6);
    if (model.expected.size() != 0) model.error($sformatf("%0d words never left", model.expected.size()));
    if (model.words_checked == 0) model.error("no word was checked");
    if (model.latency_min != model.latency_max)
      model.error($sformatf("latency ranged from %0d to %0d cycles", model.latency_min, model.latency_max));
    $display("checked %0d words, %0d descriptors, %0d marked frames, %0d marks with either outcome allowed",
             model.words_checked, model.descriptors_checked, model.marks_seen, model.uncertain_marks);
    $display("FIGURE latency_cycles %0d", model.latency_max);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  // sustained traffic at one word per cycle

  task automatic test_workload();
    int start_cycle;
    int last_cycle;
    int p = 0;
    bit [11:0] q;
    real gbps;

    standard_setup();

    // two frame starts and two addresses in one word
    drain(0);
    for (int k = 0; k < 4; k++) begin
      streams[0].align(0);
      streams[0].push_frame(circuit_frame(pick_circuit(0), 8, HDR_IPV4, 0, 0));
      streams[0].push_frame(circuit_frame(pick_circuit(0), 8, HDR_IPV4, 0, 0));
    end

    start_cycle = cycle + 1;
    measure_from = start_cycle + LATENCY;
    for (int k = 0; k < 2400; k++) begin
      if (k % 40 == 0) begin
        q = pool[random.range(0, pool.size() - 1)];
        congest(q, !cong_state[q]);
      end
      if (!random.chance(30)) p = random.range(0, 3);
      feed(p);
      send(p);
    end
    last_cycle = cycle;
    measure_to = last_cycle + LATENCY;
    idle(LATENCY + 2);
    gbps = real'(payload_words) * 128.0 / (real'(last_cycle - start_cycle + 1) * core_period);

    settle();
    check_counters();
    $display("workload: %0d payload words in %0d cycles", payload_words, last_cycle - start_cycle + 1);
    $display("FIGURE gbps %0.3f", gbps);
    $display("FIGURE peak_lookups %0d", model.peak_lookups);
    review("finding 10 (die growth allowance): a floorplan figure, measured on the routed base, not in this testbench");
    review("finding 11 (centre pins): pin order, checked by the floorplan check, not in this testbench");
    review("finding 12 (ECO budget): recorded by each base route and the ECO run, not in this testbench");
    review("finding 15 (SRAM pins and asynchronous reset): RTL structure, not shown by simulation");
  endtask

  // start and end lanes, formats, headers, illegal addresses, dropped tags

  task automatic test_formats();
    circuit c;
    circuit marked2;
    circuit marked4;
    octets_t f;
    word_t w;
    port_stream dropped;
    int end_lane;
    int length;
    int p;
    int dropped_words = 0;

    standard_setup();
    marked2 = make_circuit(3, 2, pool_queue(1), pool_queue(0), 1, 0);
    marked4 = make_circuit(3, 4, pool_queue(1), pool_queue(0), 1, 0);
    install(marked2);
    install(marked4);

    // every start lane and every end lane, one port back to back
    foreach (streams[p]) begin
      if (p == 3) continue;
      drain(p);
      for (int i = 0; i < 16; i++) begin
        end_lane = (i * 5 + 3 + p) % 16;
        length = ((end_lane - i + 16) % 16) + 1 + 16 * (1 + i % 3);
        streams[p].align(i);
        streams[p].push_frame(circuit_frame(pick_circuit(p), length, header_kind_t'(i % 5), 0, 0));
      end
      for (int i = 0; i < 16; i++) begin
        streams[p].align(i);
        streams[p].push_frame(circuit_frame(pick_circuit(p), 10 + i % 3, HDR_IPV4, 0, 0));
      end
      drain(p);
    end

    // interleaved ports
    random_traffic(300);
    settle();

    // two starts and two addresses in one word, then two header windows in one word
    for (p = 0; p < 4; p += 2) begin
      streams[p].align(0);
      streams[p].push_frame(circuit_frame(pick_circuit(p), 8, HDR_IPV4, 0, 0));
      streams[p].push_frame(circuit_frame(pick_circuit(p), 8, HDR_IPV4, 0, 0));
      streams[p].align(8);
      streams[p].push_frame(circuit_frame(pick_circuit(p), 12, HDR_IPV4, 0, 0));
      streams[p].push_frame(circuit_frame(pick_circuit(p), 8, HDR_IPV4, 0, 0));
      drain(p);
    end

    // illegal addresses in the second header window of a word
    for (int k = 0; k < 2; k++) begin
      streams[3].align(8);
      streams[3].push_frame(circuit_frame(pick_circuit(3), 12, HDR_IPV4, 0, 0));
      f = circuit_frame(k ? marked2 : marked4, 10, HDR_IPV4, 0, 0);
      if (k) f[0][0] = 1;
      else f[3][0] = 0;
      streams[3].push_frame(fix_fcs(f));
    end
    drain(3);

    // illegal addresses on circuits that would be marked
    f = circuit_frame(marked2, 40, HDR_IPV4, 0, 0);
    streams[3].push_frame(f);
    f[0][0] = 1;
    streams[3].push_frame(fix_fcs(f));
    f = circuit_frame(marked4, 40, HDR_IPV4, 0, 0);
    streams[3].push_frame(f);
    f[3][0] = 0;
    streams[3].push_frame(fix_fcs(f));
    f = circuit_frame(marked4, 9, HDR_IPV4, 0, 0);
    f[3][0] = 0;
    streams[3].push_frame(fix_fcs(f));
    drain(3);

    // header window one word after the address, the next word 1 to 8 cycles later
    c = make_circuit(0, 2, pool_queue(1), pool_queue(1), 1, 1);
    install(c);
    for (int spacing = 1; spacing <= 8; spacing++) begin
      drain(0);
      streams[0].align(10);
      streams[0].push_frame(circuit_frame(c, 30 + spacing, HDR_SNAP_PAD, 0, 0));
      send(0);
      filler(spacing - 1, 0);
      drain(0);
    end

    // headers that are not recognized, still looked up
    for (int k = 0; k < 3; k++) begin
      streams[0].push_frame(circuit_frame(pick_circuit(0), 30, header_kind_t'(HDR_BAD_CONTROL + k), 0, 0));
      streams[1].push_frame(circuit_frame(pick_circuit(1), 30, header_kind_t'(HDR_BAD_CONTROL + k), 0, 0));
    end
    f = circuit_frame(pick_circuit(2), 30, HDR_IPV4, 0, 0);
    f[0] = 8'h0E;
    streams[2].push_frame(fix_fcs(f));
    f[0] = 8'h0F;
    f[1] = 8'h01;
    streams[2].push_frame(fix_fcs(f));
    settle();

    // mode changes between two frames that meet in one word of port 2
    mode_change_in_word();

    // tags 5 to 7 and host words between line words
    dropped = new(5);
    for (int k = 0; k < 240; k++) begin
      if (k % 7 == 3) begin
        while (dropped.items.size() < 40) dropped.push_frame(random_frame(0));
        w = dropped.pop_word();
        w.port = 3'(5 + k % 3);
        step(w);
        dropped_words++;
      end else if (k % 11 == 5) begin
        host(OP_NOP, 16'h0, 64'h0);
      end else begin
        p = random.range(0, 3);
        feed(p);
        send(p);
      end
    end
    settle();

    // illegal address from lane 15 behind two other addresses
    lane15_illegal_cases();
    cisco_bad_address_cases();

    check_counters();
    $display("formats: %0d words with tags 5 to 7", dropped_words);
    review("finding 5 (pending result read too early): header window one word after the address, spacings 1 to 8");
    review("finding 6 (host and tags 5 to 7): tag 5 to 7 and host words in traffic, per-port FRAMES and DROPPED_WORDS");
    review("finding 16 (illegal EA): EA=1 in octet 1 and EA=0 in octets 1 to 4 give a miss, no mark and HEADER_ERRORS");
    review("finding 25 (illegal address from lane 15): EA=1 in octet 1 from lane 15 behind two addresses, ports 0, 1 and 3, congested neighbour");
  endtask

  task automatic read_register(bit [7:0] address, output int value);
    bit [127:0] response;
    host_wait(OP_REG_READ, {8'h00, address}, 0, response);
    value = int'(response[47:32]);
  endtask

  // idle until the word of a given cycle leaves
  task automatic wait_output(int presented);
    while (cycle < presented + LATENCY) idle(1);
  endtask

  function automatic void expect_descriptor(int channel, string name, int p, bit [11:0] queue,
                                            bit [2:0] service_class, bit miss);
    bit valid = channel ? desc1_valid : desc0_valid;
    bit [1:0] seen_port = channel ? desc1_port : desc0_port;
    bit [11:0] seen_queue = channel ? desc1_queue : desc0_queue;
    bit [2:0] seen_class = channel ? desc1_class : desc0_class;
    bit seen_miss = channel ? desc1_miss : desc0_miss;
    if (!valid || seen_port != 2'(p) || seen_queue != queue || seen_class != service_class || seen_miss != miss)
      model.error($sformatf("%s: desc%0d valid %0d port %0d queue %03h class %0d miss %0d, expected %0d %03h %0d %0d",
                            name, channel, valid, seen_port, seen_queue, seen_class, seen_miss, p, queue,
                            service_class, miss));
  endfunction

  // a circuit whose key no other circuit has, and never a two-octet DLCI 0 or 1023
  function automatic circuit fresh_circuit(int p, int octets, bit [11:0] forward, bit [11:0] reverse,
                                           bit fecn_enable, bit becn_enable, bit [2:0] service_class);
    circuit c;
    bit taken;
    do begin
      c = make_circuit(p, octets, forward, reverse, fecn_enable, becn_enable);
      taken = (octets == 2) && (c.ident == 0 || c.ident == 1023);
      foreach (circuits[i]) if (circuit_key(circuits[i]) == circuit_key(c)) taken = 1;
    end while (taken);
    c.service_class = service_class;
    return c;
  endfunction

  // Three words of one port. Frame A has octets 1 to 3 of a four-octet
  // address in lanes 13 to 15 and ends in lane 4 of the second word, frame B
  // (circuit K) fills lanes 6 to 13, and frame C starts in lane 15 with
  // octet 1 = 0x8F. So three addresses seem to end in the second word, but
  // C's lookup takes octet 4's slot in the third word, where frame D may
  // follow C.
  task automatic lane15_illegal_case(int p, circuit front, circuit k, circuit tail, bit send_tail, int gap);
    octets_t a;
    octets_t c_frame;
    word_t w[3];
    word_t seen;
    int presented[3];
    int offsets[4] = '{REG_FRAMES, REG_MISSES, REG_MARKED_FRAMES, REG_HEADER_ERRORS};
    int counts_before[4];
    int counts_after[4];
    int want[4];
    bit [31:0] config_word = model.port_config[p];
    bit marked = k.fecn_enable && k.becn_enable && cong_state[k.forward] && cong_state[k.reverse];
    string name = $sformatf("lane 15 illegal address, port %0d", p);

    drain(p);
    idle(16);
    foreach (offsets[i]) read_register(8'(p * 16 + offsets[i]), counts_before[i]);

    // A's first FCS byte must not read as a control octet, so A is never recognized
    for (int spare = 0; spare < 4; spare++) begin
      a = q922_address(4, front.ident, 0, 0, 2'(spare));
      a = close_frame(a, 8, random, 0);
      if (a[4] != 8'h03) break;
    end
    c_frame = close_frame('{8'h8F, 8'h00, 8'h12, 8'h34}, 8, random, 0);

    streams[p].align(13);
    streams[p].push_frame(a);
    streams[p].push_frame(circuit_frame(k, 8, HDR_IPV4, 0, 0));
    streams[p].push_frame(c_frame);
    if (send_tail) streams[p].push_frame(circuit_frame(tail, 8, HDR_IPV4, 0, 0));
    foreach (w[i]) w[i] = streams[p].pop_word();
    if (w[0].lane_valid != 16'hE000 || w[0].sof != 16'h2000 || w[0].fcs_next != 0 ||
        w[1].lane_valid != 16'hBFDF || w[1].sof != 16'h8040 || w[1].eof != 16'h2010 || w[1].fcs_next != 0 ||
        w[2].sof != (send_tail ? 16'h0100 : 16'h0000) || w[2].eof != (send_tail ? 16'h8040 : 16'h0040))
      model.error($sformatf("bench: %s, words not laid out as planned", name));

    step(w[0]);
    presented[0] = cycle;
    step(w[1]);
    presented[1] = cycle;
    filler(gap, p);
    step(w[2]);
    presented[2] = cycle;

    // A on channel 0 and B on channel 1, B marked when K is congested
    wait_output(presented[1]);
    expect_descriptor(0, {name, ", frame A"}, p, front.forward, front.service_class, 0);
    expect_descriptor(1, {name, ", frame B"}, p, k.forward, k.service_class, 0);
    seen = w[1];
    if (marked) seen.data[63:56] |= 8'h0C;
    if (out_data[63:56] != seen.data[63:56] || out_data[127:120] != 8'h8F)
      model.error($sformatf("%s: B's octet 2 %02h and C's octet 1 %02h, expected %02h and 8f", name,
                            out_data[63:56], out_data[127:120], seen.data[63:56]));

    // C a miss on channel 0 with its bytes as they came, D a hit beside it
    wait_output(presented[2]);
    expect_descriptor(0, {name, ", frame C"}, p, config_word[27:16], config_word[6:4], 1);
    if (send_tail) expect_descriptor(1, {name, ", frame D"}, p, tail.forward, tail.service_class, 0);
    else if (desc1_valid) model.error($sformatf("%s: desc1_valid 1 beside frame C", name));
    if (out_data[55:0] != w[2].data[55:0])
      model.error($sformatf("%s: frame C leaves as %014h, sent as %014h", name, out_data[55:0],
                            w[2].data[55:0]));

    // C counts as a miss and a header error, A as a header error
    settle();
    idle(16);
    foreach (offsets[i]) read_register(8'(p * 16 + offsets[i]), counts_after[i]);
    want = '{send_tail ? 4 : 3, 1, marked ? 1 : 0, 2};
    foreach (offsets[i]) begin
      if (((counts_after[i] - counts_before[i]) & 16'hFFFF) != want[i])
        model.error($sformatf("%s: register %02h rose by %0d, expected %0d", name, p * 16 + offsets[i],
                              (counts_after[i] - counts_before[i]) & 16'hFFFF, want[i]));
    end
  endtask

  // A Cisco-HDLC address byte other than 0x0F or 0x8F can have bit 0 clear,
  // and with an odd type the first three bytes would read as a three-octet
  // Q.922 address. The lookup must still wait for byte 4, also when byte 4
  // is in the next word.
  //
  // Each frame follows a miss on the same port, so that a lookup that never
  // starts leaves the port's miss result on the descriptor instead of a
  // copy of the right one.
  task automatic cisco_bad_address_cases();
    bit [7:0] addresses[3] = '{8'h0E, 8'h8E, 8'h0F};
    circuit c;
    circuit absent;
    octets_t f;

    do c = fresh_circuit(2, 0, 12'h6C2, 12'h0, 0, 0, 3'd6);
    while (!c.ident[8]);
    install(c);
    absent = fresh_circuit(2, 0, 12'h0, 12'h0, 0, 0, 3'd0);
    drain(2);
    foreach (addresses[a]) begin
      for (int lane = 12; lane < 16; lane++) begin
        streams[2].push_frame(circuit_frame(absent, 8, HDR_IPV4, 0, 0));
        streams[2].align(lane);
        f = circuit_frame(c, 16, HDR_IPV4, 0, 0);
        f[0] = addresses[a];
        streams[2].push_frame(fix_fcs(f));
        drain(2);
      end
    end
  endtask

  // Port defaults that no circuit uses, K uncongested (queue 1933, class 6)
  // or congested with both marks enabled. Ports 0, 1 and 3 are in Q.922 mode.
  task automatic lane15_illegal_cases();
    int ports[4] = '{0, 0, 3, 1};
    bit congested[4] = '{0, 1, 1, 0};
    bit send_tail[4] = '{0, 1, 0, 1};
    int gaps[4] = '{0, 0, 2, 5};
    circuit front;
    circuit k;
    circuit tail;
    int p;

    idle(16);
    reg_write(8'h00, port_config_word(0, 12'h200, 3'd2));
    reg_write(8'h10, port_config_word(0, 12'h201, 3'd3));
    reg_write(8'h30, port_config_word(0, 12'h203, 3'd5));
    idle(16);

    foreach (ports[v]) begin
      p = ports[v];
      front = fresh_circuit(p, 4, 12'h5A0 + 12'(p), 12'h0, 0, 0, 3'd4);
      if (congested[v]) begin
        k = fresh_circuit(p, 2, 12'h7A0 + 12'(v), 12'h7B0 + 12'(v), 1, 1, 3'd6);
        congest(k.forward, 1);
        congest(k.reverse, 1);
        wait_congestion();
      end else begin
        k = fresh_circuit(p, 2, 12'd1933, 12'h0, 0, 0, 3'd6);
      end
      tail = fresh_circuit(p, 2, 12'h6B0 + 12'(p), 12'h0, 0, 0, 3'd1);
      install(front);
      install(k);
      install(tail);
      if (circuits[$] != tail || circuits[$-1] != k || circuits[$-2] != front)
        model.error($sformatf("bench: no free way for a circuit of port %0d", p));
      idle(2);
      lane15_illegal_case(p, front, k, tail, send_tail[v], gaps[v]);
    end

    idle(16);
    configure_ports();
    idle(16);
  endtask

  // The frame continuing into the word keeps its old mode and the one that
  // starts there takes the new one, so octet 2 of a Cisco-HDLC frame and a
  // marked Q.922 lookup meet in one word, in both orders.
  task automatic mode_change_in_word();
    circuit cisco = pick_circuit(2);
    circuit marked = make_circuit(2, 2, pool_queue(1), pool_queue(1), 1, 1);
    bit cisco_first;
    install(marked);
    drain(2);
    for (int k = 0; k < 4; k++) begin
      cisco_first = (k % 2 == 0);
      streams[2].align(15);
      streams[2].push_frame(circuit_frame(cisco_first ? cisco : marked, 8, HDR_IPV4, 0, 0));
      streams[2].push_frame(circuit_frame(cisco_first ? marked : cisco, 20, HDR_IPV4, 0, 0));
      send(2);
      reg_write(8'h20, port_config_word(!cisco_first, 12'hF22, 3'd3));
      drain(2);
    end

    // port 2 is back in Cisco-HDLC mode, so the Q.922 circuit leaves the list
    if (circuits[$] == marked) void'(circuits.pop_back());
  endtask

  // marking and FCS correction

  task automatic fcs_sweep(int p, circuit marked[$], bit spaced, bit bad_fcs);
    int start_lane;
    int length;
    header_kind_t kind;
    drain(p);
    for (int end_lane = 0; end_lane < 16; end_lane++) begin
      start_lane = random.range(0, 15);
      length = ((end_lane - start_lane + 16) % 16) + 1 + 16 * random.range(0, 3);
      kind = header_kind_t'(random.range(0, 4));
      if (length < 16) kind = HDR_IPV4;
      if (length < 10) length += 16;
      streams[p].align(start_lane);
      streams[p].push_frame(circuit_frame(marked[end_lane % marked.size()], length, kind, bad_fcs, 0));
    end
    while (streams[p].has_word()) begin
      send(p);
      if (spaced) filler(random.range(1, 6), p);
    end
  endtask

  // FCS in lanes 13 to 15 and 0 to 2, the last word long after the first
  task automatic straddle_case(circuit c, int end_lane, int gap, int p);
    int start_lane = random.range(0, 15);
    int length = ((end_lane - start_lane + 16) % 16) + 1 + 32;
    drain(p);
    streams[p].align(start_lane);
    streams[p].push_frame(circuit_frame(c, length, HDR_IPV4, 0, 0));
    while (streams[p].items.size() > end_lane + 1) send(p);
    filler(gap - 1, p);
    send(p);
  endtask

  task automatic test_fcs();
    circuit marked[4][$];
    circuit c;
    word_t w;
    int octets;
    int gaps[4] = '{10, 11, 60, 200};
    int fcs_rest[4] = '{1, 3, 2, 3};
    bit [1:0] fcs_claim[4] = '{2'd3, 2'd2, 2'd1, 2'd1};

    standard_setup();
    for (int p = 0; p < 4; p++) begin
      if (p == 2) continue;
      octets = (p == 0) ? 2 : (p == 1) ? 3 : 4;
      marked[p].push_back(make_circuit(p, octets, pool_queue(1), pool_queue(0), 1, 1));
      marked[p].push_back(make_circuit(p, octets, pool_queue(0), pool_queue(1), 1, 1));
      marked[p].push_back(make_circuit(p, octets, pool_queue(1), pool_queue(1), 1, 1));
      foreach (marked[p][i]) install(marked[p][i]);
    end

    // marked frames ending in every lane: back to back, spaced, and with a bad FCS
    fcs_sweep(0, marked[0], 0, 0);
    fcs_sweep(1, marked[1], 1, 0);
    fcs_sweep(3, marked[3], 0, 1);
    fcs_sweep(0, marked[0], 1, 1);

    // straddling FCS with the last word at and far past ten cycles
    for (int end_lane = 0; end_lane < 3; end_lane++) begin
      foreach (gaps[g]) straddle_case(marked[3][end_lane], end_lane, gaps[g], 3);
    end

    // FECN or both bits already set: counted as marked, FCS unchanged
    streams[0].push_frame(circuit_frame(marked[0][0], 40, HDR_IPV4, 0, 2'b10));
    streams[0].push_frame(circuit_frame(marked[0][2], 40, HDR_IPV4, 0, 2'b11));
    streams[0].push_frame(circuit_frame(marked[0][1], 40, HDR_IPV4, 0, 2'b10));
    drain(0);

    // in_fcs_next that disagrees with the end mark, on frames that are not marked, every port
    for (int p = 0; p < 4; p++) begin
      octets = (p == 2) ? 0 : 2 + p % 3;
      c = make_circuit(p, octets, 12'h0, 12'h0, 0, 0);
      drain(p);
      streams[p].align(5);
      streams[p].push_frame(circuit_frame(c, 43 + fcs_rest[p], HDR_IPV4, 0, 0));
      while (streams[p].items.size() > fcs_rest[p]) begin
        w = streams[p].pop_word();
        if (streams[p].items.size() <= fcs_rest[p]) w.fcs_next = fcs_claim[p];
        step(w);
      end
      send(p);
    end

    random_traffic(200);
    settle();
    check_counters();
    review("finding 2 (split-FCS window): marked frames ending in lanes 0, 1 and 2 with the last word 10, 11, 60 and 200 cycles later");
    review("finding 3 (FCS advanced through its own word): marked frames ending in every lane, back to back and spaced, bad FCS kept");
    review("finding 14 (end word more than 10 cycles late): straddling FCS of marked frames corrected through in_fcs_next");
  endtask

  // split address window

  task automatic split_case(circuit c, int lane, int delay, int p);
    drain(p);
    streams[p].align(lane);
    streams[p].push_frame(circuit_frame(c, 40, HDR_IPV4, 0, 0));
    send(p);
    filler(delay - 1, p);
    send(p);
    drain(p);
    filler(3, p);
  endtask

  task automatic test_split();
    circuit c2;
    circuit c3;
    circuit c4;
    circuit c4b;
    circuit c4u;
    int delays[7] = '{1, 2, 3, 4, 5, 9, 20};

    standard_setup();
    c2 = make_circuit(0, 2, pool_queue(1), pool_queue(0), 1, 0);
    c3 = make_circuit(1, 3, pool_queue(1), pool_queue(0), 1, 0);
    c4 = make_circuit(1, 4, pool_queue(1), pool_queue(0), 1, 0);
    c4b = make_circuit(3, 4, pool_queue(0), pool_queue(1), 0, 1);
    c4u = make_circuit(1, 4, pool_queue(0), pool_queue(0), 1, 1);
    install(c2);
    install(c3);
    install(c4);
    install(c4b);
    install(c4u);

    foreach (delays[d]) begin
      split_case(c4, 13, delays[d], 1);
      split_case(c3, 14, delays[d], 1);
      split_case(c4, 14, delays[d], 1);
      split_case(c4b, 13, delays[d], 3);
    end

    // address in one word, or octet 2 with the last octet, and a late frame that is not congested
    split_case(c3, 13, 6, 1);
    split_case(c4, 12, 6, 1);
    split_case(c2, 15, 6, 0);
    split_case(c3, 15, 6, 1);
    split_case(c4u, 13, 6, 1);

    settle();
    check_counters();
    review("finding 1 (split-address window): 4-octet from lane 13, 3- and 4-octet from lane 14, next word 1 to 20 cycles later");
  endtask

  // host commands and registers

  task automatic test_host();
    bit [127:0] response;
    bit [63:0] entry;
    bit [26:0] key;
    circuit c;
    circuit cisco;
    word_t w;
    int rows[6] = '{0, 511, 255, 1, 510, 300};

    start_up();
    configure_ports();

    // table writes and reads back
    foreach (rows[k]) begin
      entry = {random.next(), random.next()};
      host(OP_TABLE_WRITE, {5'b0, 2'(k % 4), 9'(rows[k])}, entry);
      host_wait(OP_TABLE_READ, {5'b0, 2'(k % 4), 9'(rows[k])}, 0, response);
      if (response[95:32] != entry) model.error("table read differs from the entry written");
    end
    foreach (rows[k]) host(OP_TABLE_WRITE, {5'b0, 2'(k % 4), 9'(rows[k])}, 64'h0);

    // registers
    reg_write(8'h10, port_config_word(0, 12'hABC, 3'd6));
    host_wait(OP_REG_READ, 16'h0010, 0, response);
    reg_write(8'h10, port_config_word(0, 12'hF11, 3'd2));
    reg_write(8'h22, 32'h1234);
    host_wait(OP_REG_READ, 16'h0022, 0, response);
    reg_write(REG_DROPPED_WORDS, 32'hFFFD);
    reg_write(REG_PARITY_ERRORS, 32'h00A5);
    reg_write(REG_HOST_ERRORS, 32'h5A00);
    host_wait(OP_REG_READ, {8'h00, REG_PARITY_ERRORS}, 0, response);
    host_wait(OP_REG_READ, {8'h00, REG_STATUS}, 0, response);

    // commands answered ERROR
    host(OP_REG_WRITE, {8'h00, REG_STATUS}, 64'h1);
    host(OP_REG_READ, 16'h0007, 0);
    host(OP_REG_READ, 16'h0037, 0);
    host(OP_REG_WRITE, 16'h0044, 64'h5);
    host(OP_REG_READ, 16'h0101, 0);
    host(OP_TABLE_WRITE, 16'h0805, 64'h1);
    host(OP_TABLE_READ, 16'h8000, 0);
    host(8'h05, 16'h0, 0);
    host(8'hFF, 16'h0, 0);

    // malformed host words change nothing
    entry = table_entry(27'h1234567, 12'h111, 12'h222, 1, 0, 3'd4);
    host(OP_TABLE_WRITE, 16'h044D, entry);
    w = host_word(OP_TABLE_WRITE, 16'h044D, ~entry);
    w.data = w.data << 24;
    w.lane_valid = 16'hFFF8;
    w.sof = 16'h0008;
    step(w);
    w = host_word(OP_TABLE_WRITE, 16'h044D, ~entry);
    w.data[71:64] = OP_TABLE_WRITE;
    w.data[87:80] = 8'h4D;
    w.data[95:88] = 8'h04;
    w.sof = 16'h0101;
    w.eof = 16'h8080;
    step(w);
    w = host_word(OP_TABLE_WRITE, 16'h044D, ~entry);
    w.lane_valid = 16'h0FFF;
    w.eof = 16'h0800;
    w.data[127:96] = 0;
    step(w);
    w = host_word(OP_TABLE_WRITE, 16'h044D, ~entry);
    w.sof = 16'h0003;
    step(w);
    host_wait(OP_TABLE_READ, 16'h044D, 0, response);
    if (response[95:32] != entry) model.error("a malformed host word changed the table");

    // one host frame of three words
    w = host_word(OP_TABLE_WRITE, 16'h0600, entry);
    w.eof = 0;
    step(w);
    w = host_word(OP_TABLE_READ, 16'h0600, 0);
    w.sof = 0;
    w.eof = 0;
    step(w);
    w = host_word(OP_REG_READ, {8'h00, REG_HOST_ERRORS}, 0);
    w.sof = 0;
    step(w);
    host(OP_TABLE_WRITE, 16'h0600, 64'h0);
    host(OP_TABLE_WRITE, 16'h044D, 64'h0);

    // parity error planted by the host
    c = make_circuit(0, 2, 12'h321, 12'h123, 0, 0);
    key = circuit_key(c);
    entry = table_entry(key, c.forward, c.reverse, 0, 0, 3'd3);
    entry[0] = ~entry[0];
    host(OP_TABLE_WRITE, {5'b0, 2'd0, hash_row(key, 0)}, entry);
    idle(2);
    streams[0].push_frame(circuit_frame(c, 30, HDR_IPV4, 0, 0));
    drain(0);
    host_wait(OP_TABLE_READ, {5'b0, 2'd0, hash_row(key, 0)}, 0, response);

    // duplicate key: the lowest way wins
    c = make_circuit(3, 3, 12'h0, 12'h0, 0, 0);
    key = circuit_key(c);
    host(OP_TABLE_WRITE, {5'b0, 2'd3, hash_row(key, 3)}, table_entry(key, 12'h333, 12'h0, 0, 0, 3'd3));
    host(OP_TABLE_WRITE, {5'b0, 2'd1, hash_row(key, 1)}, table_entry(key, 12'h111, 12'h0, 0, 0, 3'd1));
    streams[3].push_frame(circuit_frame(c, 30, HDR_IPV4, 0, 0));
    drain(3);
    host(OP_TABLE_WRITE, {5'b0, 2'd0, hash_row(key, 0)}, table_entry(key, 12'h100, 12'h0, 0, 0, 3'd0));
    host(OP_TABLE_WRITE, {5'b0, 2'd2, hash_row(key, 2)}, table_entry(key, 12'h222, 12'h0, 0, 0, 3'd2));
    streams[3].push_frame(circuit_frame(c, 30, HDR_IPV4, 0, 0));
    drain(3);

    // a table write between two lookups of the same key
    c = make_circuit(0, 2, 12'h0E0, 12'h0, 0, 0);
    drain(0);
    streams[0].align(0);
    streams[0].push_frame(circuit_frame(c, 16, HDR_IPV4, 0, 0));
    streams[0].push_frame(circuit_frame(c, 20, HDR_IPV4, 0, 0));
    send(0);
    install(c);
    send(0);
    drain(0);

    // tags 5 to 7
    for (int k = 0; k < 6; k++) begin
      w = host_word(OP_TABLE_WRITE, 16'h0000, 64'hFFFF_FFFF_FFFF_FFFF);
      w.port = 3'(5 + k % 3);
      step(w);
      streams[1].push_frame(random_frame(1));
      send(1);
    end
    drain(1);

    // mode change with a frame in flight
    c = make_circuit(1, 3, 12'h0C2, 12'h0, 0, 0);
    cisco = make_circuit(1, 0, 12'h0C1, 12'h0, 0, 0);
    install(c);
    install(cisco);
    streams[1].align(0);
    streams[1].push_frame(circuit_frame(c, 60, HDR_IPV4, 0, 0));
    send(1);
    reg_write(8'h10, port_config_word(1, 12'hF11, 3'd2));
    drain(1);
    streams[1].push_frame(circuit_frame(cisco, 30, HDR_IPV4, 0, 0));
    streams[1].push_frame(circuit_frame(cisco, 8, HDR_IPV4, 0, 0));
    drain(1);
    reg_write(8'h10, port_config_word(0, 12'hF11, 3'd2));
    idle(2);

    // counter wrap
    reg_write(8'h01, 32'hFFFF);
    idle(2);
    streams[0].push_frame(circuit_frame(c, 30, HDR_IPV4, 0, 0));
    drain(0);

    check_counters();
    review("finding 4 (two host table commands in one word): misaligned frame, two commands, short word -> ERROR, table unchanged");
    review("finding 6 (host and tags 5 to 7): tag 5 to 7 words dropped and counted, host frames without descriptors");
  endtask

  // core reset alone in mid-traffic

  task automatic test_core_reset();
    circuit old[$];
    bit [26:0] key;
    bit [127:0] response;
    int discarded[4];
    int dropped[4];
    int want_dropped[4] = '{1, 0, 0, 1};
    int clear_offset;
    circuit c;

    standard_setup();
    random_traffic(150);
    settle();

    // frames open on every port at the reset
    streams[0].align(0);
    streams[0].push_frame(circuit_frame(pick_circuit(0), 300, HDR_IPV4, 0, 0));
    streams[1].align(10);
    streams[1].push_frame(circuit_frame(pick_circuit(1), 60, HDR_IPV4, 0, 0));
    streams[2].align(8);
    streams[2].push_frame(circuit_frame(pick_circuit(2), 200, HDR_IPV4, 0, 0));
    streams[3].align(3);
    streams[3].push_frame(circuit_frame(pick_circuit(3), 200, HDR_IPV4, 0, 0));
    for (int p = 0; p < 4; p++) feed(p);
    foreach (discarded[p]) begin
      discarded[p] = model.bm_discarded[p];
      dropped[p] = model.bm_dropped_desc[p];
    end
    send(0);
    send(0);
    send(1);
    send(2);
    send(3);
    send(3);
    for (int k = 0; k < 14; k++) send((k % 2) ? 0 : 3);
    send(2);
    send(0);

    core_reset_assert();
    for (int k = 0; k < 5; k++) send(k % 4);
    core_reset_release();
    send(1);
    host(OP_TABLE_READ, 16'h0005, 0);
    host(OP_REG_READ, 16'h0001, 0);
    random_traffic(250);

    foreach (discarded[p]) begin
      if (model.bm_discarded[p] - discarded[p] != 1 || model.bm_dropped_desc[p] - dropped[p] != want_dropped[p])
        model.error($sformatf("buffer manager on port %0d discarded %0d frames and %0d descriptors, expected 1 and %0d",
                              p, model.bm_discarded[p] - discarded[p], model.bm_dropped_desc[p] - dropped[p],
                              want_dropped[p]));
    end

    // table cleared, then lookups hit again
    wait_table_ready();
    key = circuit_key(circuits[0]);
    for (int w = 0; w < 4; w++) host(OP_TABLE_READ, {5'b0, 2'(w), hash_row(key, w)}, 0);
    configure_ports();
    old = circuits;
    circuits.delete();
    foreach (old[i]) install(old[i]);
    random_traffic(300);
    settle();

    // second reset, a line start in the first accepted cycle
    streams[0].align(0);
    streams[0].push_frame(circuit_frame(pick_circuit(0), 40, HDR_IPV4, 0, 0));
    core_reset_assert();
    idle(3);
    core_reset_release();
    idle(1);
    send(0);
    drain(0);
    random_traffic(300);
    probe_clear_end(clear_offset);
    configure_ports();
    settle();

    // third reset while a word and both descriptors leave
    c = make_circuit(3, 2, 12'h0, 12'h0, 0, 0);
    drain(3);
    streams[3].align(8);
    streams[3].push_frame(circuit_frame(c, 12, HDR_IPV4, 0, 0));
    streams[3].push_frame(circuit_frame(c, 8, HDR_IPV4, 0, 0));
    drain(3);
    for (int k = 0; k < LATENCY + 2 && observe().desc_valid != 2'b11; k++) idle(1);
    if (observe().desc_valid != 2'b11 || out_valid != 1) model.error("bench: no word with two descriptors to reset on");
    core_reset_assert();
    idle(3);
    core_reset_release();

    // a table write in the first cycle that answers OK, then a lookup of it
    while (cycle + 1 < model.accept_from + clear_offset) idle(1);
    model.table_clear_seen();
    c = make_circuit(0, 2, 12'h0A1, 12'h0, 0, 0);
    install(c);
    streams[0].align(0);
    streams[0].push_frame(circuit_frame(c, 20, HDR_IPV4, 0, 0));
    drain(0);
    settle();
    check_counters();
    $display("core reset: buffer manager completed %0d %0d %0d %0d frames, discarded %0d %0d %0d %0d",
             model.bm_complete[0], model.bm_complete[1], model.bm_complete[2], model.bm_complete[3],
             model.bm_discarded[0], model.bm_discarded[1], model.bm_discarded[2], model.bm_discarded[3]);
    review("finding 7 (core reset alone breaks pairing): frames open on all ports, words dropped to the next start, host word at c+2");
    review("finding 13 (descriptor out before a core reset): frames from lane 0 and lane 10, buffer-manager rule pairs every later frame");
  endtask

  // congestion reset alone in mid-traffic

  task automatic test_qm_reset();
    bit [127:0] response;
    int marks_before;
    int marks_during;

    qm_held_power_up();
    traffic_setup();
    foreach (pool[i]) congest(pool[i], 1);
    wait_congestion();
    random_traffic(300);
    host_wait(OP_REG_READ, {8'h00, REG_STATUS}, 0, response);
    marks_before = model.marks_seen;

    qm_reset_assert();
    random_traffic(20);
    qm_reset_release();

    // the traffic manager resends its congested queues, held on the bus until ready rises
    for (int q = 0; q < 4096; q++) if (cong_state[q]) congest(12'(q), 1);
    random_traffic(60);
    host(OP_REG_READ, {8'h00, REG_STATUS}, 0);
    for (int k = 0; k < 800 && !qm_ready_seen; k++) begin
      random_traffic(1);
    end
    random_traffic(16);
    marks_during = model.marks_seen;
    random_traffic(400);
    host(OP_REG_READ, {8'h00, REG_STATUS}, 0);
    settle();
    check_counters();

    $display("qm reset: clear took %0d qm cycles, first update taken %0d cycle after ready, marks %0d before, %0d to ready, %0d after",
             qm_clear_cycles, first_take_delay, marks_before, marks_during - marks_before, model.marks_seen - marks_during);
    if (qm_clear_cycles < 256 || qm_clear_cycles > 264)
      model.error($sformatf("bitmap clear took %0d qm_clk cycles", qm_clear_cycles));
    if (first_take_delay != 1) model.error($sformatf("first update taken %0d cycles after ready rose", first_take_delay));
    if (marks_before == 0 || model.marks_seen == marks_during) model.error("marking not seen before the reset or after the resend");

    // Test mode with scan_en low, as in scan capture: the synchronizers are
    // bypassed, so the pins reset both domains directly and traffic runs on.
    test_mode = 1;
    random_traffic(100);
    qm_reset_assert();
    random_traffic(20);
    qm_reset_release();
    for (int q = 0; q < 4096; q++) if (cong_state[q]) congest(12'(q), 1);
    for (int k = 0; k < 800 && !qm_ready_seen; k++) random_traffic(1);
    if (!qm_ready_seen) model.error("qm_cong_ready never rose after a reset in test mode");
    marks_during = model.marks_seen;
    random_traffic(300);
    test_mode = 0;
    random_traffic(100);
    settle();
    check_counters();
    $display("qm reset in test mode: clear took %0d qm cycles, %0d marks after the resend", qm_clear_cycles,
             model.marks_seen - marks_during);
    if (qm_clear_cycles < 256 || qm_clear_cycles > 264)
      model.error($sformatf("bitmap clear in test mode took %0d qm_clk cycles", qm_clear_cycles));
    if (model.marks_seen == marks_during) model.error("no marking after the reset in test mode");

    // qm reset on an offered update, then with qm_clk stopped
    qm_reset_on_offer();
    qm_reset_clock_stopped();
    settle();
    check_counters();
    review("finding 8 (qm reset loses standing congestion): ready low through the clear, no marks, resend taken in the first cycle");
    review("finding 24 (qm_cong_ready in qm reset): ready low from the fall, offer at the edge not taken, qm_clk held or stopped, no marks");
  endtask

  task automatic check_status_ready(bit want, string when);
    bit [127:0] response;
    host_wait(OP_REG_READ, {8'h00, REG_STATUS}, 0, response);
    if (response[33] != want) model.error($sformatf("STATUS bit 1 reads %0d %s", response[33], when));
  endtask

  // MARKED_FRAMES of every port added up, once the counters are still
  task automatic read_marked_frames(output int total);
    int value;
    idle(16);
    total = 0;
    for (int p = 0; p < 4; p++) begin
      read_register(8'(p * 16 + REG_MARKED_FRAMES), value);
      total += value;
    end
  endtask

  // Power-up with qm_clk still and qm_rst_n low. The bitmaps hold whatever
  // the SRAMs woke up with, so every frame must stay unmarked, with the flag
  // at 0, until the qm side has run and finished its clear.
  task automatic qm_held_power_up();
    string phases[3] = '{"with qm_clk held", "with qm_clk running in reset", "during the bitmap clear"};
    int marked;
    int p;

    qm_clock_held = 1;
    idle(6);
    checking = 1;
    idle(2);
    core_reset_release();
    idle(4);
    wait_table_ready();
    configure_ports();
    for (int i = 0; i < 9; i++) begin
      p = (i % 3 == 2) ? 3 : i % 3;
      install(make_circuit(p, (p == 1) ? 3 + i % 2 : 2 + i % 3, 12'(random.next()), 12'(random.next()), 1, 1));
    end

    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 1) qm_clock_held = 0;
      if (phase == 2) qm_reset_release();
      random_traffic(60);
      settle();
      check_status_ready(0, phases[phase]);
    end
    read_marked_frames(marked);
    if (qm_ready_seen) model.error("bench: qm_cong_ready rose before the power-up checks ended");
    if (marked != 0) model.error($sformatf("%0d frames marked before the qm side left reset", marked));
    wait_qm_ready();
  endtask

  // The traffic manager offers an update at a qm_clk edge and qm_rst_n falls
  // 0.63 ns later. Ready must fall with the reset, so the next edge takes
  // nothing and the update stays offered until ready rises after the clear.
  task automatic qm_reset_on_offer();
    bit [11:0] queue = pool_queue(0);

    wait_congestion();
    if (!qm_ready_seen) model.error("bench: qm_cong_ready low before the offer");
    offer_queue = queue;
    offer_reset_request = 1;
    while (offer_reset_request) random_traffic(1);

    for (int q = 0; q < 4096; q++) if (cong_state[q]) congest(12'(q), 1);
    for (int k = 0; k < 800 && !qm_ready_seen; k++) random_traffic(1);
    random_traffic(200);
    $display("qm reset on an offer: edge at %0.3f ns, clear took %0d qm cycles, held update taken %0d cycle after ready",
             offer_edge_time, qm_clear_cycles, first_take_delay);
    if (qm_clear_cycles < 256 || qm_clear_cycles > 264)
      model.error($sformatf("bitmap clear after the reset on an offer took %0d qm_clk cycles", qm_clear_cycles));
    if (first_take_delay != 1) model.error($sformatf("held update taken %0d cycles after ready rose", first_take_delay));
  endtask

  // frames on congested circuits with both marks enabled, each sent whole
  task automatic send_marked(circuit hot[$], int count);
    circuit c;
    for (int i = 0; i < count; i++) begin
      c = hot[i % hot.size()];
      streams[c.port].push_frame(circuit_frame(c, 20, HDR_IPV4, 0, 0));
      drain(c.port);
    end
  endtask

  // qm_clk stops low and then qm_rst_n falls. With no edge to come, the flag
  // must fall with the reset itself, and frames presented from three core
  // cycles later are not marked.
  task automatic qm_reset_clock_stopped();
    circuit hot[$];
    bit [11:0] forward = 12'h7E1;
    bit [11:0] reverse = 12'h7F2;
    int marked_before;
    int marked_after;

    hot.push_back(fresh_circuit(0, 2, forward, reverse, 1, 1, 3'd5));
    hot.push_back(fresh_circuit(1, 3, forward, reverse, 1, 1, 3'd2));
    hot.push_back(fresh_circuit(3, 4, forward, reverse, 1, 1, 3'd0));
    foreach (hot[i]) install(hot[i]);
    congest(forward, 1);
    congest(reverse, 1);
    wait_congestion();
    settle();

    // marked while the flag is up
    send_all_marked(hot, 12, "before qm_clk stopped", marked_after);
    check_status_ready(1, "before qm_clk stopped");

    qm_clock_held = 1;
    while (qm_clk) idle(1);
    idle(2);
    marked_before = marked_after;
    qm_reset_assert();
    #0.05;
    if (qm_cong_ready) model.error("qm_cong_ready still high 0.05 ns after qm_rst_n fell with qm_clk stopped");
    idle(2);
    send_marked(hot, 24);
    check_status_ready(0, "with qm_clk stopped in qm reset");
    read_marked_frames(marked_after);
    if (marked_after != marked_before)
      model.error($sformatf("%0d frames marked with qm_clk stopped in qm reset",
                            (marked_after - marked_before) & 16'hFFFF));

    // clock back, release, and the traffic manager resends
    qm_clock_held = 0;
    idle(6);
    qm_reset_release();
    for (int k = 0; k < 800 && !qm_ready_seen; k++) random_traffic(1);
    if (!qm_ready_seen) model.error("qm_cong_ready never rose after the reset with qm_clk stopped");
    for (int q = 0; q < 4096; q++) if (cong_state[q]) congest(12'(q), 1);
    wait_congestion();
    settle();
    send_all_marked(hot, 12, "after the resend", marked_after);
  endtask

  // frames on congested circuits, each of which must be marked
  task automatic send_all_marked(circuit hot[$], int count, string when, output int marked_after);
    int marked_before;
    read_marked_frames(marked_before);
    send_marked(hot, count);
    read_marked_frames(marked_after);
    if (((marked_after - marked_before) & 16'hFFFF) != count)
      model.error($sformatf("%0d of %0d frames marked %s", (marked_after - marked_before) & 16'hFFFF, count, when));
  endtask

  // bitmap reads meeting writes on one row

  task automatic test_collision();
    circuit k0;
    circuit k3;
    bit [11:0] q;
    bit [11:0] neighbour;
    bit [11:0] q2;
    int p;
    int marks;

    standard_setup();
    q = pool[3];
    neighbour = {q[11:4], q[3:0] ^ 4'h1};
    q2 = pool[7];
    k0 = make_circuit(0, 2, q, q2, 1, 1);
    k3 = make_circuit(3, 4, q, q2, 1, 0);
    install(k0);
    install(k3);

    for (int i = 0; i < 320; i++) begin
      congest(q, i % 2);
      if (i % 3 == 0) congest(neighbour, i % 2);
      if (i % 4 == 1) congest(q2, i % 8 == 1);
    end
    for (int k = 0; k < 420; k++) begin
      p = (k % 3 == 0) ? 3 : 0;
      while (streams[p].items.size() < 40)
        streams[p].push_frame(circuit_frame((p == 0) ? k0 : k3, random.range(8, 24), HDR_IPV4, 0, 0));
      send(p);
    end
    wait_congestion();

    // settled values are exact again
    congest(q, 1);
    congest(q2, 1);
    wait_congestion();
    marks = model.marks_seen;
    for (int k = 0; k < 60; k++) begin
      p = (k % 2) ? 3 : 0;
      streams[p].push_frame(circuit_frame((p == 0) ? k0 : k3, 16, HDR_IPV4, 0, 0));
      send(p);
    end
    congest(q, 0);
    congest(q2, 0);
    wait_congestion();
    for (int k = 0; k < 60; k++) begin
      p = (k % 2) ? 3 : 0;
      streams[p].push_frame(circuit_frame((p == 0) ? k0 : k3, 16, HDR_IPV4, 0, 0));
      send(p);
    end
    settle();
    check_counters();
    $display("collision: %0d decisions allowed either mark, %0d of them marked", model.uncertain_marks,
             model.uncertain_marked);
    if (model.uncertain_marks == 0) model.error("no lookup met a bitmap write");
    review("finding 9 (bitmap collision): reads and writes on one row, either mark accepted, FCS checked against the mark written");
  endtask

  // ports at line rate, with overhead gaps

  task automatic test_linerate();
    int next_word[4];
    int p;
    bit [11:0] q;

    standard_setup();
    foreach (next_word[i]) next_word[i] = cycle + random.range(0, 6);
    for (int k = 0; k < 2000; k++) begin
      if (k % 50 == 0) begin
        q = pool[random.range(0, pool.size() - 1)];
        congest(q, !cong_state[q]);
      end
      p = -1;
      for (int i = 0; i < 4; i++) if (next_word[i] <= cycle && (p < 0 || next_word[i] < next_word[p])) p = i;
      if (p < 0) begin
        idle(1);
        continue;
      end
      feed(p);
      send(p);
      next_word[p] = cycle + random.range(4, 8) + (random.chance(4) ? 53 : 0);
    end
    settle();
    check_counters();
  endtask

  // scan_out tied low in operation, in test mode with scan_en low (capture),
  // and in shift, with scan_in random in every cycle. In shift the other
  // outputs are not judged: scan_en turns every clock gate on and disables the
  // SRAMs, which the plan leaves to the scan test.

  task automatic test_scan_tie();
    standard_setup();
    random_traffic(400);
    test_mode = 1;
    random_traffic(200);
    settle();
    test_mode = 0;
    idle(LATENCY + 2);
    check_counters();

    checking = 0;
    test_mode = 1;
    scan_en = 1;
    idle(900);
    for (int k = 0; k < 20; k++) begin
      scan_en = 0;
      idle(1);
      scan_en = 1;
      idle(30);
    end
    scan_en = 0;
    test_mode = 0;

    $display("scan tie: scan_out read at %0d edges and samples in %0d core cycles, %0d of them not 0",
             scan_tie_checks, cycle, scan_tie_nonzero);
    if (scan_tie_checks < 4 * cycle) model.error($sformatf("scan_out read only %0d times in %0d cycles", scan_tie_checks, cycle));
  endtask
endmodule
