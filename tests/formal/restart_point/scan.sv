// Takes and clears of the pending pick in the relocation scan
module scan (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ord_valid,
  input  logic [106:0]      ord_data,
  input  logic              bq_valid,
  input  logic [61:0]       bq_data,
  input  logic              evt_credit,
  input  logic [23:0]       cfg_tick_size,
  input  logic [127:0]      symtab_rdata,
  input  logic [3:0][63:0]  link_read_data,
  input  logic [3:0][63:0]  queue_read_data,
  input  logic [1:0][127:0] record_rdata
);

  logic         judged;
  logic [4:0]   sweep_stages;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, ord_valid, ord_data, bq_valid, bq_data, evt_credit, cfg_tick_size, symtab_rdata,
               link_read_data, queue_read_data, record_rdata}),
    .judged  (judged)
  );

  // Slice as connected, with the macros' read data free
  slice_units u_units (.*);

  // Keep one SWEEP at most between S0 and S3, with the scan busy and no prices yet
  assign sweep_stages = {u_units.s3_sweep, u_units.s2_sweep, u_units.s1_sweep, u_units.sa_sweep, u_units.s0_sweep};

  always_comb begin
    if (judged && rst_n) begin
      if (sweep_stages != '0) begin
        assert (u_units.u_relocation.sweep_busy && !u_units.u_relocation.sweep_prices_ready
                && !u_units.u_relocation.sweep_reading_done);
      end
      assert (u_units.u_relocation.turn != 2'd3);
      assert ((3'(sweep_stages[0]) + 3'(sweep_stages[1]) + 3'(sweep_stages[2]) + 3'(sweep_stages[3])
               + 3'(sweep_stages[4])) <= 3'd1);
      assert (!(u_units.u_relocation.u_pending_pick.taken && u_units.u_relocation.u_pending_pick.clear_valid));
      assert (!u_units.u_relocation.u_pending_pick.taken || u_units.u_relocation.u_pending_pick.pick_valid);
    end
  end

endmodule
