module pta_hub (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [3:0]     scan_in,
  output logic [3:0]     scan_out,

  input  logic           fab_dn_valid,
  output logic           fab_dn_ready,
  input  logic [255:0]   fab_dn_data,
  input  logic           fab_dn_last,

  output logic           fab_up_valid,
  input  logic           fab_up_ready,
  output logic [255:0]   fab_up_data,
  output logic           fab_up_last,
  input  logic [2:0]     fab_up_accept,

  output logic           p0_dn_valid,
  output logic [255:0]   p0_dn_data,
  output logic           p0_dn_last,
  input  logic [2:0]     p0_dn_ready,
  input  logic           p0_up_valid,
  input  logic [255:0]   p0_up_data,
  input  logic           p0_up_last,
  output logic [2:0]     p0_up_ready,

  output logic           p1_dn_valid,
  output logic [255:0]   p1_dn_data,
  output logic           p1_dn_last,
  input  logic [2:0]     p1_dn_ready,
  input  logic           p1_up_valid,
  input  logic [255:0]   p1_up_data,
  input  logic           p1_up_last,
  output logic [2:0]     p1_up_ready,

  output logic           p2_dn_valid,
  output logic [255:0]   p2_dn_data,
  output logic           p2_dn_last,
  input  logic [2:0]     p2_dn_ready,
  input  logic           p2_up_valid,
  input  logic [255:0]   p2_up_data,
  input  logic           p2_up_last,
  output logic [2:0]     p2_up_ready,

  output logic           p3_dn_valid,
  output logic [255:0]   p3_dn_data,
  output logic           p3_dn_last,
  input  logic [2:0]     p3_dn_ready,
  input  logic           p3_up_valid,
  input  logic [255:0]   p3_up_data,
  input  logic           p3_up_last,
  output logic [2:0]     p3_up_ready,

  input  logic [3:0]     cfg_port_enable,
  input  logic [3:0]     cfg_stop,
  input  logic [175:0]   cfg_mem_base,
  input  logic [175:0]   cfg_mem_limit,
  input  logic [79:0]    cfg_io_base,
  input  logic [79:0]    cfg_io_limit,
  input  logic [31:0]    cfg_bus_secondary,
  input  logic [31:0]    cfg_bus_subordinate,
  input  logic [15:0]    cfg_completer_id,

  output logic [7:0]     sts_event,
  output logic [3:0]     sts_stopped,
  output logic [3:0]     sts_flushed
);

  // scan controls and chains are connected when the chains are stitched
  logic [5:0] scan_unused;

  assign scan_unused = {test_mode, scan_en, scan_in};
  assign scan_out    = 4'd0;

  // reset, registered once more
  logic reset_n_q;
  logic ready_rst_n;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ready outputs clear on the pin and stay clear until the copy is released
  assign ready_rst_n = rst_n && reset_n_q;

  // configuration registers
  logic [3:0]   port_enable_q;
  logic [3:0]   port_stop_q;
  logic [175:0] mem_base_q;
  logic [175:0] mem_limit_q;
  logic [79:0]  io_base_q;
  logic [79:0]  io_limit_q;
  logic [31:0]  bus_secondary_q;
  logic [31:0]  bus_subordinate_q;
  logic [15:0]  completer_id_q;

  always_ff @(posedge clk) begin
    mem_base_q        <= cfg_mem_base;
    mem_limit_q       <= cfg_mem_limit;
    io_base_q         <= cfg_io_base;
    io_limit_q        <= cfg_io_limit;
    bus_secondary_q   <= cfg_bus_secondary;
    bus_subordinate_q <= cfg_bus_subordinate;
    completer_id_q    <= cfg_completer_id;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      port_enable_q <= 4'd0;
      port_stop_q   <= 4'd0;
    end else begin
      port_enable_q <= cfg_port_enable;
      port_stop_q   <= cfg_stop;
    end
  end

  // port buses
  logic [3:0]          dn_valid;
  logic [3:0][255:0]   dn_data;
  logic [3:0]          dn_last;
  logic [3:0][2:0]     dn_ready;
  logic [3:0]          up_valid;
  logic [3:0][255:0]   up_data;
  logic [3:0]          up_last;
  logic [3:0][2:0]     up_ready;

  assign p0_dn_valid = dn_valid[0];
  assign p0_dn_data  = dn_data[0];
  assign p0_dn_last  = dn_last[0];
  assign p1_dn_valid = dn_valid[1];
  assign p1_dn_data  = dn_data[1];
  assign p1_dn_last  = dn_last[1];
  assign p2_dn_valid = dn_valid[2];
  assign p2_dn_data  = dn_data[2];
  assign p2_dn_last  = dn_last[2];
  assign p3_dn_valid = dn_valid[3];
  assign p3_dn_data  = dn_data[3];
  assign p3_dn_last  = dn_last[3];
  assign dn_ready    = {p3_dn_ready, p2_dn_ready, p1_dn_ready, p0_dn_ready};

  assign up_valid    = {p3_up_valid, p2_up_valid, p1_up_valid, p0_up_valid};
  assign up_data     = {p3_up_data, p2_up_data, p1_up_data, p0_up_data};
  assign up_last     = {p3_up_last, p2_up_last, p1_up_last, p0_up_last};
  assign p0_up_ready = up_ready[0];
  assign p1_up_ready = up_ready[1];
  assign p2_up_ready = up_ready[2];
  assign p3_up_ready = up_ready[3];

  // fabric intake and route
  logic [3:0][2:0][4:0] queue_free_beats;
  logic [3:0][2:0][1:0] queue_free_entries;
  logic [3:0]           queue_start;
  logic [3:0]           queue_write;
  logic [3:0]           queue_finish;
  logic [1:0]           queue_class;
  logic [3:0]           queue_reserve;
  logic [3:0]           queue_written;
  logic [255:0]         queue_data;
  logic [3:0]           flush_discard_request;
  logic [3:0]           flush_discard_grant;
  logic [3:0]           flush_ur_request;
  logic [3:0][31:0]     flush_ur_fields;
  logic [3:0]           flush_ur_grant;
  logic                 ur_room;
  logic                 ur_push;
  logic [31:0]          ur_fields;
  logic                 event_ur;
  logic                 event_discard;
  logic                 event_broadcast;
  logic                 event_pme_ack;
  logic                 event_local_discard;
  logic                 discard_backlog_q;

  // Fabric stop, once every port is stopping. fab_dn stops first, because a
  // TLP still arriving may wait for the UR source, which drains upstream. The
  // merge parks only when no adapter is sending on up and the upstream queues
  // are empty, since an adapter that is still draining needs it to free room.
  // While no adapter is sending, a port is reported stopped only with the
  // merge parked, so the hub's gate never closes inside a TLP on fab_up.
  logic                 stop_all;
  logic                 intake_stopped;
  logic                 merge_stopped;
  logic                 fabric_busy;
  logic [3:0]           port_write_busy;
  logic [3:0]           port_empty;
  logic                 adapters_quiet_q;
  logic                 merge_park_q;

  assign stop_all = &port_stop_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      adapters_quiet_q <= 1'b0;
      merge_park_q     <= 1'b0;
    end else begin
      adapters_quiet_q <= up_valid == 4'd0 && port_write_busy == 4'd0;
      merge_park_q     <= intake_stopped && adapters_quiet_q && port_empty == 4'hF;
    end
  end

  assign fabric_busy = stop_all && adapters_quiet_q && !merge_stopped;

  pta_hub_intake u_intake (
    .clk                   (clk),
    .rst_n                 (reset_n_q),
    .ready_rst_n           (ready_rst_n),
    .stop                  (stop_all),
    .stopped               (intake_stopped),
    .fab_dn_valid          (fab_dn_valid),
    .fab_dn_ready          (fab_dn_ready),
    .fab_dn_data           (fab_dn_data),
    .fab_dn_last           (fab_dn_last),
    .port_enable           (port_enable_q),
    .port_stop             (port_stop_q),
    .mem_base              (mem_base_q),
    .mem_limit             (mem_limit_q),
    .io_base               (io_base_q),
    .io_limit              (io_limit_q),
    .bus_secondary         (bus_secondary_q),
    .bus_subordinate       (bus_subordinate_q),
    .queue_free_beats      (queue_free_beats),
    .queue_free_entries    (queue_free_entries),
    .queue_start           (queue_start),
    .queue_write           (queue_write),
    .queue_finish          (queue_finish),
    .queue_class           (queue_class),
    .queue_reserve         (queue_reserve),
    .queue_written         (queue_written),
    .queue_data            (queue_data),
    .flush_discard_request (flush_discard_request),
    .flush_discard_grant   (flush_discard_grant),
    .flush_ur_request      (flush_ur_request),
    .flush_ur_fields       (flush_ur_fields),
    .flush_ur_grant        (flush_ur_grant),
    .ur_room               (ur_room),
    .ur_push               (ur_push),
    .ur_fields             (ur_fields),
    .event_ur              (event_ur),
    .event_discard         (event_discard),
    .event_broadcast       (event_broadcast)
  );

  // downstream port buffers
  for (genvar n = 0; n < 4; n++) begin : g_dn
    pta_hub_dn_port u_dn (
      .clk                   (clk),
      .rst_n                 (reset_n_q),
      .port_enable           (port_enable_q[n]),
      .port_stop             (port_stop_q[n]),
      .fabric_busy           (fabric_busy),
      .queue_start           (queue_start[n]),
      .queue_write           (queue_write[n]),
      .queue_finish          (queue_finish[n]),
      .queue_class           (queue_class),
      .queue_reserve         (queue_reserve),
      .queue_written         (queue_written),
      .queue_data            (queue_data),
      .free_beats            (queue_free_beats[n]),
      .free_entries          (queue_free_entries[n]),
      .dn_valid              (dn_valid[n]),
      .dn_data               (dn_data[n]),
      .dn_last               (dn_last[n]),
      .dn_ready              (dn_ready[n]),
      .flush_discard_request (flush_discard_request[n]),
      .flush_discard_grant   (flush_discard_grant[n]),
      .flush_ur_request      (flush_ur_request[n]),
      .flush_ur_fields       (flush_ur_fields[n]),
      .flush_ur_grant        (flush_ur_grant[n]),
      .stopped               (sts_stopped[n]),
      .flushed               (sts_flushed[n])
    );
  end

  // upstream port buffers
  logic [2:0]        allowed;
  logic [3:0]        port_candidate_valid;
  logic [3:0][1:0]   port_candidate_class;
  logic [3:0][3:0]   port_candidate_beats;
  logic [3:0]        port_candidate_skip;
  logic [3:0]        port_pick;
  logic [3:0]        port_read;
  logic [1:0]        read_class;
  logic [3:0][255:0] port_read_data;
  logic [3:0]        pme_ack_seen;

  for (genvar n = 0; n < 4; n++) begin : g_up
    pta_hub_up_port u_up (
      .clk             (clk),
      .rst_n           (reset_n_q),
      .ready_rst_n     (ready_rst_n),
      .up_valid        (up_valid[n]),
      .up_data         (up_data[n]),
      .up_last         (up_last[n]),
      .up_ready        (up_ready[n]),
      .allowed         (allowed),
      .write_busy      (port_write_busy[n]),
      .empty           (port_empty[n]),
      .candidate_valid (port_candidate_valid[n]),
      .candidate_class (port_candidate_class[n]),
      .candidate_beats (port_candidate_beats[n]),
      .candidate_skip  (port_candidate_skip[n]),
      .pick            (port_pick[n]),
      .read            (port_read[n]),
      .read_class      (read_class),
      .read_data       (port_read_data[n])
    );
  end

  // UR completions and the gathered PME_TO_Ack
  logic         source_candidate_valid;
  logic [1:0]   source_candidate_class;
  logic         source_pick;
  logic         source_issue;
  logic [255:0] source_beat;

  pta_hub_source u_source (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .completer_id    (completer_id_q),
    .port_enable     (port_enable_q),
    .ur_push         (ur_push),
    .ur_fields       (ur_fields),
    .ur_room         (ur_room),
    .pme_ack_seen    (pme_ack_seen),
    .allowed         (allowed),
    .candidate_valid (source_candidate_valid),
    .candidate_class (source_candidate_class),
    .pick            (source_pick),
    .issue           (source_issue),
    .beat            (source_beat),
    .event_pme_ack   (event_pme_ack)
  );

  // upstream merge
  pta_hub_merge u_merge (
    .clk                    (clk),
    .rst_n                  (reset_n_q),
    .stop                   (merge_park_q),
    .stopped                (merge_stopped),
    .fab_up_valid           (fab_up_valid),
    .fab_up_ready           (fab_up_ready),
    .fab_up_data            (fab_up_data),
    .fab_up_last            (fab_up_last),
    .fab_up_accept          (fab_up_accept),
    .allowed                (allowed),
    .port_write_busy        (port_write_busy),
    .port_candidate_valid   (port_candidate_valid),
    .port_candidate_class   (port_candidate_class),
    .port_candidate_beats   (port_candidate_beats),
    .port_candidate_skip    (port_candidate_skip),
    .port_pick              (port_pick),
    .port_read              (port_read),
    .read_class             (read_class),
    .port_read_data         (port_read_data),
    .pme_ack_seen           (pme_ack_seen),
    .discard_busy           (discard_backlog_q),
    .local_discard          (event_local_discard),
    .source_candidate_valid (source_candidate_valid),
    .source_candidate_class (source_candidate_class),
    .source_pick            (source_pick),
    .source_issue           (source_issue),
    .source_beat            (source_beat)
  );

  // Events. A discard from the intake and one from the merge can fall in the
  // same cycle, and the second goes out a cycle later. The merge drops no
  // local message while one waits, so one register is enough.
  logic [7:0] event_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      event_q           <= 8'd0;
      discard_backlog_q <= 1'b0;
    end else begin
      event_q           <= {4'd0, event_pme_ack, event_broadcast,
                            event_discard || event_local_discard || discard_backlog_q, event_ur};
      discard_backlog_q <= event_discard && (event_local_discard || discard_backlog_q);
    end
  end

  assign sts_event = event_q;

endmodule
