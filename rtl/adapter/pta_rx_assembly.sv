module pta_rx_assembly
  import pta_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   path_active,

  input  logic         frame_valid,
  input  logic [1:0]   frame_path,
  input  logic [31:0]  frame_dw0,
  input  logic [31:0]  frame_dw1,
  input  logic [1:0]   frame_kind0,
  input  logic [1:0]   frame_kind1,
  input  logic [1:0]   frame_position,
  input  logic         frame_tlp_begin,
  input  logic         frame_packet_begin,
  input  logic [4:0]   frame_lines,
  input  logic         frame_write,
  input  logic [31:0]  frame_crc_one,
  input  logic [31:0]  frame_crc_two,
  input  logic [31:0]  frame_crc_expect,
  input  logic         close_valid,
  input  logic [1:0]   close_path,
  input  logic [7:0]   close_dwords,
  input  logic         close_check,

  input  logic         select_valid,
  input  logic [1:0]   select_class,
  input  logic         release_valid,
  input  logic [1:0]   release_class,
  input  logic [4:0]   release_lines,

  output logic         write_valid,
  output logic [7:0]   write_line,
  output logic [127:0] write_data,
  output logic [2:0]   available,
  output logic         pass_valid,
  output logic [1:0]   pass_class,
  output logic [7:0]   pass_line,
  output logic         refund_valid,
  output logic [1:0]   refund_path,
  output logic [7:0]   refund_dwords,
  output logic         lcrc_error,
  output logic         length_error,
  output logic         empty
);

  localparam logic [1:0] DW_DATA = 2'd1;
  localparam logic [1:0] DW_LCRC = 2'd2;

  function automatic logic [7:0] region_first(input int path);
    case (path)
      0: return 8'd0;
      1: return 8'(RX_LINES_P);
      default: return 8'(RX_LINES_P + RX_LINES_NP);
    endcase
  endfunction

  function automatic logic [7:0] region_last(input int path);
    case (path)
      0: return 8'(RX_LINES_P - 1);
      1: return 8'(RX_LINES_P + RX_LINES_NP - 1);
      default: return 8'(RX_LINES_P + RX_LINES_NP + RX_LINES_CPL - 1);
    endcase
  endfunction

  function automatic logic [6:0] region_size(input int path);
    case (path)
      0: return 7'(RX_LINES_P);
      1: return 7'(RX_LINES_NP);
      default: return 7'(RX_LINES_CPL);
    endcase
  endfunction

  logic [3:0]   active;
  logic [31:0]  crc_q [3];
  logic [7:0]   fill_line_q [3];
  logic [7:0]   commit_line_q [3];
  logic [6:0]   used_q [3];
  logic [6:0]   ready_count_q [3];
  logic [2:0]   no_room_q;
  logic [31:0]  partial_q [3];

  logic [1:0]   path;
  logic [31:0]  crc_start;
  logic [31:0]  shift_one;
  logic [31:0]  shift_two;
  logic [31:0]  crc_one;
  logic [31:0]  crc_two;
  logic         lcrc_match;
  logic         fits;
  logic         no_room;
  logic         write_enable;
  logic         straddle;
  logic [31:0]  line [4];
  logic         passed;
  logic         failed;
  logic         release_q;
  logic [1:0]   release_class_q;
  logic [4:0]   release_lines_q;

  // a two-bit path index never reads past the end
  assign active = {1'b0, path_active};
  assign path = frame_path;

  // link CRC, the running value shifted over one or two dwords plus the data
  // part from the framing stage
  assign crc_start = frame_tlp_begin ? 32'hFFFF_FFFF : crc_q[path];

  pta_rx_crc #(.DWORDS(1)) u_shift_one (
    .crc_in  (crc_start),
    .data    (32'd0),
    .crc_out (shift_one)
  );

  pta_rx_crc #(.DWORDS(2)) u_shift_two (
    .crc_in  (crc_start),
    .data    (64'd0),
    .crc_out (shift_two)
  );

  assign crc_one = shift_one ^ frame_crc_one;
  assign crc_two = shift_two ^ frame_crc_two;
  assign lcrc_match = (frame_kind0 == DW_LCRC) ? (crc_start == ~frame_dw0) : (shift_one == frame_crc_expect);

  // room for the whole TLP is checked once, at its first dword
  assign fits = {2'b00, frame_lines} <= region_size(int'(path)) - used_q[path];
  assign no_room = frame_tlp_begin ? (frame_kind0 == DW_DATA && !fits) : no_room_q[path];

  // line assembly, at most one line written a cycle
  assign straddle = (frame_kind0 == DW_DATA) && (frame_position == 2'd3) && (frame_kind1 == DW_DATA);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      line[j] = frame_packet_begin ? 32'd0 : partial_q[j];
    end
    line[3] = 32'd0;
    for (int j = 0; j < 4; j++) begin
      if (frame_kind0 == DW_DATA && frame_position == 2'(j)) begin
        line[j] = frame_dw0;
      end
      if (frame_kind1 == DW_DATA && frame_position != 2'd3 && frame_position + 2'd1 == 2'(j)) begin
        line[j] = frame_dw1;
      end
    end
  end

  assign write_enable = frame_valid & frame_write & ~no_room & active[path];

  // a TLP closed as its path is disabled is dropped uncounted, as one that passed is
  assign passed = close_valid & close_check & lcrc_match & ~no_room;
  assign failed = close_valid & close_check & ~passed & active[close_path];

  // a TLP that passed starts at its path's commit line
  assign pass_valid = passed & active[close_path];
  assign pass_class = close_path;
  assign pass_line  = commit_line_q[close_path];

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      for (int j = 0; j < 3; j++) begin
        if (frame_write) begin
          partial_q[j] <= (j == 0 && straddle) ? frame_dw1 : 32'd0;
        end else begin
          partial_q[j] <= line[j];
        end
      end
    end
  end

  // space comes back a cycle after the last beat, which only delays it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_class_q <= release_class;
    release_lines_q <= release_lines;
  end

  // per path pointers and counts
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (!rst_n || !active[c]) begin
        crc_q[c] <= 32'hFFFF_FFFF;
        fill_line_q[c] <= region_first(c);
        commit_line_q[c] <= region_first(c);
        used_q[c] <= 7'd0;
        ready_count_q[c] <= 7'd0;
        no_room_q[c] <= 1'b0;
      end else begin
        logic [7:0] fill_line;
        logic [6:0] used;
        logic [6:0] ready_count;

        fill_line = fill_line_q[c];
        used = used_q[c];
        ready_count = ready_count_q[c];

        if (frame_valid && path == 2'(c)) begin
          if (frame_kind0 == DW_DATA) begin
            crc_q[c] <= (frame_kind1 == DW_DATA) ? crc_two : crc_one;
          end
          if (frame_tlp_begin) begin
            fill_line = commit_line_q[c];
            no_room_q[c] <= no_room;
          end
          if (write_enable) begin
            fill_line = (fill_line == region_last(c)) ? region_first(c) : fill_line + 8'd1;
          end
        end

        if (passed && close_path == 2'(c)) begin
          commit_line_q[c] <= fill_line;
          used = used + {2'b00, frame_lines};
          ready_count = ready_count + 7'd1;
        end

        if (select_valid && select_class == 2'(c)) begin
          ready_count = ready_count - 7'd1;
        end

        if (release_q && release_class_q == 2'(c)) begin
          used = used - {2'b00, release_lines_q};
        end

        fill_line_q[c] <= fill_line;
        used_q[c] <= used;
        ready_count_q[c] <= ready_count;
      end
    end
  end

  // bank write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_line <= (frame_tlp_begin) ? commit_line_q[path] : fill_line_q[path];
    write_data <= {line[3], line[2], line[1], line[0]};
  end

  // failed TLPs return their credits at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refund_valid <= 1'b0;
      lcrc_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      refund_valid <= failed;
      lcrc_error <= failed & ~no_room;
      length_error <= frame_valid & frame_tlp_begin & frame_kind0 == DW_DATA & ~fits & active[path];
    end
  end

  always_ff @(posedge clk) begin
    refund_path <= close_path;
    refund_dwords <= close_dwords;
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      available[c] = ready_count_q[c] != 7'd0;
    end
  end

  assign empty = (used_q[0] == 7'd0) && (used_q[1] == 7'd0) && (used_q[2] == 7'd0)
              && (ready_count_q[0] == 7'd0) && (ready_count_q[1] == 7'd0) && (ready_count_q[2] == 7'd0);

endmodule
