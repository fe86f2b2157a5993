// Order distribution along the spine
module rpu_distribute
  import rpu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [3:0]                    column_rst_n,
  input  logic                          scan_en,

  input  logic [SLICE_ORDER_W-1:0]      issue_data,
  input  logic [SLICES-1:0]             issue_valid,
  input  logic                          issue_reject,

  output logic [3:0][SLICE_ORDER_W-1:0] column_data,
  output logic [SLICES-1:0]             slice_valid,

  output logic                          reject_valid,
  output logic [SLICE_ORDER_W-1:0]      reject_data,

  input  logic [SLICES-1:0]             slice_credit,
  input  logic                          egress_reject_credit,
  output logic [SLICES-1:0]             order_credit,
  output logic                          reject_credit
);

  logic                     mid_enable;
  logic                     mid_load;
  logic                     mid_clk;
  logic                     mid_data_clk;
  logic [SLICES-1:0]        mid_valid;
  logic [SLICE_ORDER_W-1:0] mid_data;

  // Mid-die stage gates
  assign mid_load = (|issue_valid) | issue_reject;
  assign mid_enable = mid_load
                    | (|mid_valid)
                    | reject_valid
                    | (|slice_credit)
                    | egress_reject_credit
                    | (|order_credit)
                    | reject_credit;

  rpu_clock_gate u_mid_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (mid_enable),
    .test_enable (scan_en),
    .gclk        (mid_clk)
  );

  rpu_clock_gate u_mid_data_gate (
    .clk         (mid_clk),
    .rst_n       (rst_n),
    .enable      (mid_load),
    .test_enable (scan_en),
    .gclk        (mid_data_clk)
  );

  // Mid-die stage and credit returns
  always_ff @(posedge mid_clk) begin
    if (!rst_n) begin
      mid_valid <= '0;
      reject_valid <= 1'b0;
      order_credit <= '0;
      reject_credit <= 1'b0;
    end else begin
      mid_valid <= issue_valid;
      reject_valid <= issue_reject;
      order_credit <= slice_credit;
      reject_credit <= egress_reject_credit;
    end
  end

  always_ff @(posedge mid_data_clk) begin
    mid_data <= issue_data;
  end

  assign reject_data = mid_data;

  // Column stages, each holding the word for its south and north slice
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic       load;
    logic       enable;
    logic       column_clk;
    logic       data_clk;
    logic [1:0] valid;
    logic [SLICE_ORDER_W-1:0] data;

    assign load = mid_valid[column] | mid_valid[column + 4];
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
        valid <= {mid_valid[column + 4], mid_valid[column]};
      end
    end

    always_ff @(posedge data_clk) begin
      data <= mid_data;
    end

    assign column_data[column] = data;
    assign slice_valid[column] = valid[0];
    assign slice_valid[column + 4] = valid[1];
  end

endmodule
