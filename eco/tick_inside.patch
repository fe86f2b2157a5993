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
@@ -46,8 +43,9 @@
   input  logic         s2_release_side,
   output logic         s2_repriced,
   output logic         s2_release_legal,
-  output logic [23:0]  s2_level_buy,
-  output logic [23:0]  s2_level_sell,
+  // Kept by name for the layout ECO, which moves the base levels' readers onto these nets
+  (* keep *) output logic [23:0] s2_level_buy,
+  (* keep *) output logic [23:0] s2_level_sell,
 
   output logic [23:0]  s3_level,
   output logic [12:0]  s3_listing,
@@ -94,6 +92,63 @@
     price_rule = {level_buy, level_sell, fip_buy, fip_sell};
   endfunction
 
+  // Buy level one tick inside: min(ask - tick, base level), stopped at 1, where the base level is min(ask, high). The
+  // sign of ask - tick - base is one carry chain after a carry-save row, so it comes beside the difference rather than
+  // after it. An ask of 0 has a base level of 0.
+  function automatic logic [23:0] buy_level(
+    input logic [23:0] ask,
+    input logic [23:0] tick,
+    input logic [23:0] base
+  );
+    logic [24:0] difference;
+    logic [25:0] term_ask;
+    logic [25:0] term_tick;
+    logic [25:0] term_base;
+    logic [25:0] beyond;
+
+    difference = {1'b0, ask} - {1'b0, tick};
+    term_ask = {2'b00, ask};
+    term_tick = ~{2'b00, tick};
+    term_base = ~{2'b00, base};
+    beyond = (term_ask ^ term_tick ^ term_base) + ((term_ask & term_tick | term_ask & term_base | term_tick & term_base) << 1)
+      + 26'd2;
+    if (difference[24] || (ask == tick)) begin
+      buy_level = {23'd0, |base};
+    end else if (beyond[25]) begin
+      buy_level = difference[23:0];
+    end else begin
+      buy_level = base;
+    end
+  endfunction
+
+  // Sell level one tick inside: max(bid + tick, base level), stopped at 0xFFFFFE, where the base level is
+  // max(bid, low). A bid of 0xFFFFFF gives a base level of 0xFFFFFF.
+  function automatic logic [23:0] sell_level(
+    input logic [23:0] bid,
+    input logic [23:0] tick,
+    input logic [23:0] base
+  );
+    logic [24:0] sum;
+    logic [25:0] term_base;
+    logic [25:0] term_bid;
+    logic [25:0] term_tick;
+    logic [25:0] beyond;
+
+    sum = {1'b0, bid} + {1'b0, tick};
+    term_base = {2'b00, base};
+    term_bid = ~{2'b00, bid};
+    term_tick = ~{2'b00, tick};
+    beyond = (term_base ^ term_bid ^ term_tick) + ((term_base & term_bid | term_base & term_tick | term_bid & term_tick) << 1)
+      + 26'd2;
+    if (sum[24] || (bid == ~tick)) begin
+      sell_level = {23'h7FFFFF, &base};
+    end else if (beyond[25]) begin
+      sell_level = sum[23:0];
+    end else begin
+      sell_level = base;
+    end
+  endfunction
+
   logic              unit_clk;
   logic              sa_reads;
   logic              s1_write_is_band;
@@ -126,6 +181,13 @@
   logic [WORD_W-1:0] s2_word;
   logic [95:0]       s2_rule;
   logic [95:0]       s2_new_rule;
+  logic [23:0]       s2_ask;
+  logic [23:0]       s2_bid;
+  logic [23:0]       s2_tick;
+  logic [23:0]       s2_base_buy;
+  logic [23:0]       s2_base_sell;
+  (* keep *) logic [23:0] s2_new_level_buy;
+  (* keep *) logic [23:0] s2_new_level_sell;
   logic [23:0]       s2_fip_buy;
   logic [23:0]       s2_fip_sell;
   logic [23:0]       s2_price;
@@ -238,13 +300,34 @@
     .q       (s2_new_rule)
   );
 
+  // Take the far side and the tick size into S2, which moves the far side inside off the merge path
+  slice_gated_register #(
+    .WIDTH (72)
+  ) u_s2_far (
+    .clk     (unit_clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .load    (s1_valid),
+    .d       ({s1_ask, s1_bid, cfg_tick_size}),
+    .q       ({s2_ask, s2_bid, s2_tick})
+  );
+
   // Repricing and release tests
-  assign {s2_level_buy, s2_level_sell, s2_fip_buy, s2_fip_sell} = s2_rule;
+  assign {s2_base_buy, s2_base_sell, s2_fip_buy, s2_fip_sell} = s2_rule;
   assign s2_price = s2_data[F_PRICE_HI:F_PRICE_LO];
   assign s2_side = s2_data[F_SIDE];
   assign s2_repriced = s2_side ? (s2_price <= s2_fip_sell) : (s2_price >= s2_fip_buy);
   assign s2_release_legal = s2_release_side ? (s2_release_limit > s2_fip_sell) : (s2_release_limit < s2_fip_buy);
 
+  // Levels one tick inside. The far side moved inside never passes the far side, so the base level bounds it as the
+  // band edge would.
+  assign s2_level_buy = buy_level(s2_ask, s2_tick, s2_base_buy);
+  assign s2_level_sell = sell_level(s2_bid, s2_tick, s2_base_sell);
+
+  // Levels after an UPDATE; a quote UPDATE brings its own far side
+  assign s2_new_level_buy = buy_level(s2_side ? s2_data[F_QTY_HI:F_QTY_LO] : s2_ask, s2_tick, s2_new_rule[95:72]);
+  assign s2_new_level_sell = sell_level(s2_side ? s2_data[F_PRICE_HI:F_PRICE_LO] : s2_bid, s2_tick, s2_new_rule[71:48]);
+
   // Register the S3 results
   slice_gated_register #(
     .WIDTH (WORD_W + 24)
@@ -280,8 +363,8 @@
     end else if (s2_valid) begin
       s3_buy_toward <= s2_update & (s2_new_rule[47:24] > s2_fip_buy);
       s3_sell_toward <= s2_update & (s2_new_rule[23:0] < s2_fip_sell);
-      s3_buy_level_change <= s2_update & (s2_new_rule[95:72] != s2_level_buy);
-      s3_sell_level_change <= s2_update & (s2_new_rule[71:48] != s2_level_sell);
+      s3_buy_level_change <= s2_update & (s2_new_level_buy != s2_level_buy);
+      s3_sell_level_change <= s2_update & (s2_new_level_sell != s2_level_sell);
     end
   end
 
