module pta_top_adapter_registers
  import pta_top_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        decode,
  input  logic [15:0] address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        selected,
  output logic        refused,

  input  logic        gate_open,
  input  logic        stopping,
  output logic        idle,
  output logic        dllp_received,
  output logic        dllp_overflow,
  output logic        receive_error,

  output logic        cfg_port_enable,
  output logic [2:0]  cfg_path_enable,
  output logic [47:0] cfg_init_credit,
  output logic [15:0] cfg_completer_id,
  output logic        cfg_dllp_tx_valid,
  output logic [31:0] cfg_dllp_tx_data,
  input  logic [7:0]  sts_event,
  input  logic        sts_idle,
  input  logic        sts_dllp_tx_done,
  input  logic        sts_dllp_rx_valid,
  input  logic [31:0] sts_dllp_rx_data
);

  logic        gate_open_q;
  logic        gate_open_relayed_q;
  logic        clocked_q;
  logic [7:0]  event_q;
  logic        tx_done_q;
  logic        rx_valid_q;
  logic [31:0] rx_data_q;
  logic [7:0]  event_taken;
  logic        tx_done_taken;
  logic        rx_valid_taken;

  logic [AD_REGISTERS-1:0] register_decode;
  logic                    hit;
  logic                    execute_q;
  logic                    write_q;
  logic [AD_REGISTERS-1:0] select_q;
  logic [AD_REGISTERS-1:0] write_hit;
  logic [AD_REGISTERS-1:0] read_hit;

  logic        port_enable_q;
  logic [2:0]  path_enable_q;
  logic        port_due_q;
  logic [2:0]  path_due_q;
  logic [3:0]  port_due_trail_q;
  logic [15:0] credit_p_q;
  logic [15:0] credit_np_q;
  logic [15:0] credit_cpl_q;
  logic        dllp_busy_q;
  logic        dllp_send;

  logic [AD_EVENTS-1:0][31:0] event_count;
  logic [31:0] overflow_count;
  logic [31:0] rx_head;
  logic [2:0]  rx_entries;
  logic        rx_accepted;
  logic        rx_dropped;

  logic [AD_REGISTERS-1:0][31:0] register_value;
  logic [31:0]                   read_value;

  // partition status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open_q <= 1'b1;
      gate_open_relayed_q <= 1'b1;
      clocked_q <= 1'b1;
      event_q <= '0;
      idle <= 1'b0;
      tx_done_q <= 1'b0;
      rx_valid_q <= 1'b0;
    end else begin
      gate_open_q <= gate_open;
      gate_open_relayed_q <= gate_open_q;
      clocked_q <= gate_open_relayed_q;
      event_q <= sts_event;
      idle <= sts_idle;
      tx_done_q <= sts_dllp_tx_done;
      rx_valid_q <= sts_dllp_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= sts_dllp_rx_data;
  end

  // A closed gate freezes the adapter's outputs, so a pulse that was high on
  // its last edge is taken once and then masked until the gate has opened
  // and the adapter has had an edge of its own. The status reaches this
  // block through the relay, so clocked_q tells whether the adapter had an
  // edge two cycles before the status was registered here.
  assign event_taken = event_q & {8{clocked_q}};
  assign tx_done_taken = tx_done_q & clocked_q;
  assign rx_valid_taken = rx_valid_q & clocked_q;

  // address decode
  always_comb begin
    register_decode = '0;
    case (address[7:0])
      8'h00: register_decode[AD_CTRL] = 1'b1;
      8'h04: register_decode[AD_STATUS] = 1'b1;
      8'h08: register_decode[AD_CREDIT_P] = 1'b1;
      8'h0C: register_decode[AD_CREDIT_NP] = 1'b1;
      8'h10: register_decode[AD_CREDIT_CPL] = 1'b1;
      8'h14: register_decode[AD_COMPLETER_ID] = 1'b1;
      8'h20: register_decode[AD_EVENT_COUNT+0] = 1'b1;
      8'h24: register_decode[AD_EVENT_COUNT+1] = 1'b1;
      8'h28: register_decode[AD_EVENT_COUNT+2] = 1'b1;
      8'h2C: register_decode[AD_EVENT_COUNT+3] = 1'b1;
      8'h30: register_decode[AD_EVENT_COUNT+4] = 1'b1;
      8'h34: register_decode[AD_EVENT_COUNT+5] = 1'b1;
      8'h38: register_decode[AD_EVENT_COUNT+6] = 1'b1;
      8'h3C: register_decode[AD_EVENT_COUNT+7] = 1'b1;
      8'h40: register_decode[AD_DLLP_TX] = 1'b1;
      8'h48: register_decode[AD_DLLP_RX] = 1'b1;
      8'h4C: register_decode[AD_DLLP_RX_STATUS] = 1'b1;
      8'h50: register_decode[AD_DLLP_RX_OVERFLOW] = 1'b1;
      default: register_decode = '0;
    endcase
  end

  assign hit = (address[15:10] == 6'b000100) && (address[9:8] == 2'(INDEX)) && (register_decode != '0);

  // registered select, one-hot in the execute cycle only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_q <= 1'b0;
      select_q <= '0;
    end else begin
      execute_q <= decode && hit;
      select_q <= (decode && hit) ? register_decode : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write;
  end

  assign write_hit = write_q ? select_q : '0;
  assign read_hit = write_q ? '0 : select_q;

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable_q <= 1'b0;
      path_enable_q <= '0;
      credit_p_q <= '0;
      credit_np_q <= '0;
      credit_cpl_q <= '0;
      cfg_completer_id <= '0;
    end else begin
      if (write_hit[AD_CTRL]) begin
        port_enable_q <= write_data[0];
        path_enable_q <= write_data[3:1];
      end

      if (write_hit[AD_CREDIT_P]) begin
        credit_p_q <= write_data[15:0];
      end

      if (write_hit[AD_CREDIT_NP]) begin
        credit_np_q <= write_data[15:0];
      end

      if (write_hit[AD_CREDIT_CPL]) begin
        credit_cpl_q <= write_data[15:0];
      end

      if (write_hit[AD_COMPLETER_ID]) begin
        cfg_completer_id <= write_data[15:0];
      end
    end
  end

  assign cfg_init_credit = {credit_cpl_q, credit_np_q, credit_p_q};

  // dllp transmit
  // A write is refused while the last DLLP is still queued or while the
  // adapter is being stopped, since a stopped adapter would never report it
  // sent. A DLLP written while the port is disabled stays queued in the
  // adapter through the flush and leaves once the port is enabled again.
  assign dllp_send = write_hit[AD_DLLP_TX] & !dllp_busy_q & !stopping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_dllp_tx_valid <= 1'b0;
      cfg_dllp_tx_data <= '0;
      dllp_busy_q <= 1'b0;
    end else begin
      cfg_dllp_tx_valid <= dllp_send;

      if (dllp_send) begin
        cfg_dllp_tx_data <= write_data;
      end

      if (dllp_send) begin
        dllp_busy_q <= 1'b1;
      end else if (tx_done_taken) begin
        dllp_busy_q <= 1'b0;
      end
    end
  end

  // dllp receive queue
  pta_top_dllp_queue u_dllp_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rx_valid_taken),
    .push_data (rx_data_q),
    .pop       (read_hit[AD_DLLP_RX]),
    .head_data (rx_head),
    .entries   (rx_entries),
    .accepted  (rx_accepted),
    .dropped   (rx_dropped)
  );

  // interrupt events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dllp_received <= 1'b0;
      dllp_overflow <= 1'b0;
      receive_error <= 1'b0;
    end else begin
      dllp_received <= rx_accepted;
      dllp_overflow <= rx_dropped;
      receive_error <= |event_taken[5:2];
    end
  end

  // event counters
  for (genvar i = 0; i < AD_EVENTS; i++) begin : g_event
    pta_top_event_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (event_taken[i]),
      .clear     (read_hit[AD_EVENT_COUNT+i]),
      .count     (event_count[i])
    );
  end

  pta_top_event_counter u_overflow_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (rx_dropped),
    .clear     (read_hit[AD_DLLP_RX_OVERFLOW]),
    .count     (overflow_count)
  );

  // Enables that fall while the gate is closed. A stopped adapter samples
  // nothing, so an enable that was low at any time behind the closed gate is
  // held low at the adapter until it has had edges of its own. It then
  // flushes the port, or restarts the path, as if it had seen the fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_due_q <= 1'b0;
      path_due_q <= '0;
    end else if (!gate_open) begin
      port_due_q <= port_due_q || !port_enable_q;
      path_due_q <= path_due_q | ~path_enable_q;
    end else if (clocked_q) begin
      port_due_q <= 1'b0;
      path_due_q <= '0;
    end
  end

  assign cfg_port_enable = port_enable_q && !port_due_q;
  assign cfg_path_enable = path_enable_q & ~path_due_q;

  // Idle is stale until the adapter's reply to the held enable has come
  // back through the relay, so it reads 0 for a few cycles more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_due_trail_q <= '0;
    end else begin
      port_due_trail_q <= {port_due_trail_q[2:0], port_due_q};
    end
  end

  // read data
  always_comb begin
    register_value = '0;
    register_value[AD_CTRL] = {28'd0, path_enable_q, port_enable_q};
    register_value[AD_STATUS] = {29'd0, dllp_busy_q, gate_open, idle && !port_due_q && port_due_trail_q == '0};
    register_value[AD_CREDIT_P] = {16'd0, credit_p_q};
    register_value[AD_CREDIT_NP] = {16'd0, credit_np_q};
    register_value[AD_CREDIT_CPL] = {16'd0, credit_cpl_q};
    register_value[AD_COMPLETER_ID] = {16'd0, cfg_completer_id};
    for (int i = 0; i < AD_EVENTS; i++) begin
      register_value[AD_EVENT_COUNT+i] = event_count[i];
    end
    register_value[AD_DLLP_TX] = cfg_dllp_tx_data;
    register_value[AD_DLLP_RX] = rx_head;
    register_value[AD_DLLP_RX_STATUS] = {29'd0, rx_entries};
    register_value[AD_DLLP_RX_OVERFLOW] = overflow_count;
  end

  always_comb begin
    read_value = '0;
    for (int i = 0; i < AD_REGISTERS; i++) begin
      read_value = read_value | (register_value[i] & {32{select_q[i]}});
    end
  end

  // response, zero unless this adapter was accessed
  always_ff @(posedge clk) begin
    read_data <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 1'b0;
      refused <= 1'b0;
    end else begin
      selected <= execute_q;
      refused <= write_hit[AD_DLLP_TX] & (dllp_busy_q | stopping);
    end
  end

endmodule
