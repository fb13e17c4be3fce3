module pta_hub_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                stop,
  output logic                stopped,

  output logic                fab_up_valid,
  input  logic                fab_up_ready,
  output logic [255:0]        fab_up_data,
  output logic                fab_up_last,
  input  logic [2:0]          fab_up_accept,
  output logic [2:0]          allowed,

  input  logic [3:0]          port_write_busy,
  input  logic [3:0]          port_candidate_valid,
  input  logic [3:0][1:0]     port_candidate_class,
  input  logic [3:0][3:0]     port_candidate_beats,
  input  logic [3:0]          port_candidate_skip,
  output logic [3:0]          port_pick,
  output logic [3:0]          port_read,
  output logic [1:0]          read_class,
  input  logic [3:0][255:0]   port_read_data,
  output logic [3:0]          pme_ack_seen,
  input  logic                discard_busy,
  output logic                local_discard,

  input  logic                source_candidate_valid,
  input  logic [1:0]          source_candidate_class,
  output logic                source_pick,
  output logic                source_issue,
  input  logic [255:0]        source_beat
);

  // The fabric must lower fab_up_accept for a class by the second edge after
  // it takes the first beat of a TLP of that class. No TLP of the class is
  // picked until this many cycles after that beat.
  localparam logic [1:0] ACCEPT_HOLD = 2'd3;

  localparam logic [2:0] SOURCE = 3'd4;

  // fabric room per class
  logic [2:0]      accept_q;
  logic [2:0]      pending_q;
  logic [2:0][1:0] hold_q;

  logic [3:0] allowed_class;

  for (genvar c = 0; c < 3; c++) begin : g_allowed
    assign allowed[c] = accept_q[c] && !pending_q[c] && hold_q[c] == 2'd0;
  end

  assign allowed_class = {1'b0, allowed};

  // round robin over the four ports and the hub's own source
  logic [4:0] request;
  logic [4:0] after_last_q;
  logic [4:0] masked;
  logic [4:0] grant;
  logic       pick;
  logic [2:0] pick_source;
  logic [1:0] pick_class;
  logic [3:0] pick_beats;
  logic       pick_skip;
  logic [1:0] queue_count_q;
  logic [3:0] port_request;

  for (genvar p = 0; p < 4; p++) begin : g_request
    assign port_request[p] = port_candidate_valid[p] && (port_candidate_skip[p] || allowed_class[port_candidate_class[p]]);
  end

  assign request = {source_candidate_valid, port_request};
  assign masked  = request & after_last_q;
  assign grant   = (masked != 5'd0) ? masked & (~masked + 5'd1) : request & (~request + 5'd1);
  assign pick    = !queue_count_q[1] && request != 5'd0;

  // the grant is one-hot, so the picked fields are an OR of masked candidates
  always_comb begin
    pick_source = {grant[4], grant[3] || grant[2], grant[3] || grant[1]};
    pick_class  = source_candidate_class & {2{grant[4]}};
    pick_beats  = {3'd0, grant[4]};
    pick_skip   = 1'b0;
    for (int p = 0; p < 4; p++) begin
      pick_class = pick_class | (port_candidate_class[p] & {2{grant[p]}});
      pick_beats = pick_beats | (port_candidate_beats[p] & {4{grant[p]}});
      pick_skip  = pick_skip | (port_candidate_skip[p] & grant[p]);
    end
  end

  assign port_pick   = pick ? grant[3:0] : 4'd0;
  assign source_pick = pick && grant[4];

  // picked TLPs waiting for their reads
  logic [1:0][2:0] queue_source_q;
  logic [1:0][1:0] queue_class_q;
  logic [1:0][3:0] queue_beats_q;
  logic [1:0]      queue_skip_q;
  logic            queue_head_q;
  logic            queue_tail_q;
  logic [2:0]      head_source;
  logic [1:0]      head_class;
  logic [3:0]      head_beats;
  logic            head_skip;
  logic            head_held;
  logic            absorbed_first_q;
  logic [3:0]      beat_q;
  logic            head_busy;
  logic [1:0]      fifo_count_q;
  logic            out_valid_q;
  logic            read_valid_q;
  logic            space;
  logic            issue;
  logic            issue_last;

  assign head_source = queue_source_q[queue_head_q];
  assign head_class  = queue_class_q[queue_head_q];
  assign head_beats  = queue_beats_q[queue_head_q];
  assign head_skip   = queue_skip_q[queue_head_q];
  assign head_busy   = head_source != SOURCE && port_write_busy[head_source[1:0]];
  assign issue_last  = beat_q == head_beats - 4'd1;

  // The issue cannot see fab_up_ready, so the two reads in flight when it
  // falls must find the two spare entries free.
  assign space = {1'b0, fifo_count_q} + {2'b00, out_valid_q} + {2'b00, read_valid_q} < 3'd3;

  // A parked hub starts no TLP. An absorbed TLP waits while a discard event
  // is held back, or while the one before it is still being told apart.
  assign head_held = beat_q == 4'd0 && (stop || (head_skip && (discard_busy || absorbed_first_q)));
  assign issue     = queue_count_q != 2'd0 && !head_busy && !head_held && (space || head_skip);

  always_ff @(posedge clk) begin
    if (pick) begin
      queue_source_q[queue_tail_q] <= pick_source;
      queue_class_q[queue_tail_q]  <= pick_class;
      queue_beats_q[queue_tail_q]  <= pick_beats;
      queue_skip_q[queue_tail_q]   <= pick_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last_q  <= 5'd0;
      queue_head_q  <= 1'b0;
      queue_tail_q  <= 1'b0;
      queue_count_q <= 2'd0;
      beat_q        <= 4'd0;
    end else begin
      if (pick) begin
        after_last_q <= ~(grant | (grant - 5'd1));
        queue_tail_q <= !queue_tail_q;
      end
      if (issue && issue_last) begin
        queue_head_q <= !queue_head_q;
        beat_q       <= 4'd0;
      end else if (issue) begin
        beat_q <= beat_q + 4'd1;
      end
      queue_count_q <= queue_count_q + {1'b0, pick} - {1'b0, issue && issue_last};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_read
    assign port_read[p] = issue && head_source == 3'(p);
  end

  assign read_class   = head_class;
  assign source_issue = issue && head_source == SOURCE;

  // read data arrives in the next cycle
  logic [4:0] read_source_q;
  logic       read_first_q;
  logic       read_last_q;
  logic [1:0] read_class_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q     <= 1'b0;
      absorbed_first_q <= 1'b0;
    end else begin
      read_valid_q     <= issue && !head_skip;
      absorbed_first_q <= issue && head_skip && beat_q == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_source_q <= {head_source == SOURCE, port_read};
      read_first_q  <= beat_q == 4'd0;
      read_last_q   <= issue_last;
      read_class_q  <= head_class;
    end
  end

  logic [255:0] read_data;

  always_comb begin
    read_data = read_source_q[4] ? source_beat : '0;
    for (int p = 0; p < 4; p++) begin
      read_data = read_data | (read_source_q[p] ? port_read_data[p] : '0);
    end
  end

  // An absorbed TLP is read like the others, and Type[0] of its first beat
  // tells a PME_TO_Ack (routing 101) from a local message (routing 100).
  for (genvar p = 0; p < 4; p++) begin : g_absorbed
    assign pme_ack_seen[p] = absorbed_first_q && read_data[24] && read_source_q[p];
  end

  assign local_discard = absorbed_first_q && !read_data[24];

  // Spare entries are written on every arrival, and counted unless the beat
  // goes straight to the output register.
  logic [1:0][255:0] fifo_data_q;
  logic [1:0]        fifo_last_q;
  logic [1:0]        fifo_first_q;
  logic [1:0][1:0]   fifo_class_q;
  logic              fifo_write_q;
  logic              fifo_read_q;
  logic              fifo_empty;
  logic              fifo_pop;
  logic              bypass;

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      fifo_data_q[fifo_write_q]  <= read_data;
      fifo_last_q[fifo_write_q]  <= read_last_q;
      fifo_first_q[fifo_write_q] <= read_first_q;
      fifo_class_q[fifo_write_q] <= read_class_q;
    end
  end

  // output register, steered by fab_up_ready through one gate
  logic [255:0] out_data_q;
  logic         out_last_q;
  logic         out_first_q;
  logic [1:0]   out_class_q;
  logic         out_load;
  logic         first_taken;

  assign out_load    = fab_up_ready || !out_valid_q;
  assign fifo_empty  = fifo_count_q == 2'd0;
  assign fifo_pop    = out_load && !fifo_empty;
  assign bypass      = out_load && fifo_empty;
  assign first_taken = out_valid_q && fab_up_ready && out_first_q;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q  <= fifo_empty ? read_data : fifo_data_q[fifo_read_q];
      out_first_q <= fifo_empty ? read_first_q : fifo_first_q[fifo_read_q];
      out_class_q <= fifo_empty ? read_class_q : fifo_class_q[fifo_read_q];
    end
  end

  // last is a control output, so it is zero in reset and with no beat loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
    end else if (out_load) begin
      out_last_q <= fifo_empty ? (read_last_q && read_valid_q) : fifo_last_q[fifo_read_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= 1'b0;
      fifo_read_q  <= 1'b0;
      fifo_count_q <= 2'd0;
      out_valid_q  <= 1'b0;
      accept_q     <= 3'd0;
      pending_q    <= 3'd0;
      hold_q       <= '0;
    end else begin
      if (read_valid_q && !bypass) begin
        fifo_write_q <= !fifo_write_q;
      end
      if (fifo_pop) begin
        fifo_read_q <= !fifo_read_q;
      end
      fifo_count_q <= fifo_count_q + {1'b0, read_valid_q && !bypass} - {1'b0, fifo_pop};
      if (out_load) begin
        out_valid_q <= !fifo_empty || read_valid_q;
      end
      accept_q <= fab_up_accept;
      for (int c = 0; c < 3; c++) begin
        if (pick && !pick_skip && pick_class == 2'(c)) begin
          pending_q[c] <= 1'b1;
        end else if (first_taken && out_class_q == 2'(c)) begin
          pending_q[c] <= 1'b0;
        end
        if (first_taken && out_class_q == 2'(c)) begin
          hold_q[c] <= ACCEPT_HOLD;
        end else if (hold_q[c] != 2'd0) begin
          hold_q[c] <= hold_q[c] - 2'd1;
        end
      end
    end
  end

  assign stopped = stop && beat_q == 4'd0 && !read_valid_q && !absorbed_first_q && fifo_empty && !out_valid_q;

  assign fab_up_valid = out_valid_q;
  assign fab_up_data  = out_data_q;
  assign fab_up_last  = out_last_q;

endmodule
