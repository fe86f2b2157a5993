// Symbol table, band and quote defaults, and the repricing rule
module price_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Each unit reads only its own fields of the operation word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s0_update,
  input  logic         s0_new,
  input  logic         s0_release,
  input  logic         s0_announce,
  input  logic         s0_sweep,
  input  logic [105:0] s0_data,
  input  logic         sa_update,
  input  logic         sa_new,
  input  logic         sa_release,
  input  logic         sa_announce,
  input  logic         sa_sweep,
  input  logic         s1_update,
  input  logic         s1_valid,
  input  logic [105:0] s1_data,
  input  logic         s2_update,
  input  logic         s2_sweep,
  input  logic         s2_valid,
  input  logic [105:0] s2_data,
  input  logic         s3_update,
  input  logic [105:0] s3_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // TICK_SIZE is wired here for rules that use it; the frozen rule does not
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  cfg_tick_size,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         symtab_ce,
  output logic         symtab_we,
  output logic [7:0]   symtab_addr,
  output logic [127:0] symtab_wdata,
  // The symbol word uses the low 109 bits of the macro
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] symtab_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [23:0]  s2_release_limit,
  input  logic         s2_release_side,
  output logic         s2_repriced,
  output logic         s2_release_legal,
  output logic [23:0]  s2_level_buy,
  output logic [23:0]  s2_level_sell,

  output logic [23:0]  s3_level,
  output logic [12:0]  s3_listing,
  output logic [23:0]  s3_fip_buy,
  output logic [23:0]  s3_fip_sell,
  output logic         s3_buy_toward,
  output logic         s3_sell_toward,
  output logic         s3_buy_level_change,
  output logic         s3_sell_level_change
);

  import rpu_pkg::*;

  localparam int WORD_W = 109;

  // Symbol word fields
  localparam int ASK_LO = 0;
  localparam int BID_LO = 24;
  localparam int HIGH_LO = 48;
  localparam int LOW_LO = 72;
  localparam int LISTING_LO = 96;

  // Level and first illegal price of both sides: {level buy, level sell, first illegal buy, first illegal sell}
  function automatic logic [95:0] price_rule(
    input logic [23:0] low,
    input logic [23:0] high,
    input logic [23:0] bid,
    input logic [23:0] ask
  );
    logic        ask_sets;
    logic        bid_sets;
    logic [23:0] level_buy;
    logic [23:0] level_sell;
    logic [23:0] fip_buy;
    logic [23:0] fip_sell;

    // High + 1 and low - 1 are only taken when they cannot wrap
    ask_sets = (ask <= high);
    bid_sets = (bid >= low);
    level_buy = ask_sets ? ask : high;
    level_sell = bid_sets ? bid : low;
    fip_buy = ask_sets ? ask : high + 24'd1;
    fip_sell = bid_sets ? bid : low - 24'd1;
    price_rule = {level_buy, level_sell, fip_buy, fip_sell};
  endfunction

  logic              unit_clk;
  logic              sa_reads;
  logic              s1_write_is_band;
  logic              w1_valid;
  logic              w2_valid;
  logic [7:0]        w1_symbol;
  logic [7:0]        w2_symbol;
  logic [WORD_W-1:0] w1_word;
  logic [WORD_W-1:0] w2_word;

  logic [WORD_W-1:0] s1_raw;
  logic [7:0]        s1_symbol;
  logic [WORD_W-1:0] s1_merged;
  logic [WORD_W-1:0] s1_word;
  logic [255:0]      band_valid;
  logic [255:0]      quote_valid;
  logic              s1_band_valid;
  logic              s1_quote_valid;
  logic [23:0]       s1_low;
  logic [23:0]       s1_high;
  logic [23:0]       s1_bid;
  logic [23:0]       s1_ask;
  logic [23:0]       s1_new_low;
  logic [23:0]       s1_new_high;
  logic [23:0]       s1_new_bid;
  logic [23:0]       s1_new_ask;
  logic [95:0]       s1_rule;
  logic [95:0]       s1_new_rule;

  logic [WORD_W-1:0] s2_word;
  logic [95:0]       s2_rule;
  logic [95:0]       s2_new_rule;
  logic [23:0]       s2_fip_buy;
  logic [23:0]       s2_fip_sell;
  logic [23:0]       s2_price;
  logic              s2_side;

  logic [WORD_W-1:0] s3_word;
  logic [255:0]      symbol_decode;

  assign sa_reads = sa_update | sa_new | sa_release | sa_announce | sa_sweep;

  rpu_clock_gate u_unit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sa_reads | s1_valid | s2_valid | s3_update | w1_valid | w2_valid),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // Symbol table port: S0 reads, an UPDATE in S3 writes
  assign symtab_we = s3_update;
  assign symtab_ce = s3_update | s0_update | s0_new | s0_release | s0_announce | s0_sweep;
  assign symtab_addr = s3_update ? s3_data[91:84] : s0_data[91:84];
  assign symtab_wdata = {{(128 - WORD_W){1'b0}}, s3_word};

  // Register the macro output
  slice_gated_register #(
    .WIDTH (WORD_W)
  ) u_s1_raw (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sa_reads),
    .d       (symtab_rdata[WORD_W-1:0]),
    .q       (s1_raw)
  );

  // Merge the four writes that the read missed, newest first
  assign s1_symbol = s1_data[91:84];

  always_comb begin
    s1_merged = s1_raw;
    if (w2_valid && (w2_symbol == s1_symbol)) begin
      s1_merged = w2_word;
    end
    if (w1_valid && (w1_symbol == s1_symbol)) begin
      s1_merged = w1_word;
    end
    if (s3_update && (s3_data[91:84] == s1_symbol)) begin
      s1_merged = s3_word;
    end
    if (s2_update && (s2_data[91:84] == s1_symbol)) begin
      s1_merged = s2_word;
    end
  end

  // Band and quote valid: the maps' next state holds the S3 write, the S2 write is merged here
  assign s1_band_valid = band_valid[s1_symbol] | (s2_update & ~s2_data[F_SIDE] & (s2_data[91:84] == s1_symbol));
  assign s1_quote_valid = quote_valid[s1_symbol] | (s2_update & s2_data[F_SIDE] & (s2_data[91:84] == s1_symbol));

  // Apply the defaults for a pair never written since reset
  assign s1_low = s1_band_valid ? s1_merged[LOW_LO +: 24] : BAND_LOW_DEFAULT;
  assign s1_high = s1_band_valid ? s1_merged[HIGH_LO +: 24] : BAND_HIGH_DEFAULT;
  assign s1_bid = s1_quote_valid ? s1_merged[BID_LO +: 24] : NO_BID;
  assign s1_ask = s1_quote_valid ? s1_merged[ASK_LO +: 24] : NO_OFFER;

  // Values after an UPDATE
  assign s1_write_is_band = ~s1_data[F_SIDE];
  assign s1_new_low = s1_write_is_band ? s1_data[F_PRICE_HI:F_PRICE_LO] : s1_low;
  assign s1_new_high = s1_write_is_band ? s1_data[F_QTY_HI:F_QTY_LO] : s1_high;
  assign s1_new_bid = s1_write_is_band ? s1_bid : s1_data[F_PRICE_HI:F_PRICE_LO];
  assign s1_new_ask = s1_write_is_band ? s1_ask : s1_data[F_QTY_HI:F_QTY_LO];

  assign s1_rule = price_rule(s1_low, s1_high, s1_bid, s1_ask);
  assign s1_new_rule = price_rule(s1_new_low, s1_new_high, s1_new_bid, s1_new_ask);

  // An UPDATE carries its written word on, every other kind the merged word
  always_comb begin
    s1_word = s1_merged;
    if (s1_update) begin
      s1_word[LISTING_LO +: 13] = s1_data[F_LISTING_HI:F_LISTING_LO];
      if (s1_write_is_band) begin
        s1_word[LOW_LO +: 24] = s1_data[F_PRICE_HI:F_PRICE_LO];
        s1_word[HIGH_LO +: 24] = s1_data[F_QTY_HI:F_QTY_LO];
      end else begin
        s1_word[BID_LO +: 24] = s1_data[F_PRICE_HI:F_PRICE_LO];
        s1_word[ASK_LO +: 24] = s1_data[F_QTY_HI:F_QTY_LO];
      end
    end
  end

  slice_gated_register #(
    .WIDTH (WORD_W + 96)
  ) u_s2_word (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (s1_valid),
    .d       ({s1_word, s1_rule}),
    .q       ({s2_word, s2_rule})
  );

  slice_gated_register #(
    .WIDTH (96)
  ) u_s2_new_rule (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (s1_update),
    .d       (s1_new_rule),
    .q       (s2_new_rule)
  );

  // Repricing and release tests
  assign {s2_level_buy, s2_level_sell, s2_fip_buy, s2_fip_sell} = s2_rule;
  assign s2_price = s2_data[F_PRICE_HI:F_PRICE_LO];
  assign s2_side = s2_data[F_SIDE];
  assign s2_repriced = s2_side ? (s2_price <= s2_fip_sell) : (s2_price >= s2_fip_buy);
  assign s2_release_legal = s2_release_side ? (s2_release_limit > s2_fip_sell) : (s2_release_limit < s2_fip_buy);

  // Register the S3 results
  slice_gated_register #(
    .WIDTH (WORD_W + 24)
  ) u_s3_word (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (s2_valid),
    .d       ({s2_word, s2_side ? s2_level_sell : s2_level_buy}),
    .q       ({s3_word, s3_level})
  );

  assign s3_listing = s3_word[LISTING_LO +: 13];

  slice_gated_register #(
    .WIDTH (48)
  ) u_s3_fip (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (s2_sweep),
    .d       ({s2_fip_buy, s2_fip_sell}),
    .q       ({s3_fip_buy, s3_fip_sell})
  );

  // Compare the first illegal prices and levels before and after an UPDATE
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      s3_buy_toward <= 1'b0;
      s3_sell_toward <= 1'b0;
      s3_buy_level_change <= 1'b0;
      s3_sell_level_change <= 1'b0;
    end else if (s2_valid) begin
      s3_buy_toward <= s2_update & (s2_new_rule[47:24] > s2_fip_buy);
      s3_sell_toward <= s2_update & (s2_new_rule[23:0] < s2_fip_sell);
      s3_buy_level_change <= s2_update & (s2_new_rule[95:72] != s2_level_buy);
      s3_sell_level_change <= s2_update & (s2_new_rule[71:48] != s2_level_sell);
    end
  end

  // Write history for the forward
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= s3_update;
      w2_valid <= w1_valid;
    end
  end

  slice_gated_register #(
    .WIDTH (WORD_W + 8)
  ) u_w1 (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (s3_update),
    .d       ({s3_data[91:84], s3_word}),
    .q       ({w1_symbol, w1_word})
  );

  slice_gated_register #(
    .WIDTH (WORD_W + 8)
  ) u_w2 (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (w1_valid),
    .d       ({w1_symbol, w1_word}),
    .q       ({w2_symbol, w2_word})
  );

  // Band valid and quote valid of each symbol; only the next state is read
  /* verilator lint_off PINCONNECTEMPTY */
  assign symbol_decode = 256'(1) << s3_data[91:84];

  slice_flag_map #(
    .BITS        (256),
    .GROUP       (32),
    .RESET_VALUE (1'b0)
  ) u_band_valid (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_bits    ((s3_update & ~s3_data[F_SIDE]) ? symbol_decode : '0),
    .clear_bits  ('0),
    .group_write ((s3_update & ~s3_data[F_SIDE]) ? (8'(1) << s3_data[91:89]) : '0),
    .bits        (),
    .next_bits   (band_valid)
  );

  slice_flag_map #(
    .BITS        (256),
    .GROUP       (32),
    .RESET_VALUE (1'b0)
  ) u_quote_valid (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_bits    ((s3_update & s3_data[F_SIDE]) ? symbol_decode : '0),
    .clear_bits  ('0),
    .group_write ((s3_update & s3_data[F_SIDE]) ? (8'(1) << s3_data[91:89]) : '0),
    .bits        (),
    .next_bits   (quote_valid)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
