// Event merge of one column's south and north slice
module rpu_column_merge
  import rpu_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter int SLICE_BUFFER_DEPTH = 3,
  parameter int EAST_CREDITS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     south_valid,
  input  logic [SLICE_EVENT_W-1:0] south_data,
  output logic                     south_credit,
  input  logic                     north_valid,
  input  logic [SLICE_EVENT_W-1:0] north_data,
  output logic                     north_credit,

  output logic                     column_valid,
  output logic [SLICE_EVENT_W-1:0] column_data,
  input  logic                     east_credit
);

  localparam int OWED_W = $clog2(SLICE_BUFFER_DEPTH + 1);
  localparam int EAST_W = $clog2(EAST_CREDITS + 1);

  logic                          unit_enable;
  logic                          unit_clk;
  logic                          data_clk;

  logic [1:0]                    slice_valid;
  logic [1:0][SLICE_EVENT_W-1:0] slice_data;
  logic [1:0]                    empty;
  logic [1:0]                    owing;
  logic [1:0]                    credit_pulse;
  logic [1:0]                    candidate_valid;
  logic [1:0][SLICE_EVENT_W-1:0] candidate_data;
  logic [1:0]                    grant;
  logic [1:0]                    depart;
  logic                          pick;
  logic                          last_north;

  logic [EAST_W-1:0]             east_count;
  logic [EAST_W-1:0]             east_count_next;
  logic                          east_ok;

  assign slice_valid = {north_valid, south_valid};
  assign slice_data = {north_data, south_data};

  // Unit gate and output data gate
  assign unit_enable = (|slice_valid)
                     | ~(&empty)
                     | column_valid
                     | (|owing)
                     | (|credit_pulse)
                     | east_credit;

  rpu_clock_gate u_unit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  rpu_clock_gate u_data_gate (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .enable      (|candidate_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // Input buffer of each slice, bypassed when empty
  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam logic [2:0] SLICE_NUMBER = 3'(COLUMN + 4 * side);

    logic [2:0]               kind;
    logic                     carries_handle;
    logic [SLICE_EVENT_W-1:0] stamped;
    logic [SLICE_EVENT_W-1:0] head;
    logic                     push;
    logic                     pop;
    logic [OWED_W-1:0]        owed;
    logic                     send_credit;
    logic                     unused_full;
    logic [$clog2(SLICE_BUFFER_DEPTH + 1)-1:0] unused_count;

    // Put the slice number into the handle
    assign kind = slice_data[side][SLICE_EVENT_W-1 -: 3];
    assign carries_handle = (kind == EV_REPRICED[2:0]) | (kind == EV_RELEASED[2:0]) | (kind == EV_CANCELLED[2:0]);

    always_comb begin
      stamped = slice_data[side];
      if (carries_handle) begin
        stamped[F_HANDLE_LO + SLOT_W +: 3] = SLICE_NUMBER;
      end
    end

    assign depart[side] = pick & grant[side];
    assign pop = depart[side] & ~empty[side];
    assign push = slice_valid[side] & ~(depart[side] & empty[side]);

    rpu_fifo #(
      .WIDTH (SLICE_EVENT_W),
      .DEPTH (SLICE_BUFFER_DEPTH)
    ) u_buffer (
      .clk       (unit_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push),
      .push_data (stamped),
      .pop       (pop),
      .pop_data  (head),
      .empty     (empty[side]),
      .full      (unused_full),
      .count     (unused_count)
    );

    assign candidate_valid[side] = ~empty[side] | slice_valid[side];
    assign candidate_data[side] = empty[side] ? stamped : head;

    // Grant the buffer depth after reset, then return a credit for each event that leaves
    assign owing[side] = (owed != '0);
    assign send_credit = owing[side] | depart[side];

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        owed <= OWED_W'(SLICE_BUFFER_DEPTH);
        credit_pulse[side] <= 1'b0;
      end else begin
        if (owing[side] & ~depart[side]) begin
          owed <= owed - 1'b1;
        end
        credit_pulse[side] <= send_credit;
      end
    end
  end

  assign south_credit = credit_pulse[0];
  assign north_credit = credit_pulse[1];

  // Round robin between south and north
  assign grant[1] = candidate_valid[1] & (~candidate_valid[0] | ~last_north);
  assign grant[0] = candidate_valid[0] & ~grant[1];
  assign pick = east_ok & (|candidate_valid);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      last_north <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      if (pick) begin
        last_north <= grant[1];
      end
      column_valid <= pick;
    end
  end

  always_ff @(posedge data_clk) begin
    column_data <= grant[1] ? candidate_data[1] : candidate_data[0];
  end

  // Credits for this column's buffer at the east end
  always_comb begin
    east_count_next = east_count;
    if (pick & ~east_credit) begin
      east_count_next = east_count - 1'b1;
    end else if (east_credit & ~pick) begin
      east_count_next = east_count + 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      east_count <= EAST_W'(EAST_CREDITS);
      east_ok <= 1'b1;
    end else begin
      east_count <= east_count_next;
      east_ok <= (east_count_next != '0);
    end
  end

endmodule
