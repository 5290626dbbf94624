// Scan shift simulation of the netlist

`timescale 1ns/1ps

module kaersutite_ha_shift_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam real HALF_PERIOD = 5.0;
  localparam real STOP_TIME = 20.0;
  localparam real RUNNING_CHANGE = 1.5;
  localparam int REPORT_EVERY = 500;

  // Run settings
  string map_file = "handoff/stagger_group_map.tsv";
  string protocol = "stopped";
  int seed = 1;
  real cell_ns = 0.0;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n;
  logic         w_hdr_valid = 1'b0;
  logic         w_hdr_ready;
  logic [159:0] w_hdr = '0;
  logic         w_beat_valid = 1'b0;
  logic         w_beat_ready;
  logic [255:0] w_beat = '0;
  logic [7:0]   w_credit;
  logic         w_cpl_valid;
  logic         w_cpl_ready = 1'b0;
  logic [31:0]  w_cpl;
  logic         e_req_valid;
  logic         e_req_ready = 1'b0;
  logic [95:0]  e_req_hdr;
  logic [255:0] e_req_data;
  logic [31:0]  e_req_be;
  logic         e_req_last;
  logic         e_ack_valid = 1'b0;
  logic [15:0]  e_ack = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kaersutite_ha dut (.*);

  tap_driver tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  `include "scan_probes.svh"

  // TAP clock, 50 MHz while the TAP is in use
  bit tck_run = 1'b0;

  always begin
    #10.0;
    if (tck_run || tck)
      tck = ~tck;
  end

  // Chain layout from the map
  int    chain_of [SCAN_FLOPS];
  int    position_of [SCAN_FLOPS];
  bit    inverted_of [SCAN_FLOPS];
  string name_of [SCAN_FLOPS];
  int    length [CHAINS];
  bit    out_inverted [CHAINS];
  int    flop_at [CHAINS][$];
  int    longest;

  // Expected chain contents
  //
  // Each stage holds the bit as it entered scan_in, and the map's polarity
  // turns it into the stored value. Stage 0 is the head register and stage
  // length+1 the tail register.
  logic  model [CHAINS][$];

  // Results
  int    mismatches [CHAINS];
  int    first_pass [CHAINS];
  int    first_stage [CHAINS];
  int    unknown_bits;
  int    compared_bits;
  int    errors;

  // Capture probes
  bit    capture_window = 1'b0;
  bit    clocked [SCAN_FLOPS];
  logic  captured_d [SCAN_FLOPS];

  for (genvar index = 0; index < SCAN_FLOPS; index++) begin : g_watch
    always @(posedge probe_clk[index])
      if (capture_window)
        clocked[index] = 1'b1;
  end

  // Measure the group clock edges in pass 2
  //
  // Pass 1 starts from unknown delay line outputs, whose first edges are
  // changes from X.
  bit      measuring = 1'b0;
  realtime last_rise;
  realtime group_delay [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always @(posedge probe_group_clk[group])
      if (measuring && probe_group_clk[group] === 1'b1 && group_delay[group] < 0.0)
        group_delay[group] = $realtime - last_rise;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR [%0t] %s", $realtime, text);
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Read the map rows in the order of the probes
  task automatic read_map();
    int file;
    string line;
    string position;
    string polarity;
    string cell_name;
    int chain;
    int group;
    int stage;
    int index;
    bit id_seen;

    file = $fopen(map_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the map %s", map_file);
    end
    index = 0;
    id_seen = 1'b0;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line[0] == "#") begin
        if (contains(line, {"map id ", SCAN_MAP_ID}))
          id_seen = 1'b1;
        continue;
      end
      if ($sscanf(line, "%d %s %d %s %s", chain, position, group, polarity, cell_name) != 5)
        continue;
      if (position == "out") begin
        out_inverted[chain] = polarity == "inverted";
      end else if (position != "head" && position != "tail") begin
        if (index >= SCAN_FLOPS)
          $fatal(1, "the map has more scan flops than the probes (%0d)", SCAN_FLOPS);
        void'($sscanf(position, "%d", stage));
        chain_of[index] = chain;
        position_of[index] = stage;
        inverted_of[index] = polarity == "inverted";
        name_of[index] = cell_name;
        if (flop_at[chain].size() != stage)
          $fatal(1, "map row %s out of order", line);
        flop_at[chain].push_back(index);
        index++;
      end
    end
    $fclose(file);
    if (index != SCAN_FLOPS)
      $fatal(1, "the map has %0d scan flops, the probes %0d", index, SCAN_FLOPS);
    if (!id_seen)
      $fatal(1, "the map is not the one that the probes were written from (map id %s)", SCAN_MAP_ID);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = flop_at[c].size();
      if (length[c] > longest)
        longest = length[c];
    end
  endtask

  // Name of a stage for reports
  function automatic string stage_name(int chain, int stage);
    if (stage == 0)
      return $sformatf("head scan_head_%0d", chain);
    if (stage == length[chain] + 1)
      return $sformatf("tail scan_tail_%0d", chain);
    return $sformatf("position %0d %s", stage - 1, name_of[flop_at[chain][stage - 1]]);
  endfunction

  // Run one clock cycle, entered and left with clk low
  task automatic cycle(input logic [15:0] data, output logic [15:0] observed, input bit sample_d);
    scan_in = data;
    #(HALF_PERIOD - 0.1);
    observed = scan_out;
    if (sample_d) begin
      foreach (captured_d[index])
        captured_d[index] = probe_d[index];
    end
    #0.1;
    last_rise = $realtime;
    clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
  endtask

  // Change scan_en under the selected protocol
  //
  // With a running clk the change lands 6.5 ns after a rising edge, where the
  // delayed clocks of groups 1 and 2 are high and group 3's edge is still to
  // come, so the muxes add or drop edges.
  task automatic set_scan_enable(input logic value);
    if (protocol == "stopped") begin
      #(STOP_TIME);
      scan_en = value;
      #(STOP_TIME);
    end else begin
      #(RUNNING_CHANGE);
      scan_en = value;
    end
    $display("[%0t] scan_en %b (%s clk)", $realtime, value, protocol);
  endtask

  // Shift one chain length plus head and tail
  task automatic shift_pass(input int pass, input bit check);
    logic [15:0] data;
    logic [15:0] observed;
    logic expected;
    int stage;

    for (int step = 0; step < longest + 2; step++) begin
      data = $urandom;
      cycle(data, observed, 1'b0);
      for (int c = 0; c < CHAINS; c++) begin
        expected = model[c][length[c] + 1] ^ out_inverted[c];
        if (check) begin
          compared_bits++;
          if (expected === 1'bx)
            unknown_bits++;
          if (observed[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] == 1) begin
              stage = length[c] + 1 - step;
              first_pass[c] = pass;
              first_stage[c] = stage;
              fail($sformatf("pass %0d chain %0d: scan_out %b, expected %b, from %s", pass, c, observed[c], expected,
                             stage >= 0 ? stage_name(c, stage) : $sformatf("bit %0d of this pass", -stage)));
            end
          end
        end
        model[c].pop_back();
        model[c].push_front(data[c]);
      end
      if ((step + 1) % REPORT_EVERY == 0)
        $display("[%0t] pass %0d: %0d of %0d cycles, %0d errors", $realtime, pass, step + 1, longest + 2, errors);
    end
    $display("[%0t] pass %0d done", $realtime, pass);
  endtask

  // Pulse clk once with scan_en low
  //
  // A flop behind a closed clock gate keeps its value, so the model takes D
  // only where the flop's own clock pin saw the edge.
  task automatic capture();
    logic [15:0] data;
    logic [15:0] observed;
    logic previous [CHAINS][$];
    int clocked_count;

    foreach (clocked[index])
      clocked[index] = 1'b0;
    capture_window = 1'b1;
    data = $urandom;
    cycle(data, observed, 1'b1);
    capture_window = 1'b0;

    previous = model;
    clocked_count = 0;
    for (int c = 0; c < CHAINS; c++) begin
      model[c][0] = data[c];
      model[c][length[c] + 1] = previous[c][length[c]];
    end
    foreach (captured_d[index]) begin
      if (clocked[index]) begin
        model[chain_of[index]][position_of[index] + 1] = captured_d[index] ^ inverted_of[index];
        clocked_count++;
      end
    end
    $display("[%0t] capture: %0d of %0d scan flops clocked", $realtime, clocked_count, SCAN_FLOPS);
  endtask

  initial begin
    logic [3:0] instruction;
    logic [63:0] readback;
    realtime start;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("map=%s", map_file));
    void'($value$plusargs("protocol=%s", protocol));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stagger_cell_ns=%f", cell_ns));
    void'($urandom(seed));
    if (protocol != "stopped" && protocol != "running")
      $fatal(1, "protocol must be stopped or running, not %s", protocol);
    foreach (group_delay[group])
      group_delay[group] = -1.0;

    $display("shift: map %s, %0d scan flops, protocol %s, seed %0d, delay cell %0.3f ns",
             map_file, SCAN_FLOPS, protocol, seed, cell_ns);
    read_map();
    for (int c = 0; c < CHAINS; c++) begin
      $display("  chain %2d: %4d scan flops, scan_out %s", c, length[c], out_inverted[c] ? "inverted" : "same");
      for (int stage = 0; stage < length[c] + 2; stage++)
        model[c].push_back(1'bx);
    end

    // Load TESTCFG = 0b11 through the TAP with clk stopped
    tck_run = 1'b1;
    tap.reset_pulse(2);
    tap.to_idle();
    tap.shift_ir(4'b1000, instruction);
    tap.shift_dr(2, 64'b11, readback);
    tap.shift_dr(2, 64'b11, readback);
    tck_run = 1'b0;
    if (readback[1:0] !== 2'b11)
      fail($sformatf("TESTCFG reads back %b, expected 11", readback[1:0]));
    if (tap.errors != 0)
      fail($sformatf("%0d TAP errors, first: %s", tap.errors, tap.first_error));
    $display("[%0t] TESTCFG loaded: test mode and stagger on", $realtime);
    #(STOP_TIME);

    // Start clk before the first change
    if (protocol == "running") begin
      logic [15:0] observed;
      repeat (4)
        cycle('0, observed, 1'b0);
    end

    // Load, then unload while loading again
    start = $realtime;
    set_scan_enable(1'b1);
    shift_pass(1, 1'b0);
    measuring = 1'b1;
    shift_pass(2, 1'b1);
    measuring = 1'b0;
    for (int group = 0; group < GROUPS; group++)
      $display("  group %0d clock edge %0.3f ns after clk", group, group_delay[group]);

    // Capture
    set_scan_enable(1'b0);
    capture();
    set_scan_enable(1'b1);

    // Unload the captured values
    shift_pass(3, 1'b1);
    set_scan_enable(1'b0);

    // Report
    $display("shift: %0d bits compared at scan_out, %0d of them expected unknown", compared_bits, unknown_bits);
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0)
        $display("  chain %2d: %4d flops, pass", c, length[c]);
      else
        $display("  chain %2d: %4d flops, %0d mismatches, first in pass %0d at %s", c, length[c], mismatches[c],
                 first_pass[c], first_stage[c] >= 0 ? stage_name(c, first_stage[c]) : "new data");
    end
    $display("shift: simulated %0.1f us of scan, %0.1f us in all", ($realtime - start) / 1000.0, $realtime / 1000.0);
    if (group_delay[0] < 0.0)
      fail("no clean group 0 clock edge was seen");
    for (int group = 1; group < GROUPS; group++)
      if (group_delay[group] <= group_delay[group - 1])
        fail($sformatf("group %0d clock is not later than group %0d", group, group - 1));
    if (errors == 0) begin
      $display("SHIFT PASS");
    end else begin
      $error("SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
