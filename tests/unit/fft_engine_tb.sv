// ============================================================================
// fft_engine_tb.sv
// Unit testbench for the transform engine
// ============================================================================

module fft_engine_tb;
  import demod_pkg::*;

  localparam real PI              = 3.14159265358979323846;
  localparam real HALF_PERIOD_NS  = 4.3475;
  localparam int  FILL_MAX        = 32;
  localparam int  SF10_BUDGET     = 5760;
  localparam int  DRAIN_MAX       = 16;
  localparam int  SLOW_SPACING    = 1100;
  localparam int  WATCHDOG_CYCLES = 400000;

  typedef struct packed {
    logic [4:0]   context_id;
    logic [3:0]   sf;
    logic [9:0]   peak_bin;
    logic [16:0]  peak_mag;
    logic [26:0]  mag_sum;
    logic [169:0] max0;
    logic [169:0] max1;
  } result_t;

  typedef struct packed {
    result_t     expected;
    logic [31:0] start_cycle;
    logic [31:0] ready_cycle;
    logic        ready_seen;
    logic        alone;
    logic        overlapped;
    logic        slow;
  } window_t;

  // ---------------------------------------------------------------------------
  // Clock, reset and DUT
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         win_start = 1'b0;
  logic [4:0]   win_context = '0;
  logic [3:0]   win_sf = '0;
  logic         load_ready;
  logic         load_valid = 1'b0;
  logic [8:0]   load_addr = '0;
  logic [63:0]  load_data = '0;
  logic         load_last = 1'b0;
  logic         res_valid;
  logic [4:0]   res_context;
  logic [3:0]   res_sf;
  logic [9:0]   res_peak_bin;
  logic [16:0]  res_peak_mag;
  logic [26:0]  res_mag_sum;
  logic [169:0] res_max0;
  logic [169:0] res_max1;
  logic [15:0]  res_cycles;
  logic         busy;
  mbist_bus_t   bist_bus = '0;
  logic [1:0]   bist_fail;

  always #(HALF_PERIOD_NS) clk = ~clk;

  fft_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .win_start    (win_start),
    .win_context  (win_context),
    .win_sf       (win_sf),
    .load_ready   (load_ready),
    .load_valid   (load_valid),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .load_last    (load_last),
    .res_valid    (res_valid),
    .res_context  (res_context),
    .res_sf       (res_sf),
    .res_peak_bin (res_peak_bin),
    .res_peak_mag (res_peak_mag),
    .res_mag_sum  (res_mag_sum),
    .res_max0     (res_max0),
    .res_max1     (res_max1),
    .res_cycles   (res_cycles),
    .busy         (busy),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------
  int cos_table [257];
  int window_re [1024];
  int window_im [1024];

  initial begin
    for (int m = 0; m <= 256; m++) begin
      cos_table[m] = int'(16384.0 * $cos(2.0 * PI * real'(m) / 1024.0));
    end
  end

  function automatic int wrap16(input longint value);
    logic signed [15:0] low;
    low = value[15:0];
    return int'(low);
  endfunction

  function automatic int bit_reverse(input int value, input int sf);
    int result = 0;
    for (int t = 0; t < sf; t++) begin
      if (value[t]) begin
        result = result | (1 << (sf - 1 - t));
      end
    end
    return result;
  endfunction

  function automatic int gray_inverse(input int bin, input int sf);
    int result = 0;
    for (int b = 0; b < sf; b++) begin
      int parity = 0;
      for (int j = b; j < sf; j++) begin
        parity = parity ^ ((bin >> j) & 1);
      end
      result = result | (parity << b);
    end
    return result;
  endfunction

  function automatic int absolute(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic result_t model_window(input int sf, input int context_id);
    int      n;
    int      x_re [1024];
    int      x_im [1024];
    int      y_re [1024];
    int      y_im [1024];
    int      mag  [1024];
    int      max0 [10];
    int      max1 [10];
    int      peak;
    int      peak_bin;
    longint  sum;
    result_t result;

    n = 1 << sf;
    x_re = window_re;
    x_im = window_im;

    // Passes
    for (int s = 0; s < sf; s++) begin
      for (int i = 0; i < n / 2; i++) begin
        int u_re;
        int u_im;
        int v_re;
        int v_im;
        int k;
        int m;
        int wr;
        int wi;
        u_re = x_re[i] + x_re[i + n / 2];
        u_im = x_im[i] + x_im[i + n / 2];
        v_re = x_re[i] - x_re[i + n / 2];
        v_im = x_im[i] - x_im[i + n / 2];
        k = (i >> s) << s;
        m = k * 1024 / n;
        if (m <= 256) begin
          wr = cos_table[m];
          wi = -cos_table[256 - m];
        end else begin
          wr = -cos_table[512 - m];
          wi = -cos_table[m - 256];
        end
        y_re[2 * i]     = wrap16((longint'(u_re) + 1) >>> 1);
        y_im[2 * i]     = wrap16((longint'(u_im) + 1) >>> 1);
        y_re[2 * i + 1] = wrap16((longint'(v_re) * wr - longint'(v_im) * wi + 16384) >>> 15);
        y_im[2 * i + 1] = wrap16((longint'(v_re) * wi + longint'(v_im) * wr + 16384) >>> 15);
      end
      x_re = y_re;
      x_im = y_im;
    end

    // Magnitudes by bin
    for (int p = 0; p < n; p++) begin
      int a;
      int b;
      a = absolute(x_re[p]);
      b = absolute(x_im[p]);
      mag[bit_reverse(p, sf)] = (a > b) ? (a + (b >> 1)) : (b + (a >> 1));
    end

    // Peak, sum and bit maxima
    peak     = -1;
    peak_bin = 0;
    sum      = 0;
    for (int b = 0; b < 10; b++) begin
      max0[b] = 0;
      max1[b] = 0;
    end
    for (int bin = 0; bin < n; bin++) begin
      int w;
      if (mag[bin] > peak) begin
        peak     = mag[bin];
        peak_bin = bin;
      end
      sum = sum + longint'(mag[bin]);
      w = gray_inverse(bin, sf);
      for (int b = 0; b < sf; b++) begin
        if (w[b] && (mag[bin] > max1[b])) begin
          max1[b] = mag[bin];
        end
        if (!w[b] && (mag[bin] > max0[b])) begin
          max0[b] = mag[bin];
        end
      end
    end

    result            = '0;
    result.context_id = 5'(context_id);
    result.sf         = 4'(sf);
    result.peak_bin   = 10'(peak_bin);
    result.peak_mag   = 17'(peak);
    result.mag_sum    = 27'(sum);
    for (int b = 0; b < sf; b++) begin
      result.max0[17 * b +: 17] = 17'(max0[b]);
      result.max1[17 * b +: 17] = 17'(max1[b]);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------
  int      errors = 0;
  int      cycle = 0;
  int      held = 0;
  int      overlaps = 0;
  int      results = 0;
  bit      loading = 1'b0;
  bit      accepted_last = 1'b0;
  bit      stray = 1'b0;
  window_t pending [$];
  int      last_result_cycle = 0;
  int      last_result_sf = 0;
  result_t shown;
  logic [15:0] shown_cycles;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------
  // Samples at the rising edge, before the DUT registers update, so every check
  // sees the values of the cycle that ends there.
  always @(posedge clk) begin
    if (!rst_n) begin
      held          = 0;
      loading       = 1'b0;
      accepted_last = 1'b0;
      pending.delete();
      shown         = '0;
      shown_cycles  = '0;
    end else begin
      // Busy
      if (busy !== (held > 0)) begin
        fail($sformatf("busy %b with %0d windows held", busy, held));
      end

      // Load ready
      if (accepted_last && load_ready) begin
        fail("load_ready high in the cycle after win_start");
      end
      if (loading && load_ready) begin
        fail("load_ready high while a window is loading");
      end
      if (load_ready) begin
        int youngest;
        youngest = pending.size() - (win_start ? 2 : 1);
        if ((youngest >= 0) && !pending[youngest].ready_seen) begin
          pending[youngest].ready_seen  = 1'b1;
          pending[youngest].ready_cycle = 32'(cycle);
        end
      end
      if (win_start && !load_ready && !stray) begin
        fail("testbench granted while load_ready was low");
      end

      // Results
      if (res_valid) begin
        check_result();
      end else if ((res_context !== shown.context_id) || (res_sf !== shown.sf) ||
                   (res_peak_bin !== shown.peak_bin) || (res_peak_mag !== shown.peak_mag) ||
                   (res_mag_sum !== shown.mag_sum) || (res_max0 !== shown.max0) ||
                   (res_max1 !== shown.max1) || (res_cycles !== shown_cycles)) begin
        fail("result fields changed without res_valid");
      end

      // Bookkeeping
      accepted_last = win_start && !stray;
      if (win_start && !stray) begin
        if (held > 0) begin
          overlaps++;
        end
        held++;
        loading = 1'b1;
      end
      if (load_valid && load_last) begin
        loading = 1'b0;
      end
      if (res_valid) begin
        held--;
      end
    end
    cycle++;
  end

  task automatic check_result();
    window_t window;
    result_t actual;
    int      n;
    int      elapsed;
    int      engine_cost;
    string   note;

    if (pending.size() == 0) begin
      fail("res_valid with no window outstanding");
      return;
    end
    window = pending.pop_front();
    results++;

    actual.context_id = res_context;
    actual.sf         = res_sf;
    actual.peak_bin   = res_peak_bin;
    actual.peak_mag   = res_peak_mag;
    actual.mag_sum    = res_mag_sum;
    actual.max0       = res_max0;
    actual.max1       = res_max1;
    shown             = actual;
    shown_cycles      = res_cycles;

    // Fields against the model
    if (actual.context_id !== window.expected.context_id) begin
      fail($sformatf("res_context %0d, expected %0d", actual.context_id, window.expected.context_id));
    end
    if (actual.sf !== window.expected.sf) begin
      fail($sformatf("res_sf %0d, expected %0d", actual.sf, window.expected.sf));
    end
    if (actual.peak_bin !== window.expected.peak_bin) begin
      fail($sformatf("res_peak_bin %0d, expected %0d", actual.peak_bin, window.expected.peak_bin));
    end
    if (actual.peak_mag !== window.expected.peak_mag) begin
      fail($sformatf("res_peak_mag %0d, expected %0d", actual.peak_mag, window.expected.peak_mag));
    end
    if (actual.mag_sum !== window.expected.mag_sum) begin
      fail($sformatf("res_mag_sum %0d, expected %0d", actual.mag_sum, window.expected.mag_sum));
    end
    for (int b = 0; b < 10; b++) begin
      if (actual.max0[17 * b +: 17] !== window.expected.max0[17 * b +: 17]) begin
        fail($sformatf("res_max0[%0d] %0d, expected %0d", b, actual.max0[17 * b +: 17],
                       window.expected.max0[17 * b +: 17]));
      end
      if (actual.max1[17 * b +: 17] !== window.expected.max1[17 * b +: 17]) begin
        fail($sformatf("res_max1[%0d] %0d, expected %0d", b, actual.max1[17 * b +: 17],
                       window.expected.max1[17 * b +: 17]));
      end
    end

    // Cycle count
    n       = 1 << window.expected.sf;
    elapsed = cycle - int'(window.start_cycle);
    if (res_cycles !== 16'((elapsed > 65535) ? 65535 : elapsed)) begin
      fail($sformatf("res_cycles %0d, measured %0d", res_cycles, elapsed));
    end

    // Budgets
    engine_cost = int'(window.expected.sf) * n / 2 + 8 * int'(window.expected.sf) + 16;
    if (!window.slow) begin
      if ((window.expected.sf == 4'd10) && (elapsed > SF10_BUDGET)) begin
        fail($sformatf("SF10 window took %0d cycles", elapsed));
      end
      if (window.alone && (elapsed > FILL_MAX + n / 2 + engine_cost)) begin
        fail($sformatf("SF%0d window alone took %0d cycles", window.expected.sf, elapsed));
      end
      if (window.overlapped && (last_result_sf == int'(window.expected.sf)) &&
          (cycle - last_result_cycle > engine_cost)) begin
        fail($sformatf("SF%0d overlapped window cost %0d cycles, budget %0d", window.expected.sf,
                       cycle - last_result_cycle, engine_cost));
      end
    end
    if (window.ready_seen && (cycle - int'(window.ready_cycle) > n / 2 + 6 + DRAIN_MAX)) begin
      fail($sformatf("load_ready rose %0d cycles before the result", cycle - int'(window.ready_cycle)));
    end
    note = "";
    if (window.alone) begin
      note = ", idle engine at grant";
    end
    $display("result %0d: SF%0d, %0d cycles from win_start, %0d after the previous result%s", results,
             window.expected.sf, elapsed, cycle - last_result_cycle, note);
    last_result_cycle = cycle;
    last_result_sf    = int'(window.expected.sf);
  endtask

  // ---------------------------------------------------------------------------
  // Window driver
  // ---------------------------------------------------------------------------
  // Drives a window as the dechirp would: win_start, a fill delay, then one
  // word a cycle. A window that is not recorded is cut off after stop_after
  // words by the caller. A stray win_start, which the engine must ignore, is
  // sent with word stray_at.
  typedef enum int {POINTS_RANDOM, POINTS_ZERO, POINTS_FULL_SCALE} points_t;

  task automatic run_window(input int sf, input int grant_delay, input int fill, input int spacing,
                            input bit record, input int stop_after, input points_t points = POINTS_RANDOM,
                            input int stray_at = -1);
    int      n;
    int      context_id;
    window_t window;

    n          = 1 << sf;
    context_id = $urandom_range(31);
    for (int p = 0; p < n; p++) begin
      case (points)
        POINTS_ZERO: begin
          window_re[p] = 0;
          window_im[p] = 0;
        end
        POINTS_FULL_SCALE: begin
          window_re[p] = ($urandom_range(1) == 1) ? 16384 : -16384;
          window_im[p] = ($urandom_range(1) == 1) ? 16384 : -16384;
        end
        default: begin
          window_re[p] = $urandom_range(32768) - 16384;
          window_im[p] = $urandom_range(32768) - 16384;
        end
      endcase
    end

    while (!load_ready) begin
      @(negedge clk);
    end
    repeat (grant_delay) begin
      @(negedge clk);
    end

    window             = '0;
    window.expected    = model_window(sf, context_id);
    window.start_cycle = 32'(cycle);
    window.alone       = (held == 0);
    window.overlapped  = (held > 0);
    window.slow        = (spacing > 1);
    if (record) begin
      pending.push_back(window);
    end

    win_start   = 1'b1;
    win_context = 5'(context_id);
    win_sf      = 4'(sf);
    @(negedge clk);
    win_start = 1'b0;
    repeat (fill - 1) begin
      @(negedge clk);
    end

    for (int i = 0; i < n / 2; i++) begin
      if (i == stop_after) begin
        break;
      end
      load_valid = 1'b1;
      load_addr  = 9'(i);
      load_data  = {16'(window_im[i + n / 2]), 16'(window_re[i + n / 2]), 16'(window_im[i]), 16'(window_re[i])};
      load_last  = (i == n / 2 - 1);
      stray      = (i == stray_at);
      win_start  = stray;
      @(negedge clk);
      stray     = 1'b0;
      win_start = 1'b0;
      if (spacing > 1) begin
        load_valid = 1'b0;
        load_last  = 1'b0;
        repeat (spacing - 1) begin
          @(negedge clk);
        end
      end
    end
    load_valid = 1'b0;
    load_last  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // BIST bus
  // ---------------------------------------------------------------------------
  // One bus cycle. A read is compared two cycles after it, when its data is in
  // the wrapper's read register.
  task automatic bist_step(input logic men, input logic wen, input int addr, input logic [1:0] pattern,
                           input logic compare, input logic [1:0] expected, input logic clear);
    bist_bus.men      = men;
    bist_bus.wen      = wen;
    bist_bus.addr     = 9'(addr);
    bist_bus.pattern  = pattern;
    bist_bus.compare  = compare;
    bist_bus.expected = expected;
    bist_bus.clear    = clear;
    @(negedge clk);
  endtask

  task automatic bist_enter();
    bist_bus = '0;
    @(negedge clk);
    bist_bus.en = 1'b1;
    @(negedge clk);
    bist_step(1'b0, 1'b0, 0, 2'b00, 1'b0, 2'b00, 1'b1);
  endtask

  task automatic bist_leave();
    bist_step(1'b0, 1'b0, 0, 2'b00, 1'b0, 2'b00, 1'b0);
    bist_bus.en = 1'b0;
    @(negedge clk);
  endtask

  task automatic bist_read(input int addr, input logic [1:0] expected);
    bist_step(1'b1, 1'b0, addr, 2'b00, 1'b0, 2'b00, 1'b0);
    bist_step(1'b0, 1'b0, 0, 2'b00, 1'b0, 2'b00, 1'b0);
    bist_step(1'b0, 1'b0, 0, 2'b00, 1'b1, expected, 1'b0);
    bist_step(1'b0, 1'b0, 0, 2'b00, 1'b0, 2'b00, 1'b0);
  endtask

  task automatic check_fail(input logic [1:0] expected, input string step);
    if (bist_fail !== expected) begin
      fail($sformatf("bist_fail %b after %s, expected %b", bist_fail, step, expected));
    end
  endtask

  task automatic bist_test();
    int addresses [$] = '{0, 1, 2, 3, 64, 65, 66, 67};

    // Solid background written and read back through both collars
    bist_enter();
    check_fail(2'b00, "clear");
    foreach (addresses[i]) begin
      bist_step(1'b1, 1'b1, addresses[i], 2'b00, 1'b0, 2'b00, 1'b0);
    end
    foreach (addresses[i]) begin
      bist_read(addresses[i], 2'b00);
    end
    check_fail(2'b00, "matching reads");

    // Wrong expected data
    bist_read(2, 2'b01);
    check_fail(2'b11, "a corrupted compare");
    bist_step(1'b0, 1'b0, 0, 2'b00, 1'b0, 2'b00, 1'b1);
    check_fail(2'b00, "clear");
    bist_leave();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  int stream [$] = '{7, 7, 7, 7, 8, 8, 8, 9, 9, 9, 10, 10, 10, 7, 8, 9, 7, 10, 9, 8, 7, 7};

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Reset
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(negedge clk);
    if ((load_ready !== 1'b1) || (busy !== 1'b0) || (res_valid !== 1'b0)) begin
      fail("outputs not idle after reset");
    end

    // BIST through both collars
    bist_test();

    // Ping corrupted by a load cut off by reset
    // The engine is idle, so the load goes to ping. Reset lands before the
    // first pass can write pong.
    run_window(7, 0, 4, 1, 1'b0, 64);
    rst_n = 1'b0;
    bist_enter();
    bist_read(2, 2'b00);
    check_fail(2'b01, "reading a loaded ping word");
    bist_read(66, 2'b00);
    check_fail(2'b01, "reading an untouched pong word");
    bist_leave();

    // Pong corrupted by a second load, again cut off by reset
    // After an SF7 window from ping the free buffer is pong. The first window
    // is granted in the first cycle after reset.
    rst_n = 1'b1;
    run_window(7, 0, 3, 1, 1'b1, 64);
    run_window(10, 0, 3, 1, 1'b0, 100);
    if (pending.size() != 0) begin
      fail("SF7 window still outstanding at the second reset");
    end
    rst_n = 1'b0;
    bist_enter();
    bist_read(66, 2'b00);
    check_fail(2'b10, "reading a pong word from the cut-off load");
    bist_leave();
    @(negedge clk);
    rst_n = 1'b1;

    // Reset during a last pass
    // The window is dropped, and the windows after it must see none of its
    // state.
    run_window(8, 0, 6, 1, 1'b0, 128);
    while (!load_ready) begin
      @(negedge clk);
    end
    repeat (100) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    @(negedge clk);
    if ((load_ready !== 1'b1) || (busy !== 1'b0) || (res_valid !== 1'b0)) begin
      fail("outputs not idle in reset");
    end
    rst_n = 1'b1;

    // Back-to-back windows
    foreach (stream[i]) begin
      if (i == 10) begin
        run_window(stream[i], 2, FILL_MAX, 1, 1'b1, 512);
      end else begin
        run_window(stream[i], $urandom_range(2), 1 + $urandom_range(FILL_MAX - 1), 1, 1'b1, 512);
      end
    end

    // Equal magnitudes everywhere, so the lowest bin must win
    run_window(8, 1, 5, 1, 1'b1, 512, POINTS_ZERO);

    // Full-scale points of random sign
    run_window(10, 1, 8, 1, 1'b1, 512, POINTS_FULL_SCALE);
    run_window(7, 0, 2, 1, 1'b1, 512, POINTS_FULL_SCALE);

    // Slow load to saturate res_cycles, with a stray win_start during it
    run_window(7, 0, 1, SLOW_SPACING, 1'b1, 64, POINTS_RANDOM, 10);

    // Drain
    while (held > 0) begin
      @(negedge clk);
    end
    @(negedge clk);
    if ((load_ready !== 1'b1) || (busy !== 1'b0)) begin
      fail("engine not idle at the end");
    end

    // Load words with no window loading must be dropped
    load_valid = 1'b1;
    load_last  = 1'b1;
    @(negedge clk);
    load_valid = 1'b0;
    load_last  = 1'b0;
    repeat (DRAIN_MAX) begin
      @(negedge clk);
    end
    if ((load_ready !== 1'b1) || (busy !== 1'b0)) begin
      fail("engine not idle after a stray load word");
    end
    if (results != stream.size() + 5) begin
      fail($sformatf("%0d results, expected %0d", results, stream.size() + 5));
    end
    if (overlaps < 10) begin
      fail($sformatf("only %0d windows overlapped a running one", overlaps));
    end

    $display("%0d windows checked, %0d overlapped, %0d cycles", results, overlaps, cycle);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    $error("watchdog expired");
    $display("UNIT FAIL (watchdog)");
    $fatal(1);
  end

endmodule
