// ============================================================================
// reset_known_tb.sv
// Control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_known_tb;

  localparam realtime CLK_HALF_NS     = 4.3475;
  localparam realtime SMP_HALF_NS     = 10.0;
  localparam realtime TCK_HALF_NS     = 25.0;
  localparam int      RESET_CYCLES    = 8;
  localparam int      SETTLE_CYCLES   = 16;
  localparam int      CHECKED_CYCLES  = 512;
  localparam logic [31:0] IDCODE      = 32'h3A1D_0001;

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
  logic       trst_n;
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

  // The enable of the three-state TDO pad has no chip pin, so it is read at
  // the pad, whose instance name the RTL and the netlist share.
  wire tdo_en = dut.u_pad_tdo.c2p_en;

  // With +tap_unused the board leaves the TAP alone: trst_n high from
  // power-up and tck low throughout. trst_n has no initial value, so that
  // it rises from unknown and no falling edge resets the TAP.
  bit tap_unused = 1'b0;

  initial begin
    tap_unused = $test$plusargs("tap_unused");
    trst_n = tap_unused;
  end

  always #(CLK_HALF_NS) clk = ~clk;
  always #(SMP_HALF_NS) smp_clk = ~smp_clk;
  always #(TCK_HALF_NS) begin
    if (!tap_unused) tck = ~tck;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  int  cycle = -RESET_CYCLES;
  bit  released = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n    = 1'b1;
    trst_n   = 1'b1;
    released = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // TAP: IDCODE through Shift-DR, so that tdo is enabled
  // ---------------------------------------------------------------------------
  logic [31:0] idcode_read;
  bit          tap_done = 1'b0;

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  initial begin
    logic unused;
    wait (released);
    if (tap_unused) begin
      tap_done = 1'b1;
    end else begin
      repeat (5) tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 31, 1'b0, idcode_read[i]);
      end
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_done = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Outputs are sampled at every falling clk edge and every rising tck edge.
  // The last cycle with an unknown output gives the settling figure.
  int  last_unknown = -RESET_CYCLES;
  int  late_unknown = 0;
  bit  tdo_enabled = 1'b0;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(host_valid)) names = {names, " host_valid"};
    if ($isunknown(host_clk))   names = {names, " host_clk"};
    if ($isunknown(irq))        names = {names, " irq"};
    if ($isunknown(tdo_en))     names = {names, " tdo_en"};
    if (tdo_en === 1'b1 && $isunknown(tdo)) names = {names, " tdo"};
    return names;
  endfunction

  always @(negedge clk or posedge tck) begin
    string names;
    names = unknown_outputs();
    if (tdo_en === 1'b1) begin
      tdo_enabled = 1'b1;
    end
    if (names != "") begin
      last_unknown = cycle;
      if (released && cycle >= SETTLE_CYCLES) begin
        late_unknown++;
        if (late_unknown <= 10) begin
          $display("output unknown at cycle %0d after release:%s", cycle, names);
        end
      end
    end
  end

  initial begin
    int faults;
    wait (released);
    wait (cycle >= CHECKED_CYCLES && tap_done);

    // Without trst_n the outcome is reported, and the run ends normally
    if (tap_unused) begin
      $display("reset with the TAP unused (trst_n high, tck low): %0d unknown samples from cycle %0d to %0d after release",
               late_unknown, SETTLE_CYCLES, cycle);
      $display("reset with the TAP unused: unknown at the end:%s%s", unknown_outputs(),
               $isunknown(host_data) ? " host_data" : "");
      if (late_unknown != 0) begin
        $display("reset with the TAP unused: outcome UNKNOWN OUTPUTS, so trst_n must be held low from power-up");
      end else begin
        $display("reset with the TAP unused: outcome every control output known");
      end
      $finish;
    end

    faults = late_unknown;
    $display("reset check from cycle %0d to %0d after release, %0d unknown samples", SETTLE_CYCLES, cycle,
             late_unknown);
    if (!tdo_enabled) begin
      $display("tdo was never enabled, so its value went unchecked");
      faults++;
    end
    if (idcode_read !== IDCODE) begin
      $display("tdo read IDCODE %h, expected %h", idcode_read, IDCODE);
      faults++;
    end
    // Outputs that were already known while reset was held count as 0.
    $display("FIGURE reset_known_cycles %0d", (last_unknown + 1 > 0) ? last_unknown + 1 : 0);
    if (faults != 0) begin
      $fatal(1, "reset_known: %0d faults", faults);
    end
    $display("reset_known: every control output known within %0d core clock cycles of release", SETTLE_CYCLES);
    $finish;
  end

endmodule
