module pta_hub_up_port (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ready_rst_n,

  input  logic          up_valid,
  input  logic [255:0]  up_data,
  input  logic          up_last,
  output logic [2:0]    up_ready,

  input  logic [2:0]    allowed,
  output logic          write_busy,
  output logic          empty,
  output logic          candidate_valid,
  output logic [1:0]    candidate_class,
  output logic [3:0]    candidate_beats,
  output logic          candidate_skip,
  input  logic          pick,
  input  logic          read,
  input  logic [1:0]    read_class,
  output logic [255:0]  read_data
);

  import pta_pkg::*;

  // Ready asks for four beats more than the largest TLP of the class (9, 2
  // and 9 beats), so an adapter waits until the merge has read most of its
  // previous TLP. Its writes then stay out of the merge's reads of the same
  // buffer, which would cost fabric cycles, since the adapter's writes go first.
  localparam logic [2:0][4:0] READY_BEATS   = {5'd13, 5'd6, 5'd13};
  localparam logic [2:0][4:0] LARGEST_BEATS = {5'd9, 5'd2, 5'd9};

  localparam int LIMIT_P   = 6;
  localparam int LIMIT_NP  = 5;
  localparam int LIMIT_CPL = 5;
  localparam int ENTRIES   = LIMIT_P + LIMIT_NP + LIMIT_CPL;

  // input registers
  logic         in_valid_q;
  logic [255:0] in_data_q;
  logic         in_last_q;

  always_ff @(posedge clk) begin
    in_data_q <= up_data;
    in_last_q <= up_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= up_valid;
    end
  end

  // first-beat decode
  logic       in_tlp_q;
  logic [1:0] tlp_class_q;
  logic [3:0] tlp_reserve_q;
  logic [3:0] tlp_written_q;
  logic       tlp_absorbed_q;
  logic       first;
  logic [1:0] first_class;
  logic [3:0] first_beats;
  logic       first_ack;
  logic       first_local;
  logic [6:0] first_dwords;
  logic [1:0] write_class;
  logic [3:0] reserve;
  logic       beat_fits;
  logic [3:0] written_now;
  logic       write;
  logic       absorbed;

  assign first        = !in_tlp_q;
  assign first_class  = tlp_class(in_data_q[31:0]);
  assign first_dwords = tlp_dwords(in_data_q[31:0]);
  assign first_beats  = 4'((first_dwords + 7'd7) >> 3);

  // PME_TO_Ack: Msg without data, routed to the root complex, code 0x1B
  assign first_ack = in_data_q[30] == 1'b0 && in_data_q[28:24] == 5'b10101 && in_data_q[39:32] == 8'h1B;

  // Msg or MsgD with local routing, also absorbed here
  assign first_local = in_data_q[28:24] == 5'b10100;

  assign write_class = first ? first_class : tlp_class_q;
  assign reserve     = first ? first_beats : tlp_reserve_q;
  assign beat_fits   = first || tlp_written_q < tlp_reserve_q;
  assign written_now = first ? 4'd1 : tlp_written_q + {3'd0, beat_fits};
  assign write       = in_valid_q && beat_fits;
  assign absorbed    = first ? first_ack || first_local : tlp_absorbed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tlp_q       <= 1'b0;
      tlp_class_q    <= 2'd0;
      tlp_reserve_q  <= 4'd0;
      tlp_written_q  <= 4'd0;
      tlp_absorbed_q <= 1'b0;
    end else if (in_valid_q) begin
      in_tlp_q       <= !in_last_q;
      tlp_class_q    <= write_class;
      tlp_reserve_q  <= reserve;
      tlp_written_q  <= written_now;
      tlp_absorbed_q <= absorbed;
    end
  end

  // Buffer words 0-23 hold posted TLPs, 24-39 requests and 40-63 completions.
  // Posted TLPs and completions get two largest TLPs (9 beats) and six beats
  // more, and requests, one or two beats each, get 16. The 16 TLP entries are
  // shared out as 6, 5 and 5.
  logic [5:0]              write_address;
  logic [5:0]              read_address;
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][1:0] entry_class;
  logic [ENTRIES-1:0][3:0] entry_beats;
  logic [ENTRIES-1:0]      entry_absorbed;
  logic [2:0][4:0]         free_beats;
  logic [ENTRIES-1:0]      select;
  logic [ENTRIES-1:0]      select_and_later;
  logic [ENTRIES-1:0]      shift_q;
  logic [2:0][1:0]         free_entries;
  logic                    candidate_valid_q;
  logic [1:0]              candidate_class_q;
  logic [3:0]              candidate_beats_q;
  logic                    candidate_skip_q;

  pta_hub_queue #(
    .SIZE_P    (24),
    .SIZE_NP   (16),
    .SIZE_CPL  (24),
    .LIMIT_P   (LIMIT_P),
    .LIMIT_NP  (LIMIT_NP),
    .LIMIT_CPL (LIMIT_CPL)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (in_valid_q && first),
    .write         (write),
    .finish        (in_valid_q && in_last_q),
    .write_class   (write_class),
    .reserve_beats (reserve),
    .written_beats (written_now),
    .write_flag    (absorbed),
    .write_address (write_address),
    .read          (read),
    .read_class    (read_class),
    .read_address  (read_address),
    .remove        (pick),
    .remove_shift  (shift_q),
    .remove_class  (candidate_class_q),
    .drop          (1'b0),
    .drop_beats    (4'd0),
    .entry_valid   (entry_valid),
    .entry_class   (entry_class),
    .entry_beats   (entry_beats),
    .entry_flag    (entry_absorbed),
    .free_beats    (free_beats),
    .free_entries  (free_entries),
    .empty         (empty)
  );

  // candidate for the merge; an absorbed TLP (PME_TO_Ack or local message) needs no fabric room
  logic [ENTRIES-1:0] entry_posted;
  logic [ENTRIES-1:0] entry_allowed;
  logic [3:0]         allowed_class;

  assign allowed_class = {1'b0, allowed};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_posted[i]  = entry_class[i] == 2'(CLASS_P);
    assign entry_allowed[i] = allowed_class[entry_class[i]] || entry_absorbed[i];
  end

  pta_hub_order #(
    .ENTRIES (ENTRIES)
  ) u_order (
    .entry_valid    (entry_valid),
    .entry_posted   (entry_posted),
    .entry_allowed  (entry_allowed),
    .pick           (select),
    .pick_and_later (select_and_later)
  );

  // the selection is one-hot, so its fields are an OR of masked entries
  logic [1:0] select_class;
  logic [3:0] select_beats;
  logic       select_absorbed;

  always_comb begin
    select_class    = 2'd0;
    select_beats    = 4'd0;
    select_absorbed = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_class    = select_class | (entry_class[i] & {2{select[i]}});
      select_beats    = select_beats | (entry_beats[i] & {4{select[i]}});
      select_absorbed = select_absorbed | (entry_absorbed[i] & select[i]);
    end
  end

  // The candidate is registered, and the merge checks its class against the
  // fabric's room again. After a pick it is void for a cycle, since entries move.
  always_ff @(posedge clk) begin
    shift_q           <= select_and_later;
    candidate_class_q <= select_class;
    candidate_beats_q <= select_beats;
    candidate_skip_q  <= select_absorbed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= select != '0 && !pick;
    end
  end

  assign candidate_valid = candidate_valid_q;
  assign candidate_class = candidate_class_q;
  assign candidate_beats = candidate_beats_q;
  assign candidate_skip  = candidate_skip_q;
  assign write_busy      = in_valid_q;

  // Ready per class. It clears on the reset pin as well, so that it is
  // already low on the first edge that resets the logic behind it.
  logic [2:0] ready_q;

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_q <= 3'd0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        ready_q[c] <= free_beats[c] >= READY_BEATS[c] && free_entries[c][0];
      end
    end
  end

  assign up_ready = ready_q;

  // The adapter takes a set bit as room for one more TLP of the largest size
  // beyond every TLP whose first beat was taken two or more edges earlier.
  // A TLP whose first beat came one edge earlier already holds its lines and
  // entry here, so they are given back before the check. The classes share
  // neither lines nor entries. The terms are vectors outside the loop because
  // one simulator takes $past of a signal inside a loop from its first pass.
  logic [2:0]      starting;
  logic [2:0][4:0] starting_beats;

  for (genvar c = 0; c < 3; c++) begin : g_room_check
    assign starting[c]       = in_valid_q && first && write_class == 2'(c);
    assign starting_beats[c] = starting[c] ? {1'b0, reserve} : 5'd0;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ready_q[c] |-> {1'b0, free_beats[c]} + {1'b0, $past(starting_beats[c])} >= {1'b0, LARGEST_BEATS[c]}
                     && (free_entries[c][0] || $past(starting[c])));
  end

  // buffer, the adapter's writes first
  pta_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (write ? write_address : read_address),
    .wdata (in_data_q),
    .rdata (read_data)
  );

endmodule
