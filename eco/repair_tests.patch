--- a/rtl/ha_csr.v
+++ b/rtl/ha_csr.v
@@ -414,4 +414,26 @@
         snapshot_value <= snapshot_next;
     end
 
+`ifndef SYNTHESIS
+    // Check that the held data stay still while the clk side owes a load
+    //
+    // Only a clk side out of reset takes the held data, so a change while
+    // the clk domain is in reset is not counted, nor one before both domains
+    // have first left reset, while the flops still hold their power-up state.
+    wire [STREAMS*8+10:0] held_data = {ingress_en_q, issue_en_q, stream_limit, inject_pending, clear_pending, snapshot_select};
+    wire                  load_owed = rst_n && ((req_sync != transfer_req) || (transfer_ack != transfer_req));
+    reg  [STREAMS*8+10:0] held_seen;
+    reg                   owed_seen;
+    reg                   check_on = 1'b0;
+
+    always @(posedge hclk) begin
+        if (check_on && owed_seen === 1'b1 && held_data !== held_seen)
+            $error("ha_csr: held data changed while the clk side owed a load of request %0d", transfer_req);
+        held_seen <= held_data;
+        owed_seen <= load_owed;
+        if (hrst_n === 1'b1 && rst_n === 1'b1)
+            check_on <= 1'b1;
+    end
+`endif
+
 endmodule
--- a/model/ha_reference.sv
+++ b/model/ha_reference.sv
@@ -28,6 +28,7 @@
     bit         acked;
     longint     ack_cycle;
     longint     ack_busy;
+    longint     ack_presented;
     bit         overdue;
     bit         completed;
     longint     cpl_cycle;
@@ -58,6 +59,9 @@
     bit ingress_off;
     bit issue_off;
     int inject_pending;
+    int inject_any;
+    int inject_seen;
+    longint inject_beat_cycle;
 
     // Expected memory image, in arrival order per line
     bit [511:0] image_data[bit [45:0]];
@@ -79,6 +83,15 @@
     int ack_to_completion_checked;
     bit east_ready_always;
 
+    // Completion bound, counted in cycles with w_cpl_valid high
+    longint presented;
+    longint run_ready_cycle[STREAMS];
+    longint run_ready_presented[STREAMS];
+    bit bound_check;
+    int bound_worst;
+    int bound_checked;
+    int bound_late;
+
     // Totals
     int taken_total;
     int completed_total;
@@ -101,6 +114,13 @@
       header_to_data_checked = 0;
       ack_to_completion_max = 0;
       ack_to_completion_checked = 0;
+      presented = 0;
+      bound_check = 1;
+      bound_worst = 0;
+      bound_checked = 0;
+      bound_late = 0;
+      inject_seen = 0;
+      inject_beat_cycle = -1;
       taken_total = 0;
       completed_total = 0;
       completions_total = 0;
@@ -140,6 +160,11 @@
       live = 0;
       overdraw = 0;
       inject_pending = 0;
+      inject_any = 0;
+      for (int s = 0; s < STREAMS; s++) begin
+        run_ready_cycle[s] = -1;
+        run_ready_presented[s] = 0;
+      end
       corrected = 0;
       uncorrectable = 0;
       conflict_min = 0;
@@ -211,6 +236,7 @@
       w.acked = 0;
       w.ack_cycle = -1;
       w.ack_busy = 0;
+      w.ack_presented = 0;
       w.overdue = 0;
       w.completed = 0;
       w.cpl_cycle = -1;
@@ -408,6 +434,19 @@
       if (hdr[95:91] != pool[id].stream)
         error($sformatf("%s beat %0d stream %0d", describe(id), half, hdr[95:91]));
       ecc = half ? pool[id].ecc1 : pool[id].ecc0;
+
+      // Take an unexpected poisoned beat as the injection whose beat is not known
+      if (hdr[90] && !pool[id].poison && ecc != 2 && inject_any > 0) begin
+        if (half)
+          pool[id].ecc1 = 2;
+        else
+          pool[id].ecc0 = 2;
+        ecc = 2;
+        uncorrectable++;
+        inject_any--;
+        inject_seen++;
+        inject_beat_cycle = half ? pool[id].beat1_cycle : pool[id].beat0_cycle;
+      end
       poison_expected = pool[id].poison || ecc == 2;
       if (hdr[90] != poison_expected)
         error($sformatf("%s beat %0d poison %0d, expected %0d", describe(id), half, hdr[90], poison_expected));
@@ -453,6 +492,7 @@
       pool[id].acked = 1;
       pool[id].ack_cycle = cycle;
       pool[id].ack_busy = busy;
+      pool[id].ack_presented = presented;
       acks_applied++;
       return 1;
     endfunction
@@ -467,6 +507,8 @@
       bit fixed;
       longint ready_cycle;
       longint ready_busy;
+      longint bound_ready;
+      longint bound_presented;
       now = cycle;
       s = cpl[4:0];
       count = cpl[15:8];
