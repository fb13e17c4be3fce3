package pta_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [31:0] dword_t;

  // traffic classes, also the order of fab_up_accept bits
  localparam int CLASS_P = 0;
  localparam int CLASS_NP = 1;
  localparam int CLASS_CPL = 2;

  // transport paths
  localparam logic [3:0] PATH_PAD = 4'd0;
  localparam logic [3:0] PATH_GRANT = 4'd4;
  localparam logic [3:0] PATH_DLLP = 4'd5;
  localparam logic [3:0] PATH_DEBIT = 4'd6;

  // reassembly space of an adapter, in 16-byte lines
  localparam int SPACE_P = 112;
  localparam int SPACE_NP = 32;
  localparam int SPACE_CPL = 112;

  localparam int DEBIT_REPORT_CYCLES = 1024;
  localparam int RESET_MIN_CYCLES = 48;
  localparam int PRESET_MIN_CYCLES = 4;

  // ordering streams on the upstream side
  localparam int STREAM_HUB_UR = 4;
  localparam int STREAM_ADAPTER_UR = 5;
  localparam int STREAM_HUB_MESSAGE = 9;
  localparam int STREAM_COUNT = 10;

  // error injection on a TLP sent by a far side
  localparam int INJECT_NONE = 0;
  localparam int INJECT_LCRC = 1;
  localparam int INJECT_LENGTH = 2;
  localparam int INJECT_SKIP = 3;
  localparam int INJECT_REPEAT = 4;
  localparam int INJECT_LOSE = 5;
  localparam int INJECT_MARKER = 6;
  localparam int INJECT_LOSE_SECOND = 7;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CLOCK_EN = 16'h0004;
  localparam logic [15:0] REG_CLOCK_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] REG_HUB_COMPLETER_ID = 16'h0018;
  localparam logic [15:0] REG_HUB_UR_COUNT = 16'h0020;
  localparam logic [15:0] REG_HUB_DISCARD_COUNT = 16'h0024;
  localparam logic [15:0] REG_HUB_BCAST_COUNT = 16'h0028;

  localparam logic [15:0] HUB_PORT_CTRL = 16'h0000;
  localparam logic [15:0] HUB_PORT_STATUS = 16'h0004;
  localparam logic [15:0] HUB_MEM_BASE_LO = 16'h0008;
  localparam logic [15:0] HUB_MEM_BASE_HI = 16'h000C;
  localparam logic [15:0] HUB_MEM_LIMIT_LO = 16'h0010;
  localparam logic [15:0] HUB_MEM_LIMIT_HI = 16'h0014;
  localparam logic [15:0] HUB_IO_BASE = 16'h0018;
  localparam logic [15:0] HUB_IO_LIMIT = 16'h001C;
  localparam logic [15:0] HUB_BUS = 16'h0020;

  localparam logic [15:0] AD_CTRL = 16'h0000;
  localparam logic [15:0] AD_STATUS = 16'h0004;
  localparam logic [15:0] AD_CREDIT_P = 16'h0008;
  localparam logic [15:0] AD_CREDIT_NP = 16'h000C;
  localparam logic [15:0] AD_CREDIT_CPL = 16'h0010;
  localparam logic [15:0] AD_COMPLETER_ID = 16'h0014;
  localparam logic [15:0] AD_TLP_TX_COUNT = 16'h0020;
  localparam logic [15:0] AD_TLP_RX_COUNT = 16'h0024;
  localparam logic [15:0] AD_LCRC_ERR_COUNT = 16'h0028;
  localparam logic [15:0] AD_LEN_ERR_COUNT = 16'h002C;
  localparam logic [15:0] AD_SEQ_ERR_COUNT = 16'h0030;
  localparam logic [15:0] AD_PATH_ERR_COUNT = 16'h0034;
  localparam logic [15:0] AD_FLUSH_UR_COUNT = 16'h0038;
  localparam logic [15:0] AD_RESYNC_COUNT = 16'h003C;
  localparam logic [15:0] AD_DLLP_TX = 16'h0040;
  localparam logic [15:0] AD_DLLP_RX = 16'h0048;
  localparam logic [15:0] AD_DLLP_RX_STATUS = 16'h004C;
  localparam logic [15:0] AD_DLLP_RX_OVERFLOW = 16'h0050;

  localparam logic [31:0] ID_VALUE = 32'h5054_4101;

  function automatic logic [15:0] hub_port_register(int port, logic [15:0] offset);
    return 16'h0100 + 16'(port * 16'h0040) + offset;
  endfunction

  function automatic logic [15:0] adapter_register(int port, logic [15:0] offset);
    return 16'h1000 + 16'(port * 16'h0100) + offset;
  endfunction

  // run bookkeeping
  longint unsigned cycle = 0;
  int errors = 0;
  bit observe = 0;
  bit trace = 0;
  bit final_rules = 0;
  int expected_discards = 0;
  string test_name = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // xorshift stream, identical in every simulator
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ {32'(seed), 32'(seed) * 32'h9E37_79B9};
    if (random_state == 64'd0)
      random_state = 64'd1;
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  function automatic dword_t data_word(int serial, int index);
    logic [31:0] value;
    value = 32'(serial) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA6B + 32'h1234_5678;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

  // lcrc: crc-32 of 0x04C11DB7, msb first, inverted
  function automatic logic [31:0] crc_step(logic [31:0] crc, dword_t data);
    logic feedback;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ data[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // tlp header fields
  function automatic logic [2:0] header_fmt(dword_t dw0);
    return dw0[31:29];
  endfunction

  function automatic logic [4:0] header_type(dword_t dw0);
    return dw0[28:24];
  endfunction

  function automatic int header_dwords(dword_t dw0);
    return dw0[29] ? 4 : 3;
  endfunction

  function automatic int payload_dwords(dword_t dw0);
    if (!dw0[30])
      return 0;
    return (dw0[9:0] == 10'd0) ? 1024 : int'(dw0[9:0]);
  endfunction

  function automatic int tlp_dwords(dword_t dw0);
    return header_dwords(dw0) + payload_dwords(dw0);
  endfunction

  function automatic bit is_completion(dword_t dw0);
    return dw0[28:25] == 4'b0101;
  endfunction

  function automatic bit is_message(dword_t dw0);
    return dw0[28:27] == 2'b10;
  endfunction

  function automatic int header_class(dword_t dw0);
    if (is_completion(dw0))
      return CLASS_CPL;
    if (is_message(dw0))
      return CLASS_P;
    if (dw0[28:24] == 5'b00000 && dw0[30])
      return CLASS_P;
    return CLASS_NP;
  endfunction

  function automatic dword_t header_dw0(logic [2:0] fmt, logic [4:0] tlp_type, logic [2:0] traffic_class,
                                        logic [1:0] attributes, int length);
    return {fmt, tlp_type, 1'b0, traffic_class, 4'b0000, 2'b00, attributes, 2'b00, 10'(length)};
  endfunction

  class pta_tb_tlp;
    dword_t words[$];
    dword_t mask[$];
    int serial;
    int inject;
    int cut;
    bit absorbed;
    longint unsigned cycle_in;

    function new(int serial_number = 0);
      serial = serial_number;
      inject = INJECT_NONE;
      cut = 0;
      absorbed = 0;
      cycle_in = 0;
    endfunction

    function int tlp_class();
      return header_class(words[0]);
    endfunction

    function int cost();
      return (words.size() * 4 + 4 + 15) / 16;
    endfunction

    function logic [31:0] lcrc();
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      foreach (words[index])
        crc = crc_step(crc, words[index]);
      return ~crc;
    endfunction

    function logic [15:0] requester_id();
      return is_completion(words[0]) ? words[2][31:16] : words[1][31:16];
    endfunction

    function logic [7:0] tag();
      return is_completion(words[0]) ? words[2][15:8] : words[1][15:8];
    endfunction

    function bit same_as(pta_tb_tlp other);
      dword_t select;
      if (other.words.size() != words.size())
        return 0;
      foreach (words[index]) begin
        select = (index < mask.size()) ? mask[index] : 32'hFFFF_FFFF;
        if (((words[index] ^ other.words[index]) & select) != 32'd0)
          return 0;
      end
      return 1;
    endfunction

    function string describe();
      string text;
      text = $sformatf("serial %0d class %0d dwords %0d:", serial, tlp_class(), words.size());
      for (int index = 0; index < words.size() && index < 5; index++)
        text = {text, $sformatf(" %08h", words[index])};
      return text;
    endfunction
  endclass

  // a simulator in use loses elements of a queue that sits in an array inside a class, so such
  // queues are wrapped in these classes and changed only through their methods
  class pta_tb_tlp_queue;
    pta_tb_tlp items[$];

    function void push(pta_tb_tlp item);
      items.push_back(item);
    endfunction

    function pta_tb_tlp pop();
      pta_tb_tlp item;
      item = items.pop_front();
      return item;
    endfunction

    function pta_tb_tlp get(int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class pta_tb_dword_queue;
    dword_t items[$];

    function void push(dword_t item);
      items.push_back(item);
    endfunction

    function dword_t get(int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // tlp builders; the serial number is folded into fields that the hub does not route on
  function automatic void add_payload(pta_tb_tlp tlp, int length);
    for (int index = 0; index < length; index++)
      tlp.words.push_back(index == 0 ? dword_t'(tlp.serial) : data_word(tlp.serial, index));
  endfunction

  function automatic pta_tb_tlp memory_write(int serial, logic [63:0] address, int length,
                                              logic [15:0] requester = 16'h0000, bit long_header = 0);
    pta_tb_tlp tlp;
    bit four;
    tlp = new(serial);
    four = long_header || (address[63:32] != 32'd0);
    tlp.words.push_back(header_dw0(four ? 3'b011 : 3'b010, 5'b00000, 3'd0, 2'b00, length));
    tlp.words.push_back({requester, 8'(serial), 4'hF, (length == 1) ? 4'h0 : 4'hF});
    if (four)
      tlp.words.push_back(address[63:32]);
    tlp.words.push_back({address[31:2], 2'b00});
    add_payload(tlp, length);
    return tlp;
  endfunction

  function automatic pta_tb_tlp memory_read(int serial, logic [63:0] address, int length,
                                             logic [15:0] requester = 16'h0000);
    pta_tb_tlp tlp;
    bit four;
    tlp = new(serial);
    four = address[63:32] != 32'd0;
    tlp.words.push_back(header_dw0(four ? 3'b001 : 3'b000, 5'b00000, 3'd0, 2'b00, length));
    tlp.words.push_back({requester, 8'(serial), 4'hF, (length == 1) ? 4'h0 : 4'hF});
    if (four)
      tlp.words.push_back(address[63:32]);
    tlp.words.push_back({address[31:12], 10'(serial >> 8), 2'b00});
    return tlp;
  endfunction

  // compare and swap, 4-dword header; eight operand dwords make it two beats long
  function automatic pta_tb_tlp compare_and_swap(int serial, logic [63:0] address, int length,
                                                  logic [15:0] requester = 16'h0000);
    pta_tb_tlp tlp;
    tlp = new(serial);
    tlp.words.push_back(header_dw0(3'b011, 5'b01110, 3'd0, 2'b00, length));
    tlp.words.push_back({requester, 8'(serial), 8'h00});
    tlp.words.push_back(address[63:32]);
    tlp.words.push_back({address[31:3], 3'b000});
    add_payload(tlp, length);
    return tlp;
  endfunction

  function automatic pta_tb_tlp io_request(int serial, logic [31:0] address, bit write,
                                            logic [15:0] requester = 16'h0000);
    pta_tb_tlp tlp;
    tlp = new(serial);
    tlp.words.push_back(header_dw0(write ? 3'b010 : 3'b000, 5'b00010, 3'd0, 2'b00, 1));
    tlp.words.push_back({requester, 8'(serial), 8'h0F});
    tlp.words.push_back({address[31:12], 10'(serial >> 8), 2'b00});
    if (write)
      add_payload(tlp, 1);
    return tlp;
  endfunction

  function automatic pta_tb_tlp config_request(int serial, logic [7:0] bus, bit type1, bit write,
                                                logic [15:0] requester = 16'h0000);
    pta_tb_tlp tlp;
    tlp = new(serial);
    tlp.words.push_back(header_dw0(write ? 3'b010 : 3'b000, type1 ? 5'b00101 : 5'b00100, 3'd0, 2'b00, 1));
    tlp.words.push_back({requester, 8'(serial), 8'h0F});
    tlp.words.push_back({bus, 8'(serial >> 8), 4'h0, 4'(serial >> 16), 6'(serial), 2'b00});
    if (write)
      add_payload(tlp, 1);
    return tlp;
  endfunction

  function automatic pta_tb_tlp completion(int serial, logic [15:0] completer, logic [15:0] requester,
                                            int length, logic [2:0] status = 3'b000);
    pta_tb_tlp tlp;
    tlp = new(serial);
    tlp.words.push_back(header_dw0((length > 0) ? 3'b010 : 3'b000, 5'b01010, 3'd0, 2'b00, length));
    tlp.words.push_back({completer, status, 1'b0, (length > 0) ? 12'(length * 4) : 12'(serial >> 8)});
    tlp.words.push_back({requester, 8'(serial), 1'b0, 7'(serial >> 20)});
    add_payload(tlp, length);
    return tlp;
  endfunction

  // routing field: 001 address, 010 id, 011 broadcast, 101 gathered to the root
  function automatic pta_tb_tlp message(int serial, logic [2:0] routing, logic [7:0] code,
                                         logic [31:0] third, logic [31:0] fourth, int length = 0,
                                         logic [15:0] requester = 16'h0000);
    pta_tb_tlp tlp;
    tlp = new(serial);
    tlp.words.push_back(header_dw0((length > 0) ? 3'b011 : 3'b001, {2'b10, routing}, 3'd0, 2'b00, length));
    tlp.words.push_back({requester, 8'(serial), code});
    tlp.words.push_back(third);
    tlp.words.push_back(fourth);
    add_payload(tlp, length);
    return tlp;
  endfunction

  localparam logic [7:0] CODE_PME_TURN_OFF = 8'h19;
  localparam logic [7:0] CODE_PME_TO_ACK = 8'h1B;

  // completion expected for a request that is answered Unsupported Request
  function automatic pta_tb_tlp unsupported_completion(pta_tb_tlp request, logic [15:0] completer);
    pta_tb_tlp tlp;
    dword_t dw0;
    dw0 = request.words[0];
    tlp = new(request.serial);
    tlp.words.push_back({3'b000, 5'b01010, dw0[23:18], 2'b00, 2'b00, dw0[13:12], 2'b00, 10'd0});
    tlp.words.push_back({completer, 3'b001, 1'b0, 12'd4});
    tlp.words.push_back({request.words[1][31:16], request.words[1][15:8], 8'h00});
    return tlp;
  endfunction

  function automatic pta_tb_tlp gathered_acknowledge(logic [15:0] completer);
    pta_tb_tlp tlp;
    tlp = new(0);
    tlp.words.push_back(32'h3500_0000);
    tlp.words.push_back({completer, 8'h00, CODE_PME_TO_ACK});
    tlp.words.push_back(32'd0);
    tlp.words.push_back(32'd0);
    return tlp;
  endfunction

  // software's view of the configuration in force
  bit hub_port_enable[4];
  bit adapter_port_enable[4];
  bit clock_enable[5];
  logic [43:0] mem_base[4];
  logic [43:0] mem_limit[4];
  logic [19:0] io_base[4];
  logic [19:0] io_limit[4];
  logic [7:0] bus_secondary[4];
  logic [7:0] bus_subordinate[4];
  logic [15:0] hub_completer_id = 16'h0000;
  logic [15:0] adapter_completer_id[4];
  // ports whose routing is changing: a tlp to them may take either outcome
  bit port_changing[4];
  // ports being taken down, adapter first: a tlp to them may be dropped by either flush,
  // and a request answered UR by the adapter or the hub
  bit adapter_changing[4];

  function automatic void mirror_reset();
    hub_completer_id = 16'h0000;
    for (int port = 0; port < 4; port++) begin
      hub_port_enable[port] = 0;
      adapter_port_enable[port] = 0;
      mem_base[port] = '0;
      mem_limit[port] = '0;
      io_base[port] = '0;
      io_limit[port] = '0;
      bus_secondary[port] = '0;
      bus_subordinate[port] = '0;
      adapter_completer_id[port] = '0;
      port_changing[port] = 0;
      adapter_changing[port] = 0;
    end
    for (int gate = 0; gate < 5; gate++)
      clock_enable[gate] = 1;
  endfunction

  function automatic void mirror_write(logic [15:0] address, logic [31:0] data);
    int port;
    logic [15:0] offset;
    if (address == REG_CLOCK_EN) begin
      for (int gate = 0; gate < 5; gate++)
        clock_enable[gate] = data[gate];
    end else if (address == REG_HUB_COMPLETER_ID) begin
      hub_completer_id = data[15:0];
    end else if (address >= 16'h0100 && address < 16'h0200) begin
      port = int'(address[7:6]);
      offset = (address - 16'h0100) & 16'h003F;
      case (offset)
        HUB_PORT_CTRL: hub_port_enable[port] = data[0];
        HUB_MEM_BASE_LO: mem_base[port][11:0] = data[31:20];
        HUB_MEM_BASE_HI: mem_base[port][43:12] = data;
        HUB_MEM_LIMIT_LO: mem_limit[port][11:0] = data[31:20];
        HUB_MEM_LIMIT_HI: mem_limit[port][43:12] = data;
        HUB_IO_BASE: io_base[port] = data[31:12];
        HUB_IO_LIMIT: io_limit[port] = data[31:12];
        HUB_BUS: begin
          bus_secondary[port] = data[7:0];
          bus_subordinate[port] = data[15:8];
        end
        default: ;
      endcase
    end else if (address >= 16'h1000 && address < 16'h1400) begin
      port = int'(address[9:8]);
      offset = (address - 16'h1000) & 16'h00FF;
      case (offset)
        AD_CTRL: adapter_port_enable[port] = data[0];
        AD_COMPLETER_ID: adapter_completer_id[port] = data[15:0];
        default: ;
      endcase
    end
  endfunction

  // downstream routing reference
  localparam int ROUTE_PORT = 0;
  localparam int ROUTE_BROADCAST = 1;
  localparam int ROUTE_UR = 2;
  localparam int ROUTE_DISCARD = 3;

  function automatic bit port_routable(int port);
    return hub_port_enable[port] && clock_enable[port];
  endfunction

  // view 0: the configuration in force; 1: changing ports taken as routable; 2: as not routable
  function automatic bit port_in_view(int port, int view);
    if (view == 1 && port_changing[port])
      return 1;
    if (view == 2 && port_changing[port])
      return 0;
    return port_routable(port);
  endfunction

  function automatic int route(pta_tb_tlp tlp, output int port, input int view = 0);
    dword_t dw0;
    logic [4:0] tlp_type;
    logic [63:0] address;
    logic [7:0] bus;
    int kind;
    dw0 = tlp.words[0];
    tlp_type = header_type(dw0);
    port = -1;
    kind = 0;
    address = '0;
    bus = '0;
    if (is_completion(dw0)) begin
      kind = 3;
      bus = tlp.words[2][31:24];
    end else if (is_message(dw0)) begin
      case (tlp_type[2:0])
        3'b001: begin
          kind = 1;
          address = {tlp.words[2], tlp.words[3][31:2], 2'b00};
        end
        3'b010: begin
          kind = 3;
          bus = tlp.words[2][31:24];
        end
        3'b011: kind = 4;
        default: kind = 0;
      endcase
    end else if (tlp_type == 5'b00010) begin
      kind = 2;
      address = {32'd0, tlp.words[2][31:2], 2'b00};
    end else if (tlp_type[4:1] == 4'b0010) begin
      kind = 3;
      bus = tlp.words[2][31:24];
    end else begin
      kind = 1;
      address = header_dwords(dw0) == 4 ? {tlp.words[2], tlp.words[3][31:2], 2'b00}
                                        : {32'd0, tlp.words[2][31:2], 2'b00};
    end
    if (kind == 4)
      return ROUTE_BROADCAST;
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (port < 0 && port_in_view(candidate, view)) begin
        if (kind == 1 && address[63:20] >= mem_base[candidate] && address[63:20] <= mem_limit[candidate])
          port = candidate;
        if (kind == 2 && address[31:12] >= io_base[candidate] && address[31:12] <= io_limit[candidate])
          port = candidate;
        if (kind == 3 && bus >= bus_secondary[candidate] && bus <= bus_subordinate[candidate])
          port = candidate;
      end
    end
    if (port >= 0)
      return ROUTE_PORT;
    return header_class(dw0) == CLASS_NP ? ROUTE_UR : ROUTE_DISCARD;
  endfunction

  // passing rules of the interface specification: nothing passes a posted TLP, no TLP
  // passes one of its own class, NP and Cpl may pass each other; the final revision's
  // exceptions apply at the adapter's transmit side only
  function automatic bit may_pass(pta_tb_tlp later, pta_tb_tlp older, bit adapter_transmit);
    bit relaxed;
    bit id_based;
    logic [15:0] later_id;
    if (older.tlp_class() != CLASS_P)
      return later.tlp_class() != older.tlp_class();
    if (!final_rules || !adapter_transmit)
      return 0;
    relaxed = later.words[0][13];
    id_based = later.words[0][18];
    later_id = later.words[1][31:16];
    case (later.tlp_class())
      CLASS_P: return relaxed || (id_based && later_id != older.words[1][31:16]);
      CLASS_NP: return id_based && later_id != older.words[1][31:16];
      default: return relaxed || (id_based && later_id != older.words[1][31:16]);
    endcase
  endfunction

  class pta_tb_entry;
    pta_tb_tlp tlp;
    int stream;
    bit optional;
    int group;
    bit overtaken;
    longint unsigned sent;
  endclass

  class pta_tb_entry_queue;
    pta_tb_entry items[$];

    function void push(pta_tb_entry item);
      items.push_back(item);
    endfunction

    function pta_tb_entry get(int index);
      return items[index];
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // scoreboard: every tlp is expected at exactly one place, or at one of a group of places;
  // list 0 to 3 are the ports, list 4 is fab_up
  class pta_tb_board;
    pta_tb_entry_queue lists[5];
    bit group_resolved[int];
    bit group_discard[int];
    int group_count;
    int arrived_down[4];
    int arrived_up[STREAM_COUNT];

    function new();
      group_count = 0;
      foreach (lists[index])
        lists[index] = new();
      foreach (arrived_down[index])
        arrived_down[index] = 0;
      foreach (arrived_up[index])
        arrived_up[index] = 0;
    endfunction

    function int new_group(bit discard_allowed);
      group_count++;
      group_resolved[group_count] = 0;
      group_discard[group_count] = discard_allowed;
      return group_count;
    endfunction

    function pta_tb_entry make(pta_tb_tlp tlp, int stream, bit optional, int group);
      pta_tb_entry entry;
      entry = new();
      entry.tlp = tlp;
      entry.stream = stream;
      entry.optional = optional || (group > 0);
      entry.group = group;
      entry.overtaken = 0;
      entry.sent = cycle;
      return entry;
    endfunction

    function void expect_down(int port, pta_tb_tlp tlp, bit optional = 0, int group = 0);
      lists[port].push(make(tlp, port, optional, group));
    endfunction

    function void expect_up(int stream, pta_tb_tlp tlp, bit optional = 0, int group = 0);
      lists[4].push(make(tlp, stream, optional, group));
    endfunction

    // drops the other members of resolved groups
    function void prune();
      pta_tb_entry entry;
      for (int list = 0; list < 5; list++)
        for (int index = lists[list].size() - 1; index >= 0; index--) begin
          entry = lists[list].get(index);
          if (entry.group > 0 && group_resolved[entry.group])
            lists[list].remove(index);
        end
    endfunction

    // the hub's UR completions for flushed requests and those for unmatched requests
    // may come in either order
    function bit order_free(pta_tb_entry later, pta_tb_entry older);
      return later.stream == STREAM_HUB_UR && (later.group > 0) != (older.group > 0);
    endfunction

    function void check_order(int list, int found, string where);
      pta_tb_entry arrived;
      pta_tb_entry older;
      arrived = lists[list].get(found);
      for (int index = 0; index < found; index++) begin
        older = lists[list].get(index);
        if (older.stream == arrived.stream && !may_pass(arrived.tlp, older.tlp, list < 4) &&
            !order_free(arrived, older)) begin
          if (older.optional)
            older.overtaken = 1;
          else
            fail($sformatf("%s: ordering broken, TLP %0d passed older TLP %0d (%s)", where,
                           arrived.tlp.serial, older.tlp.serial, older.tlp.describe()));
        end
      end
      if (arrived.overtaken)
        fail($sformatf("%s: TLP %0d arrived after a later TLP that may not pass it", where, arrived.tlp.serial));
    endfunction

    // returns the stream of the matched entry, or -1
    function int arrive(int list, pta_tb_tlp tlp, string where);
      int found;
      pta_tb_entry entry;
      found = -1;
      for (int index = 0; index < lists[list].size() && found < 0; index++)
        if (lists[list].get(index).tlp.same_as(tlp))
          found = index;
      if (found < 0) begin
        fail($sformatf("%s: unexpected TLP: %s", where, tlp.describe()));
        return -1;
      end
      check_order(list, found, where);
      entry = lists[list].get(found);
      if (trace)
        $display("cycle %0d: %s took TLP %0d of stream %0d: %s", cycle, where, tlp.serial, entry.stream,
                 tlp.describe());
      if (entry.group > 0)
        group_resolved[entry.group] = 1;
      lists[list].remove(found);
      prune();
      return entry.stream;
    endfunction

    function void arrive_down(int port, pta_tb_tlp tlp);
      if (arrive(port, tlp, $sformatf("port %0d", port)) >= 0)
        arrived_down[port]++;
    endfunction

    function int arrive_up(pta_tb_tlp tlp);
      int stream;
      stream = arrive(4, tlp, "fab_up");
      if (stream >= 0)
        arrived_up[stream]++;
      return stream;
    endfunction

    // mandatory tlps and groups that must end in an arrival
    function int pending();
      int count;
      count = 0;
      foreach (group_resolved[group])
        if (!group_resolved[group] && !group_discard[group])
          count++;
      for (int list = 0; list < 5; list++)
        for (int index = 0; index < lists[list].size(); index++)
          if (!lists[list].get(index).optional)
            count++;
      return count;
    endfunction

    // groups with no arrival that allowed a discard; they are closed and counted
    function int close_discards();
      int count;
      count = 0;
      foreach (group_resolved[group])
        if (!group_resolved[group]) begin
          group_resolved[group] = 1;
          if (group_discard[group])
            count++;
          else
            fail($sformatf("group %0d: none of its outcomes was seen", group));
        end
      prune();
      return count;
    endfunction

    function void report_pending(string where);
      pta_tb_entry entry;
      int shown;
      for (int list = 0; list < 5; list++) begin
        shown = 0;
        for (int index = 0; index < lists[list].size(); index++) begin
          entry = lists[list].get(index);
          if (!entry.optional)
            shown++;
          if (shown > 3)
            continue;
          if (!entry.optional && list < 4)
            fail($sformatf("%s: TLP to port %0d never arrived: %s", where, list, entry.tlp.describe()));
          if (!entry.optional && list == 4)
            fail($sformatf("%s: TLP from stream %0d never reached fab_up: %s", where, entry.stream,
                           entry.tlp.describe()));
        end
        if (shown > 3)
          fail($sformatf("%s: %0d more TLPs to %s never arrived", where, shown - 3,
                         (list < 4) ? $sformatf("port %0d", list) : "fab_up"));
      end
    endfunction

    // a reset loses whatever was in flight
    function void forget();
      for (int list = 0; list < 5; list++)
        lists[list].clear();
      foreach (group_resolved[group])
        group_resolved[group] = 1;
    endfunction

    // optional entries outside groups are no longer awaited
    function void drop_optional();
      pta_tb_entry entry;
      for (int list = 0; list < 5; list++)
        for (int index = lists[list].size() - 1; index >= 0; index--) begin
          entry = lists[list].get(index);
          if (entry.optional && entry.group == 0)
            lists[list].remove(index);
        end
    endfunction
  endclass

  pta_tb_board board = new();

  // expectation for a tlp accepted on fab_dn, from the configuration in force
  function automatic void expect_downstream(pta_tb_tlp tlp);
    int port_on;
    int port_off;
    int outcome_on;
    int outcome_off;
    int group;
    int copies;
    outcome_on = route(tlp, port_on, 1);
    outcome_off = route(tlp, port_off, 2);
    if (outcome_on == ROUTE_BROADCAST) begin
      copies = 0;
      for (int target = 0; target < 4; target++)
        if (hub_port_enable[target]) begin
          board.expect_down(target, tlp, port_changing[target]);
          copies++;
        end
      if (copies == 0)
        expected_discards++;
      return;
    end
    if (outcome_on == ROUTE_PORT && outcome_off == ROUTE_PORT && port_on == port_off && adapter_changing[port_on]) begin
      group = board.new_group(tlp.tlp_class() != CLASS_NP);
      board.expect_down(port_on, tlp, 1, group);
      if (tlp.tlp_class() == CLASS_NP) begin
        board.expect_up(STREAM_ADAPTER_UR + port_on, unsupported_completion(tlp, adapter_completer_id[port_on]), 1,
                        group);
        board.expect_up(STREAM_HUB_UR, unsupported_completion(tlp, hub_completer_id), 1, group);
      end
      return;
    end
    if (outcome_on == outcome_off && port_on == port_off) begin
      if (outcome_on == ROUTE_PORT)
        board.expect_down(port_on, tlp);
      else if (outcome_on == ROUTE_UR)
        board.expect_up(STREAM_HUB_UR, unsupported_completion(tlp, hub_completer_id));
      else
        expected_discards++;
      return;
    end
    // a port that is being stopped or disabled may or may not take it
    group = board.new_group(outcome_off == ROUTE_DISCARD);
    board.expect_down(port_on, tlp, 1, group);
    if (adapter_changing[port_on] && tlp.tlp_class() == CLASS_NP)
      board.expect_up(STREAM_ADAPTER_UR + port_on, unsupported_completion(tlp, adapter_completer_id[port_on]), 1,
                      group);
    if (outcome_off == ROUTE_PORT)
      board.expect_down(port_off, tlp, 1, group);
    else if (outcome_off == ROUTE_UR)
      board.expect_up(STREAM_HUB_UR, unsupported_completion(tlp, hub_completer_id), 1, group);
  endfunction

endpackage
