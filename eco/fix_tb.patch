--- a/tb/pcl_model.sv
+++ b/tb/pcl_model.sv
@@ -363,6 +363,10 @@
       if (f.mode == 0 && f.legal && f.octet2_cycle >= 0 && cycle != f.octet2_cycle)
         f.late = (cycle - f.octet2_cycle) > SPLIT_WINDOW;
       if (!f.legal || clearing) return;
+
+      // link management on a two-octet address never hits, whatever the table holds
+      if (f.format == 0 && (f.ident == 23'd0 || f.ident == 23'd1023)) return;
+
       key = lookup_key(f.port, f.format, f.ident);
       for (int w = 0; w < 4; w++) begin
         e = table_ram[w][hash_row(key, w)];
--- a/tb/sorong_pcl_tb.sv
+++ b/tb/sorong_pcl_tb.sv
@@ -779,6 +779,9 @@
     // mode changes between two frames that meet in one word of port 2
     mode_change_in_word();
 
+    // link management on both lookup lanes
+    link_management_cases();
+
     // tags 5 to 7 and host words between line words
     dropped = new(5);
     for (int k = 0; k < 240; k++) begin
@@ -808,6 +811,7 @@
     review("finding 6 (host and tags 5 to 7): tag 5 to 7 and host words in traffic, per-port FRAMES and DROPPED_WORDS");
     review("finding 16 (illegal EA): EA=1 in octet 1 and EA=0 in octets 1 to 4 give a miss, no mark and HEADER_ERRORS");
     review("finding 25 (illegal address from lane 15): EA=1 in octet 1 from lane 15 behind two addresses, ports 0, 1 and 3, congested neighbour");
+    review("release 1.4 finding 15 (fix is not the production stepping): two-octet DLCI 0 and 1023 miss unmarked on both lookup lanes");
   endtask
 
   task automatic read_register(bit [7:0] address, output int value);
@@ -1028,6 +1032,171 @@
     if (circuits[$] == marked) void'(circuits.pop_back());
   endtask
 
