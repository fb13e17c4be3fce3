--- a/designs/pta_adapter.json
+++ b/designs/pta_adapter.json
@@ -82,18 +82,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=latency",
-      "+test=ordering",
-      "+test=errors",
-      "+test=starve",
-      "+test=reset_traffic",
-      "+test=reset_apb",
-      "+test=stop",
-      "+test=dllp",
-      "+test=broadcast",
-      "+test=ready_drops",
-      "+test=flush"
+      "+test=workload +rev=final",
+      "+test=latency +rev=final",
+      "+test=ordering +rev=final",
+      "+test=errors +rev=final",
+      "+test=starve +rev=final",
+      "+test=reset_traffic +rev=final",
+      "+test=reset_apb +rev=final",
+      "+test=stop +rev=final",
+      "+test=dllp +rev=final",
+      "+test=broadcast +rev=final",
+      "+test=ready_drops +rev=final",
+      "+test=flush +rev=final"
     ],
     "timescale": "1ns/1ps",
     "instance": "dut.u_adapter0"
--- a/designs/pta_hub.json
+++ b/designs/pta_hub.json
@@ -82,18 +82,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=latency",
-      "+test=ordering",
-      "+test=errors",
-      "+test=starve",
-      "+test=reset_traffic",
-      "+test=reset_apb",
-      "+test=stop",
-      "+test=dllp",
-      "+test=broadcast",
-      "+test=ready_drops",
-      "+test=flush"
+      "+test=workload +rev=final",
+      "+test=latency +rev=final",
+      "+test=ordering +rev=final",
+      "+test=errors +rev=final",
+      "+test=starve +rev=final",
+      "+test=reset_traffic +rev=final",
+      "+test=reset_apb +rev=final",
+      "+test=stop +rev=final",
+      "+test=dllp +rev=final",
+      "+test=broadcast +rev=final",
+      "+test=ready_drops +rev=final",
+      "+test=flush +rev=final"
     ],
     "timescale": "1ns/1ps",
     "instance": "dut.u_hub"
--- a/designs/pta_top.json
+++ b/designs/pta_top.json
@@ -81,18 +81,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=latency",
-      "+test=ordering",
-      "+test=errors",
-      "+test=starve",
-      "+test=reset_traffic",
-      "+test=reset_apb",
-      "+test=stop",
-      "+test=dllp",
-      "+test=broadcast",
-      "+test=ready_drops",
-      "+test=flush"
+      "+test=workload +rev=final",
+      "+test=latency +rev=final",
+      "+test=ordering +rev=final",
+      "+test=errors +rev=final",
+      "+test=starve +rev=final",
+      "+test=reset_traffic +rev=final",
+      "+test=reset_apb +rev=final",
+      "+test=stop +rev=final",
+      "+test=dllp +rev=final",
+      "+test=broadcast +rev=final",
+      "+test=ready_drops +rev=final",
+      "+test=flush +rev=final"
     ],
     "timescale": "1ns/1ps"
   },
--- a/model/murphi/issue.m
+++ b/model/murphi/issue.m
@@ -25,6 +25,10 @@
   IDO_IGNORES_ID : 0;
   CANDIDATE_KEPT : 0;
 
+  -- posted entries masked by the pass rules instead of by age; 0 in the design,
+  -- which keeps posted TLPs in order
+  POSTED_PASSES : 0;
+
   P : 0;
   NP : 1;
   CPL : 2;
@@ -100,9 +104,11 @@
   return ro | (ido & id != posted_id);
 end;
 
--- the design's rule when it sets a mask bit at entry
+-- the design's rule when it sets a mask bit at entry: posted entries keep their
+-- order, so a posted entry waits for every older one in both revisions
 function design_may_pass(c : class_t; ro : boolean; ido : boolean; id : id_t; posted_id : id_t) : boolean;
 begin
+  if c = P & POSTED_PASSES = 0 then return false; end;
   if FINAL = 1 & IDO_IGNORES_ID = 1 & c = CPL then return ro | ido; end;
   return may_pass(c, ro, ido, id, posted_id);
 end;
