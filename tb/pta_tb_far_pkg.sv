package pta_tb_far_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pta_tb_pkg::*;

  // transport peer of one adapter: packetizes its own tlps onto tp_rx, reassembles tp_tx
  // stands in the owner queue for the payload half of a grant, whose word is timed
  pta_tb_tlp grant_mark = new(-1);

  class pta_tb_far_side;
    int port;
    bit link_up;
    bit checks_on;

    // credits this side gives the adapter, and those the adapter gives this side
    logic [15:0] space[3];
    logic [15:0] initial_credit[3];

    // knobs
    int idle_percent;
    int pad_percent;
    int ready_percent;
    bit hold_grant[3];
    bit hold_free[3];
    bit ignore_credits[3];
    int free_delay;
    int grant_threshold;
    int grant_timer_limit;
    int lose_rx[3];
    int lose_grants;
    int suppress_grants[3];
    bit pause;
    bit answer_turn_off;

    // transmit side
    pta_tb_tlp_queue tx_queue[3];
    pta_tb_tlp raw_queue[$];
    logic [15:0] tx_limit[3];
    logic [15:0] tx_debit[3];
    logic [15:0] tx_seq[3];
    int tx_blocked[3];
    int tx_turn;
    logic [32:0] halves[$];
    pta_tb_tlp half_owner[$];
    dword_t dllp_queue[$];
    bit grant_due[3];
    bit debit_due[3];
    bit out_valid;
    logic [63:0] out_data;
    logic [1:0] out_sop;
    pta_tb_tlp out_owner[2];
    int sent_tlps;
    int good_tlps;
    int debit_reports_sent;
    int grants_sent;

    // ready toward the adapter, with an optional drop at word k of each target packet
    bit ready;
    int drop_word[$];
    int drop_cycles[$];
    bit drop_triggered;
    int drop_hold;
    int target_words;
    bit in_target;
    bit target_started;
    bit target_finished;
    bit packet_is_target;
    int drops_done;

    // receive side
    bit hunting;
    bit in_packet;
    int packet_left;
    dword_t packet_header;
    dword_t packet_data[$];
    pta_tb_dword_queue assembly[3];
    int packet_count[3];
    int first_packet_length[3];
    bit assembling[3];
    logic [15:0] rx_seq[3];
    logic [15:0] counted[3];
    logic [15:0] added[3];
    logic [15:0] freed[3];
    logic [15:0] granted[3];
    int held_cost[3];
    int grant_timer[3];
    int free_path[$];
    int free_cost[$];
    longint unsigned free_when[$];
    dword_t dllp_received[$];
    longint unsigned dllp_cycle[$];
    logic [15:0] debit_received[$];
    int debit_path[$];
    longint unsigned debit_cycle[$];
    longint unsigned start_cycles[$];
    int received_tlps;
    int lost_tlps;
    int grants_received;
    int grants_ignored;
    pta_tb_tlp arrivals[$];
    longint unsigned arrival_cycles[$];
    longint unsigned grant_word_cycles[$];
    // packet headers put on tp_rx: the cycle the adapter took each and its path ID
    longint unsigned header_cycles[$];
    logic [3:0] header_paths[$];
    bit log_words;
    logic [65:0] word_log[$];
    longint unsigned word_log_cycles[$];

    // previous cycle of tp_tx, for the hold check
    bit last_valid;
    bit last_ready;
    logic [63:0] last_data;
    logic [1:0] last_sop;

    function new(int port_number);
      port = port_number;
      checks_on = 0;
      idle_percent = 0;
      pad_percent = 0;
      ready_percent = 100;
      free_delay = 4;
      grant_threshold = 36;
      grant_timer_limit = 256;
      lose_grants = 0;
      pause = 0;
      answer_turn_off = 0;
      log_words = 0;
      ready = 0;
      drop_triggered = 0;
      drop_hold = 0;
      target_words = 0;
      in_target = 0;
      target_started = 0;
      target_finished = 0;
      packet_is_target = 0;
      drops_done = 0;
      last_valid = 0;
      last_ready = 0;
      last_data = '0;
      last_sop = '0;
      space[0] = 16'(SPACE_P);
      space[1] = 16'(SPACE_NP);
      space[2] = 16'(SPACE_CPL);
      initial_credit[0] = 16'(SPACE_P);
      initial_credit[1] = 16'(SPACE_NP);
      initial_credit[2] = 16'(SPACE_CPL);
      for (int path = 0; path < 3; path++) begin
        hold_grant[path] = 0;
        hold_free[path] = 0;
        ignore_credits[path] = 0;
        lose_rx[path] = 0;
        suppress_grants[path] = 0;
        tx_queue[path] = new();
        assembly[path] = new();
      end
      reinit(0);
      clear_records();
    endfunction

    // connection manager: bring this side back to its enable state; a packet already
    // started on tp_rx is finished with its stale tail, so the adapter must reframe. The
    // word on tp_rx is withdrawn only in a reset, where the handshake rule does not hold.
    function void reinit(int stale_halves, bit withdraw = 0);
      int keep;
      link_up = 0;
      keep = 0;
      while (keep < halves.size() && !halves[keep][32])
        keep++;
      while (halves.size() > keep) begin
        void'(halves.pop_back());
        void'(half_owner.pop_back());
      end
      foreach (half_owner[index])
        half_owner[index] = null;
      for (int index = 0; index < stale_halves; index++) begin
        halves.push_back({1'b0, data_word(port + 7000, index) | 32'h0000_0100});
        half_owner.push_back(null);
      end
      if (withdraw) begin
        out_valid = 0;
        out_data = '0;
        out_sop = '0;
      end
      out_owner[0] = null;
      out_owner[1] = null;
      raw_queue.delete();
      dllp_queue.delete();
      tx_turn = 0;
      sent_tlps = 0;
      good_tlps = 0;
      debit_reports_sent = 0;
      grants_sent = 0;
      hunting = 1;
      in_packet = 0;
      in_target = 0;
      packet_is_target = 0;
      drop_triggered = 0;
      drop_hold = 0;
      packet_left = 0;
      packet_header = '0;
      packet_data.delete();
      free_path.delete();
      free_cost.delete();
      free_when.delete();
      received_tlps = 0;
      lost_tlps = 0;
      grants_received = 0;
      grants_ignored = 0;
      for (int path = 0; path < 3; path++) begin
        tx_queue[path].clear();
        tx_limit[path] = initial_credit[path];
        tx_debit[path] = 16'd0;
        tx_seq[path] = 16'd0;
        tx_blocked[path] = 0;
        grant_due[path] = 0;
        debit_due[path] = 0;
        assembly[path].clear();
        packet_count[path] = 0;
        first_packet_length[path] = 0;
        assembling[path] = 0;
        rx_seq[path] = 16'd0;
        counted[path] = 16'd0;
        added[path] = 16'd0;
        freed[path] = 16'd0;
        granted[path] = 16'd0;
        held_cost[path] = 0;
        grant_timer[path] = 0;
      end
    endfunction

    function string name();
      return $sformatf("far side %0d", port);
    endfunction

    // the records below are cleared through here, never from outside
    function void clear_records();
      start_cycles.delete();
      grant_word_cycles.delete();
      header_cycles.delete();
      header_paths.delete();
      word_log.delete();
      word_log_cycles.delete();
      dllp_received.delete();
      dllp_cycle.delete();
      debit_received.delete();
      debit_path.delete();
      debit_cycle.delete();
      arrivals.delete();
      arrival_cycles.delete();
    endfunction

    function void add_drop(int word, int cycles);
      drop_word.push_back(word);
      drop_cycles.push_back(cycles);
    endfunction

    // the buffer grows: more credits for the adapter, sent as freed space. The lines
    // are counted as if received and freed, and a debit report leaves them out, since
    // it can cross the grant that carries them.
    function void add_credit(int path, int lines);
      space[path] = space[path] + 16'(lines);
      freed[path] = freed[path] + 16'(lines);
      counted[path] = counted[path] + 16'(lines);
      added[path] = added[path] + 16'(lines);
    endfunction

    // transmit side
    function void queue_tlp(pta_tb_tlp tlp);
      tx_queue[tlp.tlp_class()].push(tlp);
    endfunction

    function void queue_dllp(dword_t value);
      dllp_queue.push_back(value);
    endfunction

    function void queue_raw(logic [3:0] path, int length, int serial);
      pta_tb_tlp packet;
      packet = new(serial);
      packet.words.push_back({path, 1'b1, 1'b1, 2'b00, 8'(length), 16'd0});
      for (int index = 0; index < length; index++)
        packet.words.push_back(data_word(serial, index));
      raw_queue.push_back(packet);
    endfunction

    // a header as given, then its count of payload dwords, whatever the header says
    function void queue_raw_header(dword_t header, int payload, int serial, dword_t first_payload = 32'd0);
      pta_tb_tlp packet;
      packet = new(serial);
      packet.words.push_back(header);
      for (int index = 0; index < payload; index++)
        packet.words.push_back((index == 0 && first_payload != 32'd0) ? first_payload
                                                                     : data_word(serial, index) | 32'h0000_0001);
      raw_queue.push_back(packet);
    endfunction

    // words sent as given, for stimulus from files; the caller gives the credits and
    // packets they use on each path so that this side's own counts stay right
    function void queue_words(logic [65:0] words[$], int lines[3], int packets[3]);
      foreach (words[index]) begin
        push_half(words[index][64], words[index][31:0], null);
        push_half(words[index][65], words[index][63:32], null);
      end
      for (int path = 0; path < 3; path++) begin
        tx_debit[path] = tx_debit[path] + 16'(lines[path]);
        tx_seq[path] = tx_seq[path] + 16'(packets[path]);
      end
    endfunction

    // a data packet built by hand with its path's next sequence number; queued only while
    // this side is idle, so that it keeps its place in the sequence
    function void queue_packet(int path, bit first, bit last, dword_t payload[$], int lines);
      pta_tb_tlp packet;
      packet = new(0);
      packet.words.push_back({4'(path + 1), first, last, 2'b00, 8'(payload.size()), tx_seq[path]});
      foreach (payload[index])
        packet.words.push_back(payload[index]);
      tx_seq[path] = tx_seq[path] + 16'd1;
      tx_debit[path] = tx_debit[path] + 16'(lines);
      raw_queue.push_back(packet);
    endfunction

    // a grant of everything freed so far, sent at the next packet boundary even while
    // grants are held
    function void send_grant(int path);
      grant_due[path] = 1;
    endfunction

    // a path disabled and enabled again starts over on both sides
    function void restart_path(int path);
      tx_limit[path] = initial_credit[path];
      tx_debit[path] = 16'd0;
      tx_seq[path] = 16'd0;
      tx_blocked[path] = 0;
      rx_seq[path] = 16'd0;
      counted[path] = 16'd0;
      added[path] = 16'd0;
      freed[path] = 16'd0;
      granted[path] = 16'd0;
      held_cost[path] = 0;
      assembling[path] = 0;
      assembly[path].clear();
      packet_count[path] = 0;
    endfunction

    // a non-zero half with no sop where a header is due
    function void queue_junk(int serial);
      pta_tb_tlp packet;
      packet = new(serial);
      packet.words.push_back(data_word(serial, 0) | 32'h0000_0001);
      packet.cut = -1;
      raw_queue.push_back(packet);
    endfunction

    function int queued();
      return tx_queue[0].size() + tx_queue[1].size() + tx_queue[2].size() + raw_queue.size()
             + dllp_queue.size() + halves.size() + (out_valid ? 1 : 0);
    endfunction

    function void push_half(bit sop, dword_t value, pta_tb_tlp owner);
      halves.push_back({sop, value});
      half_owner.push_back(owner);
    endfunction

    function void push_padding();
      if (pad_percent > 0 && random_percent(pad_percent))
        push_half(0, 32'd0, null);
    endfunction

    function void push_control(logic [3:0] path, dword_t payload);
      push_padding();
      push_half(1, {path, 1'b1, 1'b1, 2'b00, 8'd1, 16'd0}, null);
      push_half(0, payload, null);
    endfunction

    function bit fits(int path);
      logic [15:0] available;
      available = tx_limit[path] - tx_debit[path];
      if (ignore_credits[path])
        return tx_queue[path].size() > 0;
      return tx_queue[path].size() > 0 && !available[15] && int'(available) >= tx_queue[path].get(0).cost();
    endfunction

    function void start_tlp(int path);
      pta_tb_tlp tlp;
      dword_t stream[$];
      logic [31:0] crc;
      int total;
      int first_length;
      int packets;
      int length;
      int offset;
      logic [15:0] sequence_number;
      tlp = tx_queue[path].pop();
      tx_debit[path] = tx_debit[path] + 16'(tlp.cost());
      foreach (tlp.words[index])
        stream.push_back(tlp.words[index]);
      if (tlp.inject == INJECT_LENGTH)
        stream[0][9:0] = stream[0][9:0] + 10'd1;
      crc = 32'hFFFF_FFFF;
      foreach (stream[index])
        crc = crc_step(crc, stream[index]);
      crc = ~crc;
      if (tlp.inject == INJECT_LCRC)
        crc = crc ^ 32'h0000_0001;
      stream.push_back(crc);
      total = stream.size();
      first_length = (total > 64) ? 64 : total;
      packets = (total > 64) ? 2 : 1;
      if (tlp.inject == INJECT_SKIP)
        tx_seq[path] = tx_seq[path] + 16'd1;
      offset = 0;
      for (int packet = 0; packet < packets; packet++) begin
        length = (packet == 0) ? first_length : total - first_length;
        sequence_number = tx_seq[path];
        if (tlp.inject == INJECT_REPEAT && packet == 0)
          sequence_number = tx_seq[path] - 16'd1;
        else
          tx_seq[path] = tx_seq[path] + 16'd1;
        if (tlp.inject != INJECT_LOSE && !(tlp.inject == INJECT_LOSE_SECOND && packet == 1)) begin
          push_padding();
          push_half(1, {4'(path + 1), packet == 0, packet == packets - 1, 2'b00, 8'(length), sequence_number}, null);
          for (int index = 0; index < length; index++) begin
            if (tlp.inject == INJECT_MARKER && packet == 0 && index == tlp.cut) begin
              half_owner[half_owner.size() - 1] = tlp;
              return;
            end
            push_half(0, stream[offset + index], (index == length - 1 && (packet == packets - 1 ||
                      tlp.inject == INJECT_LOSE_SECOND)) ? tlp : null);
          end
        end
        offset = offset + length;
      end
      if (tlp.inject == INJECT_LOSE)
        sent_tlps++;
    endfunction

    function bit pick_packet();
      pta_tb_tlp packet;
      int path;
      if (!link_up)
        return 0;
      for (int index = 0; index < 3; index++)
        if (debit_due[index]) begin
          debit_due[index] = 0;
          push_control(PATH_DEBIT, {4'(index + 1), 12'd0, tx_debit[index]});
          return 1;
        end
      for (int index = 0; index < 3; index++)
        if (grant_due[index]) begin
          grant_due[index] = 0;
          granted[index] = freed[index];
          grant_timer[index] = 0;
          if (suppress_grants[index] > 0) begin
            suppress_grants[index]--;
            return 1;
          end
          grants_sent++;
          push_control(PATH_GRANT, {4'(index + 1), 12'd0, freed[index]});
          half_owner[half_owner.size() - 1] = grant_mark;
          return 1;
        end
      if (dllp_queue.size() > 0) begin
        push_control(PATH_DLLP, dllp_queue.pop_front());
        return 1;
      end
      if (raw_queue.size() > 0) begin
        packet = raw_queue.pop_front();
        push_padding();
        foreach (packet.words[index])
          push_half(index == 0 && packet.cut >= 0, packet.words[index], null);
        return 1;
      end
      for (int index = 0; index < 3; index++) begin
        path = (tx_turn + index) % 3;
        if (fits(path)) begin
          start_tlp(path);
          tx_turn = (path + 1) % 3;
          return 1;
        end
      end
      return 0;
    endfunction

    // a tlp whose packet carries a wrong sequence number is still taken by the receiver
    virtual function void finish_tlp(pta_tb_tlp tlp);
      sent_tlps++;
      if (tlp.inject != INJECT_NONE && tlp.inject != INJECT_SKIP && tlp.inject != INJECT_REPEAT)
        return;
      good_tlps++;
      if (!tlp.absorbed)
        board.expect_up(port, tlp);
    endfunction

    // one rising edge of clk; adapter_ready is tp_rx_ready as sampled at it
    function void transmit(bit adapter_ready);
      logic [32:0] low;
      logic [32:0] high;
      if (out_valid && adapter_ready) begin
        for (int half = 0; half < 2; half++) begin
          if (out_sop[half]) begin
            header_cycles.push_back(cycle);
            header_paths.push_back(out_data[32 * half + 28 +: 4]);
          end
          if (out_owner[half] == grant_mark)
            grant_word_cycles.push_back(cycle);
          else if (out_owner[half] != null)
            finish_tlp(out_owner[half]);
        end
        out_valid = 0;
      end
      if (out_valid || pause)
        return;
      while (halves.size() < 2 && pick_packet())
        ;
      if (halves.size() == 0 || (idle_percent > 0 && random_percent(idle_percent))) begin
        out_valid = 0;
        out_owner[0] = null;
        out_owner[1] = null;
        return;
      end
      low = halves.pop_front();
      out_owner[0] = half_owner.pop_front();
      high = 33'd0;
      out_owner[1] = null;
      if (halves.size() > 0) begin
        high = halves.pop_front();
        out_owner[1] = half_owner.pop_front();
      end
      out_valid = 1;
      out_data = {high[31:0], low[31:0]};
      out_sop = {high[32], low[32]};
    endfunction

    // receive side
    function void tlp_complete(int path);
      pta_tb_tlp tlp;
      logic [31:0] lcrc;
      int size;
      int cost;
      size = assembly[path].size();
      assembling[path] = 0;
      if (size < 4) begin
        fail($sformatf("%s: TLP of %0d dwords with its LCRC on path %0d", name(), size, path + 1));
        assembly[path].clear();
        packet_count[path] = 0;
        return;
      end
      tlp = new(0);
      for (int index = 0; index < size - 1; index++)
        tlp.words.push_back(assembly[path].get(index));
      lcrc = assembly[path].get(size - 1);
      tlp.serial = (tlp_dwords(tlp.words[0]) > header_dwords(tlp.words[0]) && tlp.words.size() > 3)
                   ? int'(tlp.words[header_dwords(tlp.words[0])]) : 0;
      if (tlp.lcrc() != lcrc)
        fail($sformatf("%s: LCRC %08h, expected %08h: %s", name(), lcrc, tlp.lcrc(), tlp.describe()));
      if (tlp_dwords(tlp.words[0]) != tlp.words.size())
        fail($sformatf("%s: TLP of %0d dwords, its header gives %0d", name(), tlp.words.size(),
                       tlp_dwords(tlp.words[0])));
      if (header_class(tlp.words[0]) != path)
        fail($sformatf("%s: TLP of class %0d sent on path %0d", name(), header_class(tlp.words[0]), path + 1));
      if (size > 64 && (packet_count[path] != 2 || first_packet_length[path] != 64))
        fail($sformatf("%s: TLP of %0d dwords not split as 64 and the rest", name(), size));
      if (size <= 64 && packet_count[path] != 1)
        fail($sformatf("%s: TLP of %0d dwords sent in %0d packets", name(), size, packet_count[path]));
      assembly[path].clear();
      packet_count[path] = 0;
      received_tlps++;
      if (lose_rx[path] > 0) begin
        lose_rx[path]--;
        lost_tlps++;
        board.arrive_down(port, tlp);
        arrivals.push_back(tlp);
        arrival_cycles.push_back(cycle);
        return;
      end
      cost = tlp.cost();
      counted[path] = counted[path] + 16'(cost);
      if (16'(counted[path] - freed[path]) > space[path])
        fail($sformatf("%s: path %0d holds %0d lines, more than the %0d granted", name(), path + 1,
                       16'(counted[path] - freed[path]), space[path]));
      if (hold_free[path]) begin
        held_cost[path] = held_cost[path] + cost;
      end else begin
        free_path.push_back(path);
        free_cost.push_back(cost);
        free_when.push_back(cycle + longint'(free_delay));
      end
      deliver(tlp);
      arrivals.push_back(tlp);
      arrival_cycles.push_back(cycle);
      if (answer_turn_off && is_message(tlp.words[0]) && tlp.words[1][7:0] == CODE_PME_TURN_OFF)
        acknowledge_turn_off(tlp);
    endfunction

    virtual function void deliver(pta_tb_tlp tlp);
      board.arrive_down(port, tlp);
    endfunction

    function void acknowledge_turn_off(pta_tb_tlp request);
      pta_tb_tlp answer;
      answer = message(request.serial + 1000000 * (port + 1), 3'b101, CODE_PME_TO_ACK, 32'd0, 32'd0, 0,
                       {8'(16 * (port + 1)), 8'h08});
      answer.absorbed = 1;
      queue_tlp(answer);
    endfunction

    function void control_packet(logic [3:0] path, dword_t payload);
      int index;
      logic [15:0] difference;
      index = int'(payload[31:28]) - 1;
      case (path)
        PATH_GRANT: begin
          if (index < 0 || index > 2 || payload[27:16] != 12'd0) begin
            fail($sformatf("%s: malformed credit grant %08h", name(), payload));
            return;
          end
          grants_received++;
          if (lose_grants > 0) begin
            lose_grants--;
            grants_ignored++;
            return;
          end
          difference = tx_debit[index] - payload[15:0];
          if (difference[15])
            fail($sformatf("%s: grant total %0d on path %0d exceeds the %0d credits used", name(),
                           payload[15:0], index + 1, tx_debit[index]));
          tx_limit[index] = initial_credit[index] + payload[15:0];
        end
        PATH_DLLP: begin
          dllp_received.push_back(payload);
          dllp_cycle.push_back(cycle);
        end
        PATH_DEBIT: begin
          if (index < 0 || index > 2) begin
            fail($sformatf("%s: malformed debit report %08h", name(), payload));
            return;
          end
          if (assembling[index])
            fail($sformatf("%s: debit report on path %0d between the packets of a TLP", name(), index + 1));
          debit_received.push_back(payload[15:0]);
          debit_path.push_back(index);
          debit_cycle.push_back(cycle);
          difference = payload[15:0] - (counted[index] - added[index]);
          if (difference[15])
            fail($sformatf("%s: debit report %0d on path %0d below the %0d credits received", name(),
                           payload[15:0], index + 1, 16'(counted[index] - added[index])));
          counted[index] = counted[index] + difference;
          freed[index] = freed[index] + difference;
          grant_due[index] = !hold_grant[index];
        end
        default: ;
      endcase
    endfunction

    function void packet_complete();
      logic [3:0] path;
      int index;
      path = packet_header[31:28];
      if (path >= 4'd1 && path <= 4'd3) begin
        index = int'(path) - 1;
        foreach (packet_data[word])
          assembly[index].push(packet_data[word]);
        if (packet_count[index] == 0)
          first_packet_length[index] = packet_data.size();
        packet_count[index]++;
        if (packet_header[26])
          tlp_complete(index);
      end else begin
        control_packet(path, packet_data[0]);
      end
      packet_data.delete();
      in_packet = 0;
      if (packet_is_target) begin
        packet_is_target = 0;
        in_target = 0;
        target_finished = 1;
      end
    endfunction

    function void header_half(dword_t header);
      logic [3:0] path;
      int length;
      int index;
      path = header[31:28];
      length = int'(header[23:16]);
      hunting = 0;
      packet_is_target = path == 4'd1 && header[27] && length == 64;
      if (packet_is_target) begin
        in_target = 1;
        target_started = 1;
      end
      packet_header = header;
      packet_data.delete();
      in_packet = 1;
      packet_left = (length == 0) ? 1 : length;
      if (header[25:24] != 2'b00)
        fail($sformatf("%s: reserved header bits set: %08h", name(), header));
      if (length < 1 || length > 64)
        fail($sformatf("%s: packet length %0d: %08h", name(), length, header));
      if (path == PATH_PAD || path > PATH_DEBIT) begin
        fail($sformatf("%s: packet on path %0d from the adapter", name(), path));
        return;
      end
      if (path >= 4'd4) begin
        if (header[27:26] != 2'b11 || header[15:0] != 16'd0 || length != 1)
          fail($sformatf("%s: control packet header %08h", name(), header));
        return;
      end
      index = int'(path) - 1;
      if (header[15:0] != rx_seq[index])
        fail($sformatf("%s: sequence %0d on path %0d, expected %0d", name(), header[15:0], path, rx_seq[index]));
      rx_seq[index] = header[15:0] + 16'd1;
      if (header[27] == assembling[index])
        fail($sformatf("%s: first flag %0d on path %0d %s a TLP", name(), header[27], path,
                       assembling[index] ? "inside" : "outside"));
      if (header[27]) begin
        assembly[index].clear();
        packet_count[index] = 0;
        start_cycles.push_back(cycle);
      end
      assembling[index] = 1;
    endfunction

    function void receive_half(bit sop, dword_t value);
      if (in_packet) begin
        if (sop) begin
          fail($sformatf("%s: marker inside an unfinished packet", name()));
          in_packet = 0;
          packet_is_target = 0;
          in_target = 0;
          header_half(value);
          return;
        end
        packet_data.push_back(value);
        packet_left--;
        if (packet_left == 0)
          packet_complete();
        return;
      end
      if (sop) begin
        header_half(value);
        return;
      end
      if (value == 32'd0 || hunting)
        return;
      fail($sformatf("%s: data %08h where a header or padding was due", name(), value));
    endfunction

    function bit target_header(logic [63:0] data, logic [1:0] sop);
      for (int half = 0; half < 2; half++)
        if (sop[half] && data[32 * half + 28 +: 4] == 4'd1 && data[32 * half + 27] && data[32 * half + 16 +: 8] == 8'd64)
          return 1;
      return 0;
    endfunction

    // one rising edge with tp_tx as sampled at it
    function void receive(bit valid, logic [63:0] data, logic [1:0] sop);
      bit accepted;
      bit has_target;
      bit was_in_target;
      accepted = valid && ready;
      if (checks_on && last_valid && !last_ready && (!valid || data != last_data || sop != last_sop))
        fail($sformatf("tp%0d_tx changed while valid and not ready", port));
      last_valid = valid;
      last_ready = ready;
      last_data = data;
      last_sop = sop;
      has_target = valid && target_header(data, sop);
      if (accepted && log_words) begin
        word_log.push_back({sop, data});
        word_log_cycles.push_back(cycle);
      end
      if (accepted) begin
        was_in_target = in_target;
        target_started = 0;
        target_finished = 0;
        receive_half(sop[0], data[31:0]);
        receive_half(sop[1], data[63:32]);
        if (target_started)
          target_words = 1;
        else if (was_in_target)
          target_words++;
        if (target_finished) begin
          if (drop_word.size() > 0 && drop_triggered) begin
            void'(drop_word.pop_front());
            void'(drop_cycles.pop_front());
            drops_done++;
          end
          drop_triggered = 0;
        end
      end
      next_ready(valid, accepted, has_target);
    endfunction

    function void next_ready(bit valid, bit accepted, bit has_target);
      if (drop_hold > 0) begin
        drop_hold--;
        ready = 0;
        return;
      end
      if (drop_word.size() == 0 || drop_triggered) begin
        ready = (ready_percent >= 100) || random_percent(ready_percent);
        return;
      end
      if (drop_word[0] == 0) begin
        if (valid && !accepted && has_target && !in_target) begin
          drop_triggered = 1;
          ready = drop_cycles[0] == 1;
          drop_hold = (drop_cycles[0] > 2) ? drop_cycles[0] - 2 : 0;
        end else begin
          ready = valid && !accepted;
        end
        return;
      end
      if (in_target && target_words == drop_word[0]) begin
        drop_triggered = 1;
        ready = 0;
        drop_hold = drop_cycles[0] - 1;
        return;
      end
      ready = 1;
    endfunction

    // timers: frees, grants and blocked paths
    function void tick();
      int path;
      int cost;
      logic [15:0] outstanding;
      while (free_when.size() > 0 && free_when[0] <= cycle) begin
        path = free_path.pop_front();
        cost = free_cost.pop_front();
        void'(free_when.pop_front());
        freed[path] = freed[path] + 16'(cost);
      end
      for (int index = 0; index < 3; index++) begin
        if (!hold_free[index] && held_cost[index] > 0) begin
          freed[index] = freed[index] + 16'(held_cost[index]);
          held_cost[index] = 0;
        end
        outstanding = freed[index] - granted[index];
        if (outstanding != 16'd0)
          grant_timer[index]++;
        if (link_up && !hold_grant[index] && outstanding != 16'd0 &&
            (int'(outstanding) >= grant_threshold || grant_timer[index] >= grant_timer_limit))
          grant_due[index] = 1;
        if (link_up && tx_queue[index].size() > 0 && !fits(index))
          tx_blocked[index]++;
        else
          tx_blocked[index] = 0;
        if (tx_blocked[index] >= DEBIT_REPORT_CYCLES) begin
          tx_blocked[index] = 0;
          debit_due[index] = 1;
          debit_reports_sent++;
        end
      end
    endfunction
  endclass

  pta_tb_far_side far[4];

endpackage
