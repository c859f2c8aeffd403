// Congestion updates from the traffic manager, on qm_clk. After reset the four bitmap copies
// are swept to zero, one row per cycle, and only then are updates taken and the ready flag
// raised. Each update becomes a one-bit masked write of the queue's row.
module cong_update (
  input  logic        qm_clk,
  input  logic        rst_n,
  input  logic        qm_cong_valid,
  input  logic [11:0] qm_cong_queue,
  input  logic        qm_cong_set,
  output logic        qm_cong_ready,
  output logic        bitmap_write,
  output logic [7:0]  bitmap_row,
  output logic [15:0] bitmap_mask,
  output logic [15:0] bitmap_data,
  output logic        bitmap_ready
);

  logic        ready_q;
  logic        taken;
  logic        sweep_last;
  logic [15:0] queue_bit;

  assign taken = qm_cong_valid & ready_q;
  assign sweep_last = ~ready_q & bitmap_write & (&bitmap_row);
  assign queue_bit = 16'd1 << qm_cong_queue[3:0];

  // Ready after the sweep. The flag is cleared as the synchronized reset
  // asserts, so that qm_cong_ready is low while qm_rst_n is low, also with
  // qm_clk stopped.
  always_ff @(posedge qm_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_q | sweep_last;
    end
  end

  assign qm_cong_ready = ready_q;
  assign bitmap_ready = ready_q;

  // bitmap port A, cleared synchronously to keep reset off the SRAM pins
  always_ff @(posedge qm_clk) begin
    bitmap_write <= rst_n & ((~ready_q & ~sweep_last) | taken);
    if (!rst_n) begin
      bitmap_row <= 8'd0;
      bitmap_mask <= 16'hFFFF;
      bitmap_data <= 16'd0;
    end else if (!ready_q) begin
      bitmap_row <= bitmap_row + 8'(bitmap_write);
      bitmap_mask <= 16'hFFFF;
      bitmap_data <= 16'd0;
    end else if (taken) begin
      bitmap_row <= qm_cong_queue[11:4];
      bitmap_mask <= queue_bit;
      bitmap_data <= {16{qm_cong_set}} & queue_bit;
    end
  end

endmodule
