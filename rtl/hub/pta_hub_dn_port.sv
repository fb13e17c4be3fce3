module pta_hub_dn_port (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_enable,
  input  logic                port_stop,
  input  logic                fabric_busy,

  input  logic                queue_start,
  input  logic                queue_write,
  input  logic                queue_finish,
  input  logic [1:0]          queue_class,
  input  logic [3:0]          queue_reserve,
  input  logic [3:0]          queue_written,
  input  logic [255:0]        queue_data,
  output logic [2:0][4:0]     free_beats,
  output logic [2:0][1:0]     free_entries,

  output logic                dn_valid,
  output logic [255:0]        dn_data,
  output logic                dn_last,
  input  logic [2:0]          dn_ready,

  output logic                flush_discard_request,
  input  logic                flush_discard_grant,
  output logic                flush_ur_request,
  output logic [31:0]         flush_ur_fields,
  input  logic                flush_ur_grant,

  output logic                stopped,
  output logic                flushed
);

  import pta_pkg::*;

  // The adapter must lower dn_ready for a class by the second edge after it
  // takes the first beat of a TLP of that class. This many cycles pass from
  // the read of that first beat before the same class may start again.
  localparam logic [2:0] READY_HOLD = 3'd4;

  localparam int LIMIT_P   = 4;
  localparam int LIMIT_NP  = 8;
  localparam int LIMIT_CPL = 4;
  localparam int ENTRIES   = LIMIT_P + LIMIT_NP + LIMIT_CPL;

  // Buffer words 0-23 hold posted TLPs, 24-39 requests and 40-63 completions.
  // Posted TLPs and completions get two largest TLPs (9 beats) and six beats
  // more, and requests, one or two beats each, get 16. Each class also has its
  // own share of the 16 TLP entries (4, 8 and 4), so that a class that cannot
  // leave never holds up another.
  logic                      queue_read;
  logic [1:0]                read_class;
  logic [5:0]                write_address;
  logic [5:0]                read_address;
  logic                      removal;
  logic                      drop;
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][1:0]   entry_class;
  logic [ENTRIES-1:0][3:0]   entry_beats;
  logic [ENTRIES-1:0]        entry_flag_unused;
  logic                      empty;
  logic                      candidate_valid_q;
  logic [1:0]                candidate_class_q;
  logic [3:0]                candidate_beats_q;
  logic [ENTRIES-1:0]        candidate_shift_q;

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
    .start         (queue_start),
    .write         (queue_write),
    .finish        (queue_finish),
    .write_class   (queue_class),
    .reserve_beats (queue_reserve),
    .written_beats (queue_written),
    .write_flag    (1'b0),
    .write_address (write_address),
    .read          (queue_read),
    .read_class    (read_class),
    .read_address  (read_address),
    .remove        (removal),
    .remove_shift  (drop ? '1 : candidate_shift_q),
    .remove_class  (drop ? entry_class[0] : candidate_class_q),
    .drop          (drop),
    .drop_beats    (entry_beats[0]),
    .entry_valid   (entry_valid),
    .entry_class   (entry_class),
    .entry_beats   (entry_beats),
    .entry_flag    (entry_flag_unused),
    .free_beats    (free_beats),
    .free_entries  (free_entries),
    .empty         (empty)
  );

  // adapter room per class
  logic [2:0]         ready_q;
  logic [2:0][2:0]    hold_q;
  logic [2:0]         allowed;
  logic [3:0]         allowed_class;
  logic [ENTRIES-1:0] entry_posted;
  logic [ENTRIES-1:0] entry_allowed;
  logic [ENTRIES-1:0] select;
  logic [ENTRIES-1:0] select_and_later;

  for (genvar c = 0; c < 3; c++) begin : g_allowed
    assign allowed[c] = ready_q[c] && hold_q[c] == 3'd0;
  end

  assign allowed_class = {1'b0, allowed};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_posted[i]  = entry_class[i] == 2'(CLASS_P);
    assign entry_allowed[i] = allowed_class[entry_class[i]];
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

  always_comb begin
    select_class = 2'd0;
    select_beats = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_class = select_class | (entry_class[i] & {2{select[i]}});
      select_beats = select_beats | (entry_beats[i] & {4{select[i]}});
    end
  end

  // The next TLP is chosen a cycle ahead and checked against the adapter's
  // room again when it starts. Any removal voids it, since entries move.
  always_ff @(posedge clk) begin
    candidate_shift_q <= select_and_later;
    candidate_class_q <= select_class;
    candidate_beats_q <= select_beats;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= select != '0 && !removal;
    end
  end

  // sender and flush state
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_READ,
    FLUSH_ANSWER
  } flush_state_t;

  flush_state_t flush_state_q;
  logic         sending_q;
  logic [1:0]   send_class_q;
  logic [3:0]   remaining_q;
  logic         send_first_q;
  logic         pick;
  logic         issue;
  logic         valid_q;
  logic         last_q;

  assign pick  = !sending_q && port_enable && !port_stop && flush_state_q == FLUSH_IDLE
              && candidate_valid_q && allowed_class[candidate_class_q];
  assign issue = sending_q && !queue_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 3'd0;
      hold_q       <= '0;
      sending_q    <= 1'b0;
      send_class_q <= 2'd0;
      remaining_q  <= 4'd0;
      send_first_q <= 1'b0;
      valid_q      <= 1'b0;
      last_q       <= 1'b0;
    end else begin
      ready_q <= dn_ready;
      for (int c = 0; c < 3; c++) begin
        if (issue && send_first_q && send_class_q == 2'(c)) begin
          hold_q[c] <= READY_HOLD;
        end else if (hold_q[c] != 3'd0) begin
          hold_q[c] <= hold_q[c] - 3'd1;
        end
      end
      if (pick) begin
        sending_q    <= 1'b1;
        send_class_q <= candidate_class_q;
        remaining_q  <= candidate_beats_q;
        send_first_q <= 1'b1;
      end else if (issue) begin
        sending_q    <= remaining_q != 4'd1;
        remaining_q  <= remaining_q - 4'd1;
        send_first_q <= 1'b0;
      end
      valid_q <= issue;
      last_q  <= issue && remaining_q == 4'd1;
    end
  end

  // flush of a disabled port
  logic        flush_active;
  logic        flush_read;
  logic [31:0] flush_fields_q;

  // oldest first, with posted TLPs and completions dropped and requests answered
  assign flush_active          = !port_enable && !sending_q && flush_state_q == FLUSH_IDLE && entry_valid[0];
  assign flush_discard_request = flush_active && entry_class[0] != 2'(CLASS_NP);
  assign flush_read            = flush_active && entry_class[0] == 2'(CLASS_NP) && !queue_write;
  assign flush_ur_request      = flush_state_q == FLUSH_ANSWER;
  assign flush_ur_fields       = flush_fields_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state_q <= FLUSH_IDLE;
    end else begin
      case (flush_state_q)
        FLUSH_IDLE: begin
          if (flush_read) begin
            flush_state_q <= FLUSH_READ;
          end
        end
        FLUSH_READ: begin
          flush_state_q <= FLUSH_ANSWER;
        end
        FLUSH_ANSWER: begin
          if (flush_ur_grant) begin
            flush_state_q <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state_q <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // requester ID, tag, byte 1 and the low attributes of the flushed request
  always_ff @(posedge clk) begin
    if (flush_state_q == FLUSH_READ) begin
      flush_fields_q <= {dn_data[63:40], dn_data[23:18], dn_data[13:12]};
    end
  end

  assign drop    = (flush_discard_request && flush_discard_grant) || (flush_ur_request && flush_ur_grant);
  assign removal = pick || drop;

  // buffer, the intake's writes first
  assign queue_read = issue;
  assign read_class = flush_read ? 2'(CLASS_NP) : send_class_q;

  pta_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (queue_write || issue || flush_read),
    .we    (queue_write),
    .addr  (queue_write ? write_address : read_address),
    .wdata (queue_data),
    .rdata (dn_data)
  );

  assign dn_valid = valid_q;
  assign dn_last  = last_q;

  // status; while every port is stopping and no adapter sends, a port also waits for the fabric side
  logic stopped_q;
  logic flushed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped_q <= 1'b0;
      flushed_q <= 1'b0;
    end else begin
      stopped_q <= port_stop && !sending_q && !fabric_busy;
      flushed_q <= !port_enable && !sending_q && empty && flush_state_q == FLUSH_IDLE;
    end
  end

  assign stopped = stopped_q;
  assign flushed = flushed_q;

endmodule