@@ -255,6 +261,9 @@
       if picked.older[s] & !may_pass(pick, picked.ro, picked.ido, picked.id, x.p_entry[s].id) then
         error "TLP issued ahead of an older posted TLP it may not pass";
       end;
+      if pick = P & picked.older[s] then
+        error "posted TLP issued ahead of an older posted TLP";
+      end;
     end;
     if picked.cost + previous_debit[pick] > x.available[pick] then
       error "TLP issued beyond its path credits";
--- a/model/ordering.py
+++ b/model/ordering.py
@@ -43,10 +43,11 @@
 
 
 # what the subsystem lets pass where classes meet: each class in order, the final
-# revision's exceptions in the adapter's tracker only (the hub passes final=False)
+# revision's exceptions in the adapter's tracker only (the hub passes final=False);
+# posted TLPs keep their order in both revisions
 def subsystem_may_pass(later: Descriptor, earlier: Descriptor, final: bool) -> bool:
     if earlier.traffic == tlp.CLASS_P:
-        return final and pcie_may_pass(later, earlier)
+        return final and later.traffic != tlp.CLASS_P and pcie_may_pass(later, earlier)
     return later.traffic != earlier.traffic
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -434,6 +434,16 @@
         self.assertFalse(ordering.subsystem_may_pass(other, posted, final=False))
         self.assertTrue(ordering.subsystem_may_pass(other, posted, final=True))
 
+    def test_posted_keeps_order_in_the_adapter(self):
+        posted = self.descriptor(tlp.CLASS_P, ident=1)
+        relaxed = self.descriptor(tlp.CLASS_P, relaxed=True, id_based=True, ident=2)
+        self.assertTrue(ordering.pcie_may_pass(relaxed, posted))
+        self.assertFalse(ordering.subsystem_may_pass(relaxed, posted, final=True))
+        self.assertTrue(ordering.subsystem_may_pass(self.descriptor(tlp.CLASS_CPL, relaxed=True), posted,
+                                                    final=True))
+        self.assertFalse(ordering.subsystem_may_pass(self.descriptor(tlp.CLASS_NP, relaxed=True, ident=2),
+                                                     posted, final=True))
+
     def test_completion_ordering_id_is_completer(self):
         answer = tlp.completion(0x0005, 0x0100, 3, [0], 4, 0, attr=0b100)
         self.assertEqual(ordering.Descriptor.from_tlp(answer).ordering_id, 0x0005)
--- a/rtl/adapter/pta_adapter.sv
+++ b/rtl/adapter/pta_adapter.sv
@@ -117,6 +117,9 @@
   logic [1:0]  entry_class;
   logic [6:0]  entry_dwords;
   logic [4:0]  entry_slot;
+  logic        entry_relaxed;
+  logic        entry_id_based;
+  logic [15:0] entry_id;
   logic        complete_valid;
   logic [1:0]  complete_class;
 
@@ -210,6 +213,9 @@
     .entry_class      (entry_class),
     .entry_dwords     (entry_dwords),
     .entry_slot       (entry_slot),
+    .entry_relaxed    (entry_relaxed),
+    .entry_id_based   (entry_id_based),
+    .entry_id         (entry_id),
     .beat_valid       (beat_valid),
     .beat_word_valid  (beat_word_valid),
     .beat_row         (beat_row),
@@ -288,6 +294,9 @@
     .entry_class     (entry_class),
     .entry_dwords    (entry_dwords),
     .entry_slot      (entry_slot),
+    .entry_relaxed   (entry_relaxed),
+    .entry_id_based  (entry_id_based),
+    .entry_id        (entry_id),
     .complete_valid  (complete_valid),
     .complete_class  (complete_class),
     .issue_valid     (pick_valid || np_pop),
--- a/rtl/adapter/pta_tx_intake.sv
+++ b/rtl/adapter/pta_tx_intake.sv
@@ -26,6 +26,9 @@
   output logic [1:0]                 entry_class,
   output logic [6:0]                 entry_dwords,
   output logic [4:0]                 entry_slot,
+  output logic                       entry_relaxed,
+  output logic                       entry_id_based,
+  output logic [15:0]                entry_id,
 
   output logic                       beat_valid,
   output logic [3:0]                 beat_word_valid,
