// AHB-Lite master and bus checks

`timescale 1ns/1ps

module ahb_master #(
  parameter real PERIOD = 1.666
) (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;
  localparam int WAIT_LIMIT = 16;

  typedef struct {
    bit [11:0] addr;
    bit        write;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit        select;
  } request_t;

  request_t waiting[$];
  request_t address_request;
  request_t data_request;

  int posted = 0;
  int finished = 0;
  bit [31:0] result_data[int];
  int result_resp[int];
  int result_waits[int];

  bit address_valid = 0;
  bit data_valid = 0;
  int address_ticket = 0;
  int data_ticket = 0;
  bit accept = 0;
  int waits = 0;
  int max_waits = 0;
  bit error_first = 0;
  int edges = 0;
  bit armed = 0;
  int reset_samples = 0;
  bit released = 0;
  longint hcycle = 0;
  bit request_reset = 1;
  int transfers = 0;
  int error_responses = 0;

  int errors = 0;
  string first_error = "";

  bit [31:0] noise = 32'h1357_9bdf;

  // Writes presented in turn while hresetn is low, with no ticket
  request_t reset_writes[$];
  int reset_write_index = 0;

  function automatic void error(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 20)
      $display("ERROR [%0t ns, hclk cycle %0d] %s", $realtime, hcycle, text);
  endfunction

  function automatic bit [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  function automatic bit in_reset();
    return !hresetn || edges < 2;
  endfunction

  // Queue a transfer and return its ticket
  function automatic int post(bit [11:0] addr, bit write, bit [31:0] wdata, bit [2:0] size, bit select);
    request_t r;
    r.addr = addr;
    r.write = write;
    r.wdata = wdata;
    r.size = size;
    r.select = select;
    waiting.push_back(r);
    posted++;
    return posted - 1;
  endfunction

  task automatic collect(input int ticket, output bit [31:0] rdata, output int resp);
    wait (finished > ticket);
    rdata = result_data[ticket];
    resp = result_resp[ticket];
    result_data.delete(ticket);
    result_resp.delete(ticket);
    result_waits.delete(ticket);
  endtask

  task automatic access(input bit [11:0] addr, input bit write, input bit [31:0] wdata, input bit [2:0] size,
                        output bit [31:0] rdata, output int resp);
    int ticket;
    ticket = post(addr, write, wdata, size, 1'b1);
    collect(ticket, rdata, resp);
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] wdata);
    bit [31:0] rdata;
    int resp;
    access(addr, 1'b1, wdata, 3'd2, rdata, resp);
    if (resp != RESP_OKAY)
      error($sformatf("write of %h to %h gave response %0d", wdata, addr, resp));
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] rdata);
    int resp;
    access(addr, 1'b0, 32'h0, 3'd2, rdata, resp);
    if (resp != RESP_OKAY)
      error($sformatf("read of %h gave response %0d", addr, resp));
  endtask

  task automatic read_expect(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] care);
    bit [31:0] rdata;
    read(addr, rdata);
    if ((rdata & care) != (expected & care))
      error($sformatf("read of %h gave %h, expected %h", addr, rdata, expected & care));
  endtask

  task automatic expect_error(input bit [11:0] addr, input bit write, input bit [2:0] size);
    bit [31:0] rdata;
    int resp;
    access(addr, write, next_noise(), size, rdata, resp);
    if (resp != RESP_ERROR)
      error($sformatf("%s of %h with size %0d gave response %0d, ERROR expected",
                      write ? "write" : "read", addr, size, resp));
  endtask

  // Wait for the drive point of the next cycle
  task automatic next_cycle();
    @(posedge hclk);
    #(PERIOD * 0.25);
  endtask

  task automatic reset_assert();
    hresetn = 1'b0;
    request_reset = 1'b1;
  endtask

  // The port rises at the next drive point, where a queued transfer starts
  task automatic reset_release();
    request_reset = 1'b0;
    wait (hresetn === 1'b1);
  endtask

  task automatic reset_pulse(input int cycles);
    next_cycle();
    reset_assert();
    repeat (cycles) @(posedge hclk);
    reset_release();
  endtask

  task automatic wait_ready();
    wait (hresetn === 1'b1 && edges >= 3);
  endtask

  function automatic void drive_idle();
    hsel = next_noise() & 1;
    haddr = next_noise();
    htrans = 2'b00;
    hwrite = next_noise() & 1;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
  endfunction

  function automatic void drive();
    bit [31:0] n;
    if (!hresetn && reset_writes.size() > 0) begin
      drive_reset_write();
      return;
    end
    if (accept) begin
      data_valid = 1;
      data_request = address_request;
      data_ticket = address_ticket;
      address_valid = 0;
      waits = 0;
      error_first = 0;
      accept = 0;
    end
    if (!data_valid || !data_request.write)
      hwdata = next_noise();
    else
      hwdata = data_request.wdata;
    if (!address_valid && waiting.size() > 0 && hresetn) begin
      address_request = waiting.pop_front();
      address_ticket = posted - waiting.size() - 1;
      address_valid = 1;
    end
    if (address_valid) begin
      n = next_noise();
      hsel = address_request.select;
      haddr = address_request.addr;
      htrans = 2'b10;
      hwrite = address_request.write;
      hsize = address_request.size;
      hburst = n[2:0];
      hprot = n[7:4];
    end else
      drive_idle();
  endfunction

  // Present the next reset write, with the data of the one before it
  function automatic void drive_reset_write();
    request_t r;
    r = reset_writes[reset_write_index % reset_writes.size()];
    hwdata = reset_writes[(reset_write_index + reset_writes.size() - 1) % reset_writes.size()].wdata;
    reset_write_index++;
    hsel = 1'b1;
    haddr = r.addr;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
  endfunction

  function automatic void add_reset_write(bit [11:0] addr, bit [31:0] wdata);
    request_t r;
    r.addr = addr;
    r.write = 1'b1;
    r.wdata = wdata;
    r.size = 3'd2;
    r.select = 1'b1;
    reset_writes.push_back(r);
  endfunction

  function automatic void finish(int ticket, bit [31:0] rdata, int resp, int count);
    result_data[ticket] = rdata;
    result_resp[ticket] = resp;
    result_waits[ticket] = count;
    if (finished != ticket)
      error($sformatf("transfer %0d finished out of order", ticket));
    finished = ticket + 1;
  endfunction

  function automatic void sample();
    if (!hresetn) begin
      // The first reset gets two cycles, since a gate-level run starts from
      // a random state
      if (armed && (released || reset_samples >= 2) && hreadyout !== 1'b1)
        error("hreadyout is not high while hresetn is low");
      reset_samples++;
      if (data_valid)
        finish(data_ticket, 32'h0, RESP_RESET, waits);
      if (address_valid)
        finish(address_ticket, 32'h0, RESP_RESET, 0);
      data_valid = 0;
      address_valid = 0;
      accept = 0;
      armed = 1;
      return;
    end
    reset_samples = 0;
    if (!armed)
      return;
    released = 1;
    if (edges < 2) begin
      if (hreadyout !== 1'b0)
        error($sformatf("hreadyout is %b while the hclk domain is still in reset", hreadyout));
      return;
    end
    if ($isunknown({hreadyout, hresp}))
      error($sformatf("hreadyout %b hresp %b after reset", hreadyout, hresp));
    if (data_valid) begin
      if (hreadyout) begin
        if (hresp && !error_first)
          error($sformatf("ERROR response to %h without its first cycle", data_request.addr));
        if (!hresp && error_first)
          error($sformatf("ERROR response to %h ended with OKAY", data_request.addr));
        if (!data_request.write && !hresp && $isunknown(hrdata))
          error($sformatf("read of %h returned %h", data_request.addr, hrdata));
        if (hresp)
          error_responses++;
        transfers++;
        finish(data_ticket, hrdata, hresp ? RESP_ERROR : RESP_OKAY, waits);
        data_valid = 0;
      end else begin
        if (error_first)
          error($sformatf("ERROR response to %h longer than two cycles", data_request.addr));
        if (hresp)
          error_first = 1;
        else begin
          waits++;
          if (waits > max_waits)
            max_waits = waits;
          if (waits == WAIT_LIMIT + 1)
            error($sformatf("access to %h has more than %0d wait states", data_request.addr, WAIT_LIMIT));
        end
      end
    end else if (edges >= 4) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        error($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
    end
    accept = address_valid && hreadyout;
  endfunction

  initial begin
    hresetn = 1'b0;
    hwdata = 32'h0;
    drive_idle();
    forever begin
      @(posedge hclk);
      hcycle++;
      if (hresetn)
        edges = edges < 1000 ? edges + 1 : edges;
      else
        edges = 0;
      #(PERIOD * 0.25);
      hresetn = !request_reset;
      drive();
      #(PERIOD * 0.5);
      sample();
    end
  end

endmodule
