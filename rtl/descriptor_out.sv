// Descriptor channels. At stage 8 each header window that completed in the word
// takes its lookup result from a lane, or from the port's result register when
// its address completed in an earlier word, and misses take the port defaults.
// The descriptors then follow their word to the pins.
module descriptor_out
  import pcl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // side band and lookup results, stage 8
  input  logic              side_valid,
  input  side_t             side,
  input  logic [1:0]        result_valid,
  input  logic [1:0]        result_hit,
  input  logic [1:0][11:0]  result_queue,
  input  logic [1:0][2:0]   result_class,

  // port defaults
  input  logic [3:0][11:0]  default_queue,
  input  logic [3:0][2:0]   default_class,

  // pins
  output logic              desc0_valid,
  output logic [1:0]        desc0_port,
  output logic [11:0]       desc0_queue,
  output logic [2:0]        desc0_class,
  output logic              desc0_miss,
  output logic              desc1_valid,
  output logic [1:0]        desc1_port,
  output logic [11:0]       desc1_queue,
  output logic [2:0]        desc1_class,
  output logic              desc1_miss,

  // events, stage 8
  output logic [3:0]        frame_port,
  output logic [1:0]        frame_count,
  output logic [1:0]        miss_count
);

  localparam int WIDTH = 2 * 19;

  logic [3:0]        port_hit;
  logic [3:0][11:0]  port_queue;
  logic [3:0][2:0]   port_class;

  logic [1:0]        channel_valid;
  logic [1:0]        channel_hit;
  logic [1:0][11:0]  channel_queue;
  logic [1:0][2:0]   channel_class;
  logic [1:0][18:0]  channel_fields;
  logic              delayed_valid;
  logic [1:0][18:0]  delayed_fields;
  logic              latest_valid;
  logic              latest_lane;

  // result of the latest address of each port
  assign latest_valid = side_valid && side.line && |(side.lookup_valid & result_valid);
  assign latest_lane = side.lookup_valid[1] && result_valid[1];

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic write;
    logic gated_clk;

    assign write = latest_valid && side.port == 2'(p);

    clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic        hit_q;
    logic [11:0] queue_q;
    logic [2:0]  class_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        hit_q <= 1'b0;
        queue_q <= 12'd0;
        class_q <= 3'd0;
      end else begin
        hit_q <= result_hit[latest_lane];
        queue_q <= result_queue[latest_lane];
        class_q <= result_class[latest_lane];
      end
    end

    assign port_hit[p] = hit_q;
    assign port_queue[p] = queue_q;
    assign port_class[p] = class_q;
  end

  // channel assembly
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic       hit;
      logic [11:0] queue;
      logic [2:0]  class_value;
      case (side.desc_source[k])
        RESULT_LANE0: begin
          hit = result_hit[0];
          queue = result_queue[0];
          class_value = result_class[0];
        end
        RESULT_LANE1: begin
          hit = result_hit[1];
          queue = result_queue[1];
          class_value = result_class[1];
        end
        default: begin
          hit = port_hit[side.port];
          queue = port_queue[side.port];
          class_value = port_class[side.port];
        end
      endcase
      channel_valid[k] = side_valid && side.line && side.desc_valid[k];
      channel_hit[k] = hit;
      channel_queue[k] = hit ? queue : default_queue[side.port];
      channel_class[k] = hit ? class_value : default_class[side.port];
      channel_fields[k] = {channel_valid[k], side.port, channel_queue[k], channel_class[k], !hit};
    end
  end

  // counters
  assign frame_count = 2'(channel_valid[0]) + 2'(channel_valid[1]);
  assign miss_count = 2'(channel_valid[0] && !channel_hit[0]) + 2'(channel_valid[1] && !channel_hit[1]);

  always_comb begin
    frame_port = '0;
    if (channel_valid[0]) begin
      frame_port[side.port] = 1'b1;
    end
  end

  // stages 8 to 11
  delay_line #(
    .WIDTH(WIDTH),
    .DEPTH(4)
  ) u_delay (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .valid_in(channel_valid[0]),
    .data_in(channel_fields),
    .valid_out(delayed_valid),
    .data_out(delayed_fields)
  );

  // stage 12 pin registers, zero when idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc0_valid <= 1'b0;
      desc0_port <= 2'd0;
      desc0_queue <= 12'd0;
      desc0_class <= 3'd0;
      desc0_miss <= 1'b0;
      desc1_valid <= 1'b0;
      desc1_port <= 2'd0;
      desc1_queue <= 12'd0;
      desc1_class <= 3'd0;
      desc1_miss <= 1'b0;
    end else begin
      {desc0_valid, desc0_port, desc0_queue, desc0_class, desc0_miss} <= delayed_valid ? delayed_fields[0] : 19'd0;
      {desc1_valid, desc1_port, desc1_queue, desc1_class, desc1_miss} <= (delayed_valid && delayed_fields[1][18]) ? delayed_fields[1] : 19'd0;
    end
  end

endmodule
