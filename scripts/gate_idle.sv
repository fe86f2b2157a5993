// Clock gate probes for the idle gate check
package gate_idle_pkg;

  // Edges of the idle window as the bench counts them, empty until the plusargs set them
  longint window_first = -1;
  longint window_last = -2;

endpackage

// Window from the plusargs, and the line that the table script checks it against
module gate_idle_window;

  initial begin
    void'($value$plusargs("gate_idle_first=%d", gate_idle_pkg::window_first));
    void'($value$plusargs("gate_idle_last=%d", gate_idle_pkg::window_last));
  end

  final begin
    $display("GATE_IDLE window first=%0d last=%0d", gate_idle_pkg::window_first, gate_idle_pkg::window_last);
  end

endmodule

// One probe in every rpu_clock_gate. The ICG's ENA pin (gate_enable) is sampled, not the wrapper's
// enable input, because the reset term and a fault inside the wrapper sit between the two.
module gate_idle_probe (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic gate_enable,
  input logic gclk
);
  /*verilator no_inline_module*/

  // Each count has two parts: index 0 at core edges without an AXI edge, index 1 at AXI edges
  longint window_edges [2] = '{0, 0};
  longint open_idle [2] = '{0, 0};
  longint request_closed [2] = '{0, 0};
  longint clock_closed [2] = '{0, 0};
  longint reset_closed [2] = '{0, 0};
  longint rises [2] = '{0, 0};
  longint opened [2] = '{0, 0};
  longint edges [2] = '{0, 0};
  longint first_open [2] = '{-1, -1};
  longint first_request [2] = '{-1, -1};
  longint first_clock [2] = '{-1, -1};
  longint first_reset [2] = '{-1, -1};

  longint sample_faults = 0;
  bit reset_reached = 1'b0;

  // Judge each core edge from the pins ahead of it, as the ICG's latch holds them. By the time this
  // block runs, every gated clock below the root has risen for this edge, while the registers that
  // drive the enables still hold their old values. The gate's output must then equal the clock and ENA,
  // and a sample that breaks this is counted, since it would make every other count wrong.
  always @(posedge $root.rpu_tb.clk) begin
    int kind;
    bit rose;
    bit open;
    bit in_reset;
    longint edge_number;
    kind = $root.rpu_tb.axi_aclk ? 1 : 0;
    rose = clk;
    open = gate_enable;
    in_reset = ~rst_n;
    edge_number = $root.rpu_tb.cycle + 1;
    edges[kind]++;
    if (gclk != (clk & gate_enable)) begin
      sample_faults++;
    end
    if (rose) begin
      rises[kind]++;
    end
    if (open && !in_reset) begin
      opened[kind]++;
    end
    if (in_reset) begin
      reset_reached = 1'b1;
    end

    // Idle window
    if (edge_number >= gate_idle_pkg::window_first && edge_number <= gate_idle_pkg::window_last) begin
      window_edges[kind]++;
      if (open) begin
        open_idle[kind]++;
        if (first_open[kind] < 0) first_open[kind] = edge_number;
      end
    end

    // Forced open in reset
    if (in_reset && !open) begin
      reset_closed[kind]++;
      if (first_reset[kind] < 0) first_reset[kind] = edge_number;
    end

    // Requested but closed, or open with the clock above it stopped, once reset has reached the gate
    if (reset_reached && !in_reset) begin
      if (enable && !open) begin
        request_closed[kind]++;
        if (first_request[kind] < 0) first_request[kind] = edge_number;
      end
      if (open && !rose) begin
        clock_closed[kind]++;
        if (first_clock[kind] < 0) first_clock[kind] = edge_number;
      end
    end
  end

  // One line per gate, both parts of every count
  final begin
    $display("GATE_IDLE gate %m samples=%0d edges=%0d,%0d rises=%0d,%0d opened=%0d,%0d window=%0d,%0d open=%0d,%0d@%0d,%0d request=%0d,%0d@%0d,%0d clock=%0d,%0d@%0d,%0d reset=%0d,%0d@%0d,%0d",
             sample_faults, edges[0], edges[1], rises[0], rises[1], opened[0], opened[1], window_edges[0], window_edges[1],
             open_idle[0], open_idle[1], first_open[0], first_open[1],
             request_closed[0], request_closed[1], first_request[0], first_request[1],
             clock_closed[0], clock_closed[1], first_clock[0], first_clock[1],
             reset_closed[0], reset_closed[1], first_reset[0], first_reset[1]);
  end

endmodule

