// Link, queue and record tables: append, unlink, slot choice and the write forward
module relink_engine #(
  parameter int SCAN_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Each unit reads only its own fields of the operation word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s0_new,
  input  logic         s0_cancel,
  input  logic         s0_release,
  input  logic         s0_announce,
  input  logic [105:0] s0_data,
  input  logic         s1_valid,
  input  logic [105:0] s1_data,
  input  logic         s2_valid,
  input  logic         s2_update,
  input  logic         s2_new,
  input  logic         s2_cancel,
  input  logic         s2_release,
  input  logic         s2_announce,
  input  logic [105:0] s2_data,
  input  logic [105:0] s3_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         s2_repriced,
  input  logic         s2_release_legal,
  input  logic [23:0]  s2_level_buy,
  input  logic [23:0]  s2_level_sell,
  output logic [23:0]  s2_release_limit,
  output logic         s2_release_side,
  input  logic         s2_symbol_waits,

  input  logic         sweep_read_request,
  input  logic [6:0]   sweep_read_word,
  input  logic         sweep_read_upper,
  output logic         sweep_read_grant,
  output logic [63:0]  s1_link1_word,
  output logic [63:0]  s1_link2_word,
  output logic [63:0]  s1_link3_word,
  output logic [511:0] free_map,

  output logic [8:0]   s3_slot,
  output logic         s3_join_side,
  output logic         s3_join_announce,
  output logic         s3_nonempty_buy,
  output logic         s3_nonempty_sell,
  output logic         s3_event_valid,
  output logic [3:0]   s3_event_type,
  output logic [1:0]   s3_event_reason,
  output logic [93:0]  s3_record,
  output logic [9:0]   stat_resting,

  output logic [3:0]         link_read_en,
  output logic [3:0][6:0]    link_read_addr,
  input  logic [3:0][63:0]   link_read_data,
  output logic [3:0]         link_write_en,
  output logic [3:0][6:0]    link_write_addr,
  output logic [3:0][63:0]   link_write_data,
  output logic [3:0][63:0]   link_write_mask,

  output logic [3:0]         queue_read_en,
  output logic [3:0][6:0]    queue_read_addr,
  input  logic [3:0][63:0]   queue_read_data,
  output logic [3:0]         queue_write_en,
  output logic [3:0][6:0]    queue_write_addr,
  output logic [3:0][63:0]   queue_write_data,
  output logic [3:0][63:0]   queue_write_mask,

  output logic [1:0]         record_ce,
  output logic [1:0]         record_we,
  output logic [1:0][7:0]    record_addr,
  output logic [1:0][127:0]  record_wdata,
  input  logic [1:0][127:0]  record_rdata
);

  import rpu_pkg::*;

  localparam int DESC_W = 43;
  localparam int RECORD_W = 94;
  localparam int QUEUE_ENTRY_W = RECORD_W + 9;
  localparam int RECORD_QUEUE_DEPTH = 4;

  // Descriptor fields
  localparam int HEAD_LO = 0;
  localparam int TAIL_LO = 9;
  localparam int LEVEL_LO = 18;
  localparam int FLAG_BIT = 42;

  logic                unit_clk;
  logic                unit_enable;

  // S0 reads
  logic                op_reads_link;
  logic [8:0]          s0_slot;
  logic [7:0]          s0_symbol;
  logic                s0_reads_queue;
  logic [3:0]          s0_queue_banks;
  logic [3:0]          s0_link_banks;
  logic [1:0]          s0_record_reads;
  logic [3:0]         sa_queue_banks;
  logic [3:0]         sa_link_banks;
  logic [1:0]         sa_record_reads;

  // S1 raw words
  logic [DESC_W-1:0]   s1_desc_raw [4];
  logic [35:0]         s1_link0_word;
  logic [39:0]         s1_link1_raw;
  logic [RECORD_W-1:0] s1_record_raw [2];

  // Write history
  logic                s3_desc_valid;
  logic [DESC_W-1:0]   s3_desc_data;
  logic                w1_desc_valid;
  logic [8:0]          w1_desc_addr;
  logic [DESC_W-1:0]   w1_desc_data;
  logic                w2_desc_valid;
  logic [8:0]          w2_desc_addr;
  logic [DESC_W-1:0]   w2_desc_data;

  logic                s3_next_valid;
  logic [8:0]          s3_next_slot;
  logic [8:0]          s3_next_value;
  logic                w1_next_valid;
  logic [8:0]          w1_next_slot;
  logic [8:0]          w1_next_value;
  logic                w2_next_valid;
  logic [8:0]          w2_next_slot;
  logic [8:0]          w2_next_value;

  logic                s3_prev_valid;
  logic [8:0]          s3_prev_slot;
  logic [8:0]          s3_prev_value;
  logic                s3_prev_side;
  logic                s3_prev_side_write;
  logic                w1_prev_valid;
  logic [8:0]          w1_prev_slot;
  logic [8:0]          w1_prev_value;
  logic                w1_prev_side;
  logic                w1_prev_side_write;
  logic                w2_prev_valid;
  logic [8:0]          w2_prev_slot;
  logic [8:0]          w2_prev_value;
  logic                w2_prev_side;
  logic                w2_prev_side_write;

  logic [31:0]         s3_entry_value;
  logic                w1_entry_valid;
  logic [8:0]          w1_entry_slot;
  logic [31:0]         w1_entry_value;
  logic                w2_entry_valid;
  logic [8:0]          w2_entry_slot;
  logic [31:0]         w2_entry_value;

  logic                w1_record_valid;
  logic [8:0]          w1_record_slot;
  logic [RECORD_W-1:0] w1_record_value;

  // Record write queue
  logic                         queue_push;
  logic                         queue_pop;
  logic [RECORD_QUEUE_DEPTH-1:0] queue_entry_valid;
  logic [RECORD_QUEUE_DEPTH-1:0][QUEUE_ENTRY_W-1:0] queue_entry;
  logic [RECORD_QUEUE_DEPTH-1:0][8:0] queue_entry_slot;
  logic [RECORD_QUEUE_DEPTH-1:0][RECORD_W-1:0] queue_entry_record;
  logic                         record_write_valid;
  logic [8:0]         record_write_slot;
  logic [RECORD_W-1:0]          record_write_value;
  logic                         record_write_done;

  // S1 merge
  logic [8:0]          s1_slot;
  logic [7:0]          s1_symbol;
  logic [1:0]          s1_lane;
  logic [DESC_W-1:0]   s1_desc [2];
  logic [8:0]          s1_next;
  logic [8:0]          s1_prev;
  logic                s1_side;
  logic [31:0]         s1_entry;
  logic [RECORD_W-1:0] s1_record;
  logic                s1_free;
  logic [1:0]          s1_empty;

  // S2 registers and merge
  logic [DESC_W-1:0]   s2_desc_reg [2];
  logic [8:0]          s2_next_reg;
  logic [8:0]          s2_prev_reg;
  logic                s2_side_reg;
  logic [31:0]         s2_entry_reg;
  logic [RECORD_W-1:0] s2_record_reg;
  logic                s2_free_reg;
  logic [1:0]          s2_empty_reg;

  logic [8:0]          s2_slot;
  logic [7:0]          s2_symbol;
  logic                s2_op_side;
  logic [DESC_W-1:0]   s2_desc_merged [2];
  logic [1:0]          s2_empty_merged;
  logic [8:0]          s2_next;
  logic [8:0]          s2_prev;
  logic                s2_side;
  logic [31:0]         s2_entry;
  logic [RECORD_W-1:0] s2_record;
  logic                s2_free;
  logic                s2_queue_side;
  logic [DESC_W-1:0]   s2_desc;
  logic                s2_empty;
  logic [8:0]          s2_head;
  logic [8:0]          s2_tail;
  logic [23:0]         s2_sent_level;
  logic                s2_flag;

  // S2 decision
  logic                slot_found;
  logic [8:0]          new_slot;
  logic [23:0]         s2_level;
  logic                append;
  logic                cancel_ok;
  logic                release_ok;
  logic                unlink;
  logic                is_head;
  logic                is_tail;
  logic                level_differs;
  logic                more_aggressive;
  logic                less_aggressive;
  logic                announce_send;
  logic                event_valid;
  logic [3:0]          event_type;
  logic [1:0]          event_reason;
  logic [DESC_W-1:0]   desc_next;
  logic                empty_write;
  logic                empty_value;

  logic                s3_append;
  logic                s3_unlink;
  logic [8:0]          s3_queue;
  logic                s3_change;
  logic                s3_empty_write;
  logic                s3_empty_value;
  logic                s3_active;
  logic [511:0]        slot_decode;
  logic [511:0]        queue_decode;
  logic [511:0]        free_next;
  logic [511:0]        queue_empty_next;

  // Unit clock
  assign s3_active = s3_append | s3_unlink | s3_desc_valid | s3_next_valid | s3_prev_valid | s3_empty_write
                   | s3_event_valid | s3_join_announce | s3_nonempty_buy | s3_nonempty_sell;
  assign unit_enable = s0_new | s0_cancel | s0_release | s0_announce | sweep_read_request
                     | (|sa_queue_banks) | (|sa_link_banks) | (|sa_record_reads)
                     | s1_valid | s2_valid | s3_active
                     | w1_desc_valid | w2_desc_valid | w1_next_valid | w2_next_valid | w1_prev_valid | w2_prev_valid
                     | w1_entry_valid | w2_entry_valid | w1_record_valid | (|queue_entry_valid);

  rpu_clock_gate u_unit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // S0 read ports: a CANCEL or RELEASE owns the link read ports, the sweep takes them otherwise
  assign s0_slot = s0_data[F_HANDLE_LO+8:F_HANDLE_LO];
  assign s0_symbol = s0_data[F_LISTING_LO+10:F_LISTING_LO+3];
  assign op_reads_link = s0_cancel | s0_release;
  assign sweep_read_grant = sweep_read_request & ~op_reads_link;
  assign s0_reads_queue = s0_new | s0_cancel | s0_announce;

  always_comb begin
    s0_queue_banks = '0;
    if (s0_reads_queue) begin
      s0_queue_banks[{s0_symbol[0], s0_data[F_SIDE]}] = 1'b1;
    end
    if (s0_release) begin
      s0_queue_banks[{s0_symbol[0], 1'b0}] = 1'b1;
      s0_queue_banks[{s0_symbol[0], 1'b1}] = 1'b1;
    end
  end

  always_comb begin
    s0_link_banks = '0;
    if (op_reads_link) begin
      s0_link_banks[0] = 1'b1;
      s0_link_banks[1] = 1'b1;
      s0_link_banks[2] = ~s0_slot[1];
      s0_link_banks[3] = s0_slot[1];
    end else if (sweep_read_request) begin
      s0_link_banks[1] = 1'b1;
      s0_link_banks[2] = (SCAN_LANES == 4) | ~sweep_read_upper;
      s0_link_banks[3] = (SCAN_LANES == 4) | sweep_read_upper;
    end
  end

  assign s0_record_reads = {op_reads_link & s0_slot[0], op_reads_link & ~s0_slot[0]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_read_port
    assign queue_read_en[bank] = s0_queue_banks[bank];
    assign queue_read_addr[bank] = s0_symbol[7:1];
    assign link_read_en[bank] = s0_link_banks[bank];
    assign link_read_addr[bank] = op_reads_link ? s0_slot[8:2] : sweep_read_word;
  end

  // Read enables in the SRAM stage
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      sa_queue_banks <= '0;
      sa_link_banks <= '0;
      sa_record_reads <= '0;
    end else begin
      sa_queue_banks <= s0_queue_banks;
      sa_link_banks <= s0_link_banks;
      sa_record_reads <= s0_record_reads;
    end
  end

  // S1: register every macro output
  for (genvar bank = 0; bank < 4; bank++) begin : g_queue_raw
    slice_gated_register #(
      .WIDTH (DESC_W)
    ) u_raw (
      .clk     (unit_clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (sa_queue_banks[bank]),
      .d       (queue_read_data[bank][DESC_W-1:0]),
      .q       (s1_desc_raw[bank])
    );
  end

  slice_gated_register #(
    .WIDTH (36)
  ) u_link0_raw (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sa_link_banks[0]),
    .d       (link_read_data[0][35:0]),
    .q       (s1_link0_word)
  );

  slice_gated_register #(
    .WIDTH (40)
  ) u_link1_raw (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sa_link_banks[1]),
    .d       (link_read_data[1][39:0]),
    .q       (s1_link1_raw)
  );

  slice_gated_register #(
    .WIDTH (64)
  ) u_link2_raw (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sa_link_banks[2]),
    .d       (link_read_data[2]),
    .q       (s1_link2_word)
  );

  slice_gated_register #(
    .WIDTH (64)
  ) u_link3_raw (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sa_link_banks[3]),
    .d       (link_read_data[3]),
    .q       (s1_link3_word)
  );

  assign s1_link1_word = {24'd0, s1_link1_raw};

  for (genvar macro = 0; macro < 2; macro++) begin : g_record_raw
    slice_gated_register #(
      .WIDTH (RECORD_W)
    ) u_raw (
      .clk     (unit_clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (sa_record_reads[macro]),
      .d       (record_rdata[macro][RECORD_W-1:0]),
      .q       (s1_record_raw[macro])
    );
  end

  // S1: merge the writes of S3 and the two cycles before, newest last
  assign s1_slot = s1_data[F_HANDLE_LO+8:F_HANDLE_LO];
  assign s1_symbol = s1_data[F_LISTING_LO+10:F_LISTING_LO+3];
  assign s1_lane = s1_slot[1:0];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      s1_desc[side] = s1_desc_raw[{s1_symbol[0], side[0]}];
      if (w2_desc_valid && (w2_desc_addr == {s1_symbol, side[0]})) begin
        s1_desc[side] = w2_desc_data;
      end
      if (w1_desc_valid && (w1_desc_addr == {s1_symbol, side[0]})) begin
        s1_desc[side] = w1_desc_data;
      end
      if (s3_desc_valid && (s3_queue == {s1_symbol, side[0]})) begin
        s1_desc[side] = s3_desc_data;
      end
    end
  end

  always_comb begin
    s1_next = s1_link0_word[9*s1_lane +: 9];
    if (w2_next_valid && (w2_next_slot == s1_slot)) begin
      s1_next = w2_next_value;
    end
    if (w1_next_valid && (w1_next_slot == s1_slot)) begin
      s1_next = w1_next_value;
    end
    if (s3_next_valid && (s3_next_slot == s1_slot)) begin
      s1_next = s3_next_value;
    end
  end

  always_comb begin
    s1_prev = s1_link1_raw[10*s1_lane +: 9];
    s1_side = s1_link1_raw[10*s1_lane + 9];
    if (w2_prev_valid && (w2_prev_slot == s1_slot)) begin
      s1_prev = w2_prev_value;
      if (w2_prev_side_write) begin
        s1_side = w2_prev_side;
      end
    end
    if (w1_prev_valid && (w1_prev_slot == s1_slot)) begin
      s1_prev = w1_prev_value;
      if (w1_prev_side_write) begin
        s1_side = w1_prev_side;
      end
    end
    if (s3_prev_valid && (s3_prev_slot == s1_slot)) begin
      s1_prev = s3_prev_value;
      if (s3_prev_side_write) begin
        s1_side = s3_prev_side;
      end
    end
  end

  always_comb begin
    s1_entry = s1_slot[1] ? s1_link3_word[32*s1_slot[0] +: 32] : s1_link2_word[32*s1_slot[0] +: 32];
    if (w2_entry_valid && (w2_entry_slot == s1_slot)) begin
      s1_entry = w2_entry_value;
    end
    if (w1_entry_valid && (w1_entry_slot == s1_slot)) begin
      s1_entry = w1_entry_value;
    end
    if (s3_append && (s3_slot == s1_slot)) begin
      s1_entry = s3_entry_value;
    end
  end

  // Split each write queue entry into its slot and its record
  for (genvar index = 0; index < RECORD_QUEUE_DEPTH; index++) begin : g_queue_fields
    assign queue_entry_slot[index] = queue_entry[index][QUEUE_ENTRY_W-1:RECORD_W];
    assign queue_entry_record[index] = queue_entry[index][RECORD_W-1:0];
  end

  // Records also come from the write queue, oldest entry first
  always_comb begin
    s1_record = s1_record_raw[s1_slot[0]];
    if (w1_record_valid && (w1_record_slot == s1_slot)) begin
      s1_record = w1_record_value;
    end
    for (int index = 0; index < RECORD_QUEUE_DEPTH; index++) begin
      if (queue_entry_valid[index] && (queue_entry_slot[index] == s1_slot)) begin
        s1_record = queue_entry_record[index];
      end
    end
    if (s3_append && (s3_slot == s1_slot)) begin
      s1_record = s3_data[RECORD_W-1:0];
    end
  end

  // Flop maps, with the S3 change merged in through their next state
  assign s3_change = s3_append | s3_unlink;
  assign s1_free = free_next[s1_slot];
  assign s1_empty = {queue_empty_next[{s1_symbol, 1'b1}], queue_empty_next[{s1_symbol, 1'b0}]};

  slice_gated_register #(
    .WIDTH (2 * DESC_W + 9 + 9 + 1 + 32 + RECORD_W + 1 + 2)
  ) u_s2 (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (s1_valid),
    .d       ({s1_desc[1], s1_desc[0], s1_next, s1_prev, s1_side, s1_entry, s1_record, s1_free, s1_empty}),
    .q       ({s2_desc_reg[1], s2_desc_reg[0], s2_next_reg, s2_prev_reg, s2_side_reg, s2_entry_reg, s2_record_reg,
               s2_free_reg, s2_empty_reg})
  );

  // S2: merge the write of the operation now in S3
  assign s2_slot = s2_data[F_HANDLE_LO+8:F_HANDLE_LO];
  assign s2_symbol = s2_data[F_LISTING_LO+10:F_LISTING_LO+3];
  assign s2_op_side = s2_data[F_SIDE];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      s2_desc_merged[side] = s2_desc_reg[side];
      s2_empty_merged[side] = s2_empty_reg[side];
      if (s3_desc_valid && (s3_queue == {s2_symbol, side[0]})) begin
        s2_desc_merged[side] = s3_desc_data;
      end
      if (s3_empty_write && (s3_queue == {s2_symbol, side[0]})) begin
        s2_empty_merged[side] = s3_empty_value;
      end
    end
  end

  assign s2_next = (s3_next_valid && (s3_next_slot == s2_slot)) ? s3_next_value : s2_next_reg;
  assign s2_prev = (s3_prev_valid && (s3_prev_slot == s2_slot)) ? s3_prev_value : s2_prev_reg;
  assign s2_side = (s3_prev_valid && s3_prev_side_write && (s3_prev_slot == s2_slot)) ? s3_prev_side : s2_side_reg;
  assign s2_entry = (s3_append && (s3_slot == s2_slot)) ? s3_entry_value : s2_entry_reg;
  assign s2_record = (s3_append && (s3_slot == s2_slot)) ? s3_data[RECORD_W-1:0] : s2_record_reg;
  assign s2_free = (s3_change && (s3_slot == s2_slot)) ? s3_unlink : s2_free_reg;

  assign s2_release_limit = s2_entry[31:8];
  assign s2_release_side = s2_side;

  // The queue of a RELEASE is on the side that its link entry holds
  assign s2_queue_side = s2_release ? s2_side : s2_op_side;
  assign s2_desc = s2_desc_merged[s2_queue_side];
  assign s2_empty = s2_empty_merged[s2_queue_side];
  assign s2_head = s2_desc[HEAD_LO +: 9];
  assign s2_tail = s2_desc[TAIL_LO +: 9];
  assign s2_sent_level = s2_desc[LEVEL_LO +: 24];
  assign s2_flag = s2_desc[FLAG_BIT];

  // Lowest free slot, with the S3 change merged in through the map's next state
  slice_priority_encoder #(
    .WIDTH (512)
  ) u_slot_choice (
    .bits  (free_next),
    .found (slot_found),
    .index (new_slot)
  );

  // Decide
  assign s2_level = s2_op_side ? s2_level_sell : s2_level_buy;
  assign append = s2_new & s2_repriced & slot_found;
  assign cancel_ok = s2_cancel & ~s2_free
                   & (s2_record[F_ID_HI:F_ID_LO] == s2_data[F_ID_HI:F_ID_LO])
                   & (s2_record[F_LISTING_HI:F_LISTING_LO] == s2_data[F_LISTING_HI:F_LISTING_LO])
                   & (s2_record[F_SIDE] == s2_op_side);
  assign release_ok = s2_release & ~s2_free & (s2_entry[7:0] == s2_symbol) & s2_release_legal;
  assign unlink = cancel_ok | release_ok;
  assign is_head = (s2_head == s2_slot);
  assign is_tail = (s2_tail == s2_slot);
  assign level_differs = (s2_level != s2_sent_level);
  assign more_aggressive = s2_op_side ? (s2_level < s2_sent_level) : (s2_level > s2_sent_level);
  assign less_aggressive = s2_op_side ? (s2_level > s2_sent_level) : (s2_level < s2_sent_level);
  assign announce_send = s2_announce & ~s2_empty & (level_differs | s2_flag) & ~(more_aggressive & s2_symbol_waits);

  always_comb begin
    event_valid = s2_new | s2_cancel | release_ok | announce_send;
    event_type = EV_ACCEPTED;
    event_reason = 2'd0;
    if (s2_new) begin
      if (~s2_repriced) begin
        event_type = EV_ACCEPTED;
      end else if (slot_found) begin
        event_type = EV_REPRICED;
      end else begin
        event_type = EV_REJECTED;
        event_reason = RJ_FULL;
      end
    end
    if (s2_cancel) begin
      if (cancel_ok) begin
        event_type = EV_CANCELLED;
      end else begin
        event_type = EV_REJECTED;
        event_reason = RJ_UNKNOWN;
      end
    end
    if (s2_release) begin
      event_type = EV_RELEASED;
    end
    if (s2_announce) begin
      event_type = EV_MOVED;
    end
  end

  // Descriptor after the operation
  always_comb begin
    desc_next = s2_desc;
    if (s2_new) begin
      desc_next[TAIL_LO +: 9] = new_slot;
      if (s2_empty) begin
        desc_next[HEAD_LO +: 9] = new_slot;
        desc_next[LEVEL_LO +: 24] = s2_level;
        desc_next[FLAG_BIT] = 1'b0;
      end else begin
        desc_next[FLAG_BIT] = s2_flag | level_differs;
        // Keep the least aggressive price that the queue was told, so that a MOVED past the
        // limit of an order that joined below the level last sent waits for the sweep
        if (less_aggressive) begin
          desc_next[LEVEL_LO +: 24] = s2_level;
        end
      end
    end
    if (s2_cancel | s2_release) begin
      if (is_head) begin
        desc_next[HEAD_LO +: 9] = s2_next;
      end
      if (is_tail) begin
        desc_next[TAIL_LO +: 9] = s2_prev;
      end
    end
    if (s2_announce) begin
      desc_next[LEVEL_LO +: 24] = s2_level;
      desc_next[FLAG_BIT] = 1'b0;
    end
  end

  assign empty_write = append | (unlink & is_head & is_tail);
  assign empty_value = ~append;

  // S3 decision flags
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      s3_append <= 1'b0;
      s3_unlink <= 1'b0;
      s3_desc_valid <= 1'b0;
      s3_next_valid <= 1'b0;
      s3_prev_valid <= 1'b0;
      s3_empty_write <= 1'b0;
      s3_event_valid <= 1'b0;
      s3_join_announce <= 1'b0;
      s3_nonempty_buy <= 1'b0;
      s3_nonempty_sell <= 1'b0;
    end else begin
      s3_append <= append;
      s3_unlink <= unlink;
      s3_desc_valid <= append | unlink | announce_send;
      s3_next_valid <= (append & ~s2_empty) | (unlink & ~is_head);
      s3_prev_valid <= append | (unlink & ~is_tail);
      s3_empty_write <= empty_write;
      s3_event_valid <= event_valid;
      s3_join_announce <= append & ~s2_empty & level_differs;
      s3_nonempty_buy <= s2_update & ~s2_empty_merged[0];
      s3_nonempty_sell <= s2_update & ~s2_empty_merged[1];
    end
  end

  // S3 write data
  slice_gated_register #(
    .WIDTH (4 + 2 + 9 + 9 + DESC_W + 9 + 9 + 9 + 9 + 1 + 1 + 32 + RECORD_W + 1)
  ) u_s3 (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (s2_valid),
    .d       ({event_type, event_reason, s2_new ? new_slot : s2_slot, {s2_symbol, s2_queue_side}, desc_next,
               s2_new ? s2_tail : s2_prev, s2_new ? new_slot : s2_next,
               s2_new ? new_slot : s2_next, s2_new ? s2_tail : s2_prev, s2_op_side, s2_new,
               {s2_data[F_PRICE_HI:F_PRICE_LO], s2_symbol}, s2_record, empty_value}),
    .q       ({s3_event_type, s3_event_reason, s3_slot, s3_queue, s3_desc_data,
               s3_next_slot, s3_next_value,
               s3_prev_slot, s3_prev_value, s3_prev_side, s3_prev_side_write,
               s3_entry_value, s3_record, s3_empty_value})
  );

  assign s3_join_side = s3_queue[0];

  // S3 link writes: next pointer, previous pointer and side, symbol and limit
  assign link_write_en[0] = s3_next_valid;
  assign link_write_addr[0] = s3_next_slot[8:2];
  assign link_write_en[1] = s3_prev_valid;
  assign link_write_addr[1] = s3_prev_slot[8:2];
  assign link_write_en[2] = s3_append & ~s3_slot[1];
  assign link_write_addr[2] = s3_slot[8:2];
  assign link_write_en[3] = s3_append & s3_slot[1];
  assign link_write_addr[3] = s3_slot[8:2];

  // Repeat the field in every lane and let the mask pick the lane
  always_comb begin
    link_write_data[0] = {28'd0, {4{s3_next_value}}};
    link_write_data[1] = {24'd0, {4{s3_prev_side, s3_prev_value}}};
    link_write_mask[0] = '0;
    link_write_mask[1] = '0;

    // Decode the lane into constant part-selects. Yosys writes a part-select assigned at a
    // variable offset as a read at a negative offset, which Verilator returns as zero.
    for (int lane = 0; lane < 4; lane++) begin
      link_write_mask[0][9*lane +: 9] = {9{s3_next_slot[1:0] == 2'(lane)}};
      link_write_mask[1][10*lane +: 10] = {s3_prev_side_write, 9'h1FF} & {10{s3_prev_slot[1:0] == 2'(lane)}};
    end

    for (int bank = 2; bank < 4; bank++) begin
      link_write_data[bank] = {2{s3_entry_value}};
      link_write_mask[bank] = {{32{s3_slot[0]}}, {32{~s3_slot[0]}}};
    end
  end

  // S3 descriptor write
  for (genvar bank = 0; bank < 4; bank++) begin : g_queue_write
    assign queue_write_en[bank] = s3_desc_valid & (s3_queue[1:0] == 2'(bank));
    assign queue_write_addr[bank] = s3_queue[8:2];
    assign queue_write_data[bank] = {{(64 - DESC_W){1'b0}}, s3_desc_data};
    assign queue_write_mask[bank] = {{(64 - DESC_W){1'b0}}, {DESC_W{1'b1}}};
  end

  // Write history
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      w1_desc_valid <= 1'b0;
      w2_desc_valid <= 1'b0;
      w1_next_valid <= 1'b0;
      w2_next_valid <= 1'b0;
      w1_prev_valid <= 1'b0;
      w2_prev_valid <= 1'b0;
      w1_entry_valid <= 1'b0;
      w2_entry_valid <= 1'b0;
      w1_record_valid <= 1'b0;
    end else begin
      w1_desc_valid <= s3_desc_valid;
      w2_desc_valid <= w1_desc_valid;
      w1_next_valid <= s3_next_valid;
      w2_next_valid <= w1_next_valid;
      w1_prev_valid <= s3_prev_valid;
      w2_prev_valid <= w1_prev_valid;
      w1_entry_valid <= s3_append;
      w2_entry_valid <= w1_entry_valid;
      w1_record_valid <= record_write_done;
    end
  end

  slice_gated_register #(
    .WIDTH (9 + DESC_W + 18 + 20 + 41)
  ) u_w1 (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (s3_active),
    .d       ({s3_queue, s3_desc_data, s3_next_slot, s3_next_value,
               s3_prev_slot, s3_prev_value, s3_prev_side, s3_prev_side_write, s3_slot, s3_entry_value}),
    .q       ({w1_desc_addr, w1_desc_data, w1_next_slot, w1_next_value,
               w1_prev_slot, w1_prev_value, w1_prev_side, w1_prev_side_write, w1_entry_slot, w1_entry_value})
  );

  slice_gated_register #(
    .WIDTH (9 + DESC_W + 18 + 20 + 41)
  ) u_w2 (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (w1_desc_valid | w1_next_valid | w1_prev_valid | w1_entry_valid),
    .d       ({w1_desc_addr, w1_desc_data, w1_next_slot, w1_next_value,
               w1_prev_slot, w1_prev_value, w1_prev_side, w1_prev_side_write, w1_entry_slot, w1_entry_value}),
    .q       ({w2_desc_addr, w2_desc_data, w2_next_slot, w2_next_value,
               w2_prev_slot, w2_prev_value, w2_prev_side, w2_prev_side_write, w2_entry_slot, w2_entry_value})
  );

  // Record writes: the queue head, or the S3 record when the queue is empty
  assign record_write_valid = queue_entry_valid[0] | s3_append;
  assign record_write_slot = queue_entry_valid[0] ? queue_entry[0][QUEUE_ENTRY_W-1:RECORD_W] : s3_slot;
  assign record_write_value = queue_entry_valid[0] ? queue_entry[0][RECORD_W-1:0] : s3_data[RECORD_W-1:0];
  assign record_write_done = record_write_valid & ~s0_record_reads[record_write_slot[0]];
  assign queue_pop = queue_entry_valid[0] & record_write_done;
  assign queue_push = s3_append & (queue_entry_valid[0] | ~record_write_done);

  slice_record_queue #(
    .WIDTH (QUEUE_ENTRY_W),
    .DEPTH (RECORD_QUEUE_DEPTH)
  ) u_record_queue (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (queue_push),
    .push_entry  ({s3_slot, s3_data[RECORD_W-1:0]}),
    .pop         (queue_pop),
    .entry_valid (queue_entry_valid),
    .entry       (queue_entry)
  );

  for (genvar macro = 0; macro < 2; macro++) begin : g_record_port
    logic writes;

    assign writes = record_write_done & (record_write_slot[0] == macro[0]);
    assign record_ce[macro] = s0_record_reads[macro] | writes;
    assign record_we[macro] = writes;
    assign record_addr[macro] = s0_record_reads[macro] ? s0_slot[8:1] : record_write_slot[8:1];
    assign record_wdata[macro] = {{(128 - RECORD_W){1'b0}}, record_write_value};
  end

  slice_gated_register #(
    .WIDTH (9 + RECORD_W)
  ) u_w1_record (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (record_write_done),
    .d       ({record_write_slot, record_write_value}),
    .q       ({w1_record_slot, w1_record_value})
  );

  // Free slots and empty queues
  assign slot_decode = 512'(1) << s3_slot;
  assign queue_decode = 512'(1) << s3_queue;

  slice_flag_map #(
    .BITS        (512),
    .GROUP       (64),
    .RESET_VALUE (1'b1)
  ) u_free_map (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_bits    (s3_unlink ? slot_decode : '0),
    .clear_bits  (s3_append ? slot_decode : '0),
    .group_write (s3_change ? (8'(1) << s3_slot[8:6]) : '0),
    .bits        (free_map),
    .next_bits   (free_next)
  );

  // Only the next state of the empty map is read
  /* verilator lint_off PINCONNECTEMPTY */
  slice_flag_map #(
    .BITS        (512),
    .GROUP       (64),
    .RESET_VALUE (1'b1)
  ) u_queue_empty (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_bits    ((s3_empty_write & s3_empty_value) ? queue_decode : '0),
    .clear_bits  ((s3_empty_write & ~s3_empty_value) ? queue_decode : '0),
    .group_write (s3_empty_write ? (8'(1) << s3_queue[8:6]) : '0),
    .bits        (),
    .next_bits   (queue_empty_next)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Slots held
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      stat_resting <= '0;
    end else if (s3_append) begin
      stat_resting <= stat_resting + 1'b1;
    end else if (s3_unlink) begin
      stat_resting <= stat_resting - 1'b1;
    end
  end

endmodule
