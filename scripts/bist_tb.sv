// ============================================================================
// bist_tb.sv
// Memory BIST run through the TAP
// ============================================================================

`timescale 1ns/1ps

module bist_tb;

  localparam realtime CLK_HALF_NS   = 4.3475;
  localparam realtime SMP_HALF_NS   = 10.0;
  localparam realtime TCK_HALF_NS   = 25.0;
  localparam int      CYCLE_LIMIT   = 50000;
  localparam int      GIVE_UP       = 2 * CYCLE_LIMIT;

  // ---------------------------------------------------------------------------
  // TAP register map
  // ---------------------------------------------------------------------------
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE          = 32'h3A1D_0001;
  localparam int          IDCODE_LENGTH   = 32;
  localparam int          CTRL_LENGTH     = 1;
  localparam int          STATUS_LENGTH   = 16;

  // MBIST_STATUS: sample buffer slots, then the four shared macros, then
  // done and running. Slots of channels that are not built read 0.
  localparam int SAMPLE_SLOTS  = 8;
  localparam int SHARED_MACROS = 4;
  localparam int FAIL_BITS     = SAMPLE_SLOTS + SHARED_MACROS;
  localparam int DONE_BIT      = FAIL_BITS;
  localparam int RUNNING_BIT   = FAIL_BITS + 1;

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       smp_clk = 1'b0;
  logic       smp_frame = 1'b0;
  logic [7:0] smp_data = '0;
  logic       host_ready = 1'b1;
  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       trst_n = 1'b0;
  logic       pps = 1'b0;
  wire        host_clk;
  wire        host_valid;
  wire  [7:0] host_data;
  wire        tdo;
  wire        irq;

  alnwick_demod dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .smp_clk    (smp_clk),
    .smp_frame  (smp_frame),
    .smp_data   (smp_data),
    .host_clk   (host_clk),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_data  (host_data),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .pps        (pps),
    .irq        (irq)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(SMP_HALF_NS) smp_clk = ~smp_clk;
  always #(TCK_HALF_NS) tck = ~tck;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // TAP moves, each from and back to Run-Test/Idle
  // ---------------------------------------------------------------------------
  // tms and tdi change at the falling edge, tdo is read at the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Returns the core clock cycle of the edge that leaves Capture-DR and of
  // the edge that leaves Update-DR, where an update takes effect.
  task automatic dr_scan(input int length, input logic [31:0] data_in, output logic [31:0] data_out,
                         output int captured_at, output int updated_at);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    captured_at = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    updated_at = cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Activity for BIST power
  // ---------------------------------------------------------------------------
  // With +vcd=FILE, +vcd_cycles core clock cycles are dumped from +vcd_from
  // cycles after the start, inside the first macro group, and the run ends
  // there. The power tools take the activity over the whole span of the
  // file, so nothing may follow the window.
  int started = -1;

  initial begin
    string vcd_file;
    int    vcd_from;
    int    vcd_cycles;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("vcd_from=%d", vcd_from)) vcd_from = 2000;
      if (!$value$plusargs("vcd_cycles=%d", vcd_cycles)) vcd_cycles = 1000;
      wait (started >= 0);
      wait (cycle >= started + vcd_from);
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
      wait (cycle >= started + vcd_from + vcd_cycles);
      $dumpflush;
      $display("bist activity: cycles %0d to %0d after the start in %s", vcd_from, vcd_from + vcd_cycles,
               vcd_file);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int          channels;
    int          macros;
    int          started_at;
    int          captured_at;
    int          updated_at;
    int          done_at;
    int          polls;
    int          faults;
    int          passed;
    bit          running_seen;
    logic [31:0] word;
    logic [15:0] status;
    logic [15:0] final_status;
    logic [3:0]  ir_captured;
    logic        dummy;
    bit          built [FAIL_BITS];
    string       names [FAIL_BITS];

    if (!$value$plusargs("channels=%d", channels) || channels < 1 || channels > SAMPLE_SLOTS) begin
      $fatal(1, "bist: no valid channel count given (+channels=N)");
    end
    macros = channels + SHARED_MACROS;
    for (int i = 0; i < SAMPLE_SLOTS; i++) begin
      names[i] = $sformatf("sample_buffer_%0d", i);
      built[i] = (i < channels);
    end
    names[SAMPLE_SLOTS]     = "transform_ping";
    names[SAMPLE_SLOTS + 1] = "transform_pong";
    names[SAMPLE_SLOTS + 2] = "context_memory";
    names[SAMPLE_SLOTS + 3] = "soft_value_memory";
    for (int i = SAMPLE_SLOTS; i < FAIL_BITS; i++) begin
      built[i] = 1'b1;
    end
    foreach (names[i]) begin
      while (names[i].len() < 18) begin
        names[i] = {names[i], " "};
      end
    end
    faults = 0;

    repeat (16) @(negedge clk);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    repeat (64) @(negedge clk);

    // Test-Logic-Reset, then Run-Test/Idle
    repeat (5) tap_step(1'b1, 1'b0, dummy);
    tap_step(1'b0, 1'b0, dummy);

    // IDCODE, selected by the reset
    dr_scan(IDCODE_LENGTH, '0, word, captured_at, updated_at);
    $display("bist idcode read %h", word);
    if (word !== IDCODE) begin
      $display("bist idcode %h, expected %h", word, IDCODE);
      faults++;
    end

    // Start
    ir_scan(IR_MBIST_CTRL, ir_captured);
    if (ir_captured !== IR_CAPTURE) begin
      $display("bist instruction register captured %b, expected %b", ir_captured, IR_CAPTURE);
      faults++;
    end
    dr_scan(CTRL_LENGTH, 32'h1, word, captured_at, started_at);
    started = started_at;
    if (word[0] !== 1'b0) begin
      $display("bist running captured before the start: %b", word[0]);
      faults++;
    end
    ir_scan(IR_MBIST_STATUS, ir_captured);
    if (ir_captured !== IR_CAPTURE) begin
      $display("bist instruction register captured %b, expected %b", ir_captured, IR_CAPTURE);
      faults++;
    end

    // Poll until done. The count runs from the edge that leaves Update-DR
    // with the start to the Capture-DR edge that first sees done, so it
    // includes the handshake and up to one poll, and bounds the run from
    // above.
    done_at      = -1;
    polls        = 0;
    running_seen = 1'b0;
    status       = '0;
    while (done_at < 0 && cycle - started_at < GIVE_UP) begin
      dr_scan(STATUS_LENGTH, '0, word, captured_at, updated_at);
      status = word[15:0];
      polls++;
      if ($isunknown(status)) begin
        $display("bist status unknown: %b", status);
        faults++;
        break;
      end
      running_seen |= status[RUNNING_BIT];
      if (status[DONE_BIT]) begin
        done_at = captured_at;
      end else if (status[FAIL_BITS-1:0] !== '0) begin
        $display("bist fail bits %b before done", status[FAIL_BITS-1:0]);
        faults++;
      end
      if (status[15:RUNNING_BIT+1] !== '0) begin
        $display("bist unused status bits %b", status[15:RUNNING_BIT+1]);
        faults++;
      end
    end

    if (done_at < 0) begin
      $display("bist never reported done: status %b after %0d polls, %0d cycles", status, polls,
               cycle - started_at);
      faults++;
    end else begin
      if (!running_seen) begin
        $display("bist running bit never seen before done");
        faults++;
      end

      // One more read: done holds, running has fallen, the fail bits stay
      dr_scan(STATUS_LENGTH, '0, word, captured_at, updated_at);
      final_status = word[15:0];
      if (final_status[RUNNING_BIT] !== 1'b0 || final_status[DONE_BIT] !== 1'b1
          || final_status[FAIL_BITS-1:0] !== status[FAIL_BITS-1:0]) begin
        $display("bist status after done %b, first seen %b", final_status, status);
        faults++;
      end

      passed = 0;
      for (int i = 0; i < FAIL_BITS; i++) begin
        if (built[i]) begin
          $display("macro %s built      fail %b", names[i], status[i]);
          passed += (status[i] === 1'b0);
        end else begin
          $display("macro %s not built  fail %b", names[i], status[i]);
        end
        if (status[i] !== 1'b0) begin
          faults++;
        end
      end
      $display("FIGURE bist_cycles %0d", done_at - started_at);
      $display("FIGURE bist_macros_passed %0d", passed);
      $display("FIGURE bist_macros_built %0d", macros);
      if (done_at - started_at >= CYCLE_LIMIT) begin
        $display("bist took %0d cycles, limit %0d", done_at - started_at, CYCLE_LIMIT);
        faults++;
      end
    end
    if (faults != 0) begin
      $fatal(1, "bist: %0d faults", faults);
    end
    $display("bist: %0d of %0d macros pass in %0d core clock cycles (%0d polls)", passed, macros,
             done_at - started_at, polls);
    $finish;
  end

endmodule
