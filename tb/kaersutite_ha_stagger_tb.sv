// Stagger group reset in shift

`timescale 1ns/1ps

module kaersutite_ha_stagger_tb;

  localparam int ENTRIES = 200;
  localparam real HCLK_PERIOD = 1.666;
  localparam real TCK_PERIOD = 20.0;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real CLOCK_STOP = 20.0;
  localparam int EAST_TIMEOUT = 3 * ENTRIES + 200;
  localparam real WATCHDOG_NS = 100000.0;

  real period_ns = 0.952;
  real period = 0.952;
  int seed = 1;
  int errors = 0;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit clk_run = 1'b0;
  bit hclk_run = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    period = period_ns;
  end

  initial begin
    #0.1;
    forever begin
      #(period / 2.0);
      if (clk || clk_run)
        clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2.0);
      if (hclk || hclk_run)
        hclk = ~hclk;
    end
  end

  initial begin
    #3.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Device under test
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         w_hdr_valid = 1'b0;
  logic         w_hdr_ready;
  logic [159:0] w_hdr = '0;
  logic         w_beat_valid = 1'b0;
  logic         w_beat_ready;
  logic [255:0] w_beat = '0;
  logic [7:0]   w_credit;
  logic         w_cpl_valid;
  logic [31:0]  w_cpl;
  logic         e_req_valid;
  logic         e_req_ready = 1'b0;
  logic [95:0]  e_req_hdr;
  logic [255:0] e_req_data;
  logic [31:0]  e_req_be;
  logic         e_req_last;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_out;

  kaersutite_ha dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .w_hdr_valid   (w_hdr_valid),
    .w_hdr_ready   (w_hdr_ready),
    .w_hdr         (w_hdr),
    .w_beat_valid  (w_beat_valid),
    .w_beat_ready  (w_beat_ready),
    .w_beat        (w_beat),
    .w_credit      (w_credit),
    .w_cpl_valid   (w_cpl_valid),
    .w_cpl_ready   (1'b1),
    .w_cpl         (w_cpl),
    .e_req_valid   (e_req_valid),
    .e_req_ready   (e_req_ready),
    .e_req_hdr     (e_req_hdr),
    .e_req_data    (e_req_data),
    .e_req_be      (e_req_be),
    .e_req_last    (e_req_last),
    .e_ack_valid   (1'b0),
    .e_ack         (16'h0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  tap_driver tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  function automatic void error(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR [%0t] %s", $time, text);
  endfunction

  // Random numbers from the seed, the same in every simulator
  bit [31:0] noise;

  function automatic bit [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // Agent and memory controller
  longint cycle = 0;
  bit [45:0] line_base = '0;
  int write_count = 0;
  int headers_sent = 0;
  int beats_sent = 0;
  int credits = ENTRIES;
  int east_writes = 0;
  bit east_outside = 1'b0;
  bit [ENTRIES-1:0] entries_seen = '0;
  int streams[ENTRIES];
  event sampled;

  function automatic bit [159:0] make_header(int index);
    bit [159:0] header;
    header = '0;
    header[45:0] = line_base + 46'(index);
    header[109:46] = '1;
    header[114:110] = 5'(streams[index]);
    header[130:115] = 16'(index);
    return header;
  endfunction

  function automatic void drive();
    if (!rst_n) begin
      w_hdr_valid = 1'b0;
      w_beat_valid = 1'b0;
      return;
    end
    w_hdr_valid = headers_sent < write_count && credits > 0;
    w_hdr = w_hdr_valid ? make_header(headers_sent) : '0;
    w_beat_valid = beats_sent < 2 * headers_sent;
    w_beat = {8{32'(beats_sent), 32'(~beats_sent)}};
  endfunction

  function automatic void sample();
    if (!rst_n) begin
      headers_sent = 0;
      beats_sent = 0;
      credits = ENTRIES;
      return;
    end
    if (w_hdr_valid && w_hdr_ready === 1'b1) begin
      headers_sent++;
      credits--;
    end
    if (w_beat_valid && w_beat_ready === 1'b1)
      beats_sent++;
    if (w_credit !== 8'h00)
      error($sformatf("w_credit %h with no ack sent", w_credit));
    if (e_req_valid === 1'b1 && e_req_ready && e_req_last === 1'b1) begin
      east_writes++;
      if (e_req_hdr[45:0] < line_base || e_req_hdr[45:0] >= line_base + 46'(write_count))
        east_outside = 1'b1;
      if (e_req_hdr[53:46] < ENTRIES)
        entries_seen[e_req_hdr[53:46]] = 1'b1;
    end
  endfunction

  // Drive a quarter period after the rising edge, sample before the next
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #(period * 0.25);
      drive();
      #(period * 0.5);
      sample();
      -> sampled;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(sampled);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // Send one write per tracker entry and wait until every one has gone east
  task automatic fill_entries(input bit [45:0] base, input string phase);
    longint start;
    line_base = base;
    east_writes = 0;
    east_outside = 1'b0;
    entries_seen = '0;
    for (int i = 0; i < ENTRIES; i++)
      streams[i] = int'(next_noise() % 32);
    headers_sent = 0;
    beats_sent = 0;
    write_count = ENTRIES;
    start = cycle;
    while (east_writes < ENTRIES && cycle - start < EAST_TIMEOUT)
      cycles(1);
    cycles(10);
    $display("%s: %0d of %0d writes east after %0d cycles, %0d entries used, %0d headers taken",
             phase, east_writes, ENTRIES, cycle - start, $countones(entries_seen), headers_sent);
    if (east_writes != ENTRIES || $countones(entries_seen) != ENTRIES)
      error($sformatf("%s: only %0d writes and %0d entries east, so some entries were never freed",
                      phase, east_writes, $countones(entries_seen)));
    if (east_outside)
      error($sformatf("%s: a write east to a line that was not sent", phase));
    write_count = 0;
  endtask

  task automatic testcfg(input bit [1:0] value, input bit [1:0] expected_old);
    bit [3:0] captured;
    bit [63:0] out;
    tap.shift_ir(4'b1000, captured);
    if (captured != 4'b0001)
      error($sformatf("instruction register captured %b", captured));
    tap.shift_dr(2, {62'h0, value}, out);
    if (out[1:0] != expected_old)
      error($sformatf("TESTCFG captured %b, expected %b", out[1:0], expected_old));
  endtask

  task automatic stop_clocks();
    @(sampled);
    clk_run = 0;
    hclk_run = 0;
    wait (clk === 1'b0 && hclk === 1'b0);
    #(CLOCK_STOP);
  endtask

  initial begin
    noise = 32'h9E37_79B9 ^ 32'(seed);
    if (noise == 0)
      noise = 32'h1;

    // Clear TESTCFG with clk and hclk stopped
    $display("TAP reset with clk and hclk stopped");
    tap.reset_pulse(2);
    tap.to_idle();

    // Take both resets in function mode
    $display("resets in function mode, clk period %0.3f ns", period_ns);
    clk_run = 1;
    hclk_run = 1;
    hclk_cycles(10);
    hresetn = 1'b1;
    cycles(16);
    rst_n = 1'b1;
    cycles(40);
    if ($isunknown({w_hdr_ready, w_beat_ready, e_req_valid, w_cpl_valid, w_credit, ahb_hreadyout}))
      error("control output unknown after reset");

    // Hold every entry live, since no ack is ever sent
    e_req_ready = 1'b1;
    fill_entries(46'h2A5_0000_1000, "before shift");

    // Enter shift with stagger on
    $display("shift at %0.0f ns with TESTCFG 0b11", SHIFT_PERIOD);
    stop_clocks();
    testcfg(2'b11, 2'b00);
    testcfg(2'b11, 2'b11);
    #(CLOCK_STOP);
    scan_en = 1'b1;
    #(CLOCK_STOP);
    period = SHIFT_PERIOD;
    clk_run = 1;
    cycles(4);

    // Reset both domains in shift. hclk stays stopped, because the hclk
    // domain must now run from group 0 to leave its reset.
    $display("rst_n and hresetn in shift");
    @(sampled);
    rst_n = 1'b0;
    hresetn = 1'b0;
    cycles(10);
    rst_n = 1'b1;
    hresetn = 1'b1;
    cycles(6);
    if (ahb_hreadyout !== 1'b1)
      error($sformatf("ahb_hreadyout %b after hresetn rose in shift", ahb_hreadyout));

    // Leave shift and clear TESTCFG with clk stopped
    $display("back to function mode");
    stop_clocks();
    scan_en = 1'b0;
    #(CLOCK_STOP);
    testcfg(2'b00, 2'b11);
    #(CLOCK_STOP);

    // Reset the AHB side again. rst_n stays high, because a reset here would
    // also clear an entry that missed the reset in shift.
    hresetn = 1'b0;
    period = period_ns;
    clk_run = 1;
    hclk_run = 1;
    hclk_cycles(10);
    hresetn = 1'b1;
    cycles(40);
    if ($isunknown({w_hdr_ready, w_beat_ready, e_req_valid, w_cpl_valid, w_credit, ahb_hreadyout}))
      error("control output unknown after shift");

    // Every entry must be free again
    fill_entries(46'h2A5_0004_1000, "after shift");

    if (tap.errors != 0)
      error($sformatf("%0d TAP errors, first: %s", tap.errors, tap.first_error));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0t", $time);
    $error("bench failed");
    $finish;
  end

endmodule
