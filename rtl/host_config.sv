// Host configuration decodes the one command that each host word carries, answers it with a
// status and read data that rejoin the same word eleven cycles after it was presented, and
// holds the port registers and event counters. Table commands go to both lookup lanes in the
// host word's own slot. After a core reset it sweeps zeros through all 512 table rows and
// answers table commands BUSY until the sweep is done.
module host_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         host_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] host_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  host_lane_valid,
  input  logic [15:0]  host_sof,
  input  logic [15:0]  host_eof,
  output logic         table_write,
  output logic         table_read,
  output logic [1:0]   table_way,
  output logic [8:0]   table_row,
  output logic [63:0]  table_data,
  output logic         clear_write,
  output logic [8:0]   clear_row,
  output logic         table_busy,
  input  logic [63:0]  table_read_data,
  output logic         response_valid,
  output logic [7:0]   response_status,
  output logic         response_has_data,
  output logic [63:0]  response_data,
  output logic [3:0]   port_cisco,
  output logic [47:0]  default_queue,
  output logic [11:0]  default_class,
  input  logic         marking_enable,
  input  logic [7:0]   frame_events,
  input  logic [7:0]   miss_events,
  input  logic [7:0]   mark_events,
  input  logic [7:0]   late_mark_events,
  input  logic [7:0]   header_error_events,
  input  logic [7:0]   fcs_next_error_events,
  input  logic         dropped_word_event,
  input  logic [1:0]   parity_error_events
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  // host frame format
  logic in_frame_q;
  logic start_mark;
  logic end_mark;
  logic format_ok;

  assign start_mark = |(host_sof & host_lane_valid);
  assign end_mark = |(host_eof & host_lane_valid);
  assign format_ok = (&host_lane_valid) & (host_sof == {15'd0, ~in_frame_q}) & (host_eof[14:0] == 15'd0);

  // A broken frame resynchronizes on the next start mark, and any end mark closes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
    end else if (host_valid) begin
      in_frame_q <= ~end_mark & (start_mark | in_frame_q);
    end
  end

  // command decode
  logic [7:0]  opcode;
  logic [15:0] address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] register_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        port_register;
  logic        global_register;
  logic        status_register;
  logic        is_nop;
  logic        is_table_write;
  logic        is_table_read;
  logic        is_register_write;
  logic        is_register_read;
  logic        command_ok;
  logic        host_error;
  logic        do_table_write;
  logic        do_table_read;
  logic        do_register_write;
  logic        do_register_read;
  logic [1:0]  status;

  assign opcode = host_data[7:0];
  assign address = host_data[31:16];
  assign register_data = host_data[63:32];

  assign port_register = (address[15:6] == 10'd0) & ~address[3] & (address[2:0] != 3'd7);
  assign global_register = (address[15:2] == 14'h0010) & (address[1:0] != 2'd3);
  assign status_register = address == 16'h0043;

  assign is_nop = (opcode == 8'h00) & (address == 16'd0);
  assign is_table_write = (opcode == 8'h01) & (address[15:11] == 5'd0);
  assign is_table_read = (opcode == 8'h02) & (address[15:11] == 5'd0);
  assign is_register_write = (opcode == 8'h03) & (port_register | global_register);
  assign is_register_read = (opcode == 8'h04) & (port_register | global_register | status_register);
  assign command_ok = format_ok & (is_nop | is_table_write | is_table_read | is_register_write | is_register_read);

  assign host_error = host_valid & ~command_ok;
  assign do_table_write = host_valid & command_ok & is_table_write & ~table_busy;
  assign do_table_read = host_valid & command_ok & is_table_read & ~table_busy;
  assign do_register_write = host_valid & command_ok & is_register_write;
  assign do_register_read = host_valid & command_ok & is_register_read;

  always_comb begin
    if (!command_ok) begin
      status = STATUS_ERROR;
    end else if ((is_table_write | is_table_read) & table_busy) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_OK;
    end
  end

  // table requests to both lanes
  logic table_request_clk;

  clock_gate u_table_gate (
    .clk(clk),
    .enable(host_valid),
    .scan_en(scan_en),
    .gated_clk(table_request_clk)
  );

  always_ff @(posedge table_request_clk) begin
    table_way <= address[10:9];
    table_row <= address[8:0];
    table_data <= host_data[95:32];
  end

  always_ff @(posedge clk) begin
    table_write <= rst_n & do_table_write;
    table_read <= rst_n & do_table_read;
  end

  // table clear after reset
  logic clearing_q;
  logic clear_last;

  assign clear_last = clear_write & (&clear_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
    end else if (clear_last) begin
      clearing_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    clear_write <= rst_n & clearing_q & ~clear_last;
    if (!rst_n) begin
      clear_row <= 9'd0;
    end else if (clear_write) begin
      clear_row <= clear_row + 9'd1;
    end
  end

  assign table_busy = clearing_q;

  // port registers
  logic [3:0]  config_write;
  logic [3:0]  config_clk;
  logic [3:0]  port_mode;
  logic [2:0]  port_class [4];
  logic [11:0] port_queue [4];

  for (genvar p = 0; p < 4; p++) begin : gen_port_config
    assign config_write[p] = do_register_write & port_register & (address[5:4] == 2'(p)) & (address[2:0] == 3'd0);

    clock_gate u_config_gate (
      .clk(clk),
      .enable(config_write[p] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(config_clk[p])
    );

    logic        mode_q;
    logic [2:0]  class_q;
    logic [11:0] queue_q;

    always_ff @(posedge config_clk[p]) begin
      if (!rst_n) begin
        mode_q <= 1'b0;
        class_q <= 3'd0;
        queue_q <= 12'd0;
      end else begin
        mode_q <= register_data[0];
        class_q <= register_data[6:4];
        queue_q <= register_data[27:16];
      end
    end

    assign port_mode[p] = mode_q;
    assign port_class[p] = class_q;
    assign port_queue[p] = queue_q;

    assign port_cisco[p] = port_mode[p];
    assign default_class[3 * p + 2:3 * p] = port_class[p];
    assign default_queue[12 * p + 11:12 * p] = port_queue[p];
  end

  // per-port counters, kind k at register offset k + 1
  logic [1:0]  port_increment [4][6];
  logic [15:0] port_counter [4][6];

  // Counters hold their clock open in reset because the reset is synchronous.
  function automatic logic counter_enable(logic write, logic [1:0] increment, logic reset_n);
    return write | (|increment) | ~reset_n;
  endfunction

  function automatic logic [15:0] counter_next(logic [15:0] count, logic reset_n, logic write, logic [15:0] data, logic [1:0] increment);
    if (!reset_n) begin
      return 16'd0;
    end else if (write) begin
      return data;
    end
    return count + 16'(increment);
  endfunction

  for (genvar p = 0; p < 4; p++) begin : gen_port_counter
    assign port_increment[p][0] = frame_events[2 * p + 1:2 * p];
    assign port_increment[p][1] = miss_events[2 * p + 1:2 * p];
    assign port_increment[p][2] = mark_events[2 * p + 1:2 * p];
    assign port_increment[p][3] = late_mark_events[2 * p + 1:2 * p];
    assign port_increment[p][4] = header_error_events[2 * p + 1:2 * p];
    assign port_increment[p][5] = fcs_next_error_events[2 * p + 1:2 * p];

    for (genvar k = 0; k < 6; k++) begin : gen_kind
      logic        counter_write;
      logic        counter_clk;
      logic [15:0] count_q;

      assign counter_write = do_register_write & port_register & (address[5:4] == 2'(p)) & (address[2:0] == 3'(k + 1));

      clock_gate u_counter_gate (
        .clk(clk),
        .enable(counter_enable(counter_write, port_increment[p][k], rst_n)),
        .scan_en(scan_en),
        .gated_clk(counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        count_q <= counter_next(count_q, rst_n, counter_write, register_data[15:0], port_increment[p][k]);
      end

      assign port_counter[p][k] = count_q;
    end
  end

  // DROPPED_WORDS, PARITY_ERRORS and HOST_ERRORS
  logic [1:0]  global_increment [3];
  logic [15:0] global_counter [3];

  assign global_increment[0] = {1'b0, dropped_word_event};
  assign global_increment[1] = parity_error_events;
  assign global_increment[2] = {1'b0, host_error};

  for (genvar g = 0; g < 3; g++) begin : gen_global_counter
    logic        counter_write;
    logic        counter_clk;
    logic [15:0] count_q;

    assign counter_write = do_register_write & global_register & (address[1:0] == 2'(g));

    clock_gate u_counter_gate (
      .clk(clk),
      .enable(counter_enable(counter_write, global_increment[g], rst_n)),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      count_q <= counter_next(count_q, rst_n, counter_write, register_data[15:0], global_increment[g]);
    end

    assign global_counter[g] = count_q;
  end

  // response control, stages 3 to 5
  logic       response_valid_s3;
  logic [1:0] status_s3;
  logic       register_read_s3;
  logic       response_valid_s4;
  logic [1:0] status_s4;
  logic       table_read_s4;
  logic       register_read_s4;
  logic       response_valid_s5;
  logic [1:0] status_s5;
  logic       table_read_s5;
  logic       register_read_s5;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] register_address_s3;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    response_valid_s3 <= rst_n & host_valid;
    status_s3 <= status;
    register_read_s3 <= rst_n & do_register_read;
    register_address_s3 <= address[7:0];
    response_valid_s4 <= rst_n & response_valid_s3;
    status_s4 <= status_s3;
    table_read_s4 <= rst_n & table_read;
    register_read_s4 <= rst_n & register_read_s3;
    response_valid_s5 <= rst_n & response_valid_s4;
    status_s5 <= status_s4;
    table_read_s5 <= rst_n & table_read_s4;
    register_read_s5 <= rst_n & register_read_s4;
  end

  // register read in cycle n + 3
  // A write by the next host word lands at the end of this cycle, so the read keeps
  // command order. The value then waits two cycles for the table read data.
  logic [1:0]  read_port;
  logic [2:0]  read_offset;
  logic [2:0]  read_kind;
  logic [31:0] register_value;
  logic        value_clk;
  logic [31:0] register_value_s4;
  logic [31:0] register_value_s5;

  assign read_port = register_address_s3[5:4];
  assign read_offset = register_address_s3[2:0];
  assign read_kind = read_offset - 3'd1;

  always_comb begin
    if (register_address_s3[6]) begin
      if (register_address_s3[1:0] == 2'd3) begin
        register_value = {30'd0, marking_enable, table_busy};
      end else begin
        register_value = {16'd0, global_counter[register_address_s3[1:0]]};
      end
    end else if (read_offset == 3'd0) begin
      register_value = {4'd0, port_queue[read_port], 9'd0, port_class[read_port], 3'd0, port_mode[read_port]};
    end else begin
      register_value = {16'd0, port_counter[read_port][read_kind]};
    end
  end

  clock_gate u_value_gate (
    .clk(clk),
    .enable(register_read_s3 | register_read_s4),
    .scan_en(scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    register_value_s4 <= register_value;
    register_value_s5 <= register_value_s4;
  end

  // response transport, stages 6 to 11
  logic        pipe_valid [6];
  logic [1:0]  pipe_status [6];
  logic        pipe_has_data [6];
  logic [63:0] pipe_data [6];
  logic        load_valid [6];
  logic [1:0]  load_status [6];
  logic        load_has_data [6];
  logic [63:0] load_data [6];

  assign load_valid[0] = response_valid_s5;
  assign load_status[0] = status_s5;
  assign load_has_data[0] = table_read_s5 | register_read_s5;
  assign load_data[0] = table_read_s5 ? table_read_data : {32'd0, register_value_s5};

  for (genvar i = 1; i < 6; i++) begin : gen_response_link
    assign load_valid[i] = pipe_valid[i - 1];
    assign load_status[i] = pipe_status[i - 1];
    assign load_has_data[i] = pipe_has_data[i - 1];
    assign load_data[i] = pipe_data[i - 1];
  end

  for (genvar i = 0; i < 6; i++) begin : gen_response_stage
    logic        data_clk;
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
      pipe_valid[i] <= rst_n & load_valid[i];
      pipe_status[i] <= load_status[i];
      pipe_has_data[i] <= rst_n & load_has_data[i];
    end

    clock_gate u_data_gate (
      .clk(clk),
      .enable(load_has_data[i]),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= load_data[i];
    end

    assign pipe_data[i] = data_q;
  end

  assign response_valid = pipe_valid[5];
  assign response_status = {6'b100000, pipe_status[5]};
  assign response_has_data = pipe_has_data[5];
  assign response_data = pipe_data[5];

endmodule
