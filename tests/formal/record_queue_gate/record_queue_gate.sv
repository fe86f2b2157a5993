// Record write queue against its mutant
module record_queue_gate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [102:0] push_entry,
  input  logic         pop
);

  logic judged;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, push, push_entry, pop}),
    .judged  (judged)
  );

  // Reference and mutant, which the script changes after elaboration
  slice_record_queue u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_entry  (push_entry),
    .pop         (pop),
    .entry_valid (),
    .entry       ()
  );

  slice_record_queue u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_entry  (push_entry),
    .pop         (pop),
    .entry_valid (),
    .entry       ()
  );

  // Compare the valid flags and every valid entry
  always_comb begin
    if (judged) begin
      assert (u_reference.entry_valid == u_mutant.entry_valid);
      for (int index = 0; index < 4; index++) begin
        if (u_reference.entry_valid[index]) begin
          assert (u_reference.entry[index] == u_mutant.entry[index]);
        end
      end
    end
  end

endmodule
