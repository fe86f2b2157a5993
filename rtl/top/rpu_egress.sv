// Event egress, column merges and east-end merge
module rpu_egress
  import rpu_pkg::*;
#(
  parameter int SLICE_BUFFER_DEPTH = 3,
  parameter int EAST_DEPTH = 3,
  parameter int REJECT_DEPTH = 13
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,
  input  logic [3:0]                           column_rst_n,
  input  logic                                 scan_en,

  input  logic [SLICES-1:0]                    slice_valid,
  input  logic [SLICES-1:0][SLICE_EVENT_W-1:0] slice_data,
  output logic [SLICES-1:0]                    slice_credit,

  input  logic                                 reject_valid,
  input  logic [SLICE_ORDER_W-1:0]             reject_data,
  output logic                                 reject_credit,

  output logic                                 evt_valid,
  output logic [EVENT_W-1:0]                   evt_data,
  input  logic                                 evt_credit,

  output logic                                 event_sent,
  output logic                                 reject_sent,
  output logic                                 answer_sent
);

  localparam int SOURCES = 5;
  localparam int REJECT_SOURCE = 4;
  localparam int SEQUENCE_W = F_SEQ_HI - F_SEQ_LO + 1;
  localparam int TYPE_LO = F_REASON_HI + 1;
  localparam logic [2:0] REJECTED = EV_REJECTED[2:0];
  localparam logic [2:0] ACCEPTED = EV_ACCEPTED[2:0];
  localparam logic [2:0] REPRICED = EV_REPRICED[2:0];
  localparam logic [2:0] CANCELLED = EV_CANCELLED[2:0];

  logic                                  unit_enable;
  logic                                  unit_clk;
  logic                                  merge_clk;
  logic                                  output_clk;

  logic [3:0]                            column_valid;
  logic [3:0][SLICE_EVENT_W-1:0]         column_data;
  logic [3:0]                            east_credit;

  logic [SOURCES-1:0]                    source_valid;
  logic [SOURCES-1:0][SLICE_EVENT_W-1:0] source_data;
  logic [SOURCES-1:0]                    empty;
  logic [SOURCES-1:0]                    candidate_valid;
  logic [SOURCES-1:0][SLICE_EVENT_W-1:0] candidate_data;
  logic [SOURCES-1:0]                    masked;
  logic [SOURCES-1:0]                    grant;
  logic [SOURCES-1:0]                    depart;
  logic [SOURCES-1:0]                    priority_mask;
  logic [SOURCES-1:0]                    returned;
  logic                                  pick;
  logic [SLICE_EVENT_W-1:0]              selected;

  logic                                  merge_valid;
  logic [SLICE_EVENT_W-1:0]              merge_data;
  logic [SEQUENCE_W-1:0]                 merge_sequence;
  logic [SEQUENCE_W-1:0]                 sequence_count;
  logic                                  credit_in;
  logic [7:0]                            credit_count;
  logic [7:0]                            credit_count_next;
  logic                                  credit_ok;
  logic [2:0]                            merge_type;

  // Column merges
  for (genvar column = 0; column < 4; column++) begin : g_column
    rpu_column_merge #(
      .COLUMN             (column),
      .SLICE_BUFFER_DEPTH (SLICE_BUFFER_DEPTH),
      .EAST_CREDITS       (EAST_DEPTH)
    ) u_column_merge (
      .clk          (clk),
      .rst_n        (column_rst_n[column]),
      .scan_en      (scan_en),
      .south_valid  (slice_valid[column]),
      .south_data   (slice_data[column]),
      .south_credit (slice_credit[column]),
      .north_valid  (slice_valid[column + 4]),
      .north_data   (slice_data[column + 4]),
      .north_credit (slice_credit[column + 4]),
      .column_valid (column_valid[column]),
      .column_data  (column_data[column]),
      .east_credit  (east_credit[column])
    );
  end

  // East-end gates
  assign unit_enable = (|source_valid)
                     | ~(&empty)
                     | merge_valid
                     | evt_valid
                     | credit_in
                     | (|returned);

  rpu_clock_gate u_unit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  rpu_clock_gate u_merge_gate (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .enable      (|candidate_valid),
    .test_enable (scan_en),
    .gclk        (merge_clk)
  );

  rpu_clock_gate u_output_gate (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // Five inputs, the four columns and the rejects
  assign source_valid = {reject_valid, column_valid};

  for (genvar column = 0; column < 4; column++) begin : g_source
    assign source_data[column] = column_data[column];
  end

  // Turn a rejected order into its event. The flag bit of the order word tells the two reasons apart.
  function automatic logic [SLICE_EVENT_W-1:0] reject_event(logic [SLICE_ORDER_W-1:0] word);
    reject_event = {REJECTED, 2'b00, word[F_HANDLE_HI:0]};
    reject_event[F_REASON_HI:F_REASON_LO] = word[SLICE_ORDER_W-1] ? RJ_OUTSIDE : RJ_MALFORMED;
  endfunction

  assign source_data[REJECT_SOURCE] = reject_event(reject_data);

  // Input buffer of each source, bypassed when empty
  for (genvar source = 0; source < SOURCES; source++) begin : g_buffer
    localparam int DEPTH = (source == REJECT_SOURCE) ? REJECT_DEPTH : EAST_DEPTH;
    localparam int WIDTH = (source == REJECT_SOURCE) ? SLICE_ORDER_W : SLICE_EVENT_W;

    logic             push;
    logic             pop;
    logic [WIDTH-1:0] head;
    logic             unused_full;
    logic [$clog2(DEPTH + 1)-1:0] unused_count;

    assign pop = depart[source] & ~empty[source];
    assign push = source_valid[source] & ~(depart[source] & empty[source]);

    rpu_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_buffer (
      .clk       (unit_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push),
      .push_data (source_data[source][WIDTH-1:0]),
      .pop       (pop),
      .pop_data  (head),
      .empty     (empty[source]),
      .full      (unused_full),
      .count     (unused_count)
    );

    if (source == REJECT_SOURCE) begin : g_reject
      assign candidate_data[source] = empty[source] ? source_data[source] : reject_event(head);
    end else begin : g_column
      assign candidate_data[source] = empty[source] ? source_data[source] : head;
    end

    assign candidate_valid[source] = ~empty[source] | source_valid[source];
  end

  // Round robin over the five inputs, starting after the last one served
  assign masked = candidate_valid & priority_mask;

  always_comb begin
    grant = '0;
    if (|masked) begin
      for (int source = SOURCES - 1; source >= 0; source--) begin
        if (masked[source]) begin
          grant = SOURCES'(1) << source;
        end
      end
    end else begin
      for (int source = SOURCES - 1; source >= 0; source--) begin
        if (candidate_valid[source]) begin
          grant = SOURCES'(1) << source;
        end
      end
    end
  end

  assign pick = credit_ok & (|candidate_valid);
  assign depart = grant & {SOURCES{pick}};

  always_comb begin
    selected = '0;
    for (int source = 0; source < SOURCES; source++) begin
      selected = selected | (candidate_data[source] & {SLICE_EVENT_W{grant[source]}});
    end
  end

  // Merge register with the sequence stamp, and credit returns to the sources
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      sequence_count <= '0;
      merge_valid <= 1'b0;
      returned <= '0;
    end else begin
      if (pick) begin
        priority_mask <= ~((grant << 1) - SOURCES'(1));
        sequence_count <= sequence_count + 1'b1;
      end
      merge_valid <= pick;
      returned <= depart;
    end
  end

  always_ff @(posedge merge_clk) begin
    merge_data <= selected;
    merge_sequence <= sequence_count;
  end

  assign east_credit = returned[3:0];
  assign reject_credit = returned[REJECT_SOURCE];

  // Event credits from matching
  always_comb begin
    credit_count_next = credit_count;
    if (pick & ~credit_in) begin
      credit_count_next = credit_count - 1'b1;
    end else if (credit_in & ~pick) begin
      credit_count_next = credit_count + 1'b1;
    end
  end

  // Register the credit on the free-running clock, so that the port does not reach the unit gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= evt_credit;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      credit_ok <= 1'b0;
    end else begin
      credit_count <= credit_count_next;
      credit_ok <= (credit_count_next != '0);
    end
  end

  // Output register, with evt_valid low from the first edge of a core reset. An answer is the first event of an
  // order: ACCEPTED, REPRICED, CANCELLED or REJECTED; MOVED and RELEASED answer none.
  assign merge_type = merge_data[SLICE_EVENT_W-1:TYPE_LO];

  always_ff @(posedge unit_clk) begin
    evt_valid <= merge_valid & port_rst_n;
    reject_sent <= merge_valid & port_rst_n & (merge_type == REJECTED);
    answer_sent <= merge_valid & port_rst_n & ((merge_type == REJECTED) | (merge_type == ACCEPTED)
                                               | (merge_type == REPRICED) | (merge_type == CANCELLED));
  end

  // Widen the type code and insert the sequence field. Type codes stop at 6, so the top type bit is
  // tied low rather than registered.
  always_ff @(posedge output_clk) begin
    evt_data[F_OPCODE_HI-1:0] <= {merge_data[SLICE_EVENT_W-1:TYPE_LO], merge_sequence, merge_data[F_REASON_HI:0]};
  end

  assign evt_data[F_OPCODE_HI] = 1'b0;

  assign event_sent = evt_valid;

endmodule
