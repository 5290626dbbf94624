// TAP driver and TDO checks

`timescale 1ns/1ps

module tap_driver (
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  state_t state = TEST_LOGIC_RESET;
  bit known = 0;
  int settle = 0;
  longint tcycle = 0;

  int errors = 0;
  string first_error = "";

  function automatic void error(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 20)
      $display("ERROR [%0t ns, tck cycle %0d] %s", $realtime, tcycle, text);
  endfunction

  function automatic state_t next_state(state_t s, bit m);
    case (s)
      TEST_LOGIC_RESET: return m ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return m ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return m ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return m ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return m ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return m ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return m ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return m ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return m ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return m ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return m ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return m ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return m ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return m ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return m ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return m ? SELECT_DR : RUN_TEST_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

  // Follow the state machine and check TDO outside the shift states
  initial begin
    forever begin
      @(posedge tck);
      tcycle++;
      if (!trst_n) begin
        state = TEST_LOGIC_RESET;
        known = 1;
        settle = 0;
      end else if (known) begin
        if (settle >= 1 && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
          error($sformatf("tdo is %b outside the shift states (state %s)", tdo, state.name()));
        state = next_state(state, tms);
        settle = settle < 100 ? settle + 1 : settle;
      end
    end
  end

  // TDO may change only on the falling edge of TCK
  always @(tdo)
    if (known && trst_n === 1'b1 && tck === 1'b1)
      error($sformatf("tdo changed to %b while tck was high", tdo));

  // One TCK cycle: drive on the falling edge, sample on the rising edge
  task automatic step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic move(input bit mode);
    bit unused;
    step(mode, 1'b0, unused);
  endtask

  task automatic reset_pulse(input int cycles);
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (cycles) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic reset_assert();
    trst_n = 1'b0;
  endtask

  task automatic reset_release();
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic to_idle();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // Shift from Run-Test/Idle and back; a pause splits the scan where asked
  task automatic shift(input bit instruction, input int length, input bit [63:0] data_in,
                       output bit [63:0] data_out, input int pause_at);
    bit out;
    if (state != RUN_TEST_IDLE)
      error($sformatf("shift started in state %s", state.name()));
    move(1'b1);
    if (instruction)
      move(1'b1);
    move(1'b0);
    move(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_at - 1, data_in[i], out);
      data_out[i] = out;
      if (i == pause_at - 1 && i != length - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_ir(input bit [3:0] code, output bit [3:0] captured);
    bit [63:0] out;
    shift(1'b1, 4, {60'h0, code}, out, 0);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    shift(1'b0, length, data_in, data_out, 0);
  endtask

  task automatic shift_dr_paused(input int length, input bit [63:0] data_in, output bit [63:0] data_out,
                                 input int pause_at);
    shift(1'b0, length, data_in, data_out, pause_at);
  endtask

  initial begin
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

endmodule
