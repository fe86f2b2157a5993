// Event places of the slice event FIFO
module event_places (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         take,
  input  logic [1:0]   kind,
  input  logic         event_made,
  input  logic [105:0] s3_data,
  input  logic [3:0]   s3_event_type,
  input  logic [1:0]   s3_event_reason,
  input  logic [8:0]   s3_slot,
  input  logic [93:0]  s3_record,
  input  logic [23:0]  s3_level,
  input  logic [12:0]  s3_listing,
  input  logic         evt_credit
);

  logic       judged;
  logic       place_free;
  logic [4:0] stage = '0;
  logic [1:0] stage_kind [5];
  logic       s3_reserved;
  logic       s3_new;
  logic       s3_cancel;
  logic       s3_release;
  logic       s3_announce;
  logic       s3_event_valid;
  logic [3:0] in_flight;
  logic [3:0] places;
  logic [3:0] count;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, take, kind, event_made, s3_data, s3_event_type, s3_event_reason, s3_slot, s3_record,
               s3_level, s3_listing, evt_credit}),
    .judged  (judged)
  );

  // Model S0 to S3: an operation taken at S0 reaches S3 five edges later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], take};
    end
    stage_kind[0] <= kind;
    for (int index = 1; index < 5; index++) begin
      stage_kind[index] <= stage_kind[index - 1];
    end
  end

  // NEW and CANCEL always make an event, RELEASE and ANNOUNCE may not
  assign s3_reserved = stage[4];
  assign s3_new = s3_reserved & (stage_kind[4] == 2'd0);
  assign s3_cancel = s3_reserved & (stage_kind[4] == 2'd1);
  assign s3_release = s3_reserved & (stage_kind[4] == 2'd2);
  assign s3_announce = s3_reserved & (stage_kind[4] == 2'd3);
  assign s3_event_valid = s3_new | s3_cancel | ((s3_release | s3_announce) & event_made);

  event_builder u_events (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_reserve    (take),
    .event_place_free (place_free),
    .s3_new           (s3_new),
    .s3_cancel        (s3_cancel),
    .s3_release       (s3_release),
    .s3_announce      (s3_announce),
    .s3_data          (s3_data),
    .s3_event_valid   (s3_event_valid),
    .s3_event_type    (s3_event_type),
    .s3_event_reason  (s3_event_reason),
    .s3_slot          (s3_slot),
    .s3_record        (s3_record),
    .s3_level         (s3_level),
    .s3_listing       (s3_listing),
    .evt_valid        (),
    .evt_data         (),
    .evt_credit       (evt_credit)
  );

  // Take an operation only with a place free
  always_comb assume (!take || place_free);

  // Count places held by events in the FIFO and by operations in the pipeline
  assign in_flight = 4'(stage[0]) + 4'(stage[1]) + 4'(stage[2]) + 4'(stage[3]) + 4'(stage[4]);
  assign places = u_events.places_used;
  assign count = u_events.u_event_fifo.count;

  always_comb begin
    if (judged && rst_n) begin
      assert (places == count + in_flight);
      assert (places <= 4'd8);
      assert (count <= 4'd8);
      if (s3_event_valid) begin
        assert (count < 4'd8);
      end
    end
  end

endmodule
