diff --git a/tb/mud_tb.sv b/tb/mud_tb.sv
index 2372088..b9d2758 100644
--- a/tb/mud_tb.sv
+++ b/tb/mud_tb.sv
@@ -760,6 +760,7 @@ module mud_tb;
     pace = 112 / mud_pkg::LANES;
     gram_first = 0;
     gram_skew = '{0, 6, 120, 130};
+    layer_off = 3;
     queue_slots(11, 32, 16, 0);
     slots[6].gram_after = 32;
     slots[8].gram_after = 32;
@@ -975,6 +976,7 @@ module mud_tb;
     int index;
     int lagging;
     watchdog = 90000;
+    layer_off = 6;
     queue_slots(4, 48, 16, 1);
 
     // slot 0: a corrupt kind field, a lost low half, a lost high half, a stale repeat
@@ -1087,6 +1089,79 @@ module mud_tb;
     check_counters();
   endtask
 
+  // layer-active bits and the clip, in lone REs and then in saturating traffic
+  task automatic run_layers();
+    int index;
+    watchdog = 150000;
+    for (int s = 0; s < 5; s++)
+      void'(new_slot(s == 0 ? 16 : 48, 16));
+
+    // Slot 0 sends its REs far apart, so that each RE's steps alternate
+    // between the two step accumulators: layers 2 and 6 off in even groups
+    // and 1 and 5 in odd groups, none in group 3 and all in group 7.
+    for (int g = 0; g < groups; g++) begin
+      for (int u = 0; u < users; u++)
+        set_layer(slots[0], g, u, (g % 2 == 0) ? (u % 4 != 2) : (u % 4 != 1));
+    end
+    for (int u = 0; u < users; u++) begin
+      set_layer(slots[0], 3, u, 1);
+      set_layer(slots[0], 7, u, 0);
+    end
+
+    // slot 1, a random set of layers off in each group
+    for (int g = 0; g < groups; g++) begin
+      for (int u = 0; u < users; u++)
+        set_layer(slots[1], g, u, !chance(30));
+    end
+
+    // slot 2, half 1 and single clusters disagreeing with the rest
+    for (int g = 0; g < groups; g++) begin
+      for (int u = 0; u < users; u++) begin
+        for (int c = 0; c < clusters; c++) begin
+          slots[2].active[c][g][u][1] = chance(30) ? 0 : 1;
+          if (chance(15))
+            slots[2].active[c][g][u][0] = 0;
+        end
+      end
+    end
+
+    // slot 3, every layer off in groups 0 to 5
+    for (int g = 0; g < 6; g++) begin
+      for (int u = 0; u < users; u++)
+        set_layer(slots[3], g, u, 0);
+    end
+
+    for (int s = 0; s < 5; s++)
+      queue_slot(slots[s], s > 0);
+    for (int n = 1; n < 16; n++) begin
+      for (int k = 0; k < clusters; k++) begin
+        index = find_mf(k, 0, n, BEAT_LOW);
+        mf_q[k][index].not_before = 800 * n;
+      end
+    end
+    power_on();
+    start_traffic();
+    drain();
+    keeper_pause();
+    check_counters();
+
+    for (int order = 0; order < 4; order++) begin
+      $display("layers: order %0d, %0d and %0d estimates clipped in the two sweeps", order,
+               clipped[order][0], clipped[order][1]);
+      for (int sweep = 0; sweep < 2; sweep++) begin
+        if (clipped[order][sweep] == 0)
+          fail($sformatf("no estimate of order %0d was clipped in sweep %0d", order, sweep));
+      end
+    end
+  endtask
+
+  function automatic void set_layer(slot_c slot, int g, int u, bit value);
+    for (int c = 0; c < clusters; c++) begin
+      slot.active[c][g][u][0] = value;
+      slot.active[c][g][u][1] = value;
+    end
+  endfunction
+
   // python model vectors
   localparam int VECTOR_BEATS = 16384;
   localparam int VECTOR_EXPECT = 65536;
@@ -1100,9 +1175,9 @@ module mud_tb;
   re_c vector_res [TAGS][$];
 
   task automatic run_vectors();
-    string cases [5] = '{"basic", "diag", "faults", "modchange", "lostslot"};
-    watchdog = 400000;
-    for (int c = 0; c < 5; c++)
+    string cases [7] = '{"eco_basic", "eco_diag", "eco_faults", "eco_modchange", "eco_lostslot", "eco_clip", "eco_layers"};
+    watchdog = 600000;
+    for (int c = 0; c < 7; c++)
       run_case(cases[c], c == 0);
   endtask
 
