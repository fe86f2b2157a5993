// Event assembly, event FIFO with place reservation, and event credits
module event_builder #(
  parameter int EVENT_FIFO_DEPTH = 8,
  parameter int CREDIT_W = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         event_reserve,
  output logic         event_place_free,

  input  logic         s3_new,
  input  logic         s3_cancel,
  input  logic         s3_release,
  input  logic         s3_announce,
  input  logic [105:0] s3_data,
  input  logic         s3_event_valid,
  input  logic [3:0]   s3_event_type,
  input  logic [1:0]   s3_event_reason,
  input  logic [8:0]   s3_slot,
  input  logic [93:0]  s3_record,
  input  logic [23:0]  s3_level,
  input  logic [12:0]  s3_listing,

  output logic         evt_valid,
  output logic [110:0] evt_data,
  input  logic         evt_credit
);

  import rpu_pkg::*;

  localparam int EVENT_WORD_W = SLICE_EVENT_W;
  localparam int PLACE_W = $clog2(EVENT_FIFO_DEPTH + 1);

  logic               unit_clk;
  logic               s3_reserved;
  logic               give_back;
  logic [EVENT_WORD_W-1:0] s3_event;
  logic [105:0]       body;
  logic               fifo_empty;
  logic [EVENT_WORD_W-1:0] fifo_data;
  logic               fifo_push;
  logic               fifo_pop;
  logic               load;
  logic [EVENT_WORD_W-1:0] load_event;
  logic [CREDIT_W-1:0] credits;
  logic [PLACE_W-1:0] places_used;
  logic [PLACE_W-1:0] places_kept;
  logic [PLACE_W-1:0] places_more;

  assign s3_reserved = s3_new | s3_cancel | s3_release | s3_announce;
  assign give_back = s3_reserved & ~s3_event_valid;

  rpu_clock_gate u_unit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (event_reserve | s3_reserved | ~fifo_empty | evt_valid | evt_credit),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // Assemble the event from the S3 registers
  always_comb begin
    body = '0;
    case (s3_event_type)
      EV_REPRICED: begin
        body = s3_data;
        body[F_HANDLE_HI:F_HANDLE_LO] = {3'd0, s3_slot};
        body[F_PRICE_HI:F_PRICE_LO] = s3_level;
      end
      EV_MOVED: begin
        body[F_LISTING_HI:F_LISTING_LO] = s3_listing;
        body[F_SIDE] = s3_data[F_SIDE];
        body[F_PRICE_HI:F_PRICE_LO] = s3_level;
      end
      EV_RELEASED: begin
        body[F_HANDLE_HI:F_HANDLE_LO] = {3'd0, s3_slot};
        body[F_LISTING_HI:F_SIDE] = s3_record[F_LISTING_HI:F_SIDE];
        body[F_PRICE_HI:F_PRICE_LO] = s3_record[F_PRICE_HI:F_PRICE_LO];
        body[F_ID_HI:F_ID_LO] = s3_record[F_ID_HI:F_ID_LO];
      end
      EV_CANCELLED: begin
        body[F_HANDLE_HI:F_HANDLE_LO] = {3'd0, s3_slot};
        body[F_LISTING_HI:F_SIDE] = s3_record[F_LISTING_HI:F_SIDE];
        body[F_QTY_HI:F_QTY_LO] = s3_record[F_QTY_HI:F_QTY_LO];
        body[F_ID_HI:F_ID_LO] = s3_record[F_ID_HI:F_ID_LO];
      end
      default: begin
        body = s3_data;
      end
    endcase
  end

  assign s3_event = {s3_event_type[2:0], s3_event_reason, body};

  // Event FIFO, bypassed into the output register when empty
  assign load = (credits != '0) & (~fifo_empty | s3_event_valid);
  assign fifo_pop = load & ~fifo_empty;
  assign fifo_push = s3_event_valid & ~(fifo_empty & load);
  assign load_event = fifo_empty ? s3_event : fifo_data;

  // Fill level outputs are not needed here
  /* verilator lint_off PINCONNECTEMPTY */
  rpu_fifo #(
    .WIDTH (EVENT_WORD_W),
    .DEPTH (EVENT_FIFO_DEPTH)
  ) u_event_fifo (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (s3_event),
    .pop       (fifo_pop),
    .pop_data  (fifo_data),
    .empty     (fifo_empty),
    .full      (),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Places: taken at S0, given back when the event leaves or when no event is made. The reserve
  // comes late from the S0 choice, so it only selects between two sums made beforehand.
  assign places_kept = places_used - PLACE_W'(load) - PLACE_W'(give_back);
  assign places_more = places_kept + 1'b1;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      places_used <= '0;
    end else begin
      places_used <= event_reserve ? places_more : places_kept;
    end
  end

  assign event_place_free = (places_used < PLACE_W'(EVENT_FIFO_DEPTH));

  // Credits from the column stage, none after reset
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_W'(evt_credit) - CREDIT_W'(load);
    end
  end

  // Output register
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= load;
    end
  end

  slice_gated_register #(
    .WIDTH (EVENT_WORD_W)
  ) u_output (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load),
    .d       (load_event),
    .q       (evt_data)
  );

endmodule
