module pta_tx_intake
  import pta_pkg::*;
#(
  parameter int PROGRESS_DEPTH = 5,
  parameter int STAMP_WIDTH    = 3,
  parameter int DN_WINDOW      = 4,
  parameter int COUNT_WIDTH    = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ready_rst_n,
  input  logic                       accept,

  input  logic                       dn_valid,
  input  logic [255:0]               dn_data,
  input  logic                       dn_last,
  output logic [2:0]                 dn_ready,

  input  logic [4:0]                 alloc_slot,
  input  logic [7:0]                 alloc_row,
  input  logic [5:0]                 slot_free_count,
  output logic                       slot_alloc,

  input  logic [3*COUNT_WIDTH-1:0]   tracker_count,
  output logic                       entry_valid,
  output logic [1:0]                 entry_class,
  output logic [6:0]                 entry_dwords,
  output logic [4:0]                 entry_slot,

  output logic                       beat_valid,
  output logic [3:0]                 beat_word_valid,
  output logic [7:0]                 beat_row,
  output logic [255:0]               beat_data,
  output logic [STAMP_WIDTH-1:0]     beat_stamp,

  output logic                       lcrc_valid,
  output logic [1:0]                 lcrc_bank,
  output logic [7:0]                 lcrc_row,
  output logic [63:0]                lcrc_data,
  input  logic                       lcrc_grant,

  input  logic [3:0]                 stage_nonempty,
  input  logic [4*STAMP_WIDTH-1:0]   stage_head_stamp,
  input  logic                       stage_empty,

  output logic                       complete_valid,
  output logic [1:0]                 complete_class,

  output logic                       idle,
  output logic                       quiet
);

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;
  localparam int          QUIET_WIDTH = $clog2(DN_WINDOW + 1);

  // crc of one beat as a matrix over {data, state}, dword 0 and bit 31 first;
  // the loops run at elaboration only
  function automatic logic [31:0][287:0] beat_matrix();
    logic [31:0][287:0] terms;
    logic [287:0]       feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      terms[bit_index] = 288'(1) << bit_index;
    end
    for (int dw = 0; dw < 8; dw++) begin
      for (int bit_index = 31; bit_index >= 0; bit_index--) begin
        feedback = terms[31] ^ (288'(1) << (32 + 32*dw + bit_index));
        for (int term = 31; term > 0; term--) begin
          terms[term] = terms[term-1] ^ (CRC_POLY[term] ? feedback : 288'd0);
        end
        terms[0] = feedback;
      end
    end
    return terms;
  endfunction

  // undoing the crc of one zero dword, as a matrix over the state
  function automatic logic [31:0][31:0] unwind_matrix();
    logic [31:0][31:0] terms;
    logic [31:0][31:0] step;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      terms[bit_index] = 32'(1) << bit_index;
    end
    for (int round = 0; round < 32; round++) begin
      for (int term = 0; term < 32; term++) begin
        step[term] = terms[term] ^ (CRC_POLY[term] ? terms[0] : 32'd0);
      end
      terms[31] = terms[0];
      for (int term = 0; term < 31; term++) begin
        terms[term] = step[term+1];
      end
    end
    return terms;
  endfunction

  localparam logic [31:0][287:0] BEAT_MATRIX   = beat_matrix();
  localparam logic [31:0][31:0]  UNWIND_MATRIX = unwind_matrix();

  function automatic logic [31:0] crc_beat(input logic [31:0] state, input logic [255:0] data);
    logic [31:0] crc;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc[bit_index] = ^(BEAT_MATRIX[bit_index] & {data, state});
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_unwind(input logic [31:0] state);
    logic [31:0] crc;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc[bit_index] = ^(UNWIND_MATRIX[bit_index] & state);
    end
    return crc;
  endfunction

  // Requests and completions stop while fewer than six slots are free, and a
  // request and a completion can both start against the same ready value, so
  // together they can leave four. Posted TLPs keep no reserve and enter with
  // four, so they always pass requests and completions held for credits.
  function automatic logic [1:0] slot_reserve(input int class_index);
    if (class_index == CLASS_P) begin
      return 2'd0;
    end else begin
      return 2'd2;
    end
  endfunction

  // input register
  logic         in_valid_q;
  logic [255:0] in_data_q;
  logic         in_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= dn_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= dn_data;
    in_last_q <= dn_last;
  end

  // header decode
  logic        mid_q;
  logic [3:0]  beat_q;
  logic [6:0]  dwords_q;
  logic [7:0]  row_q;
  logic [STAMP_WIDTH-1:0] stamp_q;

  logic        first_beat;
  logic [31:0] header_dw0;
  logic [1:0]  decoded_class;
  logic [6:0]  decoded_dwords;

  assign first_beat     = in_valid_q && !mid_q;
  assign header_dw0     = in_data_q[31:0];
  assign decoded_class  = tlp_class(header_dw0);
  assign decoded_dwords = tlp_dwords(header_dw0);

  assign entry_valid     = first_beat;
  assign entry_class     = decoded_class;
  assign entry_dwords    = decoded_dwords;
  assign entry_slot      = alloc_slot;
  assign slot_alloc      = first_beat;

  // progress list
  logic [STAMP_WIDTH-1:0] head_q;
  logic [STAMP_WIDTH-1:0] tail_q;
  logic [STAMP_WIDTH:0]   count_q;

  logic [6:0]  current_dwords;
  logic [7:0]  current_row;
  logic [3:0]  current_beat;
  logic [STAMP_WIDTH-1:0] current_stamp;
  logic [5:0]  lcrc_word;

  assign current_dwords = first_beat ? decoded_dwords : dwords_q;
  assign current_row    = first_beat ? alloc_row : row_q;
  assign current_beat   = first_beat ? 4'd0 : beat_q;
  assign current_stamp  = first_beat ? tail_q : stamp_q;
  assign lcrc_word      = current_dwords[6:1];

  // the word that holds the lcrc is written once the crc is known
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      beat_word_valid[bank] = in_valid_q && ({current_beat, 2'(bank)} < lcrc_word);
    end
  end

  assign beat_valid = in_valid_q;
  assign beat_row   = current_row;
  assign beat_data  = in_data_q;
  assign beat_stamp = current_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_q <= 1'b0;
    end else if (in_valid_q) begin
      mid_q <= !in_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      beat_q   <= current_beat + 4'd1;
      row_q    <= current_row + 8'd1;
      dwords_q <= current_dwords;
      stamp_q  <= current_stamp;
    end
  end

  // crc over the beats
  logic [31:0] crc_q;
  logic        crc_store_q;
  logic [STAMP_WIDTH-1:0] crc_store_stamp_q;

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      crc_q <= crc_beat(first_beat ? CRC_INIT : crc_q, in_data_q);
    end
    crc_store_stamp_q <= current_stamp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_store_q <= 1'b0;
    end else begin
      crc_store_q <= in_valid_q && in_last_q;
    end
  end

  // last dword of an odd-length TLP shares the lcrc word
  logic [31:0] last_dword;
  logic [1:0]  last_pair;

  assign last_pair  = 2'((current_dwords - 7'd1) >> 1);
  assign last_dword = in_data_q[64*last_pair+:32];

  logic [1:0]  progress_class  [PROGRESS_DEPTH];
  logic [7:0]  progress_row    [PROGRESS_DEPTH];
  logic [6:0]  progress_dwords [PROGRESS_DEPTH];
  logic [31:0] progress_crc    [PROGRESS_DEPTH];
  logic [31:0] progress_last   [PROGRESS_DEPTH];
  logic [PROGRESS_DEPTH-1:0] progress_crc_valid_q;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PROGRESS_DEPTH; entry++) begin
      if (first_beat && tail_q == STAMP_WIDTH'(entry)) begin
        progress_class[entry]  <= decoded_class;
        progress_row[entry]    <= alloc_row;
        progress_dwords[entry] <= decoded_dwords;
      end
      if (in_valid_q && in_last_q && current_stamp == STAMP_WIDTH'(entry)) begin
        progress_last[entry] <= last_dword;
      end
      if (crc_store_q && crc_store_stamp_q == STAMP_WIDTH'(entry)) begin
        progress_crc[entry] <= crc_q;
      end
    end
  end

  function automatic logic [STAMP_WIDTH-1:0] next_stamp(input logic [STAMP_WIDTH-1:0] stamp);
    if (stamp == STAMP_WIDTH'(PROGRESS_DEPTH - 1)) begin
      return '0;
    end else begin
      return stamp + 1'b1;
    end
  endfunction

  // lcrc of the oldest TLP
  typedef enum logic [1:0] {
    HEAD_WAIT,
    HEAD_UNWIND,
    HEAD_FINISH
  } head_state_t;

  head_state_t head_state_q;
  logic [31:0] unwind_q;
  logic [2:0]  unwind_steps_q;
  logic        lcrc_written_q;
  logic        drained;
  logic        head_done;
  logic [1:0]  head_class;
  logic [7:0]  head_row;
  logic [6:0]  head_dwords;
  logic [31:0] head_crc;
  logic [31:0] head_last;
  logic [5:0]  head_lcrc_word;
  logic [31:0] lcrc_value;

  logic        head_crc_valid;

  always_comb begin
    head_class     = '0;
    head_row       = '0;
    head_dwords    = '0;
    head_crc       = '0;
    head_last      = '0;
    head_crc_valid = 1'b0;
    for (int entry = 0; entry < PROGRESS_DEPTH; entry++) begin
      if (head_q == STAMP_WIDTH'(entry)) begin
        head_class     = progress_class[entry];
        head_row       = progress_row[entry];
        head_dwords    = progress_dwords[entry];
        head_crc       = progress_crc[entry];
        head_last      = progress_last[entry];
        head_crc_valid = progress_crc_valid_q[entry];
      end
    end
  end

  assign head_lcrc_word = head_dwords[6:1];
  assign lcrc_value     = ~unwind_q;

  always_comb begin
    drained = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (stage_nonempty[bank] && stage_head_stamp[STAMP_WIDTH*bank+:STAMP_WIDTH] == head_q) begin
        drained = 1'b0;
      end
    end
  end

  assign lcrc_valid     = (head_state_q == HEAD_FINISH) && !lcrc_written_q;
  assign lcrc_bank      = head_lcrc_word[1:0];
  assign lcrc_row       = head_row + 8'(head_lcrc_word[5:2]);
  assign lcrc_data      = head_dwords[0] ? {lcrc_value, head_last} : {32'd0, lcrc_value};
  assign head_done      = (head_state_q == HEAD_FINISH) && lcrc_written_q && drained;
  assign complete_valid = head_done;
  assign complete_class = head_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state_q   <= HEAD_WAIT;
      lcrc_written_q <= 1'b0;
    end else begin
      case (head_state_q)
        HEAD_WAIT: begin
          if (count_q != '0 && head_crc_valid) begin
            // zero dwords after the TLP in its last beat are unwound one a cycle
            if (head_dwords[2:0] == 3'd0) begin
              head_state_q <= HEAD_FINISH;
            end else begin
              head_state_q <= HEAD_UNWIND;
            end
          end
        end
        HEAD_UNWIND: begin
          if (unwind_steps_q == 3'd1) begin
            head_state_q <= HEAD_FINISH;
          end
        end
        default: begin
          if (lcrc_grant) begin
            lcrc_written_q <= 1'b1;
          end
          if (head_done) begin
            lcrc_written_q <= 1'b0;
            head_state_q   <= HEAD_WAIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (head_state_q == HEAD_WAIT) begin
      unwind_q       <= head_crc;
      unwind_steps_q <= 3'd0 - head_dwords[2:0];
    end else if (head_state_q == HEAD_UNWIND) begin
      unwind_q       <= crc_unwind(unwind_q);
      unwind_steps_q <= unwind_steps_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q               <= '0;
      tail_q               <= '0;
      count_q              <= '0;
      progress_crc_valid_q <= '0;
    end else begin
      if (first_beat) begin
        tail_q <= next_stamp(tail_q);
      end
      if (head_done) begin
        head_q <= next_stamp(head_q);
      end
      count_q <= count_q + (STAMP_WIDTH+1)'(first_beat) - (STAMP_WIDTH+1)'(head_done);
      for (int entry = 0; entry < PROGRESS_DEPTH; entry++) begin
        if (first_beat && tail_q == STAMP_WIDTH'(entry)) begin
          progress_crc_valid_q[entry] <= 1'b0;
        end else if (crc_store_q && crc_store_stamp_q == STAMP_WIDTH'(entry)) begin
          progress_crc_valid_q[entry] <= 1'b1;
        end
      end
    end
  end

  // ready per class
  // the hub decides from its own register of dn_ready and its first beat lands
  // here two cycles later, so up to DN_WINDOW TLPs can start against one ready
  // value; every resource keeps room for that many
  logic [2:0] ready_next;
  logic [STAMP_WIDTH+1:0] progress_estimate;
  logic [5:0] slot_estimate;

  assign progress_estimate = (STAMP_WIDTH+2)'(count_q) + (STAMP_WIDTH+2)'(first_beat);
  assign slot_estimate     = slot_free_count - 6'(first_beat);

  always_comb begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      logic [COUNT_WIDTH:0] entries;
      entries = (COUNT_WIDTH+1)'(tracker_count[COUNT_WIDTH*class_index+:COUNT_WIDTH])
              + (COUNT_WIDTH+1)'(first_beat && decoded_class == 2'(class_index));
      ready_next[class_index] = accept
                             && stage_empty
                             && (progress_estimate + (STAMP_WIDTH+2)'(DN_WINDOW) <= (STAMP_WIDTH+2)'(PROGRESS_DEPTH))
                             && (slot_estimate >= 6'(DN_WINDOW) + 6'(slot_reserve(class_index)))
                             && (entries + (COUNT_WIDTH+1)'(DN_WINDOW) <= (COUNT_WIDTH+1)'(TRACKER_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      dn_ready <= 3'b000;
    end else begin
      dn_ready <= ready_next;
    end
  end

  // no TLP can still be on its way once ready has been low this long
  logic [QUIET_WIDTH-1:0] quiet_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count_q <= '0;
    end else if (in_valid_q || dn_ready != 3'b000) begin
      quiet_count_q <= '0;
    end else if (quiet_count_q != QUIET_WIDTH'(DN_WINDOW)) begin
      quiet_count_q <= quiet_count_q + 1'b1;
    end
  end

  assign quiet = (quiet_count_q == QUIET_WIDTH'(DN_WINDOW));
  assign idle  = !mid_q && count_q == '0;

  // unused dwords of a last beat must be zero for the crc
  logic [7:0] beat_dword_used;

  always_comb begin
    for (int dw = 0; dw < 8; dw++) begin
      beat_dword_used[dw] = ({current_beat, 3'(dw)} < current_dwords);
    end
  end

  for (genvar dw = 0; dw < 8; dw++) begin : g_padding_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      in_valid_q && !beat_dword_used[dw] |-> in_data_q[32*dw+:32] == 32'd0);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    first_beat |-> count_q < (STAMP_WIDTH+1)'(PROGRESS_DEPTH));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid_q && in_last_q |-> {current_beat, 3'd7} >= current_dwords - 7'd1);

endmodule
