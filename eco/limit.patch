--- a/rtl/ha_csr.v
+++ b/rtl/ha_csr.v
@@ -39,7 +39,7 @@
 
     localparam STREAMS = 32;
     localparam [7:0] ENTRIES_FIELD = TRACKER_ENTRIES[7:0];
-    localparam [31:0] ID_VALUE = {16'h4B48, 8'd1, ENTRIES_FIELD};
+    localparam [31:0] ID_VALUE = {16'h4B48, 8'd2, ENTRIES_FIELD};
 
     // hclk side state
     reg                  hreadyout_q;
@@ -188,7 +188,12 @@
     end
 
     // Write STREAM_LIMIT, one gated register for each stream
-    wire [7:0] limit_data = hrst_n ? hwdata[7:0] : 8'hFF;
+    //
+    // The field is write-any, read-legal: a write of 0 stores 1, because a
+    // stream at a limit of 0 would never be allocated and would hold back
+    // every header behind it in the input stage.
+    wire [7:0] limit_written = (hwdata[7:0] == 8'd0) ? 8'd1 : hwdata[7:0];
+    wire [7:0] limit_data = hrst_n ? limit_written : 8'hFF;
 
     genvar stream;
     generate
--- a/model/ha_reference.sv
+++ b/model/ha_reference.sv
@@ -151,6 +151,16 @@
       entries = entry_count;
     endfunction
 
+    // Value a STREAM_LIMIT write leaves in the field
+    function int legal_limit(bit [31:0] value);
+      return value[7:0] == 8'd0 ? 1 : int'(value[7:0]);
+    endfunction
+
+    // Take a limit written to STREAM_LIMIT; the slice stores a written 0 as 1
+    function void write_limit(int s, bit [31:0] value);
+      limit[s] = legal_limit(value);
+    endfunction
+
     function int stream_live(int s);
       return stream_queue[s].size();
     endfunction
--- a/tb/kaersutite_ha_tb.sv
+++ b/tb/kaersutite_ha_tb.sv
@@ -26,6 +26,9 @@
   localparam int ACK_HOLD = 2;
 
   localparam bit [31:0] IDCODE = 32'h14B4_1001;
+  localparam bit [7:0] ID_VERSION = 8'd2;
+  localparam int RESET_SYNC_STAGES = 2;
+  localparam int LIMIT_TRANSFER = 32;
 
   // Run settings
   real period_ns = 0.952;
@@ -812,7 +815,7 @@
   task automatic set_limit(input int stream, input int limit);
     reg_write(REG_STREAM_LIMIT + stream * 4, limit);
     cycles(SETTLE);
-    model.limit[stream] = limit;
+    model.write_limit(stream, limit);
   endtask
 
   task automatic check_counters();
@@ -907,7 +910,7 @@
     ahb.wait_ready();
     reg_read(REG_ID, id);
     entries = id[7:0];
-    if (id[31:16] != 16'h4B48 || id[15:8] != 8'd1 || entries < 200 || entries > 224) begin
+    if (id[31:16] != 16'h4B48 || id[15:8] != ID_VERSION || entries < 200 || entries > 224) begin
       error($sformatf("ID register %h", id));
       if (entries == 0)
         entries = 1;
@@ -1717,7 +1720,7 @@
     reg_error(REG_ACK_DROPPED, 1'b0, 3'd2);
     reg_error(REG_STATUS, 1'b1, 3'd2);
     reg_expect(REG_CTRL, 32'h3);
-    reg_expect(REG_ID, {16'h4B48, 8'd1, 8'(entries)});
+    reg_expect(REG_ID, {16'h4B48, ID_VERSION, 8'(entries)});
     rst_request = 0;
     cycles(40);
     reg_expect(REG_STATUS, 0);
@@ -2211,6 +2214,448 @@
     check_counters();
   endtask
 
+  // STREAM_LIMIT: a written 0 reads back as 1, every other value as written
+  task automatic check_limit(input int stream, input bit [31:0] written);
+    bit [31:0] value;
+    bit [31:0] expected;
+    expected = model.legal_limit(written);
+    reg_read(REG_STREAM_LIMIT + stream * 4, value);
+    if (value != expected)
+      error($sformatf("STREAM_LIMIT[%0d] reads %h after a write of %h, %h expected", stream, value, written,
+                      expected));
+  endtask
+
+  // Write 0 and read the field back with 0, 1 or 2 idle cycles between,
+  // which are transfers without hsel
+  task automatic limit_back_to_back();
+    int streams[4] = '{0, 6, 19, 31};
+    bit [31:0] zeros[3] = '{32'h0, 32'h100, 32'hFFFF_FF00};
+    int checked = 0;
+    note("0 written and read back at once, 0 to 2 idle cycles between");
+    foreach (streams[n])
+      for (int idle = 0; idle < 3; idle++)
+        foreach (zeros[z]) begin
+          bit [11:0] addr = REG_STREAM_LIMIT + streams[n] * 4;
+          int tickets[$];
+          bit [31:0] rdata;
+          int resp;
+          tickets.push_back(ahb.post(addr, 1'b1, 32'h40 + streams[n], 3'd2, 1'b1));
+          tickets.push_back(ahb.post(addr, 1'b1, zeros[z], 3'd2, 1'b1));
+          repeat (idle)
+            tickets.push_back(ahb.post(REG_CTRL, 1'b1, 32'h0, 3'd2, 1'b0));
+          tickets.push_back(ahb.post(addr, 1'b0, 32'h0, 3'd2, 1'b1));
+          foreach (tickets[i]) begin
+            ahb.collect(tickets[i], rdata, resp);
+            if (resp != 0)
+              error($sformatf("back-to-back transfer %0d to %h response %0d", i, addr, resp));
+          end
+          if (rdata != 32'h1)
+            error($sformatf("STREAM_LIMIT[%0d] reads %h right after a write of %h with %0d idle cycles, 1 expected",
+                            streams[n], rdata, zeros[z], idle));
+          checked++;
+          @(sampled);
+        end
+    reg_expect(REG_CTRL, 32'h3);
+    note($sformatf("%0d back-to-back reads checked", checked));
+  endtask
+
+  // Write 0 at each hclk offset from the rise of hresetn. A transfer whose
+  // address phase falls inside the synchronizer delay waits for ready and is
+  // then taken, so it reads back 1 as well. A write while hresetn is low is
+  // not taken.
+  task automatic limit_reset_window();
+    bit [31:0] rdata;
+    int resp;
+    note("0 written while hresetn is low");
+    reg_write(REG_STREAM_LIMIT + 2 * 4, 32'h33);
+    ahb.add_reset_write(REG_STREAM_LIMIT + 2 * 4, 32'h0);
+    ahb.reset_pulse(8);
+    ahb.reset_writes.delete();
+    ahb.wait_ready();
+    reg_expect(REG_STREAM_LIMIT + 2 * 4, 32'hFF);
+
+    for (int offset = 0; offset <= RESET_SYNC_STAGES + 2; offset++) begin
+      int stream = 3 + offset * 5;
+      bit [11:0] addr = REG_STREAM_LIMIT + stream * 4;
+      int ticket;
+      note($sformatf("0 written %0d hclk cycles after hresetn rises", offset));
+      reg_write(addr, 32'h33);
+      ahb.next_cycle();
+      ahb.reset_assert();
+      repeat (8) @(posedge hclk);
+      if (offset == 0)
+        ticket = ahb.post(addr, 1'b1, 32'h0, 3'd2, 1'b1);
+      ahb.reset_release();
+      if (offset > 0) begin
+        repeat (offset) @(posedge hclk);
+        ticket = ahb.post(addr, 1'b1, 32'h0, 3'd2, 1'b1);
+      end
+      ahb.collect(ticket, rdata, resp);
+      if (resp != 0)
+        error($sformatf("write of 0 %0d hclk cycles after hresetn rises gave response %0d", offset, resp));
+      @(sampled);
+      check_limit(stream, 32'h0);
+      reg_expect(REG_STREAM_LIMIT + (stream + 1) * 4, 32'hFF);
+    end
+    cycles(SETTLE);
+  endtask
+
+  task automatic test_limit_read();
+    bit [31:0] values[10];
+    values[0] = 32'h0;
+    values[1] = 32'h1;
+    values[2] = 32'h2;
+    values[3] = 32'h7F;
+    values[4] = 32'h80;
+    values[5] = 32'hFE;
+    values[6] = 32'hABCD_EF00;
+    values[7] = 32'h100;
+    values[8] = 32'h1FF;
+    values[9] = 32'h101;
+
+    note("reset values");
+    for (int s = 0; s < 32; s++)
+      reg_expect(REG_STREAM_LIMIT + s * 4, 32'hFF);
+
+    note("0 written to every stream");
+    for (int s = 0; s < 32; s++)
+      reg_write(REG_STREAM_LIMIT + s * 4, 32'h0);
+    for (int s = 0; s < 32; s++)
+      check_limit(s, 32'h0);
+
+    // Rotate the values so that each stream sits beside streams holding other ones
+    note("0 beside other values, each value on every stream");
+    for (int round = 0; round < 10; round++) begin
+      for (int s = 0; s < 32; s++)
+        reg_write(REG_STREAM_LIMIT + s * 4, values[(s + round) % 10]);
+      for (int s = 0; s < 32; s++)
+        check_limit(s, values[(s + round) % 10]);
+    end
+
+    note("0 over 255 and 255 over 0 on one stream");
+    reg_write(REG_STREAM_LIMIT + 17 * 4, 32'hFF);
+    reg_write(REG_STREAM_LIMIT + 17 * 4, 32'h0);
+    check_limit(17, 32'h0);
+    reg_write(REG_STREAM_LIMIT + 17 * 4, 32'hFF);
+    check_limit(17, 32'hFF);
+
+    note("hresetn returns a 0-written field to 255");
+    for (int s = 0; s < 32; s++)
+      reg_write(REG_STREAM_LIMIT + s * 4, 32'h0);
+    ahb.reset_assert();
+    repeat (8) @(posedge hclk);
+    ahb.reset_release();
+    ahb.wait_ready();
+    for (int s = 0; s < 32; s++)
+      reg_expect(REG_STREAM_LIMIT + s * 4, 32'hFF);
+    cycles(SETTLE);
+
+    limit_back_to_back();
+    limit_reset_window();
+  endtask
+
+  // Streams written with a limit of 0 keep moving, one write out at a time
+  bit watch_active = 0;
+  bit [31:0] zero_limit = '0;
+  int issued_peak[32];
+  int taken_peak[32];
+
+  // Check every sample that a stream written with 0 has at most one write
+  // issued and live, and at most three past the port (limit plus the input stage)
+  task automatic watch_zero_limits();
+    while (watch_active) begin
+      @(sampled);
+      for (int s = 0; s < 32; s++) begin
+        int issued;
+        int taken;
+        issued = model.stream_issued_live(s);
+        taken = model.stream_live(s);
+        if (issued > issued_peak[s])
+          issued_peak[s] = issued;
+        if (taken > taken_peak[s])
+          taken_peak[s] = taken;
+        if (zero_limit[s] && issued > 1)
+          error($sformatf("stream %0d, written with limit 0, has %0d writes issued and live", s, issued));
+        if (zero_limit[s] && taken > 3)
+          error($sformatf("stream %0d, written with limit 0, has %0d writes past the port", s, taken));
+      end
+    end
+  endtask
+
+  // Wait until every queued write has completed; a time-out means the slice
+  // stopped taking writes
+  task automatic wait_flow(input int timeout, input string what, output bit flowing);
+    longint start = cycle;
+    flowing = 1;
+    while (!quiet()) begin
+      @(sampled);
+      if (cycle - start > timeout) begin
+        error($sformatf("time-out: %s stopped for %0d cycles, %0d writes not taken (%0d of streams written with 0), %0d live, w_hdr_ready %b",
+                        what, timeout, hdr_q.size(), zero_queued(), model.live, w_hdr_ready));
+        flowing = 0;
+        return;
+      end
+    end
+    cycles(2);
+  endtask
+
+  function automatic int zero_queued();
+    int count = 0;
+    foreach (hdr_q[i])
+      if (zero_limit[hdr_q[i].hdr[114:110]])
+        count++;
+    return count;
+  endfunction
+
+  // Write 0 to a stream at its limit while its next header waits in the
+  // input stage behind live writes whose acks are held
+  task automatic limit_zero_waiting(input int stream);
+    int held[$];
+    int others[$];
+    int waiting;
+    longint start;
+    bit flowing;
+    note($sformatf("stream %0d at limit 4 with a header waiting, then written with 0", stream));
+    set_limit(stream, 4);
+    hold_stream[stream] = 1'b1;
+    for (int i = 0; i < 4; i++)
+      held.push_back(queue_full(rand_line(1 << 20), stream));
+    waiting = queue_full(rand_line(1 << 20), stream);
+    for (int i = 0; i < 4; i++)
+      others.push_back(queue_full(rand_line(1 << 20), 20 + i));
+    start = cycle;
+    while (model.stream_issued_live(stream) < 4 || model.pool.size() <= waiting) begin
+      @(sampled);
+      if (cycle - start > 400) begin
+        error($sformatf("stream %0d: %0d of 4 writes out and its fifth header not taken after 400 cycles", stream,
+                        model.stream_issued_live(stream)));
+        break;
+      end
+    end
+    wait_issued(held[3], 200);
+    cycles(20);
+    if (model.pool.size() > waiting && model.pool[waiting].issued != 0)
+      error($sformatf("stream %0d: fifth write issued with 4 live writes at limit 4", stream));
+
+    // Hold the stream to the new limit once it has crossed
+    reg_write(REG_STREAM_LIMIT + stream * 4, 32'h0);
+    cycles(LIMIT_TRANSFER);
+    model.write_limit(stream, 32'h0);
+    cycles(40);
+    hold_stream[stream] = 1'b0;
+    foreach (held[i]) begin
+      void'(release_write(held[i], cycle + 1));
+      cycles(24);
+    end
+    wait_issued(waiting, 300);
+    if (model.pool.size() > waiting && model.pool[waiting].issued > 0) begin
+      if (model.pool[waiting].present_cycle <= model.pool[held[3]].cpl_cycle)
+        error($sformatf("stream %0d: waiting write went east in cycle %0d, before the last live write completed in cycle %0d",
+                        stream, model.pool[waiting].present_cycle, model.pool[held[3]].cpl_cycle));
+    end else begin
+      note("raising the limit to free the slice");
+      reg_write(REG_STREAM_LIMIT + stream * 4, 32'hFF);
+    end
+    wait_completed(others[3], 400);
+    wait_flow(1000, "traffic behind the waiting header", flowing);
+    drain(200);
+    set_limit(stream, 255);
+  endtask
+
+  // rst_n alone, at its minimum length, with a stream written with 0. The
+  // clk side runs at 255 until it reloads the stored 1.
+  task automatic limit_zero_clk_reset(input int stream);
+    longint left;
+    bit flowing;
+    note($sformatf("stream %0d written with 0, rst_n alone during traffic", stream));
+    set_limit(stream, 0);
+    for (int i = 0; i < 12; i++) begin
+      void'(queue_full(rand_line(1 << 20), stream));
+      void'(queue_full(rand_line(1 << 20), (stream + 1 + rand_range(0, 30)) % 32));
+    end
+    cycles(rand_range(60, 120));
+    clk_reset_assert();
+    cycles(8);
+    clk_reset_release();
+    model.limit_known = 0;
+    while (in_reset())
+      @(sampled);
+    left = cycle;
+    for (int i = 0; i < 16; i++) begin
+      void'(queue_full(rand_line(1 << 20), stream));
+      void'(queue_full(rand_line(1 << 20), (stream + 1 + rand_range(0, 30)) % 32));
+    end
+
+    wait_flow(3000, "traffic after rst_n", flowing);
+    if (!flowing) begin
+      note("raising the limit to free the slice");
+      reg_write(REG_STREAM_LIMIT + stream * 4, 32'hFF);
+      wait_flow(3000, "traffic after the limit was raised", flowing);
+    end
+    drain(400);
+
+    // Writes taken in the reload window are gone, so the stream must now
+    // keep to the reloaded limit of 1
+    model.limit_known = 1;
+    note($sformatf("stream %0d after the reload, %0d cycles after rst_n", stream, cycle - left));
+    for (int i = 0; i < 8; i++) begin
+      void'(queue_full(rand_line(1 << 20), stream));
+      void'(queue_full(rand_line(1 << 20), (stream + 1 + rand_range(0, 30)) % 32));
+    end
+    wait_flow(3000, "traffic at the reloaded limit", flowing);
+    drain(400);
+    set_limit(stream, 255);
+    check_counters();
+  endtask
+
+  task automatic test_limit_zero();
+    int zero_stream = 5;
+    int ids[$];
+    bit flowing;
+
+    ack_mode = ACK_RANDOM;
+    ack_r_min = 4;
+    ack_r_max = 40;
+    model.east_ready_always = 1;
+    for (int s = 0; s < 32; s++) begin
+      issued_peak[s] = 0;
+      taken_peak[s] = 0;
+    end
+    watch_active = 1;
+    fork
+      watch_zero_limits();
+    join_none
+
+    limit_zero_waiting(9);
+    limit_zero_clk_reset(12);
+
+    note($sformatf("stream %0d written with limit 0, interleaved with other streams", zero_stream));
+    set_limit(zero_stream, 0);
+    zero_limit[zero_stream] = 1'b1;
+    for (int i = 0; i < 24; i++) begin
+      void'(queue_full(rand_line(1 << 20), zero_stream));
+      void'(queue_full(rand_line(1 << 20), (zero_stream + 1 + rand_range(0, 30)) % 32));
+    end
+    wait_flow(4000, "interleaved traffic", flowing);
+    if (!flowing) begin
+      watch_active = 0;
+      return;
+    end
+    drain(200);
+    note($sformatf("stream %0d: at most %0d issued and %0d taken writes live", zero_stream,
+                   issued_peak[zero_stream], taken_peak[zero_stream]));
+    if (taken_peak[zero_stream] < 2)
+      error($sformatf("stream %0d never had a write waiting behind its live one", zero_stream));
+
+    note($sformatf("stream %0d held at its limit with acks held", zero_stream));
+    hold_stream[zero_stream] = 1'b1;
+    ids.delete();
+    for (int i = 0; i < 3; i++)
+      ids.push_back(queue_full(rand_line(1 << 20), zero_stream));
+    void'(queue_full(rand_line(1 << 20), 20));
+    for (int i = 0; i < 3; i++) begin
+      cycles(40);
+      if (model.stream_issued_live(zero_stream) != 1)
+        error($sformatf("stream %0d has %0d writes out with limit 0 written, 1 expected", zero_stream,
+                        model.stream_issued_live(zero_stream)));
+      release_acks(0, 1);
+    end
+    hold_stream = '0;
+    release_acks(0, 1);
+    wait_flow(1000, "held stream", flowing);
+    if (!flowing) begin
+      watch_active = 0;
+      return;
+    end
+    drain(200);
+
+    note("every stream written with limit 0, random traffic with back-pressure");
+    for (int s = 0; s < 32; s++)
+      reg_write(REG_STREAM_LIMIT + s * 4, 32'h0);
+    cycles(SETTLE);
+    for (int s = 0; s < 32; s++)
+      model.write_limit(s, 32'h0);
+    zero_limit = '1;
+    east_ready_pct = 80;
+    cpl_ready_pct = 80;
+    hdr_stall_pct = 10;
+    beat_stall_pct = 10;
+    ack_r_min = 2;
+    ack_r_max = 30;
+    random_traffic(400, 32, 1 << 20, 2, 1);
+    wait_flow(12000, "random traffic", flowing);
+    if (!flowing) begin
+      watch_active = 0;
+      return;
+    end
+    east_ready_pct = 100;
+    cpl_ready_pct = 100;
+    hdr_stall_pct = 0;
+    beat_stall_pct = 0;
+    drain(400);
+    watch_active = 0;
+    begin
+      int issued_most = 0;
+      int taken_most = 0;
+      for (int s = 0; s < 32; s++) begin
+        if (issued_peak[s] > issued_most)
+          issued_most = issued_peak[s];
+        if (taken_peak[s] > taken_most)
+          taken_most = taken_peak[s];
+      end
+      note($sformatf("any stream: at most %0d issued and %0d taken writes live", issued_most, taken_most));
+    end
+
+    note("limits back to 255");
+    for (int s = 0; s < 32; s++)
+      reg_write(REG_STREAM_LIMIT + s * 4, 32'hFF);
+    cycles(SETTLE);
+    for (int s = 0; s < 32; s++)
+      model.write_limit(s, 32'hFF);
+    zero_limit = '0;
+    hold_stream[zero_stream] = 1'b1;
+    for (int i = 0; i < 6; i++)
+      void'(queue_full(rand_line(1 << 20), zero_stream));
+    cycles(60);
+    if (model.stream_issued_live(zero_stream) != 6)
+      error($sformatf("stream %0d has %0d of 6 writes out after its limit went back to 255", zero_stream,
+                      model.stream_issued_live(zero_stream)));
+    hold_stream = '0;
+    release_acks(0, 1);
+    drain(600);
+    check_counters();
+  endtask
+
+  // ID: version and fields, also with the clk domain in reset and after hresetn
+  task automatic check_id(input string where);
+    bit [31:0] id;
+    reg_read(REG_ID, id);
+    if (id[15:8] != ID_VERSION)
+      error($sformatf("ID version %0d %s, %0d expected", id[15:8], where, ID_VERSION));
+    if (id[31:16] != 16'h4B48 || id[7:0] != entries)
+      error($sformatf("ID %h %s, %h expected", id, where, {16'h4B48, ID_VERSION, 8'(entries)}));
+  endtask
+
+  task automatic test_id_version();
+    note("ID after bring-up");
+    check_id("after bring-up");
+
+    note("ID with the clk domain in reset");
+    clk_reset_assert();
+    cycles(4);
+    check_id("with rst_n low");
+    rst_request = 0;
+    cycles(SETTLE);
+
+    note("ID after hresetn");
+    ahb.reset_assert();
+    repeat (8) @(posedge hclk);
+    ahb.reset_release();
+    ahb.wait_ready();
+    check_id("after hresetn");
+    cycles(SETTLE);
+  endtask
+
   // Watchdog and verdict
   function automatic int total_errors();
     return errors + (model == null ? 0 : model.errors) + ahb.errors + tap.errors;
@@ -2277,17 +2722,21 @@
       "latency":      test_latency();
       "ordering":     test_ordering();
       "acks":         test_acks();
-      "full":         test_full();
+      "full":         begin test_full(); test_limit_zero(); end
       "backpressure": test_backpressure();
       "ecc":          test_ecc();
-      "ahb":          test_ahb();
+      "ahb":          begin test_ahb(); test_limit_read(); test_id_version(); end
       "tap":          test_tap();
       "reset_mid":    test_reset_mid();
       "reset_min":    test_reset_min();
       "reset_cross":  test_reset_cross();
+      "limit_read":   test_limit_read();
+      "limit_zero":   test_limit_zero();
+      "id_version":   test_id_version();
       default:        error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
   end
 
 endmodule
+
