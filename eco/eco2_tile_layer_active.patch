diff --git a/rtl/tile/mud_tile_step.sv b/rtl/tile/mud_tile_step.sv
index b2910f2..1e018e4 100644
--- a/rtl/tile/mud_tile_step.sv
+++ b/rtl/tile/mud_tile_step.sv
@@ -93,6 +93,7 @@ module mud_tile_step
   logic [CW-1:0] context_y_q [CONTEXTS];
   logic [CW-1:0] context_gram_q [CONTEXTS][USERS];
   logic [CONTEXTS-1:0] context_ready_q;
+  logic [CONTEXTS-1:0] context_active_q;
   logic [CONTEXTS-1:0] context_retire;
 
   logic [127:0] second_word;
@@ -112,6 +113,7 @@ module mud_tile_step
     end
     if (second_valid_q) begin
       context_y_q[second_context_q] <= mf_data[second_user_q * CW +: CW];
+      context_active_q[second_context_q] <= second_word[96];
       for (int e = 0; e < WORD_ENTRIES; e++) begin
         context_gram_q[second_context_q][e] <= second_word[e * CW +: CW];
       end
@@ -248,10 +250,12 @@ module mud_tile_step
     logic [CONTEXTS-1:0] context_select;
     logic [USERS-1:0]    column_select;
     logic [CW-1:0]       selected;
+    logic                active;
 
     assign context_select = select_context_q[l];
     assign column_select = select_column_q[l];
-    assign term_gram[l] = selected;
+    assign active = |(context_select & context_active_q);
+    assign term_gram[l] = selected & {CW{active}};
 
     always_comb begin
       selected = '0;
@@ -271,7 +275,7 @@ module mud_tile_step
   // y and ring tag of each step in the lanes, by step parity
   always_ff @(posedge clk) begin
     if (start_valid_q) begin
-      step_y[start_parity_q] <= context_y_q[start_context_q];
+      step_y[start_parity_q] <= context_y_q[start_context_q] & {CW{context_active_q[start_context_q]}};
       step_tag[start_parity_q] <= {
         context_bank_q[start_context_q],
         context_group_q[start_context_q],
