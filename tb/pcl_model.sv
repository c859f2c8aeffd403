// Reference model of Sorong-PCL at its ports, and the scoreboard that uses it
package pcl_model_pkg;
  import pcl_frames_pkg::*;

  localparam int HEADER_BYTES = 14;
  localparam int SPLIT_WINDOW = 3;
  localparam int LATENCY = 13;
  localparam real NEVER = 1.0e15;

  // what the scoreboard expects in a byte lane
  localparam int ROLE_PLAIN = 0;
  localparam int ROLE_OCTET2 = 1;
  localparam int ROLE_FCS = 2;
  localparam int ROLE_FCS_LOOSE = 3;
  localparam int ROLE_EMPTIED = 4;

  // possible values of a decision: bit 0 for 0, bit 1 for 1
  localparam bit [1:0] ONLY_0 = 2'b01;
  localparam bit [1:0] ONLY_1 = 2'b10;
  localparam bit [1:0] EITHER = 2'b11;

  function automatic bit [8:0] rotl9(bit [8:0] x, int places);
    bit [8:0] y = x;
    repeat (places) y = {y[7:0], y[8]};
    return y;
  endfunction

  function automatic bit [8:0] hash_row(bit [26:0] key, int way);
    int a[4] = '{0, 3, 6, 8};
    int b[4] = '{1, 5, 2, 4};
    int c[4] = '{2, 7, 8, 1};
    bit [8:0] d[4] = '{9'h000, 9'h0F3, 9'h12D, 9'h1B6};
    return rotl9(key[8:0], a[way]) ^ rotl9(key[17:9], b[way]) ^ rotl9(key[26:18], c[way]) ^ d[way];
  endfunction

  function automatic bit [26:0] lookup_key(int port, int format, bit [22:0] ident);
    return {2'(port), 2'(format), ident};
  endfunction

  // the output word, with fcs_next always 0, and both descriptor channels
  typedef struct packed {
    word_t      word;
    bit [1:0]   desc_valid;
    bit [3:0]   desc_port;
    bit [23:0]  desc_queue;
    bit [5:0]   desc_class;
    bit [1:0]   desc_miss;
  } observed_t;

  class frame_rec;
    int id = -1;
    int epoch;
    int port;
    int mode;
    octets_t bytes;
    int start_cycle;
    bit address_done;
    bit legal;
    int address_length;
    int format;
    bit [22:0] ident;
    int octet2_cycle = -1;
    bit [7:0] octet2_in;
    int lookup_cycle = -1;
    real lookup_time;
    bit late;
    bit late_listed;
    bit clearing;
    bit hit;
    bit [63:0] entry;
    bit window_done;
    int window_lane;
    bit [11:0] queue;
    bit [2:0] service_class;
    bit miss;
    bit header_error;
    bit mark_resolved;
    bit [7:0] delta;
  endclass

  class expect_word;
    int cycle_in;
    int due;
    bit host;
    int host_tag;
    word_t word;
    bit [127:0] dont_care;
    int role[16];
    int fcs_index[16];
    int fcs_start[16];
    frame_rec lane_frame[16];
    frame_rec desc[$];
    frame_rec late_frames[$];
    bit counter_check;
    int counter_low;
    int counter_high;
  endclass

  // one congestion change, or a bitmap clear (queue -1), in effect between start and finish
  class cong_event;
    real start;
    real finish;
    int queue;
    bit value;
  endclass

  class pcl_model;
    real core_period;
    real qm_period;
    int now;
    int errors;
    string run_name;

    // state written only through the ports
    bit [63:0] table_ram[4][512];
    bit [31:0] port_config[4];
    int counter_low[256];
    int counter_high[256];
    bit clearing;
    bit clear_ending;
    bit in_reset;
    int accept_from;
    int epoch;

    // per line port
    bit in_frame[4];
    frame_rec open_frame[4];
    bit dropping[4];
    int fcs_expect[4];
    frame_rec fcs_frame[4];

    // congestion side
    cong_event row_events[256][$];
    cong_event clears[$];
    real flag_time[$];
    real core_release_time[$];

    // scoreboard
    expect_word expected[$];
    bit [127:0] host_response[int];
    int frame_count;
    int host_count;
    int peak_lookups;
    int latency_min;
    int latency_max;
    int words_checked;
    int descriptors_checked;
    int marks_seen;
    int uncertain_marks;
    int uncertain_marked;

    // buffer manager at the output
    bit bm_open[4];
    int bm_frame[4];
    int bm_desc_cycle[4][$];
    int bm_desc_frame[4][$];
    int bm_complete[4];
    int bm_discarded[4];
    int bm_dropped_desc[4];

    function new(real core_period, real qm_period, string run_name);
      this.core_period = core_period;
      this.qm_period = qm_period;
      this.run_name = run_name;
      latency_min = 1 << 30;
      latency_max = -1;
      clear_core_state();
      foreach (bm_frame[p]) bm_frame[p] = -1;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 40) $display("ERROR %s cycle %0d: %s", run_name, now, text);
    endfunction

    // counters

    function int counter_address(int port, int offset);
      return port * 16 + offset;
    endfunction

    function void count(int address, int low = 1, int high = 1);
      counter_low[address] += low;
      counter_high[address] += high;
    endfunction

    function bit register_readable(bit [7:0] address);
      if (address[7:4] < 4 && address[3:0] <= 6) return 1;
      return address >= 8'h40 && address <= 8'h43;
    endfunction

    // flag and bitmap, with the cycles in which the block may see either value

    function bit [1:0] flag_possible(real t, real early, real late);
      int last = -1;
      foreach (flag_time[i]) begin
        if (flag_time[i] >= t - early && flag_time[i] <= t + late) return EITHER;
        if (flag_time[i] < t - early) last = i;
      end
      foreach (core_release_time[i]) begin
        if (core_release_time[i] >= t - early - 3.0 * core_period && core_release_time[i] <= t + late) return EITHER;
      end
      // transitions alternate, starting low at power-up with a rise
      if (last < 0) return ONLY_0;
      return (last % 2 == 1) ? ONLY_0 : ONLY_1;
    endfunction

    function bit [1:0] bitmap_possible(int queue, real t);
      real read_low = t + 3.0 * core_period;
      real read_high = t + 8.0 * core_period;
      bit value = 0;
      real value_time = -1.0;
      bit unknown = 0;
      cong_event events[$] = {clears, row_events[queue >> 4]};

      // clears come first, so a change taken at the same time as a clear stands
      foreach (events[i]) begin
        if (events[i].finish > read_low) begin
          if (events[i].start <= read_high) unknown = 1;
        end else if ((events[i].queue < 0 || events[i].queue == queue) && events[i].start >= value_time) begin
          value = events[i].value;
          value_time = events[i].start;
        end
      end
      if (unknown) return EITHER;
      return value ? ONLY_1 : ONLY_0;
    endfunction

    // index {fecn, becn} of every mark the block may write
    function bit [3:0] mark_options(frame_rec f, bit ignore_late);
      bit [1:0] flag;
      bit [1:0] forward;
      bit [1:0] reverse;
      bit [3:0] options = 0;
      if (f.mode != 0 || !f.address_done || !f.legal || !f.hit || f.clearing) return 4'b0001;
      if (f.late && !ignore_late) return 4'b0001;
      flag = flag_possible(f.lookup_time, 4.0 * core_period, 9.0 * core_period);
      forward = f.entry[11] ? bitmap_possible(int'(f.entry[35:24]), f.lookup_time) : ONLY_0;
      reverse = f.entry[10] ? bitmap_possible(int'(f.entry[23:12]), f.lookup_time) : ONLY_0;
      for (int a = 0; a < 2; a++) begin
        for (int b = 0; b < 2; b++) begin
          for (int c = 0; c < 2; c++) begin
            if (flag[a] && forward[b] && reverse[c]) options[(a & b) * 2 + (a & c)] = 1;
          end
        end
      end
      return options;
    endfunction

    // congestion side events, called by the testbench on qm_clk

    function void cong_taken(int queue, bit value, real edge_time);
      cong_event e = new();
      e.start = edge_time;
      e.finish = edge_time + 2.0 * qm_period;
      e.queue = queue;
      e.value = value;
      row_events[queue >> 4].push_back(e);
    endfunction

    function void qm_reset_assert(real t);
      cong_event e = new();
      e.start = t;
      e.finish = NEVER;
      e.queue = -1;
      clears.push_back(e);
      if (flag_time.size() % 2 == 1) flag_time.push_back(t);
    endfunction

    function void qm_ready_rise(real t);
      if (clears.size() > 0 && clears[$].finish == NEVER) clears[$].finish = t;
      if (flag_time.size() % 2 == 0) flag_time.push_back(t);
    endfunction

    // core reset

    // what a core reset clears, also the state at power-up
    function void clear_core_state();
      in_reset = 1;
      clearing = 1;
      for (int w = 0; w < 4; w++) for (int r = 0; r < 512; r++) table_ram[w][r] = '0;
      for (int a = 0; a < 256; a++) begin
        counter_low[a] = 0;
        counter_high[a] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        port_config[p] = 0;
        in_frame[p] = 0;
        open_frame[p] = null;
        dropping[p] = 1;
        fcs_expect[p] = 0;
        fcs_frame[p] = null;
      end
    endfunction

    function void core_reset_assert(int cycle);
      expected.delete();
      epoch++;
      clear_core_state();
    endfunction

    function void core_reset_release(int cycle, real t);
      in_reset = 0;
      accept_from = cycle + 2;
      core_release_time.push_back(t);
    endfunction

    function void table_clear_seen();
      clearing = 0;
    endfunction

    // input side

    function void process_word(int cycle, real sample_time, word_t w);
      now = cycle;
      if (in_reset || cycle < accept_from || !w.valid) return;
      if (w.port >= 5) begin
        count(int'(REG_DROPPED_WORDS));
        return;
      end
      if (w.port == 4) process_host(cycle, sample_time, w);
      else process_line(cycle, sample_time, w);
    endfunction

    function expect_word new_word(int cycle, word_t w);
      expect_word e = new();
      e.cycle_in = cycle;
      e.due = cycle + LATENCY;
      e.word = w;
      e.word.fcs_next = 0;
      e.host_tag = -1;
      return e;
    endfunction

    function bit recognized(frame_rec f);
      int seen = (f.bytes.size() < HEADER_BYTES) ? f.bytes.size() : HEADER_BYTES;
      int k;
      bit [7:0] nlpid;
      if (f.mode == 1) return (f.bytes[0] == 8'h0F || f.bytes[0] == 8'h8F) && f.bytes[1] == 8'h00;
      if (!f.legal) return 0;
      k = f.address_length;
      if (k >= seen || f.bytes[k] != 8'h03) return 0;
      k++;
      if (k >= seen) return 0;
      if (f.bytes[k] == 8'h00) k++;
      if (k >= seen) return 0;
      nlpid = f.bytes[k];
      k++;
      if (nlpid == 8'hCC || nlpid == 8'h8E) return 1;
      if (nlpid != 8'h80 || k + 2 >= seen) return 0;
      if (f.bytes[k] != 8'h00) return 0;
      return (f.bytes[k+1] == 8'h00 && f.bytes[k+2] == 8'h00) || (f.bytes[k+1] == 8'h80 && f.bytes[k+2] == 8'hC2);
    endfunction

    function void lookup(frame_rec f, int cycle, real sample_time);
      bit [26:0] key;
      bit [63:0] e;
      f.address_done = 1;
      f.lookup_cycle = cycle;
      f.lookup_time = sample_time;
      f.clearing = clearing;
      f.hit = 0;
      if (f.mode == 0 && f.legal && f.octet2_cycle >= 0 && cycle != f.octet2_cycle)
        f.late = (cycle - f.octet2_cycle) > SPLIT_WINDOW;
      if (!f.legal || clearing) return;
      key = lookup_key(f.port, f.format, f.ident);
      for (int w = 0; w < 4; w++) begin
        e = table_ram[w][hash_row(key, w)];
        if (e[63] && e[62:36] == key) begin
          if (^e) count(int'(REG_PARITY_ERRORS));
          else if (!f.hit) begin
            f.hit = 1;
            f.entry = e;
          end
        end
      end
    endfunction

    // returns 1 when the address completes with this byte
    function int parse_byte(frame_rec f, int cycle, real sample_time);
      int pos = f.bytes.size();
      bit [7:0] b = f.bytes[pos-1];
      if (f.address_done) return 0;
      if (f.mode == 1) begin
        if (pos != 4) return 0;
        f.legal = 1;
        f.format = 3;
        f.ident = {7'b0, f.bytes[2], f.bytes[3]};
        lookup(f, cycle, sample_time);
        return 1;
      end
      if (b[0] || pos == 4) begin
        f.legal = b[0] && pos >= 2;
        f.address_length = pos;
        case (pos)
          2: begin
            f.format = 0;
            f.ident = {13'b0, f.bytes[0][7:2], f.bytes[1][7:4]};
          end
          3: begin
            f.format = 1;
            f.ident = {7'b0, f.bytes[0][7:2], f.bytes[1][7:4], f.bytes[2][7:2]};
          end
          default: begin
            f.format = 2;
            f.ident = {f.bytes[0][7:2], f.bytes[1][7:4], f.bytes[2][7:1], f.bytes[3][7:2]};
          end
        endcase
        lookup(f, cycle, sample_time);
        return 1;
      end
      return 0;
    endfunction

    function void window_complete(frame_rec f, expect_word e, int lane);
      bit [31:0] config_word = port_config[f.port];
      f.window_done = 1;
      f.window_lane = lane;
      if (f.hit) begin
        f.queue = f.entry[35:24];
        f.service_class = f.entry[9:7];
        f.miss = 0;
      end else begin
        f.queue = config_word[27:16];
        f.service_class = config_word[6:4];
        f.miss = 1;
      end
      f.header_error = !recognized(f);
      e.desc.push_back(f);
      count(counter_address(f.port, REG_FRAMES));
      if (f.miss) count(counter_address(f.port, REG_MISSES));
      if (f.header_error) count(counter_address(f.port, REG_HEADER_ERRORS));
    endfunction

    function void process_line(int cycle, real sample_time, word_t w);
      int p = w.port;
      expect_word e = new_word(cycle, w);
      int first = 0;
      int lookups = 0;
      int carried = fcs_expect[p];
      frame_rec carried_frame = fcs_frame[p];
      frame_rec f;
      int pos;
      int fcs_first;
      bit mismatch;

      // after a core reset, wait for this port's next start
      if (dropping[p]) begin
        first = -1;
        for (int i = 0; i < 16; i++) begin
          if (first < 0 && w.lane_valid[i] && w.sof[i]) first = i;
        end
        if (first < 0) return;
        for (int i = 0; i < first; i++) begin
          e.word.lane_valid[i] = 0;
          e.word.sof[i] = 0;
          e.word.eof[i] = 0;
          e.role[i] = ROLE_EMPTIED;
        end
        dropping[p] = 0;
        in_frame[p] = 0;
        carried = 0;
      end
      fcs_expect[p] = 0;
      fcs_frame[p] = null;

      for (int i = first; i < 16; i++) begin
        if (!w.lane_valid[i]) continue;
        if (w.sof[i]) begin
          if (in_frame[p]) error($sformatf("bench: port %0d start inside an open frame", p));
          f = new();
          f.id = frame_count++;
          f.epoch = epoch;
          f.port = p;
          f.mode = int'(port_config[p][0]);
          f.start_cycle = cycle;
          f.mark_resolved = (f.mode == 1);
          open_frame[p] = f;
          in_frame[p] = 1;
        end
        if (!in_frame[p]) begin
          error($sformatf("bench: port %0d byte outside a frame in lane %0d", p, i));
          continue;
        end
        f = open_frame[p];
        f.bytes.push_back(w.data[8*i+:8]);
        pos = f.bytes.size();
        e.lane_frame[i] = f;
        if (pos == 2 && f.mode == 0) begin
          e.role[i] = ROLE_OCTET2;
          f.octet2_cycle = cycle;
          f.octet2_in = w.data[8*i+:8];
        end
        lookups += parse_byte(f, cycle, sample_time);
        if (f.late && !f.late_listed) begin
          f.late_listed = 1;
          e.late_frames.push_back(f);
        end
        if (!f.window_done && pos == HEADER_BYTES) window_complete(f, e, i);

        if (w.eof[i]) begin
          if (!f.address_done) error($sformatf("bench: port %0d frame of %0d bytes", p, pos));
          if (!f.window_done) window_complete(f, e, i);
          fcs_first = pos - 3;
          mismatch = 0;
          if (carried > 0 && carried_frame == f && i != carried - 1) begin
            mismatch = 1;
            count(counter_address(p, REG_FCS_NEXT_ERRORS));
          end
          for (int k = 0; k <= i; k++) begin
            if (e.lane_frame[k] == f && e.role[k] != ROLE_OCTET2) begin
              int at = pos - (i - k);
              if (at >= fcs_first) begin
                e.role[k] = mismatch ? ROLE_FCS_LOOSE : ROLE_FCS;
                e.fcs_index[k] = at - fcs_first;
                e.fcs_start[k] = fcs_first;
              end
            end
          end
          in_frame[p] = 0;
          open_frame[p] = null;
        end
      end

      // the end mark did not come where in_fcs_next said
      if (carried > 0 && in_frame[p] && open_frame[p] == carried_frame)
        count(counter_address(p, REG_FCS_NEXT_ERRORS));

      // FCS that straddles into the port's next word
      if (in_frame[p] && w.fcs_next != 0) begin
        int held = 4 - int'(w.fcs_next);
        f = open_frame[p];
        pos = f.bytes.size();
        fcs_first = pos - held + 1;
        for (int k = 16 - held; k < 16; k++) begin
          e.role[k] = ROLE_FCS;
          e.fcs_index[k] = k - (16 - held);
          e.fcs_start[k] = fcs_first;
        end
        fcs_expect[p] = int'(w.fcs_next);
        fcs_frame[p] = f;
      end

      if (lookups > peak_lookups) peak_lookups = lookups;
      expected.push_back(e);
    endfunction

    function void process_host(int cycle, real sample_time, word_t w);
      expect_word e = new_word(cycle, w);
      bit [7:0] opcode = w.data[7:0];
      bit [15:0] address = w.data[31:16];
      bit [63:0] payload = w.data[95:32];
      bit [7:0] status = ST_OK;
      bit format_ok;
      bit [1:0] flag;

      e.host = 1;
      e.host_tag = host_count++;
      format_ok = w.lane_valid == 16'hFFFF && (w.sof == 16'h0000 || w.sof == 16'h0001) &&
                  (w.eof == 16'h0000 || w.eof == 16'h8000);
      if (!format_ok) begin
        status = ST_ERROR;
      end else begin
        case (opcode)
          OP_NOP: if (address != 0) status = ST_ERROR;
          OP_TABLE_WRITE, OP_TABLE_READ: begin
            if (address[15:11] != 0) begin
              status = ST_ERROR;
            end else if (clearing && clear_ending && opcode == OP_TABLE_READ) begin
              // the clear may end in this cycle, and a cleared entry reads as the zeros sent
              status = ST_BUSY;
              e.dont_care[9] = 1;
              if (table_ram[address[10:9]][address[8:0]] != 0) error("bench: clear probe on a written entry");
            end else if (clearing) begin
              if (clear_ending) error("bench: table write while the end of the clear is unknown");
              status = ST_BUSY;
            end
            else if (opcode == OP_TABLE_WRITE) table_ram[address[10:9]][address[8:0]] = payload;
            else e.word.data[95:32] = table_ram[address[10:9]][address[8:0]];
          end
          OP_REG_WRITE: begin
            if (address[15:8] != 0 || !register_readable(address[7:0]) || address[7:0] == REG_STATUS) begin
              status = ST_ERROR;
            end else if (address[7:0] < 8'h40 && address[3:0] == REG_PORT_CFG) begin
              port_config[address[5:4]] = payload[31:0] & 32'h0FFF_0071;
            end else begin
              counter_low[address[7:0]] = int'(payload[15:0]);
              counter_high[address[7:0]] = int'(payload[15:0]);
            end
          end
          OP_REG_READ: begin
            if (address[15:8] != 0 || !register_readable(address[7:0])) begin
              status = ST_ERROR;
            end else begin
              e.word.data[95:32] = '0;
              if (address[7:0] == REG_STATUS) begin
                if (!clearing) e.word.data[32] = 0;
                else if (cycle < accept_from + 480) e.word.data[32] = 1;
                else e.dont_care[32] = 1;
                flag = flag_possible(sample_time, 4.0 * core_period, 13.0 * core_period);
                e.word.data[33] = flag == ONLY_1;
                e.dont_care[33] = flag == EITHER;
              end else if (address[7:0] < 8'h40 && address[3:0] == REG_PORT_CFG) begin
                e.word.data[63:32] = port_config[address[5:4]];
              end else begin
                e.counter_check = 1;
                e.counter_low = counter_low[address[7:0]];
                e.counter_high = counter_high[address[7:0]];
                e.dont_care[47:32] = '1;
              end
            end
          end
          default: status = ST_ERROR;
        endcase
      end
      if (status == ST_ERROR) count(int'(REG_HOST_ERRORS));
      e.word.data[15:8] = status;
      expected.push_back(e);
    endfunction

    // output side

    function void resolve_octet2(frame_rec f, bit [7:0] seen);
      bit [3:0] options = mark_options(f, 0);
      bit found = 0;
      int low = 1;
      int high = 0;
      bit [7:0] value;
      string allowed = "";
      for (int i = 0; i < 4; i++) begin
        if (!options[i]) continue;
        value = f.octet2_in | (i[1] ? 8'h08 : 8'h00) | (i[0] ? 8'h04 : 8'h00);
        allowed = {allowed, $sformatf(" %02h", value)};
        if (value == seen) begin
          found = 1;
          if ((i != 0) < low) low = (i != 0);
          if ((i != 0) > high) high = (i != 0);
        end
      end
      if (options != 4'b0001 && options != 4'b0010 && options != 4'b0100 && options != 4'b1000) begin
        uncertain_marks++;
        if (seen != f.octet2_in) uncertain_marked++;
      end
      if (!found) begin
        error($sformatf("port %0d frame %0d octet 2 is %02h, expected one of%s (hit %0d late %0d)",
                        f.port, f.id, seen, allowed, f.hit, f.late));
        f.delta = 0;
        low = 0;
        high = 0;
      end else begin
        f.delta = seen ^ f.octet2_in;
      end
      if (high > 0) marks_seen++;
      f.mark_resolved = 1;
      if (f.epoch == epoch) count(counter_address(f.port, REG_MARKED_FRAMES), low, high);
    endfunction

    function void resolve_late(frame_rec f);
      bit [3:0] options = mark_options(f, 1);
      int low = options[0] ? 0 : 1;
      int high = (options[3:1] != 0) ? 1 : 0;
      if (f.epoch == epoch) count(counter_address(f.port, REG_LATE_MARKS), low, high);
    endfunction

    function void buffer_manager(int cycle, expect_word e, observed_t o);
      int p = e.word.port;
      foreach (e.desc[k]) begin
        bm_desc_cycle[p].push_back(cycle);
        bm_desc_frame[p].push_back(e.desc[k].id);
      end
      for (int i = 0; i < 16; i++) begin
        if (!o.word.lane_valid[i] || e.lane_frame[i] == null) continue;
        if (o.word.sof[i]) begin
          if (bm_open[p]) begin
            bm_discarded[p]++;
            while (bm_desc_cycle[p].size() > 0 && bm_desc_cycle[p][0] < cycle) begin
              void'(bm_desc_cycle[p].pop_front());
              void'(bm_desc_frame[p].pop_front());
              bm_dropped_desc[p]++;
            end
          end
          bm_open[p] = 1;
          bm_frame[p] = e.lane_frame[i].id;
        end
        if (o.word.eof[i]) begin
          if (!bm_open[p]) begin
            error($sformatf("buffer manager: port %0d end without a start", p));
          end else if (bm_desc_frame[p].size() == 0) begin
            error($sformatf("buffer manager: port %0d frame %0d complete with no descriptor", p, bm_frame[p]));
          end else begin
            if (bm_desc_frame[p][0] != bm_frame[p])
              error($sformatf("buffer manager: port %0d frame %0d paired with the descriptor of frame %0d",
                              p, bm_frame[p], bm_desc_frame[p][0]));
            void'(bm_desc_cycle[p].pop_front());
            void'(bm_desc_frame[p].pop_front());
            bm_complete[p]++;
          end
          bm_open[p] = 0;
        end
      end
    endfunction

    function void compare(int cycle, expect_word e, observed_t o);
      bit [7:0] seen;
      bit [7:0] want;
      bit [31:0] correction;
      frame_rec f;
      int latency = cycle - e.cycle_in;

      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (e.due != cycle) error($sformatf("word presented in cycle %0d left after %0d cycles", e.cycle_in, latency));
      if (o.word.port != e.word.port) error($sformatf("out_port %0d, expected %0d", o.word.port, e.word.port));
      if ({o.word.lane_valid, o.word.sof, o.word.eof} != {e.word.lane_valid, e.word.sof, e.word.eof})
        error($sformatf("port %0d lanes valid %04h sof %04h eof %04h, expected %04h %04h %04h", e.word.port,
                        o.word.lane_valid, o.word.sof, o.word.eof, e.word.lane_valid, e.word.sof, e.word.eof));

      if (e.host) begin
        if (((o.word.data ^ e.word.data) & ~e.dont_care) != 0)
          error($sformatf("host response %032h, expected %032h", o.word.data, e.word.data));
        if (e.counter_check) begin
          int value = int'(o.word.data[47:32]);
          if (((value - e.counter_low) & 16'hFFFF) > ((e.counter_high - e.counter_low) & 16'hFFFF))
            error($sformatf("register %02h reads %0d, expected %0d to %0d", e.word.data[23:16], value,
                            e.counter_low & 16'hFFFF, e.counter_high & 16'hFFFF));
        end
        host_response[e.host_tag] = o.word.data;
        words_checked++;
        return;
      end

      for (int i = 0; i < 16; i++) begin
        seen = o.word.data[8*i+:8];
        want = e.word.data[8*i+:8];
        f = e.lane_frame[i];
        case (e.role[i])
          ROLE_EMPTIED: continue;
          ROLE_OCTET2: begin
            resolve_octet2(f, seen);
            continue;
          end
          ROLE_FCS, ROLE_FCS_LOOSE: begin
            if (!f.mark_resolved) error($sformatf("bench: port %0d FCS before octet 2", e.word.port));
            if (e.role[i] == ROLE_FCS_LOOSE && f.delta != 0) continue;
            correction = crc_difference(f.delta, e.fcs_start[i] - 3);
            want ^= correction[8*e.fcs_index[i]+:8];
          end
          default: ;
        endcase
        if (seen != want)
          error($sformatf("port %0d lane %0d is %02h, expected %02h (word of cycle %0d, role %0d)",
                          e.word.port, i, seen, want, e.cycle_in, e.role[i]));
      end
      foreach (e.late_frames[k]) resolve_late(e.late_frames[k]);
      buffer_manager(cycle, e, o);
      words_checked++;
    endfunction

    function void check_descriptors(expect_word e, observed_t o);
      frame_rec f;
      for (int ch = 0; ch < 2; ch++) begin
        bit want = 0;
        if (e != null) want = ch < e.desc.size();
        if (o.desc_valid[ch] != want) begin
          if (want)
            error($sformatf("desc%0d_valid 0, expected the descriptor of port %0d frame %0d (address word %0d, window word %0d lane %0d)",
                            ch, e.desc[ch].port, e.desc[ch].id, e.desc[ch].lookup_cycle, e.cycle_in, e.desc[ch].window_lane));
          else
            error($sformatf("desc%0d_valid 1, expected 0", ch));
          continue;
        end
        if (!want) begin
          if (o.desc_port[2*ch+:2] != 0 || o.desc_queue[12*ch+:12] != 0 || o.desc_class[3*ch+:3] != 0 ||
              o.desc_miss[ch] != 0)
            error($sformatf("desc%0d fields not 0 while not valid", ch));
          continue;
        end
        f = e.desc[ch];
        descriptors_checked++;
        if (o.desc_port[2*ch+:2] != 2'(f.port) || o.desc_queue[12*ch+:12] != f.queue ||
            o.desc_class[3*ch+:3] != f.service_class || o.desc_miss[ch] != f.miss)
          error($sformatf("desc%0d port %0d queue %03h class %0d miss %0d, expected frame %0d: %0d %03h %0d %0d",
                          ch, o.desc_port[2*ch+:2], o.desc_queue[12*ch+:12], o.desc_class[3*ch+:3],
                          o.desc_miss[ch], f.id, f.port, f.queue, f.service_class, f.miss));
      end
    endfunction

    function void check_cycle(int cycle, observed_t o);
      expect_word e = null;
      now = cycle;
      if (o.word.valid) begin
        if (expected.size() == 0) begin
          error($sformatf("unexpected word on port %0d", o.word.port));
        end else begin
          e = expected.pop_front();
          compare(cycle, e, o);
        end
      end else begin
        if (o.word != '0) error("out_ fields not 0 while out_valid is 0");
        if (expected.size() > 0 && expected[0].due < cycle - 2) begin
          e = expected.pop_front();
          error($sformatf("word presented in cycle %0d on port %0d never left", e.cycle_in, e.word.port));
          e = null;
        end
      end
      check_descriptors(e, o);
    endfunction

  endclass

endpackage
