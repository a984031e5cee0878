// ============================================================================
// boundary_cells_tb.sv
// Boundary-scan input, output and clock cells
// ============================================================================

`timescale 1ns / 1ps

module boundary_cells_tb;

  localparam realtime TCK_HALF  = 25.0;
  localparam realtime CORE_HALF = 4.3;
  localparam realtime CORE_START = 0.37;
  localparam int      CYCLES    = 2000;

  // ---------------------------------------------------------------------------
  // Clocks and controls
  // ---------------------------------------------------------------------------
  logic tck = 1'b0;
  logic capture = 1'b0;
  logic shift = 1'b0;
  logic update = 1'b0;
  logic drive = 1'b0;

  logic input_pin = 1'b0;
  logic input_scan_in = 1'b0;
  logic input_scan_out;

  logic output_core = 1'b0;
  logic output_scan_in = 1'b0;
  logic output_scan_out;
  logic output_pin;

  logic clock_core = 1'b0;
  logic clock_scan_in = 1'b0;
  logic clock_scan_out;
  logic clock_pin;

  bit clock_running = 1'b0;

  always #(TCK_HALF) tck = !tck;

  // The clock cell's core side runs as a clock in the second half of the
  // test. Its edges fall 0.37 ns off the whole nanosecond, where nothing is
  // sampled, so no check races them.
  initial begin
    #(CORE_START);
    forever begin
      #(CORE_HALF);
      if (clock_running) clock_core = !clock_core;
    end
  end

  // ---------------------------------------------------------------------------
  // Cells
  // ---------------------------------------------------------------------------
  boundary_input_cell u_input (
    .tck      (tck),
    .capture  (capture),
    .shift    (shift),
    .pin      (input_pin),
    .scan_in  (input_scan_in),
    .scan_out (input_scan_out)
  );

  boundary_output_cell u_output (
    .tck      (tck),
    .capture  (capture),
    .shift    (shift),
    .update   (update),
    .drive    (drive),
    .core     (output_core),
    .scan_in  (output_scan_in),
    .scan_out (output_scan_out),
    .pin      (output_pin)
  );

  boundary_clock_cell u_clock (
    .tck      (tck),
    .capture  (capture),
    .shift    (shift),
    .update   (update),
    .drive    (drive),
    .core     (clock_core),
    .scan_in  (clock_scan_in),
    .scan_out (clock_scan_out),
    .pin      (clock_pin)
  );

  // ---------------------------------------------------------------------------
  // Reference stages
  // ---------------------------------------------------------------------------
  // Capture and update stages start unknown, as the cells have no reset.
  logic input_capture  = 1'bx;
  logic output_capture = 1'bx;
  logic output_update  = 1'bx;
  logic clock_capture  = 1'bx;
  logic clock_update   = 1'bx;

  int errors = 0;
  int checks = 0;

  function automatic void check(string what, logic seen, logic expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0.1f ns: %s is %b, expected %b", $realtime, what, seen, expected);
      end
    end
  endfunction

  function automatic void check_pins(string when);
    check({"input scan_out ", when}, input_scan_out, input_capture);
    check({"output scan_out ", when}, output_scan_out, output_capture);
    check({"clock scan_out ", when}, clock_scan_out, clock_capture);
    check({"output pin ", when}, output_pin, drive ? output_update : output_core);
    check({"clock pin ", when}, clock_pin, drive ? clock_update : clock_core);
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus and checks
  // ---------------------------------------------------------------------------
  // Controls change 5 ns after the rising edge, as the TAP's decoded strobes
  // do, and the parallel and serial inputs change with them.
  int kind;
  int captures = 0;
  int shifts = 0;
  int updates = 0;
  int holds = 0;
  int update_edges_checked = 0;

  task automatic next_controls();
    kind = $urandom_range(0, 5);
    capture = kind == 0;
    shift = kind == 1 || kind == 2;
    update = kind == 3;
    if ($urandom_range(0, 7) == 0) drive = !drive;
    input_pin = $urandom_range(0, 1);
    input_scan_in = $urandom_range(0, 1);
    output_core = $urandom_range(0, 1);
    output_scan_in = $urandom_range(0, 1);
    clock_scan_in = $urandom_range(0, 1);
  endtask

  initial begin
    logic pin_before;

    @(posedge tck);
    #5;

    // Three shifts make every capture stage known before the random run
    shift = 1'b1;
    repeat (3) begin
      input_scan_in = $urandom_range(0, 1);
      output_scan_in = $urandom_range(0, 1);
      clock_scan_in = $urandom_range(0, 1);
      @(posedge tck);
      input_capture = input_scan_in;
      output_capture = output_scan_in;
      clock_capture = clock_scan_in;
      #5;
    end
    shift = 1'b0;

    // Update stages: loaded on the falling edge in the update strobe
    update = 1'b1;
    @(negedge tck);
    output_update = output_capture;
    clock_update = clock_capture;
    #1;
    drive = 1'b1;
    #1;
    check_pins("after the first update");
    @(posedge tck);
    #5;
    update = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      next_controls();
      clock_running = cycle >= CYCLES / 2 && cycle % 4 != 0;
      #1;
      check_pins("after the controls change");

      // falling edge: update, and nothing else moves
      #(TCK_HALF - 7);
      check_pins("before the falling edge");
      pin_before = output_pin;
      @(negedge tck);
      if (update) begin
        output_update = output_capture;
        clock_update = clock_capture;
        updates++;
      end
      #1;
      check_pins("after the falling edge");
      if (update && drive && pin_before !== output_update) update_edges_checked++;

      // rising edge: capture and shift
      #(TCK_HALF - 2);
      check_pins("before the rising edge");
      @(posedge tck);
      if (capture) begin
        input_capture = input_pin;
        output_capture = output_core;
        clock_capture = clock_core;
        captures++;
      end else if (shift) begin
        input_capture = input_scan_in;
        output_capture = output_scan_in;
        clock_capture = clock_scan_in;
        shifts++;
      end else begin
        holds++;
      end
      #1;
      check_pins("after the rising edge");
      #4;
    end

    $display("boundary cells: %0d cycles, %0d captures, %0d shifts, %0d updates, %0d holds, %0d checks",
             CYCLES, captures, shifts, updates, holds, checks);
    $display("boundary cells: %0d updates seen to change a driven pin at the falling edge", update_edges_checked);
    if (update_edges_checked == 0) begin
      errors++;
      $display("ERROR no update changed a driven pin, so the update edge went unchecked");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
