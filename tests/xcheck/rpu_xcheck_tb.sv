// Unknown-value check of rpu_top
`timescale 1ns / 1ps

module rpu_xcheck_tb;
  import rpu_pkg::*;

  localparam realtime HALF_PERIOD = 0.625ns;
  localparam realtime DRIVE_DELAY = 0.2ns;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int CREDIT_PULSES = 8;
  localparam logic [LISTING_W-1:0] LISTING = 13'd5;

  logic                  clk;
  logic                  rst_n;
  logic                  axi_aclk;
  logic                  axi_aresetn;
  logic [1:0]            copy_id;
  logic                  ord_valid;
  logic                  ord_ready;
  logic [ORDER_W-1:0]    ord_data;
  logic                  bq_valid;
  logic [UPDATE_W-1:0]   bq_data;
  logic                  evt_valid;
  logic [EVENT_W-1:0]    evt_data;
  logic                  evt_credit;
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [7:0]            axi_awaddr;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [31:0]           axi_wdata;
  logic [3:0]            axi_wstrb;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [7:0]            axi_araddr;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  rpu_top dut (.*);

  // Clocks
  // Toggle the AXI clock in the same step as the core rising edge. A clock derived
  // from clk by an assignment would lag it by a delta and race the core flops.
  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // Count cycles and arm once both resets are sampled high
  int cycle = 0;
  bit armed = 1'b0;
  int checked_cycles = 0;
  int unknown_samples = 0;
  int events = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1 && axi_aresetn === 1'b1 && !armed) begin
      armed <= 1'b1;
      $display("xcheck: both resets sampled high at edge %0d, checking from here", cycle);
    end
  end

  // Report the first cycle in which each output is X or Z, and count the cycles
  localparam int OUTPUTS = 11;
  string output_name [OUTPUTS];
  int unknown_cycles [OUTPUTS];

  task automatic check_output(input int index, input string name, input logic [EVENT_W-1:0] value);
    output_name[index] = name;
    if ((^value) === 1'bx) begin
      if (unknown_cycles[index] == 0) begin
        $display("xcheck: UNKNOWN %s first in cycle %0d, value %h", output_name[index], cycle, value);
      end
      unknown_cycles[index]++;
      unknown_samples++;
    end
  endtask

  // Check every control output in the middle of each cycle
  always @(negedge clk) begin
    if (armed) begin
      checked_cycles++;
      check_output(0, "ord_ready", ord_ready);
      check_output(1, "evt_valid", evt_valid);
      check_output(2, "axi_awready", axi_awready);
      check_output(3, "axi_wready", axi_wready);
      check_output(4, "axi_bvalid", axi_bvalid);
      check_output(5, "axi_arready", axi_arready);
      check_output(6, "axi_rvalid", axi_rvalid);
      if (evt_valid === 1'b1) begin
        check_output(7, "evt_data", evt_data);
      end
      if (axi_bvalid === 1'b1) begin
        check_output(8, "axi_bresp", axi_bresp);
      end
      if (axi_rvalid === 1'b1) begin
        check_output(9, "axi_rdata", axi_rdata);
        check_output(10, "axi_rresp", axi_rresp);
      end
    end
  end

  // Log events
  always @(posedge clk) begin
    if (armed && evt_valid === 1'b1) begin
      events++;
      $display("xcheck: event type %0d sequence %0d handle %h price %0d in cycle %0d",
               evt_data[F_OPCODE_HI:F_OPCODE_LO], evt_data[F_SEQ_HI:F_SEQ_LO],
               evt_data[F_HANDLE_HI:F_HANDLE_LO], evt_data[F_PRICE_HI:F_PRICE_LO], cycle);
    end
  end

  // Wait for a core edge, then step off it
  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Read one register over AXI
  task automatic axi_read(input logic [7:0] address);
    @(posedge axi_aclk);
    #(DRIVE_DELAY);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do @(posedge axi_aclk); while (axi_arready !== 1'b1);
    #(DRIVE_DELAY);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) @(posedge axi_aclk);
    $display("xcheck: AXI read 0x%h gives %h, response %0d, in cycle %0d", address, axi_rdata, axi_rresp, cycle);
  endtask

  // Give the credits and leave evt_credit low between pulses
  initial begin
    evt_credit = 1'b0;
    wait (armed);
    for (int pulse = 0; pulse < CREDIT_PULSES; pulse++) begin
      next_cycle(3);
      evt_credit = 1'b1;
      next_cycle();
      evt_credit = 1'b0;
    end
  end

  // Drive the traffic
  string x_input;

  initial begin
    if (!$value$plusargs("x_input=%s", x_input)) begin
      x_input = "";
    end

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    copy_id = 2'd0;
    ord_valid = 1'b0;
    ord_data = '0;
    bq_valid = 1'b0;
    bq_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Hold both resets
    next_cycle(RESET_CYCLES);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    $display("xcheck: resets released after %0d cycles", RESET_CYCLES);

    // Send a QUOTE of bid 100 and ask 200
    next_cycle(4);
    bq_valid = 1'b1;
    bq_data = '0;
    bq_data[U_KIND_HI:U_KIND_LO] = KIND_QUOTE;
    bq_data[U_LISTING_HI:U_LISTING_LO] = LISTING;
    bq_data[U_FIRST_HI:U_FIRST_LO] = 24'd100;
    bq_data[U_SECOND_HI:U_SECOND_LO] = 24'd200;
    next_cycle();
    bq_valid = 1'b0;
    $display("xcheck: QUOTE sent in cycle %0d", cycle);

    // Offer a NEW buy at 250, which locks the ask and must rest at 200
    next_cycle(4);
    ord_valid = 1'b1;
    ord_data = '0;
    ord_data[F_OPCODE_HI:F_OPCODE_LO] = OP_NEW;
    ord_data[F_LISTING_HI:F_LISTING_LO] = LISTING;
    ord_data[F_SIDE] = 1'b0;
    ord_data[F_PRICE_HI:F_PRICE_LO] = 24'd250;
    ord_data[F_QTY_HI:F_QTY_LO] = 24'd10;
    ord_data[F_ID_HI:F_ID_LO] = 32'h0000_1234;
    do next_cycle(); while (ord_ready !== 1'b1);
    ord_valid = 1'b0;
    $display("xcheck: NEW taken in cycle %0d", cycle);

    // Read RESTING once the order has had time to rest
    next_cycle(40);
    axi_read(8'h24);

    // Make one input unknown for a cycle on request
    next_cycle(10);
    if (x_input == "ord_valid") begin
      ord_valid = 1'bx;
      $display("xcheck: ord_valid driven X in cycle %0d", cycle);
      next_cycle();
      ord_valid = 1'b0;
    end
    else if (x_input != "") begin
      $display("xcheck: no input named %s can be driven X", x_input);
      $finish;
    end

    // Run on and close
    wait (cycle >= RUN_CYCLES);
    next_cycle();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("xcheck: UNKNOWN %s in %0d cycles", output_name[index], unknown_cycles[index]);
      end
    end
    $display("xcheck: %0d cycles checked, %0d outputs, %0d events, %0d unknown samples",
             checked_cycles, OUTPUTS, events, unknown_samples);
    if (unknown_samples == 0 && checked_cycles > 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
