One-tick-inside repricing rule in the slice's price check

--- a/rtl/slice/price_check.sv
+++ b/rtl/slice/price_check.sv
@@ -1,4 +1,4 @@
-// Symbol table, band and quote defaults, and the repricing rule
+// Symbol table, band and quote defaults, and the one-tick-inside repricing rule
 module price_check (
   input  logic         clk,
   input  logic         rst_n,
@@ -28,10 +28,7 @@
   input  logic [105:0] s3_data,
   /* verilator lint_on UNUSEDSIGNAL */
 
-  // TICK_SIZE is wired here for rules that use it; the frozen rule does not
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [23:0]  cfg_tick_size,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   output logic         symtab_ce,
   output logic         symtab_we,
@@ -75,20 +72,29 @@
     input logic [23:0] low,
     input logic [23:0] high,
     input logic [23:0] bid,
-    input logic [23:0] ask
+    input logic [23:0] ask,
+    input logic [23:0] tick
   );
     logic        ask_sets;
     logic        bid_sets;
+    logic [24:0] bid_up;
+    logic [23:0] ask_inside;
+    logic [23:0] bid_inside;
     logic [23:0] level_buy;
     logic [23:0] level_sell;
     logic [23:0] fip_buy;
     logic [23:0] fip_sell;
 
+    // Far-side prices one tick inside, stopped at 1 and 0xFFFFFE; an ask of 0 or a bid of 0xFFFFFF stays put
+    bid_up = {1'b0, bid} + {1'b0, tick};
+    ask_inside = (ask > tick) ? ask - tick : {23'd0, |ask};
+    bid_inside = (bid_up < 25'h0FFFFFF) ? bid_up[23:0] : {23'h7FFFFF, &bid};
+
     // High + 1 and low - 1 are only taken when they cannot wrap
     ask_sets = (ask <= high);
     bid_sets = (bid >= low);
-    level_buy = ask_sets ? ask : high;
-    level_sell = bid_sets ? bid : low;
+    level_buy = (ask_inside <= high) ? ask_inside : high;
+    level_sell = (bid_inside >= low) ? bid_inside : low;
     fip_buy = ask_sets ? ask : high + 24'd1;
     fip_sell = bid_sets ? bid : low - 24'd1;
     price_rule = {level_buy, level_sell, fip_buy, fip_sell};
@@ -122,6 +128,7 @@
   logic [23:0]       s1_new_ask;
   logic [95:0]       s1_rule;
   logic [95:0]       s1_new_rule;
+  logic [23:0]       s1_tick;
 
   logic [WORD_W-1:0] s2_word;
   logic [95:0]       s2_rule;
@@ -198,8 +205,20 @@
   assign s1_new_bid = s1_write_is_band ? s1_bid : s1_data[F_PRICE_HI:F_PRICE_LO];
   assign s1_new_ask = s1_write_is_band ? s1_ask : s1_data[F_QTY_HI:F_QTY_LO];
 
-  assign s1_rule = price_rule(s1_low, s1_high, s1_bid, s1_ask);
-  assign s1_new_rule = price_rule(s1_new_low, s1_new_high, s1_new_bid, s1_new_ask);
+  // Take the tick size with the read, so that the port does not reach the rule in one cycle
+  slice_gated_register #(
+    .WIDTH (24)
+  ) u_s1_tick (
+    .clk     (unit_clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .load    (sa_reads),
+    .d       (cfg_tick_size),
+    .q       (s1_tick)
+  );
+
+  assign s1_rule = price_rule(s1_low, s1_high, s1_bid, s1_ask, s1_tick);
+  assign s1_new_rule = price_rule(s1_new_low, s1_new_high, s1_new_bid, s1_new_ask, s1_tick);
 
   // An UPDATE carries its written word on, every other kind the merged word
   always_comb begin