@@ -160,6 +163,9 @@
   assign entry_class     = decoded_class;
   assign entry_dwords    = decoded_dwords;
   assign entry_slot      = alloc_slot;
+  assign entry_relaxed   = tlp_relaxed(header_dw0);
+  assign entry_id_based  = tlp_id_based(header_dw0);
+  assign entry_id        = tlp_ordering_id(in_data_q[63:32]);
   assign slot_alloc      = first_beat;
 
   // progress list
--- a/rtl/adapter/pta_tx_tracker.sv
+++ b/rtl/adapter/pta_tx_tracker.sv
@@ -11,6 +11,9 @@
   input  logic [1:0]               entry_class,
   input  logic [6:0]               entry_dwords,
   input  logic [4:0]               entry_slot,
+  input  logic                     entry_relaxed,
+  input  logic                     entry_id_based,
+  input  logic [15:0]              entry_id,
 
   input  logic                     complete_valid,
   input  logic [1:0]               complete_class,
@@ -43,6 +46,7 @@
   // older posted entries that a non-posted request or completion waits for
   logic [DEPTH-1:0] wait_mask_q [1:2][DEPTH];
   logic [DEPTH-1:0] posted_valid_q;
+  logic [15:0]      posted_id_q [DEPTH];
 
   logic [INDEX_WIDTH-1:0] head_q        [3];
   logic [INDEX_WIDTH-1:0] tail_q        [3];
@@ -91,13 +95,28 @@
         slot_q[class_index][tail_q[class_index]]   <= entry_slot;
       end
     end
