// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int WARM_UP_CYCLES = 4;
  localparam int PATTERN_MARGIN = 64;
  localparam int REPORTED_MISMATCHES = 20;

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

  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  bit chain_listed [CHAINS];
  int chain_compared [CHAINS];

  // Pseudo-random pattern bit, different for each chain
  function automatic bit pattern(int chain, int step);
    logic [31:0] value;
    value = (32'(step) * 32'h9E3779B1) ^ (32'(chain) * 32'h85EBCA77);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  initial begin
    string table_name;
    real period_ns;
    int table_file;
    int index;
    int length;
    int inverted;
    int longest;
    int pattern_length;
    int cycles;
    int step;
    int mismatches;
    int unknowns;
    int checked;
    longint compared;
    bit expected;

    // Shift period and chain table
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("SCAN FAIL: +period_ns missing");
      $finish;
    end
    if (!$value$plusargs("chains=%s", table_name)) begin
      $display("SCAN FAIL: +chains table missing");
      $finish;
    end
    table_file = $fopen(table_name, "r");
    if (table_file == 0) begin
      $display("SCAN FAIL: cannot open %s", table_name);
      $finish;
    end
    longest = 0;
    while ($fscanf(table_file, "%d %d %d\n", index, length, inverted) == 3) begin
      if (index < 0 || index >= CHAINS || chain_listed[index] || length < 1 || inverted > 1) begin
        $display("SCAN FAIL: bad table line: chain %0d, length %0d, inverted %0d", index, length, inverted);
        $finish;
      end
      chain_listed[index] = 1'b1;
      chain_length[index] = length;
      chain_inverted[index] = inverted[0];
      longest = length > longest ? length : longest;
    end
    $fclose(table_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_listed[chain]) begin
        $display("SCAN FAIL: chain %0d is not in %s", chain, table_name);
        $finish;
      end
    end

    pattern_length = longest + PATTERN_MARGIN;
    cycles = pattern_length + longest;
    $display("scan: %0d chains, longest %0d flops, pattern of %0d bits, %0d cycles at %.1f ns",
             CHAINS, longest, pattern_length, cycles, period_ns);

    // Open every clock gate before the pattern starts
    repeat (WARM_UP_CYCLES) begin
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
    end

    // Shift, and compare each output after each rising edge
    mismatches = 0;
    unknowns = 0;
    compared = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_length ? pattern(chain, cycle) : 1'b0;
      end
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        step = cycle + 1 - chain_length[chain];
        if (step < 0 || step >= pattern_length) begin
          continue;
        end
        expected = pattern(chain, step) ^ chain_inverted[chain];
        compared++;
        chain_compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns++;
          if (unknowns + mismatches <= REPORTED_MISMATCHES) begin
            $display("scan: UNKNOWN chain %0d, cycle %0d, bit %0d", chain, cycle, step);
          end
        end else if (scan_out[chain] !== expected) begin
          mismatches++;
          if (unknowns + mismatches <= REPORTED_MISMATCHES) begin
            $display("scan: MISMATCH chain %0d, cycle %0d, bit %0d, expected %b, got %b",
                     chain, cycle, step, expected, scan_out[chain]);
          end
        end
      end
      if ((cycle + 1) % 100 == 0 || cycle + 1 == cycles) begin
        $display("scan: cycle %0d of %0d, %0d bits compared, %0d mismatches, %0d unknown",
                 cycle + 1, cycles, compared, mismatches, unknowns);
      end
    end

    // Every chain must have shifted its whole pattern out
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_compared[chain] == pattern_length) begin
        checked++;
      end
    end
    $display("scan: %0d of %0d chains checked, %0d bits compared, %0d mismatches, %0d unknown",
             checked, CHAINS, compared, mismatches, unknowns);
    if (checked == CHAINS && checked > 0 && mismatches == 0 && unknowns == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
