module pta_rx_parser
  import pta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_active,
  input  logic [2:0]  path_active,
  input  logic        stop,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [1:0]  word_sop,
  output logic        word_take,
  output logic        boundary,
  output logic        halted,

  output logic        record_valid,
  output logic        record_abandon_before,
  output logic        record_abandon_after,
  output logic        record_begin,
  output logic [1:0]  record_path,
  output logic        record_first,
  output logic        record_last,
  output logic        record_full,
  output logic [15:0] record_seq,
  output logic [1:0]  record_count,
  output logic [31:0] record_dw0,
  output logic [31:0] record_dw1,
  output logic        record_end,
  output logic        record_debit,
  output logic [1:0]  record_debit_class,
  output logic [15:0] record_debit_total,

  output logic        grant_valid,
  output logic [1:0]  grant_class,
  output logic [15:0] grant_total,
  output logic        dllp_valid,
  output logic [31:0] dllp_data,
  output logic [2:0]  length_errors,
  output logic [1:0]  path_errors
);

  typedef enum logic [2:0] {
    KIND_SKIP,
    KIND_DATA,
    KIND_GRANT,
    KIND_DLLP,
    KIND_DEBIT
  } kind_t;

  logic        sync_q;
  logic [6:0]  remaining_q;
  kind_t       kind_q;
  logic [1:0]  data_path_q;
  logic        header_first_q;
  logic        header_last_q;
  logic        header_full_q;
  logic [15:0] header_seq_q;
  logic        presented_q;
  logic [2:0]  open_q;
  logic        halted_q;

  logic        sync;
  logic [6:0]  remaining;
  kind_t       kind;
  logic [1:0]  data_path;
  logic        header_first;
  logic        header_last;
  logic        header_full;
  logic [15:0] header_seq;
  logic        presented;
  logic [2:0]  open;

  logic        abandon_before;
  logic        abandon_after;
  logic        begin_packet;
  logic [1:0]  begin_path;
  logic        begin_first;
  logic        begin_last;
  logic        begin_full;
  logic [15:0] begin_seq;
  logic [1:0]  count;
  logic [31:0] dw0;
  logic [31:0] dw1;
  logic        end_packet;
  logic        debit;
  logic [1:0]  debit_class;
  logic [15:0] debit_total;
  logic        grant;
  logic [1:0]  grant_path;
  logic [15:0] grant_count;
  logic        dllp;
  logic [31:0] dllp_word;
  logic [2:0]  length_count;
  logic [1:0]  path_count;
  logic        take;
  logic        halt_next;
  logic [3:0]  data_path_active;

  // indexed by path ID, so path 0 reads a constant 0
  assign data_path_active = {path_active, 1'b0};

  assign take = word_valid & ~halted_q;
  assign word_take = take;

  // two halves in stream order, half 0 first
  always_comb begin
    logic [31:0] half;
    logic [7:0]  length;
    logic [1:0]  target;

    half = 32'd0;
    length = 8'd0;
    target = 2'd0;
    sync = sync_q;
    remaining = remaining_q;
    kind = kind_q;
    data_path = data_path_q;
    header_first = header_first_q;
    header_last = header_last_q;
    header_full = header_full_q;
    header_seq = header_seq_q;
    presented = presented_q;
    open = open_q;

    abandon_before = 1'b0;
    abandon_after = 1'b0;
    begin_packet = 1'b0;
    begin_path = 2'd0;
    begin_first = 1'b0;
    begin_last = 1'b0;
    begin_full = 1'b0;
    begin_seq = 16'd0;
    count = 2'd0;
    dw0 = 32'd0;
    dw1 = 32'd0;
    end_packet = 1'b0;
    debit = 1'b0;
    debit_class = 2'd0;
    debit_total = 16'd0;
    grant = 1'b0;
    grant_path = 2'd0;
    grant_count = 16'd0;
    dllp = 1'b0;
    dllp_word = 32'd0;
    length_count = 3'd0;
    path_count = 2'd0;

    if (take && port_active) begin
      for (int h = 0; h < 2; h++) begin
        half = word_data[32*h+:32];
        length = half[23:16];
        target = half[29:28] - 2'd1;

        if (word_sop[h]) begin
          // marker inside an unfinished packet
          if (remaining != 7'd0) begin
            length_count = length_count + 3'd1;
            if (kind == KIND_DATA) begin
              open[data_path] = 1'b0;
              if (presented) begin
                if (count != 2'd0) begin
                  abandon_after = 1'b1;
                end else begin
                  abandon_before = 1'b1;
                end
              end
            end
          end

          // header
          kind = KIND_SKIP;
          presented = 1'b0;
          if (length == 8'd0 || length > 8'd64) begin
            length_count = length_count + 3'd1;
            sync = 1'b0;
            remaining = 7'd0;
          end else begin
            sync = 1'b1;
            remaining = length[6:0];
            case (half[31:28])
              PATH_P, PATH_NP, PATH_CPL: begin
                if (data_path_active[half[29:28]]) begin
                  kind = KIND_DATA;
                  data_path = target;
                  header_first = half[27];
                  header_last = half[26];
                  header_full = (length == 8'd64);
                  header_seq = half[15:0];
                  open[target] = ~half[26];
                end else begin
                  path_count = path_count + 2'd1;
                end
              end
              PATH_GRANT: begin
                if (length == 8'd1) begin
                  kind = KIND_GRANT;
                end else begin
                  length_count = length_count + 3'd1;
                end
              end
              PATH_DLLP: begin
                if (length == 8'd1) begin
                  kind = KIND_DLLP;
                end else begin
                  length_count = length_count + 3'd1;
                end
              end
              PATH_DEBIT: begin
                if (length == 8'd1) begin
                  kind = KIND_DEBIT;
                end else begin
                  length_count = length_count + 3'd1;
                end
              end
              default: begin
                path_count = path_count + 2'd1;
              end
            endcase
          end
        end else if (remaining != 7'd0) begin
          // payload
          remaining = remaining - 7'd1;
          case (kind)
            KIND_DATA: begin
              if (!presented) begin
                begin_packet = 1'b1;
                begin_path = data_path;
                begin_first = header_first;
                begin_last = header_last;
                begin_full = header_full;
                begin_seq = header_seq;
                presented = 1'b1;
              end
              if (count == 2'd0) begin
                dw0 = half;
              end else begin
                dw1 = half;
              end
              count = count + 2'd1;
              if (remaining == 7'd0) begin
                end_packet = 1'b1;
              end
            end
            KIND_GRANT: begin
              if (half[31:30] == 2'b00 && half[29:28] != 2'b00) begin
                grant = 1'b1;
                grant_path = target;
                grant_count = half[15:0];
              end else begin
                path_count = path_count + 2'd1;
              end
            end
            KIND_DLLP: begin
              dllp = 1'b1;
              dllp_word = half;
            end
            KIND_DEBIT: begin
              if (half[31:30] == 2'b00 && half[29:28] != 2'b00) begin
                debit = 1'b1;
                debit_class = target;
                debit_total = half[15:0];
                // reception closes any TLP still open on that path
                open[target] = 1'b0;
              end else begin
                path_count = path_count + 2'd1;
              end
            end
            default: begin
            end
          endcase
        end else if (sync && half != 32'd0) begin
          // a word where a header belongs, without its marker
          length_count = length_count + 3'd1;
          sync = 1'b0;
        end
      end
    end

    // a disabled port keeps nothing and waits for a marker once enabled
    if (!port_active) begin
      sync = 1'b0;
      remaining = 7'd0;
      kind = KIND_SKIP;
      presented = 1'b0;
      open = 3'b000;
    end

    // a disabled path drops its unfinished TLP, so it keeps no TLP open
    open = open & path_active;
  end

  // stop at a word boundary with no packet and no TLP open
  assign halt_next = stop & (remaining == 7'd0) & (open == 3'b000);
  assign boundary = (remaining_q == 7'd0) & (open_q == 3'b000);
  assign halted = halted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_q <= 1'b0;
      remaining_q <= 7'd0;
      kind_q <= KIND_SKIP;
      presented_q <= 1'b0;
      open_q <= 3'b000;
      halted_q <= 1'b0;
    end else begin
      sync_q <= sync;
      remaining_q <= remaining;
      kind_q <= kind;
      presented_q <= presented;
      open_q <= open;
      halted_q <= halt_next;
    end
  end

  always_ff @(posedge clk) begin
    data_path_q <= data_path;
    header_first_q <= header_first;
    header_last_q <= header_last;
    header_full_q <= header_full;
    header_seq_q <= header_seq;
  end

  // parse register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_abandon_before <= 1'b0;
      record_abandon_after <= 1'b0;
      record_begin <= 1'b0;
      record_count <= 2'd0;
      record_end <= 1'b0;
      record_debit <= 1'b0;
      grant_valid <= 1'b0;
      dllp_valid <= 1'b0;
      length_errors <= 3'd0;
      path_errors <= 2'd0;
    end else begin
      record_valid <= abandon_before | abandon_after | begin_packet | (count != 2'd0) | debit;
      record_abandon_before <= abandon_before;
      record_abandon_after <= abandon_after;
      record_begin <= begin_packet;
      record_count <= count;
      record_end <= end_packet;
      record_debit <= debit;
      grant_valid <= grant;
      dllp_valid <= dllp;
      length_errors <= length_count;
      path_errors <= path_count;
    end
  end

  always_ff @(posedge clk) begin
    record_path <= begin_path;
    record_first <= begin_first;
    record_last <= begin_last;
    record_full <= begin_full;
    record_seq <= begin_seq;
    record_dw0 <= dw0;
    record_dw1 <= dw1;
    record_debit_class <= debit_class;
    record_debit_total <= debit_total;
    grant_class <= grant_path;
    grant_total <= grant_count;
    dllp_data <= dllp_word;
  end

endmodule