+    if (enter[CLASS_P]) begin
+      posted_id_q[tail_q[CLASS_P]] <= entry_id;
+    end
+  end
+
+  // posted entries that the entering TLP may pass: a completion with relaxed
+  // ordering passes all of them, and a non-posted request or completion with
+  // ID-based ordering passes those of another requester
+  logic [DEPTH-1:0] passable;
+
+  always_comb begin
+    for (int entry = 0; entry < DEPTH; entry++) begin
+      passable[entry] = (entry_relaxed && entry_class == 2'(CLASS_CPL))
+                     || (entry_id_based && posted_id_q[entry] != entry_id);
+    end
   end
 
   always_ff @(posedge clk) begin
     for (int class_index = 1; class_index < 3; class_index++) begin
       for (int entry = 0; entry < DEPTH; entry++) begin
         if (enter[class_index] && tail_q[class_index] == INDEX_WIDTH'(entry)) begin
-          wait_mask_q[class_index][entry] <= posted_valid_q & ~posted_clear_q;
+          wait_mask_q[class_index][entry] <= posted_valid_q & ~posted_clear_q & ~passable;
         end else begin
           wait_mask_q[class_index][entry] <= wait_mask_q[class_index][entry] & ~posted_clear_q;
         end
--- a/rtl/common/pta_pkg.sv
+++ b/rtl/common/pta_pkg.sv
@@ -47,6 +47,19 @@
     return dw0[29];
   endfunction
 
+  function automatic logic tlp_relaxed(input logic [31:0] dw0);
+    return dw0[13];
+  endfunction
+
+  function automatic logic tlp_id_based(input logic [31:0] dw0);
+    return dw0[18];
+  endfunction
+
+  // Requester ID of a request, Completer ID of a completion
+  function automatic logic [15:0] tlp_ordering_id(input logic [31:0] dw1);
+    return dw1[31:16];
+  endfunction
+
   // class of a TLP from Fmt and Type
   function automatic logic [1:0] tlp_class(input logic [31:0] dw0);
     logic [4:0] kind;
--- a/tb/pta_tb.sv
+++ b/tb/pta_tb.sv
@@ -1129,10 +1129,181 @@
     drain(12000, "ordering before the upstream backlog");
     upstream_backlog();
     drain(12000, "ordering");
+
+    // relaxed and ID-based ordering, once every credit has come back
+    wait_cycles(600);
+    relaxed_phase(0);
+    id_based_phase(1);
     for (int port = 0; port < 4; port++)
       expect_clean_adapter(port, "ordering");
   endtask
 
+  // relaxed ordering and ID-based ordering at the adapter's tracker: posted writes are
+  // held for credits, and each TLP sent behind them must either pass them or wait, as
+  // the revision under test decides; the base revision lets none of them pass
+  localparam int HOLD_CYCLES = 400;
+  localparam logic [15:0] FIRST_ID = 16'h0100;
+  localparam logic [15:0] SECOND_ID = 16'h0200;
+  localparam logic [15:0] OTHER_ID = 16'h0300;
+
+  function automatic bit has_arrived(int port, pta_tb_tlp tlp);
+    foreach (far[port].arrivals[index])
+      if (far[port].arrivals[index].words == tlp.words)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic int arrival_index(int port, pta_tb_tlp tlp);
+    foreach (far[port].arrivals[index])
+      if (far[port].arrivals[index].words == tlp.words)
+        return index;
+    return -1;
+  endfunction
+
+  function automatic pta_tb_tlp with_ordering(pta_tb_tlp tlp, bit relaxed, bit id_based);
+    tlp.words[0][13] = relaxed;
+    tlp.words[0][18] = id_based;
+    return tlp;
+  endfunction
+
+  // eight full-size writes and the two given behind them, with the port's posted
+  // grants held, so that at least the two given wait in the tracker
+  task automatic hold_posted(int port, pta_tb_tlp first, pta_tb_tlp second);
+    int seen;
+    int settled;
+    far[port].clear_records();
+    far[port].hold_grant[CLASS_P] = 1;
+    for (int index = 0; index < 8; index++)
+      fabric.send(memory_write(next_serial(), port_address(port, 32'h0020_0000 + (32'(index) << 12)), 64,
+                               16'h0000, 1));
+    fabric.send(first);
+    fabric.send(second);
+    seen = 0;
+    settled = 0;
+    while (settled < 300) begin
+      wait_cycles(1);
+      if (far[port].arrivals.size() != seen) begin
+        seen = far[port].arrivals.size();
+        settled = 0;
+      end else begin
+        settled++;
+      end
+    end
+    if (has_arrived(port, first) || has_arrived(port, second))
+      fail($sformatf("port %0d: a posted write left while posted grants were held", port));
+  endtask
+
+  task automatic expect_passing(int port, pta_tb_tlp tlp, bit passes, string what);
+    for (int waited = 0; waited < HOLD_CYCLES && !has_arrived(port, tlp); waited++)
+      wait_cycles(1);
+    if (passes && !has_arrived(port, tlp))
+      fail($sformatf("port %0d: %s did not pass the posted writes held for credits", port, what));
+    if (!passes && has_arrived(port, tlp))
+      fail($sformatf("port %0d: %s passed the posted writes held for credits", port, what));
+  endtask
+
+  // each waiting TLP must leave after the held write beside it
+  task automatic release_posted(int port, pta_tb_tlp later [$], pta_tb_tlp held [$], string where);
+    far[port].hold_grant[CLASS_P] = 0;
+    drain(4000, where);
+    foreach (later[index])
+      if (arrival_index(port, later[index]) < arrival_index(port, held[index]))
+        fail($sformatf("%s: TLP %0d left before posted write %0d", where, later[index].serial,
+                       held[index].serial));
+  endtask
+
+  // relaxed ordering: a completion with RO passes; a read with RO, a completion
+  // without it and a posted write with RO wait
+  task automatic relaxed_phase(int port);
+    pta_tb_tlp first;
+    pta_tb_tlp second;
+    pta_tb_tlp passing;
+    pta_tb_tlp waiting [$];
+    pta_tb_tlp held [$];
+    first = memory_write(next_serial(), port_address(port, 32'h0030_0000), 64, 16'h0000, 1);
+    second = memory_write(next_serial(), port_address(port, 32'h0030_1000), 64, 16'h0000, 1);
+    hold_posted(port, first, second);
+
+    passing = with_ordering(completion(next_serial(), 16'h0000, device_id(port), 4), 1, 0);
+    fabric.send(passing);
+    expect_passing(port, passing, final_rules, "a completion with RO");
+
+    waiting.push_back(with_ordering(memory_read(next_serial(), port_address(port, 32'h0030_2000), 4), 1, 0));
+    waiting.push_back(completion(next_serial(), 16'h0000, device_id(port), 4));
+    waiting.push_back(with_ordering(memory_write(next_serial(), port_address(port, 32'h0030_3000), 1,
+                                                 16'h0000, 1), 1, 0));
+    foreach (waiting[index])
+      fabric.send(waiting[index]);
+    expect_passing(port, waiting[0], 0, "a read with RO");
+    expect_passing(port, waiting[1], 0, "a completion without RO");
+    expect_passing(port, waiting[2], 0, "a posted write with RO");
+    if (!final_rules)
+      waiting.push_back(passing);
+    foreach (waiting[index])
+      held.push_back(second);
+    release_posted(port, waiting, held, "relaxed ordering");
+  endtask
+
+  // ID-based ordering: a read and a completion of another ID pass; a read of the
+  // second held write's requester, a completion of the first one's and a posted
+  // write of another ID wait
+  task automatic id_based_phase(int port);
+    pta_tb_tlp first;
+    pta_tb_tlp second;
+    pta_tb_tlp passing [$];
+    pta_tb_tlp waiting [$];
+    pta_tb_tlp held [$];
+    first = memory_write(next_serial(), port_address(port, 32'h0040_0000), 64, FIRST_ID, 1);
+    second = memory_write(next_serial(), port_address(port, 32'h0040_1000), 64, SECOND_ID, 1);
+    hold_posted(port, first, second);
+
+    passing.push_back(with_ordering(memory_read(next_serial(), port_address(port, 32'h0040_2000), 4,
+                                                OTHER_ID), 0, 1));
+    passing.push_back(with_ordering(completion(next_serial(), OTHER_ID, device_id(port), 4), 0, 1));
+    foreach (passing[index])
+      fabric.send(passing[index]);
+    expect_passing(port, passing[0], final_rules, "a read with IDO of another requester");
+    expect_passing(port, passing[1], final_rules, "a completion with IDO of another completer");
+
+    waiting.push_back(with_ordering(memory_read(next_serial(), port_address(port, 32'h0040_3000), 4,
+                                                SECOND_ID), 0, 1));
+    waiting.push_back(with_ordering(completion(next_serial(), FIRST_ID, device_id(port), 4), 0, 1));
+    waiting.push_back(with_ordering(memory_write(next_serial(), port_address(port, 32'h0040_4000), 1,
+                                                 OTHER_ID, 1), 0, 1));
+    foreach (waiting[index])
+      fabric.send(waiting[index]);
+    expect_passing(port, waiting[0], 0, "a read with IDO of a held write's requester");
+    expect_passing(port, waiting[1], 0, "a completion with IDO of a held write's requester");
+    expect_passing(port, waiting[2], 0, "a posted write with IDO of another requester");
+    held.push_back(second);
+    held.push_back(first);
+    held.push_back(second);
+    if (!final_rules)
+      foreach (passing[index]) begin
+        waiting.push_back(passing[index]);
+        held.push_back(second);
+      end
+    release_posted(port, waiting, held, "ID-based ordering");
+  endtask
+
+  task automatic test_relaxed();
+    start_up();
+    configure_all();
+    relaxed_phase(0);
+    relaxed_phase(3);
+    for (int port = 0; port < 4; port++)
+      expect_clean_adapter(port, "relaxed");
+  endtask
+
+  task automatic test_id_based();
+    start_up();
+    configure_all();
+    id_based_phase(1);
+    id_based_phase(2);
+    for (int port = 0; port < 4; port++)
+      expect_clean_adapter(port, "id_based");
+  endtask
+
   // tlp dwords with their lcrc, as a data path carries them
   function automatic void tlp_stream(pta_tb_tlp tlp, output dword_t stream[$]);
     stream.delete();
@@ -3209,6 +3380,8 @@
       "workload": test_workload();
       "latency": test_latency();
       "ordering": test_ordering();
+      "relaxed": test_relaxed();
+      "id_based": test_id_based();
       "errors": test_errors();
       "starve": test_starve();
       "reset_traffic": test_reset_traffic();