@@ -484,9 +526,12 @@
       fixed = 0;
       ready_cycle = -1;
       ready_busy = 0;
+      bound_ready = run_ready_cycle[s];
+      bound_presented = run_ready_presented[s];
       for (int i = 0; i < count; i++) begin
         int id = stream_queue[s][i];
         int latency;
+        int excess;
         if (!pool[id].acked || pool[id].ack_cycle >= cycle) begin
           error($sformatf("completion of stream %0d count %0d covers %s before its ack", s, count, describe(id)));
           return count;
@@ -507,7 +552,26 @@
           if (latency > ack_to_completion_max)
             ack_to_completion_max = latency;
         end
+
+        // The run is ready at the last ack of the write and its elders,
+        // including those already completed
+        if (pool[id].ack_cycle > bound_ready) begin
+          bound_ready = pool[id].ack_cycle;
+          bound_presented = pool[id].ack_presented;
+        end
+        excess = (cycle - bound_ready) - (LATENCY_CPL_LIMIT + (presented - bound_presented));
+        if (bound_checked == 0 || excess > bound_worst)
+          bound_worst = excess;
+        bound_checked++;
+        if (excess > 0) begin
+          bound_late++;
+          if (bound_check)
+            error($sformatf("%s completed %0d cycles after its run was ready, bound %0d with %0d cycles of other completions",
+                            describe(id), cycle - bound_ready, LATENCY_CPL_LIMIT, presented - bound_presented));
+        end
       end
+      run_ready_cycle[s] = bound_ready;
+      run_ready_presented[s] = bound_presented;
       if (cpl[31:16] != pool[stream_queue[s][count - 1]].seq)
         error($sformatf("completion of stream %0d count %0d seq %h, newest is %s",
                         s, count, cpl[31:16], describe(stream_queue[s][count - 1])));
--- a/tb/kaersutite_ha_tb.sv
+++ b/tb/kaersutite_ha_tb.sv
@@ -36,6 +36,7 @@
   int seed = 1;
   bit trace = 0;
   int error_limit = 10;
+  int cpl_bound = 1;
 
   // Clocks
   logic clk = 1'b0;
@@ -50,6 +51,7 @@
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
     void'($value$plusargs("error_limit=%d", error_limit));
+    void'($value$plusargs("cpl_bound=%d", cpl_bound));
   end
 
   initial begin
@@ -111,7 +113,14 @@
   logic [15:0]  scan_in = '0;
   logic [15:0]  scan_out;
 
