--- a/rtl/lane/lane_error_context.sv
+++ b/rtl/lane/lane_error_context.sv
@@ -3,6 +3,8 @@
 // own decision as the levels stand at the start of the cycle. At the end of
 // the cycle every level moves by the count of positive minus negative errors
 // among the symbols that chose it, times 64 >> S_level, saturated to 16 bits.
+// A symbol whose error is exactly zero counts as neither, so it does not move
+// its level; its error sign for the taps and the statistics stays 0.
 module lane_error_context
   import adapt_pkg::*;
 (
@@ -23,6 +25,7 @@
   level_t [LEVELS-1:0]                 level;
   level_t [LEVELS-1:0]                 level_next;
   logic [SYMBOLS-1:0][LEVELS-1:0]      below;
+  logic [SYMBOLS-1:0][LEVELS-1:0]      equal;
   logic [SYMBOLS-1:0]                  neg;
   context_t [SYMBOLS-1:0]              symbol_context;
 
@@ -32,6 +35,7 @@
     for (int s = 0; s < SYMBOLS; s++) begin
       for (int k = 0; k < LEVELS; k++) begin
         below[s][k] = $signed({s0_soft[s], 6'b0}) < $signed(level[k]);
+        equal[s][k] = {s0_soft[s], 6'b0} == level[k];
       end
       neg[s] = below[s][s0_decision[s][3:2]];
       symbol_context[s] = {s0_decision[s][1:0], s0_decision[s][3:2], s0_decision[s][5:4]};
@@ -45,7 +49,7 @@
     for (int k = 0; k < LEVELS; k++) begin
       count = '0;
       for (int s = 0; s < SYMBOLS; s++) begin
-        if (s0_valid[s] && s0_decision[s][3:2] == 2'(k)) begin
+        if (s0_valid[s] && s0_decision[s][3:2] == 2'(k) && !equal[s][k]) begin
           count = below[s][k] ? count - 4'sd1 : count + 4'sd1;
         end
       end
