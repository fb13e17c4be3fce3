module pta_rx_order
  import pta_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] path_active,

  input  logic       pass_valid,
  input  logic [1:0] pass_class,
  input  logic [7:0] pass_line,

  input  logic       select_valid,
  input  logic [1:0] select_class,

  input  logic [6:0] head_p_line,
  input  logic [7:0] head_np_line,
  input  logic [7:0] head_cpl_line,
  output logic [2:0] released
);

  // A non-posted request or completion that passes its checks while posted TLPs
  // wait ahead of it gets a barrier, and the newest of those posted TLPs gets
  // the matching closure. Barriers and closures of a class pair in order, so a
  // head with a barrier may go once a closure has been selected for it. Both
  // are kept at the first line of their TLP in the reassembly space.
  localparam int NP_FIRST  = RX_LINES_P;
  localparam int CPL_FIRST = RX_LINES_P + RX_LINES_NP;

  logic [RX_LINES_NP-1:0]  barrier_np_q;
  logic [RX_LINES_CPL-1:0] barrier_cpl_q;
  logic [RX_LINES_P-1:0]   closure_np_q;
  logic [RX_LINES_P-1:0]   closure_cpl_q;

  // The newest posted TLP keeps its closures here until the next one passes,
  // so the closure lines are written at one address only.
  logic [6:0] newest_line_q;
  logic       newest_np_q;
  logic       newest_cpl_q;

  // posted TLPs passed and not yet selected
  logic [6:0] posted_waiting_q;

  // a posted TLP passed since the last TLP of the class
  logic       posted_since_np_q;
  logic       posted_since_cpl_q;

  // barriers passed and not yet selected, closures selected and not yet used,
  // and closures left by a disabled class
  logic [5:0] barriers_np_q;
  logic [6:0] barriers_cpl_q;
  logic [5:0] closures_np_q;
  logic [6:0] closures_cpl_q;
  logic [5:0] stale_np_q;
  logic [6:0] stale_cpl_q;

  logic pass_p;
  logic pass_np;
  logic pass_cpl;
  logic select_p;
  logic select_np;
  logic select_cpl;
  logic posted_left;
  logic barrier_np;
  logic barrier_cpl;
  logic head_np_barrier;
  logic head_cpl_barrier;
  logic head_is_newest;
  logic head_closure_np;
  logic head_closure_cpl;
  logic closure_np;
  logic closure_cpl;

  logic [4:0] pass_np_index;
  logic [6:0] pass_cpl_index;
  logic [4:0] head_np_index;
  logic [6:0] head_cpl_index;

  assign pass_p     = pass_valid && pass_class == 2'(CLASS_P);
  assign pass_np    = pass_valid && pass_class == 2'(CLASS_NP);
  assign pass_cpl   = pass_valid && pass_class == 2'(CLASS_CPL);
  assign select_p   = select_valid && select_class == 2'(CLASS_P);
  assign select_np  = select_valid && select_class == 2'(CLASS_NP);
  assign select_cpl = select_valid && select_class == 2'(CLASS_CPL);

  assign pass_np_index  = 5'(pass_line - 8'(NP_FIRST));
  assign pass_cpl_index = 7'(pass_line - 8'(CPL_FIRST));
  assign head_np_index  = 5'(head_np_line - 8'(NP_FIRST));
  assign head_cpl_index = 7'(head_cpl_line - 8'(CPL_FIRST));

  // the newest posted TLP is still waiting after this cycle
  assign posted_left = (posted_waiting_q - 7'(select_p)) != 7'd0 && path_active[CLASS_P];

  assign barrier_np  = pass_np && posted_since_np_q && posted_left;
  assign barrier_cpl = pass_cpl && posted_since_cpl_q && posted_left;

  assign head_np_barrier  = barrier_np_q[head_np_index];
  assign head_cpl_barrier = barrier_cpl_q[head_cpl_index];

  // the posted head is the newest one when it waits alone
  assign head_is_newest   = (posted_waiting_q == 7'd1);
  assign head_closure_np  = head_is_newest ? newest_np_q : closure_np_q[head_p_line];
  assign head_closure_cpl = head_is_newest ? newest_cpl_q : closure_cpl_q[head_p_line];
  assign closure_np       = select_p && head_closure_np;
  assign closure_cpl      = select_p && head_closure_cpl;

  // marks
  always_ff @(posedge clk) begin
    if (pass_np) begin
      barrier_np_q[pass_np_index] <= barrier_np;
    end
    if (pass_cpl) begin
      barrier_cpl_q[pass_cpl_index] <= barrier_cpl;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_p) begin
      closure_np_q[newest_line_q]  <= newest_np_q;
      closure_cpl_q[newest_line_q] <= newest_cpl_q;
      newest_line_q                <= pass_line[6:0];
    end
  end

  // a closure of the newest posted TLP is used up when that TLP is selected
  always_ff @(posedge clk) begin
    if (!rst_n || !path_active[CLASS_P] || pass_p || (select_p && head_is_newest)) begin
      newest_np_q  <= 1'b0;
      newest_cpl_q <= 1'b0;
    end else begin
      newest_np_q  <= path_active[CLASS_NP] && (newest_np_q || barrier_np);
      newest_cpl_q <= path_active[CLASS_CPL] && (newest_cpl_q || barrier_cpl);
    end
  end

  // A disabled class waits, once it is back, behind every posted TLP still
  // there.
  always_ff @(posedge clk) begin
    if (!rst_n || !path_active[CLASS_P]) begin
      posted_waiting_q   <= 7'd0;
      posted_since_np_q  <= 1'b0;
      posted_since_cpl_q <= 1'b0;
    end else begin
      posted_waiting_q   <= posted_waiting_q + 7'(pass_p) - 7'(select_p);
      posted_since_np_q  <= pass_p || !path_active[CLASS_NP] || (posted_since_np_q && !pass_np);
      posted_since_cpl_q <= pass_p || !path_active[CLASS_CPL] || (posted_since_cpl_q && !pass_cpl);
    end
  end

  // A disabled posted path drops every posted TLP, which releases every barrier
  // then waiting. The closures that a disabled class leaves on waiting posted
  // TLPs are older than any it gets later, so they are counted and skipped.
  // The newest posted TLP's closure is lost with the class, unless a posted TLP
  // passes in that cycle and moves it to its line while the newest one stays.
  logic [5:0] barriers_np_next;
  logic [6:0] barriers_cpl_next;
  logic       use_np;
  logic       use_cpl;
  logic       newest_kept;

  assign barriers_np_next  = barriers_np_q + 6'(barrier_np) - 6'(select_np && head_np_barrier);
  assign barriers_cpl_next = barriers_cpl_q + 7'(barrier_cpl) - 7'(select_cpl && head_cpl_barrier);
  assign newest_kept       = pass_p && !(select_p && head_is_newest);
  assign use_np            = closure_np && stale_np_q == 6'd0;
  assign use_cpl           = closure_cpl && stale_cpl_q == 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !path_active[CLASS_P]) begin
      stale_np_q  <= 6'd0;
      stale_cpl_q <= 7'd0;
    end else begin
      if (!path_active[CLASS_NP]) begin
        stale_np_q <= stale_np_q + barriers_np_q - closures_np_q - 6'(newest_np_q && !newest_kept) - 6'(closure_np && !head_is_newest);
      end else if (closure_np && stale_np_q != 6'd0) begin
        stale_np_q <= stale_np_q - 6'd1;
      end
      if (!path_active[CLASS_CPL]) begin
        stale_cpl_q <= stale_cpl_q + barriers_cpl_q - closures_cpl_q - 7'(newest_cpl_q && !newest_kept) - 7'(closure_cpl && !head_is_newest);
      end else if (closure_cpl && stale_cpl_q != 7'd0) begin
        stale_cpl_q <= stale_cpl_q - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !path_active[CLASS_NP]) begin
      barriers_np_q <= 6'd0;
      closures_np_q <= 6'd0;
    end else begin
      barriers_np_q <= barriers_np_next;
      if (!path_active[CLASS_P]) begin
        closures_np_q <= barriers_np_next;
      end else begin
        closures_np_q <= closures_np_q + 6'(use_np) - 6'(select_np && head_np_barrier);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !path_active[CLASS_CPL]) begin
      barriers_cpl_q <= 7'd0;
      closures_cpl_q <= 7'd0;
    end else begin
      barriers_cpl_q <= barriers_cpl_next;
      if (!path_active[CLASS_P]) begin
        closures_cpl_q <= barriers_cpl_next;
      end else begin
        closures_cpl_q <= closures_cpl_q + 7'(use_cpl) - 7'(select_cpl && head_cpl_barrier);
      end
    end
  end

  // Release is registered. A class's release can be a cycle late only after a
  // choice or a move of its own head, and the sender chooses nothing in the
  // cycle after a choice and not that class in the cycle after its head moves. A
  // pass holds its class back for a cycle, since it may write the head's mark.
  logic released_np_q;
  logic released_cpl_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_np_q  <= 1'b0;
      released_cpl_q <= 1'b0;
    end else begin
      released_np_q  <= !pass_np && (!head_np_barrier || closures_np_q != 6'd0);
      released_cpl_q <= !pass_cpl && (!head_cpl_barrier || closures_cpl_q != 7'd0);
    end
  end

  assign released = {released_cpl_q, released_np_q, 1'b1};

  // a barrier never leaves before its closure
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    select_np && head_np_barrier && path_active[CLASS_P] |-> closures_np_q != 6'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    select_cpl && head_cpl_barrier && path_active[CLASS_P] |-> closures_cpl_q != 7'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    select_p |-> posted_waiting_q != 7'd0);

endmodule
