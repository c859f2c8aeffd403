// Word delay with a clock gate per stage, opened only for a valid word
module delay_line #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH:0]            valid_stage;
  logic [DEPTH:0][WIDTH-1:0] data_stage;

  assign valid_stage[0] = valid_in;
  assign data_stage[0] = data_in;

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(valid_stage[s]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_stage[s+1] <= 1'b0;
      end else begin
        valid_stage[s+1] <= valid_stage[s];
      end
    end

    always_ff @(posedge gated_clk) begin
      data_stage[s+1] <= data_stage[s];
    end
  end

  assign valid_out = valid_stage[DEPTH];
  assign data_out = data_stage[DEPTH];

endmodule
