module pta_adapter_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,
  input  logic         cfg_port_enable,
  input  logic [2:0]   cfg_path_enable,
  input  logic [15:0]  cfg_completer_id,
  input  logic         cfg_stop,
  input  logic         tp_rx_valid,
  output logic         tp_rx_ready,
  input  logic [63:0]  tp_rx_data,
  input  logic [1:0]   tp_rx_sop,
  output logic         up_valid,
  output logic [255:0] up_data,
  output logic         up_last,
  input  logic [2:0]   up_ready,
  output logic         far_grant_valid,
  output logic [1:0]   far_grant_class,
  output logic [15:0]  far_grant_total,
  output logic [2:0]   grant_request,
  output logic [47:0]  grant_total,
  input  logic [2:0]   grant_sent,
  input  logic         flush_ur_valid,
  input  logic [31:0]  flush_ur_fields,
  output logic         flush_ur_ready,
  output logic         dllp_rx_valid,
  output logic [31:0]  dllp_rx_data,
  output logic [5:0]   rx_event,
  output logic         rx_idle
);

  // the configuration inputs come from the partition's own registers
  logic [2:0]  up_room_q;
  logic        port_active_q;
  logic        port_active;
  logic        idle_q;
  logic [2:0]  path_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_room_q <= 3'b000;
    end else begin
      up_room_q <= up_ready;
    end
  end

  // a disabled port stays flushed until everything has drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_active_q <= 1'b0;
    end else begin
      port_active_q <= cfg_port_enable & (port_active_q | idle_q);
    end
  end

  assign path_active = {3{port_active_q}} & cfg_path_enable;

  // the path enables fall with the port enable, a cycle ahead of the flag, so
  // the parser stops with them
  assign port_active = port_active_q & cfg_port_enable;

  // intake
  logic        word_valid;
  logic [63:0] word_data;
  logic [1:0]  word_sop;
  logic        word_take;
  logic        parser_halted;
  logic        intake_empty;

  pta_rx_intake u_intake (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (ready_rst_n),
    .tp_rx_valid (tp_rx_valid),
    .tp_rx_ready (tp_rx_ready),
    .tp_rx_data  (tp_rx_data),
    .tp_rx_sop   (tp_rx_sop),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_sop    (word_sop),
    .word_take   (word_take),
    .halted      (parser_halted),
    .empty       (intake_empty)
  );

  // parser
  logic        parser_boundary;
  logic        record_valid;
  logic        record_abandon_before;
  logic        record_abandon_after;
  logic        record_begin;
  logic [1:0]  record_path;
  logic        record_first;
  logic        record_last;
  logic        record_full;
  logic [15:0] record_seq;
  logic [1:0]  record_count;
  logic [31:0] record_dw0;
  logic [31:0] record_dw1;
  logic        record_end;
  logic        record_debit;
  logic [1:0]  record_debit_class;
  logic [15:0] record_debit_total;
  logic [2:0]  parser_length_errors;
  logic [1:0]  parser_path_errors;

  pta_rx_parser u_parser (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .port_active           (port_active),
    .path_active           (path_active),
    .stop                  (cfg_stop),
    .word_valid            (word_valid),
    .word_data             (word_data),
    .word_sop              (word_sop),
    .word_take             (word_take),
    .boundary              (parser_boundary),
    .halted                (parser_halted),
    .record_valid          (record_valid),
    .record_abandon_before (record_abandon_before),
    .record_abandon_after  (record_abandon_after),
    .record_begin          (record_begin),
    .record_path           (record_path),
    .record_first          (record_first),
    .record_last           (record_last),
    .record_full           (record_full),
    .record_seq            (record_seq),
    .record_count          (record_count),
    .record_dw0            (record_dw0),
    .record_dw1            (record_dw1),
    .record_end            (record_end),
    .record_debit          (record_debit),
    .record_debit_class    (record_debit_class),
    .record_debit_total    (record_debit_total),
    .grant_valid           (far_grant_valid),
    .grant_class           (far_grant_class),
    .grant_total           (far_grant_total),
    .dllp_valid            (dllp_rx_valid),
    .dllp_data             (dllp_rx_data),
    .length_errors         (parser_length_errors),
    .path_errors           (parser_path_errors)
  );

  // sequence, flag and length checks
  logic        frame_valid;
  logic [1:0]  frame_path;
  logic [31:0] frame_dw0;
  logic [31:0] frame_dw1;
  logic [1:0]  frame_kind0;
  logic [1:0]  frame_kind1;
  logic [1:0]  frame_position;
  logic        frame_tlp_begin;
  logic        frame_packet_begin;
  logic [4:0]  frame_lines;
  logic        frame_write;
  logic [31:0] frame_crc_one;
  logic [31:0] frame_crc_two;
  logic [31:0] frame_crc_expect;
  logic        discard_valid;
  logic [1:0]  discard_path;
  logic [7:0]  discard_dwords;
  logic        close_valid;
  logic [1:0]  close_path;
  logic [7:0]  close_dwords;
  logic        close_check;
  logic        debit_valid;
  logic [1:0]  debit_class;
  logic [15:0] debit_total;
  logic        sequence_error;
  logic [1:0]  framing_length_errors;
  logic        tlp_open;

  pta_rx_framing u_framing (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .path_active           (path_active),
    .record_valid          (record_valid),
    .record_abandon_before (record_abandon_before),
    .record_abandon_after  (record_abandon_after),
    .record_begin          (record_begin),
    .record_path           (record_path),
    .record_first          (record_first),
    .record_last           (record_last),
    .record_full           (record_full),
    .record_seq            (record_seq),
    .record_count          (record_count),
    .record_dw0            (record_dw0),
    .record_dw1            (record_dw1),
    .record_end            (record_end),
    .record_debit          (record_debit),
    .record_debit_class    (record_debit_class),
    .record_debit_total    (record_debit_total),
    .frame_valid           (frame_valid),
    .frame_path            (frame_path),
    .frame_dw0             (frame_dw0),
    .frame_dw1             (frame_dw1),
    .frame_kind0           (frame_kind0),
    .frame_kind1           (frame_kind1),
    .frame_position        (frame_position),
    .frame_tlp_begin       (frame_tlp_begin),
    .frame_packet_begin    (frame_packet_begin),
    .frame_lines           (frame_lines),
    .frame_write           (frame_write),
    .frame_crc_one         (frame_crc_one),
    .frame_crc_two         (frame_crc_two),
    .frame_crc_expect      (frame_crc_expect),
    .discard_valid         (discard_valid),
    .discard_path          (discard_path),
    .discard_dwords        (discard_dwords),
    .close_valid           (close_valid),
    .close_path            (close_path),
    .close_dwords          (close_dwords),
    .close_check           (close_check),
    .debit_valid           (debit_valid),
    .debit_class           (debit_class),
    .debit_total           (debit_total),
    .sequence_error        (sequence_error),
    .length_errors         (framing_length_errors),
    .tlp_open              (tlp_open)
  );

  // reassembly into the banks
  logic         write_valid;
  logic [7:0]   write_line;
  logic [127:0] write_data;
  logic [2:0]   available;
  logic         pass_valid;
  logic [1:0]   pass_class;
  logic [7:0]   pass_line;
  logic         refund_valid;
  logic [1:0]   refund_path;
  logic [7:0]   refund_dwords;
  logic         lcrc_error;
  logic         space_error;
  logic         banks_empty;
  logic         select_valid;
  logic [1:0]   select_class;
  logic         release_valid;
  logic [1:0]   release_class;
  logic [4:0]   release_lines;
  logic [6:0]   release_credits;

  pta_rx_assembly u_assembly (
    .clk                (clk),
    .rst_n              (rst_n),
    .path_active        (path_active),
    .frame_valid        (frame_valid),
    .frame_path         (frame_path),
    .frame_dw0          (frame_dw0),
    .frame_dw1          (frame_dw1),
    .frame_kind0        (frame_kind0),
    .frame_kind1        (frame_kind1),
    .frame_position     (frame_position),
    .frame_tlp_begin    (frame_tlp_begin),
    .frame_packet_begin (frame_packet_begin),
    .frame_lines        (frame_lines),
    .frame_write        (frame_write),
    .frame_crc_one      (frame_crc_one),
    .frame_crc_two      (frame_crc_two),
    .frame_crc_expect   (frame_crc_expect),
    .close_valid        (close_valid),
    .close_path         (close_path),
    .close_dwords       (close_dwords),
    .close_check        (close_check),
    .select_valid       (select_valid),
    .select_class       (select_class),
    .release_valid      (release_valid),
    .release_class      (release_class),
    .release_lines      (release_lines),
    .write_valid        (write_valid),
    .write_line         (write_line),
    .write_data         (write_data),
    .available          (available),
    .pass_valid         (pass_valid),
    .pass_class         (pass_class),
    .pass_line          (pass_line),
    .refund_valid       (refund_valid),
    .refund_path        (refund_path),
    .refund_dwords      (refund_dwords),
    .lcrc_error         (lcrc_error),
    .length_error       (space_error),
    .empty              (banks_empty)
  );

  // reassembly banks, side by side as one line of four dwords
  logic         read_enable;
  logic [7:0]   read_line;
  logic [127:0] read_data;
  logic         bank_enable;
  logic [7:0]   bank_address;

  assign bank_enable = write_valid | read_enable;
  assign bank_address = write_valid ? write_line : read_line;

  pta_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_enable),
    .we    (write_valid),
    .addr  (bank_address),
    .wdata (write_data[63:0]),
    .rdata (read_data[63:0])
  );

  pta_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_enable),
    .we    (write_valid),
    .addr  (bank_address),
    .wdata (write_data[127:64]),
    .rdata (read_data[127:64])
  );

  // upstream sender
  logic sender_passed;
  logic sender_idle;

  pta_rx_sender u_sender (
    .clk             (clk),
    .rst_n           (rst_n),
    .path_active     (path_active),
    .completer_id    (cfg_completer_id),
    .up_room         (up_room_q),
    .available       (available),
    .bank_busy       (write_valid),
    .pass_valid      (pass_valid),
    .pass_class      (pass_class),
    .pass_line       (pass_line),
    .read_enable     (read_enable),
    .read_line       (read_line),
    .read_data       (read_data),
    .select_valid    (select_valid),
    .select_class    (select_class),
    .release_valid   (release_valid),
    .release_class   (release_class),
    .release_lines   (release_lines),
    .release_credits (release_credits),
    .up_valid        (up_valid),
    .up_data         (up_data),
    .up_last         (up_last),
    .flush_ur_valid  (flush_ur_valid),
    .flush_ur_fields (flush_ur_fields),
    .flush_ur_ready  (flush_ur_ready),
    .passed          (sender_passed),
    .idle            (sender_idle)
  );

  // credit bookkeeping
  logic credit_resync;
  logic credit_quiet;

  pta_rx_credit u_credit (
    .clk             (clk),
    .rst_n           (rst_n),
    .path_active     (path_active),
    .discard_valid   (discard_valid),
    .discard_path    (discard_path),
    .discard_dwords  (discard_dwords),
    .close_valid     (close_valid),
    .close_path      (close_path),
    .close_dwords    (close_dwords),
    .close_check     (close_check),
    .refund_valid    (refund_valid),
    .refund_path     (refund_path),
    .refund_dwords   (refund_dwords),
    .release_valid   (release_valid),
    .release_class   (release_class),
    .release_credits (release_credits),
    .debit_valid     (debit_valid),
    .debit_class     (debit_class),
    .debit_total     (debit_total),
    .grant_request   (grant_request),
    .grant_total     (grant_total),
    .grant_sent      (grant_sent),
    .resync          (credit_resync),
    .quiet           (credit_quiet)
  );

  // length and path faults can come from several stages in one cycle, so they
  // are queued and sent out one pulse a cycle
  logic [3:0] length_pending_q;
  logic [3:0] path_pending_q;
  logic [5:0] event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_pending_q <= 4'd0;
      path_pending_q <= 4'd0;
      event_q <= 6'd0;
    end else begin
      logic [4:0] length_total;
      logic [4:0] path_total;

      length_total = {1'b0, length_pending_q} + {2'd0, parser_length_errors}
                   + {3'd0, framing_length_errors} + {4'd0, space_error};
      path_total = {1'b0, path_pending_q} + {3'd0, parser_path_errors};

      event_q[0] <= sender_passed;
      event_q[1] <= lcrc_error;
      event_q[2] <= length_total != 5'd0;
      event_q[3] <= sequence_error;
      event_q[4] <= path_total != 5'd0;
      event_q[5] <= credit_resync;

      if (length_total == 5'd0) begin
        length_pending_q <= 4'd0;
      end else if (length_total > 5'd16) begin
        length_pending_q <= 4'd15;
      end else begin
        length_pending_q <= 4'(length_total - 5'd1);
      end
      if (path_total == 5'd0) begin
        path_pending_q <= 4'd0;
      end else begin
        path_pending_q <= 4'(path_total - 5'd1);
      end
    end
  end

  assign rx_event = event_q;

  // nothing held and nothing in progress
  // words kept in the skid buffer during a stop belong to a packet not yet
  // started, so they do not count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= (intake_empty | parser_halted)
              & (parser_boundary | ~port_active_q)
              & ~record_valid & ~frame_valid & ~discard_valid & ~close_valid & ~debit_valid
              & ~tlp_open & ~write_valid & ~refund_valid
              & banks_empty & sender_idle & credit_quiet;
    end
  end

  assign rx_idle = idle_q;

endmodule
