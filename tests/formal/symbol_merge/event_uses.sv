// Event builder's use of the price check's results
module event_uses #(
  parameter bit FREE_FOR_REPRICED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         event_reserve,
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
  input  logic         evt_credit,
  input  logic [23:0]  free_level,
  input  logic [12:0]  free_listing
);

  logic        level_used;
  logic [23:0] level;
  logic [12:0] listing;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, event_reserve, s3_new, s3_cancel, s3_release, s3_announce, s3_data, s3_event_valid,
               s3_event_type, s3_event_reason, s3_slot, s3_record, s3_level, s3_listing, evt_credit,
               free_level, free_listing}),
    .judged  ()
  );

  // Give the second builder a free level and listing unless S3's event is REPRICED or MOVED
  assign level_used = ((s3_event_type == rpu_pkg::EV_REPRICED) & ~FREE_FOR_REPRICED) | (s3_event_type == rpu_pkg::EV_MOVED);
  assign level = level_used ? s3_level : free_level;
  assign listing = level_used ? s3_listing : free_listing;

  event_builder u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_reserve    (event_reserve),
    .event_place_free (),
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

  event_builder u_free (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_reserve    (event_reserve),
    .event_place_free (),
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
    .s3_level         (level),
    .s3_listing       (listing),
    .evt_valid        (),
    .evt_data         (),
    .evt_credit       (evt_credit)
  );

  // Compare every register and output
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    always_comb begin
      assert (u_reference.u_event_fifo.g_entry[entry].value == u_free.u_event_fifo.g_entry[entry].value);
    end
  end

  always_comb begin
    assert (u_reference.event_place_free == u_free.event_place_free);
    assert (u_reference.evt_valid == u_free.evt_valid);
    assert (u_reference.evt_data == u_free.evt_data);
    assert (u_reference.places_used == u_free.places_used);
    assert (u_reference.credits == u_free.credits);
    assert (u_reference.u_event_fifo.write_pointer == u_free.u_event_fifo.write_pointer);
    assert (u_reference.u_event_fifo.read_pointer == u_free.u_event_fifo.read_pointer);
    assert (u_reference.u_event_fifo.count == u_free.u_event_fifo.count);
  end

endmodule
