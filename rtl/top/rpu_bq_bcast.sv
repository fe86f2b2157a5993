// Band and quote broadcast from the spine centre
module rpu_bq_bcast
  import rpu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [3:0]                     column_rst_n,
  input  logic                           scan_en,
  input  logic [1:0]                     copy_id,
  input  logic                           cfg_update_enable,

  input  logic                           bq_valid,
  input  logic [UPDATE_W-1:0]            bq_data,

  output logic [3:0][SLICE_UPDATE_W-1:0] column_data,
  output logic [SLICES-1:0]              slice_valid,

  output logic                           update_sent
);

  logic                           unit_enable;
  logic                           unit_clk;
  logic                           port_clk;
  logic                           decode_clk;

  logic                           port_valid;
  // The reserved update bit is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [UPDATE_W-1:0]            port_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                     copy_q;
  logic [1:0]                     kind;
  logic                           kind_ok;
  logic                           in_copy;
  logic                           deliver;
  logic [SLICES-1:0]              deliver_select;
  logic [SLICES-1:0]              decode_valid;
  logic [SLICE_UPDATE_W-1:0]      decode_data;
  logic [1:0][3:0]                half_valid;
  logic [1:0][SLICE_UPDATE_W-1:0] half_data;

  // Unit gate and register-group gates
  // bq_valid enables no gate below the unit gate's root. The port register has its own gate on clk and
  // its valid bit runs on clk, so that the port reaches only gates that are clocked late in the tree.
  assign unit_enable = port_valid
                     | (|decode_valid)
                     | (|half_valid);

  rpu_clock_gate u_unit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  rpu_clock_gate u_port_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (bq_valid),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  rpu_clock_gate u_decode_gate (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gclk        (decode_clk)
  );

  // Drop an update offered in a reset cycle or while update entry is off
  always_ff @(posedge clk) begin
    port_valid <= bq_valid & rst_n & cfg_update_enable;
  end

  always_ff @(posedge port_clk) begin
    port_data <= bq_data;
  end

  // Register the static copy input, which is timed as a port
  always_ff @(posedge unit_clk) begin
    copy_q <= copy_id;
  end

  // Decode kind, copy and slice
  assign kind = port_data[U_KIND_HI:U_KIND_LO];
  assign kind_ok = (kind == KIND_BAND) | (kind == KIND_QUOTE);
  assign in_copy = (port_data[U_LISTING_HI -: 2] == copy_q);
  assign deliver = port_valid & kind_ok & in_copy;
  assign deliver_select = SLICES'(1) << port_data[U_LISTING_LO +: 3];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      decode_valid <= '0;
      update_sent <= 1'b0;
    end else begin
      decode_valid <= deliver_select & {SLICES{deliver}};
      update_sent <= deliver;
    end
  end

  // Replace the kind and the reserved bit with a QUOTE flag
  always_ff @(posedge decode_clk) begin
    decode_data <= {kind == KIND_QUOTE, port_data[U_LISTING_HI:0]};
  end

  // Half stages, west half for columns 0 and 1, east half for columns 2 and 3
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic       load;
    logic       data_clk;
    logic [3:0] select;
    logic [SLICE_UPDATE_W-1:0] data;

    assign select = {decode_valid[2 * half + 5],
                     decode_valid[2 * half + 4],
                     decode_valid[2 * half + 1],
                     decode_valid[2 * half]};
    assign load = |select;

    rpu_clock_gate u_data_gate (
      .clk         (unit_clk),
      .rst_n       (rst_n),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        half_valid[half] <= '0;
      end else begin
        half_valid[half] <= select;
      end
    end

    always_ff @(posedge data_clk) begin
      data <= decode_data;
    end

    assign half_data[half] = data;  end

  // Column stages, timed to meet the order bus at the slice
  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam int HALF = column / 2;
    localparam int LANE = column % 2;

    logic       load;
    logic       enable;
    logic       column_clk;
    logic       data_clk;
    logic [1:0] valid;
    logic [1:0] select;
    logic [SLICE_UPDATE_W-1:0] data;

    assign select = {half_valid[HALF][LANE + 2], half_valid[HALF][LANE]};
    assign load = |select;
    assign enable = load | (|valid);

    rpu_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (column_rst_n[column]),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (column_clk)
    );

    rpu_clock_gate u_data_gate (
      .clk         (column_clk),
      .rst_n       (column_rst_n[column]),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge column_clk) begin
      if (!column_rst_n[column]) begin
        valid <= '0;
      end else begin
        valid <= select;
      end
    end

    always_ff @(posedge data_clk) begin
      data <= half_data[HALF];
    end

    assign column_data[column] = data;
    assign slice_valid[column] = valid[0];
    assign slice_valid[column + 4] = valid[1];
  end

endmodule