+  // FRAMES, MISSES and MARKED_FRAMES of every line port, read once they are still
+  int frame_counters[4][3];
+
+  task automatic read_frame_counters();
+    bit [127:0] response;
+    idle(16);
+    for (int p = 0; p < 4; p++) begin
+      for (int k = 0; k < 3; k++) begin
+        host_wait(OP_REG_READ, 16'(p * 16 + REG_FRAMES + k), 0, response);
+        frame_counters[p][k] = int'(response[47:32]);
+      end
+    end
+  endtask
+
+  // a circuit on one DLCI or type, the only valid entry with its key
+  task automatic install_ident(circuit c, bit [22:0] ident);
+    bit [26:0] key;
+    bit [63:0] held;
+    c.ident = ident;
+    key = circuit_key(c);
+    for (int w = 0; w < 4; w++) begin
+      held = model.table_ram[w][hash_row(key, w)];
+      if (held[63] && held[62:36] == key) host(OP_TABLE_WRITE, {5'b0, 2'(w), hash_row(key, w)}, 64'h0);
+    end
+    install(c);
+    if (circuits[$] != c) model.error($sformatf("bench: no free way for port %0d ident %0h", c.port, ident));
+  endtask
+
+  function automatic bit link_management_circuit(circuit c);
+    return c.octets == 2 && (c.ident == 23'd0 || c.ident == 23'd1023);
+  endfunction
+
+  // one frame of a directed case, counted as the port's counters must count it
+  task automatic push_counted(circuit c, int length, header_kind_t kind, bit [1:0] preset, ref int want[4][3]);
+    streams[c.port].push_frame(circuit_frame(c, length, kind, 0, preset));
+    want[c.port][0]++;
+    if (link_management_circuit(c)) want[c.port][1]++;
+    else if (c.octets != 0) want[c.port][2]++;
+  endtask
+
+  // Two-octet DLCI 0 and 1023 miss even with an entry whose queues are
+  // congested and whose marking is enabled. Their neighbours, three- and
+  // four-octet addresses with the same DLCIs and Cisco-HDLC types with the
+  // same low key bits still hit and, except Cisco-HDLC, are marked. Every
+  // pair of a port's circuits shares one word, so each is looked up on both
+  // lookup lanes. The DLCIs one bit away from 0 and 1023 catch a detection
+  // that misses a key bit.
+  task automatic link_management_cases();
+    bit [11:0] forward = pool_queue(1);
+    bit [11:0] reverse = pool_queue(1);
+    int octets_list[8] = '{2, 2, 2, 2, 3, 3, 4, 4};
+    bit [22:0] idents[8] = '{23'd0, 23'd1023, 23'd1, 23'd1022, 23'd0, 23'd1023, 23'd0, 23'd1023};
+    bit [22:0] types[4] = '{23'h0000, 23'h03FF, 23'h0800, 23'hFFFF};
+    string names[3] = '{"FRAMES", "MISSES", "MARKED_FRAMES"};
+    circuit set[4][$];
+    circuit near[4][$];
+    circuit c;
+    bit [26:0] key;
+    bit [63:0] entry;
+    bit [127:0] response;
+    int way;
+    int counts_before[4][3];
+    int want[4][3];
+
+    settle();
+    congest(forward, 1);
+    congest(reverse, 1);
+    wait_congestion();
+
+    // ports 0 and 3 every format, port 1 three and four octets, port 2 Cisco-HDLC
+    for (int p = 0; p < 4; p++) begin
+      for (int i = 0; i < 8; i++) begin
+        if (p == 1 && octets_list[i] == 2) continue;
+        if (p == 2 && i >= 4) break;
+        c = make_circuit(p, (p == 2) ? 0 : octets_list[i], forward, reverse, 1, 1);
+        install_ident(c, (p == 2) ? types[i] : idents[i]);
+        set[p].push_back(c);
+      end
+    end
+    for (int p = 0; p < 4; p += 3) begin
+      for (int k = 1; k < 10; k++) begin
+        c = make_circuit(p, 2, forward, reverse, 1, 1);
+        install_ident(c, 23'(1 << k));
+        near[p].push_back(c);
+        c = make_circuit(p, 2, forward, reverse, 1, 1);
+        install_ident(c, 23'(1023 ^ (1 << k)));
+        near[p].push_back(c);
+      end
+    end
+    idle(2);
+
+    // a DLCI 0 entry is written and read like any other
+    c = set[0][0];
+    key = circuit_key(c);
+    way = -1;
+    for (int w = 0; w < 4; w++) begin
+      entry = model.table_ram[w][hash_row(key, w)];
+      if (entry[63] && entry[62:36] == key) way = w;
+    end
+    c.service_class = c.service_class ^ 3'd7;
+    entry = table_entry(key, c.forward, c.reverse, 1, 1, c.service_class);
+    host(OP_TABLE_WRITE, {5'b0, 2'(way), hash_row(key, way)}, entry);
+    host_wait(OP_TABLE_READ, {5'b0, 2'(way), hash_row(key, way)}, 0, response);
+    if (way < 0 || response[95:32] != entry) model.error("link management: DLCI 0 entry did not read back as written");
+
+    read_frame_counters();
+    counts_before = frame_counters;
+
+    // every ordered pair in one word, the second address on lookup lane 1
+    for (int p = 0; p < 4; p++) begin
+      foreach (set[p][a]) begin
+        foreach (set[p][b]) begin
+          streams[p].align(0);
+          push_counted(set[p][a], 8, HDR_IPV4, 2'b00, want);
+          push_counted(set[p][b], 8, HDR_IPV4, 2'b00, want);
+        end
+      end
+      drain(p);
+    end
+
+    // neighbours of 0 and 1023 beside DLCI 0 or 1023 in one word, on each lookup lane
+    for (int p = 0; p < 4; p += 3) begin
+      for (int second = 0; second < 2; second++) begin
+        foreach (near[p][i]) begin
+          streams[p].align(0);
+          push_counted(second ? set[p][i % 2] : near[p][i], 8, HDR_IPV4, 2'b00, want);
+          push_counted(second ? near[p][i] : set[p][i % 2], 8, HDR_IPV4, 2'b00, want);
+        end
+      end
+      drain(p);
+    end
+
+    // longer frames with FECN and BECN already set, and a two-octet address split over two words
+    for (int p = 0; p < 4; p += 3) begin
+      for (int i = 0; i < 4; i++) push_counted(set[p][i % 2], 40, HDR_SNAP, 2'(i), want);
+      streams[p].align(15);
+      push_counted(set[p][1], 40, HDR_IPV4, 2'b00, want);
+      drain(p);
+    end
+
+    // a link-management key with bad parity is not looked up, so it is no parity error
+    c = make_circuit(1, 2, forward, reverse, 1, 1);
+    c.ident = 23'd1023;
+    key = circuit_key(c);
+    way = free_way(key);
+    entry = table_entry(key, c.forward, c.reverse, 1, 1, 3'd6);
+    entry[0] = ~entry[0];
+    if (way >= 0) host(OP_TABLE_WRITE, {5'b0, 2'(way), hash_row(key, way)}, entry);
+    idle(2);
+    push_counted(c, 30, HDR_IPV4, 2'b00, want);
+    drain(1);
+    if (way >= 0) host(OP_TABLE_WRITE, {5'b0, 2'(way), hash_row(key, way)}, 64'h0);
+
+    read_frame_counters();
+    for (int p = 0; p < 4; p++) begin
+      for (int k = 0; k < 3; k++) begin
+        if (((frame_counters[p][k] - counts_before[p][k]) & 16'hFFFF) != want[p][k])
+          model.error($sformatf("link management: port %0d %s rose by %0d, expected %0d", p, names[k],
+                                (frame_counters[p][k] - counts_before[p][k]) & 16'hFFFF, want[p][k]));
+      end
+    end
+    $display("link management: FRAMES, MISSES and MARKED_FRAMES rose by %0d %0d %0d on port 0 and %0d %0d %0d on port 3",
+             want[0][0], want[0][1], want[0][2], want[3][0], want[3][1], want[3][2]);
+  endtask
+
   // marking and FCS correction
 
   task automatic fcs_sweep(int p, circuit marked[$], bit spaced, bit bad_fcs);
