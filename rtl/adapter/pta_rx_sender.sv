module pta_rx_sender
  import pta_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   path_active,
  input  logic [15:0]  completer_id,
  input  logic [2:0]   up_room,
  input  logic [2:0]   available,
  input  logic         bank_busy,

  input  logic         pass_valid,
  input  logic [1:0]   pass_class,
  input  logic [7:0]   pass_line,

  output logic         read_enable,
  output logic [7:0]   read_line,
  input  logic [127:0] read_data,

  output logic         select_valid,
  output logic [1:0]   select_class,
  output logic         release_valid,
  output logic [1:0]   release_class,
  output logic [4:0]   release_lines,
  output logic [6:0]   release_credits,

  output logic         up_valid,
  output logic [255:0] up_data,
  output logic         up_last,

  input  logic         flush_ur_valid,
  input  logic [31:0]  flush_ur_fields,
  output logic         flush_ur_ready,

  output logic         passed,
  output logic         idle
);

  // the hub sees a first beat two cycles after it leaves and its room signal
  // reaches here two cycles later, so no TLP starts within that window
  localparam logic [1:0] ROOM_HOLDOFF = 2'd3;

  localparam int SOURCE_UR = 3;

  function automatic logic [7:0] region_first(input logic [1:0] path);
    case (path)
      2'd0: return 8'd0;
      2'd1: return 8'(RX_LINES_P);
      default: return 8'(RX_LINES_P + RX_LINES_NP);
    endcase
  endfunction

  function automatic logic [7:0] region_last(input logic [1:0] path);
    case (path)
      2'd0: return 8'(RX_LINES_P - 1);
      2'd1: return 8'(RX_LINES_P + RX_LINES_NP - 1);
      default: return 8'(RX_LINES_P + RX_LINES_NP + RX_LINES_CPL - 1);
    endcase
  endfunction

  function automatic logic [6:0] region_size(input logic [1:0] path);
    case (path)
      2'd0: return 7'(RX_LINES_P);
      2'd1: return 7'(RX_LINES_NP);
      default: return 7'(RX_LINES_CPL);
    endcase
  endfunction

  // Unsupported Request completion for a flushed request, with the fixed byte
  // count and lower address of every UR completion
  function automatic logic [95:0] unsupported_completion(input logic [31:0] fields, input logic [15:0] completer);
    logic [23:0] requester_tag;
    logic [5:0]  copied_high;
    logic [1:0]  copied_low;
    requester_tag = fields[31:8];
    copied_high   = fields[7:2];
    copied_low    = fields[1:0];
    return {
      requester_tag, 8'd0,
      completer, 3'b001, 1'b0, 12'd4,
      3'b000, 5'b01010, copied_high, 4'b0000, copied_low, 2'b00, 10'd0
    };
  endfunction

  // entry 3 stays at its reset value, so that a two-bit class index never
  // reads past the end
  logic [3:0]   active;
  logic [3:0]   room_by_class;
  logic [7:0]   head_q [4];
  logic         current_valid_q;
  logic [1:0]   current_class_q;
  logic [7:0]   current_line_q;
  logic [4:0]   line_index_q;
  logic [4:0]   lines_q;
  logic         lines_known_q;
  logic         advance_q;
  logic [6:0]   dwords_q;
  logic         stale_q;
  logic         return_valid_q;
  logic [4:0]   return_index_q;
  logic         up_valid_q;
  logic         up_last_q;
  logic         up_first_q;
  logic         up_tlp_q;
  logic [255:0] up_data_q;
  logic [1:0]   release_class_q;
  logic [4:0]   release_lines_q;
  logic [6:0]   release_credits_q;
  logic         release_stale_q;
  logic         first_pending_q;
  logic         first_released_q;
  logic         held_q;
  logic [1:0]   holdoff_q;
  logic [1:0]   last_source_q;
  logic [2:0]   released;

  logic         issue_done;
  logic         may_select;
  logic [3:0]   requests;
  logic         chosen;
  logic [1:0]   source;
  logic         select_tlp;
  logic         select_ur;
  logic [6:0]   return_dwords;
  logic [4:0]   return_lines;
  logic         return_last;
  logic         return_extra;
  logic         beat;
  logic         first_beat;
  logic         room;
  logic         release_first;
  logic         abandon;

  assign active = {1'b0, path_active};
  assign room_by_class = {1'b0, up_room};

  assign issue_done = lines_known_q && (line_index_q >= lines_q);
  assign may_select = (!current_valid_q || issue_done) && !first_pending_q && (holdoff_q == 2'd0);

  // a UR completion waits until no line is on its way to the beat register
  assign requests = {flush_ur_valid & up_room[CLASS_CPL] & ~return_valid_q, available & released & up_room};

  // round robin from the source after the last one served
  always_comb begin
    logic [1:0] candidate;
    chosen = 1'b0;
    source = last_source_q;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_source_q + 2'(step);
      if (!chosen && requests[candidate]) begin
        chosen = 1'b1;
        source = candidate;
      end
    end
  end

  assign select_tlp = may_select & chosen & (source != 2'(SOURCE_UR));
  assign select_ur = may_select & chosen & (source == 2'(SOURCE_UR));

  // nothing passes an older posted TLP
  pta_rx_order u_order (
    .clk           (clk),
    .rst_n         (rst_n),
    .path_active   (path_active),
    .pass_valid    (pass_valid),
    .pass_class    (pass_class),
    .pass_line     (pass_line),
    .select_valid  (select_tlp),
    .select_class  (source),
    .head_p_line   (head_q[CLASS_P][6:0]),
    .head_np_line  (head_q[CLASS_NP]),
    .head_cpl_line (head_q[CLASS_CPL]),
    .released      (released)
  );

  // the count of waiting TLPs drops a cycle later, which is safe because no
  // other TLP is chosen before the first beat of this one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= select_tlp;
    end
  end

  always_ff @(posedge clk) begin
    select_class <= source;
  end

  // bank reads, one line a cycle when no write holds the banks
  // lines after the first beat wait until that beat has found room upstream
  assign room = room_by_class[current_class_q];
  assign read_enable = current_valid_q && !bank_busy && !issue_done
                    && (line_index_q < 5'd2 || first_released_q);
  assign read_line = current_line_q;

  // line 0 gives the TLP size, so line 1 is read before it is known
  assign return_dwords = (return_index_q == 5'd0) ? tlp_dwords(read_data[31:0]) : dwords_q;
  assign return_lines = 5'((return_dwords + 7'd3) >> 2);
  assign return_last = (return_index_q == return_lines - 5'd1);
  assign return_extra = (return_index_q >= return_lines);
  assign beat = return_valid_q && (return_index_q[0] ? !return_extra : return_last);
  assign first_beat = beat && (return_index_q <= 5'd1);
  // a flushed path's TLP is dropped if none of it has gone up yet
  assign abandon = (first_beat || held_q) && (stale_q || !active[current_class_q]);
  assign release_first = (first_beat || held_q) && room && !abandon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      lines_known_q <= 1'b0;
      advance_q <= 1'b0;
      stale_q <= 1'b0;
      return_valid_q <= 1'b0;
      up_valid_q <= 1'b0;
      first_pending_q <= 1'b0;
      first_released_q <= 1'b0;
      held_q <= 1'b0;
      holdoff_q <= 2'd0;
      last_source_q <= 2'd3;
    end else begin
      return_valid_q <= read_enable;
      advance_q <= return_valid_q && return_index_q == 5'd0;

      if (current_valid_q && !active[current_class_q]) begin
        stale_q <= 1'b1;
      end

      if (return_valid_q && return_index_q == 5'd0) begin
        lines_known_q <= 1'b1;
      end

      if (select_tlp) begin
        current_valid_q <= 1'b1;
        lines_known_q <= 1'b0;
        stale_q <= 1'b0;
      end else if (select_ur || (current_valid_q && issue_done) || abandon) begin
        current_valid_q <= 1'b0;
      end

      if (chosen && may_select) begin
        last_source_q <= source;
      end

      // a first beat whose room fell after the TLP was chosen waits for it
      up_valid_q <= (beat && !first_beat) || release_first || select_ur;
      held_q <= (held_q || first_beat) && !room && !abandon;
      if (select_tlp) begin
        first_released_q <= 1'b0;
      end else if (release_first) begin
        first_released_q <= 1'b1;
      end

      if (holdoff_q != 2'd0) begin
        holdoff_q <= holdoff_q - 2'd1;
      end
      if (up_valid_q && up_first_q) begin
        first_pending_q <= 1'b0;
        holdoff_q <= ROOM_HOLDOFF;
      end
      if (abandon) begin
        first_pending_q <= 1'b0;
      end
      if (select_tlp || select_ur) begin
        first_pending_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_tlp) begin
      current_class_q <= source;
      current_line_q <= head_q[source];
      line_index_q <= 5'd0;
    end else if (read_enable) begin
      current_line_q <= (current_line_q == region_last(current_class_q)) ? region_first(current_class_q) : current_line_q + 8'd1;
      line_index_q <= line_index_q + 5'd1;
    end
    if (read_enable) begin
      return_index_q <= line_index_q;
    end
    if (return_valid_q && return_index_q == 5'd0) begin
      lines_q <= return_lines;
      dwords_q <= return_dwords;
    end
  end

  // next TLP of each path, a cycle after the size is known, which is safe
  // because the path is not chosen again before the first beat
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n || !active[c]) begin
        head_q[c] <= region_first(2'(c));
      end else if (advance_q && current_class_q == 2'(c)) begin
        logic [8:0] advanced;
        advanced = {1'b0, head_q[c]} + {4'd0, lines_q};
        if (advanced > {1'b0, region_last(2'(c))}) begin
          advanced = advanced - {2'b00, region_size(2'(c))};
        end
        head_q[c] <= advanced[7:0];
      end
    end
  end

  // beat register, loaded a half at a time
  always_ff @(posedge clk) begin
    if (select_ur) begin
      up_data_q <= {160'd0, unsupported_completion(flush_ur_fields, completer_id)};
      up_last_q <= 1'b1;
      up_first_q <= 1'b1;
      up_tlp_q <= 1'b0;
    end else if (return_valid_q && !return_extra) begin
      if (!return_index_q[0]) begin
        up_data_q[127:0] <= read_data;
        if (return_last) begin
          up_data_q[255:128] <= 128'd0;
        end
      end else begin
        up_data_q[255:128] <= read_data;
      end
      up_last_q <= return_last;
      up_first_q <= (return_index_q <= 5'd1);
      up_tlp_q <= 1'b1;
    end
    if (return_valid_q && return_last) begin
      release_class_q <= current_class_q;
      release_lines_q <= return_lines;
      release_credits_q <= 7'(({1'b0, return_dwords} + 8'd4) >> 2);
      release_stale_q <= stale_q | ~active[current_class_q];
    end
  end

  assign up_valid = up_valid_q;
  assign up_data = up_data_q;
  assign up_last = up_last_q;

  // space and credits return once the last beat has gone up
  assign release_valid = up_valid_q & up_last_q & up_tlp_q & ~release_stale_q;
  assign release_class = release_class_q;
  assign release_lines = release_lines_q;
  assign release_credits = release_credits_q;
  assign passed = up_valid_q & up_last_q & up_tlp_q;

  // the request's fields stay at the flush control until the completion is built
  assign flush_ur_ready = select_ur;

  // the order unit's release is a cycle old, so no choice follows a choice or a
  // move of the chosen class's head (an abandon may move another class's head)
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    select_tlp |-> !$past(select_tlp) && !($past(advance_q) && $past(current_class_q) == source));

  assign idle = ~current_valid_q & ~return_valid_q & ~up_valid_q & ~first_pending_q & ~held_q;

endmodule
