// Order ingress at the west end of the spine
module rpu_ingress
  import rpu_pkg::*;
#(
  parameter int ORDER_CREDITS = 10,
  parameter int REJECT_CREDITS = 13
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               copy_id,
  input  logic                     cfg_order_enable,

  input  logic                     ord_valid,
  output logic                     ord_ready,
  input  logic [ORDER_W-1:0]       ord_data,

  output logic [SLICE_ORDER_W-1:0] issue_data,
  output logic [SLICES-1:0]        issue_valid,
  output logic                     issue_reject,

  input  logic [SLICES-1:0]        order_credit,
  input  logic                     reject_credit,

  output logic                     order_taken
);

  localparam int CREDIT_W = $clog2(ORDER_CREDITS + 1);
  localparam int REJECT_W = $clog2(REJECT_CREDITS + 1);

  logic                     unit_enable;
  logic                     unit_clk;
  logic                     port_clk;
  logic                     skid_clk;
  logic                     issue_clk;

  logic                     ready_q;
  logic                     take;
  logic                     port_valid;
  // Sequence and reason of an order are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ORDER_W-1:0]       port_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     skid_valid;
  logic [ORDER_W-1:0]       skid_data;
  logic                     advance;
  logic                     port_free;
  logic                     port_load;
  logic                     skid_load;
  logic                     skid_valid_next;

  logic [1:0]               copy_q;
  logic [3:0]               opcode;
  logic                     is_new;
  logic                     is_cancel;
  logic [PRICE_W-1:0]       price;
  logic                     price_reserved;
  logic                     handle_mismatch;
  logic                     malformed;
  logic                     outside;
  logic                     reject;
  logic [2:0]               slice;
  logic [SLICES-1:0]        slice_select;
  logic [SLICES-1:0]        credit_ok;
  logic                     reject_ok;
  logic                     can_issue;
  logic                     issue_order;
  logic                     issue_rejected;
  logic [SLICE_ORDER_W-1:0] issue_word;

  logic [REJECT_W-1:0]      reject_count;
  logic [REJECT_W-1:0]      reject_count_next;

  // Clock gates
  // ord_valid enables no gate below the unit gate's root. The port register has its own gate on clk and
  // its valid bit runs on clk, so that the port reaches only gates that are clocked late in the tree.
  assign unit_enable = port_valid
                     | skid_valid
                     | (|issue_valid)
                     | issue_reject
                     | (|order_credit)
                     | reject_credit;

  rpu_clock_gate u_unit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  rpu_clock_gate u_port_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (port_load),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  // Load the skid buffer on every take while the port register is full, which covers every skid_load. Its word is
  // read only while it is valid, and ready is low then, so a take never overwrites a held order. An enable of
  // skid_load would wait for the issue logic at the spine.
  rpu_clock_gate u_skid_gate (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .enable      (take & port_valid),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  rpu_clock_gate u_issue_gate (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  // Port register and skid buffer
  assign take = ord_valid & ready_q;
  assign port_free = ~port_valid | advance;
  assign port_load = port_free & (skid_valid | take);
  assign skid_load = take & ~port_free;
  assign skid_valid_next = rst_n & (skid_valid ? ~port_free : skid_load);

  // Drop ready on the first edge of a core reset, and one cycle ahead of a full skid buffer
  always_ff @(posedge clk) begin
    ready_q <= port_rst_n & cfg_order_enable & ~skid_valid_next;
  end

  assign ord_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      order_taken <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid | take;
      end
      order_taken <= take;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= skid_valid ? skid_data : ord_data;
  end

  // Register the static copy input, which is timed as a port
  always_ff @(posedge unit_clk) begin
    copy_q <= copy_id;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= ord_data;
  end

  // Validate in the order of the specification
  assign opcode = port_data[F_OPCODE_HI:F_OPCODE_LO];
  assign is_new = (opcode == OP_NEW);
  assign is_cancel = (opcode == OP_CANCEL);
  assign price = port_data[F_PRICE_HI:F_PRICE_LO];
  assign price_reserved = (price == NO_BID) | (price == NO_OFFER);
  assign handle_mismatch = (port_data[F_HANDLE_LO + SLOT_W +: 3] != port_data[F_LISTING_LO +: 3]);
  assign malformed = ~(is_new | is_cancel)
                   | (is_new & price_reserved)
                   | (is_cancel & handle_mismatch);
  assign outside = (port_data[F_LISTING_HI -: 2] != copy_q);
  assign reject = malformed | outside;

  // Choose the slice and check its credit
  assign slice = port_data[F_LISTING_LO +: 3];
  assign slice_select = SLICES'(1) << slice;
  assign can_issue = reject ? reject_ok : credit_ok[slice];
  assign advance = port_valid & can_issue;
  assign issue_order = advance & ~reject;
  assign issue_rejected = advance & reject;

  // Build the slice order word. A rejected order carries its reason in the top bit instead (set for
  // outside this copy, clear for malformed), because the top gives no other reason.
  assign issue_word = {reject ? ~malformed : is_cancel, port_data[F_HANDLE_HI:0]};

  // Issue register
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_reject <= 1'b0;
    end else begin
      issue_valid <= slice_select & {SLICES{issue_order}};
      issue_reject <= issue_rejected;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_data <= issue_word;
  end

  // Order credits, one counter per slice
  for (genvar index = 0; index < SLICES; index++) begin : g_credit
    logic                spend;
    logic [CREDIT_W-1:0] count;
    logic [CREDIT_W-1:0] count_next;

    assign spend = issue_order & slice_select[index];

    always_comb begin
      count_next = count;
      if (spend & ~order_credit[index]) begin
        count_next = count - 1'b1;
      end else if (order_credit[index] & ~spend) begin
        count_next = count + 1'b1;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        count <= CREDIT_W'(ORDER_CREDITS);
        credit_ok[index] <= 1'b1;
      end else begin
        count <= count_next;
        credit_ok[index] <= (count_next != '0);
      end
    end
  end

  // Reject credits for the egress input buffer
  always_comb begin
    reject_count_next = reject_count;
    if (issue_rejected & ~reject_credit) begin
      reject_count_next = reject_count - 1'b1;
    end else if (reject_credit & ~issue_rejected) begin
      reject_count_next = reject_count + 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      reject_count <= REJECT_W'(REJECT_CREDITS);
      reject_ok <= 1'b1;
    end else begin
      reject_count <= reject_count_next;
      reject_ok <= (reject_count_next != '0);
    end
  end

endmodule
