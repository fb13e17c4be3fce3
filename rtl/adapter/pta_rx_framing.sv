module pta_rx_framing
  import pta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  path_active,

  input  logic        record_valid,
  input  logic        record_abandon_before,
  input  logic        record_abandon_after,
  input  logic        record_begin,
  input  logic [1:0]  record_path,
  input  logic        record_first,
  input  logic        record_last,
  input  logic        record_full,
  input  logic [15:0] record_seq,
  input  logic [1:0]  record_count,
  input  logic [31:0] record_dw0,
  input  logic [31:0] record_dw1,
  input  logic        record_end,
  input  logic        record_debit,
  input  logic [1:0]  record_debit_class,
  input  logic [15:0] record_debit_total,

  output logic        frame_valid,
  output logic [1:0]  frame_path,
  output logic [31:0] frame_dw0,
  output logic [31:0] frame_dw1,
  output logic [1:0]  frame_kind0,
  output logic [1:0]  frame_kind1,
  output logic [1:0]  frame_position,
  output logic        frame_tlp_begin,
  output logic        frame_packet_begin,
  output logic [4:0]  frame_lines,
  output logic        frame_write,
  output logic [31:0] frame_crc_one,
  output logic [31:0] frame_crc_two,
  output logic [31:0] frame_crc_expect,

  output logic        discard_valid,
  output logic [1:0]  discard_path,
  output logic [7:0]  discard_dwords,
  output logic        close_valid,
  output logic [1:0]  close_path,
  output logic [7:0]  close_dwords,
  output logic        close_check,

  output logic        debit_valid,
  output logic [1:0]  debit_class,
  output logic [15:0] debit_total,

  output logic        sequence_error,
  output logic [1:0]  length_errors,
  output logic        tlp_open
);

  localparam logic [1:0] DW_NONE = 2'd0;
  localparam logic [1:0] DW_DATA = 2'd1;
  localparam logic [1:0] DW_LCRC = 2'd2;

  // per path reception state
  logic [3:0]  active;
  logic [15:0] expected_seq_q [3];
  logic [2:0]  in_tlp_q;
  logic [2:0]  drop_q;
  logic [7:0]  received_q [3];
  logic [6:0]  tlp_dwords_q [3];

  // packet being received
  logic        current_valid_q;
  logic [1:0]  current_path_q;
  logic        current_tlp_q;
  logic        current_last_q;
  logic        current_full_q;

  // path 3 is never sent by the parser, but a record may still name it: its
  // fourth entry gives it a defined read and a write that goes nowhere, since
  // synthesis had resolved those out-of-range writes differently from the RTL
  // through path 0's registers
  logic [15:0] expected_seq [4];
  logic [3:0]  in_tlp;
  logic [3:0]  drop;
  logic [7:0]  received [4];
  logic [6:0]  tlp_size [4];
  logic        current_valid;
  logic [1:0]  current_path;
  logic        current_tlp;
  logic        current_last;
  logic        current_full;

  logic        frame;
  logic [1:0]  kind0;
  logic [1:0]  kind1;
  logic [1:0]  position;
  logic        tlp_begin;
  logic        packet_begin;
  logic [4:0]  lines;
  logic        write;
  logic        discard;
  logic [1:0]  discard_to;
  logic [7:0]  discard_amount;
  logic        close;
  logic [1:0]  close_to;
  logic [7:0]  close_amount;
  logic        check;
  logic        seq_error;
  logic [1:0]  length_count;
  logic [1:0]  path;
  logic [31:0] crc_one;
  logic [31:0] crc_two;

  function automatic logic [1:0] kind_of(input logic [7:0] index, input logic [6:0] size, input logic dropped);
    if (dropped) begin
      return DW_NONE;
    end else if (index < {1'b0, size}) begin
      return DW_DATA;
    end else if (index == {1'b0, size}) begin
      return DW_LCRC;
    end else begin
      return DW_NONE;
    end
  endfunction

  function automatic logic header_supported(input logic [31:0] dw0);
    logic [9:0] length;
    length = tlp_length(dw0);
    if (tlp_has_data(dw0)) begin
      return (length != 10'd0) && (length <= 10'd64);
    end else begin
      return 1'b1;
    end
  endfunction

  assign active = {1'b0, path_active};

  always_comb begin
    logic [7:0] index;
    logic [8:0] total;
    logic       begin_active;
    logic       debit_active;

    for (int c = 0; c < 3; c++) begin
      expected_seq[c] = expected_seq_q[c];
      received[c] = received_q[c];
      tlp_size[c] = tlp_dwords_q[c];
    end
    expected_seq[3] = 16'd0;
    received[3] = 8'd0;
    tlp_size[3] = 7'd0;
    in_tlp = {1'b0, in_tlp_q};
    drop = {1'b0, drop_q};
    current_valid = current_valid_q;
    current_path = current_path_q;
    current_tlp = current_tlp_q;
    current_last = current_last_q;
    current_full = current_full_q;

    frame = 1'b0;
    kind0 = DW_NONE;
    kind1 = DW_NONE;
    position = 2'd0;
    tlp_begin = 1'b0;
    packet_begin = 1'b0;
    lines = 5'd0;
    write = 1'b0;
    discard = 1'b0;
    discard_to = 2'd0;
    discard_amount = 8'd0;
    close = 1'b0;
    close_to = 2'd0;
    close_amount = 8'd0;
    check = 1'b0;
    seq_error = 1'b0;
    length_count = 2'd0;
    path = current_path_q;
    index = 8'd0;
    total = 9'd0;

    // a path is reset in the cycle its enable falls, so a record for it is
    // dropped then: its close would meet the reset state downstream
    if (!active[current_path]) begin
      current_valid = 1'b0;
    end
    begin_active = record_begin && active[record_path];
    debit_active = record_debit && active[record_debit_class];

    if (record_valid) begin
      // the marker of a new packet cut the current one short
      if (record_abandon_before && current_valid) begin
        if (current_tlp && in_tlp[current_path]) begin
          discard = 1'b1;
          discard_to = current_path;
          discard_amount = received[current_path];
          in_tlp[current_path] = 1'b0;
        end
        current_valid = 1'b0;
      end

      // packet header
      if (begin_active) begin
        path = record_path;
        seq_error = (record_seq != expected_seq[path]);
        expected_seq[path] = record_seq + 16'd1;
        if (in_tlp[path] && (seq_error || record_first)) begin
          close = 1'b1;
          close_to = path;
          close_amount = received[path];
          if (!seq_error && !drop[path]) begin
            length_count = length_count + 2'd1;
          end
          in_tlp[path] = 1'b0;
        end
        if (record_first) begin
          in_tlp[path] = 1'b1;
          received[path] = 8'd0;
          drop[path] = 1'b0;
          tlp_begin = 1'b1;
        end
        packet_begin = 1'b1;
        current_valid = 1'b1;
        current_path = path;
        current_tlp = in_tlp[path];
        current_last = record_last;
        current_full = record_full;
      end

      // payload dwords, checked against the TLP header
      if (record_count != 2'd0 && current_valid && current_tlp) begin
        path = current_path;
        index = received[path];
        if (tlp_begin) begin
          tlp_size[path] = tlp_dwords(record_dw0);
          if (!header_supported(record_dw0) || tlp_class(record_dw0) != path) begin
            drop[path] = 1'b1;
            length_count = length_count + 2'd1;
          end
        end
        kind0 = kind_of(index, tlp_size[path], drop[path]);
        if (record_count == 2'd2) begin
          kind1 = kind_of(index + 8'd1, tlp_size[path], drop[path]);
        end
        position = index[1:0];
        total = {1'b0, index} + {7'd0, record_count};
        received[path] = total[8] ? 8'hFF : total[7:0];
        lines = 5'((tlp_size[path] + 7'd3) >> 2);
        write = (kind0 == DW_DATA && index[1:0] == 2'd3)
              || (kind1 == DW_DATA && index[1:0] == 2'd2)
              || ((kind0 == DW_LCRC || kind1 == DW_LCRC) && tlp_size[path][1:0] != 2'd0);
        frame = 1'b1;
      end else if (begin_active) begin
        frame = 1'b1;
      end

      // end of packet
      if (record_end && current_valid) begin
        if (current_tlp && in_tlp[current_path]) begin
          path = current_path;
          if (current_last) begin
            close = 1'b1;
            close_to = path;
            close_amount = received[path];
            check = !drop[path] && (received[path] == {1'b0, tlp_size[path]} + 8'd1);
            if (!check && !drop[path]) begin
              length_count = length_count + 2'd1;
            end
            in_tlp[path] = 1'b0;
          end else if (!current_full && !drop[path]) begin
            // only a 64 dword packet may leave a TLP open, so packets end on lines
            drop[path] = 1'b1;
            length_count = length_count + 2'd1;
          end
        end
        current_valid = 1'b0;
      end

      if (record_abandon_after && current_valid) begin
        if (current_tlp && in_tlp[current_path]) begin
          discard = 1'b1;
          discard_to = current_path;
          discard_amount = received[current_path];
          in_tlp[current_path] = 1'b0;
        end
        current_valid = 1'b0;
      end

      // a debit report is sent only between TLPs of its path, so an open TLP
      // there has lost its later packets
      if (debit_active && in_tlp[record_debit_class]) begin
        close = 1'b1;
        close_to = record_debit_class;
        close_amount = received[record_debit_class];
        if (!drop[record_debit_class]) begin
          length_count = length_count + 2'd1;
        end
        in_tlp[record_debit_class] = 1'b0;
        if (current_path == record_debit_class) begin
          current_tlp = 1'b0;
        end
      end
    end

    // a disabled path restarts from sequence 0
    for (int c = 0; c < 3; c++) begin
      if (!active[c]) begin
        expected_seq[c] = 16'd0;
        in_tlp[c] = 1'b0;
        drop[c] = 1'b0;
        received[c] = 8'd0;
        if (current_path == 2'(c)) begin
          current_valid = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        expected_seq_q[c] <= 16'd0;
        received_q[c] <= 8'd0;
      end
      in_tlp_q <= 3'b000;
      drop_q <= 3'b000;
      current_valid_q <= 1'b0;
      current_tlp_q <= 1'b0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        expected_seq_q[c] <= expected_seq[c];
        received_q[c] <= received[c];
      end
      in_tlp_q <= in_tlp[2:0];
      drop_q <= drop[2:0];
      current_valid_q <= current_valid;
      current_tlp_q <= current_tlp;
    end
  end

  // data part of the link CRC
  // the CRC is linear, so the assembly stage adds only the part that its
  // running value gives
  pta_rx_crc #(.DWORDS(1)) u_crc_one (
    .crc_in  (32'd0),
    .data    (record_dw0),
    .crc_out (crc_one)
  );

  pta_rx_crc #(.DWORDS(2)) u_crc_two (
    .crc_in  (32'd0),
    .data    ({record_dw1, record_dw0}),
    .crc_out (crc_two)
  );

  always_ff @(posedge clk) begin
    frame_crc_one <= crc_one;
    frame_crc_two <= crc_two;
    frame_crc_expect <= crc_one ^ ~record_dw1;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      tlp_dwords_q[c] <= tlp_size[c];
    end
    current_path_q <= current_path;
    current_last_q <= current_last;
    current_full_q <= current_full;
  end

  // framing register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      discard_valid <= 1'b0;
      close_valid <= 1'b0;
      debit_valid <= 1'b0;
      sequence_error <= 1'b0;
      length_errors <= 2'd0;
    end else begin
      frame_valid <= frame;
      discard_valid <= discard;
      close_valid <= close;
      debit_valid <= record_valid & record_debit;
      sequence_error <= seq_error;
      length_errors <= length_count;
    end
  end

  always_ff @(posedge clk) begin
    frame_path <= path;
    frame_dw0 <= record_dw0;
    frame_dw1 <= record_dw1;
    frame_kind0 <= kind0;
    frame_kind1 <= kind1;
    frame_position <= position;
    frame_tlp_begin <= tlp_begin;
    frame_packet_begin <= packet_begin;
    frame_lines <= lines;
    frame_write <= write;
    discard_path <= discard_to;
    discard_dwords <= discard_amount;
    close_path <= close_to;
    close_dwords <= close_amount;
    close_check <= check;
    debit_class <= record_debit_class;
    debit_total <= record_debit_total;
  end

  assign tlp_open = in_tlp_q != 3'b000;

endmodule
