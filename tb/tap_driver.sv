// ============================================================================
// tap_driver.sv   IEEE 1149.1 test access port driver
// ============================================================================

`timescale 1ns/1ps

module tap_driver
  import bench_log_pkg::*;
(
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  output logic trst_n
);

  localparam real HALF_NS = 25.0;
  localparam real HOLD_NS = 5.0;

  realtime last_update_time = 0;
  realtime last_capture_time = 0;

  // --------------------------------------------------------------------------
  // Controller state, followed from tms
  // --------------------------------------------------------------------------

  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE    = 1;
  localparam int SELECT_DR        = 2;
  localparam int CAPTURE_DR       = 3;
  localparam int SHIFT_DR         = 4;
  localparam int EXIT1_DR         = 5;
  localparam int PAUSE_DR         = 6;
  localparam int EXIT2_DR         = 7;
  localparam int UPDATE_DR        = 8;
  localparam int SELECT_IR        = 9;
  localparam int CAPTURE_IR       = 10;
  localparam int SHIFT_IR         = 11;
  localparam int EXIT1_IR         = 12;
  localparam int PAUSE_IR         = 13;
  localparam int EXIT2_IR         = 14;
  localparam int UPDATE_IR        = 15;

  int   state = TEST_LOGIC_RESET;
  bit   four_state = 0;
  logic probe;
  int   tdo_errors = 0;

  // The released tdo is checked only where the simulator keeps unknown
  // values, which a two-state one turns into 0 or 1
  initial begin
    probe = 1'bx;
    #1;
    four_state = $isunknown(probe);
  end

  function automatic int next_state(int current, logic tms_value);
    case (current)
      TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms_value ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms_value ? UPDATE_IR : SHIFT_IR;
      default:          return tms_value ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      if (four_state && state != SHIFT_DR && state != SHIFT_IR && !$isunknown(tdo)) begin
        tdo_errors++;
        if (tdo_errors <= 3)
          error($sformatf("tdo is %b outside Shift-DR and Shift-IR (state %0d)", tdo, state));
      end
      state <= next_state(state, tms);
    end
  end

  initial begin
    tck = 0;
    tms = 1;
    tdi = 0;
    trst_n = 1;
  end

  // tck runs only while the driver uses it, and stops low
  bit   clock_enable = 0;
  event clock_start;

  initial begin : clock
    forever begin
      if (!clock_enable) @(clock_start);
      #(HALF_NS) tck = 1;
      #(HALF_NS) tck = 0;
    end
  end

  function automatic void stop_clock();
    clock_enable = 0;
  endfunction

  // --------------------------------------------------------------------------
  // One tck cycle
  // --------------------------------------------------------------------------

  // tdo changes on the falling edge, so the rising edge samples it safely.
  // tms and tdi change HOLD_NS after the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #(HOLD_NS);
  endtask

  function automatic void start_clock();
    if (!clock_enable) begin
      clock_enable = 1;
      -> clock_start;
    end
  endfunction

  task automatic align();
    start_clock();
    @(posedge tck);
    #(HOLD_NS);
  endtask

  // --------------------------------------------------------------------------
  // State moves, all from and back to Run-Test/Idle
  // --------------------------------------------------------------------------

  task automatic reset_by_tms();
    logic unused;
    align();
    repeat (5) step(1, 0, unused);
    step(0, 0, unused);
    stop_clock();
  endtask

  task automatic idle(int cycles);
    logic unused;
    align();
    repeat (cycles) step(0, 0, unused);
    stop_clock();
  endtask

  task automatic shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = 0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    logic [63:0] data_out;
    align();
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    last_capture_time = $realtime - HOLD_NS;
    shift(4, {60'd0, instruction}, data_out);
    step(1, 0, unused);
    last_update_time = $realtime - HOLD_NS + HALF_NS;
    step(0, 0, unused);
    stop_clock();
    captured = data_out[3:0];
  endtask

  task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    dr_capture();
    dr_finish(length, data_in, data_out);
  endtask

  // A DR scan in two halves, so that the pins can be read between them.
  // dr_capture_edge marks the rising edge that leaves Capture-DR.
  event dr_capture_edge;

  task automatic dr_capture();
    logic unused;
    align();
    step(1, 0, unused);
    step(0, 0, unused);
    tms = 0;
    tdi = 0;
    @(posedge tck);
    last_capture_time = $realtime;
    -> dr_capture_edge;
    #(HOLD_NS);
  endtask

  task automatic dr_finish(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    shift(length, data_in, data_out);
    step(1, 0, unused);
    last_update_time = $realtime - HOLD_NS + HALF_NS;
    step(0, 0, unused);
    stop_clock();
  endtask

  // Shifts some bits of a DR scan, rests in Pause-DR, then leaves by five
  // cycles with tms high, through Update-DR to Test-Logic-Reset. tck stops
  // low after the fifth, and reset_fall_time is its falling edge.
  realtime reset_fall_time = 0;

  task automatic dr_pause_then_reset(input int bits, input logic [63:0] data_in);
    logic unused;
    align();
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < bits; i++) step(i == bits - 1, data_in[i], unused);
    step(0, 0, unused);
    step(0, 0, unused);
    repeat (5) step(1, 0, unused);
    reset_fall_time = $realtime - HOLD_NS + HALF_NS;
    stop_clock();
    #(HALF_NS);
  endtask

  // Capture-IR or Capture-DR, then straight to Update through Exit1 with no
  // shift
  task automatic capture_only(bit instruction_register);
    logic unused;
    align();
    step(1, 0, unused);
    if (instruction_register) step(1, 0, unused);
    step(0, 0, unused);
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
    stop_clock();
  endtask

  // Both scans below stop in the pause state after pause_at bits and then
  // shift on through Exit2
  task automatic ir_scan_paused(input logic [3:0] instruction, input int pause_at, output logic [3:0] captured);
    logic unused;
    logic bit_out;
    align();
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3 || i == pause_at - 1, instruction[i], bit_out);
      captured[i] = bit_out;
      if (i == pause_at - 1 && i != 3) begin
        repeat (3) step(0, 0, unused);
        step(1, 0, unused);
        step(0, 0, unused);
      end
    end
    step(1, 0, unused);
    step(0, 0, unused);
    stop_clock();
  endtask

  task automatic dr_scan_paused(input int length, input logic [63:0] data_in, input int pause_at,
                                output logic [63:0] data_out);
    logic unused;
    logic bit_out;
    data_out = 0;
    align();
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_at - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_at - 1 && i != length - 1) begin
        repeat (3) step(0, 0, unused);
        step(1, 0, unused);
        step(0, 0, unused);
      end
    end
    step(1, 0, unused);
    step(0, 0, unused);
    stop_clock();
  endtask

  // --------------------------------------------------------------------------
  // Reset pin
  // --------------------------------------------------------------------------

  // tms stays high across the release and the next rising edge, so the
  // controller waits in Test-Logic-Reset for idle() or reset_by_tms()
  task automatic pulse_trst();
    start_clock();
    @(posedge tck);
    #(HALF_NS) trst_n = 0;
    tms = 1;
    repeat (2) @(posedge tck);
    #(HALF_NS) trst_n = 1;
    stop_clock();
  endtask

endmodule
