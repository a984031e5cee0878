// ============================================================================
// tap_mbist_tb.sv
// TAP and memory BIST on the twelve wrapped macros
// ============================================================================

`timescale 1ns / 1ps

module tap_mbist_tb;
  import demod_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam realtime CLK_HALF    = 4.3475;
  localparam realtime TCK_HALF    = 25.0;
  localparam realtime TCK_START   = 7.3;
  localparam int      GROUP_OPS   = 10240;
  localparam int      CYCLE_LIMIT = 50000;
  localparam int      SETTLE_MIN  = 8;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_UNUSED       = 4'b0110;

  localparam logic [11:0] STUCK_FAIL  = 12'h020;
  localparam logic [11:0] SINGLE_FAIL = 12'h200;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk;
  logic tck;
  logic rst_n;
  logic trst_n;
  logic tms;
  logic tdi;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    tck = 1'b0;
    #(TCK_START);
    forever #(TCK_HALF) tck = !tck;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        tdo;
  logic        tdo_en;
  logic        bist_req;
  logic        bist_ack;
  logic        bist_running;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic        bist_active;
  logic [11:0] collar_fail;
  mbist_bus_t  bus [BIST_GROUPS];

  tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .tap_rst_n    (trst_n),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_active  (bist_active),
    .bist_bus_0   (bus[0]),
    .bist_bus_1   (bus[1]),
    .bist_bus_2   (bus[2]),
    .collar_fail  (collar_fail)
  );

  // ---------------------------------------------------------------------------
  // Sample buffers on buses 0 and 1
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < CHANNELS; i++) begin : gen_sample
    logic [63:0] dout;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;

    sram_512x64 u_sram (
      .clk       (clk),
      .test_mode (1'b0),
      .scan_en   (1'b0),
      .men       (1'b0),
      .wen       (1'b0),
      .addr      (9'd0),
      .din       (64'd0),
      .dout      (dout),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    mbist_collar #(
      .DATA_BITS (64),
      .ADDR_BITS (9),
      .DEPTH     (512)
    ) u_collar (
      .clk       (clk),
      .bus       (bus[i / 4]),
      .dout      (dout),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .fail      (collar_fail[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Transform pair on bus 2
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 2; i++) begin : gen_transform
    logic [63:0] dout;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;

    sram_512x64 u_sram (
      .clk       (clk),
      .test_mode (1'b0),
      .scan_en   (1'b0),
      .men       (1'b0),
      .wen       (1'b0),
      .addr      (9'd0),
      .din       (64'd0),
      .dout      (dout),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    mbist_collar #(
      .DATA_BITS (64),
      .ADDR_BITS (9),
      .DEPTH     (512)
    ) u_collar (
      .clk       (clk),
      .bus       (bus[2]),
      .dout      (dout),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .fail      (collar_fail[8 + i])
    );
  end

  // ---------------------------------------------------------------------------
  // Context memory on bus 2
  // ---------------------------------------------------------------------------
  logic [63:0] context_dout;
  logic        context_bist_en;
  logic        context_bist_men;
  logic        context_bist_wen;
  logic [5:0]  context_bist_addr;
  logic [63:0] context_bist_din;

  sram_64x64 u_context_sram (
    .clk       (clk),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .men       (1'b0),
    .wen       (1'b0),
    .addr      (6'd0),
    .din       (64'd0),
    .dout      (context_dout),
    .bist_en   (context_bist_en),
    .bist_men  (context_bist_men),
    .bist_wen  (context_bist_wen),
    .bist_addr (context_bist_addr),
    .bist_din  (context_bist_din)
  );

  mbist_collar #(
    .DATA_BITS (64),
    .ADDR_BITS (6),
    .DEPTH     (64)
  ) u_context_collar (
    .clk       (clk),
    .bus       (bus[2]),
    .dout      (context_dout),
    .bist_en   (context_bist_en),
    .bist_men  (context_bist_men),
    .bist_wen  (context_bist_wen),
    .bist_addr (context_bist_addr),
    .bist_din  (context_bist_din),
    .fail      (collar_fail[10])
  );

  // ---------------------------------------------------------------------------
  // Soft-value memory on bus 2
  // ---------------------------------------------------------------------------
  logic [31:0] soft_dout;
  logic        soft_bist_en;
  logic        soft_bist_men;
  logic        soft_bist_wen;
  logic [7:0]  soft_bist_addr;
  logic [31:0] soft_bist_din;

  sram_256x32 u_soft_sram (
    .clk       (clk),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .men       (1'b0),
    .wen       (1'b0),
    .addr      (8'd0),
    .din       (32'd0),
    .dout      (soft_dout),
    .bist_en   (soft_bist_en),
    .bist_men  (soft_bist_men),
    .bist_wen  (soft_bist_wen),
    .bist_addr (soft_bist_addr),
    .bist_din  (soft_bist_din)
  );

  mbist_collar #(
    .DATA_BITS (32),
    .ADDR_BITS (8),
    .DEPTH     (256)
  ) u_soft_collar (
    .clk       (clk),
    .bus       (bus[2]),
    .dout      (soft_dout),
    .bist_en   (soft_bist_en),
    .bist_men  (soft_bist_men),
    .bist_wen  (soft_bist_wen),
    .bist_addr (soft_bist_addr),
    .bist_din  (soft_bist_din),
    .fail      (collar_fail[11])
  );

  // ---------------------------------------------------------------------------
  // Error count
  // ---------------------------------------------------------------------------
  int errors = 0;

  task automatic fail_check(input string message);
    errors++;
    $display("UNIT FAIL at %0t ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // March C- reference
  // ---------------------------------------------------------------------------
  // Operation index of a group, 0 to 10239, to the write flag, the address and
  // the {background, value} that is written or expected
  function automatic void march_op(input int index, output logic write, output int address,
                                   output logic [1:0] data);
    int  step;
    int  element;
    int  offset;
    logic value;

    step  = index % (GROUP_OPS / 2);
    write = 1'b0;
    value = 1'b0;
    if (step < 512) begin
      write   = 1'b1;
      address = step;
    end else if (step < 4608) begin
      element = 1 + (step - 512) / 1024;
      offset  = (step - 512) % 1024;
      write   = offset[0];
      address = (element >= 3) ? 511 - offset / 2 : offset / 2;
      value   = (element == 2 || element == 4) ^ write;
    end else begin
      address = step - 4608;
    end
    data = {logic'(index >= GROUP_OPS / 2), value};
  endfunction

  // ---------------------------------------------------------------------------
  // Bus monitors
  // ---------------------------------------------------------------------------
  // Each bus is held to the reference operation by operation, the compare
  // strobe must trail every read by exactly two cycles, and BIST_EN may
  // change only with MEN low in the cycles on both sides.
  int op_count [BIST_GROUPS];
  int clear_count;
  int run_cycles;
  int last_run_cycles;
  int runs_ended;

  for (genvar g = 0; g < BIST_GROUPS; g++) begin : gen_monitor
    logic       last_en;
    logic       last_men;
    logic [1:0] read_pipe;
    logic [1:0] data_pipe [2];

    always @(posedge clk) begin
      logic       write;
      int         address;
      logic [1:0] data;

      if (!rst_n || !bist_running) begin
        op_count[g] <= 0;
      end
      if (!rst_n) begin
        read_pipe <= '0;
      end

      if (rst_n) begin
        if (bus[g].en != last_en && (last_men || bus[g].men)) begin
          fail_check($sformatf("bus %0d: BIST_EN changed next to an access", g));
        end
        if (bus[g].men && !bus[g].en) begin
          fail_check($sformatf("bus %0d: access with BIST_EN low", g));
        end
        if (bus[g].en && !last_en && run_cycles < SETTLE_MIN) begin
          fail_check($sformatf("bus %0d: BIST_EN %0d cycles after bist_active", g, run_cycles));
        end

        if (bus[g].men) begin
          march_op(op_count[g], write, address, data);
          if (op_count[g] >= GROUP_OPS) begin
            fail_check($sformatf("bus %0d: more than %0d operations", g, GROUP_OPS));
          end else if (bus[g].wen != write || int'(bus[g].addr) != address
                       || (write && bus[g].pattern != data)) begin
            fail_check($sformatf("bus %0d: operation %0d is %0b %0b at %0d, expected %0b %0b at %0d",
                                 g, op_count[g], bus[g].wen, bus[g].pattern, bus[g].addr,
                                 write, data, address));
          end
          op_count[g] <= op_count[g] + 1;
        end

        if (bus[g].compare != read_pipe[1]) begin
          fail_check($sformatf("bus %0d: compare strobe off its read", g));
        end else if (read_pipe[1] && bus[g].expected != data_pipe[1]) begin
          fail_check($sformatf("bus %0d: expected %0b, reference %0b", g, bus[g].expected,
                               data_pipe[1]));
        end

        read_pipe    <= {read_pipe[0], bus[g].men && !bus[g].wen};
        data_pipe[1] <= data_pipe[0];
        data_pipe[0] <= data;
      end

      last_en  <= bus[g].en;
      last_men <= bus[g].men;
    end
  end

  // Group exclusivity and collar clear
  always @(posedge clk) begin
    if (!rst_n || !bist_running) begin
      clear_count <= 0;
    end else begin
      if (int'(bus[0].en) + int'(bus[1].en) + int'(bus[2].en) > 1) begin
        fail_check("two groups enabled at once");
      end
      if (bus[0].clear) begin
        if (bus[0].en || bus[1].en || bus[2].en || !bus[1].clear || !bus[2].clear) begin
          fail_check("collar clear not on every bus ahead of the groups");
        end
        clear_count <= clear_count + 1;
      end
    end
    if (bist_active != bist_running) begin
      fail_check("bist_active differs from bist_running");
    end
  end

  // ---------------------------------------------------------------------------
  // Run length
  // ---------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_cycles <= 0;
    end else if (bist_running) begin
      run_cycles <= run_cycles + 1;
    end else if (run_cycles != 0) begin
      last_run_cycles <= run_cycles;
      runs_ended      <= runs_ended + 1;
      run_cycles      <= 0;
      for (int g = 0; g < BIST_GROUPS; g++) begin
        if (op_count[g] != GROUP_OPS) begin
          fail_check($sformatf("bus %0d ran %0d operations", g, op_count[g]));
        end
      end
      if (clear_count != 1) begin
        fail_check($sformatf("%0d collar clears in the run", clear_count));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // TDO edge
  // ---------------------------------------------------------------------------
  always @(tdo, tdo_en) begin
    if (trst_n && tck !== 1'b0) begin
      fail_check("TDO changed away from a falling TCK edge");
    end
  end

  // ---------------------------------------------------------------------------
  // TAP driver
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge, and TDO is taken on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, input logic shifting,
                          output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (tdo_en !== shifting) begin
      fail_check($sformatf("tdo_en %b, expected %b", tdo_en, shifting));
    end
  endtask

  task automatic tap_move(input logic tms_value);
    logic unused;
    tap_step(tms_value, 1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Start and end in Run-Test/Idle
  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], 1'b1, captured[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic dr_scan(input logic [31:0] data, input int length, output logic [31:0] captured);
    captured = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], 1'b1, captured[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    ir_scan(instruction, captured);
    if (captured !== 4'b0001) begin
      fail_check($sformatf("IR captured %b", captured));
    end
  endtask

  task automatic check_idcode(input string when);
    logic [31:0] captured;
    dr_scan(32'h0, 32, captured);
    if (captured !== 32'h3A1D_0001) begin
      fail_check($sformatf("IDCODE %h %s", captured, when));
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] captured;
    load_ir(IR_MBIST_STATUS);
    dr_scan(32'h0, 16, captured);
    status = captured[15:0];
  endtask

  task automatic start_bist();
    logic [31:0] captured;
    load_ir(IR_MBIST_CTRL);
    dr_scan(32'h1, 1, captured);
  endtask

  // Polls until done, checking the running view on every read
  task automatic wait_done(output logic [15:0] status);
    int polls;
    polls = 0;
    read_status(status);
    while (!status[12]) begin
      if (status !== 16'h2000 && status !== 16'h0000) begin
        fail_check($sformatf("status %h during the run", status));
      end
      polls++;
      repeat (200) @(posedge tck);
      read_status(status);
    end
    if (polls == 0) begin
      fail_check("run ended before the first poll");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fault injection
  // ---------------------------------------------------------------------------
  // A stuck DOUT bit on sample buffer 5 for the first run. For the second, one
  // bit of the pong buffer is wrong only on the last read of the run, so it is
  // caught only if compare lines up with that read and the run waits for it.
  int  bus2_reads;
  logic single_fault_armed = 1'b0;

  always @(posedge clk) begin
    if (!bist_running) begin
      bus2_reads <= 0;
    end else if (bus[2].men && !bus[2].wen) begin
      bus2_reads <= bus2_reads + 1;
      // The last read expects the alternating background, which has bit 40 set.
      if (single_fault_armed && bus2_reads == GROUP_OPS / 2 - 1) begin
        fork
          begin
            #1;
            force gen_transform[1].u_sram.macro_dout[40] = 1'b0;
            @(posedge clk);
            #1;
            release gen_transform[1].u_sram.macro_dout[40];
          end
        join_none
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    #3ms;
    fail_check("watchdog");
    $fatal(1, "UNIT FAIL");
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] captured;
    logic [15:0] status;
    logic [7:0]  pattern;
    int          first_run_cycles;

    // Reset release, then TAP access in the first cycle after trst_n
    rst_n  = 1'b0;
    trst_n = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;
    #40;
    rst_n = 1'b1;
    @(posedge tck);
    #3;
    trst_n = 1'b1;
    tap_move(1'b0);
    check_idcode("after trst_n");

    // IR capture and BYPASS
    load_ir(IR_BYPASS);
    pattern = 8'b1011_0011;
    dr_scan({24'h0, pattern}, 9, captured);
    if (captured[8:0] !== {pattern, 1'b0}) begin
      fail_check($sformatf("BYPASS returned %b", captured[8:0]));
    end
    load_ir(IR_UNUSED);
    dr_scan({24'h0, pattern}, 9, captured);
    if (captured[8:0] !== {pattern, 1'b0}) begin
      fail_check($sformatf("unused code returned %b", captured[8:0]));
    end

    load_ir(IR_IDCODE);
    check_idcode("as instruction");

    // Reset through TMS
    load_ir(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode("after five TMS high");

    // Idle status
    read_status(status);
    if (status !== 16'h0000) begin
      fail_check($sformatf("status %h before any run", status));
    end
    load_ir(IR_MBIST_CTRL);
    dr_scan(32'h0, 1, captured);
    if (captured[0] !== 1'b0 || bist_req) begin
      fail_check("MBIST_CTRL with 0 started a run");
    end

    // First run: stuck bit on sample buffer 5
    force gen_sample[5].u_sram.macro_dout[17] = 1'b1;
    start_bist();
    wait (bist_running);
    repeat (100) @(posedge tck);

    read_status(status);
    if (status !== 16'h2000) begin
      fail_check($sformatf("status %h while running", status));
    end
    load_ir(IR_MBIST_CTRL);
    dr_scan(32'h1, 1, captured);
    if (captured[0] !== 1'b1) begin
      fail_check("MBIST_CTRL did not capture running");
    end
    if (bist_req || bist_ack) begin
      fail_check("handshake still up during the run");
    end

    // trst_n during the run
    @(negedge tck);
    trst_n = 1'b0;
    #20;
    trst_n = 1'b1;
    tap_move(1'b0);
    check_idcode("after trst_n during the run");
    if (!bist_running) begin
      fail_check("trst_n stopped the run");
    end

    wait_done(status);
    if (status !== {4'b0001, STUCK_FAIL}) begin
      fail_check($sformatf("status %h after the first run, expected %h", status,
                           {4'b0001, STUCK_FAIL}));
    end
    first_run_cycles = last_run_cycles;
    $display("BIST run: %0d core clock cycles", first_run_cycles);
    if (first_run_cycles >= CYCLE_LIMIT) begin
      fail_check($sformatf("run took %0d cycles", first_run_cycles));
    end
    if (runs_ended != 1) begin
      fail_check($sformatf("%0d runs ended, expected one", runs_ended));
    end
    release gen_sample[5].u_sram.macro_dout[17];

    // Done and fail hold until the next start
    repeat (50) @(posedge tck);
    read_status(status);
    if (status !== {4'b0001, STUCK_FAIL}) begin
      fail_check($sformatf("status %h later", status));
    end

    // Chip reset during a run, with a start held across its release. The
    // status read also shows that the last run's fail bits are hidden.
    start_bist();
    wait (bist_running);
    repeat (100) @(posedge tck);
    read_status(status);
    if (status !== 16'h2000) begin
      fail_check($sformatf("status %h while running after a failed run", status));
    end
    rst_n = 1'b0;
    @(posedge clk);
    if (bist_running || bist_done || bist_active || bist_fail != 12'h000 || bus[0].en) begin
      fail_check("chip reset did not end the run");
    end
    start_bist();
    read_status(status);
    if (status !== 16'h0000) begin
      fail_check($sformatf("status %h in chip reset", status));
    end
    if (!bist_req) begin
      fail_check("request not held while the sequencer is in reset");
    end
    single_fault_armed = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Second run: one wrong bit on the last read of the pong buffer
    wait_done(status);
    if (status !== {4'b0001, SINGLE_FAIL}) begin
      fail_check($sformatf("status %h after the second run, expected %h", status,
                           {4'b0001, SINGLE_FAIL}));
    end
    if (last_run_cycles != first_run_cycles) begin
      fail_check($sformatf("second run took %0d cycles", last_run_cycles));
    end
    if (bist_req || bist_ack) begin
      fail_check("handshake still up after the run");
    end

    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
