module pta_top_clock_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] clock_enable,
  input  logic [3:0] adapter_idle,
  input  logic [3:0] hub_stopped,
  output logic [4:0] gate_open,
  output logic [3:0] hub_stop,
  output logic [3:0] adapter_stop
);

  // A partition's idle or stopped level may still show the state from before
  // a stop request for a few cycles, so each level is read only once the
  // request has been out for the settle time. The level then read was
  // produced six partition edges after the request reached the partition's
  // pin. The adapter's request and status each pass a relay flop, which adds
  // two cycles to the adapter's settle time.
  localparam logic [3:0] HUB_SETTLE_CYCLES = 4'd7;
  localparam logic [3:0] ADAPTER_SETTLE_CYCLES = 4'd9;

  logic [3:0][3:0] settle_q;
  logic [3:0]      adapter_stop_relayed_q;
  logic            hub_may_close;
  logic [3:0]      hub_settle_q;

  // adapter gates
  for (genvar n = 0; n < 4; n++) begin : g_adapter
    // Follows the relay's copy of adapter_stop, so that on restart the hub's
    // request falls only after the adapter's pin has seen its own fall.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        adapter_stop_relayed_q[n] <= 1'b0;
      end else begin
        adapter_stop_relayed_q[n] <= adapter_stop[n];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gate_open[n] <= 1'b1;
        hub_stop[n] <= 1'b0;
        adapter_stop[n] <= 1'b0;
        settle_q[n] <= '0;
      end else if (clock_enable[n]) begin
        // restart: open the gate, then release the adapter, then the hub port
        if (!gate_open[n]) begin
          if (gate_open[4]) begin
            gate_open[n] <= 1'b1;
          end
        end else if (adapter_stop[n]) begin
          adapter_stop[n] <= 1'b0;
        end else if (!adapter_stop_relayed_q[n]) begin
          hub_stop[n] <= 1'b0;
        end
      end else if (!hub_stop[n]) begin
        // stop: the hub port first, so no TLP is cut on the way down
        hub_stop[n] <= 1'b1;
        settle_q[n] <= HUB_SETTLE_CYCLES;
      end else if (settle_q[n] != 4'd0) begin
        settle_q[n] <= settle_q[n] - 4'd1;
      end else if (!adapter_stop[n]) begin
        if (hub_stopped[n]) begin
          adapter_stop[n] <= 1'b1;
          settle_q[n] <= ADAPTER_SETTLE_CYCLES;
        end
      end else if (adapter_idle[n]) begin
        gate_open[n] <= 1'b0;
      end
    end
  end

  // Hub gate. The hub's status can lag a change on its upstream side by a
  // few cycles, so every condition must have held for the settle time.
  assign hub_may_close = (gate_open[3:0] == 4'd0) && (clock_enable[3:0] == 4'd0) && (hub_stopped == 4'hF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_settle_q <= '0;
    end else if (!hub_may_close) begin
      hub_settle_q <= '0;
    end else if (hub_settle_q != HUB_SETTLE_CYCLES) begin
      hub_settle_q <= hub_settle_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open[4] <= 1'b1;
    end else if (clock_enable[4]) begin
      gate_open[4] <= 1'b1;
    end else if (hub_may_close && hub_settle_q == HUB_SETTLE_CYCLES) begin
      gate_open[4] <= 1'b0;
    end
  end

endmodule
