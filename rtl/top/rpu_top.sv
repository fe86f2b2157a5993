// Maladra-RPU top level
module rpu_top
  import rpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_aclk,
  input  logic                  axi_aresetn,
  input  logic [1:0]            copy_id,

  input  logic                  ord_valid,
  output logic                  ord_ready,
  input  logic [ORDER_W-1:0]    ord_data,

  input  logic                  bq_valid,
  input  logic [UPDATE_W-1:0]   bq_data,

  output logic                  evt_valid,
  output logic [EVENT_W-1:0]    evt_data,
  input  logic                  evt_credit,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [7:0]            axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [7:0]            axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  // Event buffer depths. A slice or column buffer equals the credit loop of its input, so that one input can send
  // every cycle. The reject buffer is its loop (5) plus the 8 cycles by which a REJECTED event made at the top
  // reaches the east-end merge ahead of a slice's event for an order taken earlier: up to 8 rejects can wait there
  // behind the older slice events while the ingress goes on rejecting one order per cycle.
  localparam int SLICE_BUFFER_DEPTH = 3;
  localparam int EAST_DEPTH = 3;
  localparam int REJECT_DEPTH = 13;
  localparam int TOP_SCAN_LO = SLICES * SLICE_CHAINS;

  logic                                 centre_rst_n;
  logic [3:0]                           column_rst_n;
  logic [3:0]                           slice_rst_n;

  logic                                 cfg_order_enable;
  logic                                 cfg_update_enable;
  logic [PRICE_W-1:0]                   cfg_tick_size;

  logic [SLICE_ORDER_W-1:0]             issue_data;
  logic [SLICES-1:0]                    issue_valid;
  logic                                 issue_reject;
  logic [SLICES-1:0]                    order_credit;
  logic                                 reject_credit;
  logic                                 egress_reject_credit;
  logic                                 reject_valid;
  logic [SLICE_ORDER_W-1:0]             reject_data;

  logic [3:0][SLICE_ORDER_W-1:0]        column_ord_data;
  logic [SLICES-1:0]                    slice_ord_valid;
  logic [SLICES-1:0]                    slice_ord_credit;
  logic [3:0][SLICE_UPDATE_W-1:0]       column_bq_data;
  logic [SLICES-1:0]                    slice_bq_valid;
  logic [SLICES-1:0]                    slice_evt_valid;
  logic [SLICES-1:0][SLICE_EVENT_W-1:0] slice_evt_data;
  logic [SLICES-1:0]                    slice_evt_credit;
  logic [SLICES-1:0][9:0]               stat_resting;
  logic [SLICES-1:0]                    stat_busy;
  logic [SLICES-1:0]                    stat_update_drop;

  logic                                 order_taken;
  logic                                 update_sent;
  logic                                 event_sent;
  logic                                 reject_sent;
  logic                                 answer_sent;
  logic [TOP_CHAINS-1:0]                unused_scan_in;

  rpu_reset_tree u_reset_tree (
    .clk          (clk),
    .rst_n        (rst_n),
    .centre_rst_n (centre_rst_n),
    .column_rst_n (column_rst_n),
    .slice_rst_n  (slice_rst_n)
  );

  rpu_ingress #(
    .ORDER_CREDITS  (ORDER_FIFO_DEPTH),
    .REJECT_CREDITS (REJECT_DEPTH)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (centre_rst_n),
    .port_rst_n       (rst_n),
    .scan_en          (scan_en),
    .copy_id          (copy_id),
    .cfg_order_enable (cfg_order_enable),
    .ord_valid        (ord_valid),
    .ord_ready        (ord_ready),
    .ord_data         (ord_data),
    .issue_data       (issue_data),
    .issue_valid      (issue_valid),
    .issue_reject     (issue_reject),
    .order_credit     (order_credit),
    .reject_credit    (reject_credit),
    .order_taken      (order_taken)
  );

  rpu_distribute u_distribute (
    .clk                  (clk),
    .rst_n                (centre_rst_n),
    .column_rst_n         (column_rst_n),
    .scan_en              (scan_en),
    .issue_data           (issue_data),
    .issue_valid          (issue_valid),
    .issue_reject         (issue_reject),
    .column_data          (column_ord_data),
    .slice_valid          (slice_ord_valid),
    .reject_valid         (reject_valid),
    .reject_data          (reject_data),
    .slice_credit         (slice_ord_credit),
    .egress_reject_credit (egress_reject_credit),
    .order_credit         (order_credit),
    .reject_credit        (reject_credit)
  );

  rpu_bq_bcast u_bq_bcast (
    .clk               (clk),
    .rst_n             (centre_rst_n),
    .column_rst_n      (column_rst_n),
    .scan_en           (scan_en),
    .copy_id           (copy_id),
    .cfg_update_enable (cfg_update_enable),
    .bq_valid          (bq_valid),
    .bq_data           (bq_data),
    .column_data       (column_bq_data),
    .slice_valid       (slice_bq_valid),
    .update_sent       (update_sent)
  );

  rpu_egress #(
    .SLICE_BUFFER_DEPTH (SLICE_BUFFER_DEPTH),
    .EAST_DEPTH         (EAST_DEPTH),
    .REJECT_DEPTH       (REJECT_DEPTH)
  ) u_egress (
    .clk           (clk),
    .rst_n         (centre_rst_n),
    .port_rst_n    (rst_n),
    .column_rst_n  (column_rst_n),
    .scan_en       (scan_en),
    .slice_valid   (slice_evt_valid),
    .slice_data    (slice_evt_data),
    .slice_credit  (slice_evt_credit),
    .reject_valid  (reject_valid),
    .reject_data   (reject_data),
    .reject_credit (egress_reject_credit),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_credit    (evt_credit),
    .event_sent    (event_sent),
    .reject_sent   (reject_sent),
    .answer_sent   (answer_sent)
  );

  rpu_regs u_regs (
    .clk               (clk),
    .rst_n             (centre_rst_n),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .copy_id           (copy_id),
    .axi_aclk          (axi_aclk),
    .axi_aresetn       (axi_aresetn),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .cfg_order_enable  (cfg_order_enable),
    .cfg_update_enable (cfg_update_enable),
    .cfg_tick_size     (cfg_tick_size),
    .order_taken       (order_taken),
    .event_sent        (event_sent),
    .reject_sent       (reject_sent),
    .answer_sent       (answer_sent),
    .update_sent       (update_sent),
    .stat_resting      (stat_resting),
    .stat_busy         (stat_busy),
    .stat_update_drop  (stat_update_drop)
  );

  // Slices 0 to 3 in the south row and 4 to 7 in the north row, west to east
  rpu_slice u_slice_0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .ord_valid        (slice_ord_valid[0]),
    .ord_data         (column_ord_data[0]),
    .ord_credit       (slice_ord_credit[0]),
    .bq_valid         (slice_bq_valid[0]),
    .bq_data          (column_bq_data[0]),
    .evt_valid        (slice_evt_valid[0]),
    .evt_data         (slice_evt_data[0]),
    .evt_credit       (slice_evt_credit[0]),
    .cfg_tick_size    (cfg_tick_size),
    .stat_resting     (stat_resting[0]),
    .stat_busy        (stat_busy[0]),
    .stat_update_drop (stat_update_drop[0])
  );

  rpu_slice u_slice_1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .ord_valid        (slice_ord_valid[1]),
    .ord_data         (column_ord_data[1]),
    .ord_credit       (slice_ord_credit[1]),
    .bq_valid         (slice_bq_valid[1]),
    .bq_data          (column_bq_data[1]),
    .evt_valid        (slice_evt_valid[1]),
    .evt_data         (slice_evt_data[1]),
    .evt_credit       (slice_evt_credit[1]),
    .cfg_tick_size    (cfg_tick_size),
    .stat_resting     (stat_resting[1]),
    .stat_busy        (stat_busy[1]),
    .stat_update_drop (stat_update_drop[1])
  );

  rpu_slice u_slice_2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .ord_valid        (slice_ord_valid[2]),
    .ord_data         (column_ord_data[2]),
    .ord_credit       (slice_ord_credit[2]),
    .bq_valid         (slice_bq_valid[2]),
    .bq_data          (column_bq_data[2]),
    .evt_valid        (slice_evt_valid[2]),
    .evt_data         (slice_evt_data[2]),
    .evt_credit       (slice_evt_credit[2]),
    .cfg_tick_size    (cfg_tick_size),
    .stat_resting     (stat_resting[2]),
    .stat_busy        (stat_busy[2]),
    .stat_update_drop (stat_update_drop[2])
  );

  rpu_slice u_slice_3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .ord_valid        (slice_ord_valid[3]),
    .ord_data         (column_ord_data[3]),
    .ord_credit       (slice_ord_credit[3]),
    .bq_valid         (slice_bq_valid[3]),
    .bq_data          (column_bq_data[3]),
    .evt_valid        (slice_evt_valid[3]),
    .evt_data         (slice_evt_data[3]),
    .evt_credit       (slice_evt_credit[3]),
    .cfg_tick_size    (cfg_tick_size),
    .stat_resting     (stat_resting[3]),
    .stat_busy        (stat_busy[3]),
    .stat_update_drop (stat_update_drop[3])
  );

  rpu_slice u_slice_4 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[4 * SLICE_CHAINS +: SLICE_CHAINS]),
    .ord_valid        (slice_ord_valid[4]),
    .ord_data         (column_ord_data[0]),
    .ord_credit       (slice_ord_credit[4]),
    .bq_valid         (slice_bq_valid[4]),
    .bq_data          (column_bq_data[0]),
    .evt_valid        (slice_evt_valid[4]),
    .evt_data         (slice_evt_data[4]),
    .evt_credit       (slice_evt_credit[4]),
    .cfg_tick_size    (cfg_tick_size),
    .stat_resting     (stat_resting[4]),
    .stat_busy        (stat_busy[4]),
    .stat_update_drop (stat_update_drop[4])
  );

  rpu_slice u_slice_5 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[5 * SLICE_CHAINS +: SLICE_CHAINS]),
    .ord_valid        (slice_ord_valid[5]),
    .ord_data         (column_ord_data[1]),
    .ord_credit       (slice_ord_credit[5]),
    .bq_valid         (slice_bq_valid[5]),
    .bq_data          (column_bq_data[1]),
    .evt_valid        (slice_evt_valid[5]),
    .evt_data         (slice_evt_data[5]),
    .evt_credit       (slice_evt_credit[5]),
    .cfg_tick_size    (cfg_tick_size),
    .stat_resting     (stat_resting[5]),
    .stat_busy        (stat_busy[5]),
    .stat_update_drop (stat_update_drop[5])
  );

  rpu_slice u_slice_6 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[6 * SLICE_CHAINS +: SLICE_CHAINS]),
    .ord_valid        (slice_ord_valid[6]),
    .ord_data         (column_ord_data[2]),
    .ord_credit       (slice_ord_credit[6]),
    .bq_valid         (slice_bq_valid[6]),
    .bq_data          (column_bq_data[2]),
    .evt_valid        (slice_evt_valid[6]),
    .evt_data         (slice_evt_data[6]),
    .evt_credit       (slice_evt_credit[6]),
    .cfg_tick_size    (cfg_tick_size),
    .stat_resting     (stat_resting[6]),
    .stat_busy        (stat_busy[6]),
    .stat_update_drop (stat_update_drop[6])
  );

  rpu_slice u_slice_7 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[7 * SLICE_CHAINS +: SLICE_CHAINS]),
    .ord_valid        (slice_ord_valid[7]),
    .ord_data         (column_ord_data[3]),
    .ord_credit       (slice_ord_credit[7]),
    .bq_valid         (slice_bq_valid[7]),
    .bq_data          (column_bq_data[3]),
    .evt_valid        (slice_evt_valid[7]),
    .evt_data         (slice_evt_data[7]),
    .evt_credit       (slice_evt_credit[7]),
    .cfg_tick_size    (cfg_tick_size),
    .stat_resting     (stat_resting[7]),
    .stat_busy        (stat_busy[7]),
    .stat_update_drop (stat_update_drop[7])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[TOP_SCAN_LO +: TOP_CHAINS] = '0;
  assign unused_scan_in = scan_in[TOP_SCAN_LO +: TOP_CHAINS];

endmodule
