// Slice order and update entry, and the S0 operation register
module slice_ingress #(
  parameter int ORDER_FIFO_DEPTH = 10,
  parameter int UPDATE_FIFO_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ord_valid,
  input  logic [106:0] ord_data,
  output logic         ord_credit,
  input  logic         bq_valid,
  input  logic [61:0]  bq_data,
  output logic         stat_update_drop,

  input  logic         scan_offer_valid,
  input  logic         scan_offer_release,
  input  logic         scan_offer_announce,
  input  logic         scan_offer_sweep,
  input  logic [8:0]   scan_offer_slot,
  input  logic [7:0]   scan_offer_symbol,
  input  logic         scan_offer_side,
  output logic         scan_taken,
  input  logic         scan_work,

  input  logic         event_place_free,
  output logic         event_reserve,
  input  logic         symtab_write_next,

  output logic         s0_update,
  output logic         s0_new,
  output logic         s0_cancel,
  output logic         s0_release,
  output logic         s0_announce,
  output logic         s0_sweep,
  output logic [105:0] s0_data
);

  import rpu_pkg::*;

  localparam int ORDER_WORD_W = SLICE_ORDER_W;
  localparam int UPDATE_WORD_W = SLICE_UPDATE_W;
  localparam int ORDER_POINTER_W = $clog2(ORDER_FIFO_DEPTH);
  localparam int UPDATE_POINTER_W = $clog2(UPDATE_FIFO_DEPTH);
  localparam int WAIT_LIMIT = 16;

  logic                        unit_clk;
  logic                        unit_enable;
  logic                        s0_valid;

  logic [ORDER_POINTER_W-1:0]  order_write_pointer;
  logic [ORDER_POINTER_W-1:0]  order_read_pointer;
  logic [ORDER_POINTER_W:0]    order_count;
  logic                        order_fifo_empty;
  logic [ORDER_WORD_W-1:0]     order_entry [ORDER_FIFO_DEPTH];
  logic                        order_keep;
  logic                        order_pop;
  logic                        order_head_valid;
  logic [ORDER_WORD_W-1:0]     order_head;

  logic [UPDATE_POINTER_W-1:0] update_write_pointer;
  logic [UPDATE_POINTER_W-1:0] update_read_pointer;
  logic [UPDATE_POINTER_W:0]   update_count;
  logic                        update_fifo_empty;
  logic                        update_fifo_full;
  logic [UPDATE_WORD_W-1:0]    update_entry [UPDATE_FIFO_DEPTH];
  logic                        update_write;
  logic                        update_keep;
  logic                        update_pop;
  logic                        update_drop;
  logic                        update_head_valid;
  logic [UPDATE_WORD_W-1:0]    update_head;

  logic                        symtab_free;
  logic                        update_ready;
  logic                        order_ready;
  logic                        scan_ready;
  logic                        take_update;
  logic                        take_order;
  logic                        take_scan;
  logic [4:0]                  wait_count;
  logic                        scan_urgent;
  logic                        scan_first;
  logic                        select_update;
  logic                        select_order;
  logic [105:0]                next_data;

  // Unit clock, opened by any input or any state still to clear
  assign s0_valid = s0_update | s0_new | s0_cancel | s0_release | s0_announce | s0_sweep;
  assign unit_enable = ord_valid | bq_valid | ~order_fifo_empty | ~update_fifo_empty | scan_offer_valid | s0_valid
                     | ord_credit | stat_update_drop | (wait_count != 5'd0);

  rpu_clock_gate u_unit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // Order FIFO, bypassed when empty. Every arriving order is written at the write pointer, and the
  // pointer moves only when the order stays, so that the entry clocks do not wait for the S0 choice.
  // The top's credits keep the FIFO from overflowing.
  assign order_fifo_empty = (order_count == '0);
  assign order_keep = ord_valid & ~(order_fifo_empty & take_order);
  assign order_pop = take_order & ~order_fifo_empty;

  for (genvar index = 0; index < ORDER_FIFO_DEPTH; index++) begin : g_order_entry
    slice_gated_register #(
      .WIDTH (ORDER_WORD_W)
    ) u_entry (
      .clk     (unit_clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (ord_valid & (order_write_pointer == ORDER_POINTER_W'(index))),
      .d       (ord_data),
      .q       (order_entry[index])
    );
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
    end else begin
      if (order_keep) begin
        order_write_pointer <= (order_write_pointer == ORDER_POINTER_W'(ORDER_FIFO_DEPTH - 1)) ? '0 : order_write_pointer + 1'b1;
      end
      if (order_pop) begin
        order_read_pointer <= (order_read_pointer == ORDER_POINTER_W'(ORDER_FIFO_DEPTH - 1)) ? '0 : order_read_pointer + 1'b1;
      end
      if (order_keep & ~order_pop) begin
        order_count <= order_count + 1'b1;
      end else if (order_pop & ~order_keep) begin
        order_count <= order_count - 1'b1;
      end
    end
  end

  assign order_head_valid = ~order_fifo_empty | ord_valid;
  assign order_head = order_fifo_empty ? ord_data : order_entry[order_read_pointer];

  // Update FIFO, bypassed when empty; an update that finds 16 waiting is dropped
  assign update_fifo_empty = (update_count == '0);
  assign update_fifo_full = (update_count == (UPDATE_POINTER_W + 1)'(UPDATE_FIFO_DEPTH));
  assign update_write = bq_valid & ~update_fifo_full;
  assign update_keep = update_write & ~(update_fifo_empty & take_update);
  assign update_pop = take_update & ~update_fifo_empty;
  assign update_drop = bq_valid & update_fifo_full;

  for (genvar index = 0; index < UPDATE_FIFO_DEPTH; index++) begin : g_update_entry
    slice_gated_register #(
      .WIDTH (UPDATE_WORD_W)
    ) u_entry (
      .clk     (unit_clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (update_write & (update_write_pointer == UPDATE_POINTER_W'(index))),
      .d       (bq_data),
      .q       (update_entry[index])
    );
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      update_write_pointer <= '0;
      update_read_pointer <= '0;
      update_count <= '0;
    end else begin
      if (update_keep) begin
        update_write_pointer <= (update_write_pointer == UPDATE_POINTER_W'(UPDATE_FIFO_DEPTH - 1)) ? '0 : update_write_pointer + 1'b1;
      end
      if (update_pop) begin
        update_read_pointer <= (update_read_pointer == UPDATE_POINTER_W'(UPDATE_FIFO_DEPTH - 1)) ? '0 : update_read_pointer + 1'b1;
      end
      if (update_keep & ~update_pop) begin
        update_count <= update_count + 1'b1;
      end else if (update_pop & ~update_keep) begin
        update_count <= update_count - 1'b1;
      end
    end
  end

  assign update_head_valid = ~update_fifo_empty | bq_valid;
  assign update_head = update_fifo_empty ? bq_data : update_entry[update_read_pointer];

  // Choose the operation for S0
  assign symtab_free = ~symtab_write_next;
  assign scan_urgent = (wait_count == 5'(WAIT_LIMIT));
  assign update_ready = update_head_valid & symtab_free;
  assign order_ready = order_head_valid & event_place_free & (order_head[ORDER_WORD_W-1] | symtab_free);
  assign scan_ready = scan_offer_valid & symtab_free & (scan_offer_sweep | event_place_free);

  // A release, announcement or sweep that has waited 16 cycles takes the next free table cycle, ahead of an update,
  // which waits in its FIFO. Otherwise updates come first, then orders, then scan work.
  assign scan_first = scan_ready & scan_urgent;
  assign take_update = update_ready & ~scan_first;
  assign take_order = ~update_ready & order_ready & ~scan_first;
  assign take_scan = scan_first | (~update_ready & scan_ready & ~order_ready);

  assign scan_taken = take_scan;
  assign event_reserve = take_order | (take_scan & ~scan_offer_sweep);

  // Count the cycles that scan work waits. The count holds while a pick is being refreshed, and
  // starts again once an operation is taken or no scan work is left.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (take_scan | ~(scan_offer_valid | scan_work)) begin
      wait_count <= '0;
    end else if (scan_offer_valid & ~scan_urgent) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Assemble the S0 word. The word is selected from what the port offers, not from the full
  // choice above, to keep the port paths short: it matters only when an operation is taken.
  assign select_update = update_ready & ~scan_first;
  assign select_order = order_head_valid & ~(scan_ready & (scan_urgent | ~event_place_free));

  always_comb begin
    next_data = '0;
    if (select_update) begin
      next_data[F_LISTING_HI:F_LISTING_LO] = update_head[U_LISTING_HI:U_LISTING_LO];
      next_data[F_SIDE] = update_head[UPDATE_WORD_W-1];
      next_data[F_PRICE_HI:F_PRICE_LO] = update_head[U_FIRST_HI:U_FIRST_LO];
      next_data[F_QTY_HI:F_QTY_LO] = update_head[U_SECOND_HI:U_SECOND_LO];
    end else if (select_order) begin
      next_data = order_head[105:0];
    end else begin
      next_data[F_HANDLE_LO+8:F_HANDLE_LO] = scan_offer_slot;
      next_data[F_LISTING_LO+10:F_LISTING_LO+3] = scan_offer_symbol;
      next_data[F_SIDE] = scan_offer_side;
    end
  end

  slice_gated_register #(
    .WIDTH (106)
  ) u_s0_data (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (update_head_valid | order_head_valid | scan_offer_valid),
    .d       (next_data),
    .q       (s0_data)
  );

  // S0 kind, credits and drop pulse
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      s0_update <= 1'b0;
      s0_new <= 1'b0;
      s0_cancel <= 1'b0;
      s0_release <= 1'b0;
      s0_announce <= 1'b0;
      s0_sweep <= 1'b0;
      ord_credit <= 1'b0;
      stat_update_drop <= 1'b0;
    end else begin
      s0_update <= take_update;
      s0_new <= take_order & ~order_head[ORDER_WORD_W-1];
      s0_cancel <= take_order & order_head[ORDER_WORD_W-1];
      s0_release <= take_scan & scan_offer_release;
      s0_announce <= take_scan & scan_offer_announce;
      s0_sweep <= take_scan & scan_offer_sweep;
      ord_credit <= take_order;
      stat_update_drop <= update_drop;
    end
  end

endmodule
