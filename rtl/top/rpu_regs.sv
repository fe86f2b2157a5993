// Register block with its AXI4-Lite slave
module rpu_regs
  import rpu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               copy_id,

  input  logic                     axi_aclk,
  input  logic                     axi_aresetn,
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  input  logic [7:0]               axi_awaddr,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  output logic [1:0]               axi_bresp,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  input  logic [7:0]               axi_araddr,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,

  output logic                     cfg_order_enable,
  output logic                     cfg_update_enable,
  output logic [PRICE_W-1:0]       cfg_tick_size,

  input  logic                     order_taken,
  input  logic                     event_sent,
  input  logic                     reject_sent,
  input  logic                     answer_sent,
  input  logic                     update_sent,
  input  logic [SLICES-1:0][9:0]   stat_resting,
  input  logic [SLICES-1:0]        stat_busy,
  input  logic [SLICES-1:0]        stat_update_drop
);

  localparam logic [5:0] WORD_CTRL = 6'd0;
  localparam logic [5:0] WORD_TICK_SIZE = 6'd1;
  localparam logic [5:0] WORD_STATUS = 6'd2;
  localparam logic [5:0] WORD_COPY = 6'd3;
  localparam logic [5:0] WORD_ORDERS = 6'd4;
  localparam logic [5:0] WORD_EVENTS = 6'd5;
  localparam logic [5:0] WORD_REJECTS = 6'd6;
  localparam logic [5:0] WORD_UPDATES = 6'd7;
  localparam logic [5:0] WORD_DROPS = 6'd8;
  localparam logic [5:0] WORD_RESTING = 6'd9;
  localparam int RESTING_W = 13;
  localparam int IN_FLIGHT_W = 10;

  logic                   access_request;
  logic                   access_write;
  logic [5:0]             access_word;
  logic [31:0]            access_wdata;
  logic [3:0]             access_wstrb;
  logic                   access_ack;
  logic                   access_error;
  logic [31:0]            access_rdata;

  logic                   unit_enable;
  logic                   unit_clk;
  logic                   config_clk;
  logic                   response_clk;
  logic                   stat_clk;
  logic                   resting_clk;

  logic                   perform;
  logic                   write_perform;
  logic                   tick_allowed;
  logic                   write_ctrl;
  logic                   write_tick;
  logic                   error;
  logic [31:0]            read_value;
  logic [1:0]             ctrl;
  logic [PRICE_W-1:0]     tick_size;
  logic [IN_FLIGHT_W-1:0] in_flight;
  logic                   entry_closed;
  logic                   entry_quiet;

  logic [SLICES-1:0][9:0] resting_in;
  logic                   stat_change;
  logic                   resting_stale;
  logic [RESTING_W-1:0]   resting_sum;
  logic [RESTING_W-1:0]   resting;
  logic                   busy;
  logic [SLICES-1:0]      drop_in;
  logic [3:0]             drop_sum;

  logic [4:0]             count_step;
  logic [4:0][31:0]       counter;

  rpu_axi_slave u_axi_slave (
    .axi_aclk       (axi_aclk),
    .axi_aresetn    (axi_aresetn),
    .core_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .access_request (access_request),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_ack     (access_ack),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  // Unit gate and register-group gates
  assign stat_change = (resting_in != stat_resting) | (busy != (|stat_busy));
  assign count_step = {(|drop_in), update_sent, reject_sent, event_sent, order_taken};

  assign unit_enable = access_request
                     | access_ack
                     | (|count_step)
                     | (|stat_update_drop)
                     | answer_sent
                     | stat_change
                     | resting_stale;

  rpu_clock_gate u_unit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  rpu_clock_gate u_config_gate (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .enable      (write_perform),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  rpu_clock_gate u_response_gate (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .enable      (perform),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  rpu_clock_gate u_stat_gate (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .enable      (stat_change),
    .test_enable (scan_en),
    .gclk        (stat_clk)
  );

  rpu_clock_gate u_resting_gate (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .enable      (resting_stale),
    .test_enable (scan_en),
    .gclk        (resting_clk)
  );

  // Carry out each request once, and never in a core reset
  assign perform = access_request & ~access_ack & port_rst_n;
  assign write_perform = perform & access_write;

  // Keep the acknowledge through a core reset, so that a finished access keeps its response
  always_ff @(posedge unit_clk) begin
    access_ack <= access_request & (access_ack | perform);
  end

  // Orders taken at the ord port and not yet answered on the evt port. order_taken is high in the cycle after a
  // take and answer_sent with the answer on the port, so the count includes every order from its take on. Each
  // order gives exactly one answer, and an answer leaves at least 5 cycles after its take.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (order_taken & ~answer_sent) begin
      in_flight <= in_flight + 1'b1;
    end else if (answer_sent & ~order_taken) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  // Note a CTRL bit 0 that was clear at the last edge, when the ingress dropped ord_ready. This copy keeps the
  // ingress's ready register at the west port, which a read of ord_ready here would pull to the register block.
  always_ff @(posedge clk) begin
    entry_closed <= rst_n & ~ctrl[0];
  end

  // Order entry is quiet when it has been closed since the last edge, so that ord_ready is low, and every order
  // taken earlier has been answered. No order is then on its way to a slice, in a slice's pipeline or in an event
  // buffer.
  assign entry_quiet = ~ctrl[0] & entry_closed & ~order_taken & (in_flight == '0);

  // Decode the access
  assign tick_allowed = entry_quiet & (resting == '0);
  assign write_ctrl = access_write & (access_word == WORD_CTRL);
  assign write_tick = access_write & (access_word == WORD_TICK_SIZE) & tick_allowed;

  always_comb begin
    read_value = '0;
    case (access_word)
      WORD_CTRL:      read_value = {30'd0, ctrl};
      WORD_TICK_SIZE: read_value = {8'd0, tick_size};
      WORD_STATUS:    read_value = {30'd0, busy, (resting == '0)};
      WORD_COPY:      read_value = {30'd0, copy_id};
      WORD_ORDERS:    read_value = counter[0];
      WORD_EVENTS:    read_value = counter[1];
      WORD_REJECTS:   read_value = counter[2];
      WORD_UPDATES:   read_value = counter[3];
      WORD_DROPS:     read_value = counter[4];
      WORD_RESTING:   read_value = {19'd0, resting};
      default:        read_value = '0;
    endcase
  end

  always_comb begin
    if (access_write) begin
      error = ~(write_ctrl | write_tick);
    end else begin
      error = (access_word > WORD_RESTING);
    end
  end

  // Response held for the slave until the request falls
  always_ff @(posedge response_clk) begin
    access_error <= error;
    access_rdata <= (access_write | error) ? 32'd0 : read_value;
  end

  // Configuration registers, written byte by byte
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      ctrl <= 2'b11;
      tick_size <= PRICE_W'(1);
    end else begin
      if (write_ctrl & access_wstrb[0]) begin
        ctrl <= access_wdata[1:0];
      end
      for (int byte_index = 0; byte_index < 3; byte_index++) begin
        if (write_tick & access_wstrb[byte_index]) begin
          tick_size[byte_index * 8 +: 8] <= access_wdata[byte_index * 8 +: 8];
        end
      end
    end
  end

  assign cfg_order_enable = ctrl[0];
  assign cfg_update_enable = ctrl[1];
  assign cfg_tick_size = tick_size;

  // Slice status
  always_ff @(posedge stat_clk) begin
    if (!rst_n) begin
      resting_in <= '0;
      busy <= 1'b0;
    end else begin
      resting_in <= stat_resting;
      busy <= |stat_busy;
    end
  end

  always_comb begin
    resting_sum = '0;
    for (int index = 0; index < SLICES; index++) begin
      resting_sum = resting_sum + RESTING_W'(resting_in[index]);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      resting_stale <= 1'b0;
      drop_in <= '0;
    end else begin
      resting_stale <= stat_change;
      drop_in <= stat_update_drop;
    end
  end

  always_ff @(posedge resting_clk) begin
    if (!rst_n) begin
      resting <= '0;
    end else begin
      resting <= resting_sum;
    end
  end

  // Count ones of the drop pulses
  always_comb begin
    drop_sum = '0;
    for (int index = 0; index < SLICES; index++) begin
      drop_sum = drop_sum + 4'(drop_in[index]);
    end
  end

  // Counters, each clocked only when it counts
  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] step;

    rpu_clock_gate u_gate (
      .clk         (unit_clk),
      .rst_n       (rst_n),
      .enable      (count_step[index]),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    if (index == 4) begin : g_drops
      assign step = 32'(drop_sum);
    end else begin : g_single
      assign step = 32'd1;
    end

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + step;
      end
    end
  end

endmodule
