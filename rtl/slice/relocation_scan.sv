// Pending symbols, sweep lanes, release candidates and announcements
module relocation_scan #(
  parameter int SCAN_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Each unit reads only its own fields of the operation word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s0_release,
  input  logic         sa_release,
  input  logic         s1_release,
  input  logic         s1_valid,
  input  logic [105:0] s1_data,
  input  logic         s2_release,
  input  logic         s2_valid,
  input  logic [105:0] s2_data,
  input  logic         s3_release,
  input  logic         s3_update,
  input  logic         s3_sweep,
  input  logic [105:0] s3_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         scan_offer_valid,
  output logic         scan_offer_release,
  output logic         scan_offer_announce,
  output logic         scan_offer_sweep,
  output logic [8:0]   scan_offer_slot,
  output logic [7:0]   scan_offer_symbol,
  output logic         scan_offer_side,
  input  logic         scan_taken,

  output logic         sweep_read_request,
  output logic [6:0]   sweep_read_word,
  output logic         sweep_read_upper,
  input  logic         sweep_read_grant,
  input  logic [63:0]  s1_link1_word,
  input  logic [63:0]  s1_link2_word,
  input  logic [63:0]  s1_link3_word,
  input  logic [511:0] free_map,

  input  logic [23:0]  s3_fip_buy,
  input  logic [23:0]  s3_fip_sell,
  input  logic         s3_buy_toward,
  input  logic         s3_sell_toward,
  input  logic         s3_buy_level_change,
  input  logic         s3_sell_level_change,
  input  logic         s3_nonempty_buy,
  input  logic         s3_nonempty_sell,
  input  logic         s3_join_announce,
  input  logic         s3_join_side,

  output logic         s2_symbol_waits,
  output logic         stat_busy
);

  localparam int STEPS = 512 / SCAN_LANES;
  localparam int STEP_W = $clog2(STEPS);

  logic                unit_clk;
  logic                unit_enable;
  logic                map_write;
  logic                map_written;

  logic [7:0]          s3_symbol;
  logic                pending_set;
  logic [255:0]        pending_map;
  logic [511:0]        candidate_map;
  logic [511:0]        announce_map;

  // Sweep state
  logic                sweep_busy;
  logic [7:0]          sweep_symbol;
  logic                sweep_prices_ready;
  logic                sweep_reading_done;
  logic [STEP_W-1:0]   sweep_step;
  logic [23:0]         sweep_fip_buy;
  logic [23:0]         sweep_fip_sell;
  logic                sa_sweep;
  logic [STEP_W-1:0]   sa_step;
  logic                s1_sweep;
  logic [STEP_W-1:0]   s1_step;
  logic                sweep_set_recent;
  logic                release_in_flight;
  logic                sweep_complete;
  logic                sweep_starting;

  // Offers
  logic                release_pick_valid;
  logic [8:0]          release_pick;
  logic                announce_pick_valid;
  logic [8:0]          announce_pick;
  logic                pending_pick_valid;
  logic [7:0]          pending_pick;
  logic [1:0]          turn;
  logic                offer_ready [3];
  logic [1:0]          offer_kind;
  logic                release_taken;
  logic                announce_taken;
  logic                sweep_taken;
  logic                announce_clear;
  logic [8:0]          announce_cleared;

  // Pending bit of an ANNOUNCE
  logic                s1_pending;
  logic                s2_pending_reg;
  logic                s2_pending;

  // Lanes
  logic [SCAN_LANES-1:0] lane_hit;
  logic [8:0]          lane_slot [SCAN_LANES];

  // Map writes
  logic [255:0]        s3_symbol_decode;
  logic [255:0]        sweep_symbol_decode;
  logic [127:0]        sweep_word_decode;
  logic [511:0]        announce_decode;
  logic [3:0]          lane_hits;
  logic [255:0]        pending_set_bits;
  logic [255:0]        pending_clear_bits;
  logic [7:0]          pending_groups;
  logic [511:0]        candidate_set_bits;
  logic [511:0]        candidate_clear_bits;
  logic [7:0]          candidate_groups;
  logic [1:0]          s3_announce_sides;
  logic [511:0]        announce_set_bits;
  logic [511:0]        announce_clear_bits;
  logic [7:0]          announce_groups;
  logic [255:0]        pending_next;

  assign s3_symbol = s3_data[91:84];

  // Unit clock, kept open for one cycle after any map write so that the picks and summaries see it
  assign map_write = (|pending_groups) | (|candidate_groups) | (|announce_groups);
  assign unit_enable = s1_valid | s2_valid | s3_update | s3_sweep | s3_join_announce | map_written | announce_clear
                     | sweep_starting | sweep_busy | stat_busy | release_pick_valid | announce_pick_valid | pending_pick_valid;

  rpu_clock_gate u_unit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // Pending symbols: an UPDATE sets, a SWEEP clears
  assign pending_set = s3_update & ((s3_buy_toward & s3_nonempty_buy) | (s3_sell_toward & s3_nonempty_sell));
  assign s3_symbol_decode = 256'(1) << s3_symbol;
  assign pending_set_bits = pending_set ? s3_symbol_decode : '0;
  assign pending_clear_bits = s3_sweep ? s3_symbol_decode : '0;
  assign pending_groups = (pending_set | s3_sweep) ? (8'(1) << s3_symbol[7:5]) : '0;

  slice_flag_map #(
    .BITS        (256),
    .GROUP       (32),
    .RESET_VALUE (1'b0)
  ) u_pending (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_bits    (pending_set_bits),
    .clear_bits  (pending_clear_bits),
    .group_write (pending_groups),
    .bits        (pending_map),
    .next_bits   (pending_next)
  );

  // Pending bit for an ANNOUNCE, with the S3 change merged at S1 and S2
  assign s1_pending = pending_next[s1_data[91:84]];

  always_ff @(posedge unit_clk) begin
    if (s1_valid) begin
      s2_pending_reg <= s1_pending;
    end
  end

  always_comb begin
    s2_pending = s2_pending_reg;
    if ((s3_sweep | pending_set) && (s3_symbol == s2_data[91:84])) begin
      s2_pending = pending_set;
    end
  end

  assign s2_symbol_waits = s2_pending | (sweep_busy & (sweep_symbol == s2_data[91:84]));

  // Offers, taken in turn
  assign offer_ready[0] = release_pick_valid;
  assign offer_ready[1] = announce_pick_valid;
  assign offer_ready[2] = pending_pick_valid & ~sweep_busy;

  always_comb begin
    offer_kind = turn;
    if (!offer_ready[turn]) begin
      offer_kind = (turn == 2'd2) ? 2'd0 : turn + 2'd1;
      if (!offer_ready[offer_kind]) begin
        offer_kind = (offer_kind == 2'd2) ? 2'd0 : offer_kind + 2'd1;
      end
    end
  end

  assign scan_offer_valid = offer_ready[0] | offer_ready[1] | offer_ready[2];
  assign scan_offer_release = (offer_kind == 2'd0);
  assign scan_offer_announce = (offer_kind == 2'd1);
  assign scan_offer_sweep = (offer_kind == 2'd2);
  assign scan_offer_slot = release_pick;
  assign scan_offer_symbol = scan_offer_sweep ? pending_pick : (scan_offer_release ? sweep_symbol : announce_pick[8:1]);
  assign scan_offer_side = announce_pick[0];

  assign release_taken = scan_taken & scan_offer_release;
  assign announce_taken = scan_taken & scan_offer_announce;
  assign sweep_taken = scan_taken & scan_offer_sweep;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (scan_taken) begin
      turn <= (offer_kind == 2'd2) ? 2'd0 : offer_kind + 2'd1;
    end
  end

  // Taking an ANNOUNCE clears its map bit one cycle later, so that the take, which comes late
  // from the S0 choice, drives no map logic. The pick passes over the bit until it is cleared.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      announce_clear <= 1'b0;
    end else begin
      announce_clear <= announce_taken;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (announce_taken) begin
      announce_cleared <= announce_pick;
    end
  end

  // Release pick. The lanes set candidates in rising slot order, never below the pick, so the
  // pick sweeps upward once and a taken candidate needs no clear; the map is cleared at the next SWEEP.
  slice_pick #(
    .WIDTH (512),
    .WRAP  (1'b0)
  ) u_release_pick (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .bits        (candidate_map),
    .rewind      (sweep_starting),
    .taken       (release_taken),
    .clear_valid (1'b0),
    .clear_index (9'd0),
    .pick_valid  (release_pick_valid),
    .pick        (release_pick)
  );

  // Announce pick
  slice_pick #(
    .WIDTH (512)
  ) u_announce_pick (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .bits        (announce_map),
    .rewind      (1'b0),
    .taken       (announce_taken),
    .clear_valid (announce_clear),
    .clear_index (announce_cleared),
    .pick_valid  (announce_pick_valid),
    .pick        (announce_pick)
  );

  // Pending pick; a SWEEP clears its bit only at S3, so the pick drops that symbol then
  slice_pick #(
    .WIDTH (256)
  ) u_pending_pick (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .bits        (pending_map),
    .rewind      (1'b0),
    .taken       (sweep_taken),
    .clear_valid (s3_sweep),
    .clear_index (s3_symbol),
    .pick_valid  (pending_pick_valid),
    .pick        (pending_pick)
  );

  // Sweep control
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_prices_ready <= 1'b0;
      sweep_reading_done <= 1'b0;
      sweep_step <= '0;
      sweep_starting <= 1'b0;
      sa_sweep <= 1'b0;
      s1_sweep <= 1'b0;
      sweep_set_recent <= 1'b0;
    end else begin
      sweep_starting <= sweep_taken;
      sa_sweep <= sweep_read_grant;
      s1_sweep <= sa_sweep;
      sweep_set_recent <= s1_sweep;
      if (sweep_taken) begin
        sweep_busy <= 1'b1;
        sweep_prices_ready <= 1'b0;
        sweep_reading_done <= 1'b0;
        sweep_step <= '0;
      end else if (sweep_complete) begin
        sweep_busy <= 1'b0;
      end
      if (s3_sweep) begin
        sweep_prices_ready <= 1'b1;
      end
      if (sweep_read_grant) begin
        sweep_step <= sweep_step + 1'b1;
        if (sweep_step == STEP_W'(STEPS - 1)) begin
          sweep_reading_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (sweep_taken) begin
      sweep_symbol <= pending_pick;
    end
  end

  slice_gated_register #(
    .WIDTH (48)
  ) u_sweep_prices (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (s3_sweep),
    .d       ({s3_fip_buy, s3_fip_sell}),
    .q       ({sweep_fip_buy, sweep_fip_sell})
  );

  always_ff @(posedge unit_clk) begin
    if (sweep_read_grant) begin
      sa_step <= sweep_step;
    end
    if (sa_sweep) begin
      s1_step <= sa_step;
    end
  end

  assign sweep_read_request = sweep_busy & sweep_prices_ready & ~sweep_reading_done;

  if (SCAN_LANES == 2) begin : g_read_two
    assign sweep_read_word = sweep_step[STEP_W-1:1];
    assign sweep_read_upper = sweep_step[0];
  end else begin : g_read_four
    assign sweep_read_word = sweep_step;
    assign sweep_read_upper = 1'b0;
  end

  // Lanes: mark each held slot of the symbol whose limit is legal again
  for (genvar lane = 0; lane < SCAN_LANES; lane++) begin : g_lane
    logic [1:0]  lane_in_word;
    logic [31:0] entry;
    logic        side;
    logic [23:0] limit;
    logic        legal;

    if (SCAN_LANES == 2) begin : g_two
      assign lane_in_word = {s1_step[0], lane[0]};
      assign lane_slot[lane] = {s1_step[STEP_W-1:1], lane_in_word};
    end else begin : g_four
      assign lane_in_word = 2'(lane);
      assign lane_slot[lane] = {s1_step, lane_in_word};
    end

    assign entry = lane_in_word[1] ? s1_link3_word[32*lane_in_word[0] +: 32] : s1_link2_word[32*lane_in_word[0] +: 32];
    assign side = s1_link1_word[10*lane_in_word + 9];
    assign limit = entry[31:8];
    assign legal = side ? (limit > sweep_fip_sell) : (limit < sweep_fip_buy);
    assign lane_hit[lane] = s1_sweep & ~free_map[lane_slot[lane]] & (entry[7:0] == sweep_symbol) & legal;
  end

  // Candidates: the lanes set the slots of one word, a new SWEEP clears the map
  if (SCAN_LANES == 2) begin : g_hits_two
    assign lane_hits = s1_step[0] ? {lane_hit, 2'b00} : {2'b00, lane_hit};
    assign sweep_word_decode = 128'(1) << s1_step[STEP_W-1:1];
  end else begin : g_hits_four
    assign lane_hits = lane_hit;
    assign sweep_word_decode = 128'(1) << s1_step;
  end

  for (genvar word = 0; word < 128; word++) begin : g_candidate_word
    assign candidate_set_bits[4*word +: 4] = sweep_word_decode[word] ? lane_hits : 4'b0000;
  end

  assign candidate_clear_bits = {512{sweep_starting}};
  assign candidate_groups = ((|lane_hits) ? (8'(1) << lane_slot[0][8:6]) : '0) | {8{sweep_starting}};

  // The next state of this map is not needed
  /* verilator lint_off PINCONNECTEMPTY */
  slice_flag_map #(
    .BITS        (512),
    .GROUP       (64),
    .RESET_VALUE (1'b0)
  ) u_candidates (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_bits    (candidate_set_bits),
    .clear_bits  (candidate_clear_bits),
    .group_write (candidate_groups),
    .bits        (candidate_map),
    .next_bits   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A sweep ends once every word is read and every candidate has left the pipeline
  assign release_in_flight = s0_release | sa_release | s1_release | s2_release | s3_release;
  assign sweep_complete = sweep_busy & sweep_reading_done & ~sa_sweep & ~s1_sweep & ~sweep_set_recent
                        & ~release_pick_valid & ~release_in_flight;

  // Announcements: taking an ANNOUNCE clears, level changes, joins and the end of a sweep set
  assign s3_announce_sides[0] = (s3_update & s3_buy_level_change & s3_nonempty_buy) | (s3_join_announce & ~s3_join_side);
  assign s3_announce_sides[1] = (s3_update & s3_sell_level_change & s3_nonempty_sell) | (s3_join_announce & s3_join_side);
  assign sweep_symbol_decode = 256'(1) << sweep_symbol;
  assign announce_decode = 512'(1) << announce_cleared;

  for (genvar symbol = 0; symbol < 256; symbol++) begin : g_announce_symbol
    assign announce_set_bits[2*symbol +: 2] = (s3_symbol_decode[symbol] ? s3_announce_sides : 2'b00)
                                            | ((sweep_complete & sweep_symbol_decode[symbol]) ? 2'b11 : 2'b00);
  end

  assign announce_clear_bits = announce_clear ? announce_decode : '0;
  assign announce_groups = (((|s3_announce_sides) ? (8'(1) << s3_symbol[7:5]) : '0)
                         | (sweep_complete ? (8'(1) << sweep_symbol[7:5]) : '0)
                         | (announce_clear ? (8'(1) << announce_cleared[8:6]) : '0));

  // The next state of this map is not needed
  /* verilator lint_off PINCONNECTEMPTY */
  slice_flag_map #(
    .BITS        (512),
    .GROUP       (64),
    .RESET_VALUE (1'b0)
  ) u_announce (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_bits    (announce_set_bits),
    .clear_bits  (announce_clear_bits),
    .group_write (announce_groups),
    .bits        (announce_map),
    .next_bits   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Summaries, registered
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      map_written <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      map_written <= map_write;
      stat_busy <= (|pending_map) | (|announce_map) | sweep_busy;
    end
  end

endmodule