@@ -1305,6 +1380,7 @@ module mud_tb;
           if (address < 192) begin
             for (int e = 0; e < entries; e++)
               slots[seq].gram[k][address / 16][(address % 16) / 2][4 * (address % 2) + e] = beat[24*e +: 24];
+            slots[seq].active[k][address / 16][(address % 16) / 2][address % 2] = beat[96];
           end
           gram_left[seq][k]++;
           entry = new_entry(beat, seq, BEAT_GRAM, address, -1);
@@ -1423,6 +1499,7 @@ module mud_tb;
       "errors": run_errors();
       "backpressure": run_backpressure();
       "vectors": run_vectors();
+      "layers": run_layers();
       default: fail($sformatf("unknown test %s", test));
     endcase
     if (errors == 0 && outstanding != 0 && test != "vectors")
diff --git a/tb/mud_tb_pkg.sv b/tb/mud_tb_pkg.sv
index 88c3b18..373de27 100644
--- a/tb/mud_tb_pkg.sv
+++ b/tb/mud_tb_pkg.sv
@@ -14,6 +14,7 @@ package mud_tb_pkg;
     int re_count;
     int gram_after;
     logic [23:0] gram [4][12][8][8];
+    bit active [4][12][8][2];
     int order [8];
     int scale [8];
   endclass
@@ -54,6 +55,12 @@ package mud_tb_pkg;
   int gram_words = 192;
   int bank_registers = 9;
 
+  // layer turned off in every group of a slot, moving on by one each slot; none when negative
+  int layer_off = -1;
+
+  // estimates that the box clipped, by order and sweep
+  int clipped [4][2];
+
   // run state
   longint cycle;
   int errors;
@@ -154,6 +161,16 @@ package mud_tb_pkg;
     endcase
   endfunction
 
+  function automatic longint box(int order);
+    return longint'((2 << order) - 1) * amplitude(order);
+  endfunction
+
+  function automatic longint clip(longint value, int order, int sweep);
+    if (value > box(order) || value < -box(order))
+      clipped[order][sweep]++;
+    return sat(value, -box(order), box(order));
+  endfunction
+
   function automatic logic [63:0] llr_bits(longint in_phase, longint quadrature, int order, longint weight);
     logic [63:0] bits;
     longint part [2];
@@ -245,6 +262,9 @@ package mud_tb_pkg;
       sum_i = 0;
       sum_q = 0;
       for (int c = 0; c < clusters; c++) begin
+        // the bit of the row's half-0 word decides for the cluster
+        if (!slot.active[c][g][u][0])
+          continue;
         part_i = re_part(re.y[c][u]) <<< 10;
         part_q = im_part(re.y[c][u]) <<< 10;
         for (int j = 0; j < users; j++) begin
@@ -258,8 +278,8 @@ package mud_tb_pkg;
         sum_i += part_i;
         sum_q += part_q;
       end
-      x_i[u] = sat((sum_i * reciprocal[u] + (longint'(1) << 24)) >>> 25, -2048, 2047);
-      x_q[u] = sat((sum_q * reciprocal[u] + (longint'(1) << 24)) >>> 25, -2048, 2047);
+      x_i[u] = clip(sat((sum_i * reciprocal[u] + (longint'(1) << 24)) >>> 25, -2048, 2047), slot.order[u], step / 8);
+      x_q[u] = clip(sat((sum_q * reciprocal[u] + (longint'(1) << 24)) >>> 25, -2048, 2047), slot.order[u], step / 8);
     end
 
     for (int u = 0; u < users; u++) begin
@@ -288,6 +308,8 @@ package mud_tb_pkg;
     for (int c = 0; c < clusters; c++) begin
       for (int g = 0; g < groups; g++) begin
         for (int u = 0; u < users; u++) begin
+          slot.active[c][g][u][0] = layer_off < 0 || u != (layer_off + slot.seq) % 8;
+          slot.active[c][g][u][1] = slot.active[c][g][u][0];
           diagonal = 600 + 100 * c + 16 * u + urange(0, 63);
           if (g % 6 == 5)
             diagonal = 40 + 8 * c + u;
@@ -385,6 +407,7 @@ package mud_tb_pkg;
     data[125] = slot.seq[0];
     data[119:112] = addr[7:0];
     data[111:96] = 16'($urandom);
+    data[96] = slot.active[c][g][u][h];
     for (int e = 0; e < entries; e++)
       data[24*e +: 24] = slot.gram[c][g][u][4*h+e];
     return data;
