// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 256;
  localparam int SPARE = 64;

  logic              core_clk = 1'b0;
  logic              qm_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode, resets held inactive, functional inputs quiet
  sorong_pcl dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .in_valid(1'b0),
    .in_port(3'd0),
    .in_data(128'd0),
    .in_lane_valid(16'd0),
    .in_sof(16'd0),
    .in_eof(16'd0),
    .in_fcs_next(2'd0),
    .out_valid(),
    .out_port(),
    .out_data(),
    .out_lane_valid(),
    .out_sof(),
    .out_eof(),
    .desc0_valid(),
    .desc0_port(),
    .desc0_queue(),
    .desc0_class(),
    .desc0_miss(),
    .desc1_valid(),
    .desc1_port(),
    .desc1_queue(),
    .desc1_class(),
    .desc1_miss(),
    .qm_clk(qm_clk),
    .qm_rst_n(1'b1),
    .qm_cong_valid(1'b0),
    .qm_cong_ready(),
    .qm_cong_queue(12'd0),
    .qm_cong_set(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cell models used by the chains, tried alone first
  logic latch_d = 1'b0;
  logic latch_gate_n = 1'b1;
  logic latch_reset_n = 1'b1;
  wire  latch_q;
  logic gate_clk = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_scan = 1'b0;
  wire  gated_clk;

  sg13g2_dllrq_1 u_latch (
    .D(latch_d),
    .GATE_N(latch_gate_n),
    .RESET_B(latch_reset_n),
    .Q(latch_q)
  );

  sg13g2_slgcp_1 u_gate (
    .CLK(gate_clk),
    .GATE(gate_enable),
    .SCE(gate_scan),
    .GCLK(gated_clk)
  );

  int model_errors = 0;

  task automatic expect_model(input string what, input logic seen, input logic wanted);
    if (seen !== wanted) begin
      $display("scan-shift: FAIL, cell model: %s gives %b, not %b", what, seen, wanted);
      model_errors++;
    end
  endtask

  task automatic check_models();
    latch_d = 1'b1;
    latch_gate_n = 1'b0;
    #1 expect_model("sg13g2_dllrq_1 open", latch_q, 1'b1);
    latch_gate_n = 1'b1;
    latch_d = 1'b0;
    #1 expect_model("sg13g2_dllrq_1 closed", latch_q, 1'b1);
    latch_gate_n = 1'b0;
    #1 expect_model("sg13g2_dllrq_1 open again", latch_q, 1'b0);
    latch_d = 1'b1;
    latch_reset_n = 1'b0;
    #1 expect_model("sg13g2_dllrq_1 in reset", latch_q, 1'b0);
    latch_reset_n = 1'b1;

    #1 gate_clk = 1'b1;
    #1 expect_model("sg13g2_slgcp_1 disabled", gated_clk, 1'b0);
    gate_clk = 1'b0;
    gate_scan = 1'b1;
    #1 gate_clk = 1'b1;
    #1 expect_model("sg13g2_slgcp_1 by SCE", gated_clk, 1'b1);
    gate_scan = 1'b0;
    #1 expect_model("sg13g2_slgcp_1 holding its enable", gated_clk, 1'b1);
    gate_clk = 1'b0;
    gate_enable = 1'b1;
    #1 gate_clk = 1'b1;
    #1 expect_model("sg13g2_slgcp_1 by GATE", gated_clk, 1'b1);
    gate_clk = 1'b0;
    #1 expect_model("sg13g2_slgcp_1 low clock", gated_clk, 1'b0);
  endtask

  // One 40 ns shift cycle. qm_clk rises skew ns after core_clk, which the
  // lockup latches must absorb in either direction.
  task automatic cycle(input int skew);
    fork
      begin
        #10 core_clk = 1'b1;
        #20 core_clk = 1'b0;
      end
      begin
        #(10 + skew) qm_clk = 1'b1;
        #20 qm_clk = 1'b0;
      end
    join
    #(10 - (skew > 0 ? skew : 0));
  endtask

  int length[CHAINS];
  int longest = 0;
  int failures = 0;
  string results[CHAINS];

  // Fill every chain with its own random bits, drawn afresh for every bit of
  // every chain, and expect them back after exactly the chain's length
  task automatic shift(input int skew, input string label);
    int total;
    logic [CHAINS-1:0] sent[];
    logic [CHAINS-1:0] seen[];

    total = longest + CHECKED + SPARE;
    sent = new[total];
    seen = new[total];
    for (int t = 0; t < total; t++) begin
      sent[t] = CHAINS'($urandom);
      seen[t] = scan_out;
      scan_in = sent[t];
      cycle(skew);
    end

    for (int c = 0; c < CHAINS; c++) begin
      bit good;
      int found;
      good = 1'b1;
      for (int k = 0; k < CHECKED; k++) begin
        if (seen[length[c] + k][c] !== sent[k][c]) begin
          good = 1'b0;
        end
      end
      if (good) begin
        results[c] = {results[c], $sformatf(", %s ok", label)};
        continue;
      end

      failures++;
      found = -1;
      for (int offset = 1; offset + CHECKED <= total && found < 0; offset++) begin
        bit match;
        match = 1'b1;
        for (int k = 0; k < CHECKED && match; k++) begin
          if (seen[offset + k][c] !== sent[k][c]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = offset;
        end
      end
      if (found < 0) begin
        results[c] = {results[c], $sformatf(", %s BAD (pattern not returned)", label)};
      end else begin
        results[c] = {results[c], $sformatf(", %s BAD (returned after %0d cycles)", label, found)};
      end
    end
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("scan-shift: FAIL, no length given for chain %0d", c);
        $fatal(1);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    void'($urandom(20261));
    check_models();
    if (model_errors != 0) begin
      $display("scan-shift: FAIL, %0d cell model errors", model_errors);
      $fatal(1);
    end

    shift(0, "in phase");
    shift(8, "qm_clk 8 ns late");
    shift(-8, "qm_clk 8 ns early");

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan-shift: chain %0d length %0d%s", c, length[c], results[c]);
    end
    if (failures != 0) begin
      $display("scan-shift: FAIL, %0d of %0d chain shifts bad", failures, 3 * CHAINS);
      $fatal(1);
    end
    $display("scan-shift: passed, %0d chains in three clock phasings", CHAINS);
    $finish;
  end

endmodule
