// JTAG host for the TAP

`timescale 1ns / 1ps

interface jtag_host (
  input logic tck
);

  typedef enum int {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  logic tms;
  logic tdi;
  logic trst_n;
  logic tdo;

  // jtag_tdo changes on the falling edge and is strobed 5 ns after the rising edge
  realtime half_period = 50.0;
  realtime strobe_delay = 5.0;

  tap_state_t state = TEST_LOGIC_RESET;
  int errors = 0;

  // Last falling edge of TCK in Update-IR
  realtime update_ir_time = 0.0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
  end

  function automatic tap_state_t next_state(input tap_state_t current, input logic select);
    case (current)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return select ? UPDATE_IR : SHIFT_IR;
      default: return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // The tasks below queue TCK cycles for one process, so that the cycle code is compiled once and not
  // inlined at every call
  logic queued_tms[$];
  logic queued_tdi[$];
  bit queued_reset[$];
  logic samples[$];
  int requests = 0;
  int served = 0;

  // A register scan from Run-Test/Idle, expanded into cycles by the same process
  bit scan_pending = 1'b0;
  logic scan_instruction;
  logic [127:0] scan_data_in;
  logic [127:0] scan_data_out;
  int scan_length;
  int scan_pause_at;

  // Drive at the falling edge and strobe after the rising edge. A reset entry pulses jtag_trst_n in a
  // low phase with TMS low, so that the first rising edge after it already moves to Run-Test/Idle.
  initial begin
    logic select;
    logic data;
    bit reset;
    forever begin
      wait (requests != served);
      if (scan_pending) begin
        add_scan();
      end
      while (queued_tms.size() > 0) begin
        select = queued_tms.pop_front();
        data = queued_tdi.pop_front();
        reset = queued_reset.pop_front();
        @(negedge tck);
        if (state == UPDATE_IR) begin
          update_ir_time = $realtime;
        end
        if (reset) begin
          #(half_period / 2);
          trst_n = 1'b0;
          state = TEST_LOGIC_RESET;
          @(negedge tck);
        end
        tms = select;
        tdi = data;
        if (reset) begin
          #(half_period / 2);
          trst_n = 1'b1;
        end
        @(posedge tck);
        #(strobe_delay);
        samples.push_back(tdo);
        if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
          $display("[%0t] TAP ERROR: jtag_tdo is %b in state %s", $time, tdo, state.name());
          errors++;
        end
        state = next_state(state, select);
      end
      if (scan_pending) begin
        take_scan();
        scan_pending = 1'b0;
      end
      served = requests;
    end
  end

  task automatic run();
    requests++;
    wait (served == requests);
  endtask

  function automatic void add(input logic tms_value, input logic tdi_value);
    queued_tms.push_back(tms_value);
    queued_tdi.push_back(tdi_value);
    queued_reset.push_back(1'b0);
  endfunction

  task automatic step(input logic tms_value);
    add(tms_value, 1'b0);
    run();
    samples = {};
  endtask

  task automatic reset_by_tms();
    repeat (5) begin
      add(1'b1, 1'b0);
    end
    run();
    samples = {};
    if (state != TEST_LOGIC_RESET) begin
      $display("[%0t] TAP ERROR: host state %s after five TMS ones", $time, state.name());
      errors++;
    end
  endtask

  // Pulse jtag_trst_n and take the first TCK cycle after it with TMS low
  task automatic pulse_trst();
    queued_tms.push_back(1'b0);
    queued_tdi.push_back(1'b0);
    queued_reset.push_back(1'b1);
    run();
    samples = {};
  endtask

  task automatic goto_idle();
    if (state == TEST_LOGIC_RESET) begin
      step(1'b0);
    end
    if (state != RUN_TEST_IDLE) begin
      $display("[%0t] TAP ERROR: host state %s where Run-Test/Idle was expected", $time, state.name());
      errors++;
    end
  endtask

  // Shift a register of up to 128 bits, LSB first, with a pause before bit scan_pause_at if it is set
  function automatic void add_scan();
    add(1'b1, 1'b0);
    if (scan_instruction) begin
      add(1'b1, 1'b0);
    end
    add(1'b0, 1'b0);
    add(1'b0, 1'b0);
    for (int i = 0; i < scan_length; i++) begin
      add(i == scan_length - 1 || i == scan_pause_at - 1, scan_data_in[i]);
      if (i == scan_pause_at - 1 && i != scan_length - 1) begin
        add(1'b0, 1'b0);
        add(1'b0, 1'b0);
        add(1'b1, 1'b0);
        add(1'b0, 1'b0);
      end
    end
    add(1'b1, 1'b0);
    add(1'b0, 1'b0);
  endfunction

  // Keep the samples taken in the shift state
  function automatic void take_scan();
    scan_data_out = '0;
    void'(samples.pop_front());
    if (scan_instruction) begin
      void'(samples.pop_front());
    end
    void'(samples.pop_front());
    void'(samples.pop_front());
    for (int i = 0; i < scan_length; i++) begin
      scan_data_out[i] = samples.pop_front();
      if (i == scan_pause_at - 1 && i != scan_length - 1) begin
        repeat (4) void'(samples.pop_front());
      end
    end
    samples = {};
  endfunction

  task automatic shift_register(input logic instruction, input logic [127:0] data_in, input int length,
                                input int pause_at, output logic [127:0] data_out);
    goto_idle();
    scan_instruction = instruction;
    scan_data_in = data_in;
    scan_length = length;
    scan_pause_at = pause_at;
    scan_pending = 1'b1;
    run();
    data_out = scan_data_out;
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [127:0] data_out;
    shift_register(1'b1, 128'(instruction), 4, 0, data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input logic [127:0] data_in, input int length, output logic [127:0] data_out);
    shift_register(1'b0, data_in, length, 0, data_out);
  endtask

endinterface
