module pta_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pta_tb_pkg::*;
  import pta_tb_far_pkg::*;
  import pta_tb_fabric_pkg::*;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam logic [15:0] HUB_ID = 16'h0008;
  localparam logic [63:0] ROOT_ADDRESS = 64'h0000_0080_0000_0000;

  // clocks and resets
  real clk_period_ns = 0.8888;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // design ports
  logic         fab_dn_valid;
  logic         fab_dn_ready;
  logic [255:0] fab_dn_data;
  logic         fab_dn_last;
  logic         fab_up_valid;
  logic         fab_up_ready;
  logic [255:0] fab_up_data;
  logic         fab_up_last;
  logic [2:0]   fab_up_accept;
  logic         tx_valid [4];
  logic         tx_ready [4];
  logic [63:0]  tx_data [4];
  logic [1:0]   tx_sop [4];
  logic         rx_valid [4];
  logic         rx_ready [4];
  logic [63:0]  rx_data [4];
  logic [1:0]   rx_sop [4];
  logic [15:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [21:0]  scan_out;

  pta_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (22'd0),
    .scan_out      (scan_out),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .fab_dn_valid  (fab_dn_valid),
    .fab_dn_ready  (fab_dn_ready),
    .fab_dn_data   (fab_dn_data),
    .fab_dn_last   (fab_dn_last),
    .fab_up_valid  (fab_up_valid),
    .fab_up_ready  (fab_up_ready),
    .fab_up_data   (fab_up_data),
    .fab_up_last   (fab_up_last),
    .fab_up_accept (fab_up_accept),
    .tp0_tx_valid  (tx_valid[0]),
    .tp0_tx_ready  (tx_ready[0]),
    .tp0_tx_data   (tx_data[0]),
    .tp0_tx_sop    (tx_sop[0]),
    .tp0_rx_valid  (rx_valid[0]),
    .tp0_rx_ready  (rx_ready[0]),
    .tp0_rx_data   (rx_data[0]),
    .tp0_rx_sop    (rx_sop[0]),
    .tp1_tx_valid  (tx_valid[1]),
    .tp1_tx_ready  (tx_ready[1]),
    .tp1_tx_data   (tx_data[1]),
    .tp1_tx_sop    (tx_sop[1]),
    .tp1_rx_valid  (rx_valid[1]),
    .tp1_rx_ready  (rx_ready[1]),
    .tp1_rx_data   (rx_data[1]),
    .tp1_rx_sop    (rx_sop[1]),
    .tp2_tx_valid  (tx_valid[2]),
    .tp2_tx_ready  (tx_ready[2]),
    .tp2_tx_data   (tx_data[2]),
    .tp2_tx_sop    (tx_sop[2]),
    .tp2_rx_valid  (rx_valid[2]),
    .tp2_rx_ready  (rx_ready[2]),
    .tp2_rx_data   (rx_data[2]),
    .tp2_rx_sop    (rx_sop[2]),
    .tp3_tx_valid  (tx_valid[3]),
    .tp3_tx_ready  (tx_ready[3]),
    .tp3_tx_data   (tx_data[3]),
    .tp3_tx_sop    (tx_sop[3]),
    .tp3_rx_valid  (rx_valid[3]),
    .tp3_rx_ready  (rx_ready[3]),
    .tp3_rx_data   (rx_data[3]),
    .tp3_rx_sop    (rx_sop[3])
  );

  pta_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  pta_tb_fabric u_fabric (
    .clk       (clk),
    .dn_valid  (fab_dn_valid),
    .dn_ready  (fab_dn_ready),
    .dn_data   (fab_dn_data),
    .dn_last   (fab_dn_last),
    .up_valid  (fab_up_valid),
    .up_ready  (fab_up_ready),
    .up_data   (fab_up_data),
    .up_last   (fab_up_last),
    .up_accept (fab_up_accept)
  );

  for (genvar index = 0; index < 4; index++) begin : g_far
    pta_tb_far u_far (
      .clk      (clk),
      .port     (index),
      .rx_valid (rx_valid[index]),
      .rx_ready (rx_ready[index]),
      .rx_data  (rx_data[index]),
      .rx_sop   (rx_sop[index]),
      .tx_valid (tx_valid[index]),
      .tx_ready (tx_ready[index]),
      .tx_data  (tx_data[index]),
      .tx_sop   (tx_sop[index])
    );
  end

  // clocks; clk takes the period given by the run
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.8888;
    forever
      #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever
      #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // reset windows: partition outputs are low from edge 4 after rst_n falls and may rise
  // at edge 8 after it rises; taken at the edges, with one edge allowed for a pin change
  // near an edge, that is edges 6 after the fall to 8 after the rise
  int edges_since_fall = 0;
  int edges_since_rise = 1000;
  bit reset_window = 0;
  bit stopped_check [5];
  bit quiet_check [4];

  initial begin
    for (int gate = 0; gate < 5; gate++)
      stopped_check[gate] = 0;
    for (int port = 0; port < 4; port++)
      quiet_check[port] = 0;
  end

  longint unsigned fall_cycle = 0;
  longint unsigned rise_cycle = 0;

  always @(negedge rst_n) begin
    edges_since_fall = 0;
    fall_cycle = cycle;
  end

  always @(posedge rst_n) begin
    edges_since_rise = 0;
    rise_cycle = cycle;
  end

  always @(posedge clk) begin
    bit stable;
    edges_since_fall++;
    edges_since_rise++;
    reset_window = edges_since_fall >= 6 && (rst_n !== 1'b1 || edges_since_rise <= 8);
    stable = observe && rst_n === 1'b1 && edges_since_rise > 12;
    fabric.checks_on = stable;
    for (int port = 0; port < 4; port++)
      if (far[port] != null)
        far[port].checks_on = stable;
    // rst_n is low from time 0 with no falling edge, so the synchronizers assert it
    // only on clock edges and the partitions need a few more edges than after a fall
    if (edges_since_fall >= 12 && !observe)
      observe = 1;
    if (observe)
      check_outputs();
  end

  function automatic void check_outputs();
    if ($isunknown({fab_dn_ready, fab_up_valid}))
      fail("fab_dn_ready or fab_up_valid unknown after reset");
    if (fab_up_valid === 1'b1 && $isunknown({fab_up_data, fab_up_last}))
      fail("fab_up_data unknown while valid");
    for (int port = 0; port < 4; port++) begin
      if ($isunknown({tx_valid[port], rx_ready[port]}))
        fail($sformatf("tp%0d_tx_valid or tp%0d_rx_ready unknown after reset", port, port));
      if (tx_valid[port] === 1'b1 && $isunknown({tx_data[port], tx_sop[port]}))
        fail($sformatf("tp%0d_tx_data unknown while valid", port));
      if (reset_window && (tx_valid[port] !== 1'b0 || rx_ready[port] !== 1'b0))
        fail($sformatf("tp%0d valid or ready high while its adapter is in reset", port));
      if (stopped_check[port] && (tx_valid[port] !== 1'b0 || rx_ready[port] !== 1'b0))
        fail($sformatf("tp%0d valid or ready high while adapter %0d is stopped", port, port));
      if (quiet_check[port] && tx_valid[port] !== 1'b0)
        fail($sformatf("tp%0d_tx_valid high while port %0d is disabled and flushed", port, port));
    end
    if (reset_window && (fab_dn_ready !== 1'b0 || fab_up_valid !== 1'b0))
      fail("fab_dn_ready or fab_up_valid high while the hub is in reset");
    if (stopped_check[4] && (fab_dn_ready !== 1'b0 || fab_up_valid !== 1'b0))
      fail("fab_dn_ready or fab_up_valid high while the hub is stopped");
  endfunction

  // watchdog
  initial begin
    #150us;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  function automatic void finish_run();
    $display("run %s: %0d clk cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // numbering and addresses
  int serial_next = 1;

  function automatic int next_serial();
    serial_next++;
    return serial_next;
  endfunction

  function automatic logic [63:0] port_address(int port, logic [31:0] offset);
    return {32'(port + 1), offset};
  endfunction

  function automatic logic [7:0] port_bus(int port);
    return 8'(16 * (port + 1));
  endfunction

  function automatic logic [15:0] device_id(int port);
    return {port_bus(port), 8'h08};
  endfunction

  function automatic logic [15:0] adapter_id(int port);
    return {port_bus(port) + 8'h01, 8'h00};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    bit completed;
    u_apb.access(write, address, data, read_data, error, completed);
    if (!completed)
      fail($sformatf("APB access to %04h did not complete", address));
    @(negedge clk);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %08h to %04h answered PSLVERR", data, address));
    else
      mirror_write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("read of %04h answered PSLVERR", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, value,
                     expected, mask));
  endtask

  // polls until (register & mask) == expected
  task automatic reg_poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input int tries, input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < tries; attempt++) begin
      reg_read(address, value);
      if ((value & mask) == (expected & mask))
        return;
      wait_cycles(20);
    end
    fail($sformatf("%s: register %04h stays at %08h, waiting for %08h under mask %08h", what, address, value,
                   expected, mask));
  endtask

  // all receive error counters of an adapter
  task automatic expect_clean_adapter(int port, string what);
    reg_expect(adapter_register(port, AD_LCRC_ERR_COUNT), 32'hFFFF_FFFF, 0, $sformatf("%s, LCRC errors", what));
    reg_expect(adapter_register(port, AD_LEN_ERR_COUNT), 32'hFFFF_FFFF, 0, $sformatf("%s, length errors", what));
    reg_expect(adapter_register(port, AD_SEQ_ERR_COUNT), 32'hFFFF_FFFF, 0, $sformatf("%s, sequence errors", what));
    reg_expect(adapter_register(port, AD_PATH_ERR_COUNT), 32'hFFFF_FFFF, 0, $sformatf("%s, path errors", what));
  endtask

  // The design's assertions are held off until the clk reset, low from time 0,
  // has reached every partition (from edge 4). Before that a netlist started
  // from any register state can trip them.
  initial begin
    $assertoff(0, dut);
    repeat (8)
      @(posedge clk);
    $asserton(0, dut);
  end

  // power-up: both resets from time 0, released after their minimum lengths
  task automatic power_up();
    fork
      begin
        repeat (RESET_MIN_CYCLES + 12)
          @(posedge clk);
        #(clk_period_ns * 0.3);
        rst_n = 1;
      end
      begin
        repeat (PRESET_MIN_CYCLES + 2)
          @(posedge pclk);
        #2.0;
        presetn = 1;
      end
    join
    repeat (8)
      @(posedge pclk);
    @(negedge clk);
  endtask

  task automatic start_up();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_CLOCK_EN, 32'h0000_001F, 32'h0000_001F, "CLOCK_EN after reset");
    reg_write(REG_IRQ_STATUS, 32'h0000_3FFF);
    reg_expect(REG_IRQ_STATUS, 32'h0000_3FFF, 0, "IRQ_STATUS cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0000_3FFF);
    reg_write(REG_HUB_COMPLETER_ID, {16'd0, HUB_ID});
  endtask

  task automatic configure_hub_port(int port, bit with_io);
    reg_write(hub_port_register(port, HUB_MEM_BASE_HI), 32'(port + 1));
    reg_write(hub_port_register(port, HUB_MEM_LIMIT_HI), 32'(port + 1));
    reg_write(hub_port_register(port, HUB_MEM_LIMIT_LO), 32'hFFF0_0000);
    reg_write(hub_port_register(port, HUB_BUS), {16'd0, port_bus(port) + 8'h0F, port_bus(port)});
    if (with_io) begin
      reg_write(hub_port_register(port, HUB_IO_BASE), 32'h0001_0000 * (port + 1));
      reg_write(hub_port_register(port, HUB_IO_LIMIT), 32'h0001_0000 * (port + 1) + 32'h0000_F000);
    end
  endtask

  // bring-up order of the interface specification; the far side follows the adapter
  task automatic configure_adapter(int port);
    reg_write(adapter_register(port, AD_CREDIT_P), 32'(far[port].space[0]));
    reg_write(adapter_register(port, AD_CREDIT_NP), 32'(far[port].space[1]));
    reg_write(adapter_register(port, AD_CREDIT_CPL), 32'(far[port].space[2]));
    reg_write(adapter_register(port, AD_COMPLETER_ID), 32'(adapter_id(port)));
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_0001);
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000F);
    far[port].reinit(0);
    far[port].link_up = 1;
  endtask

  task automatic configure_all(bit with_io = 0);
    for (int port = 0; port < 4; port++) begin
      configure_hub_port(port, with_io);
      configure_adapter(port);
      reg_write(hub_port_register(port, HUB_PORT_CTRL), 32'd1);
    end
  endtask

  function automatic bit models_idle();
    if (fabric.busy() != 0 || fabric.up_in_tlp)
      return 0;
    for (int port = 0; port < 4; port++)
      if (far[port].link_up && far[port].queued() != 0)
        return 0;
    return 1;
  endfunction

  // waits until every expected tlp has arrived
  task automatic drain(int limit, string where);
    for (int waited = 0; waited < limit; waited++) begin
      @(negedge clk);
      if (board.pending() == 0 && models_idle())
        return;
    end
    board.report_pending(where);
    if (!models_idle())
      fail($sformatf("%s: traffic still queued in the models", where));
  endtask

  task automatic wait_arrivals(int port, int count, int limit, string where);
    for (int waited = 0; waited < limit; waited++) begin
      if (far[port].arrivals.size() >= count)
        return;
      @(negedge clk);
    end
    fail($sformatf("%s: port %0d saw %0d of %0d TLPs", where, port, far[port].arrivals.size(), count));
  endtask

  task automatic wait_sent(int port, int limit);
    for (int waited = 0; waited < limit && far[port].queued() != 0; waited++)
      @(negedge clk);
    if (far[port].queued() != 0)
      fail($sformatf("far side %0d still has traffic queued after %0d cycles", port, limit));
  endtask

  // a TLP that the adapter drops by design need not reach fab_up
  function automatic void excuse_up(pta_tb_tlp tlp);
    for (int index = 0; index < board.lists[4].size(); index++)
      if (board.lists[4].get(index).tlp.same_as(tlp))
        board.lists[4].get(index).optional = 1;
  endfunction

  // a clk reset at its stated length, with the models and software following it; the
  // far sides and the fabric offer their first transfer in the first cycle after it
  pta_tb_tlp first_after_reset = null;

  task automatic clk_reset(int length, real phase);
    @(posedge clk);
    #(clk_period_ns * phase);
    rst_n = 0;
    mirror_reset();
    repeat (6)
      @(posedge clk);
    fabric.abandon();
    board.forget();
    for (int port = 0; port < 4; port++) begin
      far[port].reinit(3, 1);
      far[port].pause = 1;
    end
    repeat ((length > 7) ? length - 7 : 0)
      @(posedge clk);
    @(negedge clk);
    for (int port = 0; port < 4; port++)
      far[port].pause = 0;
    if (first_after_reset != null)
      fabric.send(first_after_reset);
    first_after_reset = null;
    @(posedge clk);
    #(clk_period_ns * phase);
    rst_n = 1;
  endtask

  // the APB bridge leaves its copy of the clk reset six pclk edges after rst_n rises
  task automatic settle_after_reset();
    repeat (8)
      @(posedge pclk);
    @(negedge clk);
  endtask

  // random traffic
  function automatic pta_tb_tlp downstream_tlp(int port, int kind);
    int serial;
    int length;
    serial = next_serial();
    length = random_range(1, 64);
    case (kind)
      0: return memory_write(serial, port_address(port, random32() & 32'hFFFF_F000), length, 16'h0000, 1);
      1: return memory_read(serial, port_address(port, random32()), random_range(1, 64));
      2: return completion(serial, 16'h0000, {port_bus(port) + 8'(random_range(0, 15)), 8'h08},
                           random_range(0, 16));
      3: return config_request(serial, port_bus(port) + 8'(random_range(0, 15)), random32() % 2 == 0,
                               random32() % 2 == 0);
      default: return message(serial, 3'b010, 8'h7E, {port_bus(port) + 8'(random_range(0, 15)), 24'd0},
                              32'(serial), random_range(0, 4));
    endcase
  endfunction

  function automatic pta_tb_tlp upstream_tlp(int port, int kind);
    int serial;
    serial = next_serial();
    case (kind)
      0: return memory_write(serial, ROOT_ADDRESS + 64'({random32(), 12'h000}), random_range(1, 64), device_id(port), 1);
      1: return memory_read(serial, ROOT_ADDRESS + 64'({random32(), 2'b00}), random_range(1, 32), device_id(port));
      default: return completion(serial, device_id(port), 16'h0000, random_range(0, 32));
    endcase
  endfunction

  // run 1: sustained posted writes both ways; the adapters are first given a backlog
  // so that the measured interval is their own and not the fabric's
  task automatic test_workload();
    int down_count;
    int up_count;
    real mean;
    real worst;
    down_count = 56;
    up_count = 48;
    worst = 0.0;
    start_up();
    configure_all();
    for (int port = 0; port < 4; port++)
      far[port].ready_percent = 0;
    for (int index = 0; index < down_count; index++)
      for (int port = 0; port < 4; port++)
        fabric.send(memory_write(next_serial(), port_address(port, 32'(index) << 12), 64, 16'h0000, 1));
    for (int index = 0; index < up_count; index++)
      for (int port = 0; port < 4; port++)
        far[port].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(index), 12'h000}), 64,
                                         device_id(port), 1));
    wait_cycles(640);
    for (int port = 0; port < 4; port++) begin
      far[port].clear_records();
      far[port].ready_percent = 100;
    end
    for (int waited = 0; waited < 4000; waited++) begin
      if (far[0].start_cycles.size() > 36 && far[1].start_cycles.size() > 36 &&
          far[2].start_cycles.size() > 36 && far[3].start_cycles.size() > 36)
        break;
      @(negedge clk);
    end
    for (int port = 0; port < 4; port++) begin
      if (far[port].start_cycles.size() <= 36) begin
        fail($sformatf("port %0d started only %0d TLPs in the window", port, far[port].start_cycles.size()));
        worst = 999.0;
      end else begin
        mean = real'(far[port].start_cycles[36] - far[port].start_cycles[4]) / 32.0;
        $display("port %0d: %0.2f cycles between posted write starts", port, mean);
        if (mean > worst)
          worst = mean;
      end
    end
    $display("FIGURE cycles_per_posted_write %0.2f", worst);
    if (worst > 36.0)
      fail($sformatf("posted writes leave every %0.2f cycles, the specification allows 36", worst));
    drain(6000, "workload");
    for (int port = 0; port < 4; port++) begin
      reg_expect(adapter_register(port, AD_TLP_TX_COUNT), 32'hFFFF_FFFF, 32'(down_count), "TLPs sent");
      reg_expect(adapter_register(port, AD_TLP_RX_COUNT), 32'hFFFF_FFFF, 32'(up_count), "TLPs received");
      reg_expect(adapter_register(port, AD_TLP_TX_COUNT), 32'hFFFF_FFFF, 0, "TLPs sent, cleared on read");
      expect_clean_adapter(port, "workload");
    end
  endtask

  // directed vectors of the reference model, read from tests/cases
  logic [256:0] beat_file [64];
  logic [65:0] word_file [64];

  task automatic read_beats(input string name, output logic [256:0] beats[$]);
    for (int index = 0; index < 64; index++)
      beat_file[index] = '1;
    $readmemh({"tests/cases/", name}, beat_file);
    beats.delete();
    for (int index = 0; index < 64 && beat_file[index] !== '1; index++)
      beats.push_back(beat_file[index]);
    if (beats.size() == 0)
      fail($sformatf("vector file %s holds no beats", name));
  endtask

  task automatic read_words(input string name, output logic [65:0] words[$]);
    for (int index = 0; index < 64; index++)
      word_file[index] = '1;
    $readmemh({"tests/cases/", name}, word_file);
    words.delete();
    for (int index = 0; index < 64 && word_file[index] !== '1; index++)
      words.push_back(word_file[index]);
    if (words.size() == 0)
      fail($sformatf("vector file %s holds no words", name));
  endtask

  // splits beats into tlps by their headers' lengths
  function automatic void tlps_from_beats(logic [256:0] beats[$], output pta_tb_tlp tlps[$]);
    pta_tb_tlp tlp;
    int size;
    tlps.delete();
    tlp = null;
    foreach (beats[index]) begin
      if (tlp == null)
        tlp = new(next_serial());
      for (int dword = 0; dword < 8; dword++)
        tlp.words.push_back(beats[index][32 * dword +: 32]);
      if (beats[index][256]) begin
        size = tlp_dwords(tlp.words[0]);
        while (tlp.words.size() > size)
          void'(tlp.words.pop_back());
        tlps.push_back(tlp);
        tlp = null;
      end
    end
  endfunction

  // each tlp alone on freshly enabled paths gives exactly the model's words on tp_tx,
  // and the model's mixed stream on tp_rx gives exactly its beats on fab_up
  task automatic vector_checks();
    string names [4];
    int ports [4];
    logic [256:0] beats[$];
    logic [65:0] words[$];
    pta_tb_tlp tlps[$];
    int lines [3];
    int packets [3];
    int arrived_before;
    names = '{"posted_256", "completion_data", "config_write", "read_3dw"};
    ports = '{3, 3, 3, 2};
    reg_write(hub_port_register(3, HUB_MEM_LIMIT_HI), 32'h0000_0012);
    reg_write(hub_port_register(3, HUB_BUS), 32'h0000_4F03);
    reg_write(hub_port_register(2, HUB_MEM_BASE_HI), 32'h0000_0000);
    reg_write(hub_port_register(2, HUB_MEM_BASE_LO), 32'h8000_0000);
    for (int index = 0; index < 4; index++) begin
      far[ports[index]].clear_records();
      far[ports[index]].log_words = 1;
      read_beats({names[index], "_dn.hex"}, beats);
      tlps_from_beats(beats, tlps);
      fabric.send(tlps[0]);
      wait_arrivals(ports[index], 1, 600, names[index]);
      wait_cycles(10);
      read_words({names[index], "_tx.hex"}, words);
      if (far[ports[index]].word_log.size() != words.size())
        fail($sformatf("%s: %0d words on tp%0d_tx, the model gives %0d", names[index],
                       far[ports[index]].word_log.size(), ports[index], words.size()));
      for (int word = 0; word < words.size() && word < far[ports[index]].word_log.size(); word++)
        if (far[ports[index]].word_log[word] !== words[word])
          fail($sformatf("%s: word %0d on tp%0d_tx is %017h, the model gives %017h", names[index], word,
                         ports[index], far[ports[index]].word_log[word], words[word]));
      far[ports[index]].log_words = 0;
    end

    read_words("mixed_rx.hex", words);
    read_beats("mixed_up.hex", beats);
    tlps_from_beats(beats, tlps);
    foreach (tlps[index])
      board.expect_up(2, tlps[index]);
    lines = '{18, 3, 3};
    packets = '{2, 2, 1};
    arrived_before = board.arrived_up[2];
    fabric.clear_log();
    fabric.log_beats = 1;
    far[2].queue_words(words, lines, packets);
    for (int waited = 0; waited < 1000 && board.arrived_up[2] - arrived_before < tlps.size(); waited++)
      @(negedge clk);
    fabric.log_beats = 0;
    if (fabric.beat_log.size() != beats.size())
      fail($sformatf("mixed: %0d beats on fab_up, the model gives %0d", fabric.beat_log.size(), beats.size()));
    for (int beat = 0; beat < beats.size() && beat < fabric.beat_log.size(); beat++)
      if (fabric.beat_log[beat] !== beats[beat])
        fail($sformatf("mixed: beat %0d on fab_up differs from the model's", beat));
  endtask

  // run 2: a tlp waits for credits of its class; the grant's word on tp_rx to its first word on tp_tx
  task automatic test_latency();
    pta_tb_tlp waiting [3];
    pta_tb_tlp lone;
    longint unsigned grant_cycle;
    longint unsigned start_cycle;
    longint unsigned latency;
    longint unsigned worst;
    int first;
    worst = 0;
    far[0].space[0] = 16'd18;
    far[1].space[1] = 16'd2;
    far[2].space[2] = 16'd2;
    start_up();
    configure_all();
    vector_checks();
    for (int port = 0; port < 4; port++)
      far[port].clear_records();
    for (int port = 0; port < 3; port++)
      far[port].hold_grant[port] = 1;
    fabric.send(memory_write(next_serial(), port_address(0, 32'h0000_1000), 64, 16'h0000, 1));
    fabric.send(memory_read(next_serial(), port_address(1, 32'h0000_2000), 4));
    fabric.send(completion(next_serial(), 16'h0000, device_id(2), 1));
    waiting[0] = memory_write(next_serial(), port_address(0, 32'h0000_3000), 64, 16'h0000, 1);
    waiting[1] = memory_read(next_serial(), port_address(1, 32'h0000_4000), 4);
    waiting[2] = completion(next_serial(), 16'h0000, device_id(2), 1);
    for (int port = 0; port < 3; port++)
      fabric.send(waiting[port]);
    for (int port = 0; port < 3; port++)
      wait_arrivals(port, 1, 2000, "latency");
    wait_cycles(300);
    for (int port = 0; port < 3; port++) begin
      if (far[port].arrivals.size() != 1)
        fail($sformatf("port %0d: a TLP left without credits", port));
      far[port].clear_records();
      far[port].hold_grant[port] = 0;
    end
    for (int port = 0; port < 3; port++) begin
      wait_arrivals(port, 1, 500, "latency");
      if (far[port].grant_word_cycles.size() == 0 || far[port].start_cycles.size() == 0) begin
        fail($sformatf("port %0d: no grant or no TLP start seen", port));
        worst = 999;
      end else begin
        grant_cycle = far[port].grant_word_cycles[0];
        start_cycle = far[port].start_cycles[0];
        if (start_cycle <= grant_cycle) begin
          fail($sformatf("port %0d: the waiting TLP left before its grant", port));
        end else begin
          latency = start_cycle - grant_cycle;
          $display("port %0d class %0d: grant to first word %0d cycles", port, port, latency);
          if (latency > worst)
            worst = latency;
        end
      end
    end
    $display("FIGURE grant_to_first_word_cycles %0d", worst);
    if (worst > 8)
      fail($sformatf("grant to first word takes %0d cycles, the specification allows 8", worst));

    // a lone tlp of an odd number of dwords leaves at once, its last word padded
    far[3].log_words = 1;
    far[3].clear_records();
    lone = config_request(next_serial(), port_bus(3), 0, 0);
    fabric.send(lone);
    wait_arrivals(3, 1, 300, "lone TLP");
    first = -1;
    foreach (far[3].word_log[index])
      if (first < 0 && far[3].word_log[index][65:64] == 2'b01 && far[3].word_log[index][31:28] == 4'd2)
        first = index;
    if (first < 0 || far[3].word_log.size() < first + 3) begin
      fail("lone TLP: its words were not seen on tp3_tx");
    end else begin
      if (far[3].word_log[first + 2][65:32] != 34'd0)
        fail($sformatf("lone TLP: last word's upper half is %09h, not padding", far[3].word_log[first + 2][65:32]));
      if (far[3].word_log_cycles[first + 2] - far[3].word_log_cycles[first] > 3)
        fail($sformatf("lone TLP: its three words took %0d cycles",
                       far[3].word_log_cycles[first + 2] - far[3].word_log_cycles[first] + 1));
      if (far[3].arrival_cycles[0] - lone.cycle_in > 64)
        fail($sformatf("lone TLP: %0d cycles from fab_dn to its last word", far[3].arrival_cycles[0] - lone.cycle_in));
    end
    drain(2000, "latency");

    // Once every grant is in, port 0's posted credit is its 18 initial credits again, so
    // with grants held once more one write of 18 leaves and the next two wait.
    wait_cycles(400);
    far[0].hold_grant[0] = 1;
    far[0].clear_records();
    for (int index = 0; index < 3; index++)
      fabric.send(memory_write(next_serial(), port_address(0, 32'h0000_8000 + (32'(index) << 12)), 64, 16'h0000, 1));
    wait_cycles(400);
    if (far[0].arrivals.size() != 1)
      fail($sformatf("port 0: %0d writes of 18 credits left on the 18 left after its grants", far[0].arrivals.size()));
    far[0].hold_grant[0] = 0;
    drain(2000, "posted credit after grants");

    // port 0 gets the rest of its posted space back, so that no backlog waits for credits
    far[0].add_credit(CLASS_P, SPACE_P - 18);
    for (int delay = 0; delay < 7; delay++)
      backlog_without_gaps(0, delay);
    for (int port = 1; port < 4; port++)
      backlog_without_gaps(port, 2 * port);
    drain(2000, "backlogs");
  endtask

  // A TLP that reaches an adapter as nine beats in nine cycles, with no word staged in
  // any bank, never fills a bank's staging while the segmenter reads, so no read of the
  // segmenter is refused. The port holds a backlog of one-dword writes behind tp_tx_ready
  // low, 3.5 words each, so that their headers alternate between the halves of a word.
  // A 256-byte write is sent on fab_dn a few cycles after ready rises, a different number
  // in each round, and its beats reach the banks while the backlog is read. Every word
  // of the backlog must leave in consecutive cycles.
  localparam int BACKLOG_WRITES = 12;

  task automatic backlog_without_gaps(int port, int delay);
    longint unsigned release_cycle;
    longint unsigned backlog_end;
    int gaps;
    far[port].ready_percent = 0;
    for (int index = 0; index < BACKLOG_WRITES; index++)
      fabric.send(memory_write(next_serial(), port_address(port, 32'h00A0_0000 + (32'(index) << 12)), 1));
    wait_cycles(200);
    far[port].clear_records();
    far[port].log_words = 1;
    far[port].ready_percent = 100;
    release_cycle = cycle;
    wait_cycles(delay);
    fabric.send(memory_write(next_serial(), port_address(port, 32'h00A8_0000 + (32'(delay) << 12)), 64));
    wait_arrivals(port, BACKLOG_WRITES + 1, 1000, "backlog");
    far[port].log_words = 0;
    if (far[port].arrivals.size() < BACKLOG_WRITES || far[port].word_log.size() == 0)
      return;

    backlog_end = far[port].arrival_cycles[BACKLOG_WRITES - 1];
    gaps = 0;
    for (int index = 1; index < far[port].word_log.size() && far[port].word_log_cycles[index] <= backlog_end; index++)
      gaps += int'(far[port].word_log_cycles[index] - far[port].word_log_cycles[index - 1]) - 1;
    if (far[port].word_log_cycles[0] > release_cycle + 2)
      fail($sformatf("port %0d: the backlog's first word left %0d cycles after tp%0d_tx_ready rose", port,
                     far[port].word_log_cycles[0] - release_cycle, port));
    if (gaps != 0)
      fail($sformatf("port %0d, 256-byte write sent %0d cycles after ready rose: %0d idle cycles in the backlog",
                     port, delay, gaps));
  endtask

  // credit shaker for the ordering run: withholds and releases grants in varied orders
  bit shaking = 0;
  bit shaker_done = 0;

  task automatic shake_credits();
    int port;
    int path;
    while (shaking) begin
      wait_cycles(random_range(40, 240));
      port = random_range(0, 3);
      path = random_range(0, 2);
      far[port].hold_grant[path] = !far[port].hold_grant[path];
      if (random_percent(30))
        far[port].hold_free[path] = !far[port].hold_free[path];
    end
    for (int index = 0; index < 4; index++)
      for (int class_index = 0; class_index < 3; class_index++) begin
        far[index].hold_grant[class_index] = 0;
        far[index].hold_free[class_index] = 0;
      end
    shaker_done = 1;
  endtask

  // relaxed ordering and ID-based ordering set at random; the base revision ignores them
  function automatic pta_tb_tlp with_attributes(pta_tb_tlp tlp);
    if (random_percent(30))
      tlp.words[0][13] = 1'b1;
    if (random_percent(30))
      tlp.words[0][18] = 1'b1;
    return tlp;
  endfunction

  // Every port's upstream buffer at the hub takes twelve TLPs while fab_up admits nothing:
  // a posted write, five completions, five reads and a posted write, spaced so that they
  // arrive in that order. With posted traffic then still withheld, none of the eleven
  // behind the first write may leave, and all leave in order once it is admitted.
  task automatic upstream_backlog();
    int starts_before [3];
    fabric.set_accept(3'b000);
    for (int index = 0; index < 12; index++) begin
      for (int port = 0; port < 4; port++) begin
        if (index == 0 || index == 11)
          far[port].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(index), 12'h000}), 1 + index,
                                           device_id(port), 1));
        else if (index < 6)
          far[port].queue_tlp(completion(next_serial(), device_id(port), 16'h0000, 1));
        else
          far[port].queue_tlp(memory_read(next_serial(), ROOT_ADDRESS + 64'({32'(index), 12'h000}), 1,
                                          device_id(port)));
      end
      wait_cycles(40);
    end
    wait_cycles(200);
    for (int class_index = 0; class_index < 3; class_index++)
      starts_before[class_index] = int'(fabric.class_starts[class_index]);
    fabric.set_accept(3'b110);
    wait_cycles(300);
    for (int class_index = 0; class_index < 3; class_index++)
      if (int'(fabric.class_starts[class_index]) != starts_before[class_index])
        fail("a TLP left the hub while posted writes ahead of it were withheld on fab_up");
    fabric.set_accept(3'b111);
    drain(3000, "upstream backlog");
  endtask

  function automatic pta_tb_tlp with_id_ordering(pta_tb_tlp tlp);
    tlp.words[0][18] = 1'b1;
    return tlp;
  endfunction

  // A posted write of requester ID 1A01 is held for credits in the next posted tracker
  // entry in each round, and reads and completions with IDO take the next entries of
  // their own classes behind it. A read and a completion of ID 1A00, which differs in
  // its lowest bit alone, go first and in the final revision pass the held write. Then
  // four reads and four completions of ID 1A01 follow, eight in every twelfth round,
  // and wait in both revisions. Over the rounds every request and completion entry
  // waits behind every posted entry. The port gets posted credits for one one-dword
  // write at a time.
  localparam int BEHIND_ROUNDS = 35;
  localparam logic [15:0] HELD_WRITER = 16'h1A01;

  task automatic behind_every_posted_entry(int port);
    int behind;
    int passed;
    int waited;
    pta_tb_tlp other [2];
    far[port].hold_grant[CLASS_P] = 1;
    far[port].grant_threshold = 4;
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000D);
    reg_write(adapter_register(port, AD_CREDIT_P), 32'd2);
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000F);
    far[port].restart_path(CLASS_P);
    fabric.send(memory_write(next_serial(), port_address(port, 32'h0050_0000), 1, 16'h0000, 1));
    drain(1000, "posted credits of one write used");

    for (int round = 0; round < BEHIND_ROUNDS; round++) begin
      behind = (round % 12 == 11) ? 8 : 4;
      far[port].clear_records();
      fabric.send(memory_write(next_serial(), port_address(port, 32'h0051_0000 + (32'(round) << 12)), 1,
                               HELD_WRITER, 1));
      other[0] = with_id_ordering(memory_read(next_serial(), port_address(port, 32'h0058_0000 + (32'(round) << 12)),
                                              1, HELD_WRITER ^ 16'h0001));
      other[1] = with_id_ordering(completion(next_serial(), HELD_WRITER ^ 16'h0001, device_id(port), 1));
      fabric.send(other[0]);
      fabric.send(other[1]);
      for (int index = 0; index < behind; index++) begin
        fabric.send(with_id_ordering(memory_read(next_serial(),
                                                 port_address(port, 32'h0060_0000 + (32'(8 * round + index) << 12)), 1,
                                                 HELD_WRITER)));
        fabric.send(with_id_ordering(completion(next_serial(), HELD_WRITER, device_id(port), 1)));
      end
      wait_cycles(40 + 12 * behind);
      passed = 0;
      foreach (far[port].arrivals[arrival])
        if (far[port].arrivals[arrival].words == other[0].words || far[port].arrivals[arrival].words == other[1].words)
          passed++;
      waited = far[port].arrivals.size() - passed;
      if (waited != 0)
        fail($sformatf("port %0d round %0d: %0d TLPs left while the posted write ahead of them waited for credits",
                       port, round, waited));
      if (passed != (final_rules ? 2 : 0))
        fail($sformatf("port %0d round %0d: %0d of 2 TLPs with IDO and ID %04h passed a held posted write of ID %04h",
                       port, round, passed, HELD_WRITER ^ 16'h0001, HELD_WRITER));
      far[port].send_grant(CLASS_P);
      wait_arrivals(port, 3 + 2 * behind, 600, "reads and completions behind a held posted write");
    end

    far[port].hold_grant[CLASS_P] = 0;
    far[port].grant_threshold = 36;
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000D);
    reg_write(adapter_register(port, AD_CREDIT_P), 32'(far[port].space[CLASS_P]));
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000F);
    far[port].restart_path(CLASS_P);
    drain(2000, "behind every posted entry");
  endtask

  // run 3: mixed classes both ways with credits released in varied orders
  task automatic test_ordering();
    int starts_before [3];
    pta_tb_tlp read;
    pta_tb_tlp writes [4];
    int found;
    start_up();
    configure_all();

    // port 0's first nine writes fill tracker entries 0 to 8 and fit its 112 credits; the
    // tenth, in entry 9, waits, and a read behind it must wait as well
    far[0].hold_grant[0] = 1;
    for (int index = 0; index < 9; index++)
      fabric.send(memory_write(next_serial(), port_address(0, 32'(index) << 12), (index < 5) ? 64 : 1,
                               16'h0000, 1));
    fabric.send(memory_write(next_serial(), port_address(0, 32'h0000_9000), 64, 16'h0000, 1));
    fabric.send(memory_read(next_serial(), port_address(0, 32'h0010_0000), 1));
    wait_cycles(600);
    foreach (far[0].arrivals[index])
      if (far[0].arrivals[index].tlp_class() == CLASS_NP)
        fail("a read passed the write in tracker entry 9 that was waiting for credits");
    far[0].hold_grant[0] = 0;
    drain(3000, "read behind the write in tracker entry 9");

    // Posted TLPs are withheld on fab_up until port 0's and port 2's writes wait in their
    // adapters. A completion received after them on port 0, and a read on port 2, must not
    // go up first. From the second trial on, port 0's completion path is disabled while its
    // completion waits, which drops the completion and its tie to the next-to-last write,
    // and is enabled again after a different number of cycles each time. A completion
    // received after the restart must then wait for the last write and no longer.
    for (int trial = 0; trial < 4; trial++) begin
      pta_tb_tlp dropped;
      fabric.set_accept(3'b110);
      for (int index = 0; index < 4; index++)
        for (int port = 0; port < 4; port += 2)
          far[port].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(index), 12'h000}), 64,
                                           device_id(port), 1));
      wait_sent(0, 600);
      wait_sent(2, 600);
      dropped = completion(next_serial(), device_id(0), 16'h0000, 2);
      far[0].queue_tlp(dropped);
      far[2].queue_tlp(memory_read(next_serial(), ROOT_ADDRESS + 64'h0001_0000, 1, device_id(2)));
      wait_sent(0, 100);
      far[0].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'h0002_0000, 1, device_id(0), 1));
      wait_sent(0, 100);
      wait_cycles(100);
      if (trial > 0) begin
        excuse_up(dropped);
        reg_write(adapter_register(0, AD_CTRL), 32'h0000_0007);
        wait_cycles(12 * trial);
        reg_write(adapter_register(0, AD_CTRL), 32'h0000_000F);
        far[0].restart_path(2);
        far[0].queue_tlp(completion(next_serial(), device_id(0), 16'h0000, 2));
        wait_sent(0, 100);
        wait_cycles(100);
      end
      fabric.set_accept(3'b111);
      drain(3000, "completion and read behind writes waiting in the adapter");
      board.drop_optional();
    end

    // a read behind writes that wait for credits leaves after all of them
    far[3].hold_grant[0] = 1;
    for (int index = 0; index < 8; index++)
      fabric.send(memory_write(next_serial(), port_address(3, 32'(index) << 12), 64, 16'h0000, 1));
    read = memory_read(next_serial(), port_address(3, 32'h0010_0000), 1);
    fabric.send(read);
    wait_cycles(600);
    foreach (far[3].arrivals[index])
      if (far[3].arrivals[index].tlp_class() == CLASS_NP)
        fail("a read passed posted writes that were waiting for credits");
    far[3].hold_grant[0] = 0;
    drain(3000, "read behind waiting writes");
    behind_every_posted_entry(1);

    for (int port = 0; port < 4; port++) begin
      far[port].pad_percent = 20;
      far[port].idle_percent = 10;
      far[port].ready_percent = 85;
      far[port].grant_threshold = 8;
      far[port].free_delay = 10;
    end
    fabric.idle_percent = 10;
    fabric.ready_percent = 90;
    shaking = 1;
    fork
      shake_credits();
    join_none
    for (int round = 0; round < 36; round++)
      for (int port = 0; port < 4; port++) begin
        fabric.send(with_attributes(downstream_tlp(port, random_range(0, 4))));
        far[port].queue_tlp(with_attributes(upstream_tlp(port, random_range(0, 2))));
      end

    // completions that share a transaction ID must stay in order
    for (int port = 0; port < 4; port++)
      for (int part = 0; part < 3; part++) begin
        pta_tb_tlp first_part;
        first_part = completion(next_serial(), 16'h0000, device_id(port), 4 + part);
        first_part.words[2][15:8] = 8'hA5;
        fabric.send(first_part);
        first_part = completion(next_serial(), device_id(port), 16'h0000, 2 + part);
        first_part.words[2][15:8] = 8'h5A;
        far[port].queue_tlp(first_part);
      end
    wait_cycles(1500);

    // non-posted withheld at the fabric while posted and completions keep flowing
    for (int class_index = 0; class_index < 3; class_index++)
      starts_before[class_index] = int'(fabric.class_starts[class_index]);
    fabric.set_accept(3'b101);
    for (int round = 0; round < 8; round++)
      for (int port = 0; port < 4; port++) begin
        far[port].queue_tlp(upstream_tlp(port, 1));
        far[port].queue_tlp(upstream_tlp(port, 0));
        far[port].queue_tlp(upstream_tlp(port, 2));
      end
    wait_cycles(900);
    if (int'(fabric.class_starts[CLASS_P]) == starts_before[CLASS_P] ||
        int'(fabric.class_starts[CLASS_CPL]) == starts_before[CLASS_CPL])
      fail("posted or completion TLPs stopped while only non-posted was withheld on fab_up");
    fabric.set_accept(3'b111);
    wait_cycles(200);
    fabric.set_accept(3'b011);
    for (int port = 0; port < 4; port++) begin
      far[port].queue_tlp(upstream_tlp(port, 2));
      far[port].queue_tlp(upstream_tlp(port, 0));
    end
    wait_cycles(400);
    fabric.set_accept(3'b111);

    // fab_up stopped under upstream load: the hub's and adapters' buffers fill and drain
    fabric.ready_percent = 0;
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 6; index++)
        far[port].queue_tlp(upstream_tlp(port, index % 3));
    wait_cycles(800);
    fabric.ready_percent = 90;

    // completion credits withheld on port 2: posted writes behind the completions still pass
    shaking = 0;
    wait (shaker_done);
    far[2].hold_grant[2] = 1;
    for (int index = 0; index < 24; index++)
      fabric.send(completion(next_serial(), 16'h0000, device_id(2), 16));
    for (int index = 0; index < 4; index++) begin
      writes[index] = memory_write(next_serial(), port_address(2, 32'(index) << 12), 32, 16'h0000, 1);
      fabric.send(writes[index]);
    end
    wait_cycles(700);
    for (int index = 0; index < 4; index++) begin
      found = 0;
      foreach (far[2].arrivals[arrival])
        if (far[2].arrivals[arrival].words == writes[index].words)
          found = 1;
      if (found == 0)
        fail($sformatf("posted write %0d held behind completions waiting for credits", index));
    end
    far[2].hold_grant[2] = 0;

    // posted withheld: reads and completions behind posted writes wait for them
    fabric.set_accept(3'b110);
    for (int port = 0; port < 4; port++) begin
      far[port].queue_tlp(upstream_tlp(port, 0));
      far[port].queue_tlp(upstream_tlp(port, 1));
      far[port].queue_tlp(upstream_tlp(port, 2));
    end
    wait_cycles(400);
    fabric.set_accept(3'b111);
    wait_cycles(300);
    drain(12000, "ordering before the upstream backlog");
    upstream_backlog();
    drain(12000, "ordering");
    for (int port = 0; port < 4; port++)
      expect_clean_adapter(port, "ordering");
  endtask

  // tlp dwords with their lcrc, as a data path carries them
  function automatic void tlp_stream(pta_tb_tlp tlp, output dword_t stream[$]);
    stream.delete();
    foreach (tlp.words[index])
      stream.push_back(tlp.words[index]);
    stream.push_back(tlp.lcrc());
  endfunction

  function automatic void slice(dword_t stream[$], int first, int count, output dword_t part[$]);
    part.delete();
    for (int index = first; index < first + count; index++)
      part.push_back(stream[index]);
  endfunction

  // packets that break the receiver's framing rules, each between good TLPs on port 1
  task automatic framing_errors();
    pta_tb_tlp tlp;
    dword_t stream[$];
    dword_t part[$];

    // a continuation with no TLP open is dropped with no error of its own
    part = '{32'h1111_0001, 32'h1111_0002, 32'h1111_0003};
    far[1].queue_packet(0, 0, 1, part, 1);
    far[1].queue_tlp(upstream_tlp(1, 0));
    drain(3000, "errors, stray continuation");

    // a packet that leaves its TLP open carries 64 dwords
    tlp = memory_write(next_serial(), ROOT_ADDRESS, 16, device_id(1), 1);
    tlp_stream(tlp, stream);
    slice(stream, 0, 10, part);
    far[1].queue_packet(0, 1, 0, part, 0);
    slice(stream, 10, stream.size() - 10, part);
    far[1].queue_packet(0, 0, 1, part, tlp.cost());
    far[1].queue_tlp(upstream_tlp(1, 0));
    drain(3000, "errors, short open packet");

    // a TLP whose class is not its path's
    tlp = memory_write(next_serial(), ROOT_ADDRESS, 4, device_id(1), 1);
    tlp_stream(tlp, stream);
    far[1].queue_packet(1, 1, 1, stream, tlp.cost());
    far[1].queue_tlp(upstream_tlp(1, 1));
    drain(3000, "errors, class on another path");

    // a header asking for more than 64 dwords of payload
    tlp = memory_write(next_serial(), ROOT_ADDRESS, 65, device_id(1), 1);
    tlp_stream(tlp, stream);
    slice(stream, 0, 64, part);
    far[1].queue_packet(0, 1, 0, part, 0);
    slice(stream, 64, stream.size() - 64, part);
    far[1].queue_packet(0, 0, 1, part, tlp.cost());
    far[1].queue_tlp(upstream_tlp(1, 0));
    drain(3000, "errors, payload over 64 dwords");

    // a packet on a disabled path is skipped as an unknown path; the path then starts over
    reg_write(adapter_register(1, AD_CTRL), 32'h0000_0007);
    tlp = completion(next_serial(), device_id(1), 16'h0000, 2);
    tlp_stream(tlp, stream);
    far[1].queue_packet(2, 1, 1, stream, 0);
    wait_cycles(100);
    reg_write(adapter_register(1, AD_CTRL), 32'h0000_000F);
    far[1].restart_path(2);
    far[1].queue_tlp(upstream_tlp(1, 2));
    drain(3000, "errors, disabled path");
  endtask

  // far side 3 ignores its non-posted credits while fab_up takes no non-posted TLP: every
  // read either goes up or, overrunning the reassembly space, counts a length error
  task automatic reassembly_overrun();
    int arrived_before;
    logic [31:0] overruns;
    fabric.set_accept(3'b101);
    far[3].ignore_credits[1] = 1;
    arrived_before = board.arrived_up[3];
    for (int index = 0; index < 48; index++)
      far[3].queue_tlp(memory_read(next_serial(), ROOT_ADDRESS + 64'(index << 12), 4, device_id(3)));
    for (int waited = 0; waited < 3000 && far[3].queued() != 0; waited++)
      @(negedge clk);
    wait_cycles(200);
    far[3].ignore_credits[1] = 0;
    for (int index = 0; index < board.lists[4].size(); index++)
      if (board.lists[4].get(index).stream == 3)
        board.lists[4].get(index).optional = 1;
    fabric.set_accept(3'b111);
    wait_cycles(1500);
    board.drop_optional();
    reg_read(adapter_register(3, AD_LEN_ERR_COUNT), overruns);
    if (overruns == 0)
      fail("48 reads past the non-posted credits counted no length error");
    if (board.arrived_up[3] - arrived_before + int'(overruns) != 48)
      fail($sformatf("of 48 reads past the credits %0d went up and %0d counted length errors",
                     board.arrived_up[3] - arrived_before, overruns));
  endtask

  // every configuration register reads back as written
  task automatic register_readback();
    logic [31:0] pattern;
    for (int port = 0; port < 4; port++) begin
      reg_expect(adapter_register(port, AD_CTRL), 32'hFFFF_FFFF, 32'h0000_000F, "AD_CTRL");
      reg_expect(adapter_register(port, AD_CREDIT_P), 32'hFFFF_FFFF, 32'(far[port].space[0]), "AD_CREDIT_P");
      reg_expect(adapter_register(port, AD_CREDIT_NP), 32'hFFFF_FFFF, 32'(far[port].space[1]), "AD_CREDIT_NP");
      reg_expect(adapter_register(port, AD_CREDIT_CPL), 32'hFFFF_FFFF, 32'(far[port].space[2]), "AD_CREDIT_CPL");
      reg_expect(adapter_register(port, AD_COMPLETER_ID), 32'hFFFF_FFFF, 32'(adapter_id(port)), "AD_COMPLETER_ID");
      reg_expect(hub_port_register(port, HUB_PORT_CTRL), 32'hFFFF_FFFF, 32'd1, "HUB_PORT_CTRL");
      reg_expect(hub_port_register(port, HUB_MEM_BASE_HI), 32'hFFFF_FFFF, mem_base[port][43:12], "HUB_MEM_BASE_HI");
      reg_expect(hub_port_register(port, HUB_MEM_LIMIT_HI), 32'hFFFF_FFFF, mem_limit[port][43:12], "HUB_MEM_LIMIT_HI");
      reg_expect(hub_port_register(port, HUB_MEM_LIMIT_LO), 32'hFFFF_FFFF, {mem_limit[port][11:0], 20'd0},
                 "HUB_MEM_LIMIT_LO");
      reg_expect(hub_port_register(port, HUB_BUS), 32'hFFFF_FFFF, {16'd0, bus_subordinate[port], bus_secondary[port]},
                 "HUB_BUS");
    end
    reg_expect(REG_HUB_COMPLETER_ID, 32'hFFFF_FFFF, {16'd0, HUB_ID}, "HUB_COMPLETER_ID");
    for (int index = 0; index < 3; index++) begin
      pattern = (index == 0) ? 32'h0000_2AAA : ((index == 1) ? 32'h0000_1555 : 32'h0000_3FFF);
      reg_write(REG_IRQ_ENABLE, pattern);
      reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, pattern, "IRQ_ENABLE");
    end
  endtask

  // run 4: receive errors on port 1 and unmatched tlps downstream
  task automatic test_errors();
    pta_tb_tlp tlp;
    logic [31:0] value;
    bit error;
    int discards_before;
    int ur_before;
    start_up();
    configure_all();
    far[1].pad_percent = 30;
    for (int index = 0; index < 2; index++)
      for (int path = 0; path < 3; path++)
        far[1].queue_tlp(upstream_tlp(1, path));
    drain(3000, "errors, before injection");

    // each discarded tlp counts one error; a sequence error alone does not discard
    tlp = memory_write(next_serial(), ROOT_ADDRESS, 8, device_id(1), 1);
    tlp.inject = INJECT_LCRC;
    far[1].queue_tlp(tlp);
    far[1].queue_tlp(upstream_tlp(1, 0));
    tlp = memory_write(next_serial(), ROOT_ADDRESS, 8, device_id(1), 1);
    tlp.inject = INJECT_LENGTH;
    far[1].queue_tlp(tlp);
    far[1].queue_tlp(upstream_tlp(1, 0));
    drain(3000, "errors, LCRC and length");
    tlp = memory_read(next_serial(), ROOT_ADDRESS, 2, device_id(1));
    tlp.inject = INJECT_SKIP;
    far[1].queue_tlp(tlp);
    far[1].queue_tlp(upstream_tlp(1, 1));
    tlp = completion(next_serial(), device_id(1), 16'h0000, 2);
    tlp.inject = INJECT_REPEAT;
    far[1].queue_tlp(tlp);
    far[1].queue_tlp(upstream_tlp(1, 2));
    drain(3000, "errors, sequence");
    tlp = memory_write(next_serial(), ROOT_ADDRESS, 16, device_id(1), 1);
    tlp.inject = INJECT_MARKER;
    tlp.cut = 5;
    far[1].queue_tlp(tlp);
    far[1].queue_tlp(upstream_tlp(1, 2));
    far[1].queue_tlp(upstream_tlp(1, 0));
    drain(3000, "errors, marker inside a packet");

    // misframed packets between good ones
    far[1].queue_raw(4'd9, 3, next_serial());
    far[1].queue_raw_header({PATH_GRANT, 1'b1, 1'b1, 2'b00, 8'd1, 16'd0}, 1, next_serial(), 32'h0000_0005);
    far[1].queue_tlp(upstream_tlp(1, 2));
    far[1].queue_junk(next_serial());
    far[1].queue_tlp(upstream_tlp(1, 1));
    far[1].queue_raw_header({4'd1, 1'b1, 1'b1, 2'b00, 8'd0, 16'd0}, 2, next_serial());
    far[1].queue_tlp(upstream_tlp(1, 2));
    far[1].queue_raw_header({PATH_DLLP, 1'b1, 1'b1, 2'b00, 8'd2, 16'd0}, 2, next_serial());
    far[1].queue_tlp(upstream_tlp(1, 0));
    drain(3000, "errors, misframed packets");
    framing_errors();

    reassembly_overrun();
    reg_expect(adapter_register(1, AD_LCRC_ERR_COUNT), 32'hFFFF_FFFF, 1, "LCRC errors");
    reg_expect(adapter_register(1, AD_LEN_ERR_COUNT), 32'hFFFF_FFFF, 8, "length errors");
    reg_expect(adapter_register(1, AD_SEQ_ERR_COUNT), 32'hFFFF_FFFF, 2, "sequence errors");
    reg_expect(adapter_register(1, AD_PATH_ERR_COUNT), 32'hFFFF_FFFF, 3, "unknown path IDs");
    reg_expect(adapter_register(1, AD_TLP_RX_COUNT), 32'hFFFF_FFFF, 32'(far[1].good_tlps), "good TLPs passed up");
    reg_expect(adapter_register(1, AD_LCRC_ERR_COUNT), 32'hFFFF_FFFF, 0, "LCRC errors after read");
    reg_expect(REG_IRQ_STATUS, 32'h0000_3FFF, 32'h0000_0A00, "receive error interrupts of ports 1 and 3");
    if (apb_irq !== 1'b1)
      fail("apb_irq low with a receive error pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h0000_0A00);
    reg_expect(REG_IRQ_STATUS, 32'h0000_3FFF, 0, "receive error interrupt cleared");
    repeat (5)
      @(posedge pclk);
    if (apb_irq !== 1'b0)
      fail("apb_irq high after IRQ_STATUS was cleared");
    for (int port = 0; port < 3; port++)
      if (port != 1)
        expect_clean_adapter(port, "errors, other ports");

    register_readback();

    // registers: unlisted and misaligned addresses, read-only writes
    apb_access(0, 16'h0030, 32'd0, value, error);
    if (!error)
      fail("read of an unlisted address not answered with PSLVERR");
    apb_access(1, REG_IRQ_ENABLE + 16'h0002, 32'd0, value, error);
    if (!error)
      fail("misaligned write not answered with PSLVERR");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_3FFF, "IRQ_ENABLE after a misaligned write");
    reg_write(REG_ID, 32'd0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // unmatched downstream: requests get UR from the hub, posted TLPs and completions are discarded
    ur_before = board.arrived_up[STREAM_HUB_UR];
    discards_before = expected_discards;
    fabric.send(memory_read(next_serial(), 64'h0000_0070_0000_0000, 1));
    fabric.send(memory_write(next_serial(), 64'h0000_0070_0000_1000, 4, 16'h0000, 1));
    fabric.send(config_request(next_serial(), 8'h90, 1, 0));
    fabric.send(message(next_serial(), 3'b010, 8'h7E, 32'h9100_0000, 32'd0));
    fabric.send(io_request(next_serial(), 32'h0000_1000, 1));
    fabric.send(completion(next_serial(), 16'h0000, 16'h9200, 1));
    drain(2000, "errors, unmatched");
    if (board.arrived_up[STREAM_HUB_UR] - ur_before != 3)
      fail($sformatf("%0d UR completions for 3 unmatched non-posted requests", board.arrived_up[STREAM_HUB_UR] - ur_before));
    reg_expect(REG_HUB_UR_COUNT, 32'hFFFF_FFFF, 3, "HUB_UR_COUNT");
    reg_expect(REG_HUB_DISCARD_COUNT, 32'hFFFF_FFFF, 32'(expected_discards - discards_before), "HUB_DISCARD_COUNT");
    reg_expect(REG_HUB_UR_COUNT, 32'hFFFF_FFFF, 0, "HUB_UR_COUNT after read");
    reg_expect(REG_HUB_DISCARD_COUNT, 32'hFFFF_FFFF, 0, "HUB_DISCARD_COUNT after read");
    reg_expect(REG_IRQ_STATUS, 32'h0000_3FFF, 32'h0000_1000, "hub interrupt");
    reg_write(REG_IRQ_STATUS, 32'h0000_1000);
    reg_read(REG_IRQ_STATUS, value);
    if (value[12])
      fail("IRQ_STATUS[12] not cleared by writing 1");
    marker_and_path_errors();
    debit_reports_in_both_halves();
  endtask

  // Far side 2 reports four posted lines lost, once with the report's header in half 0
  // of a word and once in half 1, its payload then in half 0 of the next word. Each
  // report is a credit resynchronization, and the grant that answers it gives the far
  // side its whole initial credit back.
  task automatic debit_reports_in_both_halves();
    logic [65:0] words[$];
    logic [31:0] header;
    logic [31:0] report;
    int lines [3];
    int packets [3];
    lines = '{4, 0, 0};
    packets = '{0, 0, 0};
    header = {PATH_DEBIT, 1'b1, 1'b1, 2'b00, 8'd1, 16'd0};
    for (int half = 0; half < 2; half++) begin
      report = {4'd1, 12'd0, far[2].tx_debit[CLASS_P] + 16'd4};
      words.delete();
      if (half == 0) begin
        words.push_back({2'b01, report, header});
      end else begin
        words.push_back({2'b10, header, 32'd0});
        words.push_back({2'b00, 32'd0, report});
      end
      far[2].queue_words(words, lines, packets);
      drain(1000, $sformatf("errors, debit report in half %0d", half));
      wait_cycles(100);
      if (far[2].tx_limit[CLASS_P] - far[2].tx_debit[CLASS_P] != far[2].initial_credit[CLASS_P])
        fail($sformatf("far side 2: %0d posted credits after a debit report in half %0d, expected its %0d",
                       far[2].tx_limit[CLASS_P] - far[2].tx_debit[CLASS_P], half, far[2].initial_credit[CLASS_P]));
    end
    reg_expect(adapter_register(2, AD_RESYNC_COUNT), 32'hFFFF_FFFF, 2, "port 2 debit reports in both halves");
    expect_clean_adapter(2, "errors, debit reports in both halves");
  endtask

  // port 0 starts each case from an idle link, so a packet header lands in half 0
  task automatic marker_and_path_errors();
    pta_tb_tlp tlp;

    // the next header cuts a packet in place of its LCRC, in half 0 (12 + 1 dwords) and
    // in half 1 (13 + 1)
    for (int length = 8; length < 10; length++) begin
      tlp = memory_write(next_serial(), ROOT_ADDRESS + 64'h7000, length, device_id(0), 1);
      tlp.inject = INJECT_MARKER;
      tlp.cut = length + 4;
      far[0].queue_tlp(tlp);
      far[0].queue_tlp(upstream_tlp(0, 0));
      drain(3000, $sformatf("errors, marker in place of the LCRC, length %0d", length));
    end
    reg_expect(adapter_register(0, AD_LEN_ERR_COUNT), 32'hFFFF_FFFF, 2, "port 0 packets cut by a marker");
    reg_expect(adapter_register(0, AD_SEQ_ERR_COUNT), 32'hFFFF_FFFF, 0, "port 0 sequence after cut packets");
    reg_expect(adapter_register(0, AD_LCRC_ERR_COUNT), 32'hFFFF_FFFF, 0, "port 0 LCRC after cut packets");

    // four one-dword packets on path 9, each cut by the next marker: two of them share a word
    for (int index = 0; index < 4; index++)
      far[0].queue_raw_header({4'd9, 1'b1, 1'b1, 2'b00, 8'd1, 16'd0}, 0, next_serial());
    far[0].queue_tlp(upstream_tlp(0, 2));
    drain(3000, "errors, unknown paths in both halves");
    reg_expect(adapter_register(0, AD_PATH_ERR_COUNT), 32'hFFFF_FFFF, 4, "port 0 unknown path IDs in both halves");
    reg_expect(adapter_register(0, AD_LEN_ERR_COUNT), 32'hFFFF_FFFF, 4, "port 0 one-dword packets cut");
  endtask

  // run 5: non-posted credits withheld on port 0; lost packets and grants recovered
  localparam int STARVE_BOUND = 400;

  // requests that a port with no non-posted credits holds without stopping fab_dn:
  // its tracker takes TRACKER_DEPTH - 3 and the hub's non-posted queue 8
  localparam int WAITING_IN_TRACKER = pta_pkg::TRACKER_DEPTH - 3;
  localparam int REQUEST_LIMIT = WAITING_IN_TRACKER + 8;

  task automatic test_starve();
    pta_tb_tlp movers [3];
    pta_tb_tlp tlp;
    pta_tb_tlp held;
    int found;
    far[0].space[1] = 16'd0;
    far[2].space[0] = 16'd18;
    far[2].space[1] = 16'd0;
    far[2].space[2] = 16'd0;
    far[1].space[0] = 16'd36;
    far[1].grant_threshold = 18;
    far[3].initial_credit[0] = 16'd18;
    far[1].initial_credit[0] = 16'd18;
    far[2].initial_credit[0] = 16'd18;
    start_up();
    configure_all();
    far[0].hold_grant[1] = 1;

    // reads to port 0 up to the limit, then a write and a completion to port 0 and a completion to port 1
    for (int index = 0; index < REQUEST_LIMIT; index++)
      fabric.send(memory_read(next_serial(), port_address(0, 32'(index) << 12), 1));
    movers[0] = memory_write(next_serial(), port_address(0, 32'h0010_0000), 16, 16'h0000, 1);
    movers[1] = completion(next_serial(), 16'h0000, device_id(0), 2);
    movers[2] = completion(next_serial(), 16'h0000, device_id(1), 2);
    foreach (movers[index])
      fabric.send(movers[index]);

    // a packet lost toward port 2: the adapter blocks, reports its debits and gets them back
    far[2].lose_rx[0] = 1;
    fabric.send(memory_write(next_serial(), port_address(2, 32'h0000_1000), 64, 16'h0000, 1));
    fabric.send(memory_write(next_serial(), port_address(2, 32'h0000_2000), 64, 16'h0000, 1));

    // a grant lost toward port 1 is made good by the next one
    far[1].suppress_grants[0] = 1;
    for (int index = 0; index < 4; index++)
      fabric.send(memory_write(next_serial(), port_address(1, 32'(index) << 12), 64, 16'h0000, 1));

    // a packet lost from far side 3: the next one shows a sequence error and is still taken
    tlp = memory_write(next_serial(), ROOT_ADDRESS, 64, device_id(3), 1);
    tlp.inject = INJECT_LOSE;
    far[3].queue_tlp(tlp);
    far[3].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'h1000, 64, device_id(3), 1));
    far[3].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'h2000, 64, device_id(3), 1));

    // the second packet of a write from far side 2 is lost: the debit report ends the
    // partial TLP and returns exactly the credits that never arrived
    tlp = memory_write(next_serial(), ROOT_ADDRESS + 64'h5000, 64, device_id(2), 1);
    tlp.inject = INJECT_LOSE_SECOND;
    far[2].queue_tlp(tlp);
    far[2].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'h6000, 64, device_id(2), 1));

    // the only grant owed to far side 1 is lost: its debit report finds nothing lost, and
    // the grant that answers every report (Protocol and reference models, rules the
    // models had to decide) lets it go on
    far[1].lose_grants = 1;
    far[1].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'h3000, 64, device_id(1), 1));
    far[1].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'h4000, 64, device_id(1), 1));

    // a grant lost toward far side 0 in a stream of writes
    far[0].lose_grants = 1;
    for (int index = 0; index < 10; index++)
      far[0].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(index), 12'h000}), 64, device_id(0), 1));

    for (int waited = 0; waited < 2000 && fabric.busy() != 0; waited++)
      @(negedge clk);
    if (fabric.busy() != 0)
      fail("fab_dn stalled behind non-posted requests waiting for credits");
    wait_cycles(STARVE_BOUND);
    for (int index = 0; index < 3; index++) begin
      found = 0;
      for (int port = 0; port < 2; port++)
        foreach (far[port].arrivals[arrival])
          if (far[port].arrivals[arrival].words == movers[index].words) begin
            found = 1;
            if (far[port].arrival_cycles[arrival] - movers[index].cycle_in > longint'(STARVE_BOUND))
              fail($sformatf("TLP %0d passed the waiting reads after %0d cycles, the bound is %0d", index,
                             far[port].arrival_cycles[arrival] - movers[index].cycle_in, STARVE_BOUND));
          end
      if (found == 0)
        fail($sformatf("TLP %0d did not pass the reads waiting for non-posted credits within %0d cycles", index,
                       STARVE_BOUND));
    end
    foreach (far[0].arrivals[arrival])
      if (far[0].arrivals[arrival].tlp_class() == CLASS_NP)
        fail("a read reached port 0 with no non-posted credits");

    // one read beyond the limit waits in the hub's intake and holds a write to port 3 behind it
    fabric.send(memory_read(next_serial(), port_address(0, 32'(REQUEST_LIMIT) << 12), 1));
    held = memory_write(next_serial(), port_address(3, 32'h0000_1000), 16, 16'h0000, 1);
    fabric.send(held);
    wait_cycles(STARVE_BOUND);
    if (fab_dn_ready !== 1'b0)
      fail($sformatf("fab_dn_ready high with %0d reads waiting for port 0 and a write behind them", REQUEST_LIMIT + 1));
    foreach (far[3].arrivals[arrival])
      if (far[3].arrivals[arrival].words == held.words)
        fail($sformatf("a write to port 3 passed read %0d to port 0, beyond the limit of %0d", REQUEST_LIMIT + 1,
                       REQUEST_LIMIT));

    // port 0 reports its blocked non-posted path with a debit total of 0; its far side then adds space
    for (int waited = 0; waited < 2 * DEBIT_REPORT_CYCLES; waited++) begin
      if (far[0].debit_received.size() > 0)
        break;
      @(negedge clk);
    end
    if (far[0].debit_received.size() == 0 || far[0].debit_path[0] != CLASS_NP)
      fail("port 0: no debit report for its blocked non-posted path");
    else if (far[0].debit_received[0] != 16'd0)
      fail($sformatf("port 0: debit report of %0d on a path that sent nothing", far[0].debit_received[0]));
    far[0].hold_grant[1] = 0;
    far[0].add_credit(1, 32);
    drain(4 * DEBIT_REPORT_CYCLES, "starve");
    found = 0;
    foreach (far[3].arrivals[arrival])
      if (far[3].arrivals[arrival].words == held.words)
        found = 1;
    if (found == 0)
      fail("the write to port 3 held behind port 0's reads never arrived");
    if (far[2].debit_received.size() == 0 || far[2].debit_received[0] != 16'd18)
      fail("port 2: the lost packet's credits were not reported by a debit report of 18");
    if (far[3].debit_reports_sent == 0)
      fail("far side 3 never blocked on the lost packet's credits");
    if (far[0].grants_ignored != 1 || far[1].grants_ignored != 1)
      fail("far sides 0 and 1: a grant to be lost never came");
    if (far[1].debit_reports_sent == 0)
      fail("far side 1 never blocked after its only grant was lost");
    reg_expect(adapter_register(3, AD_RESYNC_COUNT), 32'hFFFF_FFFF, 1, "port 3 credit resynchronization");
    reg_expect(adapter_register(3, AD_SEQ_ERR_COUNT), 32'hFFFF_FFFF, 1, "port 3 sequence gap after a lost packet");
    reg_expect(adapter_register(3, AD_TLP_RX_COUNT), 32'hFFFF_FFFF, 2, "port 3 TLPs after a lost packet");
    reg_expect(adapter_register(0, AD_RESYNC_COUNT), 32'hFFFF_FFFF, 0, "port 0 credit resynchronization");
    reg_expect(adapter_register(2, AD_RESYNC_COUNT), 32'hFFFF_FFFF, 1, "port 2 credit resynchronization");
    reg_expect(adapter_register(2, AD_LEN_ERR_COUNT), 32'hFFFF_FFFF, 1, "port 2 partial TLP ended by a debit report");
    reg_expect(adapter_register(2, AD_SEQ_ERR_COUNT), 32'hFFFF_FFFF, 1, "port 2 sequence gap after a lost packet");
    reg_expect(adapter_register(2, AD_TLP_RX_COUNT), 32'hFFFF_FFFF, 1, "port 2 TLPs after a lost packet");
    if (far[2].tx_limit[0] - far[2].tx_debit[0] != 16'd18)
      fail($sformatf("far side 2: %0d credits after the recovery, expected its 18", far[2].tx_limit[0] - far[2].tx_debit[0]));
    for (int port = 0; port < 2; port++)
      expect_clean_adapter(port, "starve");
    posted_past_waiting();
    debit_report_timing();
    debit_after_restart();
  endtask

  // Port 0's request path has debited its reads. Enabled again with no credits, it
  // reports only what it has debited since that enable, so the report that a refused
  // read causes carries a total of 0.
  task automatic debit_after_restart();
    int reported;
    far[0].hold_grant[CLASS_NP] = 1;
    far[0].space[CLASS_NP] = 16'd0;
    reg_write(adapter_register(0, AD_CTRL), 32'h0000_000B);
    reg_write(adapter_register(0, AD_CREDIT_NP), 32'd0);
    reg_write(adapter_register(0, AD_CTRL), 32'h0000_000F);
    far[0].restart_path(CLASS_NP);
    far[0].clear_records();
    fabric.send(memory_read(next_serial(), port_address(0, 32'h0040_0000), 1));
    reported = -1;
    for (int waited = 0; waited < 2 * DEBIT_REPORT_CYCLES && reported < 0; waited++) begin
      foreach (far[0].debit_path[index])
        if (reported < 0 && far[0].debit_path[index] == CLASS_NP)
          reported = index;
      @(negedge clk);
    end
    if (reported < 0)
      fail("port 0: no debit report for a read refused for credits after the path's enable");
    else if (far[0].debit_received[reported] != 16'd0)
      fail($sformatf("port 0: debit report of %0d on a path that has sent nothing since its enable",
                     far[0].debit_received[reported]));
    far[0].hold_grant[CLASS_NP] = 0;
    far[0].add_credit(CLASS_NP, SPACE_NP);
    drain(2000, "debit report after a path enable");
    expect_clean_adapter(0, "debit report after a path enable");
  endtask

  // Port 2 has no request or completion credits. Its adapter takes WAITING_IN_TRACKER
  // reads, and completions while at least six of its 28 slots are free. The hub's
  // descriptors then hold four reads, a completion, three reads and a completion, spaced
  // so that they arrive in that order, and a posted write behind them must still leave
  // at once.
  localparam int ADAPTER_SLOTS = 28;
  localparam int WAITING_COMPLETIONS = (ADAPTER_SLOTS - 5 - WAITING_IN_TRACKER < WAITING_IN_TRACKER)
                                     ? ADAPTER_SLOTS - 5 - WAITING_IN_TRACKER : WAITING_IN_TRACKER;

  task automatic posted_past_waiting();
    pta_tb_tlp write;
    int found;
    int first_reads;
    int completions_end;
    first_reads = WAITING_IN_TRACKER + 4;
    completions_end = first_reads + WAITING_COMPLETIONS + 1;
    far[2].hold_grant[1] = 1;
    far[2].hold_grant[2] = 1;
    for (int index = 0; index < completions_end + 4; index++) begin
      if (index < first_reads || (index >= completions_end && index < completions_end + 3))
        fabric.send(memory_read(next_serial(), port_address(2, 32'(index) << 12), 1));
      else
        fabric.send(completion(next_serial(), 16'h0000, device_id(2), 1));
      wait_cycles(30);
    end
    if (fabric.busy() != 0)
      fail("port 2: fab_dn held before the hub's queues for the port were full");
    far[2].clear_records();
    write = memory_write(next_serial(), port_address(2, 32'h0020_0000), 4, 16'h0000, 1);
    fabric.send(write);
    wait_cycles(STARVE_BOUND);
    found = 0;
    foreach (far[2].arrivals[arrival])
      if (far[2].arrivals[arrival].words == write.words)
        found = 1;
    if (found == 0)
      fail("port 2: a posted write waited behind reads and completions held for credits");
    far[2].hold_grant[1] = 0;
    far[2].hold_grant[2] = 0;
    far[2].add_credit(1, SPACE_NP);
    far[2].add_credit(2, SPACE_CPL);
    drain(4000, "posted write past waiting requests");
    posted_past_mixed();
  endtask

  // The same with reads and completions sent back to back, after port 2's request and
  // completion paths restart with no credits. The hub then starts each read and
  // completion on a ready value that has not yet counted the other class's last one, so
  // the two classes can leave four slots free, and a posted write must still leave. Each
  // class fills half of the slots that leave four free, or its tracker share, and two
  // more of each wait in the hub.
  localparam int MIXED_IN_ADAPTER = ((ADAPTER_SLOTS - 4) / 2 < WAITING_IN_TRACKER)
                                  ? (ADAPTER_SLOTS - 4) / 2 : WAITING_IN_TRACKER;

  task automatic posted_past_mixed();
    pta_tb_tlp write;
    int found;
    far[2].space[1] = 16'd0;
    far[2].space[2] = 16'd0;
    reg_write(adapter_register(2, AD_CTRL), 32'h0000_0003);
    reg_write(adapter_register(2, AD_CREDIT_NP), 32'd0);
    reg_write(adapter_register(2, AD_CREDIT_CPL), 32'd0);
    reg_write(adapter_register(2, AD_CTRL), 32'h0000_000F);
    far[2].restart_path(1);
    far[2].restart_path(2);

    far[2].hold_grant[1] = 1;
    far[2].hold_grant[2] = 1;
    for (int index = 0; index < MIXED_IN_ADAPTER + 2; index++) begin
      fabric.send(memory_read(next_serial(), port_address(2, 32'(index + 64) << 12), 1));
      fabric.send(completion(next_serial(), 16'h0000, device_id(2), 1));
    end
    wait_cycles(STARVE_BOUND);
    if (fabric.busy() != 0)
      fail("port 2: fab_dn held before the hub's queues for the port were full, reads and completions together");

    far[2].clear_records();
    write = memory_write(next_serial(), port_address(2, 32'h0021_0000), 4, 16'h0000, 1);
    fabric.send(write);
    wait_cycles(STARVE_BOUND);
    found = 0;
    foreach (far[2].arrivals[arrival])
      if (far[2].arrivals[arrival].words == write.words)
        found = 1;
    if (found == 0)
      fail("port 2: a posted write waited behind reads and completions sent together and held for credits");

    far[2].hold_grant[1] = 0;
    far[2].hold_grant[2] = 0;
    far[2].add_credit(1, SPACE_NP);
    far[2].add_credit(2, SPACE_CPL);
    drain(4000, "posted write past requests and completions sent together");
  endtask

  // Adapter 1's completion path restarts with two credits, the cost of a completion with
  // one dword, and its far side grants only when told. Of four such completions the first
  // leaves at once and the second on a first grant. The third is refused from then until
  // a second grant 1,024 cycles after the first, so it waits less than 1,024 cycles and no
  // debit report may come. The fourth then waits with no grant and must be reported.
  // Its report follows the grant that let the third go by the 1,024 cycles of refusal and
  // the few cycles that the grant, the pick and the report's own packet take.
  localparam int REPORT_LATENCY_BOUND = 16;

  task automatic debit_report_timing();
    longint unsigned second_grant;
    longint unsigned report_cycle;
    int reported;
    for (int path = 0; path < 3; path++)
      far[1].hold_grant[path] = 1;
    far[1].space[2] = 16'd2;
    reg_write(adapter_register(1, AD_CTRL), 32'h0000_0007);
    reg_write(adapter_register(1, AD_CREDIT_CPL), 32'd2);
    reg_write(adapter_register(1, AD_CTRL), 32'h0000_000F);
    far[1].restart_path(2);
    far[1].clear_records();
    for (int index = 0; index < 4; index++)
      fabric.send(completion(next_serial(), 16'h0000, device_id(1), 1));
    wait_arrivals(1, 1, 600, "debit report timing, first completion");
    wait_cycles(100);

    far[1].send_grant(2);
    wait_cycles(DEBIT_REPORT_CYCLES);
    far[1].send_grant(2);
    wait_arrivals(1, 3, 200, "debit report timing, completions on the two grants");
    if (far[1].grant_word_cycles.size() != 2) begin
      fail($sformatf("debit report timing: %0d grants on tp1_rx, the far side sent 2",
                     far[1].grant_word_cycles.size()));
      return;
    end
    second_grant = far[1].grant_word_cycles[1];
    if (second_grant - far[1].grant_word_cycles[0] != longint'(DEBIT_REPORT_CYCLES))
      fail($sformatf("debit report timing: grants taken %0d cycles apart, not %0d",
                     second_grant - far[1].grant_word_cycles[0], DEBIT_REPORT_CYCLES));
    foreach (far[1].debit_path[index])
      if (far[1].debit_path[index] == CLASS_CPL)
        fail($sformatf("port 1: debit report %0d cycles after the first grant, with no completion refused for %0d",
                       far[1].debit_cycle[index] - far[1].grant_word_cycles[0], DEBIT_REPORT_CYCLES));

    reported = -1;
    for (int waited = 0; waited < DEBIT_REPORT_CYCLES + 200 && reported < 0; waited++) begin
      foreach (far[1].debit_path[index])
        if (reported < 0 && far[1].debit_path[index] == CLASS_CPL)
          reported = index;
      @(negedge clk);
    end
    if (reported < 0) begin
      fail("port 1: no debit report for a completion refused for credits since the second grant");
    end else begin
      report_cycle = far[1].debit_cycle[reported];
      if (report_cycle - second_grant < longint'(DEBIT_REPORT_CYCLES) ||
          report_cycle - second_grant > longint'(DEBIT_REPORT_CYCLES + REPORT_LATENCY_BOUND))
        fail($sformatf("port 1: debit report %0d cycles after the second grant, expected %0d to %0d",
                       report_cycle - second_grant, DEBIT_REPORT_CYCLES, DEBIT_REPORT_CYCLES + REPORT_LATENCY_BOUND));
      if (far[1].debit_received[reported] != 16'd6)
        fail($sformatf("port 1: debit report of %0d after three completions of 2 credits",
                       far[1].debit_received[reported]));
    end
    for (int path = 0; path < 3; path++)
      far[1].hold_grant[path] = 0;
    drain(2000, "debit report timing");
    expect_clean_adapter(1, "debit report timing");
  endtask

  // run 6: rst_n at its minimum length in two-way sustained traffic
  task automatic traffic_burst(int count);
    for (int index = 0; index < count; index++)
      for (int port = 0; port < 4; port++) begin
        fabric.send(downstream_tlp(port, random_range(0, 2)));
        far[port].queue_tlp(upstream_tlp(port, random_range(0, 2)));
      end
  endtask

  task automatic test_reset_traffic();
    pta_tb_tlp probe;
    logic [31:0] value;
    start_up();
    configure_all();
    for (int round = 0; round < 2; round++) begin
      traffic_burst(24);
      wait_cycles(random_range(150, 700));
      // the fabric offers a read in the first cycle after the reset ends; every port is then disabled
      probe = memory_read(next_serial(), port_address(0, 32'h0000_5000), 1);
      first_after_reset = probe;
      clk_reset(RESET_MIN_CYCLES, 0.1 + 0.7 * real'(random_range(0, 100)) / 100.0);
      wait_cycles(40);
      if (fabric.busy() != 0)
        fail("fab_dn did not take a TLP after the reset");
      settle_after_reset();
      // the read offered in the first cycle matched no port and was answered UR
      reg_expect(REG_IRQ_STATUS, 32'h0000_3FFF, 32'h0000_3000, "IRQ_STATUS after a clk reset");
      reg_expect(REG_CLOCK_EN, 32'h0000_001F, 32'h0000_001F, "CLOCK_EN after a clk reset");
      reg_expect(adapter_register(round, AD_CTRL), 32'hFFFF_FFFF, 0, "AD_CTRL after a clk reset");
      for (int port = 0; port < 4; port++) begin
        far[port].ready_percent = 100;
      end
      start_up();
      configure_all();
      // after a reset the adapter's posted credit is AD_CREDIT_P exactly: six writes of 18
      far[0].clear_records();
      far[0].hold_grant[0] = 1;
      for (int index = 0; index < 8; index++)
        fabric.send(memory_write(next_serial(), port_address(0, 32'(index) << 12), 64, 16'h0000, 1));
      wait_cycles(700);
      if (far[0].arrivals.size() != SPACE_P / 18)
        fail($sformatf("after a reset port 0 sent %0d writes on %0d credits", far[0].arrivals.size(), SPACE_P));
      far[0].hold_grant[0] = 0;
      traffic_burst(16);
      drain(8000, "traffic after reset");
      for (int port = 0; port < 4; port++)
        expect_clean_adapter(port, "after reset");
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value[13])
      fail("IRQ_STATUS[13] set again without a reset");
  endtask

  // run 7: rst_n across apb accesses, presetn alone, both resets together
  task automatic reconnect_port0();
    reg_write(REG_IRQ_STATUS, 32'h0000_3FFF);
    configure_adapter(0);
  endtask

  function automatic int dllp_count(logic [31:0] value, output longint unsigned last_cycle);
    int count;
    count = 0;
    last_cycle = 0;
    foreach (far[0].dllp_received[index])
      if (far[0].dllp_received[index] == value) begin
        count++;
        last_cycle = far[0].dllp_cycle[index];
      end
    return count;
  endfunction

  // an access in the first cycle after a reset: it may still meet the clk reset and
  // fail, but never with wrong data, and an access after the bridge's own copy of the
  // reset has ended must succeed
  task automatic first_access(string what, bit must_pass);
    logic [31:0] value;
    bit error;
    bit completed;
    u_apb.access(0, REG_ID, 32'd0, value, error, completed, 1);
    if (!completed)
      fail($sformatf("%s: access in the first cycle did not complete", what));
    else if (must_pass && error)
      fail($sformatf("%s: access in the first cycle answered PSLVERR", what));
    else if (!error && value != ID_VALUE)
      fail($sformatf("%s: access in the first cycle read ID as %08h", what, value));
    settle_after_reset();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, $sformatf("%s, access after the reset", what));
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    logic [31:0] dllp;
    bit error;
    bit completed;
    bit write;
    bit overlap;
    bit clean;
    int length;
    int offset;
    int count;
    longint unsigned seen;
    start_up();
    configure_adapter(0);
    for (int trial = 0; trial < 28; trial++) begin
      write = trial < 20;
      dllp = 32'hD000_0000 + 32'(trial);
      length = 1 + (trial * 13) % 50;
      offset = write ? trial * 6 - 30 : (trial - 20) * 12 - 20;
      if (!write) begin
        fabric.send(memory_read(next_serial(), 64'h0000_0070_0000_0000, 1));
        wait_cycles(60);
      end
      fork
        begin
          wait_cycles((offset < 0) ? -offset : 0);
          if (write)
            u_apb.access(1, adapter_register(0, AD_DLLP_TX), dllp, value, error, completed);
          else
            u_apb.access(0, REG_HUB_UR_COUNT, 32'd0, value, error, completed);
        end
        begin
          wait_cycles((offset < 0) ? 0 : offset);
          clk_reset(length, 0.37);
        end
      join
      settle_after_reset();
      // the bridge sees rst_n two pclk edges after it falls, so a reset that falls in the
      // last three pclk cycles of an access may leave it answered normally
      overlap = fall_cycle + 34 <= u_apb.access_end && rise_cycle >= u_apb.access_start;
      clean = fall_cycle > u_apb.access_end + 40;
      if (!completed)
        fail($sformatf("trial %0d: access did not complete", trial));
      if (completed && overlap && !error)
        fail($sformatf("trial %0d: rst_n low for %0d cycles during the access, but no PSLVERR", trial, length));
      if (completed && clean && error)
        fail($sformatf("trial %0d: PSLVERR with no reset near the access", trial));
      if (write) begin
        count = dllp_count(dllp, seen);
        if (count > 1)
          fail($sformatf("trial %0d: %0d DLLPs for one write", trial, count));
        if (error && count > 0 && seen > rise_cycle)
          fail($sformatf("trial %0d: DLLP sent after the reset of a failed write", trial));
        if (clean && count != 1)
          fail($sformatf("trial %0d: write completed before the reset but %0d DLLPs left", trial, count));
        if (error)
          reg_expect(adapter_register(0, AD_DLLP_TX), 32'hFFFF_FFFF, 0, "DLLP register after a failed write");
      end else if (clean && !error && value != 32'd1) begin
        fail($sformatf("trial %0d: HUB_UR_COUNT read %0d, expected 1", trial, value));
      end
      reconnect_port0();
      wait_cycles(60);
      if (write && dllp_count(dllp, seen) > 1)
        fail($sformatf("trial %0d: the DLLP was sent again after the reset", trial));
      far[0].clear_records();
      board.drop_optional();
    end

    // presetn alone in the access phase of a dllp write
    fork
      u_apb.access(1, adapter_register(0, AD_DLLP_TX), 32'hE000_0001, value, error, completed);
      begin
        repeat (2)
          @(posedge pclk);
        #1.0;
        presetn = 0;
        repeat (PRESET_MIN_CYCLES)
          @(posedge pclk);
        #2.0;
        presetn = 1;
      end
    join
    if (completed)
      fail("access completed although presetn fell in it");
    first_access("presetn alone", 1);
    wait_cycles(60);
    if (dllp_count(32'hE000_0001, seen) > 1)
      fail("the write cut by presetn sent more than one DLLP");
    reg_write(adapter_register(0, AD_DLLP_TX), 32'hE000_0002);
    wait_cycles(80);
    if (dllp_count(32'hE000_0002, seen) != 1)
      fail("the clk side did not take the first write after a presetn reset");

    // both resets together at their minimum lengths; an access that starts while presetn
    // is low is held and carried out after it
    fork
      clk_reset(RESET_MIN_CYCLES, 0.25);
      begin
        @(negedge rst_n);
        presetn = 0;
        repeat (PRESET_MIN_CYCLES)
          @(posedge pclk);
        #1.5;
        presetn = 1;
      end
      begin
        @(negedge rst_n);
        repeat (2)
          @(posedge pclk);
        #1.0;
        u_apb.access(0, REG_ID, 32'd0, value, error, completed, 1, 1);
        if (!completed || (!error && value != ID_VALUE))
          fail("access started during both resets did not complete correctly");
      end
    join
    wait (presetn === 1'b1 && rst_n === 1'b1);
    first_access("both resets", 0);
    reg_expect(REG_IRQ_STATUS, 32'h0000_3FFF, 32'h0000_2000, "IRQ_STATUS after both resets");

    // rst_n alone, then an access in its first cycle after
    fork
      clk_reset(RESET_MIN_CYCLES, 0.6);
      begin
        @(posedge rst_n);
        first_access("rst_n alone", 0);
      end
    join
    reconnect_port0();
    reg_write(adapter_register(0, AD_DLLP_TX), 32'hE000_0003);
    wait_cycles(80);
    if (dllp_count(32'hE000_0003, seen) != 1)
      fail("no DLLP from a write after the last reset");
  endtask

  // run 8: stop each partition in the middle of traffic, check its ports and resume
  task automatic stop_gates(logic [4:0] enable, logic [3:0] changing);
    for (int port = 0; port < 4; port++)
      port_changing[port] = changing[port];
    reg_write(REG_CLOCK_EN, {27'd0, enable});
    wait_cycles(12);
    for (int port = 0; port < 4; port++)
      port_changing[port] = 0;
  endtask

  task automatic stop_checks(logic [4:0] which);
    for (int gate = 0; gate < 5; gate++)
      stopped_check[gate] = which[gate];
  endtask

  // traffic both ways on every port, each starting at its own offset from now
  task automatic staggered_traffic(int trial);
    for (int port = 0; port < 4; port++) begin
      fork
        automatic int index = port;
        automatic int delay = 5 * trial + 9 * port;
        begin
          wait_cycles(delay);
          fabric.send(memory_write(next_serial(), port_address(index, 32'(trial) << 16), 64, 16'h0000, 1));
          far[index].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(trial), 12'h000}), 64,
                                            device_id(index), 1));
        end
      join_none
    end
  endtask

  // Adapter 0 alone is stopped, and four broadcasts of six beats fill its posted queue at
  // the hub exactly, descriptors and lines, so fab_dn must go on taking traffic for the
  // other ports. Disabling the port then flushes the four copies as discards.
  task automatic stopped_port_broadcasts();
    stop_gates(5'b11110, 4'b0001);
    reg_poll(REG_CLOCK_STATUS, 32'h0000_0101, 32'h0000_0100, 20, "adapter 0 stopped alone");
    stop_checks(5'b00001);
    port_changing[0] = 1;
    for (int index = 0; index < 4; index++)
      fabric.send(message(next_serial(), 3'b011, 8'h50, 32'd0, 32'd0, 44));
    for (int port = 1; port < 4; port++)
      fabric.send(memory_write(next_serial(), port_address(port, 32'h0200_0000), 4, 16'h0000, 1));
    for (int waited = 0; waited < 300 && fabric.busy() != 0; waited++)
      @(negedge clk);
    if (fabric.busy() != 0)
      fail("fab_dn held while four broadcasts fit the posted queue of a stopped port");
    wait_cycles(50);
    port_changing[0] = 0;
    reg_write(hub_port_register(0, HUB_PORT_CTRL), 32'd0);
    reg_poll(hub_port_register(0, HUB_PORT_STATUS), 32'h1, 32'h1, 20, "hub port 0 flushed");
    expected_discards = expected_discards + 4;
    board.drop_optional();
    reg_write(hub_port_register(0, HUB_PORT_CTRL), 32'd1);
    stop_checks(5'b00000);
    stop_gates(5'b11111, 4'b0001);
    reg_poll(REG_CLOCK_STATUS, 32'h0000_0101, 32'h0000_0001, 20, "adapter 0 running");
    drain(4000, "stop, broadcasts at a stopped port");
  endtask

  // Adapter 0 is stopped while its far side sends short writes back to back, so words
  // that arrive after the receiver has halted wait in its skid buffer over the stop and
  // must go on whole once the adapter runs again.
  task automatic stop_in_stream();
    for (int index = 0; index < 40; index++)
      far[0].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(index), 12'h000}), 1 + index % 3,
                                    device_id(0), 1));
    wait_cycles(12);
    stop_gates(5'b11110, 4'b0001);
    reg_poll(REG_CLOCK_STATUS, 32'h0000_0101, 32'h0000_0100, 20, "adapter 0 stopped in a stream");
    stop_checks(5'b00001);
    wait_cycles(100);
    stop_checks(5'b00000);
    stop_gates(5'b11111, 4'b0001);
    reg_poll(REG_CLOCK_STATUS, 32'h0000_0101, 32'h0000_0001, 20, "adapter 0 running after a stream");
    drain(3000, "stop in a stream");
  endtask

  task automatic test_stop();
    logic [31:0] status;
    int group_discards;
    group_discards = 0;
    start_up();
    configure_all();
    for (int trial = 0; trial < 6; trial++) begin
      // adapters
      staggered_traffic(trial);
      wait_cycles(20 + trial);
      stop_gates(5'b10000, 4'b1111);
      reg_poll(REG_CLOCK_STATUS, 32'h0000_0F1F, 32'h0000_0F10, 20, "adapters stopped");
      stop_checks(5'b01111);
      for (int port = 0; port < 4; port++) begin
        fabric.send(memory_write(next_serial(), port_address(port, 32'h0100_0000), 4, 16'h0000, 1));
        fabric.send(memory_read(next_serial(), port_address(port, 32'h0100_1000), 1));
        far[port].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS, 8, device_id(port), 1));
      end
      if (trial == 0)
        fabric.send(message(next_serial(), 3'b011, 8'h50, 32'd0, 32'd0, 1));
      wait_cycles(150);
      stop_checks(5'b00000);
      stop_gates(5'b11111, 4'b1111);
      reg_poll(REG_CLOCK_STATUS, 32'h0000_0F1F, 32'h0000_001F, 20, "adapters running");
      drain(4000, "stop, adapters");
      wait_cycles(100);
      group_discards = group_discards + board.close_discards();
    end

    stopped_port_broadcasts();
    stop_in_stream();

    // the hub's gate stays open while any adapter's gate is open
    reg_write(REG_CLOCK_EN, 32'h0000_000F);
    wait_cycles(300);
    reg_expect(REG_CLOCK_STATUS, 32'h0000_001F, 32'h0000_001F, "hub gate with adapters running");
    reg_write(REG_CLOCK_EN, 32'h0000_001F);

    // the hub, with every adapter, in the middle of a downstream and an upstream tlp
    for (int trial = 0; trial < 4; trial++) begin
      staggered_traffic(trial);
      wait_cycles(20 + 3 * trial);
      stop_gates(5'b00000, 4'b1111);
      fabric.send(memory_write(next_serial(), port_address(trial, 32'h0300_0000), 32, 16'h0000, 1));
      reg_poll(REG_CLOCK_STATUS, 32'h0000_0F1F, 32'h0000_0F00, 20, "hub and adapters stopped");
      stop_checks(5'b11111);
      wait_cycles(150);
      stop_checks(5'b00000);
      stop_gates(5'b10000, 4'b1111);
      reg_poll(REG_CLOCK_STATUS, 32'h0000_0010, 32'h0000_0010, 20, "hub running");
      stop_gates(5'b11111, 4'b1111);
      reg_poll(REG_CLOCK_STATUS, 32'h0000_0F1F, 32'h0000_001F, 20, "adapters running after the hub");
      drain(4000, "stop, hub");
      wait_cycles(100);
      group_discards = group_discards + board.close_discards();
    end
    reg_read(REG_HUB_DISCARD_COUNT, status);
    if (status != 32'(expected_discards + group_discards))
      fail($sformatf("HUB_DISCARD_COUNT %0d, expected %0d", status, expected_discards + group_discards));
    for (int port = 0; port < 4; port++)
      expect_clean_adapter(port, "stop");
  endtask

  // run 9: dllps both ways, the receive queue and the busy transmit register
  task automatic test_dllp();
    logic [31:0] unused;
    bit error;
    start_up();
    configure_all();

    // receive: three dllps, the second 45 cycles after the first and the third 2 after that
    far[2].queue_dllp(32'hA100_0001);
    wait_cycles(45);
    far[2].queue_dllp(32'hA100_0002);
    wait_cycles(2);
    far[2].queue_dllp(32'hA100_0003);
    wait_cycles(60);
    reg_expect(adapter_register(2, AD_DLLP_RX_STATUS), 32'h0000_0007, 3, "DLLPs waiting");
    reg_expect(REG_IRQ_STATUS, 32'h0000_3FFF, 32'h0000_0004, "DLLP received interrupt");
    if (apb_irq !== 1'b1)
      fail("apb_irq low with a DLLP waiting");
    for (int index = 1; index <= 3; index++)
      reg_expect(adapter_register(2, AD_DLLP_RX), 32'hFFFF_FFFF, 32'hA100_0000 + 32'(index), "DLLP in order");
    reg_expect(adapter_register(2, AD_DLLP_RX), 32'hFFFF_FFFF, 0, "empty DLLP queue");
    reg_write(REG_IRQ_STATUS, 32'h0000_0004);

    // five back to back: four are kept, the fifth is counted
    for (int index = 1; index <= 5; index++)
      far[2].queue_dllp(32'hB200_0000 + 32'(index));
    wait_cycles(60);
    reg_expect(adapter_register(2, AD_DLLP_RX_STATUS), 32'h0000_0007, 4, "full DLLP queue");
    reg_expect(adapter_register(2, AD_DLLP_RX_OVERFLOW), 32'hFFFF_FFFF, 1, "DLLP overflow");
    reg_expect(adapter_register(2, AD_DLLP_RX_OVERFLOW), 32'hFFFF_FFFF, 0, "DLLP overflow after read");
    reg_expect(REG_IRQ_STATUS, 32'h0000_3FFF, 32'h0000_0044, "DLLP overflow interrupt");
    for (int index = 1; index <= 4; index++)
      reg_expect(adapter_register(2, AD_DLLP_RX), 32'hFFFF_FFFF, 32'hB200_0000 + 32'(index), "kept DLLPs");
    reg_expect(adapter_register(2, AD_DLLP_RX_STATUS), 32'h0000_0007, 0, "DLLP queue drained");
    reg_write(REG_IRQ_STATUS, 32'h0000_0044);
    reg_expect(REG_IRQ_STATUS, 32'h0000_3FFF, 0, "DLLP interrupts cleared");
    for (int port = 0; port < 4; port++)
      if (port != 2)
        reg_expect(adapter_register(port, AD_DLLP_RX_STATUS), 32'h0000_0007, 0, "no DLLP on other ports");

    // transmit on every port, then a busy register on every port
    for (int port = 0; port < 4; port++)
      reg_write(adapter_register(port, AD_DLLP_TX), 32'hC300_0000 + 32'(port));
    wait_cycles(40);
    for (int port = 0; port < 4; port++)
      if (far[port].dllp_received.size() != 1 || far[port].dllp_received[0] != 32'hC300_0000 + 32'(port))
        fail($sformatf("port %0d: DLLP not received once as written", port));
    for (int port = 0; port < 4; port++)
      far[port].ready_percent = 0;
    wait_cycles(4);
    for (int port = 0; port < 4; port++) begin
      reg_write(adapter_register(port, AD_DLLP_TX), 32'hC400_0001 + 32'(port << 8));
      reg_expect(adapter_register(port, AD_STATUS), 32'h0000_0004, 32'h0000_0004,
                 $sformatf("port %0d DLLP transmit busy", port));
      apb_access(1, adapter_register(port, AD_DLLP_TX), 32'hC400_0002 + 32'(port << 8), unused, error);
      if (!error)
        fail($sformatf("port %0d: write to a busy DLLP transmit register not answered with PSLVERR", port));
    end
    for (int port = 0; port < 4; port++)
      far[port].ready_percent = 100;
    wait_cycles(40);
    for (int port = 0; port < 4; port++) begin
      reg_expect(adapter_register(port, AD_STATUS), 32'h0000_0004, 0, $sformatf("port %0d DLLP transmit idle", port));
      reg_write(adapter_register(port, AD_DLLP_TX), 32'hC400_0003 + 32'(port << 8));
    end
    wait_cycles(40);
    for (int port = 0; port < 4; port++)
      if (far[port].dllp_received.size() != 3 || far[port].dllp_received[1] != 32'hC400_0001 + 32'(port << 8) ||
          far[port].dllp_received[2] != 32'hC400_0003 + 32'(port << 8))
        fail($sformatf("port %0d: %0d DLLPs after the busy write, expected the first and third", port,
                       far[port].dllp_received.size()));

    // dllps while data flows both ways
    traffic_burst(6);
    for (int port = 0; port < 4; port++) begin
      far[port].queue_dllp(32'hD500_0000 + 32'(port));
      reg_write(adapter_register(port, AD_DLLP_TX), 32'hD600_0000 + 32'(port));
    end
    drain(4000, "dllp");
    for (int port = 0; port < 4; port++) begin
      reg_expect(adapter_register(port, AD_DLLP_RX), 32'hFFFF_FFFF, 32'hD500_0000 + 32'(port), "DLLP among data");
      if (far[port].dllp_received[far[port].dllp_received.size() - 1] != 32'hD600_0000 + 32'(port))
        fail($sformatf("port %0d: DLLP among data not received", port));
    end
    reg_expect(REG_IRQ_STATUS, 32'h0000_3FFF, 32'h0000_000F, "DLLPs received on every port");

    // port 0 sends long writes both ways, so DLLPs wait at packet ends beside grants
    far[0].clear_records();
    for (int index = 0; index < 16; index++) begin
      fabric.send(memory_write(next_serial(), port_address(0, 32'(index) << 12), 64, 16'h0000, 1));
      far[0].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(index), 12'h000}), 64, device_id(0), 1));
    end
    for (int index = 0; index < 8; index++) begin
      reg_poll(adapter_register(0, AD_STATUS), 32'h0000_0004, 0, 20, "port 0 DLLP transmit idle");
      reg_write(adapter_register(0, AD_DLLP_TX), 32'hE700_0000 + 32'(index));
    end
    drain(6000, "dllp beside grants");
    if (far[0].dllp_received.size() != 8)
      fail($sformatf("port 0: %0d of 8 DLLPs sent beside grants were received", far[0].dllp_received.size()));
    else
      foreach (far[0].dllp_received[index])
        if (far[0].dllp_received[index] != 32'hE700_0000 + 32'(index))
          fail($sformatf("port 0: DLLP %0d beside grants received as %08h", index, far[0].dllp_received[index]));
  endtask

  // run 10: routing by windows and ids, then broadcast after posted traffic
  function automatic logic [63:0] window_address(int port, logic [31:0] offset);
    return (port == 2) ? 64'h0000_0000_C000_0000 + 64'(offset & 32'h0FFF_FFFF) : port_address(port, offset);
  endfunction

  task automatic test_broadcast();
    pta_tb_tlp tlp;
    int ur_before;
    int discards_before;
    start_up();
    configure_all(1);

    // port 2 gets a window below 4 GiB for 3-dword headers
    reg_write(hub_port_register(2, HUB_MEM_BASE_HI), 32'd0);
    reg_write(hub_port_register(2, HUB_MEM_BASE_LO), 32'hC000_0000);
    reg_write(hub_port_register(2, HUB_MEM_LIMIT_HI), 32'd0);
    reg_write(hub_port_register(2, HUB_MEM_LIMIT_LO), 32'hCFF0_0000);
    ur_before = board.arrived_up[STREAM_HUB_UR];
    discards_before = expected_discards;
    for (int port = 0; port < 4; port++) begin
      if (port != 2) begin
        fabric.send(memory_write(next_serial(), port_address(port, 32'h0000_0000), 2, 16'h0000, 1));
        fabric.send(memory_read(next_serial(), port_address(port, 32'hFFFF_FFFC), 1));
      end
      fabric.send(io_request(next_serial(), 32'h0001_0000 * (port + 1), 1));
      fabric.send(io_request(next_serial(), 32'h0001_0000 * (port + 1) + 32'h0000_FFFC, 0));
      fabric.send(config_request(next_serial(), port_bus(port), 0, 0));
      fabric.send(config_request(next_serial(), port_bus(port) + 8'h0F, 1, 1));
      fabric.send(completion(next_serial(), 16'h0000, {port_bus(port), 8'h00}, 1));
      fabric.send(completion(next_serial(), 16'h0000, {port_bus(port) + 8'h0F, 8'hFF}, 0));
      fabric.send(message(next_serial(), 3'b010, 8'h7E, {port_bus(port) + 8'h03, 24'd0}, 32'd0, 1));
    end
    fabric.send(memory_write(next_serial(), 64'h0000_0000_C000_0000, 3, 16'h0000));
    fabric.send(memory_read(next_serial(), 64'h0000_0000_CFFF_FFF0, 2));
    fabric.send(message(next_serial(), 3'b001, 8'h7F, 32'h0000_0002, 32'h0000_1000, 1));
    // just outside every window, and messages that go to no port
    fabric.send(memory_read(next_serial(), 64'h0000_0000_BFFF_FFFC, 1));
    fabric.send(memory_write(next_serial(), 64'h0000_0000_D000_0000, 1, 16'h0000));
    fabric.send(memory_read(next_serial(), 64'h0000_0005_0000_0000, 1));
    fabric.send(memory_read(next_serial(), 64'h0000_0000_FFFF_FFFC, 1));
    fabric.send(io_request(next_serial(), 32'h0000_FFFC, 0));
    fabric.send(io_request(next_serial(), 32'h0005_0000, 1));
    fabric.send(config_request(next_serial(), 8'h0F, 0, 0));
    fabric.send(config_request(next_serial(), 8'h50, 0, 1));
    fabric.send(completion(next_serial(), 16'h0000, 16'h5000, 1));
    fabric.send(message(next_serial(), 3'b000, 8'h20, 32'd0, 32'd0));
    fabric.send(message(next_serial(), 3'b100, 8'h7E, 32'd0, 32'd0));
    fabric.send(message(next_serial(), 3'b101, CODE_PME_TO_ACK, 32'd0, 32'd0));
    // a local message from a far side goes no further than the hub
    tlp = message(next_serial(), 3'b100, 8'h7E, 32'd0, 32'd0, 0, device_id(2));
    tlp.absorbed = 1;
    far[2].queue_tlp(tlp);
    expected_discards++;
    drain(4000, "routing");
    wait_cycles(100);
    reg_expect(REG_HUB_UR_COUNT, 32'hFFFF_FFFF, 32'(board.arrived_up[STREAM_HUB_UR] - ur_before), "UR count");
    reg_expect(REG_HUB_DISCARD_COUNT, 32'hFFFF_FFFF, 32'(expected_discards - discards_before), "discard count");
    reg_write(REG_IRQ_STATUS, 32'h0000_1000);

    // posted traffic on every port, port 1's posted queue full, then PME_Turn_Off;
    // one gathered PME_TO_Ack comes back
    for (int port = 0; port < 4; port++)
      far[port].answer_turn_off = 1;
    far[1].hold_grant[0] = 1;
    for (int round = 0; round < 6; round++)
      for (int port = 0; port < 4; port++)
        fabric.send(memory_write(next_serial(), window_address(port, 32'(round) << 12), random_range(8, 64), 16'h0000, 1));
    for (int index = 0; index < 20; index++)
      fabric.send(memory_write(next_serial(), port_address(1, 32'(index + 8) << 12), 64, 16'h0000, 1));
    fabric.send(message(next_serial(), 3'b011, CODE_PME_TURN_OFF, 32'd0, 32'd0));
    board.expect_up(STREAM_HUB_MESSAGE, gathered_acknowledge(HUB_ID));
    wait_cycles(600);
    far[1].hold_grant[0] = 0;
    drain(6000, "broadcast");
    wait_cycles(200);
    reg_expect(REG_HUB_DISCARD_COUNT, 32'hFFFF_FFFF, 0, "discards from a broadcast");
    reg_expect(REG_HUB_BCAST_COUNT, 32'hFFFF_FFFF, 1, "broadcast count");
    reg_expect(REG_IRQ_STATUS, 32'h0000_1000, 0, "no hub interrupt from a broadcast");

    // a broadcast with port 3 disabled reaches ports 0 to 2 only
    for (int port = 0; port < 4; port++)
      far[port].answer_turn_off = 0;
    reg_write(hub_port_register(3, HUB_PORT_CTRL), 32'd0);
    fabric.send(message(next_serial(), 3'b011, 8'h50, 32'd0, 32'd0, 2));
    drain(3000, "broadcast to enabled ports");
    reg_expect(REG_HUB_BCAST_COUNT, 32'hFFFF_FFFF, 1, "second broadcast count");
    reg_expect(REG_HUB_DISCARD_COUNT, 32'hFFFF_FFFF, 0, "discards from the second broadcast");
    reg_expect(REG_IRQ_STATUS, 32'h0000_1000, 0, "no hub interrupt from the second broadcast");
  endtask

  // run 11: tp_tx_ready and fab_up_ready dropped 1 to 3 cycles at every word
  bit valid_seen [5];

  initial
    for (int port = 0; port < 5; port++)
      valid_seen[port] = 0;

  always @(posedge clk)
    for (int port = 0; port < 5; port++)
      if ((port < 4) ? tx_valid[port] === 1'b1 : fab_up_valid === 1'b1)
        valid_seen[port] = 1;

  // a valid output never waits for its ready: with ready held low, a word is still offered
  task automatic valid_before_ready();
    for (int port = 0; port < 4; port++) begin
      far[port].ready_percent = 0;
      fabric.send(memory_write(next_serial(), port_address(port, 32'h00F0_0000), 8, 16'h0000, 1));
    end
    fabric.ready_percent = 0;
    far[0].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS, 8, device_id(0), 1));
    wait_cycles(50);
    for (int port = 0; port < 5; port++)
      valid_seen[port] = 0;
    wait_cycles(400);
    for (int port = 0; port < 4; port++) begin
      if (!valid_seen[port])
        fail($sformatf("tp%0d_tx_valid stayed low for 400 cycles with a TLP to send and tp%0d_tx_ready low", port, port));
      far[port].ready_percent = 100;
    end
    if (!valid_seen[4])
      fail("fab_up_valid stayed low for 400 cycles with a TLP to send and fab_up_ready low");
    fabric.ready_percent = 100;
    drain(2000, "valid before ready");
  endtask

  task automatic test_ready_drops();
    int up_rounds;
    start_up();
    configure_all();
    valid_before_ready();
    // word 0 last: its drop holds ready low until the packet's first word is offered
    for (int port = 0; port < 4; port++)
      for (int index = 1; index <= 33; index++)
        for (int length = 1; length <= 3; length++)
          far[port].add_drop(index % 33, length);
    for (int beat = 0; beat < 9; beat++)
      for (int length = 1; length <= 3; length++) begin
        fabric.drop_beat.push_back(beat);
        fabric.drop_cycles.push_back(length);
      end
    for (int index = 0; index < 99; index++)
      for (int port = 0; port < 4; port++)
        fabric.send(memory_write(next_serial(), port_address(port, 32'(index) << 12), 64, 16'h0000, 1));
    up_rounds = 8;
    for (int index = 0; index < up_rounds; index++)
      for (int port = 0; port < 4; port++)
        far[port].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(index), 12'h000}), 64, device_id(port), 1));
    drain(20000, "ready drops");
    for (int port = 0; port < 4; port++)
      if (far[port].drops_done != 99)
        fail($sformatf("port %0d: %0d of 99 ready drops made, stopped at word %0d for %0d cycles", port,
                       far[port].drops_done, far[port].drop_word.size() > 0 ? far[port].drop_word[0] : -1,
                       far[port].drop_cycles.size() > 0 ? far[port].drop_cycles[0] : -1));
    if (fabric.drops_done != 27)
      fail($sformatf("fab_up: %0d of 27 ready drops made", fabric.drops_done));
    for (int port = 0; port < 4; port++)
      expect_clean_adapter(port, "ready drops");
  endtask

  // run 12: port 1 disabled under traffic, flushed and brought up for a new device
  task automatic owe_or_refuse(int port);
    pta_tb_entry entry;
    int group;
    // whatever is still owed to the port may be dropped, or answered UR if non-posted
    for (int index = 0; index < board.lists[port].size(); index++) begin
      entry = board.lists[port].get(index);
      if (entry.group == 0) begin
        group = board.new_group(entry.tlp.tlp_class() != CLASS_NP);
        entry.group = group;
        entry.optional = 1;
        if (entry.tlp.tlp_class() == CLASS_NP) begin
          board.expect_up(STREAM_HUB_UR, unsupported_completion(entry.tlp, HUB_ID), 1, group);
          board.expect_up(STREAM_ADAPTER_UR + port, unsupported_completion(entry.tlp, adapter_id(port)), 1, group);
        end
      end
    end
  endtask

  // Beyond what the adapter can hold, a few posted writes, completions and two-beat
  // compare-and-swap requests stay queued at the hub, so the flush finds all three
  // classes there and ten or more request beats.
  task automatic queue_for_port1(int count);
    for (int index = 0; index < count; index++) begin
      fabric.send(memory_write(next_serial(), port_address(1, 32'(index) << 12), 64, 16'h0000, 1));
      fabric.send(memory_read(next_serial(), port_address(1, 32'(index) << 12), 2));
      fabric.send(completion(next_serial(), 16'h0000, device_id(1), 1));
      for (int port = 0; port < 4; port++)
        if (port != 1)
          fabric.send(downstream_tlp(port, random_range(0, 2)));
    end
    for (int index = 0; index < 9; index++) begin
      if (index < 5) begin
        fabric.send(memory_write(next_serial(), port_address(1, 32'(index + 64) << 12), 1, 16'h0000, 1));
        fabric.send(completion(next_serial(), 16'h0000, device_id(1), 1));
      end
      fabric.send(compare_and_swap(next_serial(), port_address(1, 32'(index + 64) << 12), 8));
    end
  endtask

  task automatic bring_up_port(int port);
    quiet_check[port] = 0;
    far[port].space[0] = 16'(SPACE_P);
    far[port].space[1] = 16'(SPACE_NP);
    far[port].space[2] = 16'(SPACE_CPL);
    for (int path = 0; path < 3; path++)
      far[port].hold_grant[path] = 0;
    configure_adapter(port);
    reg_write(hub_port_register(port, HUB_PORT_CTRL), 32'd1);
    for (int index = 0; index < 6; index++) begin
      fabric.send(downstream_tlp(port, index % 5));
      far[port].queue_tlp(upstream_tlp(port, index % 3));
    end
    drain(4000, "flush, new device");
    no_unwritten_dllp(port, "flush, new device");
  endtask

  // Port 0's far side holds its grants, so reads beyond the adapter's credits wait in its
  // tracker, and the adapter answers them UR with its own completer ID when disabled.
  task automatic flush_waiting_reads(int port);
    int adapter_urs;
    far[port].link_up = 0;
    for (int path = 0; path < 3; path++)
      far[port].hold_grant[path] = 1;
    for (int index = 0; index < SPACE_NP / 2 + 4; index++)
      fabric.send(memory_read(next_serial(), port_address(port, 32'(index) << 12), 1));
    wait_cycles(600);
    owe_or_refuse(port);
    adapter_urs = board.arrived_up[STREAM_ADAPTER_UR + port];
    port_changing[port] = 1;
    reg_write(hub_port_register(port, HUB_PORT_CTRL), 32'd0);
    reg_write(adapter_register(port, AD_CTRL), 32'd0);
    port_changing[port] = 0;
    reg_poll(adapter_register(port, AD_STATUS), 32'h1, 32'h1, 40, "adapter flushed with reads waiting");
    wait_cycles(300);
    if (board.arrived_up[STREAM_ADAPTER_UR + port] == adapter_urs)
      fail($sformatf("adapter %0d answered none of the reads waiting in its tracker", port));
    reg_expect(adapter_register(port, AD_FLUSH_UR_COUNT), 32'hFFFF_FFFF,
               32'(board.arrived_up[STREAM_ADAPTER_UR + port] - adapter_urs), "reads answered UR by the adapter");
    void'(board.close_discards());
    board.drop_optional();
    bring_up_port(port);
    expect_clean_adapter(port, "flush, reads waiting");
  endtask

  // Adapter N is disabled with its path enables left set, so its sequence numbers and
  // credits restart only through the flush. While it is disabled the hub still routes to
  // the port, and the port's queue at the hub fills to all 16 descriptors (4 posted, 8
  // requests, 4 completions, in turns) without holding fab_dn for other ports. A fifth
  // posted write then finds the posted queue full, so it holds fab_dn and a TLP for the
  // next port behind it. The adapter comes back with the port enable alone and takes
  // them all.
  task automatic flush_with_paths_kept(int port);
    pta_tb_tlp other;
    pta_tb_tlp behind;
    int neighbour;
    neighbour = (port + 1) % 4;
    for (int index = 0; index < 3; index++)
      for (int kind = 0; kind < 3; kind++) begin
        fabric.send(downstream_tlp(port, kind));
        far[port].queue_tlp(upstream_tlp(port, kind));
      end
    drain(3000, "flush with paths kept, before");
    far[port].link_up = 0;
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000E);
    reg_poll(adapter_register(port, AD_STATUS), 32'h1, 32'h1, 40, "adapter flushed with its paths enabled");
    far[port].clear_records();

    for (int index = 0; index < 4; index++) begin
      fabric.send(memory_write(next_serial(), port_address(port, 32'h0030_0000 + (32'(index) << 12)), 2, 16'h0000, 1));
      fabric.send(memory_read(next_serial(), port_address(port, 32'h0031_0000 + (32'(index) << 12)), 1));
      fabric.send(memory_read(next_serial(), port_address(port, 32'h0032_0000 + (32'(index) << 12)), 1));
      fabric.send(completion(next_serial(), 16'h0000, device_id(port), 1));
    end
    other = memory_write(next_serial(), port_address(neighbour, 32'h0030_0000), 1, 16'h0000, 1);
    far[neighbour].clear_records();
    fabric.send(other);
    wait_arrivals(neighbour, 1, 300, $sformatf("a TLP for port %0d behind 16 queued for disabled adapter %0d",
                                               neighbour, port));
    if (far[port].arrivals.size() != 0)
      fail($sformatf("a TLP reached disabled adapter %0d", port));

    behind = memory_write(next_serial(), port_address(neighbour, 32'h0030_1000), 1, 16'h0000, 1);
    fabric.send(memory_write(next_serial(), port_address(port, 32'h0033_0000), 2, 16'h0000, 1));
    fabric.send(behind);
    wait_cycles(300);
    foreach (far[neighbour].arrivals[arrival])
      if (far[neighbour].arrivals[arrival].words == behind.words)
        fail($sformatf("a TLP for port %0d passed a fifth posted write for the full posted queue of port %0d",
                       neighbour, port));

    far[port].reinit(0);
    far[port].link_up = 1;
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000F);
    for (int kind = 0; kind < 3; kind++)
      far[port].queue_tlp(upstream_tlp(port, kind));
    drain(3000, "flush with paths kept, after");
    expect_clean_adapter(port, "flush with paths kept");
    no_unwritten_dllp(port, "flush with paths kept");
  endtask

  // the flush run writes no DLLP, so a port must send none
  function automatic void no_unwritten_dllp(int port, string where);
    if (far[port].dllp_received.size() != 0)
      fail($sformatf("%s: port %0d sent %0d DLLPs, none written", where, port, far[port].dllp_received.size()));
  endfunction

  // Adapter N is disabled while TLPs still stream to it on dn, so its intake is still
  // finishing TLPs as the flush begins. Every TLP of the stream is 9 or 17 dwords long,
  // the sizes whose LCRC takes longest to finish after the last beat. The writes and
  // completions that the adapter took may be sent or dropped. With reads in the stream,
  // the reads find no request credits and wait in the tracker, so that none is cut on
  // tp_tx, and each read that it took is answered UR once. Without them the flush has
  // no request to answer and clears at once. The hub keeps the rest of the stream
  // queued for the port, and the adapter, enabled again, takes it after its flush and
  // sends nothing else.
  task automatic flush_in_stream(int port, bit reads);
    int adapter_urs;
    far[port].space[CLASS_NP] = 16'd0;
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000B);
    reg_write(adapter_register(port, AD_CREDIT_NP), 32'd0);
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000F);
    far[port].restart_path(CLASS_NP);
    adapter_urs = board.arrived_up[STREAM_ADAPTER_UR + port];
    adapter_changing[port] = 1;
    for (int index = 0; index < 40; index++) begin
      fabric.send(memory_write(next_serial(), port_address(port, 32'h0040_0000 + (32'(index) << 12)),
                               5 + 8 * (index % 2), 16'h0000, 1));
      fabric.send(completion(next_serial(), 16'h0000, device_id(port), 6 + 8 * (index % 2)));
      if (reads && index % 5 == 0)
        fabric.send(memory_read(next_serial(), port_address(port, 32'h0048_0000 + (32'(index) << 12)), 1));
    end
    wait_cycles(30);
    reg_write(adapter_register(port, AD_CTRL), 32'd0);
    far[port].link_up = 0;
    reg_poll(adapter_register(port, AD_STATUS), 32'h1, 32'h1, 40, "adapter flushed in a stream");
    wait_cycles(200);
    reg_expect(adapter_register(port, AD_FLUSH_UR_COUNT), 32'hFFFF_FFFF,
               32'(board.arrived_up[STREAM_ADAPTER_UR + port] - adapter_urs),
               "reads answered UR by the adapter in a stream");

    // the hub sends the queued rest as soon as the adapter is enabled, so the far side
    // starts over first
    far[port].space[CLASS_NP] = 16'(SPACE_NP);
    far[port].reinit(0);
    reg_write(adapter_register(port, AD_CREDIT_NP), 32'(far[port].space[CLASS_NP]));
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_0001);
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000F);
    far[port].link_up = 1;
    for (int waited = 0; waited < 2000 && fabric.busy() != 0; waited++)
      @(negedge clk);
    adapter_changing[port] = 0;
    for (int index = 0; index < 6; index++) begin
      fabric.send(downstream_tlp(port, index % 5));
      far[port].queue_tlp(upstream_tlp(port, index % 3));
    end
    drain(3000, "after a flush in a stream");
    wait_cycles(300);
    no_unwritten_dllp(port, "after a flush in a stream");
    void'(board.close_discards());
    board.drop_optional();
    expect_clean_adapter(port, "flush in a stream");
  endtask

  // One more TLP of a class than the adapter and the hub's queue can hold would wait in
  // the hub's intake and be answered as unmatched once the port is disabled, so a
  // smaller tracker gets fewer rounds.
  localparam int FLUSH_ROUNDS = (WAITING_IN_TRACKER - 1 < 8) ? WAITING_IN_TRACKER - 1 : 8;

  task automatic test_flush();
    int hub_urs;
    int adapter_urs;
    int discards_before;
    int group_discards;
    logic [31:0] value;
    far[1].space[0] = 16'd18;
    far[1].space[1] = 16'd2;
    far[1].space[2] = 16'd4;
    start_up();
    configure_all();
    for (int round = 0; round < 2; round++) begin
      far[1].link_up = 0;
      for (int path = 0; path < 3; path++)
        far[1].hold_grant[path] = 1;
      queue_for_port1(FLUSH_ROUNDS);
      wait_cycles(700);
      owe_or_refuse(1);
      hub_urs = board.arrived_up[STREAM_HUB_UR];
      adapter_urs = board.arrived_up[STREAM_ADAPTER_UR + 1];
      discards_before = expected_discards;
      port_changing[1] = 1;
      reg_write(hub_port_register(1, HUB_PORT_CTRL), 32'd0);
      reg_write(adapter_register(1, AD_CTRL), 32'd0);
      if (round == 1) begin
        // enabled again at once: the adapter comes up when its flush ends
        reg_write(adapter_register(1, AD_CTRL), 32'h0000_0001);
        reg_write(adapter_register(1, AD_CTRL), 32'h0000_000F);
      end
      port_changing[1] = 0;
      fabric.send(memory_read(next_serial(), port_address(1, 32'h0001_0000), 1));
      fabric.send(memory_write(next_serial(), port_address(1, 32'h0001_0000), 1, 16'h0000, 1));
      reg_poll(hub_port_register(1, HUB_PORT_STATUS), 32'h1, 32'h1, 40, "hub port 1 flushed");
      if (round == 0) begin
        reg_poll(adapter_register(1, AD_STATUS), 32'h1, 32'h1, 40, "adapter 1 flushed");
        quiet_check[1] = 1;
      end
      wait_cycles(600);
      group_discards = board.close_discards();
      reg_expect(adapter_register(1, AD_FLUSH_UR_COUNT), 32'hFFFF_FFFF,
                 32'(board.arrived_up[STREAM_ADAPTER_UR + 1] - adapter_urs), "flushed reads answered UR by the adapter");
      reg_expect(REG_HUB_UR_COUNT, 32'hFFFF_FFFF, 32'(board.arrived_up[STREAM_HUB_UR] - hub_urs),
                 "reads answered UR by the hub");
      if (board.arrived_up[STREAM_ADAPTER_UR + 1] - adapter_urs + board.arrived_up[STREAM_HUB_UR] - hub_urs < 2)
        fail("the queued reads were not answered with UR");
      reg_read(REG_HUB_DISCARD_COUNT, value);
      if (value < 32'(expected_discards - discards_before) ||
          value > 32'(expected_discards - discards_before + group_discards))
        fail($sformatf("HUB_DISCARD_COUNT %0d, expected %0d to %0d", value, expected_discards - discards_before,
                       expected_discards - discards_before + group_discards));
      board.drop_optional();
      reg_expect(adapter_register(1, AD_STATUS), 32'h1, (round == 0) ? 32'h1 : 32'h0, "adapter 1 after its flush");
      bring_up_port(1);
      expect_clean_adapter(1, "flush, new device");
    end
    for (int port = 0; port < 4; port++)
      if (port != 1)
        expect_clean_adapter(port, "flush, other ports");
    flush_waiting_reads(0);
    for (int port = 0; port < 4; port++)
      flush_with_paths_kept(port);
    flush_in_stream(3, 1);
    flush_in_stream(2, 0);
  endtask

  // The runs below are inlined, as every task is, into the bench's one initial process,
  // whose compile time grows faster than its size. They therefore reach each register
  // access from as few places as they can: loops over registers and ports, and one
  // shared bring-up (run_with_ports_up).
  localparam logic [15:0] FAULT_COUNTERS [4] = '{AD_LCRC_ERR_COUNT, AD_LEN_ERR_COUNT, AD_SEQ_ERR_COUNT,
                                                 AD_PATH_ERR_COUNT};

  // the four receive fault counters of an adapter read 0, as expect_clean_adapter
  task automatic expect_no_faults(int port, string what);
    for (int index = 0; index < 4; index++)
      reg_expect(adapter_register(port, FAULT_COUNTERS[index]), 32'hFFFF_FFFF, 0,
                 $sformatf("%s, adapter %0d fault counter %04h", what, port, FAULT_COUNTERS[index]));
  endtask

  // writes the registers in turn, from this one place
  task automatic reg_write_list(logic [15:0] addresses [$], logic [31:0] values [$]);
    foreach (addresses[index])
      reg_write(addresses[index], values[index]);
  endtask

  // the adapter's part of the bring-up order, as configure_adapter, with its far side
  // starting over
  task automatic bring_up_adapter(int port);
    reg_write_list({adapter_register(port, AD_CREDIT_P), adapter_register(port, AD_CREDIT_NP),
                    adapter_register(port, AD_CREDIT_CPL), adapter_register(port, AD_COMPLETER_ID),
                    adapter_register(port, AD_CTRL), adapter_register(port, AD_CTRL)},
                   {32'(far[port].space[0]), 32'(far[port].space[1]), 32'(far[port].space[2]),
                    32'(adapter_id(port)), 32'h0000_0001, 32'h0000_000F});
    far[port].reinit(0);
    far[port].link_up = 1;
  endtask

  // Every adapter stopped at once while port N holds complete upstream TLPs.
  // A stopping adapter passes every complete TLP in reassembly up before it reports
  // idle, and those TLPs leave only as fast as the hub's upstream buffer of the port,
  // and so fab_up_accept, takes them, also once all four stop requests have stopped
  // the hub's fabric interfaces.
  localparam int HELD_WRITES = 14;
  localparam int STOP_POLLS = 40;

  // Two cases, then four trials. In a case fab_up_accept[0] is held low while far side N
  // (1, then 3) sends fourteen 256-byte writes: two fill the hub's posted queue of the
  // port, six the adapter's posted reassembly space, and six wait at the far side for
  // credits. CLOCK_EN = 0x10 is written with nothing on fab_dn, and the fabric admits
  // posted TLPs again once the write is done. In a trial every port carries traffic
  // both ways, the far sides sending 256-byte writes among their other TLPs, and
  // CLOCK_EN = 0x10 is written in the middle of it; after the first trial fab_up_ready
  // is low in half the cycles, so that the hub's upstream queues are fuller. Each stop
  // must end within the bound, and each restart go on where the stop left.
  task automatic test_stop_all_drain();
    int port;
    int trial;
    int arrived_before;
    int group_discards;
    logic [31:0] value;
    string what;
    group_discards = 0;
    for (int step = 0; step < 6; step++) begin
      port = 1 + 2 * step;
      trial = step - 2;
      if (step < 2) begin
        what = $sformatf("every adapter stopped, port %0d holding complete writes", port);
        arrived_before = board.arrived_up[port];
        fabric.set_accept(3'b110);
        for (int index = 0; index < HELD_WRITES; index++)
          far[port].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(256 * port + index), 12'h000}), 64,
                                           device_id(port), 1));
        wait_cycles(3000);
        if (board.arrived_up[port] != arrived_before)
          fail($sformatf("port %0d: a posted write reached fab_up while fab_up_accept[0] was low", port));
        if (far[port].tx_queue[CLASS_P].size() == 0)
          fail($sformatf("port %0d: every write left its far side, so reassembly was not full", port));
      end else begin
        what = $sformatf("every adapter stopped in traffic both ways, trial %0d", trial);
        fabric.ready_percent = (trial > 0) ? 50 : 100;
        for (int index = 0; index < 8; index++)
          for (int target = 0; target < 4; target++) begin
            fabric.send(downstream_tlp(target, random_range(0, 4)));
            if (index % 2 == 0)
              far[target].queue_tlp(memory_write(next_serial(),
                                                 ROOT_ADDRESS + 64'({32'(4096 + 64 * trial + index), 12'h000}), 64,
                                                 device_id(target), 1));
            else
              far[target].queue_tlp(upstream_tlp(target, random_range(0, 2)));
          end
        wait_cycles(random_range(150, 400));
      end

      // the stop, bounded, and the restart
      stop_gates(5'b10000, 4'b1111);
      fabric.set_accept(3'b111);
      reg_poll(REG_CLOCK_STATUS, 32'h0000_0F1F, 32'h0000_0F10, STOP_POLLS, what);
      reg_read(REG_CLOCK_STATUS, value);
      if (value[3:0] == 4'd0)
        stop_checks(5'b01111);
      wait_cycles(100);
      stop_checks(5'b00000);
      stop_gates(5'b11111, 4'b1111);
      reg_poll(REG_CLOCK_STATUS, 32'h0000_0F1F, 32'h0000_001F, 20, {what, ", then running"});
      fabric.ready_percent = 100;
      drain(8000, {what, ", then drained"});

      if (step < 2) begin
        if (board.arrived_up[port] - arrived_before != HELD_WRITES)
          fail($sformatf("port %0d: %0d of its %0d writes reached fab_up", port, board.arrived_up[port] - arrived_before,
                         HELD_WRITES));
      end else begin
        wait_cycles(100);
        group_discards = group_discards + board.close_discards();
      end
    end

    // everything runs as before the stops
    for (int target = 0; target < 4; target++)
      for (int index = 0; index < 4; index++) begin
        fabric.send(downstream_tlp(target, index));
        far[target].queue_tlp(upstream_tlp(target, index % 3));
      end
    drain(4000, "traffic after the stops");
    reg_read(REG_HUB_DISCARD_COUNT, value);
    if (value != 32'(expected_discards + group_discards))
      fail($sformatf("HUB_DISCARD_COUNT %0d, expected %0d", value, expected_discards + group_discards));
    for (int target = 0; target < 4; target++)
      expect_no_faults(target, "stop of every adapter");
  endtask

  // A port disabled and brought up again while its adapter is stopped. The
  // adapter must flush when its gate opens: the requests of the old session are
  // answered UR and never reach the new link partner, and the new session starts from
  // the enable state on both sides. The same holds for a path enable that falls and
  // rises while the gate is closed.
  localparam int STOPPED_READS = 12;
  localparam int STOPPED_IN_ADAPTER = (STOPPED_READS < WAITING_IN_TRACKER) ? STOPPED_READS : WAITING_IN_TRACKER;

  // The reads queued for a port are answered UR instead, the oldest in_adapter by its
  // adapter and the rest by the hub, and none may reach the port.
  function automatic void refuse_queued_requests(int port, int in_adapter);
    pta_tb_entry entry;
    int index;
    int seen;
    index = 0;
    seen = 0;
    while (index < board.lists[port].size()) begin
      entry = board.lists[port].get(index);
      if (entry.tlp.tlp_class() == CLASS_NP) begin
        if (seen < in_adapter)
          board.expect_up(STREAM_ADAPTER_UR + port, unsupported_completion(entry.tlp, adapter_id(port)));
        else
          board.expect_up(STREAM_HUB_UR, unsupported_completion(entry.tlp, HUB_ID));
        seen++;
        board.lists[port].remove(index);
      end else begin
        index++;
      end
    end
  endfunction

  task automatic wait_up_count(int stream, int count, int limit, string where);
    for (int waited = 0; waited < limit && board.arrived_up[stream] < count; waited++)
      @(negedge clk);
    if (board.arrived_up[stream] < count)
      fail($sformatf("%s: %0d of %0d TLPs of stream %0d reached fab_up", where, board.arrived_up[stream],
                     count, stream));
  endtask

  task automatic stop_adapter(int port, string what);
    stop_gates(5'b11111 & ~(5'd1 << port), 4'(1 << port));
    reg_poll(REG_CLOCK_STATUS, 32'h0000_0101 << port, 32'h0000_0100 << port, 20, what);
    stop_checks(5'(1 << port));
  endtask

  task automatic restart_adapter(int port, string what);
    stop_checks(5'b00000);
    stop_gates(5'b11111, 4'(1 << port));
    reg_poll(REG_CLOCK_STATUS, 32'h0000_0001 << port, 32'h0000_0001 << port, 20, what);
  endtask

  task automatic disable_stopped_port(int port);
    int adapter_urs;
    int hub_urs;
    // the old session moves sequence numbers and credits of every path both ways
    for (int index = 0; index < 3; index++) begin
      fabric.send(memory_write(next_serial(), port_address(port, 32'h0050_0000 + (32'(index) << 12)), 16, 16'h0000, 1));
      fabric.send(memory_read(next_serial(), port_address(port, 32'h0051_0000 + (32'(index) << 12)), 1));
      fabric.send(completion(next_serial(), 16'h0000, device_id(port), 4));
      far[port].queue_tlp(upstream_tlp(port, index));
    end
    drain(3000, "disable while stopped, old session");

    // the request path of the port gets no credits
    far[port].space[CLASS_NP] = 16'd0;
    reg_write_list({adapter_register(port, AD_CTRL), adapter_register(port, AD_CREDIT_NP),
                    adapter_register(port, AD_CTRL)}, {32'h0000_000B, 32'd0, 32'h0000_000F});
    far[port].restart_path(CLASS_NP);
    far[port].clear_records();
    for (int index = 0; index < STOPPED_READS; index++)
      fabric.send(config_request(next_serial(), port_bus(port), 0, 0));
    wait_cycles(600);
    if (fabric.busy() != 0)
      fail($sformatf("port %0d: fab_dn held by %0d reads", port, STOPPED_READS));
    refuse_queued_requests(port, STOPPED_IN_ADAPTER);
    adapter_urs = board.arrived_up[STREAM_ADAPTER_UR + port];
    hub_urs = board.arrived_up[STREAM_HUB_UR];

    stop_adapter(port, $sformatf("adapter %0d stopped with reads waiting", port));
    far[port].link_up = 0;
    reg_write_list({hub_port_register(port, HUB_PORT_CTRL), adapter_register(port, AD_CTRL)}, {32'd0, 32'd0});
    reg_poll(hub_port_register(port, HUB_PORT_STATUS), 32'h3, 32'h3, 40,
             $sformatf("hub port %0d flushed and stopped", port));
    wait_up_count(STREAM_HUB_UR, hub_urs + STOPPED_READS - STOPPED_IN_ADAPTER, 600,
                  "reads queued at the hub for a stopped port");

    // the bring-up order, with the far side starting over, while the gate is still closed
    far[port].space[CLASS_NP] = 16'(SPACE_NP);
    bring_up_adapter(port);
    reg_write(hub_port_register(port, HUB_PORT_CTRL), 32'd1);
    restart_adapter(port, $sformatf("adapter %0d running after a disable while stopped", port));
    wait_up_count(STREAM_ADAPTER_UR + port, adapter_urs + STOPPED_IN_ADAPTER, 2000,
                  $sformatf("reads of the old session answered UR by adapter %0d", port));
    // a request kept from the old session would leave on the grant that answers its
    // debit report, 1,024 cycles after the enable
    wait_cycles(1500);
    if (far[port].arrivals.size() != 0)
      fail($sformatf("port %0d: %0d TLPs of the old session reached the new link partner", port,
                     far[port].arrivals.size()));
    reg_expect(adapter_register(port, AD_FLUSH_UR_COUNT), 32'hFFFF_FFFF, 32'(STOPPED_IN_ADAPTER),
               "reads answered UR by an adapter disabled while stopped");
    reg_expect(REG_HUB_UR_COUNT, 32'hFFFF_FFFF, 32'(STOPPED_READS - STOPPED_IN_ADAPTER),
               "reads answered UR by the hub for a port disabled while stopped");

    // the new session, from sequence 0 and the initial credits both ways
    for (int index = 0; index < 8; index++) begin
      fabric.send(downstream_tlp(port, index % 5));
      far[port].queue_tlp(upstream_tlp(port, index % 3));
    end
    drain(4000, "new session after a disable while stopped");
    expect_no_faults(port, "new session after a disable while stopped");
    no_unwritten_dllp(port, "new session after a disable while stopped");
  endtask

  // The far side holds its posted grants, so five 256-byte writes leave the adapter
  // 22 of its 112 posted credits. The posted path is disabled and enabled again while
  // the adapter is stopped, and once it runs it must send six such writes on its
  // reloaded credits from sequence 0, and take posted TLPs from sequence 0.
  task automatic path_restart_while_stopped(int port);
    for (int index = 0; index < 3; index++)
      far[port].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(8192 + index), 12'h000}), 16,
                                       device_id(port), 1));
    drain(3000, "path restart while stopped, before");
    wait_cycles(300);
    far[port].hold_grant[CLASS_P] = 1;
    far[port].clear_records();
    for (int index = 0; index < 5; index++)
      fabric.send(memory_write(next_serial(), port_address(port, 32'h0060_0000 + (32'(index) << 12)), 64, 16'h0000, 1));
    wait_arrivals(port, 5, 1500, "path restart while stopped, writes on the first credits");
    wait_cycles(50);

    stop_adapter(port, $sformatf("adapter %0d stopped with its posted credits spent", port));
    reg_write_list({adapter_register(port, AD_CTRL), adapter_register(port, AD_CTRL)},
                   {32'h0000_000D, 32'h0000_000F});
    far[port].restart_path(CLASS_P);
    far[port].clear_records();
    restart_adapter(port, $sformatf("adapter %0d running after a posted path restart while stopped", port));

    for (int index = 0; index < SPACE_P / 18; index++)
      fabric.send(memory_write(next_serial(), port_address(port, 32'h0061_0000 + (32'(index) << 12)), 64, 16'h0000, 1));
    wait_arrivals(port, SPACE_P / 18, 1500, "writes on the posted credits reloaded while stopped");
    far[port].hold_grant[CLASS_P] = 0;
    for (int index = 0; index < 3; index++)
      far[port].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(8200 + index), 12'h000}), 16,
                                       device_id(port), 1));
    drain(4000, "posted path restarted while stopped");
    expect_no_faults(port, "posted path restarted while stopped");
  endtask

  task automatic test_disable_stopped();
    disable_stopped_port(2);
    path_restart_while_stopped(1);
    for (int port = 0; port < 4; port++)
      expect_no_faults(port, "disable while stopped, every port");
  endtask

  // A port, or one path, disabled while a packet arrives. Its receive side drops
  // every word and every TLP in reassembly uncounted, so no receive fault may be counted
  // and no receive error interrupt set.
  //
  // Far side N sends six 256-byte writes back to back, each as a packet of 64 dwords and
  // one of 5, 35.5 cycles a write. A round clears AD_CTRL to 0x0 (port and paths), 0xE
  // (the port alone) or 0xD (the posted path alone) while they arrive. Its access starts
  // at the ninth pclk edge from the round's first, and the stream a chosen number of
  // cycles after that edge. The disable reaches the adapter's logic 27 or 28 cycles
  // after the access starts, and the cycles in which it meets a write's second header,
  // its LCRC or the next write's header are the write's last four, so the rounds aim at
  // those of the second and of the third write, from four cycles early to four late.
  localparam int RECEIVING_ROUNDS = 48;
  localparam int RECEIVING_WRITES = 6;
  localparam int AIM_THIRD_WRITE_END = 23;
  localparam int AIM_SECOND_WRITE_END = 59;

  function automatic int headers_after(int port, logic [3:0] path_id, longint unsigned after);
    int count;
    count = 0;
    foreach (far[port].header_cycles[index])
      if (far[port].header_cycles[index] > after && far[port].header_paths[index] == path_id)
        count++;
    return count;
  endfunction

  task automatic disable_in_stream(int round, int port, logic [3:0] control, int delay);
    longint unsigned access_start;
    longint unsigned access_end;
    logic [31:0] counts [4];
    logic [31:0] status;
    pta_tb_entry entry;
    int path_most;
    int path_least;
    bit path_only;
    path_only = control == 4'hD;
    far[port].clear_records();

    @(posedge pclk);
    @(negedge clk);
    fork
      begin
        wait_cycles(delay);
        for (int index = 0; index < RECEIVING_WRITES; index++)
          far[port].queue_tlp(memory_write(next_serial(), ROOT_ADDRESS + 64'({32'(16 * round + index), 12'h000}), 64,
                                           device_id(port), 1));
      end
    join_none
    repeat (8)
      @(posedge pclk);
    @(negedge clk);
    reg_write(adapter_register(port, AD_CTRL), {28'd0, control});
    access_start = u_apb.access_start;
    access_end = u_apb.access_end;
    far[port].link_up = 0;
    if (!path_only)
      reg_poll(adapter_register(port, AD_STATUS), 32'h1, 32'h1, 40,
               $sformatf("adapter %0d disabled in a stream, round %0d", port, round));
    for (int waited = 0; waited < 400 && (far[port].halves.size() != 0 || far[port].out_valid); waited++)
      @(negedge clk);
    wait_cycles(100);

    // TLPs that were still in reassembly at the disable may be dropped
    for (int index = 0; index < board.lists[4].size(); index++) begin
      entry = board.lists[4].get(index);
      if (entry.stream == port && entry.sent + 100 > access_start)
        entry.optional = 1;
    end

    for (int index = 0; index < 4; index++)
      reg_read(adapter_register(port, FAULT_COUNTERS[index]), counts[index]);
    reg_read(REG_IRQ_STATUS, status);
    // with the posted path alone disabled, a posted packet whose header arrives after the
    // disable is an unknown path ID
    path_least = path_only ? headers_after(port, 4'd1, access_end) : 0;
    path_most = path_only ? headers_after(port, 4'd1, access_start) : 0;
    if (counts[0] != 0 || counts[1] != 0 || counts[2] != 0 || counts[3] < 32'(path_least) ||
        counts[3] > 32'(path_most))
      fail($sformatf("round %0d, AD_CTRL of adapter %0d cleared to %01h in a stream: %0d LCRC, %0d length, %0d sequence and %0d path errors (%0d to %0d path errors expected)",
                     round, port, control, counts[0], counts[1], counts[2], counts[3], path_least, path_most));
    if (status[8 + port] && !(path_only && counts[3] != 0))
      fail($sformatf("round %0d: IRQ_STATUS reads %04h, a receive error on port %0d, with no fault on its link", round,
                     status[15:0], port));
    if (status[8 + port])
      reg_write(REG_IRQ_STATUS, 32'h0000_0100 << port);
    board.drop_optional();

    // a clean bring-up of the adapter and its far side
    bring_up_adapter(port);
  endtask

  task automatic test_disable_receiving();
    logic [3:0] controls [3];
    int turn;
    controls = '{4'h0, 4'hE, 4'hD};
    for (int round = 0; round < RECEIVING_ROUNDS; round++) begin
      // each control in turn, and for each the nine aims in turn at both writes' ends
      turn = round / 3;
      disable_in_stream(round, round % 4, controls[round % 3],
                        ((turn % 2 == 0) ? AIM_THIRD_WRITE_END : AIM_SECOND_WRITE_END) + (2 * turn) % 9 - 4 +
                        random_range(0, 1));
    end
    for (int port_index = 0; port_index < 4; port_index++) begin
      for (int index = 0; index < 4; index++) begin
        fabric.send(downstream_tlp(port_index, index));
        far[port_index].queue_tlp(upstream_tlp(port_index, index % 3));
      end
    end
    drain(4000, "traffic after the disables");
    for (int port_index = 0; port_index < 4; port_index++)
      expect_no_faults(port_index, "after the disables in a stream");
  endtask

  // A path disabled while TLPs of its class wait complete in reassembly behind
  // fab_up_accept. The adapter drops the class's TLPs that have not begun to go up, and
  // its upstream sender goes on with the other classes.
  //
  // In each round fab_up_accept[c] is held low while far side N sends a batch of TLPs of
  // class c of two or three reassembly lines, among TLPs of the other classes, and the
  // other ports carry random traffic both ways. The batch fills the hub's upstream
  // queue of class c at port N and waits complete in reassembly. Far side N then sends
  // only TLPs of the other classes. In five rounds of six the fabric admits class c
  // again, and the access that clears path c of adapter N starts up to 40 cycles after
  // the first TLP of the batch has reached fab_up, so the path is disabled while the
  // sender is passing the rest of the batch up; in the sixth the class is still held.
  localparam int HELD_ROUNDS = 64;
  localparam int HELD_BATCH = 12;

  // a TLP of the class that takes two or three lines of reassembly, the batch fitting
  // the class's credits (a compare and swap of two dwords costs 2 of the 32 request
  // credits, the others at most 4 of 112)
  function automatic pta_tb_tlp held_class_tlp(int port, int tlp_class);
    case (tlp_class)
      CLASS_P: return memory_write(next_serial(), ROOT_ADDRESS + 64'({random32(), 12'h000}), random_range(1, 8),
                                   device_id(port), 1);
      CLASS_NP: return compare_and_swap(next_serial(), ROOT_ADDRESS + 64'({random32(), 12'h000}), 2, device_id(port));
      default: return completion(next_serial(), device_id(port), 16'h0000, random_range(2, 9));
    endcase
  endfunction

  // a TLP of another class that takes one line of reassembly: a posted write while
  // requests or completions are held, else a read or a completion
  function automatic pta_tb_tlp other_class_tlp(int port, int held_class);
    int tlp_class;
    tlp_class = (held_class != CLASS_P) ? CLASS_P : random_range(1, 2);
    case (tlp_class)
      CLASS_P: return memory_write(next_serial(), 64'(32'h8000_0000 | (random32() & 32'h0FFF_F000)), 1,
                                   device_id(port));
      CLASS_NP: return memory_read(next_serial(), ROOT_ADDRESS + 64'({random32(), 2'b00}), random_range(1, 32),
                                   device_id(port));
      default: return completion(next_serial(), device_id(port), 16'h0000, random_range(0, 1));
    endcase
  endfunction

  // waits until a TLP of the class from the stream reaches fab_up, after the fabric's
  // log entry given
  task automatic wait_class_up(int stream, int tlp_class, int from, int limit);
    for (int waited = 0; waited < limit; waited++) begin
      for (int index = from; index < fabric.up_log.size(); index++)
        if (fabric.up_log_stream[index] == stream && fabric.up_log[index].tlp_class() == tlp_class)
          return;
      @(negedge clk);
    end
  endtask

  task automatic path_disable_round(int round);
    int port;
    int held_class;
    int logged;
    logic [3:0] control;
    pta_tb_entry entry;
    port = random_range(0, 3);
    held_class = (round % 4 == 3) ? CLASS_P : 1 + round % 2;
    control = 4'hF & ~(4'd2 << held_class);

    // random traffic both ways; port N gets nothing downstream, so that no TLP of its
    // held class is on its way to the far side when the path restarts
    for (int index = 0; index < 4; index++)
      for (int other = 0; other < 4; other++)
        if (other != port) begin
          fabric.send(downstream_tlp(other, random_range(0, 4)));
          far[other].queue_tlp(upstream_tlp(other, random_range(0, 2)));
        end
    fabric.set_accept(3'b111 & ~(3'd1 << held_class));
    for (int index = 0; index < HELD_BATCH; index++) begin
      far[port].queue_tlp(held_class_tlp(port, held_class));
      if (index % 2 == 0)
        far[port].queue_tlp(other_class_tlp(port, held_class));
    end
    wait_cycles(random_range(250, 400));
    if (far[port].tx_queue[held_class].size() != 0)
      fail($sformatf("round %0d: far side %0d still holds TLPs of class %0d after the hold", round, port, held_class));
    for (int index = 0; index < 30; index++)
      far[port].queue_tlp(other_class_tlp(port, held_class));
    if (round % 6 != 5) begin
      logged = fabric.up_log.size();
      fabric.set_accept(3'b111);
      wait_class_up(port, held_class, logged, 400);
      wait_cycles(random_range(0, 40));
    end
    // what is in reassembly of the class may be dropped; the hub's queue still sends
    for (int index = 0; index < board.lists[4].size(); index++) begin
      entry = board.lists[4].get(index);
      if (entry.stream == port && entry.tlp.tlp_class() == held_class)
        entry.optional = 1;
    end
    reg_write(adapter_register(port, AD_CTRL), {28'd0, control});
    wait_cycles(50);
    fabric.set_accept(3'b111);
    drain(3000, $sformatf("round %0d, path %0d of port %0d disabled with TLPs held", round, held_class + 1, port));
    wait_cycles(100);
    board.drop_optional();
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000F);
    far[port].restart_path(held_class);
    expect_no_faults(port, $sformatf("round %0d, path disabled with TLPs held", round));
  endtask

  task automatic test_path_disable_held();
    for (int round = 0; round < HELD_ROUNDS; round++)
      path_disable_round(round);
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 4; index++) begin
        fabric.send(downstream_tlp(port, index));
        far[port].queue_tlp(upstream_tlp(port, index % 3));
      end
    drain(4000, "traffic after the path disables");
  endtask

  // A completion or request path cleared and set again while TLPs of its class wait
  // behind posted writes. In each round fab_up_accept[0] and the class's bit are low
  // while far side N sends four 256-byte writes, two of which fill the hub's posted
  // queue of the port and two wait in reassembly, and then twelve pairs of a one-dword
  // write and a one-dword TLP of the class, each of which passes its checks behind
  // waiting posted writes. The path is cleared at both ends while the pairs arrive, the
  // fabric admits every class, and the path is set again. Two more 256-byte writes then
  // fill the hub's posted queue, so that a one-dword write waits in reassembly, and a
  // one-dword TLP of the class passed behind it must reach fab_up once it has gone.
  //
  // The hazard is a clear that takes effect in the cycle in which a posted write passes
  // its checks right after a TLP of the class, once in each pair of six cycles (five and
  // a half for a read). The clear takes effect a fixed time after its access, so each
  // round starts the stream a chosen number of cycles after a pclk edge and the access
  // at the sixteenth edge after it, and the rounds step that number a cycle at a time.
  localparam int RESET_ROUNDS = 40;
  localparam int RESET_CPL_ROUNDS = 24;
  localparam int RESET_PAIRS = 12;
  localparam int RESET_FIRST_DELAY = 7;
  localparam int RESET_BOUND = 600;

  function automatic pta_tb_tlp one_dword_tlp(int port, int tlp_class);
    logic [63:0] address;
    address = 64'(32'h8000_0000 | (random32() & 32'h0FFF_FFFC));
    case (tlp_class)
      CLASS_P: return memory_write(next_serial(), address, 1, device_id(port));
      CLASS_NP: return memory_read(next_serial(), address, 1, device_id(port));
      default: return completion(next_serial(), device_id(port), 16'h0000, 1);
    endcase
  endfunction

  function automatic pta_tb_tlp full_write(int port);
    return memory_write(next_serial(), ROOT_ADDRESS + 64'({random32(), 12'h000}), 64, device_id(port), 1);
  endfunction

  function automatic bit reached_up(pta_tb_tlp tlp, int from);
    for (int index = from; index < fabric.up_log.size(); index++)
      if (tlp.same_as(fabric.up_log[index]))
        return 1;
    return 0;
  endfunction

  task automatic path_reset_round(int round, int port, int tlp_class, int delay);
    logic [31:0] counts [4];
    logic [31:0] status;
    longint unsigned access_start;
    longint unsigned access_end;
    pta_tb_entry entry;
    pta_tb_tlp later;
    int logged;
    int path_least;
    int path_most;
    string kind;
    string what;
    what = $sformatf("round %0d, path %0d of port %0d cleared and set again", round, tlp_class + 1, port);

    // posted credits of the port's last round back
    for (int waited = 0; waited < 2000 && far[port].tx_limit[CLASS_P] - far[port].tx_debit[CLASS_P] !=
                                          far[port].initial_credit[CLASS_P]; waited++)
      @(negedge clk);
    far[port].clear_records();
    fabric.set_accept(3'b110 & ~(3'd1 << tlp_class));

    // stream and clear
    @(posedge pclk);
    @(negedge clk);
    fork
      begin
        wait_cycles(delay);
        for (int index = 0; index < 4; index++)
          far[port].queue_tlp(full_write(port));
        for (int waited = 0; waited < 400 && far[port].tx_queue[CLASS_P].size() != 0; waited++)
          @(negedge clk);
        for (int index = 0; index < RESET_PAIRS; index++) begin
          far[port].queue_tlp(one_dword_tlp(port, CLASS_P));
          far[port].queue_tlp(one_dword_tlp(port, tlp_class));
        end
        far[port].tx_turn = CLASS_P;
      end
    join_none
    repeat (15)
      @(posedge pclk);
    @(negedge clk);
    reg_write(adapter_register(port, AD_CTRL), {28'd0, 4'hF & ~(4'd2 << tlp_class)});
    access_start = u_apb.access_start;
    access_end = u_apb.access_end;
    far[port].tx_queue[tlp_class].clear();
    wait_sent(port, 400);

    // the class's TLPs in reassembly are dropped with the path
    for (int index = 0; index < board.lists[4].size(); index++) begin
      entry = board.lists[4].get(index);
      if (entry.stream == port && entry.tlp.tlp_class() == tlp_class)
        entry.optional = 1;
    end
    fabric.set_accept(3'b111);
    wait_cycles(random_range(300, 400));
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000F);
    far[port].restart_path(tlp_class);
    drain(3000, what);
    board.drop_optional();

    // packets of the class taken after the clear are unknown path IDs
    for (int index = 0; index < 4; index++)
      reg_read(adapter_register(port, FAULT_COUNTERS[index]), counts[index]);
    path_least = headers_after(port, 4'(tlp_class + 1), access_end);
    path_most = headers_after(port, 4'(tlp_class + 1), access_start);
    if (counts[0] != 0 || counts[1] != 0 || counts[2] != 0 || counts[3] < 32'(path_least) ||
        counts[3] > 32'(path_most))
      fail($sformatf("%s: %0d LCRC, %0d length, %0d sequence and %0d path errors (%0d to %0d path errors expected)",
                     what, counts[0], counts[1], counts[2], counts[3], path_least, path_most));
    reg_read(REG_IRQ_STATUS, status);
    if (status[8 + port])
      reg_write(REG_IRQ_STATUS, 32'h0000_0100 << port);

    // a TLP of the class behind a write waiting in reassembly
    logged = fabric.up_log.size();
    fabric.set_accept(3'b110);
    far[port].queue_tlp(full_write(port));
    far[port].queue_tlp(full_write(port));
    far[port].queue_tlp(one_dword_tlp(port, CLASS_P));
    wait_cycles(150);
    later = one_dword_tlp(port, tlp_class);
    far[port].queue_tlp(later);
    wait_cycles(150);
    fabric.set_accept(3'b111);
    for (int waited = 0; waited < RESET_BOUND && !reached_up(later, logged); waited++)
      @(negedge clk);
    if (!reached_up(later, logged)) begin
      kind = "read";
      if (tlp_class == CLASS_CPL)
        kind = "completion";
      fail($sformatf("%s: a %s sent after the path was set again did not reach fab_up within %0d cycles of fab_up_accept[0] rising (serial %0d)",
                     what, kind, RESET_BOUND, later.serial));
      return;
    end
    drain(2000, what);
  endtask

  task automatic test_cpl_after_path_reset();
    int turn;
    for (int round = 0; round < RESET_ROUNDS && errors == 0; round++) begin
      turn = (round < RESET_CPL_ROUNDS) ? round : round - RESET_CPL_ROUNDS;
      path_reset_round(round, round % 4, (round < RESET_CPL_ROUNDS) ? CLASS_CPL : CLASS_NP, RESET_FIRST_DELAY + turn);
    end
    if (errors != 0)
      return;
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 4; index++) begin
        fabric.send(downstream_tlp(port, index));
        far[port].queue_tlp(upstream_tlp(port, index % 3));
      end
    drain(4000, "traffic after the path resets");
    for (int port = 0; port < 4; port++)
      expect_no_faults(port, "after the path resets");
  endtask

  // A path cleared while a TLP of it is unfinished, and the adapter then stopped. Far
  // side N sends the first packet of a 256-byte write on path 1, or of a 256-byte
  // completion on path 3, and the second is lost on the link. AD_CTRL of adapter N clears
  // the path 30 cycles after the packet was taken, the other paths carry traffic both
  // ways, and CLOCK_EN[N] is cleared 50 to 400 cycles later. The cleared path keeps no
  // TLP open, so the stop must end within the bound of every single-adapter stop, and
  // the adapter must run on once the path is set again at both ends.
  localparam int STOP_DISABLE_ROUNDS = 8;

  task automatic stop_after_disable_round(int round, int port, int tlp_class);
    pta_tb_tlp cut;
    int sent_before;
    int other;
    string what;
    what = $sformatf("round %0d, adapter %0d stopping with path %0d cleared in a TLP", round, port, tlp_class + 1);

    // traffic both ways, then quiet
    for (int index = 0; index < 6; index++) begin
      fabric.send(downstream_tlp(port, index % 3));
      far[port].queue_tlp(upstream_tlp(port, index % 3));
    end
    drain(4000, what);
    wait_cycles(50);

    // the first packet alone, then the clear
    if (tlp_class == CLASS_P)
      cut = full_write(port);
    else
      cut = completion(next_serial(), device_id(port), 16'h0000, 64);
    cut.inject = INJECT_LOSE_SECOND;
    sent_before = far[port].sent_tlps;
    far[port].queue_tlp(cut);
    for (int waited = 0; waited < 400 && far[port].sent_tlps == sent_before; waited++)
      @(negedge clk);
    wait_cycles(30);
    reg_write(adapter_register(port, AD_CTRL), {28'd0, 4'hF & ~(4'd2 << tlp_class)});

    // the other paths, then the stop
    for (int index = 0; index < 6; index++) begin
      other = (tlp_class + 1 + index % 2) % 3;
      fabric.send(downstream_tlp(port, other));
      far[port].queue_tlp(upstream_tlp(port, other));
    end
    wait_cycles(random_range(50, 400));
    stop_adapter(port, what);
    if (errors != 0)
      return;
    wait_cycles(100);

    // back with the path set again at both ends
    restart_adapter(port, {what, ", then running"});
    reg_write(adapter_register(port, AD_CTRL), 32'h0000_000F);
    far[port].restart_path(tlp_class);
    for (int index = 0; index < 6; index++) begin
      fabric.send(downstream_tlp(port, index % 3));
      far[port].queue_tlp(upstream_tlp(port, index % 3));
    end
    drain(4000, {what, ", then running"});
    wait_cycles(100);
    void'(board.close_discards());
    expect_no_faults(port, what);
  endtask

  task automatic test_stop_after_path_disable();
    for (int round = 0; round < STOP_DISABLE_ROUNDS && errors == 0; round++)
      stop_after_disable_round(round, round % 4, ((round + round / 4) % 2 == 0) ? CLASS_P : CLASS_CPL);
  endtask

  task automatic run_with_ports_up(string name);
    start_up();
    configure_all();
    case (name)
      "stop_all_drain": test_stop_all_drain();
      "disable_stopped": test_disable_stopped();
      "disable_receiving": test_disable_receiving();
      "cpl_after_path_reset": test_cpl_after_path_reset();
      "stop_after_path_disable": test_stop_after_path_disable();
      default: test_path_disable_held();
    endcase
  endtask

  // sequencer
  initial begin
    int seed;
    mirror_reset();
    for (int port = 0; port < 4; port++)
      far[port] = new(port);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    final_rules = $test$plusargs("rev=final");
    random_seed(seed);
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "errors": test_errors();
      "starve": test_starve();
      "reset_traffic": test_reset_traffic();
      "reset_apb": test_reset_apb();
      "stop": test_stop();
      "dllp": test_dllp();
      "broadcast": test_broadcast();
      "ready_drops": test_ready_drops();
      "flush": test_flush();
      "stop_all_drain", "disable_stopped", "disable_receiving", "path_disable_held", "cpl_after_path_reset",
      "stop_after_path_disable": run_with_ports_up(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
