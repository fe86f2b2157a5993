// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  // A chain of up to SEARCH flops is found by the WINDOW bits that reach its output in the last cycles
  localparam int SEARCH = 640;
  localparam int WINDOW = 256;
  localparam int CYCLES = SEARCH + WINDOW;
  localparam int PROGRESS = 128;
  localparam int REPORTED_BITS = 4;

  // Shift clock of the shift mode constraints
  localparam real PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  // Next state of a 32-bit xorshift generator
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Measure a chain by the one lag, up to SEARCH, at which its last WINDOW outputs equal the input or
  // its complement, then check every output bit after the chain's own flush
  task automatic check_chain(input int chain, output int length, output bit inverted, output bit passed);
    logic [CYCLES-1:0] input_bits;
    logic [CYCLES-1:0] output_bits;
    logic [WINDOW-1:0] output_window;
    int differences;
    int found;
    int nearest;
    int nearest_wrong;
    bit nearest_inverted;
    int unknowns;
    int first_unknown;
    int mismatches;
    int first_mismatch;
    string polarity;

    input_bits = sent[chain];
    output_bits = seen[chain];
    output_window = output_bits[CYCLES-1 -: WINDOW];
    length = 0;
    inverted = 1'b0;
    passed = 1'b0;

    // Unknown or constant once the longest chain has flushed
    if ($isunknown(output_window)) begin
      unknowns = 0;
      for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
        unknowns += $isunknown(output_window[bit_index]) ? 1 : 0;
      end
      $display("scan: chain %0d FAIL, %0d of its last %0d output bits unknown", chain, unknowns, WINDOW);
    end else if (output_window == '0 || output_window == '1) begin
      $display("scan: chain %0d FAIL, its output stays at %b for the last %0d cycles", chain, output_window[0],
               WINDOW);
    end else begin

      // Length and polarity
      found = 0;
      nearest = 0;
      nearest_wrong = WINDOW;
      nearest_inverted = 1'b0;
      for (int lag = 0; lag <= SEARCH; lag++) begin
        differences = $countones(output_window ^ input_bits[CYCLES-1-lag -: WINDOW]);
        if (differences == 0 || differences == WINDOW) begin
          found++;
          length = lag;
          inverted = differences == WINDOW;
        end
        if (differences < nearest_wrong || WINDOW - differences < nearest_wrong) begin
          nearest = lag;
          nearest_inverted = WINDOW - differences < differences;
          nearest_wrong = nearest_inverted ? WINDOW - differences : differences;
        end
      end
      polarity = inverted ? "inverted" : "not inverted";

      if (found == 0) begin
        $display("scan: chain %0d FAIL, no length up to %0d flops returns the pattern; the nearest, %0d flops %s, gets %0d of the last %0d bits wrong",
                 chain, SEARCH, nearest, nearest_inverted ? "inverted" : "not inverted", nearest_wrong, WINDOW);
      end else if (found > 1) begin
        $display("scan: chain %0d FAIL, %0d lengths return the pattern", chain, found);
      end else if (length == 0) begin
        $display("scan: chain %0d FAIL, scan_out follows scan_in with no flop between them", chain);
      end else begin

        // Every bit after the flush
        unknowns = 0;
        first_unknown = -1;
        mismatches = 0;
        first_mismatch = -1;
        for (int cycle = length; cycle < CYCLES; cycle++) begin
          if ($isunknown(output_bits[cycle])) begin
            if (unknowns == 0) first_unknown = cycle;
            unknowns++;
          end else if (output_bits[cycle] != (input_bits[cycle - length] ^ inverted)) begin
            if (mismatches < REPORTED_BITS) begin
              $display("scan: chain %0d, cycle %0d: bit %0d sent, %b expected, %b seen", chain, cycle,
                       cycle - length, input_bits[cycle - length] ^ inverted, output_bits[cycle]);
            end
            if (mismatches == 0) first_mismatch = cycle;
            mismatches++;
          end
        end
        if (unknowns > 0 || mismatches > 0) begin
          $display("scan: chain %0d FAIL, %0d flops %s, after the flush %0d bits wrong (first at cycle %0d) and %0d unknown (first at cycle %0d)",
                   chain, length, polarity, mismatches, first_mismatch, unknowns, first_unknown);
        end else begin
          $display("scan: chain %0d: %0d flops, %s, %0d bits intact", chain, length, polarity, CYCLES - length);
          passed = 1'b1;
        end
      end
    end
  endtask

  initial begin
    logic [31:0] state;
    string report_name;
    int report_file;
    int expected_flops;
    int failed;
    int flops;
    int shortest;
    int longest;
    int length;
    bit inverted;
    bit passed;

    if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
      $display("SCAN FAIL: +scan_flops, the netlist's scan flop count, is missing");
      $finish;
    end
    if (!$value$plusargs("report=%s", report_name)) begin
      $display("SCAN FAIL: +report, the chain report file, is missing");
      $finish;
    end

    // Draw a different pseudo-random sequence for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 ^ (32'(chain + 1) * 32'h85EBCA77);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = xorshift(state);
        sent[chain][cycle] = state[31];
      end
    end

    // Shift, sampling each output just before the rising edge, so that a chain of N flops returns
    // the bit sent N cycles earlier
    $display("scan: shifting %0d cycles through %0d chains, scan_en high, %.1f ns period", CYCLES, CHAINS,
             PERIOD_NS);
    $fflush();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      if ((cycle + 1) % PROGRESS == 0 || cycle + 1 == CYCLES) begin
        $display("scan: cycle %0d of %0d", cycle + 1, CYCLES);
        $fflush();
      end
    end

    // Measure each chain, then check every bit after its flush
    report_file = $fopen(report_name, "w");
    if (report_file == 0) begin
      $display("SCAN FAIL: cannot write %s", report_name);
      $finish;
    end
    $fdisplay(report_file, "chain\tflops\tinverted\tresult");
    failed = 0;
    flops = 0;
    shortest = SEARCH + 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain, length, inverted, passed);
      if (passed) begin
        $fdisplay(report_file, "%0d\t%0d\t%0d\tpass", chain, length, inverted);
        flops += length;
        shortest = length < shortest ? length : shortest;
        longest = length > longest ? length : longest;
      end else begin
        $fdisplay(report_file, "%0d\t-\t-\tfail", chain);
        failed++;
      end
    end
    $fclose(report_file);

    // Every scan flop of the netlist must lie on a chain
    if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains failed", failed, CHAINS);
    end else if (flops != expected_flops) begin
      $display("SCAN FAIL: the chains hold %0d flops and the netlist has %0d scan flops", flops, expected_flops);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d to %0d a chain", CHAINS, flops, shortest, longest);
    end
    $finish;
  end

endmodule
