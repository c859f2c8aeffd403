// Congestion bitmap copy: written on qm_clk through port A, read on core_clk through port B
module bitmap_ram (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [15:0] write_mask,
  input  logic [15:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  output logic [15:0] read_data
);

  logic write_memory_enable;
  logic read_memory_enable;

  // both ports off in scan shift
  assign write_memory_enable = write_enable & ~scan_en;
  assign read_memory_enable = read_enable & ~scan_en;

  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (
    .A_CLK(write_clk),
    .A_MEN(write_memory_enable),
    .A_WEN(1'b1),
    .A_REN(1'b0),
    .A_ADDR(write_row),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0),
    .B_CLK(read_clk),
    .B_MEN(read_memory_enable),
    .B_WEN(1'b0),
    .B_REN(1'b1),
    .B_ADDR(read_row),
    .B_DIN(16'd0),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM(16'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(16'd0),
    .B_BIST_BM(16'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
