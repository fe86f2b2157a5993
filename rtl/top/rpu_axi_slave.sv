// AXI4-Lite slave on the AXI clock
module rpu_axi_slave (
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        access_request,
  output logic        access_write,
  output logic [5:0]  access_word,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_ack,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic        unit_enable;
  logic        unit_clk;
  logic        write_address_clk;
  logic        write_data_clk;
  logic        read_address_clk;
  logic        read_data_clk;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [5:0]  write_word;
  logic [5:0]  read_word;
  logic        write_error;
  logic        read_error;
  logic [31:0] read_data;

  logic        write_address_take;
  logic        write_data_take;
  logic        read_address_take;
  logic        write_done;
  logic        read_done;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic        write_waiting;
  logic        read_waiting;
  logic        complete;
  logic        start;
  logic        write_finish;
  logic        read_finish;
  logic        abort_write;
  logic        abort_read;
  logic        read_capture;
  logic [1:0]  unused_address;

  assign unused_address = axi_awaddr[1:0] ^ axi_araddr[1:0];

  // Unit gate and register-group gates
  assign unit_enable = axi_awvalid
                     | axi_wvalid
                     | axi_arvalid
                     | write_address_held
                     | write_data_held
                     | read_address_held;

  rpu_clock_gate u_unit_gate (
    .clk         (axi_aclk),
    .rst_n       (axi_aresetn),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  rpu_clock_gate u_write_address_gate (
    .clk         (unit_clk),
    .rst_n       (axi_aresetn),
    .enable      (write_address_take),
    .test_enable (scan_en),
    .gclk        (write_address_clk)
  );

  rpu_clock_gate u_write_data_gate (
    .clk         (unit_clk),
    .rst_n       (axi_aresetn),
    .enable      (write_data_take),
    .test_enable (scan_en),
    .gclk        (write_data_clk)
  );

  rpu_clock_gate u_read_address_gate (
    .clk         (unit_clk),
    .rst_n       (axi_aresetn),
    .enable      (read_address_take),
    .test_enable (scan_en),
    .gclk        (read_address_clk)
  );

  rpu_clock_gate u_read_data_gate (
    .clk         (unit_clk),
    .rst_n       (axi_aresetn),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  // Handshakes on the five channels
  assign write_address_take = axi_awvalid & awready_q;
  assign write_data_take = axi_wvalid & wready_q;
  assign read_address_take = axi_arvalid & arready_q;
  assign write_done = axi_bvalid & axi_bready;
  assign read_done = axi_rvalid & axi_rready;

  assign write_address_held_next = write_address_take | (write_address_held & ~write_done);
  assign write_data_held_next = write_data_take | (write_data_held & ~write_done);
  assign read_address_held_next = read_address_take | (read_address_held & ~read_done);

  // Hold every ready low while the core is in reset
  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= core_rst_n & ~write_address_held_next;
      wready_q <= core_rst_n & ~write_data_held_next;
      arready_q <= core_rst_n & ~read_address_held_next;
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_arready = arready_q;

  // Request to the core registers, a write ahead of a read
  assign write_waiting = write_address_held & write_data_held & ~axi_bvalid;
  assign read_waiting = read_address_held & ~axi_rvalid;
  assign complete = access_request & access_ack;
  assign start = ~access_request & ~access_ack & core_rst_n & (write_waiting | read_waiting);
  assign write_finish = complete & access_write;
  assign read_finish = complete & ~access_write;

  // Answer with SLVERR an access that a core reset caught before it was carried out
  assign abort_write = ~core_rst_n & write_waiting & ~write_finish;
  assign abort_read = ~core_rst_n & read_waiting & ~read_finish;
  assign read_capture = read_finish | abort_read;

  always_ff @(posedge unit_clk) begin
    if (!axi_aresetn) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      access_request <= 1'b0;
      access_write <= 1'b0;
      axi_bvalid <= 1'b0;
      write_error <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;

      if (start) begin
        access_request <= 1'b1;
        access_write <= write_waiting;
      end else if (complete | ~core_rst_n) begin
        access_request <= 1'b0;
      end

      if (write_finish | abort_write) begin
        axi_bvalid <= 1'b1;
        write_error <= abort_write | access_error;
      end else if (write_done) begin
        axi_bvalid <= 1'b0;
      end

      if (read_capture) begin
        axi_rvalid <= 1'b1;
      end else if (read_done) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_data_clk) begin
    if (!axi_aresetn) begin
      read_error <= 1'b0;
      read_data <= '0;
    end else begin
      read_error <= abort_read | access_error;
      read_data <= abort_read ? 32'd0 : access_rdata;
    end
  end

  // Address and data holding registers
  always_ff @(posedge write_address_clk) begin
    write_word <= axi_awaddr[7:2];
  end

  always_ff @(posedge write_data_clk) begin
    access_wdata <= axi_wdata;
    access_wstrb <= axi_wstrb;
  end

  always_ff @(posedge read_address_clk) begin
    read_word <= axi_araddr[7:2];
  end

  assign access_word = access_write ? write_word : read_word;

  assign axi_bresp = {write_error, 1'b0};
  assign axi_rresp = {read_error, 1'b0};
  assign axi_rdata = read_data;

endmodule
