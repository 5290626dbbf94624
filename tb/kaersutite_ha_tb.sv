// Kaersutite-HA top-level testbench

`timescale 1ns/1ps

module kaersutite_ha_tb;

  import ha_reference_pkg::*;

  localparam real HCLK_PERIOD = 1.666;
  localparam real TCK_PERIOD = 20.0;
  localparam int SETTLE = 40;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ECC_INJECT = 12'h00C;
  localparam bit [11:0] REG_COUNT_CLEAR = 12'h010;
  localparam bit [11:0] REG_ECC_CORRECTED = 12'h020;
  localparam bit [11:0] REG_ECC_UNCORRECTABLE = 12'h024;
  localparam bit [11:0] REG_CONFLICT_COUNT = 12'h028;
  localparam bit [11:0] REG_ACK_DROPPED = 12'h02C;
  localparam bit [11:0] REG_STREAM_LIMIT = 12'h100;

  localparam int ACK_FIXED = 0;
  localparam int ACK_RANDOM = 1;
  localparam int ACK_HOLD = 2;

  localparam bit [31:0] IDCODE = 32'h14B4_1001;

  // Run settings
  real period_ns = 0.952;
  string test_name = "workload";
  int seed = 1;
  bit trace = 0;
  int error_limit = 10;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit clk_run = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
  end

  initial begin
    #0.1;
    forever begin
      #(period_ns / 2.0);
      if (clk || clk_run)
        clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #3.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Device under test
  logic         rst_n = 1'b0;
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
  logic         hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .w_cpl_ready   (w_cpl_ready),
    .w_cpl         (w_cpl),
    .e_req_valid   (e_req_valid),
    .e_req_ready   (e_req_ready),
    .e_req_hdr     (e_req_hdr),
    .e_req_data    (e_req_data),
    .e_req_be      (e_req_be),
    .e_req_last    (e_req_last),
    .e_ack_valid   (e_ack_valid),
    .e_ack         (e_ack),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ahb_master #(.PERIOD(HCLK_PERIOD)) ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  tap_driver tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  // Reference model and common state
  ha_reference model;
  int entries = 0;
  longint cycle = 0;
  int rst_edges = 0;
  bit rst_request = 1'b1;
  bit clk_armed = 1'b0;
  bit expect_last_low = 1'b0;
  longint busy = 0;
  int errors = 0;
  string first_error = "";
  event sampled;

  function automatic void error(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 20)
      $display("ERROR [%0t ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  // Random numbers
  bit [63:0] rng = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // Draw wide values one word at a time, since simulators order the calls
  // inside one expression differently
  function automatic bit [63:0] rand64();
    bit [63:0] value;
    value[31:0] = rand32();
    value[63:32] = rand32();
    return value;
  endfunction

  function automatic bit [255:0] rand256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[i * 32 +: 32] = rand32();
    return value;
  endfunction

  function automatic bit in_reset();
    return !rst_n || rst_edges < 2;
  endfunction

  // West agent state
  typedef struct {
    bit [159:0] hdr;
    bit [511:0] data;
    longint     not_before;
  } request_t;

  request_t hdr_q[$];
  bit [255:0] beat_q[$];
  bit hdr_presenting = 0;
  bit beat_presenting = 0;
  int credits = 0;
  int overdraw = 0;
  int beat_budget = -1;
  int hdr_stall_pct = 0;
  int beat_stall_pct = 0;
  bit [15:0] seq_next[32];

  // East memory model state
  typedef struct {
    bit [15:0] tag;
    longint    due;
    int        id;
  } ack_t;

  ack_t ack_schedule[$];
  ack_t ack_held[$];
  ack_t stray_q[$];
  int ack_mode = ACK_FIXED;
  int ack_r = 383;
  int ack_r_min = 2;
  int ack_r_max = 2;
  bit ack_exact = 0;
  bit [31:0] hold_stream = '0;
  bit hold_id[int];
  int east_ready_pct = 100;
  int cpl_ready_pct = 100;
  longint east_open_cycle = 0;
  bit [511:0] mem_data[bit [45:0]];
  bit [63:0] mem_written[bit [45:0]];
  bit [1:0] mem_poison[bit [45:0]];

  // Sampled outputs of the previous cycle
  bit prev_e_valid = 0;
  bit prev_e_ready = 0;
  bit [95:0] prev_e_hdr = '0;
  bit [255:0] prev_e_data = '0;
  bit [31:0] prev_e_be = '0;
  bit prev_e_last = 0;
  bit prev_cpl_valid = 0;
  bit prev_cpl_ready = 0;
  bit [31:0] prev_cpl = '0;

  // Workload window
  longint window_start = -1;
  longint window_end = -1;
  int window_lines = 0;

  // Reset of the clk side of the agent and the memory model
  function automatic void clk_side_reset();
    hdr_q.delete();
    beat_q.delete();
    hdr_presenting = 0;
    beat_presenting = 0;
    credits = entries;
    beat_budget = -1;
    ack_schedule.delete();
    ack_held.delete();
    hold_id.delete();
    mem_data.delete();
    mem_written.delete();
    mem_poison.delete();
    prev_e_valid = 0;
    prev_cpl_valid = 0;
    if (model != null)
      model.clear();
  endfunction

  function automatic void drive_agent();
    bit header_stall;
    bit beat_stall;
    bit [255:0] header_noise;
    bit [255:0] beat_noise;
    header_stall = chance(hdr_stall_pct);
    beat_stall = chance(beat_stall_pct);
    header_noise = rand256();
    beat_noise = rand256();
    if (!rst_n) begin
      hdr_presenting = 0;
      beat_presenting = 0;
    end else begin
      if (!hdr_presenting && hdr_q.size() > 0 && (credits > 0 || overdraw > 0) && hdr_q[0].not_before <= cycle &&
          !header_stall)
        hdr_presenting = 1;
      if (!beat_presenting && beat_budget != 0 && !beat_stall) begin
        if (beat_q.size() > 0)
          beat_presenting = 1;
        else if (hdr_presenting && w_hdr_ready === 1'b1)
          beat_presenting = 1;
      end
    end
    w_hdr_valid = hdr_presenting;
    if (hdr_presenting)
      w_hdr = hdr_q[0].hdr;
    else
      w_hdr = header_noise[159:0];
    w_beat_valid = beat_presenting;
    if (!beat_presenting)
      w_beat = beat_noise;
    else if (beat_q.size() > 0)
      w_beat = beat_q[0];
    else
      w_beat = hdr_q[0].data[255:0];
  endfunction

  function automatic void drive_memory();
    int pick = -1;
    bit [31:0] ack_noise;
    e_req_ready = chance(east_ready_pct);
    w_cpl_ready = chance(cpl_ready_pct);
    ack_noise = rand32();
    e_ack_valid = 1'b0;
    e_ack = ack_noise[15:0];
    if (stray_q.size() > 0 && stray_q[0].due <= cycle) begin
      e_ack_valid = 1'b1;
      e_ack = stray_q[0].tag;
      void'(stray_q.pop_front());
      return;
    end
    foreach (ack_schedule[i])
      if (ack_schedule[i].due <= cycle && (pick < 0 || ack_schedule[i].due < ack_schedule[pick].due))
        pick = i;
    if (pick >= 0) begin
      e_ack_valid = 1'b1;
      e_ack = ack_schedule[pick].tag;
      if (ack_exact && ack_schedule[pick].due != cycle)
        error($sformatf("memory model acked tag %h %0d cycles late", e_ack, cycle - ack_schedule[pick].due));
      ack_schedule.delete(pick);
    end
  endfunction

  function automatic void memory_write(bit [95:0] hdr, bit [255:0] data, bit [31:0] be, bit last);
    bit [45:0] line = hdr[45:0];
    int half = last;
    if (!mem_data.exists(line)) begin
      mem_data[line] = '0;
      mem_written[line] = '0;
      mem_poison[line] = '0;
    end
    for (int b = 0; b < 32; b++)
      if (be[b]) begin
        mem_data[line][(half * 32 + b) * 8 +: 8] = data[b * 8 +: 8];
        mem_written[line][half * 32 + b] = 1'b1;
      end
    if (hdr[90] && be != 0)
      mem_poison[line][half] = 1'b1;
    else if (!hdr[90] && be == 32'hFFFF_FFFF)
      mem_poison[line][half] = 1'b0;
  endfunction

  function automatic void schedule_ack(bit [95:0] hdr);
    ack_t a;
    int id;
    int round_trip;
    a.tag = hdr[61:46];
    id = model.entry_owner[hdr[53:46]];
    a.id = id;
    round_trip = ack_mode == ACK_RANDOM ? rand_range(ack_r_min, ack_r_max) : ack_r;
    a.due = east_open_cycle + round_trip;
    if (a.due <= cycle)
      a.due = cycle + 1;
    if (ack_mode == ACK_HOLD || hold_stream[hdr[95:91]] || (id >= 0 && hold_id.exists(id)))
      ack_held.push_back(a);
    else
      ack_schedule.push_back(a);
  endfunction

  function automatic void check_reset_outputs();
    if (w_hdr_ready !== 1'b0 || w_beat_ready !== 1'b0 || e_req_valid !== 1'b0 || w_cpl_valid !== 1'b0 ||
        w_credit !== 8'h00)
      error($sformatf("in reset: w_hdr_ready %b w_beat_ready %b e_req_valid %b w_cpl_valid %b w_credit %h",
                      w_hdr_ready, w_beat_ready, e_req_valid, w_cpl_valid, w_credit));
  endfunction

  function automatic void check_known_outputs();
    if ($isunknown({w_hdr_ready, w_beat_ready, e_req_valid, w_cpl_valid, w_credit}))
      error($sformatf("unknown control output: w_hdr_ready %b w_beat_ready %b e_req_valid %b w_cpl_valid %b w_credit %h",
                      w_hdr_ready, w_beat_ready, e_req_valid, w_cpl_valid, w_credit));
    if (e_req_valid === 1'b1 && $isunknown({e_req_last, e_req_hdr, e_req_be}))
      error($sformatf("unknown east header %h be %h last %b", e_req_hdr, e_req_be, e_req_last));
    if (w_cpl_valid === 1'b1 && $isunknown(w_cpl))
      error($sformatf("unknown completion %h", w_cpl));
  endfunction

  function automatic void sample_clk();
    int expected_credit;
    bit first_cpl;
    // Check e_req_last low from reset to the first east beat
    if (e_req_valid === 1'b1)
      expect_last_low = 0;
    if (clk_armed && (expect_last_low || !rst_n) && e_req_last !== 1'b0)
      error($sformatf("e_req_last %b in or after reset before the first east beat", e_req_last));

    if (in_reset()) begin
      if (trace)
        $display("%0d: in reset: ready %b%b east %b cpl %b credit %0d", cycle, w_hdr_ready, w_beat_ready, e_req_valid,
                 w_cpl_valid, w_credit);
      if (clk_armed)
        check_reset_outputs();
      prev_e_valid = 0;
      prev_cpl_valid = 0;
      return;
    end
    check_known_outputs();

    // West
    if (trace)
      $display("%0d: hdr %b%b beat %b%b east %b%b last %b hdr %h ack %b %h cpl %b%b %h credit %0d", cycle,
               w_hdr_valid, w_hdr_ready, w_beat_valid, w_beat_ready, e_req_valid, e_req_ready, e_req_last,
               e_req_hdr, e_ack_valid, e_ack, w_cpl_valid, w_cpl_ready, w_cpl, w_credit);
    if (w_hdr_valid && w_hdr_ready === 1'b1) begin
      if (trace)
        $display("%0d: header line %h stream %0d seq %h", cycle, w_hdr[45:0], w_hdr[114:110], w_hdr[130:115]);
      if (credits <= 0 && overdraw > 0) begin
        overdraw--;
        model.overdraw++;
      end
      void'(model.header(w_hdr, cycle));
      credits--;
      beat_q.push_back(hdr_q[0].data[255:0]);
      beat_q.push_back(hdr_q[0].data[511:256]);
      void'(hdr_q.pop_front());
      hdr_presenting = 0;
    end
    if (w_beat_valid && w_beat_ready === 1'b1) begin
      model.beat(w_beat, cycle);
      if (beat_q.size() > 0)
        void'(beat_q.pop_front());
      beat_presenting = 0;
      if (beat_budget > 0)
        beat_budget--;
    end

    // East
    if (prev_e_valid && !prev_e_ready)
      if (e_req_valid !== 1'b1 || e_req_hdr != prev_e_hdr || e_req_data != prev_e_data || e_req_be != prev_e_be ||
          e_req_last != prev_e_last)
        error("east request changed while e_req_ready was low");
    if (e_req_valid === 1'b1 && !e_req_last && !(prev_e_valid && !prev_e_ready))
      model.east_present(e_req_hdr, cycle);
    if (e_req_valid === 1'b1 && e_req_ready) begin
      model.east(e_req_hdr, e_req_data, e_req_be, e_req_last, cycle);
      memory_write(e_req_hdr, e_req_data, e_req_be, e_req_last);
      if (!e_req_last)
        east_open_cycle = cycle;
      else
        schedule_ack(e_req_hdr);
    end

    // Completions and credits
    first_cpl = w_cpl_valid === 1'b1 && !(prev_cpl_valid && !prev_cpl_ready);
    if (prev_cpl_valid && !prev_cpl_ready && (w_cpl_valid !== 1'b1 || w_cpl != prev_cpl))
      error($sformatf("completion changed from %h to %h while w_cpl_ready was low", prev_cpl, w_cpl));
    expected_credit = 0;
    if (first_cpl) begin
      expected_credit = model.completion(w_cpl, cycle, busy);
      if (window_start >= 0 && cycle >= window_start && cycle < window_end)
        window_lines += expected_credit;
    end
    if (w_credit != expected_credit)
      error($sformatf("w_credit %0d, expected %0d", w_credit, expected_credit));
    credits += w_credit;
    if (credits > entries)
      error($sformatf("agent holds %0d credits, more than %0d entries", credits, entries));
    if (w_cpl_valid || !w_cpl_ready)
      busy++;

    // Acks
    if (e_ack_valid)
      void'(model.ack(e_ack, cycle, busy));
    model.tick(cycle, busy);

    prev_e_valid = e_req_valid;
    prev_e_ready = e_req_ready;
    prev_e_hdr = e_req_hdr;
    prev_e_data = e_req_data;
    prev_e_be = e_req_be;
    prev_e_last = e_req_last;
    prev_cpl_valid = w_cpl_valid;
    prev_cpl_ready = w_cpl_ready;
    prev_cpl = w_cpl;
  endfunction

  // clk domain: drive a quarter period after the edge, sample at three quarters
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      if (rst_n)
        rst_edges = rst_edges < 1000 ? rst_edges + 1 : rst_edges;
      else begin
        rst_edges = 0;
        expect_last_low = 1;
      end
      if (cycle == 3 && !rst_n)
        clk_armed = 1;
      #(period_ns * 0.25);
      if (rst_n && rst_request) begin
        rst_n = 1'b0;
        clk_side_reset();
      end else if (!rst_n && !rst_request)
        rst_n = 1'b1;
      drive_agent();
      drive_memory();
      #(period_ns * 0.5);
      sample_clk();
      -> sampled;
    end
  end

  // Test steps
  task automatic cycles(input int count);
    repeat (count) @(sampled);
  endtask

  // Assert rst_n at the next drive point
  task automatic clk_reset_assert();
    rst_request = 1'b1;
    wait (rst_n === 1'b0);
  endtask

  // Release rst_n at the next drive point
  task automatic clk_reset_release();
    rst_request = 1'b0;
    wait (rst_n === 1'b1);
  endtask

  // rst_n pulse of a number of clk cycles
  task automatic clk_reset(input int length);
    clk_reset_assert();
    cycles(length);
    clk_reset_release();
  endtask

  function automatic bit [159:0] make_header(bit [45:0] line, bit [63:0] mask, int stream, bit poison);
    bit [159:0] hdr;
    hdr[45:0] = line;
    hdr[109:46] = mask;
    hdr[114:110] = stream;
    hdr[130:115] = seq_next[stream];
    seq_next[stream] = seq_next[stream] + 16'd1 + (rand32() & 16'h3);
    hdr[158:131] = rand32();
    hdr[159] = poison;
    return hdr;
  endfunction

  // Queue a write; returns the id the model will give it
  function automatic int queue_write(bit [45:0] line, bit [63:0] mask, int stream, bit poison, longint not_before);
    request_t r;
    r.hdr = make_header(line, mask, stream, poison);
    r.data[255:0] = rand256();
    r.data[511:256] = rand256();
    r.not_before = not_before;
    hdr_q.push_back(r);
    return model.pool.size() + hdr_q.size() - 1;
  endfunction

  function automatic int queue_full(bit [45:0] line, int stream);
    return queue_write(line, '1, stream, 1'b0, 0);
  endfunction

  function automatic bit [63:0] rand_mask();
    case (rand_range(0, 3))
      0: return '1;
      1: return rand64();
      2: return {32'h0, rand32()};
      default: return {rand32(), 32'h0} | 64'h1;
    endcase
  endfunction

  function automatic bit [45:0] rand_line(int pool_size);
    return {14'h2A5, 32'(rand_range(0, pool_size - 1))} * 46'd64 + 46'h1000;
  endfunction

  // Random write; each draw is its own statement so that every simulator
  // sees the same sequence
  function automatic int queue_random(int lines, int streams, bit partial, int poison_pct);
    bit [45:0] line;
    bit [63:0] mask;
    int stream;
    bit poison;
    line = rand_line(lines);
    mask = partial ? rand_mask() : '1;
    stream = rand_range(0, streams - 1);
    poison = chance(poison_pct);
    return queue_write(line, mask, stream, poison, 0);
  endfunction

  function automatic bit quiet();
    return hdr_q.size() == 0 && beat_q.size() == 0 && !hdr_presenting && !beat_presenting && model.live == 0 &&
           ack_schedule.size() == 0 && ack_held.size() == 0 && !prev_cpl_valid && !prev_e_valid;
  endfunction

  task automatic drain(input int timeout);
    longint start = cycle;
    while (!quiet()) begin
      @(sampled);
      if (cycle - start > timeout) begin
        error($sformatf("not drained after %0d cycles: %0d writes live, %0d unissued, %0d to send, %0d acks held",
                        timeout, model.live, model.unissued_count(), hdr_q.size(), ack_held.size()));
        return;
      end
    end
    cycles(2);
    if (credits != entries)
      error($sformatf("agent holds %0d credits after draining, %0d expected", credits, entries));
    check_image();
  endtask

  task automatic wait_issued(input int id, input int timeout);
    longint start = cycle;
    while (id >= model.pool.size() || model.pool[id].issued < 2) begin
      @(sampled);
      if (cycle - start > timeout) begin
        error($sformatf("write %0d did not go east within %0d cycles", id, timeout));
        return;
      end
    end
  endtask

  task automatic wait_completed(input int id, input int timeout);
    longint start = cycle;
    while (id >= model.pool.size() || !model.pool[id].completed) begin
      @(sampled);
      if (cycle - start > timeout) begin
        error($sformatf("write %0d did not complete within %0d cycles", id, timeout));
        return;
      end
    end
  endtask

  function automatic void check_image();
    foreach (model.image_data[line]) begin
      if (!mem_data.exists(line)) begin
        error($sformatf("line %h missing from memory", line));
        continue;
      end
      if (mem_poison[line] != model.image_poison[line])
        error($sformatf("line %h poison %b, expected %b", line, mem_poison[line], model.image_poison[line]));
      if (mem_written[line] != model.image_written[line])
        error($sformatf("line %h bytes written %h, expected %h", line, mem_written[line], model.image_written[line]));
      for (int b = 0; b < 64; b++)
        if (model.image_written[line][b] && !model.image_poison[line][b / 32] &&
            mem_data[line][b * 8 +: 8] != model.image_data[line][b * 8 +: 8]) begin
          error($sformatf("line %h byte %0d is %h, expected %h", line, b, mem_data[line][b * 8 +: 8],
                          model.image_data[line][b * 8 +: 8]));
          break;
        end
    end
    if (mem_data.size() != model.image_data.size())
      error($sformatf("memory holds %0d lines, %0d expected", mem_data.size(), model.image_data.size()));
  endfunction

  // Memory model controls
  function automatic void release_acks(int order, int spacing);
    ack_t list[$];
    list = ack_held;
    ack_held.delete();
    if (order == 0)
      list.sort(a) with (a.id);
    else if (order == 1)
      list.rsort(a) with (a.id);
    else
      for (int i = list.size() - 1; i > 0; i--) begin
        int j = rand_range(0, i);
        ack_t swap = list[i];
        list[i] = list[j];
        list[j] = swap;
      end
    foreach (list[i]) begin
      list[i].due = cycle + 1 + i * spacing;
      ack_schedule.push_back(list[i]);
    end
  endfunction

  function automatic void release_all_but(int keep, int order, int spacing);
    ack_t kept[$];
    foreach (ack_held[i])
      if (ack_held[i].id == keep)
        kept.push_back(ack_held[i]);
    for (int i = ack_held.size() - 1; i >= 0; i--)
      if (ack_held[i].id == keep)
        ack_held.delete(i);
    release_acks(order, spacing);
    ack_held = kept;
  endfunction

  // Release the held ack of the oldest live write of every stream, streams in random order
  function automatic int release_heads(int spacing);
    int streams[$];
    int released = 0;
    for (int s = 0; s < 32; s++)
      streams.push_back(s);
    for (int i = streams.size() - 1; i > 0; i--) begin
      int j = rand_range(0, i);
      int swap = streams[i];
      streams[i] = streams[j];
      streams[j] = swap;
    end
    foreach (streams[n]) begin
      int s = streams[n];
      if (model.stream_queue[s].size() == 0)
        continue;
      foreach (ack_held[k])
        if (ack_held[k].id == model.stream_queue[s][0]) begin
          ack_t a = ack_held[k];
          ack_held.delete(k);
          a.due = cycle + 1 + released * spacing;
          ack_schedule.push_back(a);
          released++;
          break;
        end
    end
    return released;
  endfunction

  function automatic bit release_write(int id, longint due);
    foreach (ack_held[i])
      if (ack_held[i].id == id) begin
        ack_t a = ack_held[i];
        a.due = due;
        ack_held.delete(i);
        ack_schedule.push_back(a);
        return 1;
      end
    error($sformatf("no held ack for write %0d", id));
    return 0;
  endfunction

  function automatic void send_stray(bit [15:0] tag, longint due);
    ack_t a;
    a.tag = tag;
    a.due = due;
    a.id = -1;
    stray_q.push_back(a);
  endfunction

  // Register access; each task returns at a clk sample point so that the
  // test and the clk loop never draw random numbers at the same instant
  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    ahb.write(addr, data);
    @(sampled);
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    ahb.read(addr, data);
    @(sampled);
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected);
    ahb.read_expect(addr, expected, 32'hFFFF_FFFF);
    @(sampled);
  endtask

  task automatic reg_error(input bit [11:0] addr, input bit write, input bit [2:0] size);
    ahb.expect_error(addr, write, size);
    @(sampled);
  endtask

  task automatic set_limit(input int stream, input int limit);
    reg_write(REG_STREAM_LIMIT + stream * 4, limit);
    cycles(SETTLE);
    model.limit[stream] = limit;
  endtask

  task automatic check_counters();
    bit [31:0] value;
    bit [31:0] conflicts;
    reg_read(REG_ECC_CORRECTED, value);
    if (value != (model.corrected > 16'hFFFF ? 16'hFFFF : model.corrected))
      error($sformatf("ECC_CORRECTED %0d, expected %0d", value, model.corrected));
    reg_read(REG_ECC_UNCORRECTABLE, value);
    if (value != (model.uncorrectable > 16'hFFFF ? 16'hFFFF : model.uncorrectable))
      error($sformatf("ECC_UNCORRECTABLE %0d, expected %0d", value, model.uncorrectable));
    reg_read(REG_CONFLICT_COUNT, conflicts);
    if (conflicts < model.conflict_min || conflicts > model.conflict_max)
      error($sformatf("CONFLICT_COUNT %0d, expected %0d to %0d", conflicts, model.conflict_min, model.conflict_max));
    reg_read(REG_ACK_DROPPED, value);
    if (value != (model.dropped > 16'hFFFF ? 16'hFFFF : model.dropped))
      error($sformatf("ACK_DROPPED %0d, expected %0d", value, model.dropped));
    note($sformatf("counters: corrected %0d, uncorrectable %0d, conflicts %0d (%0d to %0d), dropped acks %0d",
                   model.corrected, model.uncorrectable, conflicts, model.conflict_min, model.conflict_max,
                   model.dropped));
  endtask

  task automatic check_status();
    reg_expect(REG_STATUS, model.live);
  endtask

  // Random traffic of a number of writes, stopped early by traffic_stop
  bit traffic_stop = 0;
  int traffic_active = 0;

  task automatic random_traffic(input int count, input int streams, input int lines, input int poison_pct,
                                input bit partial);
    traffic_active++;
    for (int i = 0; i < count && !traffic_stop; i++) begin
      while (hdr_q.size() > 8 && !traffic_stop)
        @(sampled);
      if (!traffic_stop)
        void'(queue_random(lines, streams, partial, poison_pct));
    end
    traffic_active--;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    wait (traffic_active == 0);
    traffic_stop = 0;
  endtask

  // Bring-up common to every run
  task automatic start();
    bit [31:0] id;
    for (int s = 0; s < 32; s++)
      seq_next[s] = rand32();
    if (test_name == "reset_min") begin
      // A reset held low from time zero is no edge to a two-state simulator
      // with random starts, so the asynchronous resets would not act before
      // the first clock edge. Each reset is raised for 10 ps and asserted
      // again before any clock edge.
      note("first resets at their minimum length");
      rst_n = 1'b1;
      ahb.hresetn = 1'b1;
      tap.trst_n = 1'b1;
      #0.01;
      rst_n = 1'b0;
      ahb.hresetn = 1'b0;
      tap.trst_n = 1'b0;

      // Release each after the minimum number of edges of its own clock
      fork
        begin
          repeat (2) @(posedge tck);
          tap.reset_release();
        end
        begin
          wait (ahb.hcycle >= 8);
          ahb.reset_release();
        end
        begin
          wait (cycle >= 8);
          rst_request = 0;
          wait (rst_n === 1'b1);
        end
      join
    end else begin
      tap.reset_pulse(2);
      wait (ahb.hcycle >= 10);
      ahb.reset_release();
      rst_request = 0;
      wait (rst_n === 1'b1);
    end
    cycles(4);
    ahb.wait_ready();
    reg_read(REG_ID, id);
    entries = id[7:0];
    if (id[31:16] != 16'h4B48 || id[15:8] != 8'd1 || entries < 200 || entries > 224) begin
      error($sformatf("ID register %h", id));
      if (entries == 0)
        entries = 1;
    end
    model.set_entries(entries);
    credits = entries;
    note($sformatf("ID %h: %0d tracker entries", id, entries));
  endtask

  // Workload: full lines at R = 383 with ready channels
  task automatic test_workload();
    int stop;
    real value;
    realtime start_ns;
    realtime end_ns;
    ack_mode = ACK_FIXED;
    ack_r = 383;
    ack_exact = 1;
    model.east_ready_always = 1;
    window_start = cycle + 1500;
    window_end = window_start + 5000;
    stop = window_end + 100;
    note("sustained writes, R = 383");
    while (cycle < stop) begin
      while (hdr_q.size() < 4)
        void'(queue_random(4096, 32, 0, 0));
      @(sampled);
      if (cycle == window_start)
        start_ns = $realtime;
      if (cycle == window_end)
        end_ns = $realtime;
      if (cycle % 1000 == 0)
        note($sformatf("%0d writes taken, %0d completed, %0d live", model.taken_total, model.completed_total,
                       model.live));
    end
    drain(2000);
    value = real'(window_end - window_start) / (window_lines > 0 ? real'(window_lines) : 1.0);
    note($sformatf("%0d writes completed in %0d cycles", window_lines, window_end - window_start));
    $display("FIGURE cycles_per_line %0.3f", value);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
    if (value > 2.0)
      error($sformatf("cycles_per_line %0.3f above 2.0", value));
    check_counters();
  endtask

  // Latency: single writes with an idle scheduler
  task automatic test_latency();
    ack_mode = ACK_FIXED;
    ack_r = 2;
    model.east_ready_always = 1;
    for (int i = 0; i < 40; i++) begin
      void'(queue_random(1 << 20, 32, i % 5 == 0, 0));
      drain(200);
      cycles(rand_range(0, 3));
    end
    if (model.header_to_data_checked < 40)
      error($sformatf("header_to_data measured on %0d writes of 40", model.header_to_data_checked));
    if (model.ack_to_completion_checked < 40)
      error($sformatf("ack_to_completion measured on %0d writes of 40", model.ack_to_completion_checked));
    note($sformatf("header to data: %0d to %0d cycles", model.header_to_data_min, model.header_to_data_max));
    $display("FIGURE header_to_data_cycles %0d", model.header_to_data_max);
    $display("FIGURE ack_to_completion_cycles %0d", model.ack_to_completion_max);
    if (model.header_to_data_max > 10)
      error("header_to_data_cycles above 10");
    if (model.ack_to_completion_max > 8)
      error("ack_to_completion_cycles above 8");
  endtask

  // Ordering: single writes, same-line runs, streams, and the allocation races
  task automatic test_ordering();
    int first;
    int last;
    int ids[$];
    real rate;
    bit [45:0] line;
    int latency;
    int offsets[$];
    int hits;
    string verdict;

    note("single partial writes to three lines");
    ack_mode = ACK_FIXED;
    ack_r = 5;
    model.east_ready_always = 1;
    for (int i = 0; i < 16; i++) begin
      void'(queue_random(3, 4, 1, 0));
      drain(200);
    end

    note("same-line run at full rate");
    ack_mode = ACK_RANDOM;
    ack_r_min = 20;
    ack_r_max = 60;
    line = rand_line(1 << 20);
    for (int i = 0; i < 64; i++) begin
      bit [63:0] mask = i % 3 == 0 ? rand_mask() : '1;
      int stream = rand_range(0, 3);
      ids.push_back(queue_write(line, mask, stream, 1'b0, 0));
    end
    drain(1000);
    first = model.pool[ids[8]].east_cycle;
    last = model.pool[ids[63]].east_cycle;
    rate = real'(last - first) / 55.0;
    $display("FIGURE same_line_cycles_per_line %0.3f", rate);
    if (rate > 2.1)
      error($sformatf("same-line writes left every %0.3f cycles, 2.0 expected", rate));

    note("four streams on six common lines, acks out of order, sequence numbers wrapping");
    for (int s = 0; s < 4; s++)
      seq_next[s] = 16'hFFE0 + s;
    ack_r_min = 3;
    ack_r_max = 60;
    random_traffic(200, 4, 6, 0, 1);
    drain(1000);

    note("second write to a line at each header gap");
    ack_mode = ACK_FIXED;
    ack_r = 12;
    for (int gap = 1; gap <= 8; gap++) begin
      longint header_cycle = cycle + 4;
      line = rand_line(1 << 20);
      void'(queue_write(line, '1, 2, 1'b0, header_cycle));
      void'(queue_write(line, rand_mask(), 3, 1'b0, header_cycle + gap));
      drain(200);
    end

    // Measure the completion delay once
    ack_mode = ACK_FIXED;
    ack_r = 4;
    ids.delete();
    ids.push_back(queue_full(rand_line(1 << 20), 7));
    drain(200);
    latency = model.pool[ids[0]].cpl_cycle - model.pool[ids[0]].ack_cycle;
    note($sformatf("ack to completion takes %0d cycles", latency));

    note("last completion of a stream against its next allocation");
    for (int d = -3; d <= 10; d++) begin
      int a;
      int b;
      longint header_cycle;
      a = queue_full(rand_line(1 << 20), 7);
      hold_id[a] = 1;
      wait_issued(a, 100);
      header_cycle = cycle + 12;
      b = queue_write(rand_line(1 << 20), '1, 7, 1'b0, header_cycle);
      void'(release_write(a, header_cycle + d - latency));
      wait_completed(b, 300);
      drain(200);
      offsets.push_back(model.pool[a].cpl_cycle - model.pool[b].hdr_cycle);
    end
    hits = 0;
    verdict = "";
    first = 1000;
    last = -1000;
    foreach (offsets[i]) begin
      if (offsets[i] >= 0 && offsets[i] <= 8)
        hits++;
      if (offsets[i] < first)
        first = offsets[i];
      if (offsets[i] > last)
        last = offsets[i];
    end
    verdict = hits == 9 ? "hit" : "not all hit";
    note($sformatf("completion offsets from the next header: %0d to %0d, %0d of the 9 cycles before it leaves east %s",
                   first, last, hits, verdict));

    check_counters();
  endtask

  // Acks: out of order, late, bursts and dropped ones
  task automatic test_acks();
    int ids[$];
    int oldest;
    int victim;

    model.east_ready_always = 1;
    ack_r = 6;
    note("reverse acks within one stream");
    ack_mode = ACK_HOLD;
    for (int i = 0; i < 16; i++)
      ids.push_back(queue_full(rand_line(1 << 20), 3));
    wait_issued(ids[15], 300);
    release_acks(1, 1);
    ack_mode = ACK_FIXED;
    drain(300);

    note("random acks within one stream");
    ack_mode = ACK_HOLD;
    ids.delete();
    for (int i = 0; i < 16; i++)
      ids.push_back(queue_full(rand_line(64), 3));
    wait_issued(ids[15], 300);
    release_acks(2, 2);
    ack_mode = ACK_FIXED;
    drain(300);

    note("late ack releases a run of 40");
    ack_mode = ACK_HOLD;
    ids.delete();
    for (int i = 0; i < 40; i++)
      ids.push_back(queue_full(rand_line(1 << 20), 5));
    wait_issued(ids[39], 400);
    oldest = ids[0];
    release_all_but(oldest, 2, 1);
    cycles(60);
    if (model.completed_total != model.taken_total - 40)
      error("writes completed before the oldest of their stream was acked");
    void'(release_write(oldest, cycle + 1));
    ack_mode = ACK_FIXED;
    drain(300);

    note("in-order ack burst");
    ack_mode = ACK_HOLD;
    ids.delete();
    for (int i = 0; i < 24; i++)
      ids.push_back(queue_full(rand_line(1 << 20), 6));
    wait_issued(ids[23], 300);
    release_acks(0, 1);
    ack_mode = ACK_FIXED;
    drain(300);

    note("six streams released together");
    ack_mode = ACK_HOLD;
    ids.delete();
    for (int i = 0; i < 60; i++)
      ids.push_back(queue_full(rand_line(1 << 20), 12 + i % 6));
    wait_issued(ids[59], 400);
    release_acks(2, 1);
    ack_mode = ACK_FIXED;
    drain(400);

    note("ack of an elder against the allocation of a younger write");
    for (int d = -2; d <= 10; d++) begin
      int a;
      int b;
      longint header_cycle;
      a = queue_full(rand_line(1 << 20), 11);
      hold_id[a] = 1;
      wait_issued(a, 100);
      header_cycle = cycle + 6;
      b = queue_write(rand_line(1 << 20), '1, 11, 1'b0, header_cycle);
      void'(release_write(a, header_cycle + d));
      wait_completed(b, 300);
      drain(200);
    end

    note("acks for writes that have not gone east");
    reg_write(REG_CTRL, 32'h1);
    cycles(SETTLE);
    model.issue_off = 1;
    ids.delete();
    for (int i = 0; i < 4; i++)
      ids.push_back(queue_full(rand_line(1 << 20), 8));
    cycles(30);
    if (model.pool.size() <= ids[3])
      error("writes not taken with ISSUE_EN at 0");
    else
      for (int e = 0; e < 256; e++)
        send_stray({model.pool[ids[e % 4]].seq[7:0], 8'(e)}, cycle + 1);
    cycles(270);
    model.issue_off = 0;
    reg_write(REG_CTRL, 32'h3);
    drain(300);

    note("wrong check byte, repeated acks and acks for free entries");
    ack_mode = ACK_HOLD;
    ids.delete();
    for (int i = 0; i < 3; i++)
      ids.push_back(queue_full(rand_line(1 << 20), 9));
    wait_issued(ids[2], 200);
    victim = ids[1];
    send_stray({model.pool[victim].seq[7:0] ^ 8'h5A, 8'(model.pool[victim].entry)}, cycle + 1);
    cycles(4);
    void'(release_write(victim, cycle + 1));
    cycles(4);
    send_stray({model.pool[victim].seq[7:0], 8'(model.pool[victim].entry)}, cycle + 1);
    cycles(4);
    void'(release_write(ids[2], cycle + 1));
    void'(release_write(ids[0], cycle + 3));
    cycles(20);
    send_stray({model.pool[victim].seq[7:0], 8'(model.pool[victim].entry)}, cycle + 1);
    send_stray({8'h00, 8'(entries)}, cycle + 2);
    send_stray(16'hFFFF, cycle + 3);
    ack_mode = ACK_FIXED;
    drain(300);
    cycles(SETTLE);
    check_counters();

    note("clear the dropped-ack counter alone");
    reg_write(REG_COUNT_CLEAR, 32'h8);
    cycles(SETTLE);
    model.clear_counters(4'h8);
    check_counters();
  endtask

  // Tracker full, few free entries and stream limits
  task automatic test_full();
    int ids[$];
    int extra[$];
    int held_limited[$];
    int blocker;
    bit [45:0] line;

    model.east_ready_always = 1;
    for (int round = 0; round < 2; round++) begin
      int free = round == 0 ? 4 : 1;
      note($sformatf("fill the tracker to %0d free entries", free));
      ack_mode = ACK_HOLD;
      ids.delete();
      for (int i = 0; i < entries - free; i++)
        ids.push_back(queue_random(1 << 20, 32, 0, 0));
      wait_issued(ids[ids.size() - 1], 3 * entries);
      cycles(10);
      note("back-to-back headers to distinct and to equal lines");
      if (free == 4) begin
        ids.push_back(queue_full(rand_line(1 << 20), 1));
        ids.push_back(queue_full(rand_line(1 << 20), 2));
        line = model.pool[ids[5]].addr;
        ids.push_back(queue_full(line, 3));
        ids.push_back(queue_full(line, 3));
      end else begin
        line = model.pool[ids[7]].addr;
        ids.push_back(queue_full(line, 4));
      end
      extra.delete();
      for (int i = 0; i < 3; i++)
        extra.push_back(queue_full(line, 4));
      wait_issued(ids[ids.size() - 1], 100);
      cycles(30);
      if (credits != 0)
        error($sformatf("agent holds %0d credits with the tracker full", credits));
      if (model.live != entries)
        error($sformatf("%0d writes live with the tracker full, %0d expected", model.live, entries));
      check_status();
      if (round == 1) begin
        note("header sent without a credit");
        overdraw = 1;
        cycles(60);
        if (extra[0] < model.pool.size() && model.pool[extra[0]].issued > 0)
          error("header sent without a credit went east with every entry live");
      end
      note("free entries one at a time");
      for (int i = 0; i < 6; i++) begin
        ack_t a;
        int pick = -1;
        foreach (ack_held[k])
          if (model.stream_queue[model.pool[ack_held[k].id].stream][0] == ack_held[k].id) begin
            pick = k;
            break;
          end
        if (pick < 0)
          break;
        a = ack_held[pick];
        ack_held.delete(pick);
        a.due = cycle + 1;
        ack_schedule.push_back(a);
        cycles(25);
      end
      release_acks(2, 1);
      ack_mode = ACK_FIXED;
      ack_r = 6;
      drain(4 * entries);
    end

    note("stream limits");
    set_limit(9, 3);
    set_limit(10, 1);
    hold_stream[9] = 1'b1;
    hold_stream[10] = 1'b1;
    ids.delete();
    for (int i = 0; i < 6; i++)
      ids.push_back(queue_full(rand_line(1 << 20), 9));
    blocker = queue_full(rand_line(1 << 20), 12);
    for (int i = 0; i < 3; i++)
      void'(queue_full(rand_line(1 << 20), 10));
    cycles(80);
    if (model.stream_issued_live(9) != 3)
      error($sformatf("stream 9 has %0d writes out with limit 3", model.stream_issued_live(9)));
    if (blocker < model.pool.size() && model.pool[blocker].issued > 0)
      error("a header behind a stream at its limit went east");
    note("release stream 9 one ack at a time");
    while (blocker >= model.pool.size() || !model.pool[blocker].completed) begin
      ack_t a;
      int pick = -1;
      foreach (ack_held[k])
        if (model.pool[ack_held[k].id].stream == 9 && (pick < 0 || ack_held[k].id < ack_held[pick].id))
          pick = k;
      if (pick >= 0) begin
        a = ack_held[pick];
        ack_held.delete(pick);
        a.due = cycle + 1;
        ack_schedule.push_back(a);
      end
      cycles(20);
      if (cycle > 200000)
        break;
    end
    if (!model.pool[ids[0]].completed || model.pool[blocker].east_cycle <= model.pool[ids[0]].cpl_cycle)
      error("a header behind a stream at its limit went east before the stream freed a write");
    note("stream 10 with limit 1");
    for (int i = 0; i < 3; i++) begin
      cycles(30);
      if (model.stream_issued_live(10) != 1)
        error($sformatf("stream 10 has %0d writes out with limit 1", model.stream_issued_live(10)));
      release_acks(0, 1);
    end
    hold_stream = '0;
    release_acks(0, 1);
    drain(400);
    set_limit(9, 255);
    set_limit(10, 255);

    // Give stream s the limit 65 + s, so that every stream passes 64 live writes
    note("limits of 65 to 96, two streams at a time");
    for (int s = 0; s < 32; s++)
      reg_write(REG_STREAM_LIMIT + s * 4, 65 + s);
    cycles(SETTLE);
    for (int s = 0; s < 32; s++)
      model.limit[s] = 65 + s;
    for (int pair = 0; pair < 16; pair++) begin
      int a;
      int b;
      longint start;
      a = 2 * pair;
      b = 2 * pair + 1;
      hold_stream[a] = 1'b1;
      hold_stream[b] = 1'b1;

      // Interleave the streams up to their limits, then put three more of stream a behind
      for (int i = 0; i < model.limit[b]; i++) begin
        if (i < model.limit[a])
          void'(queue_full(rand_line(1 << 20), a));
        void'(queue_full(rand_line(1 << 20), b));
      end
      for (int i = 0; i < 3; i++)
        void'(queue_full(rand_line(1 << 20), a));

      // Wait for both limits, with acks held
      start = cycle;
      while ((model.stream_issued_live(a) < model.limit[a] || model.stream_issued_live(b) < model.limit[b]) &&
             cycle - start < 1000)
        @(sampled);
      cycles(30);
      if (model.stream_issued_live(a) != model.limit[a] || model.stream_issued_live(b) != model.limit[b])
        error($sformatf("streams %0d and %0d have %0d and %0d writes out, limits %0d and %0d", a, b,
                        model.stream_issued_live(a), model.stream_issued_live(b), model.limit[a], model.limit[b]));
      if (pair % 4 == 0)
        note($sformatf("streams %0d and %0d at limits %0d and %0d, %0d and %0d writes taken", a, b, model.limit[a],
                       model.limit[b], model.stream_live(a), model.stream_live(b)));

      // Release the acks in random order
      hold_stream = '0;
      release_acks(2, 1);
      drain(1000);
    end
    for (int s = 0; s < 32; s++)
      reg_write(REG_STREAM_LIMIT + s * 4, 32'hFF);
    cycles(SETTLE);
    for (int s = 0; s < 32; s++)
      model.limit[s] = 255;
    check_counters();
  endtask

  // Back-pressure on every channel
  task automatic test_backpressure();
    int taken_before;
    int completions_before;
    int released;
    int ids[$];
    note("random back-pressure, beats behind headers, poison");
    ack_mode = ACK_RANDOM;
    ack_r_min = 2;
    ack_r_max = 120;
    east_ready_pct = 60;
    cpl_ready_pct = 50;
    hdr_stall_pct = 20;
    beat_stall_pct = 20;
    random_traffic(700, 8, 24, 5, 1);
    drain(3000);
    note("same-line runs under back-pressure");
    random_traffic(300, 8, 3, 5, 1);
    drain(3000);

    note("headers ahead of their beats");
    east_ready_pct = 100;
    cpl_ready_pct = 100;
    hdr_stall_pct = 0;
    beat_stall_pct = 0;
    beat_budget = 0;
    taken_before = model.taken_total;
    for (int i = 0; i < 12; i++)
      void'(queue_random(1 << 20, 8, 0, 0));
    cycles(60);
    note($sformatf("%0d headers taken with no beats", model.taken_total - taken_before));
    if (model.taken_total - taken_before > 10)
      error($sformatf("%0d headers taken ahead of their beats, at most 10 expected", model.taken_total - taken_before));
    if (model.taken_total - taken_before < 10)
      error($sformatf("only %0d headers taken ahead of their beats, 10 expected", model.taken_total - taken_before));
    beat_budget = -1;
    drain(400);

    note("every stream ready at once behind a stalled completion channel");
    ack_mode = ACK_HOLD;
    ids.delete();
    for (int i = 0; i < 3; i++)
      for (int s = 0; s < 32; s++)
        ids.push_back(queue_full(rand_line(1 << 20), s));
    wait_issued(ids[ids.size() - 1], 600);

    // Ack the oldest write of every stream while w_cpl_ready is low, then the rest at random
    cpl_ready_pct = 0;
    completions_before = model.completions_total;
    released = release_heads(1);
    cycles(released + 20);
    note($sformatf("%0d streams acked, %0d completions presented, channel stalled", released,
                   model.completions_total - completions_before));
    cpl_ready_pct = 30;
    release_acks(2, 1);
    ack_mode = ACK_FIXED;
    drain(1000);
    cpl_ready_pct = 100;

    note("every tracker entry with its beats lagging the header");
    ack_mode = ACK_HOLD;
    ids.delete();
    // Send ten headers at a time and hold their beats back for 24 cycles
    while (ids.size() < entries) begin
      int batch;
      longint start;
      batch = entries - ids.size() < 10 ? entries - ids.size() : 10;
      start = cycle;
      taken_before = model.taken_total;
      beat_budget = 0;
      for (int i = 0; i < batch; i++) begin
        bit [45:0] line;
        int stream;
        line = rand_line(1 << 20);
        stream = rand_range(0, 31);
        ids.push_back(queue_full(line, stream));
      end
      while (model.taken_total - taken_before < batch && cycle - start < 200)
        @(sampled);
      cycles(24);
      beat_budget = 2 * batch;
      while (beat_budget != 0 && cycle - start < 400)
        @(sampled);
      if (beat_budget != 0)
        break;
    end
    beat_budget = -1;
    wait_issued(ids[ids.size() - 1], 300);
    begin
      bit used[int];
      longint lag;
      lag = 1000;
      foreach (ids[i])
        if (ids[i] < model.pool.size() && model.pool[ids[i]].entry >= 0) begin
          used[model.pool[ids[i]].entry] = 1;
          if (model.pool[ids[i]].beat0_cycle - model.pool[ids[i]].hdr_cycle < lag)
            lag = model.pool[ids[i]].beat0_cycle - model.pool[ids[i]].hdr_cycle;
        end
      note($sformatf("%0d of %0d entries held a write with beats at least %0d cycles behind its header",
                     used.size(), entries, lag));
      if (used.size() != entries)
        error($sformatf("lagging beats reached %0d of %0d entries", used.size(), entries));
    end
    release_acks(2, 1);
    ack_mode = ACK_FIXED;
    drain(1000);
    check_counters();
  endtask

  // ECC injection, poison and counters
  task automatic test_ecc();
    int id;
    int older;

    model.east_ready_always = 1;
    ack_mode = ACK_FIXED;
    ack_r = 6;
    note("single-bit error");
    reg_write(REG_ECC_INJECT, 32'h1);
    cycles(SETTLE);
    model.inject_pending = 1;
    void'(queue_full(rand_line(1 << 20), 2));
    drain(200);

    note("double-bit error");
    reg_write(REG_ECC_INJECT, 32'h2);
    cycles(SETTLE);
    model.inject_pending = 2;
    void'(queue_full(rand_line(1 << 20), 2));
    drain(200);

    note("both bits act as a double-bit error");
    reg_write(REG_ECC_INJECT, 32'h3);
    cycles(SETTLE);
    model.inject_pending = 2;
    begin
      bit [45:0] line = rand_line(1 << 20);
      void'(queue_write(line, rand_mask(), 2, 1'b0, 0));
    end
    drain(200);

    note("second request replaces the first");
    reg_write(REG_ECC_INJECT, 32'h1);
    reg_write(REG_ECC_INJECT, 32'h2);
    cycles(SETTLE);
    model.inject_pending = 2;
    void'(queue_full(rand_line(1 << 20), 2));
    drain(200);
    reg_write(REG_ECC_INJECT, 32'h2);
    reg_write(REG_ECC_INJECT, 32'h1);
    cycles(SETTLE);
    model.inject_pending = 1;
    void'(queue_full(rand_line(1 << 20), 2));
    drain(200);

    note("errors on the second beat");
    for (int kind = 1; kind <= 2; kind++) begin
      beat_budget = 1;
      void'(queue_full(rand_line(1 << 20), 2));
      cycles(20);
      reg_write(REG_ECC_INJECT, kind);
      cycles(SETTLE);
      model.inject_pending = kind;
      beat_budget = -1;
      drain(200);
    end
    reg_expect(REG_ECC_INJECT, 0);
    check_counters();

    note("header poison, alone and merged with clean writes");
    void'(queue_full(rand_line(1 << 20), 14));
    void'(queue_write(rand_line(1 << 20), '1, 14, 1'b1, 0));
    drain(200);
    ack_mode = ACK_HOLD;
    older = queue_write(rand_line(1 << 20), '1, 15, 1'b1, 0);
    id = queue_full(rand_line(1 << 20), 15);
    wait_issued(id, 100);
    release_acks(1, 1);
    ack_mode = ACK_FIXED;
    drain(200);

    note("errors merged into one completion");
    ack_mode = ACK_HOLD;
    reg_write(REG_ECC_INJECT, 32'h1);
    cycles(SETTLE);
    model.inject_pending = 1;
    older = queue_full(rand_line(1 << 20), 16);
    wait_issued(older, 100);
    reg_write(REG_ECC_INJECT, 32'h2);
    cycles(SETTLE);
    model.inject_pending = 2;
    id = queue_full(rand_line(1 << 20), 16);
    wait_issued(id, 100);
    release_acks(1, 1);
    ack_mode = ACK_FIXED;
    drain(200);

    note("conflicts");
    ack_mode = ACK_HOLD;
    for (int i = 0; i < 5; i++)
      void'(queue_full(46'h3000 + 46'd64 * (i % 2), 17 + i % 3));
    cycles(40);
    release_acks(2, 1);
    ack_mode = ACK_FIXED;
    drain(200);
    send_stray(16'hFFFF, cycle + 1);
    cycles(SETTLE);
    check_counters();

    note("clear counters one at a time");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      reg_write(REG_COUNT_CLEAR, 1 << bit_index);
      cycles(SETTLE);
      model.clear_counters(4'(1 << bit_index));
      check_counters();
    end
    reg_expect(REG_COUNT_CLEAR, 0);
  endtask

  // Registers, responses and the enables
  task automatic test_ahb();
    int tickets[$];
    bit [31:0] rdata;
    int resp;
    int ids[$];

    note("reset values");
    reg_expect(REG_CTRL, 32'h3);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_ECC_INJECT, 0);
    reg_expect(REG_COUNT_CLEAR, 0);
    reg_expect(REG_ECC_CORRECTED, 0);
    reg_expect(REG_ECC_UNCORRECTABLE, 0);
    reg_expect(REG_CONFLICT_COUNT, 0);
    reg_expect(REG_ACK_DROPPED, 0);
    for (int s = 0; s < 32; s++)
      reg_expect(REG_STREAM_LIMIT + s * 4, 32'hFF);

    note("read and write back");
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h3);
    for (int s = 0; s < 32; s++)
      reg_write(REG_STREAM_LIMIT + s * 4, {24'hABCDEF, 8'(s * 7 + 3)});
    for (int s = 0; s < 32; s++)
      reg_expect(REG_STREAM_LIMIT + s * 4, {24'h0, 8'(s * 7 + 3)});
    for (int s = 0; s < 32; s++)
      reg_write(REG_STREAM_LIMIT + s * 4, 32'hFF);

    note("pipelined transfers");
    tickets.push_back(ahb.post(REG_CTRL, 1'b1, 32'h1, 3'd2, 1'b1));
    tickets.push_back(ahb.post(REG_CTRL, 1'b0, 32'h0, 3'd2, 1'b1));
    tickets.push_back(ahb.post(REG_STATUS, 1'b0, 32'h0, 3'd2, 1'b1));
    tickets.push_back(ahb.post(12'h014, 1'b0, 32'h0, 3'd2, 1'b1));
    tickets.push_back(ahb.post(REG_ID, 1'b0, 32'h0, 3'd2, 1'b1));
    tickets.push_back(ahb.post(REG_CTRL, 1'b1, 32'h3, 3'd2, 1'b1));
    tickets.push_back(ahb.post(REG_ACK_DROPPED, 1'b0, 32'h0, 3'd2, 1'b1));
    tickets.push_back(ahb.post(REG_CTRL, 1'b0, 32'h0, 3'd2, 1'b1));
    foreach (tickets[i]) begin
      ahb.collect(tickets[i], rdata, resp);
      case (i)
        1: if (resp != 0 || rdata != 32'h1) error($sformatf("pipelined CTRL read %h response %0d", rdata, resp));
        2: if (resp != 0 || rdata != 0) error($sformatf("pipelined STATUS read %h response %0d", rdata, resp));
        3: if (resp != 1) error("pipelined read of an unmapped address was not an ERROR");
        4: if (resp != 0 || rdata[31:16] != 16'h4B48) error($sformatf("pipelined ID read %h", rdata));
        7: if (resp != 0 || rdata != 32'h3) error($sformatf("pipelined CTRL read %h response %0d", rdata, resp));
        default: if (resp != 0) error($sformatf("pipelined transfer %0d response %0d", i, resp));
      endcase
    end

    note("ERROR responses");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        reg_error(REG_CTRL, 1'b1, size);
        reg_error(REG_ID, 1'b0, size);
        reg_error(REG_ACK_DROPPED, 1'b0, size);
      end
    for (int offset = 1; offset < 4; offset++) begin
      reg_error(REG_CTRL + offset, 1'b1, 3'd2);
      reg_error(REG_STREAM_LIMIT + offset, 1'b1, 3'd2);
      reg_error(REG_STATUS + offset, 1'b0, 3'd2);
    end
    reg_error(12'h014, 1'b0, 3'd2);
    reg_error(12'h018, 1'b1, 3'd2);
    reg_error(12'h01C, 1'b0, 3'd2);
    reg_error(12'h030, 1'b0, 3'd2);
    reg_error(12'h0FC, 1'b1, 3'd2);
    reg_error(12'h180, 1'b1, 3'd2);
    reg_error(12'h200, 1'b0, 3'd2);
    reg_error(12'hFFC, 1'b0, 3'd2);
    reg_expect(REG_CTRL, 32'h3);
    reg_expect(REG_STREAM_LIMIT, 32'hFF);

    note("transfers without hsel");
    tickets.delete();
    tickets.push_back(ahb.post(REG_CTRL, 1'b1, 32'h0, 3'd2, 1'b0));
    ahb.collect(tickets[0], rdata, resp);
    reg_expect(REG_CTRL, 32'h3);

    note("ingress off stops headers and keeps taking beats");
    model.east_ready_always = 1;
    ack_mode = ACK_FIXED;
    ack_r = 8;
    beat_budget = 0;
    for (int i = 0; i < 3; i++)
      ids.push_back(queue_full(rand_line(1 << 20), 1));
    cycles(20);
    reg_write(REG_CTRL, 32'h2);
    cycles(SETTLE);
    model.ingress_off = 1;
    if (w_hdr_ready !== 1'b0)
      error("w_hdr_ready high with INGRESS_EN at 0");
    for (int i = 0; i < 2; i++)
      void'(queue_full(rand_line(1 << 20), 1));
    beat_budget = -1;
    cycles(100);
    if (model.pool.size() != 3 || model.live != 0)
      error($sformatf("%0d writes taken and %0d live with ingress off", model.pool.size(), model.live));
    model.ingress_off = 0;
    reg_write(REG_CTRL, 32'h3);
    drain(300);

    note("ISSUE_EN at 0 holds writes in the tracker");
    reg_write(REG_CTRL, 32'h1);
    cycles(SETTLE);
    model.issue_off = 1;
    for (int i = 0; i < 5; i++)
      void'(queue_full(rand_line(1 << 20), 2 + i % 2));
    cycles(60);
    check_status();
    if (model.live != 5)
      error($sformatf("%0d writes live with ISSUE_EN at 0, 5 expected", model.live));
    model.issue_off = 0;
    reg_write(REG_CTRL, 32'h3);
    drain(300);
    check_status();

    note("clk registers while the clk domain is in reset");
    clk_reset_assert();
    cycles(4);
    reg_error(REG_STATUS, 1'b0, 3'd2);
    reg_error(REG_ACK_DROPPED, 1'b0, 3'd2);
    reg_error(REG_STATUS, 1'b1, 3'd2);
    reg_expect(REG_CTRL, 32'h3);
    reg_expect(REG_ID, {16'h4B48, 8'd1, 8'(entries)});
    rst_request = 0;
    cycles(40);
    reg_expect(REG_STATUS, 0);
    note($sformatf("most wait states seen: %0d", ahb.max_waits));
    void'(queue_full(rand_line(1 << 20), 0));
    drain(200);
  endtask

  // TAP: IDCODE, instruction capture, BYPASS and TESTCFG
  task automatic tap_expect_idcode(input string where);
    bit [63:0] out;
    tap.shift_dr(32, rand64(), out);
    if (out[31:0] != IDCODE)
      error($sformatf("IDCODE %h %s, expected %h", out[31:0], where, IDCODE));
  endtask

  task automatic tap_load(input bit [3:0] code);
    bit [3:0] captured;
    tap.shift_ir(code, captured);
    if (captured != 4'b0001)
      error($sformatf("instruction register captured %b", captured));
  endtask

  task automatic tap_testcfg(input bit [1:0] value, input bit [1:0] expected_old);
    bit [63:0] out;
    tap_load(4'b1000);
    tap.shift_dr(2, value, out);
    if (out[1:0] != expected_old)
      error($sformatf("TESTCFG captured %b, expected %b", out[1:0], expected_old));
  endtask

  task automatic tap_bypass(input string where, input int length);
    bit [63:0] out;
    bit [63:0] pattern;
    bit [63:0] care;
    pattern = rand64();
    care = (64'h1 << length) - 1;
    tap.shift_dr(length, pattern, out);
    if (out[0] != 1'b0 || ((out >> 1) & (care >> 1)) != (pattern & (care >> 1)))
      error($sformatf("BYPASS %s shifted %h for %h", where, out & care, pattern & care));
  endtask

  task automatic test_tap();
    bit [63:0] out;

    // Stop clk while only the TAP works, which keeps gate-level runs short
    note("IDCODE after trst_n, clk stopped");
    clk_run = 0;
    tap.to_idle();
    tap_expect_idcode("after trst_n");
    note("IDCODE with a pause in the scan");
    tap.shift_dr_paused(32, 0, out, 13);
    if (out[31:0] != IDCODE)
      error($sformatf("IDCODE %h across a pause", out[31:0]));
    note("BYPASS and unlisted codes");
    tap_load(4'b1111);
    tap_bypass("1111", 24);
    for (int code = 0; code < 16; code++)
      if (code != 4'b0001 && code != 4'b1000 && code != 4'b1111) begin
        tap_load(code);
        tap_bypass($sformatf("%b", code[3:0]), 6);
      end
    tap_load(4'b0001);
    tap_expect_idcode("after loading 0001");
    note("Test-Logic-Reset through TMS selects IDCODE");
    tap_load(4'b1111);
    tap.to_idle();
    tap_expect_idcode("after five TMS ones");

    note("TESTCFG");
    tap_testcfg(2'b10, 2'b00);
    tap_testcfg(2'b01, 2'b10);
    tap_testcfg(2'b11, 2'b01);
    tap_testcfg(2'b00, 2'b11);
    tap_testcfg(2'b00, 2'b00);
    tap_testcfg(2'b10, 2'b00);
    note("trst_n clears TESTCFG");
    tap.reset_pulse(2);
    tap.to_idle();
    tap_testcfg(2'b00, 2'b00);
    tap.to_idle();
    clk_run = 1;
    cycles(10);

    note("slice traffic with an IDCODE scan beside it");
    model.east_ready_always = 1;
    ack_mode = ACK_FIXED;
    ack_r = 5;
    fork
      random_traffic(40, 8, 1 << 20, 0, 0);
      tap_expect_idcode("with traffic");
    join
    drain(300);
    reg_expect(REG_CTRL, 32'h3);
  endtask

  // Each reset alone in mid-traffic
  task automatic test_reset_mid();
    bit [15:0] old_tag;
    int ids[$];
    int id;
    longint rise;

    ack_mode = ACK_RANDOM;
    ack_r_min = 20;
    ack_r_max = 100;
    note("rst_n alone in mid-traffic");
    set_limit(4, 2);
    fork
      random_traffic(300, 8, 32, 0, 1);
    join_none
    cycles(rand_range(300, 500));
    old_tag = 16'h0;
    foreach (ack_schedule[i]) begin
      old_tag = ack_schedule[i].tag;
      break;
    end
    stop_traffic();
    clk_reset_assert();
    model.limit_known = 0;
    for (int i = 1; i < 10; i++)
      send_stray(old_tag, cycle + i);
    cycles(10);
    // The domain leaves reset at the second edge after the rise, so the acks
    // of the first two cycles are ignored and the third one is counted
    id = queue_full(rand_line(1 << 20), 0);
    send_stray(old_tag, cycle + 1);
    send_stray(old_tag, cycle + 2);
    send_stray(old_tag, cycle + 3);
    rise = cycle + 1;
    rst_request = 0;
    @(sampled);
    cycles(12);
    if (id >= model.pool.size())
      error("header presented at the end of rst_n not taken");
    else
      note($sformatf("first header after rst_n taken %0d cycles after it rose", model.pool[id].hdr_cycle - rise));
    cycles(30);
    model.limit_known = 1;
    drain(400);
    check_counters();
    note("limits reloaded after rst_n");
    hold_stream[4] = 1'b1;
    for (int i = 0; i < 4; i++)
      void'(queue_full(rand_line(1 << 20), 4));
    cycles(60);
    if (model.stream_issued_live(4) != 2)
      error($sformatf("stream 4 has %0d writes out after rst_n, its limit of 2 expected", model.stream_issued_live(4)));
    hold_stream = '0;
    release_acks(0, 1);
    drain(400);
    set_limit(4, 255);

    note("hresetn alone in mid-traffic");
    set_limit(6, 3);
    send_stray(16'hFFFF, cycle + 1);
    send_stray(16'hFFFE, cycle + 3);
    cycles(SETTLE);
    fork
      random_traffic(300, 8, 32, 0, 1);
    join_none
    cycles(rand_range(200, 400));
    // Writes to CTRL and STREAM_LIMIT[6] are presented in every hclk cycle
    // of the reset and must all be ignored
    ahb.add_reset_write(REG_CTRL, 32'h0);
    ahb.add_reset_write(REG_STREAM_LIMIT + 6 * 4, 32'h0);
    ahb.reset_assert();
    model.limit_known = 0;
    #(HCLK_PERIOD * 10);
    begin
      int ticket;
      bit [31:0] rdata;
      int resp;
      ticket = ahb.post(REG_STREAM_LIMIT + 30 * 4, 1'b1, 32'h5A, 3'd2, 1'b1);
      ahb.reset_release();
      ahb.collect(ticket, rdata, resp);
      if (resp != 0)
        error($sformatf("write in the first hclk cycle after hresetn gave response %0d", resp));
    end
    note($sformatf("%0d writes presented while hresetn was low", ahb.reset_write_index));
    ahb.reset_writes.delete();
    reg_expect(REG_CTRL, 32'h3);
    reg_expect(REG_STREAM_LIMIT + 6 * 4, 32'hFF);
    reg_expect(REG_STREAM_LIMIT + 30 * 4, 32'h5A);
    reg_expect(REG_ACK_DROPPED, model.dropped);
    cycles(SETTLE);
    for (int s = 0; s < 32; s++)
      model.limit[s] = 255;
    model.limit[30] = 8'h5A;
    model.limit_known = 1;
    wait (traffic_active == 0);
    drain(1000);
    check_counters();

    // The clk domain must have dropped the limit of 3 for the reset value
    note("stream 6 takes the reset limit after hresetn");
    hold_stream[6] = 1'b1;
    for (int i = 0; i < 6; i++)
      void'(queue_full(rand_line(1 << 20), 6));
    cycles(60);
    if (model.stream_issued_live(6) != 6)
      error($sformatf("stream 6 has %0d of 6 writes out after hresetn, as if its limit of 3 held",
                      model.stream_issued_live(6)));
    hold_stream = '0;
    release_acks(0, 1);
    drain(400);
    set_limit(30, 255);

    note("trst_n alone during a scan, with traffic");
    fork
      random_traffic(200, 8, 32, 0, 1);
    join_none
    tap.to_idle();
    tap_load(4'b1111);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    for (int i = 0; i < 12; i++)
      tap.move(1'b0);
    #(TCK_PERIOD * 0.3);
    tap.reset_assert();
    begin
      bit unused;
      tap.step(1'b0, 1'b1, unused);
      tap.step(1'b1, 1'b0, unused);
    end
    // Hold TMS high through the two tck cycles counted as reset, then
    // leave Test-Logic-Reset in the first cycle after them
    tap.reset_release();
    tap.move(1'b1);
    tap.move(1'b0);
    tap_expect_idcode("after trst_n in a scan");
    tap_load(4'b1111);
    tap_bypass("after trst_n", 8);
    wait (traffic_active == 0);
    drain(1000);
  endtask

  // Resets at their minimum length, alone and together
  task automatic test_reset_min();
    string names[4];
    names[0] = "rst_n";
    names[1] = "hresetn";
    names[2] = "trst_n";
    names[3] = "all resets";
    ack_mode = ACK_RANDOM;
    ack_r_min = 10;
    ack_r_max = 80;
    for (int round = 0; round < 8; round++) begin
      int kind = round % 4;
      bit clk_side = kind == 0 || kind == 3;
      bit hclk_side = kind == 1 || kind == 3;
      bit tck_side = kind == 2 || kind == 3;
      int stop;
      note($sformatf("%s at minimum length", names[kind]));
      if (hclk_side)
        for (int s = 0; s < 32; s++)
          reg_write(REG_STREAM_LIMIT + s * 4, s < 8 ? 32'hF0 + s : 32'h40 + s);
      if (tck_side) begin
        tap.to_idle();
        tap_load(4'b1111);
      end
      east_ready_pct = 80;
      cpl_ready_pct = 80;
      stop = rand_range(100, 400);
      fork
        random_traffic(300, 8, 32, 3, 1);
      join_none
      cycles(stop);
      stop_traffic();

      // Assert each reset at a drive point of its clock, slowest first, so
      // that every pulse lasts exactly its minimum and all of them overlap
      if (tck_side) begin
        @(negedge tck);
        tap.reset_assert();
      end
      if (hclk_side) begin
        ahb.next_cycle();
        ahb.reset_assert();
      end
      if (clk_side)
        clk_reset_assert();
      fork
        if (clk_side) begin
          cycles(8);
          rst_request = 0;
        end
        if (hclk_side) begin
          repeat (8) @(posedge hclk);
          ahb.reset_release();
        end
        if (tck_side) begin
          repeat (2) @(posedge tck);
          tap.reset_release();
        end
      join
      east_ready_pct = 100;
      cpl_ready_pct = 100;
      if (hclk_side) begin
        ahb.wait_ready();
        reg_expect(REG_CTRL, 32'h3);
        for (int s = 0; s < 32; s++)
          reg_expect(REG_STREAM_LIMIT + s * 4, 32'hFF);
        reg_expect(REG_ECC_INJECT, 0);
      end
      cycles(4);
      fork
        if (tck_side) begin
          tap.move(1'b0);
          tap_expect_idcode("after trst_n");
        end
        random_traffic(20, 8, 32, 0, 1);
      join
      drain(1000);
      check_status();
      cycles(SETTLE);
      check_counters();
    end
  endtask

  // Resets at each clk offset of a transfer between clocks
  task automatic test_reset_cross();
    bit [31:0] rdata;
    int resp;
    int ticket;
    int errors_seen;
    int okay_seen;

    // Time a CTRL write from its post into the clk domain
    begin
      longint posted;
      ticket = ahb.post(REG_CTRL, 1'b1, 32'h2, 3'd2, 1'b1);
      posted = cycle;
      while (w_hdr_ready !== 1'b0 && cycle - posted < 64)
        @(sampled);
      note($sformatf("CTRL write reached w_hdr_ready %0d cycles after it was posted", cycle - posted));
      ahb.collect(ticket, rdata, resp);
      reg_write(REG_CTRL, 32'h3);
      cycles(SETTLE);
    end

    // The clk copy holds 3 before each write of 2, and INGRESS_EN at 0
    // differs from the reset value, so every offset shows whether the clk
    // domain took the new value. The offsets start before the address
    // phase and end after the 32 cycles that the write may take.
    note("rst_n across a CTRL write");
    for (int k = 0; k < 40; k++) begin
      reg_write(REG_CTRL, 32'h3);
      cycles(SETTLE);
      ticket = ahb.post(REG_CTRL, 1'b1, 32'h2, 3'd2, 1'b1);
      cycles(k);
      clk_reset(8);
      ahb.collect(ticket, rdata, resp);
      if (resp != 0)
        error($sformatf("offset %0d: CTRL write across rst_n gave response %0d", k, resp));
      cycles(38);
      if (w_hdr_ready !== 1'b0)
        error($sformatf("offset %0d: w_hdr_ready %b after rst_n with CTRL 2", k, w_hdr_ready));
      reg_expect(REG_CTRL, 32'h2);
    end
    reg_write(REG_CTRL, 32'h3);
    cycles(SETTLE);

    // The write is either reset with its data phase or taken and then
    // reset, and CTRL must come back as 3 in both domains
    note("hresetn across a CTRL write");
    for (int k = 2; k < 42; k++) begin
      reg_write(REG_CTRL, 32'h3);
      cycles(SETTLE);
      ticket = ahb.post(REG_CTRL, 1'b1, 32'h2, 3'd2, 1'b1);
      cycles(k);
      ahb.next_cycle();
      ahb.reset_assert();
      repeat (8) @(posedge hclk);
      ahb.reset_release();
      ahb.collect(ticket, rdata, resp);
      ahb.wait_ready();
      cycles(36);
      if (w_hdr_ready !== 1'b1)
        error($sformatf("offset %0d: w_hdr_ready %b after hresetn, CTRL reset value expected", k, w_hdr_ready));
      reg_expect(REG_CTRL, 32'h3);
    end

    note("rst_n across a STREAM_LIMIT write");
    ack_mode = ACK_HOLD;
    for (int k = 0; k < 20; k += 4) begin
      reg_write(REG_STREAM_LIMIT, 32'h1);
      cycles(k);
      clk_reset(8);
      cycles(36);
      model.limit[0] = 1;
      void'(queue_full(rand_line(1 << 20), 0));
      void'(queue_full(rand_line(1 << 20), 0));
      cycles(40);
      if (model.stream_issued_live(0) != 1)
        error($sformatf("offset %0d: %0d writes of stream 0 out with limit 1 after rst_n", k, model.stream_issued_live(0)));
      while (ack_held.size() > 0 || model.live > 0) begin
        release_acks(0, 1);
        cycles(5);
      end
      reg_write(REG_STREAM_LIMIT, 32'hFF);
      cycles(SETTLE);
      model.limit[0] = 255;
    end
    ack_mode = ACK_FIXED;
    ack_r = 5;
    drain(200);

    note("rst_n across a counter read");
    errors_seen = 0;
    okay_seen = 0;
    for (int k = 0; k < 20; k++) begin
      send_stray(16'hFFFF, cycle + 1);
      send_stray(16'hFFFF, cycle + 2);
      cycles(SETTLE);
      ticket = ahb.post(REG_ACK_DROPPED, 1'b0, 0, 3'd2, 1'b1);
      cycles(k);
      clk_reset_assert();
      cycles(8);
      rst_request = 0;
      ahb.collect(ticket, rdata, resp);
      if (resp == 0) begin
        okay_seen++;
        if (rdata != 2 && rdata != 0)
          error($sformatf("offset %0d: ACK_DROPPED read %0d across rst_n", k, rdata));
      end else if (resp == 1)
        errors_seen++;
      else
        error($sformatf("offset %0d: read across rst_n gave response %0d", k, resp));
      cycles(4);
      reg_expect(REG_ACK_DROPPED, 0);
    end
    note($sformatf("reads across rst_n: %0d OKAY, %0d ERROR", okay_seen, errors_seen));

    note("rst_n held long across a counter read");
    ticket = ahb.post(REG_ACK_DROPPED, 1'b0, 0, 3'd2, 1'b1);
    cycles(2);
    clk_reset_assert();
    fork
      begin
        ahb.collect(ticket, rdata, resp);
        if (rst_n !== 1'b0)
          error("read waited for the end of rst_n");
      end
      begin
        cycles(80);
        rst_request = 0;
      end
    join
    cycles(4);

    note("hresetn across a counter read");
    for (int k = 0; k < 20; k++) begin
      send_stray(16'hFFFF, cycle + 1);
      cycles(SETTLE);
      ticket = ahb.post(REG_ACK_DROPPED, 1'b0, 0, 3'd2, 1'b1);
      cycles(k);
      ahb.reset_assert();
      repeat (8) @(posedge hclk);
      ahb.reset_release();
      ahb.collect(ticket, rdata, resp);
      ahb.wait_ready();
      reg_expect(REG_ACK_DROPPED, model.dropped);
      reg_expect(REG_CTRL, 32'h3);
    end

    note("all resets together at their minimum length");
    clk_reset_assert();
    ahb.reset_assert();
    tap.reset_assert();
    fork
      begin
        cycles(8);
        rst_request = 0;
      end
      begin
        repeat (8) @(posedge hclk);
        ahb.reset_release();
      end
      begin
        repeat (2) @(posedge tck);
        tap.reset_release();
      end
    join
    ahb.wait_ready();
    cycles(SETTLE);
    for (int i = 0; i < 10; i++)
      void'(queue_full(rand_line(1 << 20), i));
    drain(300);
    check_counters();
  endtask

  // Watchdog and verdict
  function automatic int total_errors();
    return errors + (model == null ? 0 : model.errors) + ahb.errors + tap.errors;
  endfunction

  function automatic string any_first_error();
    if (errors > 0)
      return first_error;
    if (model != null && model.errors > 0)
      return model.first_error;
    if (ahb.errors > 0)
      return ahb.first_error;
    return tap.first_error;
  endfunction

  task automatic finish_run();
    note($sformatf("%0d writes taken, %0d completed in %0d completions, %0d acks applied, %0d dropped",
                   model.taken_total, model.completed_total, model.completions_total, model.acks_applied,
                   model.dropped));
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %s", any_first_error());
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    real limit_ns;
    #1;
    case (test_name)
      "tap":         limit_ns = 40000.0;
      default:       limit_ns = 30000.0;
    endcase
    #(limit_ns);
    error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
    finish_run();
  end

  initial begin
    forever begin
      #100;
      if (total_errors() >= error_limit) begin
        #50;
        finish_run();
      end
    end
  end

  initial begin
    $timeformat(-9, 1, "", 10);
    model = new(0);
    #0.5;
    rng = rng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < test_name.len(); i++)
      rng = rng ^ (64'(test_name[i]) << (i % 56));
    void'(rand32());
    note($sformatf("test %s, seed %0d", test_name, seed));
    start();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "ordering":     test_ordering();
      "acks":         test_acks();
      "full":         test_full();
      "backpressure": test_backpressure();
      "ecc":          test_ecc();
      "ahb":          test_ahb();
      "tap":          test_tap();
      "reset_mid":    test_reset_mid();
      "reset_min":    test_reset_min();
      "reset_cross":  test_reset_cross();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
