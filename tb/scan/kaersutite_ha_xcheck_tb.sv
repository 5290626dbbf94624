// Unknown outputs after reset, netlist from X

`timescale 1ns/1ps

module kaersutite_ha_xcheck_tb;

  localparam real CLK_PERIOD = 0.952;
  localparam real HCLK_PERIOD = 1.666;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  // Run settings
  string withhold = "";

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         w_hdr_valid = 1'b0;
  logic         w_hdr_ready;
  logic [159:0] w_hdr = '0;
  logic         w_beat_valid = 1'b0;
  logic         w_beat_ready;
  logic [255:0] w_beat = '0;
  logic [7:0]   w_credit;
  logic         w_cpl_valid;
  logic         w_cpl_ready = 1'b1;
  logic [31:0]  w_cpl;
  logic         e_req_valid;
  logic         e_req_ready = 1'b1;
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
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kaersutite_ha dut (.*);

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // Checks start once each domain has left reset
  bit clk_ready = 1'b0;
  bit hclk_ready = 1'b0;
  bit tck_ready = 1'b0;
  int unknown_count [string];
  realtime first_unknown [string];
  int errors = 0;

  function automatic void check(string name, logic [7:0] value, bit ready);
    if (!ready || !$isunknown(value))
      return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
      $display("ERROR [%0t] %s is %b after reset", $realtime, name, value);
    end
    unknown_count[name]++;
    errors++;
  endfunction

  always @(negedge clk) begin
    check("w_hdr_ready", w_hdr_ready, clk_ready);
    check("w_beat_ready", w_beat_ready, clk_ready);
    check("w_credit", w_credit, clk_ready);
    check("w_cpl_valid", w_cpl_valid, clk_ready);
    check("e_req_valid", e_req_valid, clk_ready);
    check("e_req_last", e_req_last, clk_ready);
  end

  always @(negedge hclk) begin
    check("ahb_hreadyout", ahb_hreadyout, hclk_ready);
    check("ahb_hresp", ahb_hresp, hclk_ready);
  end

  always @(posedge tck)
    check("tap_tdo", tap_tdo, tck_ready);

  // Resets at their minimum lengths, all asserted at time 0
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("withhold=%s", withhold));
    $display("xcheck: resets at minimum length%s", withhold == "" ? "" : {", ", withhold, " withheld"});
    if (withhold != "rst_n")
      rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (2 + SETTLE_CYCLES) @(posedge clk);
    clk_ready = 1'b1;
    $display("[%0t] clk domain out of reset, checks on", $realtime);
  end

  initial begin
    if (withhold != "hresetn")
      hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    hresetn = 1'b1;
    repeat (2 + SETTLE_CYCLES) @(posedge hclk);
    hclk_ready = 1'b1;
    $display("[%0t] hclk domain out of reset, checks on", $realtime);
  end

  initial begin
    if (withhold != "trst_n")
      trst_n = 1'b0;
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge tck);
    tck_ready = 1'b1;
    $display("[%0t] TAP out of reset, checks on", $realtime);
  end

  // Run idle, then report
  initial begin
    wait (clk_ready && hclk_ready && tck_ready);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("xcheck: %0t simulated, %0d clk cycles checked after reset", $realtime, RUN_CYCLES);
    foreach (unknown_count[name])
      $display("  %s unknown in %0d samples, first at %0t", name, unknown_count[name], first_unknown[name]);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