// Work of one unit or stage, from its valid and busy signals, against the ENA of its gate
module gate_idle_work #(
  parameter string GATE = "u_unit_gate",
  parameter bit    AXI = 1'b0
) (
  input logic rst_n,
  input logic work,
  input logic open
);
  /*verilator no_inline_module*/

  longint work_closed = 0;
  longint work_idle = 0;
  longint first_closed = -1;
  longint first_idle = -1;
  bit reset_reached = 1'b0;

  // Judge at the edges of the unit's own clock, from the values ahead of the edge
  always @(posedge $root.rpu_tb.clk) begin
    longint edge_number;
    edge_number = $root.rpu_tb.cycle + 1;
    if (!AXI || $root.rpu_tb.axi_aclk) begin
      if (!rst_n) begin
        reset_reached = 1'b1;
      end
      if (reset_reached && rst_n && work && !open) begin
        work_closed++;
        if (first_closed < 0) first_closed = edge_number;
      end
      if (edge_number >= gate_idle_pkg::window_first && edge_number <= gate_idle_pkg::window_last && work) begin
        work_idle++;
        if (first_idle < 0) first_idle = edge_number;
      end
    end
  end

  final begin
    $display("GATE_IDLE work %m gate=%s closed=%0d@%0d idle=%0d@%0d", GATE, work_closed, first_closed, work_idle, first_idle);
  end

endmodule

// Every clock gate, found by its wrapper module
bind rpu_clock_gate gate_idle_probe u_gate_idle_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .enable      (enable),
  .gate_enable (gate_enable),
  .gclk        (gclk)
);

bind rpu_top gate_idle_window u_gate_idle_window ();

// Top units. An order at the port, in the skid buffer or issued, or a credit coming back
bind rpu_ingress gate_idle_work #(.GATE("u_unit_gate")) u_gate_idle_unit (
  .rst_n (rst_n),
  .work  (port_valid | skid_valid | (|issue_valid) | issue_reject | (|order_credit) | reject_credit),
  .open  (u_unit_gate.gate_enable)
);

// The port register takes an order from the pin or the skid buffer whenever it is free
bind rpu_ingress gate_idle_work #(.GATE("u_port_gate")) u_gate_idle_port (
  .rst_n (rst_n),
  .work  ((~port_valid | advance) & (skid_valid | (ord_valid & ord_ready))),
  .open  (u_port_gate.gate_enable)
);

bind rpu_distribute gate_idle_work #(.GATE("u_mid_gate")) u_gate_idle_mid (
  .rst_n (rst_n),
  .work  ((|issue_valid) | issue_reject | (|mid_valid) | reject_valid | (|slice_credit) | egress_reject_credit
          | (|order_credit) | reject_credit),
  .open  (u_mid_gate.gate_enable)
);

bind rpu_distribute gate_idle_work #(.GATE("g_column[0].u_gate")) u_gate_idle_column_0 (
  .rst_n (column_rst_n[0]),
  .work  (mid_valid[0] | mid_valid[4] | (|g_column[0].valid)),
  .open  (g_column[0].u_gate.gate_enable)
);

bind rpu_distribute gate_idle_work #(.GATE("g_column[1].u_gate")) u_gate_idle_column_1 (
  .rst_n (column_rst_n[1]),
  .work  (mid_valid[1] | mid_valid[5] | (|g_column[1].valid)),
  .open  (g_column[1].u_gate.gate_enable)
);

bind rpu_distribute gate_idle_work #(.GATE("g_column[2].u_gate")) u_gate_idle_column_2 (
  .rst_n (column_rst_n[2]),
  .work  (mid_valid[2] | mid_valid[6] | (|g_column[2].valid)),
  .open  (g_column[2].u_gate.gate_enable)
);

bind rpu_distribute gate_idle_work #(.GATE("g_column[3].u_gate")) u_gate_idle_column_3 (
  .rst_n (column_rst_n[3]),
  .work  (mid_valid[3] | mid_valid[7] | (|g_column[3].valid)),
  .open  (g_column[3].u_gate.gate_enable)
);

bind rpu_bq_bcast gate_idle_work #(.GATE("u_unit_gate")) u_gate_idle_unit (
  .rst_n (rst_n),
  .work  (port_valid | (|decode_valid) | (|half_valid)),
  .open  (u_unit_gate.gate_enable)
);

// An update at the pin is taken into the port register
bind rpu_bq_bcast gate_idle_work #(.GATE("u_port_gate")) u_gate_idle_port (
  .rst_n (rst_n),
  .work  (bq_valid),
  .open  (u_port_gate.gate_enable)
);

bind rpu_bq_bcast gate_idle_work #(.GATE("g_column[0].u_gate")) u_gate_idle_column_0 (
  .rst_n (column_rst_n[0]),
  .work  (half_valid[0][0] | half_valid[0][2] | (|g_column[0].valid)),
  .open  (g_column[0].u_gate.gate_enable)
);

bind rpu_bq_bcast gate_idle_work #(.GATE("g_column[1].u_gate")) u_gate_idle_column_1 (
  .rst_n (column_rst_n[1]),
  .work  (half_valid[0][1] | half_valid[0][3] | (|g_column[1].valid)),
  .open  (g_column[1].u_gate.gate_enable)
);

