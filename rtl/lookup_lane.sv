// A lookup lane hashes each key four ways and reads one bucket in each of its four table banks.
// The lowest valid way whose key matches and whose parity is good hits, and its forward and
// reverse queues address the two congestion bitmaps, whose bits decide FECN and BECN.
// The table clear and host accesses use the bank pins in the same slot as a lookup, the clear
// first, and a lookup that meets either is forced to miss.
module lookup_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        key_valid,
  input  logic [26:0] key,
  input  logic        key_legal,
  input  logic        key_markable,
  input  logic        host_write,
  input  logic        host_read,
  input  logic [1:0]  host_way,
  input  logic [8:0]  host_row,
  input  logic [63:0] host_data,
  output logic [63:0] host_read_data,
  input  logic        clear_write,
  input  logic [8:0]  clear_row,
  input  logic        table_busy,
  input  logic        marking_enable,
  input  logic        qm_clk,
  input  logic        bitmap_write,
  input  logic [7:0]  bitmap_row,
  input  logic [15:0] bitmap_mask,
  input  logic [15:0] bitmap_data,
  output logic        result_valid,
  output logic        result_hit,
  output logic [11:0] result_queue,
  output logic [2:0]  result_class,
  output logic        result_fecn,
  output logic        result_becn,
  output logic        parity_error
);

  // bucket hash
  function automatic logic [8:0] rotate_left(input logic [8:0] value, input int places);
    logic [8:0] rotated;
    rotated = (value << places) | (value >> (9 - places));
    return rotated;
  endfunction

  function automatic logic [8:0] bucket_row(input int way, input logic [26:0] lookup_key);
    logic [8:0] k0;
    logic [8:0] k1;
    logic [8:0] k2;
    logic [8:0] row;
    k0 = lookup_key[8:0];
    k1 = lookup_key[17:9];
    k2 = lookup_key[26:18];
    case (way)
      0: row = rotate_left(k0, 0) ^ rotate_left(k1, 1) ^ rotate_left(k2, 2);
      1: row = rotate_left(k0, 3) ^ rotate_left(k1, 5) ^ rotate_left(k2, 7) ^ 9'h0F3;
      2: row = rotate_left(k0, 6) ^ rotate_left(k1, 2) ^ rotate_left(k2, 8) ^ 9'h12D;
      default: row = rotate_left(k0, 8) ^ rotate_left(k1, 4) ^ rotate_left(k2, 1) ^ 9'h1B6;
    endcase
    return row;
  endfunction

  // stage 3: slot arbitration onto the bank pins
  logic        host_access;
  logic        probe;
  logic [3:0]  host_bank;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [8:0]  bank_address [4];
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [4];

  assign host_access = host_write | host_read;
  assign probe = key_valid & key_legal & ~table_busy & ~clear_write & ~host_access;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      host_bank[w] = host_access & (host_way == 2'(w));
      bank_enable[w] = clear_write | host_bank[w] | probe;
      bank_write[w] = clear_write | (host_write & host_bank[w]);
      if (clear_write) begin
        bank_address[w] = clear_row;
      end else if (host_access) begin
        bank_address[w] = host_row;
      end else begin
        bank_address[w] = bucket_row(w, key);
      end
    end
  end

  assign bank_write_data = clear_write ? 64'd0 : host_data;

  table_bank u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0])
  );

  table_bank u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1])
  );

  table_bank u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2])
  );

  table_bank u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3])
  );

  // stage 4 control
  // The lane is cleared synchronously by the synchronized reset. Its flops feed the bitmap
  // enables, so an asynchronous clear could move those pins inside their setup window.
  logic        valid_s4;
  logic        probe_s4;
  logic        markable_s4;
  logic [26:0] key_s4;
  logic [1:0]  host_way_s4;
  logic [3:0]  bank_read_s4;

  always_ff @(posedge clk) begin
    valid_s4 <= rst_n & key_valid;
    probe_s4 <= rst_n & probe;
    bank_read_s4 <= {4{rst_n}} & bank_enable & ~bank_write;
    markable_s4 <= key_markable;
    key_s4 <= key;
    host_way_s4 <= host_way;
  end

  // stage 4 read registers at the bank pins
  logic [3:0]  read_clk;
  logic [63:0] entry0_q;
  logic [63:0] entry1_q;
  logic [63:0] entry2_q;
  logic [63:0] entry3_q;
  logic [63:0] entry [4];

  clock_gate u_read_gate0 (
    .clk(clk),
    .enable(bank_read_s4[0]),
    .scan_en(scan_en),
    .gated_clk(read_clk[0])
  );

  clock_gate u_read_gate1 (
    .clk(clk),
    .enable(bank_read_s4[1]),
    .scan_en(scan_en),
    .gated_clk(read_clk[1])
  );

  clock_gate u_read_gate2 (
    .clk(clk),
    .enable(bank_read_s4[2]),
    .scan_en(scan_en),
    .gated_clk(read_clk[2])
  );

  clock_gate u_read_gate3 (
    .clk(clk),
    .enable(bank_read_s4[3]),
    .scan_en(scan_en),
    .gated_clk(read_clk[3])
  );

  always_ff @(posedge read_clk[0]) begin
    entry0_q <= bank_read_data[0];
  end

  always_ff @(posedge read_clk[1]) begin
    entry1_q <= bank_read_data[1];
  end

  always_ff @(posedge read_clk[2]) begin
    entry2_q <= bank_read_data[2];
  end

  always_ff @(posedge read_clk[3]) begin
    entry3_q <= bank_read_data[3];
  end

  assign entry[0] = entry0_q;
  assign entry[1] = entry1_q;
  assign entry[2] = entry2_q;
  assign entry[3] = entry3_q;

  // stage 5 control
  logic        valid_s5;
  logic        probe_s5;
  logic        markable_s5;
  logic [26:0] key_s5;
  logic [1:0]  host_way_s5;

  always_ff @(posedge clk) begin
    valid_s5 <= rst_n & valid_s4;
    probe_s5 <= rst_n & probe_s4;
    markable_s5 <= markable_s4;
    key_s5 <= key_s4;
    host_way_s5 <= host_way_s4;
  end

  assign host_read_data = entry[host_way_s5];

  // stage 5: compare, parity and way select
  logic [3:0]  key_match;
  logic [3:0]  parity_good;
  logic [3:0]  way_hit;
  logic [3:0]  way_select;
  logic [63:0] selected;
  logic        hit;
  logic        forward_read;
  logic        reverse_read;
  logic        parity_fault;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      key_match[w] = entry[w][62:36] == key_s5;
      parity_good[w] = ~^entry[w];
      way_hit[w] = probe_s5 & entry[w][63] & key_match[w] & parity_good[w];
    end
  end

  // lowest way wins
  assign way_select[0] = way_hit[0];
  assign way_select[1] = way_hit[1] & ~way_hit[0];
  assign way_select[2] = way_hit[2] & ~|way_hit[1:0];
  assign way_select[3] = way_hit[3] & ~|way_hit[2:0];

  always_comb begin
    selected = 64'd0;
    for (int w = 0; w < 4; w++) begin
      selected = selected | ({64{way_select[w]}} & entry[w]);
    end
  end

  assign hit = |way_hit;
  assign forward_read = hit & markable_s5 & selected[11];
  assign reverse_read = hit & markable_s5 & selected[10];
  assign parity_fault = probe_s5 & |(key_match & ~parity_good);

  // stage 5 bitmap reads, forward queue row in bits 35:28, reverse in 23:16
  logic [15:0] forward_bitmap_data;
  logic [15:0] reverse_bitmap_data;

  bitmap_ram u_bitmap_fwd (
    .scan_en(scan_en),
    .write_clk(qm_clk),
    .write_enable(bitmap_write),
    .write_row(bitmap_row),
    .write_mask(bitmap_mask),
    .write_data(bitmap_data),
    .read_clk(clk),
    .read_enable(forward_read),
    .read_row(selected[35:28]),
    .read_data(forward_bitmap_data)
  );

  bitmap_ram u_bitmap_rev (
    .scan_en(scan_en),
    .write_clk(qm_clk),
    .write_enable(bitmap_write),
    .write_row(bitmap_row),
    .write_mask(bitmap_mask),
    .write_data(bitmap_data),
    .read_clk(clk),
    .read_enable(reverse_read),
    .read_row(selected[23:16]),
    .read_data(reverse_bitmap_data)
  );

  // stage 6 registers
  logic        valid_s6;
  logic        hit_s6;
  logic [11:0] queue_s6;
  logic [2:0]  class_s6;
  logic [3:0]  forward_bit_s6;
  logic [3:0]  reverse_bit_s6;
  logic        forward_read_s6;
  logic        reverse_read_s6;

  always_ff @(posedge clk) begin
    valid_s6 <= rst_n & valid_s5;
    hit_s6 <= rst_n & hit;
    queue_s6 <= selected[35:24];
    class_s6 <= selected[9:7];
    forward_bit_s6 <= selected[27:24];
    reverse_bit_s6 <= selected[15:12];
    forward_read_s6 <= rst_n & forward_read;
    reverse_read_s6 <= rst_n & reverse_read;
  end

  always_ff @(posedge clk) begin
    parity_error <= rst_n & parity_fault;
  end

  // stage 6 bitmap capture at the bitmap pins
  logic        forward_capture_clk;
  logic        reverse_capture_clk;
  logic [15:0] forward_bits;
  logic [15:0] reverse_bits;

  clock_gate u_forward_gate (
    .clk(clk),
    .enable(forward_read_s6),
    .scan_en(scan_en),
    .gated_clk(forward_capture_clk)
  );

  clock_gate u_reverse_gate (
    .clk(clk),
    .enable(reverse_read_s6),
    .scan_en(scan_en),
    .gated_clk(reverse_capture_clk)
  );

  always_ff @(posedge forward_capture_clk) begin
    forward_bits <= forward_bitmap_data;
  end

  always_ff @(posedge reverse_capture_clk) begin
    reverse_bits <= reverse_bitmap_data;
  end

  logic        valid_s7;
  logic        hit_s7;
  logic [11:0] queue_s7;
  logic [2:0]  class_s7;
  logic [3:0]  forward_bit_s7;
  logic [3:0]  reverse_bit_s7;
  logic        forward_read_s7;
  logic        reverse_read_s7;

  always_ff @(posedge clk) begin
    valid_s7 <= rst_n & valid_s6;
    hit_s7 <= rst_n & hit_s6;
    queue_s7 <= queue_s6;
    class_s7 <= class_s6;
    forward_bit_s7 <= forward_bit_s6;
    reverse_bit_s7 <= reverse_bit_s6;
    forward_read_s7 <= rst_n & forward_read_s6;
    reverse_read_s7 <= rst_n & reverse_read_s6;
  end

  // stage 7: bit select and mark decision
  logic forward_congested;
  logic reverse_congested;

  assign forward_congested = forward_read_s7 & forward_bits[forward_bit_s7];
  assign reverse_congested = reverse_read_s7 & reverse_bits[reverse_bit_s7];

  always_ff @(posedge clk) begin
    result_valid <= rst_n & valid_s7;
    result_hit <= rst_n & hit_s7;
    result_queue <= {12{rst_n & hit_s7}} & queue_s7;
    result_class <= {3{rst_n & hit_s7}} & class_s7;
    result_fecn <= rst_n & forward_congested & marking_enable;
    result_becn <= rst_n & reverse_congested & marking_enable;
  end

endmodule
