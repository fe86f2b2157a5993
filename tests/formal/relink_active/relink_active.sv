// Relink engine against its mutant with the first four terms of s3_active inverted
module relink_active (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 s0_new,
  input  logic                 s0_cancel,
  input  logic                 s0_release,
  input  logic                 s0_announce,
  input  logic [105:0]         s0_data,
  input  logic                 s1_valid,
  input  logic [105:0]         s1_data,
  input  logic                 s2_valid,
  input  logic                 s2_update,
  input  logic                 s2_new,
  input  logic                 s2_cancel,
  input  logic                 s2_release,
  input  logic                 s2_announce,
  input  logic [105:0]         s2_data,
  input  logic [105:0]         s3_data,
  input  logic                 s2_repriced,
  input  logic                 s2_release_legal,
  input  logic [23:0]          s2_level_buy,
  input  logic [23:0]          s2_level_sell,
  input  logic                 s2_symbol_waits,
  input  logic                 sweep_read_request,
  input  logic [6:0]           sweep_read_word,
  input  logic                 sweep_read_upper,
  input  logic [3:0][63:0]     link_read_data,
  input  logic [3:0][63:0]     queue_read_data,
  input  logic [1:0][127:0]    record_rdata
);

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, s0_new, s0_cancel, s0_release, s0_announce, s0_data, s1_valid, s1_data, s2_valid,
               s2_update, s2_new, s2_cancel, s2_release, s2_announce, s2_data, s3_data, s2_repriced,
               s2_release_legal, s2_level_buy, s2_level_sell, s2_symbol_waits, sweep_read_request,
               sweep_read_word, sweep_read_upper, link_read_data, queue_read_data, record_rdata}),
    .judged  ()
  );

  // Take one operation a stage
  always_comb begin
    assume ((3'(s0_new) + 3'(s0_cancel) + 3'(s0_release) + 3'(s0_announce)) <= 3'd1);
    assume ((3'(s2_update) + 3'(s2_new) + 3'(s2_cancel) + 3'(s2_release) + 3'(s2_announce)) <= 3'd1);
    assume (!(s2_update | s2_new | s2_cancel | s2_release | s2_announce) || s2_valid);
  end

  // Reference and mutant, with the same inputs
  relink_pair #(
    .SECOND_MUTANT       (1'b1),
    .HISTORY_WHILE_VALID (1'b1)
  ) u_engines (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .s0_new               (s0_new),
    .s0_cancel            (s0_cancel),
    .s0_release           (s0_release),
    .s0_announce          (s0_announce),
    .s0_data              (s0_data),
    .s1_valid             (s1_valid),
    .s1_data              (s1_data),
    .s2_valid             (s2_valid),
    .s2_update            (s2_update),
    .s2_new               (s2_new),
    .s2_cancel            (s2_cancel),
    .s2_release           (s2_release),
    .s2_announce          (s2_announce),
    .s2_data              (s2_data),
    .s3_data              (s3_data),
    .repriced             ({2{s2_repriced}}),
    .release_legal        ({2{s2_release_legal}}),
    .level_buy            ({2{s2_level_buy}}),
    .level_sell           ({2{s2_level_sell}}),
    .symbol_waits         ({2{s2_symbol_waits}}),
    .sweep_request        ({2{sweep_read_request}}),
    .sweep_word           ({2{sweep_read_word}}),
    .sweep_upper          ({2{sweep_read_upper}}),
    .link_read_data       (link_read_data),
    .queue_read_data      (queue_read_data),
    .record_rdata         (record_rdata),
    .release_limit_needed (1'b1),
    .link2_needed         (1'b1),
    .record1_needed       (1'b1),
    .s2_record_needed     (1'b1),
    .s3_record_needed     (1'b1),
    .sweep_grant          (),
    .link1_word           (),
    .link2_word           (),
    .link3_word           (),
    .free_slots           (),
    .join_side            (),
    .join_announce        (),
    .nonempty_buy         (),
    .nonempty_sell        ()
  );

  // Check that each of the first four terms comes with an event
  always_comb begin
    assert (!(u_engines.u_reference.s3_append | u_engines.u_reference.s3_unlink | u_engines.u_reference.s3_desc_valid
              | u_engines.u_reference.s3_next_valid) || u_engines.u_reference.s3_event_valid);
  end

endmodule