bind rpu_bq_bcast gate_idle_work #(.GATE("g_column[2].u_gate")) u_gate_idle_column_2 (
  .rst_n (column_rst_n[2]),
  .work  (half_valid[1][0] | half_valid[1][2] | (|g_column[2].valid)),
  .open  (g_column[2].u_gate.gate_enable)
);

bind rpu_bq_bcast gate_idle_work #(.GATE("g_column[3].u_gate")) u_gate_idle_column_3 (
  .rst_n (column_rst_n[3]),
  .work  (half_valid[1][1] | half_valid[1][3] | (|g_column[3].valid)),
  .open  (g_column[3].u_gate.gate_enable)
);

// An event arriving, buffered, merged or at the port, or a credit coming back
bind rpu_egress gate_idle_work #(.GATE("u_unit_gate")) u_gate_idle_unit (
  .rst_n (rst_n),
  .work  ((|source_valid) | ~(&empty) | merge_valid | evt_valid | credit_in | (|returned)),
  .open  (u_unit_gate.gate_enable)
);

bind rpu_column_merge gate_idle_work #(.GATE("u_unit_gate")) u_gate_idle_unit (
  .rst_n (rst_n),
  .work  (south_valid | north_valid | ~(&empty) | column_valid | (|owing) | (|credit_pulse) | east_credit),
  .open  (u_unit_gate.gate_enable)
);

// A register access, a counter step, a status change or a drop to count
bind rpu_regs gate_idle_work #(.GATE("u_unit_gate")) u_gate_idle_unit (
  .rst_n (rst_n),
  .work  (access_request | access_ack | (|count_step) | (|stat_update_drop) | stat_change | resting_stale),
  .open  (u_unit_gate.gate_enable)
);

bind rpu_axi_slave gate_idle_work #(.GATE("u_unit_gate"), .AXI(1'b1)) u_gate_idle_unit (
  .rst_n (axi_aresetn),
  .work  (axi_awvalid | axi_wvalid | axi_arvalid | write_address_held | write_data_held | read_address_held),
  .open  (u_unit_gate.gate_enable)
);

// Slice units. An order, update or scan offer at S0 or waiting, a credit, or a drop
bind slice_ingress gate_idle_work #(.GATE("u_unit_gate")) u_gate_idle_unit (
  .rst_n (rst_n),
  .work  (ord_valid | bq_valid | ~order_fifo_empty | ~update_fifo_empty | scan_offer_valid | s0_valid
          | ord_credit | stat_update_drop | (wait_count != 5'd0)),
  .open  (u_unit_gate.gate_enable)
);

bind slice_op_pipeline gate_idle_work #(.GATE("u_unit_gate")) u_gate_idle_unit (
  .rst_n (rst_n),
  .work  (s0_valid | sa_valid | s1_valid | s2_valid | s3_valid),
  .open  (u_unit_gate.gate_enable)
);

bind price_check gate_idle_work #(.GATE("u_unit_gate")) u_gate_idle_unit (
  .rst_n (rst_n),
  .work  (sa_reads | s1_valid | s2_valid | s3_update | w1_valid | w2_valid),
  .open  (u_unit_gate.gate_enable)
);

// Each S3 term is named, so that the check does not lean on s3_active
bind relink_engine gate_idle_work #(.GATE("u_unit_gate")) u_gate_idle_unit (
  .rst_n (rst_n),
  .work  (s0_new | s0_cancel | s0_release | s0_announce | sweep_read_request
          | (|sa_queue_banks) | (|sa_link_banks) | (|sa_record_reads) | s1_valid | s2_valid
          | s3_append | s3_unlink | s3_desc_valid | s3_next_valid | s3_prev_valid | s3_empty_write
          | s3_event_valid | s3_join_announce | s3_nonempty_buy | s3_nonempty_sell
          | w1_desc_valid | w2_desc_valid | w1_next_valid | w2_next_valid | w1_prev_valid | w2_prev_valid
          | w1_entry_valid | w2_entry_valid | w1_record_valid | (|queue_entry_valid)),
  .open  (u_unit_gate.gate_enable)
);

bind relocation_scan gate_idle_work #(.GATE("u_unit_gate")) u_gate_idle_unit (
  .rst_n (rst_n),
  .work  (s1_valid | s2_valid | s3_update | s3_sweep | s3_join_announce | map_written | announce_clear
          | sweep_starting | sweep_busy | stat_busy | release_pick_valid | announce_pick_valid | pending_pick_valid),
  .open  (u_unit_gate.gate_enable)
);

bind event_builder gate_idle_work #(.GATE("u_unit_gate")) u_gate_idle_unit (
  .rst_n (rst_n),
  .work  (event_reserve | s3_reserved | ~fifo_empty | evt_valid | evt_credit),
  .open  (u_unit_gate.gate_enable)
);