+  // Define TB_TRACKER_ENTRIES on the command line to build the RTL with
+  // another tracker size. A netlist has no parameter to take it, so the
+  // default instance passes none.
+`ifdef TB_TRACKER_ENTRIES
+  kaersutite_ha #(.TRACKER_ENTRIES(`TB_TRACKER_ENTRIES)) dut (
+`else
   kaersutite_ha dut (
+`endif
     .clk           (clk),
     .rst_n         (rst_n),
     .hclk          (hclk),
@@ -519,6 +528,8 @@
       error($sformatf("agent holds %0d credits, more than %0d entries", credits, entries));
     if (w_cpl_valid || !w_cpl_ready)
       busy++;
+    if (w_cpl_valid === 1'b1)
+      model.presented++;
 
     // Acks
     if (e_ack_valid)
@@ -2656,6 +2667,685 @@
     cycles(SETTLE);
   endtask
 
+  // Completion behind acks that complete nothing. W (stream 0) holds the
+  // channel while B of streams 1 to 30 is acked ahead of A, then X (stream 31)
+  // is acked and must not wait behind those streams.
+  // Completions behind streams queued again in their pick cycle. Streams
+  // 1 to 31 each have a completion ready (P) and two more writes, Q unacked
+  // and R, which is acked around the cycle in which the stream's completion
+  // of P is picked. X of stream 0 is acked right after the last R and has no
+  // predecessor, so its completion must follow within the bound of the
+  // interface specification, section Ordered completion. The ack of R is
+  // swept over the cycles around the pick, one round for each offset.
+  task automatic test_cpl_turns();
+    int w;
+    int p[32];
+    int q[32];
+    int r[32];
+    int x;
+    bit [45:0] base;
+    longint rise;
+    longint acked;
+    longint busy_cycles;
+    longint bound;
+    int worst = -1000;
+
+    note("completions behind streams queued again in their pick cycle");
+    model.east_ready_always = 1;
+    east_ready_pct = 100;
+    cpl_ready_pct = 100;
+    hdr_stall_pct = 0;
+    beat_stall_pct = 0;
+    for (int offset = 0; offset <= 6; offset++) begin
+      ack_mode = ACK_HOLD;
+      base = 46'h3E00_0000 + 46'h10_0000 * offset;
+      w = queue_full(base, 0);
+      for (int s = 1; s <= 31; s++) begin
+        p[s] = queue_full(base + 46'd256 * s, s);
+        q[s] = queue_full(base + 46'd256 * s + 46'd64, s);
+        r[s] = queue_full(base + 46'd256 * s + 46'd128, s);
+      end
+      x = queue_full(base + 46'd256 * 40, 0);
+      for (int id = w; id <= x; id++)
+        wait_issued(id, 900);
+      cycles(10);
+
+      // Hold the channel with W's completion, and ready P of each stream
+      cpl_ready_pct = 0;
+      cycles(2);
+      void'(release_write(w, cycle + 1));
+      wait_completed(w, 40);
+      for (int s = 1; s <= 31; s++)
+        void'(release_write(p[s], cycle + s));
+      cycles(45);
+
+      // Release the channel at a planned cycle, with R of stream s acked
+      // s cycles after it less the offset, and X after the last R
+      rise = cycle + 20;
+      for (int s = 1; s <= 31; s++)
+        void'(release_write(r[s], rise + s - offset));
+      acked = rise + 32 - offset;
+      void'(release_write(x, acked));
+      while (cycle < rise - 1)
+        @(sampled);
+      cpl_ready_pct = 100;
+      busy_cycles = 0;
+      while (!model.pool[x].completed && cycle < rise + 300) begin
+        @(sampled);
+        if (cycle > acked && w_cpl_valid === 1'b1 && !model.pool[x].completed)
+          busy_cycles++;
+      end
+      if (model.pool[x].ack_cycle != acked)
+        error($sformatf("offset %0d: X acked in cycle %0d, %0d expected", offset, model.pool[x].ack_cycle, acked));
+      bound = acked + 8 + busy_cycles;
+      if (!model.pool[x].completed)
+        error($sformatf("offset %0d: X never completed", offset));
+      else begin
+        note($sformatf("offset %0d: X acked in cycle %0d, presented in cycle %0d, %0d cycles from its bound", offset,
+                       acked, model.pool[x].cpl_cycle, model.pool[x].cpl_cycle - bound));
+        if (model.pool[x].cpl_cycle - bound > worst)
+          worst = model.pool[x].cpl_cycle - bound;
+        if (model.pool[x].cpl_cycle > bound)
+          error($sformatf("offset %0d: X presented in cycle %0d, %0d cycles after its bound", offset,
+                          model.pool[x].cpl_cycle, model.pool[x].cpl_cycle - bound));
+      end
+
+      // Ack Q of every stream and drain
+      release_acks(2, 1);
+      ack_mode = ACK_FIXED;
+      ack_r = 6;
+      drain(900);
+    end
+    note($sformatf("worst X against its bound: %0d cycles", worst));
+  endtask
+
+  // A run of one stream committed in order while a completion stalls the
+  // channel. Each write of the run is ready before its successor commits,
+  // and that commit must leave it ready. The run takes every entry but the
+  // first, in two rounds whose ordinals differ by an odd number, so that
+  // each entry holds an odd and an even ordinal. Then the same lines are
+  // written again into every entry with the acks held, which stops if an
+  // entry was not freed.
+  task automatic test_cpl_held_run();
+    int w;
+    int ids[$];
+    bit [45:0] base;
+
+    note("runs of one stream committed in order behind a stalled completion");
+    model.east_ready_always = 1;
+    east_ready_pct = 100;
+    cpl_ready_pct = 100;
+    hdr_stall_pct = 0;
+    beat_stall_pct = 0;
+    drain(900);
+    for (int round = 0; round < 2; round++) begin
+      ack_mode = ACK_HOLD;
+      base = 46'h3A00_0000 + 46'h40_0000 * round;
+      w = queue_full(base, 1);
+      ids.delete();
+      for (int i = 1; i < entries; i++)
+        ids.push_back(queue_full(base + 46'd64 * i, 2));
+      wait_issued(ids[ids.size() - 1], 4 * entries);
+      cycles(10);
+
+      // Hold the channel with W's completion, then ack the run in order
+      cpl_ready_pct = 0;
+      cycles(2);
+      void'(release_write(w, cycle + 1));
+      wait_completed(w, 40);
+      foreach (ids[i])
+        void'(release_write(ids[i], cycle + 2 + i));
+      cycles(ids.size() + 20);
+      cpl_ready_pct = 100;
+      drain(900);
+
+      // Every entry again, on the same lines
+      note($sformatf("round %0d: every entry written again", round));
+      ids.delete();
+      for (int i = 0; i < entries; i++)
+        ids.push_back(queue_full(base + 46'd64 * i, 3));
+      wait_issued(ids[ids.size() - 1], 4 * entries);
+      release_acks(0, 1);
+      ack_mode = ACK_FIXED;
+      drain(900);
+    end
+  endtask
+
+  task automatic test_cpl_stall();
+    int first;
+    int younger[31];
+    int last;
+    int completions_before;
+    bit [45:0] base;
+    longint acked;
+    longint rise;
+    longint busy_cycles;
+    longint bound;
+
+    note("completion behind acks that complete nothing");
+    model.east_ready_always = 1;
+    east_ready_pct = 100;
+    cpl_ready_pct = 100;
+    hdr_stall_pct = 0;
+    beat_stall_pct = 0;
+    ack_mode = ACK_HOLD;
+
+    // Queue the 62 writes to different lines
+    base = 46'h3D00_0000;
+    first = queue_full(base, 0);
+    for (int s = 1; s <= 30; s++) begin
+      void'(queue_full(base + 46'd128 * s, s));
+      younger[s] = queue_full(base + 46'd128 * s + 46'd64, s);
+    end
+    last = queue_full(base + 46'd128 * 31, 31);
+    for (int id = first; id <= last; id++)
+      wait_issued(id, 600);
+    cycles(10);
+
+    // Stall the channel with the completion of W
+    cpl_ready_pct = 0;
+    cycles(2);
+    completions_before = model.completions_total;
+    void'(release_write(first, cycle + 1));
+    wait_completed(first, 40);
+    note($sformatf("W acked in cycle %0d, its completion presented in cycle %0d", model.pool[first].ack_cycle,
+                   model.pool[first].cpl_cycle));
+
+    // Ack B(1) to B(30) in consecutive cycles, then X
+    for (int s = 1; s <= 30; s++)
+      void'(release_write(younger[s], cycle + s));
+    void'(release_write(last, cycle + 31));
+    acked = cycle + 31;
+    busy_cycles = 0;
+    while (cycle < acked + 9) begin
+      @(sampled);
+      if (w_cpl_valid !== 1'b1 || w_cpl[4:0] != 5'd0)
+        error($sformatf("completion of W not held on the channel: w_cpl_valid %b w_cpl %h", w_cpl_valid, w_cpl));
+      if (cycle > acked)
+        busy_cycles++;
+    end
+    if (model.pool[last].ack_cycle != acked)
+      error($sformatf("X acked in cycle %0d, %0d expected", model.pool[last].ack_cycle, acked));
+    for (int s = 1; s <= 30; s++)
+      if (model.pool[younger[s]].ack_cycle != acked - 31 + s)
+        error($sformatf("B(%0d) acked in cycle %0d, %0d expected", s, model.pool[younger[s]].ack_cycle,
+                        acked - 31 + s));
+
+    // Raise w_cpl_ready ten cycles after the ack of X
+    cpl_ready_pct = 100;
+    @(sampled);
+    rise = cycle;
+    if (w_cpl_ready !== 1'b1 || w_cpl_valid !== 1'b1 || w_cpl[4:0] != 5'd0)
+      error($sformatf("W did not transfer as w_cpl_ready rose: ready %b valid %b w_cpl %h", w_cpl_ready, w_cpl_valid,
+                      w_cpl));
+    busy_cycles++;
+    while (!model.pool[last].completed && cycle < rise + 200) begin
+      @(sampled);
+      if (w_cpl_valid === 1'b1 && !model.pool[last].completed)
+        busy_cycles++;
+    end
+    if (model.completions_total - completions_before != 2)
+      error($sformatf("%0d completions presented up to X, only W and X expected",
+                      model.completions_total - completions_before));
+    bound = acked + 8 + busy_cycles;
+    if (!model.pool[last].completed)
+      error("X never completed");
+    else begin
+      note($sformatf("X acked in cycle %0d, w_cpl_ready rose in cycle %0d, X presented in cycle %0d", acked, rise,
+                     model.pool[last].cpl_cycle));
+      note($sformatf("bound: cycle %0d (8 cycles and %0d with W on the channel), X presented %0d cycles from it",
+                     bound, busy_cycles, model.pool[last].cpl_cycle - bound));
+      if (model.pool[last].cpl_cycle > bound)
+        error($sformatf("X presented in cycle %0d, %0d cycles after its bound", model.pool[last].cpl_cycle,
+                        model.pool[last].cpl_cycle - bound));
+    end
+
+    // Ack A(1) to A(30) and drain
+    release_acks(2, 1);
+    ack_mode = ACK_FIXED;
+    ack_r = 6;
+    drain(600);
+  endtask
+
+  // hresetn across the transfer of each kind of register access
+  localparam int HOLD_CTRL = 0;
+  localparam int HOLD_LIMIT = 1;
+  localparam int HOLD_INJECT = 2;
+  localparam int HOLD_CLEAR = 3;
+  localparam int HOLD_READ = 4;
+  localparam int HOLD_STREAM = 9;
+  localparam int HOLD_FIRST = -2;
+  localparam int HOLD_LAST = 20;
+
+  // w_hdr_ready low for HOLD_GAP cycles in a row shows a stopped port, as
+  // the traffic here never holds it low that long. A value that reaches the
+  // clk domain within 32 cycles shows at the port two cycles later, through
+  // the ready register and the input stage.
+  localparam int HOLD_GAP = 8;
+  localparam int HOLD_ARRIVE = 34;
+
+  bit hold_active = 0;
+  int hold_limit_stream = -1;
+  int hold_serial = 0;
+  longint edge_count = 0;
+  longint edge_cycle[64];
+  bit ready_log[longint];
+
+  int hold_end = 0;
+  bit hold_done = 0;
+  int hold_resp = 0;
+  bit [31:0] hold_rdata = '0;
+  longint hold_end_edge = 0;
+  bit hold_timed = 0;
+  bit hold_started = 0;
+  longint hold_end_cycle = 0;
+
+  int hold_low_most = 0;
+
+  // Count hclk edges with the clk cycle at each
+  task automatic count_edges();
+    while (hold_active) begin
+      @(posedge hclk);
+      edge_cycle[(edge_count + 1) % 64] = cycle;
+      edge_count++;
+    end
+  endtask
+
+  task automatic log_ready();
+    while (hold_active) begin
+      @(sampled);
+      ready_log[cycle] = w_hdr_ready === 1'b1;
+    end
+  endtask
+
+  // Keep full-line writes to new lines coming, every other one of the
+  // limited stream when one is set
+  task automatic hold_traffic();
+    while (hold_active) begin
+      @(sampled);
+      if (hdr_q.size() < 3) begin
+        int stream;
+        hold_serial++;
+        stream = hold_serial % 8;
+        if (hold_limit_stream >= 0 && hold_serial % 2 == 0)
+          stream = hold_limit_stream;
+        void'(queue_full(46'h3C00_0000 + 46'd64 * hold_serial, stream));
+      end
+    end
+  endtask
+
+  function automatic longint clk_at_edge(longint number);
+    return edge_cycle[number % 64];
+  endfunction
+
+  task automatic hold_collect(input int ticket);
+    ahb.collect(ticket, hold_rdata, hold_resp);
+    hold_end_edge = edge_count + 1;
+    hold_done = 1;
+  endtask
+
+  // Apply a clear to the model once the write has certainly arrived, and
+  // send strays after it so that a second clear would show
+  task automatic hold_events(input int kind, input longint predicted_edge);
+    longint end_edge;
+    wait (hold_done);
+    hold_started = kind != HOLD_READ && hold_resp == 0;
+    end_edge = hold_started ? hold_end_edge : predicted_edge;
+    wait (edge_count >= end_edge);
+    hold_end_cycle = clk_at_edge(end_edge);
+    hold_timed = 1;
+    while (cycle < hold_end_cycle + HOLD_ARRIVE)
+      @(sampled);
+    if (kind == HOLD_CLEAR && hold_started)
+      model.clear_counters(4'hF);
+    for (int i = 0; i < 10; i++)
+      send_stray(16'hFFFF, cycle + 1 + 6 * i);
+  endtask
+
+  function automatic int longest_low(longint first, longint last);
+    int run = 0;
+    int longest = 0;
+    for (longint c = first; c <= last; c++) begin
+      if (ready_log.exists(c) && !ready_log[c])
+        run++;
+      else
+        run = 0;
+      if (run > longest)
+        longest = run;
+    end
+    return longest;
+  endfunction
+
+  function automatic longint first_beat_from(longint from);
+    longint found = -1;
+    for (int i = model.pool.size() - 1; i >= 0 && model.pool[i].hdr_cycle >= from - 400; i--) begin
+      if (model.pool[i].beat0_cycle >= from && (found < 0 || model.pool[i].beat0_cycle < found))
+        found = model.pool[i].beat0_cycle;
+      if (model.pool[i].beat1_cycle >= from && (found < 0 || model.pool[i].beat1_cycle < found))
+        found = model.pool[i].beat1_cycle;
+    end
+    return found;
+  endfunction
+
+  task automatic hold_round(input int kind, input int offset);
+    string name;
+    bit [11:0] address;
+    bit [31:0] value;
+    bit [31:0] previous;
+    bit [31:0] reset_value;
+    int ticket;
+    int dropped_before;
+    longint post_edge;
+    longint post_cycle;
+    longint assert_edge;
+    longint leave_cycle;
+    longint last;
+    longint back_on;
+    longint off_start;
+    bit expect_off;
+    string where;
+    string outcome;
+    string seen;
+
+    case (kind)
+      HOLD_CTRL: begin
+        name = "CTRL";
+        address = REG_CTRL;
+        value = 32'h2;
+        previous = 32'h3;
+        reset_value = 32'h3;
+      end
+      HOLD_LIMIT: begin
+        name = $sformatf("STREAM_LIMIT[%0d]", HOLD_STREAM);
+        address = REG_STREAM_LIMIT + HOLD_STREAM * 4;
+        value = 32'h2;
+        previous = 32'hFF;
+        reset_value = 32'hFF;
+      end
+      HOLD_INJECT: begin
+        name = "ECC_INJECT";
+        address = REG_ECC_INJECT;
+        value = 32'h2;
+        previous = 32'h0;
+        reset_value = 32'h0;
+      end
+      HOLD_CLEAR: begin
+        name = "COUNT_CLEAR";
+        address = REG_COUNT_CLEAR;
+        value = 32'hF;
+        previous = 32'h0;
+        reset_value = 32'h0;
+      end
+      default: begin
+        name = "ACK_DROPPED read";
+        address = REG_CTRL;
+        value = 32'h2;
+        previous = 32'h2;
+        reset_value = 32'h3;
+      end
+    endcase
+    if (kind == HOLD_READ)
+      where = $sformatf("%s, hresetn after hclk edge %0d of the access", name, offset + hold_end - 2);
+    else
+      where = $sformatf("%s, hresetn after hclk edge %0d from the data phase end", name, offset);
+
+    // Prepare what the round observes
+    case (kind)
+      HOLD_LIMIT: begin
+        longint start = cycle;
+        hold_stream[HOLD_STREAM] = 1'b1;
+        while (ack_held.size() < 2 && cycle - start < 400)
+          @(sampled);
+        if (ack_held.size() < 2)
+          error($sformatf("%s: stream %0d has %0d writes with acks held, 2 needed", where, HOLD_STREAM,
+                          ack_held.size()));
+      end
+      HOLD_CLEAR: begin
+        longint start = cycle;
+        send_stray(16'hFFFF, cycle + 1);
+        send_stray(16'hFFFF, cycle + 2);
+        reg_write(REG_ECC_INJECT, 32'h2);
+        model.inject_any = 1;
+        while (model.inject_any > 0 && cycle - start < 400)
+          @(sampled);
+        if (model.inject_any > 0)
+          error($sformatf("%s: injection before the clear never went east", where));
+        model.inject_any = 0;
+        cycles(6);
+      end
+      HOLD_READ: begin
+        reg_write(REG_CTRL, 32'h2);
+        cycles(SETTLE);
+      end
+      default: ;
+    endcase
+
+    // Vary the number of transfers since the reload, so that the reset
+    // meets the handshake in either phase
+    if (offset % 2 != 0) begin
+      reg_write(address, previous);
+      cycles(32);
+    end
+    model.inject_seen = 0;
+    model.inject_beat_cycle = -1;
+    if (kind == HOLD_INJECT)
+      model.inject_any = 1;
+    dropped_before = model.dropped;
+
+    // Post half a cycle after an hclk edge, clear of the master's drive
+    // point, then step to the reset edge
+    ready_log.delete();
+    hold_done = 0;
+    hold_timed = 0;
+    @(posedge hclk);
+    #(HCLK_PERIOD * 0.5);
+    post_edge = edge_count;
+    post_cycle = cycle;
+    if (kind == HOLD_READ)
+      ticket = ahb.post(REG_ACK_DROPPED, 1'b0, 32'h0, 3'd2, 1'b1);
+    else
+      ticket = ahb.post(address, 1'b1, value, 3'd2, 1'b1);
+    fork
+      hold_collect(ticket);
+      hold_events(kind, post_edge + hold_end);
+    join_none
+    repeat (hold_end + offset) ahb.next_cycle();
+    ahb.reset_assert();
+    assert_edge = edge_count;
+    repeat (8) @(posedge hclk);
+    ahb.reset_release();
+    ahb.wait_ready();
+    wait (hold_timed);
+    leave_cycle = clk_at_edge(assert_edge + 10);
+    last = leave_cycle + HOLD_ARRIVE + HOLD_GAP + 4;
+    while (cycle < last)
+      @(sampled);
+
+    // Check the read response
+    if (hold_resp == 1)
+      error($sformatf("%s: ERROR response", where));
+    if (kind == HOLD_READ && hold_resp == 0 && hold_rdata != (dropped_before > 16'hFFFF ? 16'hFFFF : dropped_before))
+      error($sformatf("%s: ACK_DROPPED read %0d, %0d expected", where, hold_rdata, dropped_before));
+
+    // Check the configuration in force at w_hdr_ready
+    back_on = -1;
+    for (longint c = leave_cycle + 1; c <= last && back_on < 0; c++)
+      if (ready_log.exists(c) && ready_log[c])
+        back_on = c;
+    off_start = back_on;
+    while (off_start > post_cycle && ready_log.exists(off_start - 1) && !ready_log[off_start - 1])
+      off_start--;
+    expect_off = kind == HOLD_READ || (hold_started && (kind == HOLD_CTRL || kind == HOLD_LIMIT));
+    if (back_on < 0 || back_on > leave_cycle + HOLD_ARRIVE)
+      error($sformatf("%s: reset values not in force %0d cycles after the hclk domain left reset", where,
+                      back_on < 0 ? last - leave_cycle : back_on - leave_cycle));
+    else if (longest_low(back_on, last) >= HOLD_GAP)
+      error($sformatf("%s: w_hdr_ready low for %0d cycles after the reload", where, longest_low(back_on, last)));
+    if (back_on >= 0 && kind == HOLD_READ) begin
+      longint first_high = -1;
+      for (longint c = post_cycle; c <= leave_cycle && first_high < 0; c++)
+        if (ready_log.exists(c) && ready_log[c])
+          first_high = c;
+      if (first_high >= 0)
+        error($sformatf("%s: CTRL of 2 not held to the reload, w_hdr_ready high in cycle %0d, %0d cycles before the hclk domain left reset",
+                        where, first_high, leave_cycle - first_high));
+    end else if (back_on >= 0 && expect_off) begin
+      // A limit shows once a header of its stream reaches the head of the
+      // input stage, which every other header does here
+      if (off_start > hold_end_cycle + HOLD_ARRIVE + (kind == HOLD_LIMIT ? HOLD_GAP : 0))
+        error($sformatf("%s: transfer started before hresetn, new value not in force from %0d cycles after the data phase end to the reload",
+                        where, off_start - hold_end_cycle));
+      else if (back_on - off_start < HOLD_GAP)
+        error($sformatf("%s: transfer started before hresetn, new value held for only %0d cycles before the reload",
+                        where, back_on - off_start));
+    end
+    if (!expect_off) begin
+      int longest = longest_low(post_cycle, back_on < 0 ? last : back_on - 1);
+      if (longest > hold_low_most)
+        hold_low_most = longest;
+      if (longest >= HOLD_GAP)
+        error($sformatf("%s: w_hdr_ready low for %0d cycles with CTRL and the limits at their reset values", where,
+                        longest));
+    end
+
+    // Count the corrupted beats
+    if (kind == HOLD_INJECT) begin
+      if (hold_started) begin
+        longint start = cycle;
+        longint latest;
+        while (model.inject_any > 0 && cycle - start < 200)
+          @(sampled);
+        latest = first_beat_from(hold_end_cycle + HOLD_ARRIVE);
+        if (model.inject_seen != 1)
+          error($sformatf("%s: transfer started before hresetn, %0d beats corrupted, 1 expected", where,
+                          model.inject_seen));
+        else if (model.inject_beat_cycle < hold_end_cycle || (latest >= 0 && model.inject_beat_cycle > latest))
+          error($sformatf("%s: corrupted beat taken in cycle %0d, %0d cycles after the data phase end", where,
+                          model.inject_beat_cycle, model.inject_beat_cycle - hold_end_cycle));
+      end else if (model.inject_seen != 0)
+        error($sformatf("%s: write never reached the clk domain, %0d beats corrupted", where, model.inject_seen));
+      model.inject_any = 0;
+    end
+
+    // Report the round
+    if (hold_resp != 0)
+      outcome = "cut by the reset";
+    else if (kind == HOLD_READ)
+      outcome = "read";
+    else
+      outcome = "transfer started";
+    if (kind == HOLD_INJECT && model.inject_seen == 1)
+      seen = $sformatf(", beat taken %0d cycles after the data phase end", model.inject_beat_cycle - hold_end_cycle);
+    else if (kind == HOLD_INJECT)
+      seen = ", no beat corrupted";
+    else if (kind == HOLD_READ)
+      seen = ", port stopped throughout";
+    else if (expect_off && back_on >= 0)
+      seen = $sformatf(", port stopped %0d cycles after the data phase end", off_start - hold_end_cycle);
+    else
+      seen = "";
+    if (hold_started && hold_end_edge != post_edge + hold_end)
+      seen = {seen, $sformatf(", data phase ended at edge %0d", hold_end_edge - post_edge - hold_end)};
+    note($sformatf("%s: %s%s, port back %0d cycles after the hclk domain left reset", where, outcome, seen,
+                   back_on - leave_cycle));
+
+    // Check the AHB registers after the reset
+    reg_expect(address, reset_value);
+    if (kind == HOLD_LIMIT) begin
+      hold_stream[HOLD_STREAM] = 1'b0;
+      release_acks(0, 1);
+    end
+    while (stray_q.size() > 0)
+      @(sampled);
+    if (kind == HOLD_CLEAR || kind == HOLD_READ)
+      check_counters();
+  endtask
+
+  // hresetn just after a transfer starts while the clk domain is in reset,
+  // with rst_n released around the time the hclk side cuts the request.
+  // The check on the held data in ha_csr judges each round.
+  task automatic test_reset_cut();
+    int ticket;
+    int resp;
+    bit [31:0] rdata;
+    note("hresetn and the release of rst_n around a request cut with both resets");
+    for (int round = 0; round < 36; round++) begin
+      reg_write(REG_STREAM_LIMIT + 4 * (round % 32), 32'h20 + round);
+      cycles(SETTLE);
+      clk_reset_assert();
+      repeat (12) @(posedge hclk);
+      ahb.next_cycle();
+      ticket = ahb.post(REG_ACK_DROPPED, 1'b0, 0, 3'd2, 1'b1);
+      repeat (1 + round % 3) @(posedge hclk);
+      #(HCLK_PERIOD * 0.4);
+      ahb.reset_assert();
+      repeat (round / 3) @(posedge clk);
+      rst_request = 0;
+      repeat (8) @(posedge hclk);
+      ahb.reset_release();
+      ahb.collect(ticket, rdata, resp);
+      ahb.wait_ready();
+      cycles(40);
+    end
+    reg_expect(REG_CTRL, 32'h3);
+  endtask
+
+  task automatic test_reset_hold();
+    int ticket;
+    longint post_edge;
+    string names[5];
+    names[0] = "CTRL";
+    names[1] = "STREAM_LIMIT";
+    names[2] = "ECC_INJECT";
+    names[3] = "COUNT_CLEAR";
+    names[4] = "counter read";
+
+    note("hresetn in each hclk cycle of a transfer, with traffic");
+    model.east_ready_always = 1;
+    east_ready_pct = 100;
+    cpl_ready_pct = 100;
+    hdr_stall_pct = 0;
+    beat_stall_pct = 0;
+    ack_mode = ACK_RANDOM;
+    ack_r_min = 4;
+    ack_r_max = 24;
+    hold_active = 1;
+    fork
+      count_edges();
+      log_ready();
+      hold_traffic();
+    join_none
+    cycles(100);
+
+    // Time the data phase of a write with the channel idle
+    hold_done = 0;
+    @(posedge hclk);
+    #(HCLK_PERIOD * 0.5);
+    post_edge = edge_count;
+    ticket = ahb.post(REG_CTRL, 1'b1, 32'h3, 3'd2, 1'b1);
+    hold_collect(ticket);
+    hold_end = hold_end_edge - post_edge;
+    @(sampled);
+    note($sformatf("a write posted after an hclk edge ends its data phase %0d edges later", hold_end));
+
+    for (int kind = HOLD_CTRL; kind <= HOLD_READ; kind++) begin
+      note($sformatf("hresetn across %s", names[kind]));
+      hold_limit_stream = kind == HOLD_LIMIT ? HOLD_STREAM : -1;
+      for (int offset = HOLD_FIRST; offset <= HOLD_LAST; offset++)
+        hold_round(kind, offset);
+      hold_limit_stream = -1;
+      check_counters();
+    end
+
+    note($sformatf("w_hdr_ready low for at most %0d cycles in a row where the port was to keep running",
+                   hold_low_most));
+    hold_active = 0;
+    ack_mode = ACK_FIXED;
+    ack_r = 6;
+    drain(1000);
+    check_counters();
+  endtask
+
   // Watchdog and verdict
   function automatic int total_errors();
     return errors + (model == null ? 0 : model.errors) + ahb.errors + tap.errors;
@@ -2675,6 +3365,11 @@
     note($sformatf("%0d writes taken, %0d completed in %0d completions, %0d acks applied, %0d dropped",
                    model.taken_total, model.completed_total, model.completions_total, model.acks_applied,
                    model.dropped));
+    if (model.bound_checked > 0)
+      note($sformatf("completion bound: worst excess %0d cycles over %0d writes, %0d late", model.bound_worst,
+                     model.bound_checked, model.bound_late));
+    if (!model.bound_check)
+      note("completion bound check off");
     $display("FIGURE cycles %0d", cycle);
     if (total_errors() == 0)
       $display("BENCH PASS");
@@ -2690,6 +3385,7 @@
     #1;
     case (test_name)
       "tap":         limit_ns = 40000.0;
+      "reset_mid":   limit_ns = 40000.0;
       default:       limit_ns = 30000.0;
     endcase
     #(limit_ns);
@@ -2711,6 +3407,7 @@
     $timeformat(-9, 1, "", 10);
     model = new(0);
     #0.5;
+    model.bound_check = cpl_bound != 0;
     rng = rng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
     for (int i = 0; i < test_name.len(); i++)
       rng = rng ^ (64'(test_name[i]) << (i % 56));
@@ -2721,15 +3418,20 @@
       "workload":     test_workload();
       "latency":      test_latency();
       "ordering":     test_ordering();
-      "acks":         test_acks();
+      "acks":         begin test_acks(); test_cpl_held_run(); end
       "full":         begin test_full(); test_limit_zero(); end
-      "backpressure": test_backpressure();
+      "backpressure": begin test_backpressure(); test_cpl_stall(); test_cpl_turns(); end
       "ecc":          test_ecc();
       "ahb":          begin test_ahb(); test_limit_read(); test_id_version(); end
       "tap":          test_tap();
-      "reset_mid":    test_reset_mid();
+      "reset_mid":    begin test_reset_mid(); test_reset_hold(); end
       "reset_min":    test_reset_min();
-      "reset_cross":  test_reset_cross();
+      "reset_cross":  begin test_reset_cross(); test_reset_cut(); end
+      "cpl_stall":    test_cpl_stall();
+      "cpl_turns":    test_cpl_turns();
+      "cpl_held_run": test_cpl_held_run();
+      "reset_hold":   test_reset_hold();
+      "reset_cut":    test_reset_cut();
       "limit_read":   test_limit_read();
       "limit_zero":   test_limit_zero();
       "id_version":   test_id_version();
