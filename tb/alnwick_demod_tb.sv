// ============================================================================
// alnwick_demod_tb.sv   Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module alnwick_demod_tb;

  import bench_log_pkg::*;
  import demod_case_pkg::*;

  typedef string string_queue_t[$];

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [7:0] ID              = 8'h00;
  localparam bit [7:0] CONTROL         = 8'h01;
  localparam bit [7:0] CHANNEL_ENABLE  = 8'h02;
  localparam bit [7:0] SF_ENABLE       = 8'h03;
  localparam bit [7:0] DETECT          = 8'h04;
  localparam bit [7:0] SYNC_WORD       = 8'h05;
  localparam bit [7:0] IRQ_ENABLE      = 8'h06;
  localparam bit [7:0] IRQ_STATUS      = 8'h07;
  localparam bit [7:0] FREQ_CORR       = 8'h08;
  localparam bit [7:0] LOST_SAMPLES    = 8'h10;
  localparam bit [7:0] LINK_ERRORS     = 8'h11;
  localparam bit [7:0] RECORDS_DROPPED = 8'h12;
  localparam bit [7:0] PACKETS_REFUSED = 8'h13;
  localparam bit [7:0] PACKETS_DONE    = 8'h14;
  localparam bit [7:0] CRC_ERRORS      = 8'h15;
  localparam bit [7:0] WINDOW_MAX      = 8'h16;
  localparam bit [7:0] ENGINE_BUSY     = 8'h17;
  localparam bit [7:0] TIMESTAMP       = 8'h18;
  localparam bit [7:0] ACTIVE          = 8'h19;
  localparam bit [7:0] SLOTS_BUSY      = 8'h1A;
  localparam bit [7:0] LAST_REGISTER   = 8'h1A;

  localparam bit [31:0] ID_VALUE       = 32'h414C_4E01;
  localparam bit [31:0] IDCODE_VALUE   = 32'h3A1D_0001;

  localparam bit [3:0]  IR_EXTEST       = 4'b0000;
  localparam bit [3:0]  IR_IDCODE       = 4'b0001;
  localparam bit [3:0]  IR_SAMPLE       = 4'b0010;
  localparam bit [3:0]  IR_CLAMP        = 4'b0011;
  localparam bit [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam bit [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0]  IR_BYPASS       = 4'b1111;

  localparam int  WINDOW_LIMIT         = 5800;
  localparam int  BIST_LIMIT           = 50000;
  localparam real READ_TIMEOUT_NS      = 200_000.0;

  function automatic bit [31:0] reset_value(bit [7:0] address);
    case (address)
      ID:             return ID_VALUE;
      CHANNEL_ENABLE: return 32'h0000_00FF;
      SF_ENABLE:      return 32'h0000_000F;
      DETECT:         return 32'h0000_0440;
      SYNC_WORD:      return 32'h0000_0034;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit [31:0] writable_bits(bit [7:0] address);
    if (address >= FREQ_CORR && address < FREQ_CORR + channels_built) return 32'h000F_FFFF;
    case (address)
      CONTROL:        return 32'h0000_0001;
      CHANNEL_ENABLE: return 32'h0000_00FF;
      SF_ENABLE:      return 32'h0000_000F;
      DETECT:         return 32'h0000_0FFF;
      SYNC_WORD:      return 32'h0000_00FF;
      IRQ_ENABLE:     return 32'h0000_003F;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------

  real     period_ns = 8.695;
  realtime clk_high_ns = 4.348;
  realtime clk_low_ns = 4.347;
  bit      clk_enable = 1;
  bit      smp_clk_enable = 1;
  event    clk_start;
  event    smp_clk_start;
  int      smp_clk_cycles = 0;

  logic       clk = 0;
  logic       rst_n = 1;
  logic       test_mode = 0;
  logic       scan_en = 0;
  logic       smp_clk = 0;
  wire        smp_frame;
  wire  [7:0] smp_data;
  logic       host_clk;
  logic       host_valid;
  wire        host_ready;
  logic [7:0] host_data;
  logic       tck;
  logic       tms;
  logic       tdi;
  logic       tdo;
  logic       trst_n;
  logic       pps = 0;
  logic       irq;

  initial begin : core_clock
    forever begin
      if (!clk_enable) @(clk_start);
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  // The link clock is 20 ns with 1 ps added every 16 cycles, so its phase
  // against clk keeps drifting.
  initial begin : link_clock
    forever begin
      if (!smp_clk_enable) @(smp_clk_start);
      #10.0 smp_clk = 1;
      smp_clk_cycles++;
      if (smp_clk_cycles % 16 == 0) #10.001 smp_clk = 0;
      else #10.0 smp_clk = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Device and bench units
  // --------------------------------------------------------------------------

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

  logic       link_frame;
  logic [7:0] link_data;
  logic       monitor_ready;

  link_driver u_link (
    .smp_clk   (smp_clk),
    .smp_frame (link_frame),
    .smp_data  (link_data)
  );

  host_monitor u_host (
    .host_clk   (host_clk),
    .host_valid (host_valid),
    .host_data  (host_data),
    .host_ready (monitor_ready)
  );

  // In the boundary-scan tests the bench drives these inputs itself, as the
  // other devices on a board would
  bit         board_drive = 0;
  logic       board_frame = 0;
  logic [7:0] board_data = 0;
  logic       board_ready = 0;

  assign smp_frame  = board_drive ? board_frame : link_frame;
  assign smp_data   = board_drive ? board_data : link_data;
  assign host_ready = board_drive ? board_ready : monitor_ready;

  tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .trst_n (trst_n)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  int      channels_built = 8;
  string   test_name = "";
  string   case_name = "";
  realtime watchdog_ns = 5_000_000.0;
  realtime core_release_time = 0;
  realtime link_release_time = 0;
  realtime link_count_origin = 0;
  realtime last_pps_time = 0;
  realtime bist_start = 0;
  bit      pps_enable = 0;
  int      expected_link_errors = 0;

  // Used by forked pollers, which see task variables only as copies
  bit        poll_enable = 0;
  bit        poll_running = 0;
  int        poll_count = 0;
  int        max_active = 0;
  int        max_slots = 0;
  bit [31:0] packet_contexts = 0;
  bit [31:0] poll_sync_value = 0;
  bit [31:0] last_timestamp = 0;

  function automatic int core_cycles(realtime from_time, realtime to_time);
    return $rtoi((to_time - from_time) / period_ns);
  endfunction

  // --------------------------------------------------------------------------
  // PPS
  // --------------------------------------------------------------------------

  task automatic pulse_pps();
    #3.1 pps = 1;
    last_pps_time = $realtime;
    u_host.pps_sent++;
    #1000 pps = 0;
    #1000;
  endtask

  initial begin : pps_source
    forever begin
      #1_999_117;
      if (pps_enable) pulse_pps();
    end
  end

  // --------------------------------------------------------------------------
  // Register access through the sample link
  // --------------------------------------------------------------------------

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    u_link.write_frame(address, data);
  endtask

  task automatic wait_ticket(int ticket);
    realtime deadline;
    deadline = $realtime + READ_TIMEOUT_NS;
    while (u_host.reads_matched <= ticket && $realtime < deadline) #50;
    if (u_host.reads_matched <= ticket)
      error($sformatf("no readback for register %02h", u_host.read_address[ticket]));
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    int ticket;
    throttle_reads();
    ticket = u_host.expect_read(address, 0, 0, 0);
    u_link.read_frame(address);
    wait_ticket(ticket);
    data = u_host.read_data[ticket];
  endtask

  task automatic reg_read_timed(bit [7:0] address, output bit [31:0] data,
                                output realtime frame_end, output realtime arrival);
    int ticket;
    throttle_reads();
    ticket = u_host.expect_read(address, 0, 0, 0);
    u_link.read_frame(address);
    u_link.wait_sent();
    frame_end = u_link.last_frame_end;
    wait_ticket(ticket);
    data = u_host.read_data[ticket];
    arrival = u_host.read_time[ticket];
  endtask

  // Readbacks share the 64-byte record FIFO with the decoder and are dropped
  // when it is full, so no more than four are left outstanding.
  task automatic throttle_reads();
    realtime deadline;
    deadline = $realtime + READ_TIMEOUT_NS;
    while (u_host.reads_issued - u_host.reads_matched >= 4 && $realtime < deadline) #100;
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    throttle_reads();
    void'(u_host.expect_read(address, 1, value, mask));
    u_link.read_frame(address);
  endtask

  // The read frame follows the write frame with the one idle cycle between
  task automatic write_then_read(bit [7:0] address, bit [31:0] data, bit [31:0] value);
    throttle_reads();
    reg_write(address, data);
    void'(u_host.expect_read(address, 1, value, 32'hFFFF_FFFF));
    u_link.read_frame(address);
  endtask

  task automatic reg_check(bit [7:0] address, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    int ticket;
    throttle_reads();
    ticket = u_host.expect_read(address, 1, value, mask);
    u_link.read_frame(address);
    wait_ticket(ticket);
  endtask

  task automatic wait_reads();
    if (u_host.reads_issued > 0) wait_ticket(u_host.reads_issued - 1);
  endtask

  task automatic check_reset_values(bit [7:0] skip_address = 8'hFF);
    for (int address = 0; address <= LAST_REGISTER; address++)
      if (address != TIMESTAMP && address != skip_address)
        reg_expect(8'(address), reset_value(8'(address)));
    wait_reads();
  endtask

  // The chip is built with six to eight channels. FREQ_CORR of a channel
  // that is not built is an unused address and reads 0, which gives the count.
  task automatic probe_channels();
    bit [31:0] value;
    bit [7:0] present;
    present = 0;
    for (int channel = 0; channel < 8; channel++) begin
      reg_write(8'(FREQ_CORR + channel), 32'h0000_0001);
      reg_read(8'(FREQ_CORR + channel), value);
      present[channel] = value == 32'h1;
      reg_write(8'(FREQ_CORR + channel), 0);
    end
    case (present)
      8'hFF:   channels_built = 8;
      8'h7F:   channels_built = 7;
      8'h3F:   channels_built = 6;
      default: error($sformatf("FREQ_CORR registers present for channels %08b", present));
    endcase
    note($sformatf("%0d channels built", channels_built));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Bench state follows the design into reset
  task automatic enter_reset();
    u_host.valid_forbidden = 1;
    u_link.flush();
    u_host.flush();
    u_host.forget_handshake();
    u_host.restart();
    u_host.pps_sent = 0;
  endtask

  // The releases of the interface specification, counted from rst_n high:
  // core on the second clk edge, sample link on the second smp_clk edge
  // after that, host link on the second host_clk edge after that. An
  // smp_clk edge within 0.1 ns of the core release is not counted as after it.
  task automatic count_host_release();
    repeat (2) @(posedge host_clk);
    #1 u_host.valid_forbidden = 0;
  endtask

  task automatic count_core_release();
    repeat (2) @(posedge clk);
    core_release_time = $realtime;
    link_count_origin = core_release_time;
    fork
      count_host_release();
    join_none
  endtask

  task automatic count_link_release();
    int edges;
    edges = 0;
    while (edges < 2) begin
      @(posedge smp_clk);
      if ($realtime > link_count_origin + 0.1) edges++;
    end
    link_release_time = $realtime;
  endtask

  task automatic wait_releases();
    count_core_release();
    count_link_release();
    while (u_host.valid_forbidden) #20;
  endtask

  task automatic check_host_clock();
    realtime first_edge;
    realtime second_edge;
    @(posedge host_clk);
    first_edge = $realtime;
    @(posedge host_clk);
    second_edge = $realtime;
    if (second_edge - first_edge < 4.0 * period_ns - 0.01 || second_edge - first_edge > 4.0 * period_ns + 0.01)
      error($sformatf("host_clk period %0.3f ns, expected four core clock periods", second_edge - first_edge));
  endtask

  task automatic chip_reset(int low_cycles = 20);
    @(posedge clk);
    #(clk_high_ns + 1.0) rst_n = 0;
    enter_reset();
    repeat (low_cycles) @(posedge clk);
    #2 rst_n = 1;
    wait_releases();
  endtask

  // --------------------------------------------------------------------------
  // Core clock stops
  // --------------------------------------------------------------------------

  // clk stops after a rising edge and starts again with a whole low phase
  task automatic stop_core_clock();
    @(posedge clk);
    #1 clk_enable = 0;
  endtask

  task automatic start_core_clock();
    #(clk_high_ns);
    clk_enable = 1;
    -> clk_start;
  endtask

  // The link must be paused and clk stopped. The queue holds the frame two
  // smp_clk edges after its end, so the core takes it at a fixed edge once
  // clk runs again.
  task automatic send_stopped(logic [7:0] frame_bytes[$]);
    u_link.send_now(frame_bytes);
    repeat (2) @(posedge smp_clk);
    #1;
  endtask

  task automatic pause_link();
    u_link.paused = 1;
    while (!u_link.idle) #20;
  endtask

  // One clk edge, with clk stopped before and after it. irq has settled
  // when this returns.
  task automatic step_clock();
    start_core_clock();
    @(posedge clk);
    #1 clk_enable = 0;
  endtask

  // --------------------------------------------------------------------------
  // Case traffic
  // --------------------------------------------------------------------------

  function automatic demod_case load_case(string name);
    demod_case loaded;
    loaded = new(name);
    if (!loaded.load()) begin
      error($sformatf("case %s could not be loaded", name));
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $finish;
    end
    note($sformatf("case %s: %0d words, %0d records expected, %0.1f us of samples",
                   name, loaded.words, loaded.record_total(), loaded.duration_ns() / 1000.0));
    return loaded;
  endfunction

  task automatic start_case(demod_case traffic, bit allow_drops = 0);
    u_host.arm(traffic, allow_drops);
    foreach (traffic.setup_address[i])
      reg_write(traffic.setup_address[i], traffic.setup_data[i]);
    u_link.wait_sent();
    u_link.start_play(traffic);
  endtask

  // Waits for every expected record, or for a quiet host link once the
  // samples are done
  task automatic drain_case(realtime quiet_ns = 300_000.0, realtime limit_ns = 5_000_000.0);
    realtime deadline;
    while (u_link.playing) #500;
    deadline = $realtime + limit_ns;
    while ($realtime < deadline) begin
      if (u_host.all_received()) break;
      if ($realtime > u_link.last_sample_frame + quiet_ns && $realtime > u_host.last_byte_time + quiet_ns) break;
      #1000;
    end
    #20_000;
  endtask

  task automatic check_all_records(demod_case traffic);
    int missing;
    missing = u_host.missing_records();
    if (!u_host.drops_allowed && missing != 0)
      error($sformatf("case %s: %0d of %0d expected records never arrived",
                      traffic.name, missing, traffic.record_total()));
    note($sformatf("case %s: %0d records received (%0d block, %0d status), %0d missing, %0d record errors",
                   traffic.name, u_host.received_total(), u_host.block_records, u_host.status_records,
                   missing + u_host.sequence_gaps, u_host.record_errors));
  endtask

  // Counters and status after a whole case, all against the case files
  task automatic check_case_counters(demod_case traffic, int dropped_records, int refused);
    bit [31:0] status_bits;
    status_bits = 0;
    status_bits[0] = traffic.status_total() > 0;
    status_bits[1] = dropped_records > 0;
    status_bits[3] = expected_link_errors > 0;
    status_bits[4] = refused > 0;
    status_bits[5] = traffic.header_error_total() > 0;
    reg_expect(LOST_SAMPLES, 0);
    reg_expect(LINK_ERRORS, expected_link_errors);
    reg_expect(RECORDS_DROPPED, dropped_records);
    reg_expect(PACKETS_REFUSED, refused);
    reg_expect(PACKETS_DONE, traffic.counter_value("PACKETS_DONE", traffic.status_total()));
    reg_expect(CRC_ERRORS, traffic.counter_value("CRC_ERRORS", traffic.crc_error_total()));
    reg_expect(ACTIVE, 0);
    reg_expect(SLOTS_BUSY, 0);
    reg_expect(IRQ_STATUS, status_bits);
    wait_reads();
  endtask

  task automatic run_whole_case(demod_case traffic);
    start_case(traffic);
    drain_case();
    check_all_records(traffic);
    check_case_counters(traffic, 0, traffic.counter_value("PACKETS_REFUSED", 0));
  endtask

  // --------------------------------------------------------------------------
  // TAP scans
  // --------------------------------------------------------------------------

  task automatic tap_instruction(bit [3:0] instruction);
    logic [3:0] captured;
    u_tap.ir_scan(instruction, captured);
    if (captured != 4'b0001)
      error($sformatf("instruction register captured %04b, expected 0001", captured));
  endtask

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    u_tap.dr_scan(length, data_in, data_out);
  endtask

  task automatic check_idcode(string when);
    logic [63:0] data_out;
    tap_data(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      error($sformatf("IDCODE %s read %08h, expected %08h", when, data_out[31:0], IDCODE_VALUE));
  endtask

  // A one-bit register delays the pattern by one, after its captured 0
  task automatic check_bypass(string when);
    logic [63:0] data_out;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_0000_B5C3;
    tap_data(17, pattern, data_out);
    if (data_out[16:0] !== {pattern[15:0], 1'b0})
      error($sformatf("BYPASS %s shifted out %05h, expected %05h", when, data_out[16:0], {pattern[15:0], 1'b0}));
  endtask

  // --------------------------------------------------------------------------
  // Run end
  // --------------------------------------------------------------------------

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin : watchdog
    forever begin
      #100_000;
      if ($realtime > watchdog_ns) begin
        error($sformatf("watchdog: run %s still going at %0.1f us", test_name, $realtime / 1000.0));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  function automatic string pick_case(string default_case);
    if (case_name != "") return case_name;
    return default_case;
  endfunction

  function automatic void set_watchdog(demod_case traffic, int plays, realtime extra_ns);
    watchdog_ns = $realtime + plays * (traffic.duration_ns() + 6_000_000.0) + extra_ns;
  endfunction

  function automatic int ones(bit [31:0] value);
    return $countones(value);
  endfunction

  // TIMESTAMP counts from origin_time, read by a frame that ended at frame_end
  // and returned at arrival. Slack covers synchronizers and the queue.
  function automatic void check_timestamp(bit [31:0] value, realtime origin_time, realtime frame_end,
                                          realtime arrival, int pps_count, string when);
    int low;
    int high;
    low = core_cycles(origin_time, frame_end) - 12;
    high = core_cycles(origin_time, arrival) + 1;
    if (value[31:27] != 5'(pps_count))
      error($sformatf("TIMESTAMP %s PPS count %0d, expected %0d", when, value[31:27], pps_count));
    if (int'(value[26:0]) < low || int'(value[26:0]) > high)
      error($sformatf("TIMESTAMP %s cycle count %0d outside %0d to %0d", when, value[26:0], low, high));
  endfunction

  task automatic check_irq(bit expected, string when);
    if (irq !== expected)
      error($sformatf("irq is %b %s, expected %b", irq, when, expected));
  endtask

  // --------------------------------------------------------------------------
  // Decode runs
  // --------------------------------------------------------------------------

  task automatic test_decode(string default_case);
    demod_case traffic;
    traffic = load_case(pick_case(default_case));
    set_watchdog(traffic, 1, 0);
    pps_enable = 1;
    u_host.ready_pattern = 1;
    run_whole_case(traffic);
  endtask

  // clk stops for six sample frames at a time while the case plays. The
  // frames queued meanwhile reach the sample buffer on consecutive cycles,
  // some of them while a window is being read from it.
  int clock_stops = 0;

  task automatic stop_clock_while_playing(demod_case traffic);
    realtime frame_ns;
    frame_ns = 4.0 * traffic.sample_period_ns;
    while (!u_link.playing) #100;
    while (u_link.playing) begin
      #(25.3 * frame_ns);
      if (!u_link.playing) break;
      stop_core_clock();
      #(6.0 * frame_ns);
      start_core_clock();
      clock_stops++;
    end
  endtask

  task automatic test_back_to_back();
    demod_case traffic;
    int channel;
    traffic = load_case(pick_case("back_to_back"));
    // off channel 0, which the other one-channel runs use
    if (!$value$plusargs("channel=%d", channel)) channel = 4;
    if (channel < 0 || channel > 5) error($sformatf("channel %0d is not built in every build", channel));
    if (errors > 0 || !traffic.move_channel(channel)) finish_run();
    set_watchdog(traffic, 1, 0);
    pps_enable = 1;
    u_host.ready_pattern = 1;
    fork
      stop_clock_while_playing(traffic);
    join_none
    run_whole_case(traffic);
    note($sformatf("clk stopped %0d times while the case played", clock_stops));
    if (clock_stops == 0) error("clk was never stopped while the case played");
  endtask

  task automatic test_workload();
    demod_case traffic;
    bit [31:0] busy;
    bit [31:0] window_max;
    bit [31:0] lost;
    realtime busy_start;
    realtime frame_end;
    realtime arrival;
    realtime span_ns;
    real accepted;
    int elapsed;
    int frames;

    traffic = load_case(pick_case("workload"));
    set_watchdog(traffic, 1, 0);
    pps_enable = 1;

    // setup, then ENGINE_BUSY cleared just before the first sample
    u_host.arm(traffic, 0);
    foreach (traffic.setup_address[i])
      reg_write(traffic.setup_address[i], traffic.setup_data[i]);
    reg_write(ENGINE_BUSY, 0);
    u_link.wait_sent();
    busy_start = u_link.last_frame_end;
    u_link.start_play(traffic);

    while (u_link.playing) #500;
    reg_read_timed(ENGINE_BUSY, busy, frame_end, arrival);
    elapsed = core_cycles(busy_start, frame_end);

    drain_case();
    check_all_records(traffic);
    reg_read(WINDOW_MAX, window_max);
    reg_read(LOST_SAMPLES, lost);

    $display("FIGURE window_cycles %0d", window_max[15:0]);
    $display("FIGURE lost_samples %0d", lost[15:0]);

    // Samples taken in, over the time from the first sample frame to one
    // frame interval after the last, all channels together
    frames = u_link.sample_frames_sent;
    span_ns = u_link.last_sample_start - u_link.play_start;
    if (frames < 2 || span_ns <= 0)
      error($sformatf("%0d sample frames sent over %.1f ns, too few to give a rate", frames, span_ns));
    else begin
      accepted = 4.0 * frames - lost[15:0];
      $display("FIGURE workload_ksps %0d", $rtoi(accepted * (frames - 1) / frames / span_ns * 1.0e6 + 0.5));
      note($sformatf("%0d sample frames of 4 samples in %.1f ns, %0d samples lost", frames, span_ns, lost[15:0]));
    end

    if (elapsed <= 0) elapsed = 1;
    $display("FIGURE engine_busy_pct %0d", (longint'(busy) * 100 + elapsed / 2) / elapsed);
    note($sformatf("ENGINE_BUSY %0d of %0d core clock cycles under load", busy, elapsed));

    if (window_max[15:0] == 0)
      error("WINDOW_MAX is 0 after the workload");
    if (window_max[15:0] > WINDOW_LIMIT)
      error($sformatf("WINDOW_MAX %0d exceeds %0d cycles", window_max[15:0], WINDOW_LIMIT));
    if (busy == 0)
      error("ENGINE_BUSY is 0 after the workload");
    check_case_counters(traffic, 0, traffic.counter_value("PACKETS_REFUSED", 0));

    // WINDOW_MAX holds a value here, so its clear by a write shows
    reg_write(WINDOW_MAX, 32'h0000_0001);
    reg_check(WINDOW_MAX, 0);
  endtask

  // --------------------------------------------------------------------------
  // Sixteen packets in flight
  // --------------------------------------------------------------------------

  task automatic poll_in_flight();
    bit [31:0] active;
    bit [31:0] slots;
    poll_running = 1;
    while (poll_enable) begin
      reg_read(ACTIVE, active);
      reg_read(SLOTS_BUSY, slots);
      poll_count++;
      if ((active & ~packet_contexts) != 0)
        error($sformatf("ACTIVE %08h names contexts with no packet in the case", active));
      if (slots[31:16] != 0 || ones(slots) > 16 || ones(active) > 16)
        error($sformatf("ACTIVE %08h and SLOTS_BUSY %08h hold more than 16 packets", active, slots));
      if (ones(active) > max_active) max_active = ones(active);
      if (ones(slots) > max_slots) max_slots = ones(slots);
      #20_000;
    end
    poll_running = 0;
  endtask

  task automatic test_in_flight();
    demod_case traffic;

    traffic = load_case(pick_case("in_flight"));
    set_watchdog(traffic, 1, 0);
    pps_enable = 1;
    packet_contexts = 0;
    for (int context_index = 0; context_index < 32; context_index++)
      if (traffic.expected[context_index].size() > 0) packet_contexts[context_index] = 1;

    max_active = 0;
    max_slots = 0;
    poll_count = 0;
    poll_enable = 1;
    start_case(traffic);
    fork
      poll_in_flight();
    join_none
    drain_case();
    poll_enable = 0;
    #1;
    while (poll_running) #1000;
    check_all_records(traffic);
    note($sformatf("%0d polls: at most %0d contexts active and %0d slots busy", poll_count, max_active, max_slots));
    if (max_slots != 16) error($sformatf("SLOTS_BUSY never showed 16 slots (at most %0d)", max_slots));
    if (max_active != 16) error($sformatf("ACTIVE never showed 16 contexts (at most %0d)", max_active));

    check_case_counters(traffic, 0, traffic.counter_value("PACKETS_REFUSED", 1));
    reg_write(PACKETS_REFUSED, 32'h1234_5678);
    reg_check(PACKETS_REFUSED, 0);
  endtask

  // --------------------------------------------------------------------------
  // Host back-pressure
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    demod_case traffic;
    realtime low_from;
    realtime low_length;
    int received_after;
    int dropped;
    bit [31:0] value;

    traffic = load_case(pick_case("backpressure"));
    set_watchdog(traffic, 1, 0);
    pps_enable = 1;
    low_from = traffic.param_real("host_ready_low_from_ns", traffic.duration_ns() / 3.0);
    low_length = traffic.param_real("host_ready_low_ns", 1_000_000.0);
    start_case(traffic, 1);
    while (u_link.sample_frames_sent == 0) #500;
    #(u_link.play_start + low_from - $realtime);
    u_host.ready_hold_low = 1;
    note($sformatf("host_ready low for %0.1f us", low_length / 1000.0));
    #(low_length);
    u_host.ready_hold_low = 0;
    received_after = u_host.records_received;

    drain_case();
    check_all_records(traffic);
    dropped = u_host.sequence_gaps + u_host.missing_records();
    reg_read(RECORDS_DROPPED, value);
    $display("FIGURE records_dropped %0d", value[15:0]);
    note($sformatf("records dropped: %0d by sequence numbers, %0d by RECORDS_DROPPED", dropped, value));
    if (value != dropped)
      error($sformatf("RECORDS_DROPPED %0d, sequence numbers show %0d", value, dropped));
    if (dropped == 0)
      error("no record was dropped while host_ready was low");
    if (u_host.records_received == received_after)
      error("no record arrived after host_ready returned");
    check_case_counters(traffic, dropped, traffic.counter_value("PACKETS_REFUSED", 0));
  endtask

  // --------------------------------------------------------------------------
  // Aborted packets meeting readbacks
  // --------------------------------------------------------------------------

  task automatic wait_for_packet(demod_case traffic);
    realtime deadline;
    u_host.abort_allowed = 1;
    deadline = $realtime + 3_000_000.0;
    while (u_host.block_records == 0 && $realtime < deadline) #1000;
    if (u_host.block_records == 0) error($sformatf("case %s: no block record came to mark a packet in progress",
                                                   traffic.name));
  endtask

  // The aborted packet's status record is dropped at a full record FIFO in
  // the same cycle as a readback. A read is sent before every clk edge after
  // CONTROL.run, so one of them meets the status record whatever its
  // latency. The step after the lost-sample interrupt at which a read meets
  // it is returned: the edges from the lost-sample to the status-record
  // interrupt, less those from a read to its dropped-record interrupt.
  task automatic abort_at_full_fifo(output int meet_step);
    demod_case traffic;
    int first_ticket;
    int fill_reads;
    int sweep_reads;
    int received;
    int drop_edge;
    int lost_edge;
    int status_edge;
    bit enable_sent;
    bit irq_fell;

    chip_reset(20);
    traffic = load_case("back_to_back");
    start_case(traffic);
    wait_for_packet(traffic);
    reg_write(CONTROL, 0);

    // readbacks fill the record FIFO behind a stalled host
    u_host.ready_hold_low = 1;
    u_host.read_drops_allowed = 1;
    first_ticket = u_host.reads_issued;
    fill_reads = 12;
    for (int i = 0; i < fill_reads; i++) begin
      void'(u_host.expect_read(ID, 1, ID_VALUE, 32'hFFFF_FFFF));
      u_link.read_frame(ID);
    end
    reg_write(IRQ_ENABLE, 32'h02);
    reg_write(IRQ_STATUS, 32'h3F);
    u_link.wait_sent();
    #2000;
    check_irq(0, "with the record FIFO full and IRQ_STATUS cleared");

    // one read, dropped
    void'(u_host.expect_read(ID, 1, ID_VALUE, 32'hFFFF_FFFF));
    pause_link();
    stop_core_clock();
    send_stopped('{8'h40, ID});
    drop_edge = -1;
    for (int i = 0; i < 100 && drop_edge < 0; i++) begin
      step_clock();
      if (irq === 1'b1) drop_edge = i + 1;
    end
    start_core_clock();
    u_link.paused = 0;
    if (drop_edge < 0) error("no dropped-record interrupt for a readback at a full record FIFO");

    // the window goes stale, and CONTROL.run returns under the sweep
    reg_write(IRQ_ENABLE, 32'h04);
    reg_write(IRQ_STATUS, 32'h3F);
    #(2200 * traffic.sample_period_ns);
    u_link.wait_sent();
    #2000;
    check_irq(0, "before the stale grant with only the lost-sample bit enabled");
    pause_link();
    stop_core_clock();
    send_stopped('{8'h20, CONTROL, 8'h00, 8'h00, 8'h00, 8'h01});
    sweep_reads = 0;
    lost_edge = -1;
    status_edge = -1;
    enable_sent = 0;
    irq_fell = 0;
    for (int i = 0; i < 300 && status_edge < 0; i++) begin
      if (i > 0) begin
        void'(u_host.expect_read(SYNC_WORD, 0, 0, 0));
        send_stopped('{8'h40, SYNC_WORD});
        sweep_reads++;
      end
      if (lost_edge >= 0 && !enable_sent) begin
        send_stopped('{8'h20, IRQ_ENABLE, 8'h00, 8'h00, 8'h00, 8'h01});
        enable_sent = 1;
      end
      step_clock();
      if (lost_edge < 0 && irq === 1'b1) lost_edge = i + 1;
      else if (enable_sent && irq === 1'b0) irq_fell = 1;
      else if (irq_fell && irq === 1'b1) status_edge = i + 1;
    end
    start_core_clock();
    u_link.paused = 0;
    u_link.stop_play();
    if (lost_edge < 0 || status_edge < 0)
      error($sformatf("interrupts after CONTROL.run: lost sample at edge %0d, status record at edge %0d",
                      lost_edge, status_edge));
    meet_step = status_edge - drop_edge - lost_edge;
    note($sformatf("interrupts at edge %0d for a dropped readback, %0d for the lost sample and %0d for the status record",
                   drop_edge, lost_edge, status_edge));

    // The IRQ_ENABLE write takes the queue slot of the read sent with it
    if (meet_step == 0)
      error("bench: the status record met the IRQ_ENABLE write, not a readback");

    // every readback past the FIFO's room is dropped, and so is the status record
    #20_000;
    u_host.ready_hold_low = 0;
    #40_000;
    received = u_host.reads_matched - first_ticket;
    u_host.flush();
    u_host.read_drops_allowed = 0;
    u_host.abort_allowed = 0;
    if (u_host.aborted_records != 0)
      error("the aborted status record arrived although the record FIFO was full");
    if (received == 0 || received >= fill_reads)
      error($sformatf("%0d of %0d readbacks arrived after the host stall", received, fill_reads));
    reg_write(IRQ_ENABLE, 0);
    reg_check(RECORDS_DROPPED, fill_reads + 1 + sweep_reads - received + 1);
    reg_check(IRQ_STATUS, 32'h07, 32'h07);
    reg_check(PACKETS_DONE, 1);
    note($sformatf("status record and %0d readbacks dropped at a full record FIFO",
                   fill_reads + 1 + sweep_reads - received));
  endtask

  // CONTROL.run is set with clk stopped, and reads are sent so that the
  // middle one meets the aborted packet's status record. The record FIFO has
  // room for all of them, so none may be dropped. The lost-sample bit must be
  // the only one enabled.
  task automatic abort_with_readbacks(int meet_step);
    int first_ticket;
    int received;
    int lost_edge;
    int step;
    if (meet_step < 1) error($sformatf("bench: meet step %0d comes before the lost-sample interrupt", meet_step));
    check_irq(0, "before the stale grant with only the lost-sample bit enabled");
    u_host.read_drops_allowed = 1;
    first_ticket = u_host.reads_issued;
    pause_link();
    stop_core_clock();
    send_stopped('{8'h20, CONTROL, 8'h00, 8'h00, 8'h00, 8'h01});
    lost_edge = -1;
    for (int i = 0; i < 300; i++) begin
      if (lost_edge >= 0) begin
        step = i - lost_edge;
        if (step > meet_step + 8) break;
        if (step >= meet_step - 1 && step <= meet_step + 1) begin
          void'(u_host.expect_read(ID, 1, ID_VALUE, 32'hFFFF_FFFF));
          send_stopped('{8'h40, ID});
        end
      end
      step_clock();
      if (lost_edge < 0 && irq === 1'b1) lost_edge = i + 1;
    end
    start_core_clock();
    u_link.paused = 0;
    if (lost_edge < 0) error("no lost-sample interrupt after CONTROL.run");
    #20_000;
    received = u_host.reads_matched - first_ticket;
    u_host.flush();
    u_host.read_drops_allowed = 0;
    if (received != 3)
      error($sformatf("%0d of 3 readbacks sent around the aborted packet's status record arrived", received));
  endtask

  // Reads held in the link queue while clk is stopped reach the register
  // block on consecutive cycles. Eight readbacks fit the record FIFO.
  task automatic test_read_burst();
    int first_ticket;
    int received;
    u_host.read_drops_allowed = 1;
    first_ticket = u_host.reads_issued;
    pause_link();
    stop_core_clock();
    for (int i = 0; i < 8; i++) begin
      void'(u_host.expect_read(ID, 1, ID_VALUE, 32'hFFFF_FFFF));
      send_stopped('{8'h40, ID});
    end
    start_core_clock();
    u_link.paused = 0;
    #5000;
    received = u_host.reads_matched - first_ticket;
    u_host.flush();
    u_host.read_drops_allowed = 0;
    if (received != 8)
      error($sformatf("%0d of 8 readbacks queued while clk was stopped arrived, with the record FIFO empty", received));
    reg_check(RECORDS_DROPPED, 0);
    reg_check(LINK_ERRORS, 0);
    fill_record_fifo();
  endtask

  // host_ready is raised until exactly count more bytes have been taken
  task automatic host_take(int count);
    int target;
    target = u_host.bytes_received + count;
    u_host.ready_hold_low = 0;
    while (u_host.bytes_received < target) @(posedge host_clk);
    u_host.ready_hold_low = 1;
    if (u_host.bytes_received != target)
      error($sformatf("bench: host took %0d bytes, not %0d", u_host.bytes_received - target + count, count));
  endtask

  // The record FIFO is filled to its 64th byte behind a stalled host, 32
  // times, with its head two entries further on each time. Every entry then
  // holds unread data while the writes pass the four entries below it. The
  // first readback's type byte is taken from the host port, which leaves 4
  // bytes in the FIFO, and ten more readbacks fill it. Readbacks 0 and 10 put
  // their data into the same byte positions, so all their data bytes differ.
  task automatic fill_record_fifo();
    bit [31:0] pattern[6];
    bit [7:0] address;
    int first_ticket;

    for (int channel = 0; channel < 6; channel++) begin
      pattern[channel] = 32'h000A_5A5A + 32'h0001_1111 * channel;
      reg_write(8'(FREQ_CORR + channel), pattern[channel]);
    end
    u_link.wait_sent();
    #2000;

    for (int fill = 0; fill < 32; fill++) begin
      u_host.ready_hold_low = 1;
      first_ticket = u_host.reads_issued;
      void'(u_host.expect_read(ID, 1, ID_VALUE, 32'hFFFF_FFFF));
      u_link.read_frame(ID);
      u_link.wait_sent();
      #1000;
      host_take(1);
      for (int i = 0; i < 10; i++) begin
        address = 8'(FREQ_CORR + i % 6);
        void'(u_host.expect_read(address, 1, pattern[i % 6], 32'hFFFF_FFFF));
        u_link.read_frame(address);
      end

      // one readback more finds the FIFO full
      if (fill == 31) begin
        void'(u_host.expect_read(ID, 1, ID_VALUE, 32'hFFFF_FFFF));
        u_link.read_frame(ID);
      end
      u_link.wait_sent();
      #1000;
      u_host.ready_hold_low = 0;
      wait_ticket(first_ticket + 10);
    end

    #2000;
    if (u_host.reads_matched != u_host.reads_issued - 1)
      error("a readback arrived that the full record FIFO should have dropped");
    u_host.flush();
    reg_check(RECORDS_DROPPED, 1);
    note("record FIFO filled to 64 bytes 32 times");
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic poll_registers();
    bit [31:0] value;
    poll_running = 1;
    while (poll_enable) begin
      reg_expect(ID, ID_VALUE);
      reg_expect(CONTROL, 1);
      reg_expect(SYNC_WORD, poll_sync_value);
      reg_read(TIMESTAMP, value);
      if (value <= last_timestamp)
        error($sformatf("TIMESTAMP %08h not after %08h", value, last_timestamp));
      last_timestamp = value;
      poll_count++;
      #25_000;
    end
    poll_running = 0;
  endtask

  task automatic test_registers();
    demod_case traffic;
    demod_case stale_case;
    realtime deadline;
    bit [31:0] value;
    bit [31:0] pattern;
    realtime frame_end;
    realtime arrival;
    int first_ticket;
    int received;
    int dropped;
    int meet_step;

    traffic = load_case(pick_case("back_to_back"));
    set_watchdog(traffic, 1, 20_000_000.0);

    // reset values
    check_reset_values();
    probe_channels();
    reg_read_timed(TIMESTAMP, value, frame_end, arrival);
    check_timestamp(value, core_release_time, frame_end, arrival, 0, "after reset");

    // write and read back at once
    for (int address = CONTROL; address <= LAST_REGISTER; address++) begin
      if (writable_bits(8'(address)) == 0 || address == DETECT) continue;
      pattern = 32'hA5C3_96F0 ^ (32'h0101_0101 * address);
      write_then_read(8'(address), 32'hFFFF_FFFF, writable_bits(8'(address)));
      write_then_read(8'(address), pattern, pattern & writable_bits(8'(address)));
      write_then_read(8'(address), ~pattern, ~pattern & writable_bits(8'(address)));
    end

    // preamble_min is kept within 1 to 8
    write_then_read(DETECT, 32'hFFFF_F8FF, 32'h0000_08FF);
    write_then_read(DETECT, 32'h5A5A_A100, 32'h0000_0100);
    write_then_read(DETECT, 32'h0000_065A, 32'h0000_065A);
    wait_reads();
    check_irq(0, "with IRQ_STATUS clear and every enable set");
    for (int address = CONTROL; address <= LAST_REGISTER; address++)
      if (writable_bits(8'(address)) != 0) reg_write(8'(address), reset_value(8'(address)));

    // read-only registers, counters and IRQ_STATUS ignore the data
    reg_write(ID, 32'h0000_0000);
    reg_write(TIMESTAMP, 32'h0000_0000);
    reg_write(ACTIVE, 32'hFFFF_FFFF);
    reg_write(SLOTS_BUSY, 32'hFFFF_FFFF);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    for (int address = LOST_SAMPLES; address <= ENGINE_BUSY; address++)
      reg_write(8'(address), 32'hFFFF_FFFF);
    check_reset_values();
    reg_read_timed(TIMESTAMP, value, frame_end, arrival);
    check_timestamp(value, core_release_time, frame_end, arrival, 0, "after a write to it");

    // unused addresses
    for (int address = LAST_REGISTER + 1; address <= 255; address++) begin
      reg_write(8'(address), 32'hFFFF_FFFF);
      reg_expect(8'(address), 32'h0);
    end
    wait_reads();
    check_reset_values();
    note("reset values, read-back, read-only and unused addresses checked");

    // readbacks while records flow
    poll_sync_value = reset_value(SYNC_WORD);
    foreach (traffic.setup_address[i])
      if (traffic.setup_address[i] == SYNC_WORD) poll_sync_value = traffic.setup_data[i] & 32'hFF;
    pps_enable = 1;
    start_case(traffic);
    poll_count = 0;
    poll_enable = 1;
    last_timestamp = 0;
    fork
      poll_registers();
    join_none
    drain_case();
    poll_enable = 0;
    #1;
    while (poll_running) #1000;
    pps_enable = 0;
    check_all_records(traffic);
    note($sformatf("%0d register polls while %0d records arrived", poll_count,
                   u_host.block_records + u_host.status_records));
    check_case_counters(traffic, 0, traffic.counter_value("PACKETS_REFUSED", 0));

    // counters cleared by a write, whatever the data
    reg_read(ENGINE_BUSY, value);
    if (value == 0) error("ENGINE_BUSY is 0 after a case");
    reg_read(PACKETS_DONE, value);
    if (traffic.status_total() > 0 && value == 0) error("PACKETS_DONE is 0 after a case");
    reg_read(WINDOW_MAX, value);
    note($sformatf("WINDOW_MAX %0d after case %s", value, traffic.name));
    reg_write(CONTROL, 0);
    for (int address = LOST_SAMPLES; address <= ENGINE_BUSY; address++) begin
      reg_write(8'(address), 32'h0000_0001 << address);
      reg_expect(8'(address), 0);
    end
    wait_reads();

    // IRQ_STATUS write-1-to-clear and irq
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    reg_check(IRQ_STATUS, 0);
    u_link.send('{8'hE0, 8'h00});
    reg_check(LINK_ERRORS, 1);
    reg_check(IRQ_STATUS, 32'h08);
    check_irq(0, "with IRQ_ENABLE clear");
    reg_write(IRQ_ENABLE, 32'h37);
    reg_check(IRQ_ENABLE, 32'h37);
    check_irq(0, "with the link-error enable clear");
    reg_write(IRQ_ENABLE, 32'h08);
    reg_check(IRQ_ENABLE, 32'h08);
    check_irq(1, "with a link error enabled");
    reg_write(IRQ_STATUS, 32'hFFFF_FFF7);
    reg_check(IRQ_STATUS, 32'h08);
    check_irq(1, "after writing 1 to the other bits");
    reg_write(IRQ_STATUS, 32'h08);
    reg_check(IRQ_STATUS, 0);
    check_irq(0, "after IRQ_STATUS was cleared");
    reg_write(LINK_ERRORS, 0);
    reg_check(LINK_ERRORS, 0);

    // readbacks dropped at a full record FIFO
    u_host.ready_hold_low = 1;
    u_host.read_drops_allowed = 1;
    first_ticket = u_host.reads_issued;
    for (int i = 0; i < 20; i++) begin
      void'(u_host.expect_read(ID, 1, ID_VALUE, 32'hFFFF_FFFF));
      u_link.read_frame(ID);
    end
    u_link.wait_sent();
    #20_000;
    u_host.ready_hold_low = 0;
    #20_000;
    received = u_host.reads_matched - first_ticket;
    u_host.flush();
    u_host.read_drops_allowed = 0;
    dropped = 20 - received;
    note($sformatf("%0d of 20 readbacks held by a stalled host, %0d dropped", received, dropped));
    if (dropped == 0) error("twenty readbacks fitted a 64-byte record FIFO");
    reg_write(IRQ_ENABLE, 32'h02);
    reg_check(RECORDS_DROPPED, dropped);
    reg_check(IRQ_STATUS, 32'h02);
    check_irq(1, "with a dropped record enabled");
    reg_write(IRQ_STATUS, 32'h02);
    reg_write(RECORDS_DROPPED, 32'hFFFF_FFFF);
    reg_check(RECORDS_DROPPED, 0);
    reg_check(IRQ_STATUS, 0);
    check_irq(0, "after the dropped-record bit was cleared");

    // a stale window inside a packet aborts it, first with the record FIFO
    // full and then with it empty
    abort_at_full_fifo(meet_step);
    chip_reset(20);
    stale_case = load_case("back_to_back");
    reg_write(IRQ_ENABLE, 32'h04);
    start_case(stale_case);
    wait_for_packet(stale_case);
    reg_write(CONTROL, 0);
    #(2200 * stale_case.sample_period_ns);
    abort_with_readbacks(meet_step);
    deadline = $realtime + 1_000_000.0;
    while (u_host.aborted_records == 0 && $realtime < deadline) #1000;
    u_link.stop_play();
    u_host.abort_allowed = 0;
    if (u_host.aborted_records != 1)
      error($sformatf("%0d aborted status records after a stale window in a packet, expected 1",
                      u_host.aborted_records));
    #20_000;
    reg_check(RECORDS_DROPPED, 0);
    reg_read(LOST_SAMPLES, value);
    if (value < 2200 - 1984 || value > 2200 + 1024)
      error($sformatf("LOST_SAMPLES %0d after a stale SF7 window", value));
    reg_check(IRQ_STATUS, 32'h04, 32'h04);
    check_irq(1, "with a lost sample enabled");
    reg_write(CONTROL, 0);
    reg_write(LOST_SAMPLES, 0);
    reg_write(IRQ_STATUS, 32'h3F);
    reg_check(LOST_SAMPLES, 0);
    reg_check(IRQ_STATUS, 0);
    check_irq(0, "after the lost-sample bit was cleared");
    reg_write(IRQ_ENABLE, 0);
    u_host.disarm();

    // a counter stops at its maximum
    note("65,540 reserved-type frames for LINK_ERRORS to saturate");
    for (int i = 0; i < 65540; i++) u_link.send('{8'hE0});
    u_link.wait_sent();
    #2000;
    reg_check(LINK_ERRORS, 32'h0000_FFFF);
    reg_check(IRQ_STATUS, 32'h08);
    reg_write(LINK_ERRORS, 0);
    reg_write(IRQ_STATUS, 32'h08);
    reg_check(LINK_ERRORS, 0);
    reg_check(IRQ_STATUS, 0);

    // PPS and TIMESTAMP, the PPS count wrapping after 32 pulses
    repeat (32) pulse_pps();
    #2000;
    reg_read_timed(TIMESTAMP, value, frame_end, arrival);
    check_timestamp(value, last_pps_time, frame_end, arrival, u_host.pps_sent, "after 32 more PPS pulses");
    pulse_pps();
    #2000;
    reg_read_timed(TIMESTAMP, value, frame_end, arrival);
    check_timestamp(value, last_pps_time, frame_end, arrival, u_host.pps_sent, "after a PPS pulse");
    pulse_pps();
    #7000;
    reg_read_timed(TIMESTAMP, value, frame_end, arrival);
    check_timestamp(value, last_pps_time, frame_end, arrival, u_host.pps_sent, "after another PPS pulse");
  endtask

  // --------------------------------------------------------------------------
  // Stale windows far behind
  // --------------------------------------------------------------------------

  bit [15:0] noise_lfsr = 16'h5A3C;

  // Sample frames of noise within -4 to 3, sent back to back with the one
  // idle cycle that the link needs between frames
  task automatic send_noise(int channel, int samples);
    logic [7:0] frame_bytes[$];
    for (int frame = 0; frame < samples / 4; frame++) begin
      frame_bytes.delete();
      frame_bytes.push_back(8'(channel));
      for (int k = 0; k < 8; k++) begin
        noise_lfsr = {noise_lfsr[14:0], noise_lfsr[15] ^ noise_lfsr[13] ^ noise_lfsr[12] ^ noise_lfsr[10]};
        frame_bytes.push_back({{5{noise_lfsr[2]}}, noise_lfsr[2:0]});
      end
      u_link.send(frame_bytes);
    end
    u_link.wait_sent();
  endtask

  // One stale skip of 6,000 samples, windows that start at the newest sample
  // and skip nothing, and a skip of 32,800 samples
  task automatic test_stale_skip_count();
    demod_case no_records;
    int channel;

    watchdog_ns = $realtime + 4_000_000.0;
    channel = 1;
    no_records = new("stale_skip_count");
    u_host.arm(no_records, 0);
    reg_write(SF_ENABLE, 0);
    reg_write(CHANNEL_ENABLE, 32'(1 << channel));
    reg_write(IRQ_ENABLE, 32'h04);
    reg_write(CONTROL, 1);
    u_link.wait_sent();

    send_noise(channel, 6000);
    #2000;
    reg_check(LOST_SAMPLES, 0);
    check_irq(0, "before SF7 was enabled");
    reg_write(SF_ENABLE, 1);
    u_link.wait_sent();
    #5000;
    reg_check(LOST_SAMPLES, 6000);
    reg_check(IRQ_STATUS, 32'h04);
    check_irq(1, "after a stale skip of 6,000 samples");

    send_noise(channel, 256);
    #20_000;
    reg_check(LOST_SAMPLES, 6000);

    // a skip of more than 2^15 samples
    reg_write(SF_ENABLE, 0);
    send_noise(channel, 32800);
    reg_write(SF_ENABLE, 1);
    u_link.wait_sent();
    #5000;
    reg_check(LOST_SAMPLES, 6000 + 32800);
    reg_check(ACTIVE, 0);
    reg_check(PACKETS_DONE, 0);
    if (u_host.block_records + u_host.status_records != 0)
      error($sformatf("%0d records after stale skips outside a packet", u_host.block_records + u_host.status_records));
    note("stale skips of 6,000 and 32,800 samples counted in full");
  endtask

  // Case stale_far_behind holds one SF7 packet on channel 1 (coding rate 2,
  // no CRC, 20 bytes) from sample 300. It is cut one symbol short of the end
  // of its first payload block, 23 symbols in, and noise follows until the
  // context's next window is 65,632 samples behind, where a 16-bit distance
  // reads 96. The first grant after must skip, saturate LOST_SAMPLES and end
  // the packet with the aborted status record 02 04 00 29 14.
  task automatic test_stale_far_behind();
    demod_case traffic;
    demod_case rest;
    demod_case aborted;
    record_t status;
    realtime sync_end;
    realtime deadline;
    bit [31:0] value;
    int channel;
    int packet_start;
    int cut_symbols;
    int packet_symbols;
    int cut_words;
    int end_words;
    int coding_rate;
    int blocks;

    watchdog_ns = $realtime + 8_000_000.0;
    channel = 1;
    packet_start = 300;
    traffic = load_case("stale_far_behind");
    status = '{default: 0};
    for (int k = 0; k < traffic.expected[4 * channel].size(); k++)
      if (traffic.expected[4 * channel][k].is_status) status = traffic.expected[4 * channel][k];
    if (!status.is_status) begin
      error("case stale_far_behind has no SF7 packet on channel 1");
      finish_run();
    end
    status.flags[3] = 1;
    coding_rate = status.flags[6:4];
    blocks = (2 * (status.length + 2 * status.flags[1]) + 6) / 7;
    cut_symbols = 18 + 4 + coding_rate - 1;
    packet_symbols = 18 + blocks * (4 + coding_rate);
    cut_words = (packet_start + 128 * cut_symbols) / 4;
    end_words = (packet_start + 128 * packet_symbols) / 4;

    aborted = new("stale_far_behind");
    aborted.expected[4 * channel].push_back(status);
    u_host.arm(aborted, 0);

    // SF7 on channel 1 alone, with the case's other settings
    foreach (traffic.setup_address[i]) begin
      if (traffic.setup_address[i] == CHANNEL_ENABLE)
        reg_write(CHANNEL_ENABLE, 32'(1 << channel));
      else if (traffic.setup_address[i] == SF_ENABLE)
        reg_write(SF_ENABLE, 32'h1);
      else if (traffic.setup_address[i] == CONTROL)
        reg_write(IRQ_ENABLE, 32'h04);
      else
        reg_write(traffic.setup_address[i], traffic.setup_data[i]);
    end
    reg_write(CONTROL, 1);
    u_link.wait_sent();

    // packet up to the cut, with the frames back to back
    traffic.channel_mask = 8'(1 << channel);
    traffic.sample_period_ns = 50.0;
    traffic.words = cut_words;
    u_link.start_play(traffic);
    while (u_link.playing) #500;
    sync_end = u_link.play_start + traffic.word_time_ns((packet_start + 128 * 10) / 4 - 2, channel);
    #20_000;
    reg_check(ACTIVE, 32'(1 << (4 * channel)));
    reg_read(SLOTS_BUSY, value);
    if (ones(value) != 1) error($sformatf("SLOTS_BUSY %08h with one packet in progress", value));
    reg_check(LOST_SAMPLES, 0);
    if (u_host.block_records + u_host.status_records != 0)
      error($sformatf("%0d records before the first payload block ended", u_host.block_records + u_host.status_records));

    reg_write(SF_ENABLE, 0);
    send_noise(channel, 65632);
    reg_write(SF_ENABLE, 1);
    u_link.wait_sent();

    // rest of the packet
    rest = new("stale_far_behind");
    rest.sample_period_ns = 50.0;
    rest.channel_mask = 8'(1 << channel);
    for (int w = cut_words; w < end_words; w++)
      rest.stream[channel].push_back(traffic.stream[channel][w]);
    rest.words = end_words - cut_words;
    u_link.start_play(rest);
    while (u_link.playing) #500;
    deadline = $realtime + 100_000.0;
    while (u_host.status_records == 0 && $realtime < deadline) #1000;
    #20_000;

    check_all_records(aborted);
    if (u_host.timestamp_seen[4 * channel])
      check_timestamp(u_host.last_timestamp[4 * channel], core_release_time, sync_end,
                      sync_end + (600 + WINDOW_LIMIT) * period_ns, 0, "of the aborted status record");
    reg_check(LOST_SAMPLES, 32'h0000_FFFF);
    reg_check(IRQ_STATUS, 32'h05);
    check_irq(1, "after a stale skip of 65,632 samples");
    reg_check(PACKETS_DONE, 1);
    reg_check(CRC_ERRORS, 0);
    reg_check(RECORDS_DROPPED, 0);
    reg_check(LINK_ERRORS, 0);
    reg_check(ACTIVE, 0);
    reg_check(SLOTS_BUSY, 0);
    note($sformatf("packet cut after %0d of %0d symbols and its next window 65,632 samples behind",
                   cut_symbols, packet_symbols));
  endtask

  // --------------------------------------------------------------------------
  // Framing errors
  // --------------------------------------------------------------------------

  // Every frame below is discarded and counted once in LINK_ERRORS
  function automatic int bad_frame(int index, int channel, output logic [7:0] frame_bytes[$]);
    logic [7:0] header;
    int length;
    int kind;
    frame_bytes.delete();
    length = 0;
    header = 0;
    if (index < 5) begin
      // reserved types
      header = {3'(index + 3), 5'b00000};
      case (index)
        0: length = 2;
        1: length = 6;
        2: length = 9;
        3: length = 1;
        default: length = 3;
      endcase
    end else if (index < 14) begin
      // reserved header bits
      kind = (index - 5) / 3;
      header = {3'(kind), 2'((index - 5) % 3 + 1), kind == 0 ? 3'(channel) : 3'd0};
      length = kind == 0 ? 9 : kind == 1 ? 6 : 2;
    end else if (index < 22) begin
      // short sample frames
      header = {5'b00000, 3'(channel)};
      length = index - 13;
    end else if (index < 24) begin
      // long sample frames
      header = {5'b00000, 3'(channel)};
      length = index == 22 ? 10 : 12;
    end else if (index < 29) begin
      // short register writes
      header = 8'h20;
      length = index - 23;
    end else if (index < 31) begin
      // long register writes
      header = 8'h20;
      length = index == 29 ? 7 : 8;
    end else if (index < 32) begin
      // short register read
      header = 8'h40;
      length = 1;
    end else if (index < 34) begin
      // long register reads
      header = 8'h40;
      length = index == 32 ? 3 : 4;
    end else begin
      return 0;
    end
    frame_bytes.push_back(header);
    for (int i = 1; i < length; i++)
      frame_bytes.push_back(header[7:5] == 3'd0 ? 8'(8'h35 + 8'h4B * i) : i == 1 ? IRQ_ENABLE : 8'h2A);
    return 1;
  endfunction

  task automatic test_framing();
    demod_case traffic;
    logic [7:0] frame_bytes[$];
    int channel;
    int count;
    bit [31:0] pattern;

    traffic = load_case(pick_case("back_to_back"));
    set_watchdog(traffic, 1, 2_000_000.0);
    channel = 0;
    for (int c = 7; c >= 0; c--)
      if (traffic.channel_mask[c]) channel = c;

    probe_channels();
    start_case(traffic);
    count = 0;
    while (bad_frame(count, channel, frame_bytes)) begin
      #20_000;
      pattern = 32'h01 + (count % 5) * 32'h0C;
      reg_write(IRQ_ENABLE, pattern);
      u_link.send(frame_bytes);
      reg_expect(IRQ_ENABLE, pattern);
      count++;
      expected_link_errors++;
    end

    // sample frames for channels that are not built
    for (int c = channels_built; c < 8; c++) begin
      #20_000;
      reg_write(IRQ_ENABLE, 32'h15);
      u_link.send('{8'(c), 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88});
      reg_expect(IRQ_ENABLE, 32'h15);
      count++;
      expected_link_errors++;
    end
    if (channels_built == 8)
      note("with eight channels built no channel field is out of range, so that framing error is not sent");

    wait_reads();
    reg_write(IRQ_ENABLE, 0);
    note($sformatf("%0d bad frames sent between good ones", count));
    drain_case();
    check_all_records(traffic);
    check_case_counters(traffic, 0, traffic.counter_value("PACKETS_REFUSED", 0));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Samples flowing and readbacks on the host link when the reset comes
  task automatic mid_traffic(demod_case traffic, realtime run_ns);
    start_case(traffic);
    #(run_ns);
    for (int i = 0; i < 8; i++) reg_expect(ID, ID_VALUE);
    u_link.wait_sent();
    #400;
    u_link.stop_play();
    u_link.paused = 1;
    @(posedge smp_clk);
    #1;
    while (!u_link.idle) #20;
  endtask

  task automatic assert_reset();
    rst_n = 0;
    enter_reset();
    #1;
    if (host_valid !== 1'b0) error("host_valid not low at once when rst_n fell");
  endtask

  // The outcome after every release: the write in the first frame applied,
  // whatever came earlier ignored and uncounted
  task automatic check_after_release(string scenario);
    bit [31:0] value;
    realtime frame_end;
    realtime arrival;
    while (u_host.valid_forbidden) #20;
    u_link.paused = 0;
    reg_check(SYNC_WORD, 32'h5A);
    check_reset_values(SYNC_WORD);
    reg_read_timed(TIMESTAMP, value, frame_end, arrival);
    check_timestamp(value, core_release_time, frame_end, arrival, 0, {"after reset ", scenario});
    note($sformatf("reset %s checked", scenario));
  endtask

  task automatic reset_both_running(bit frame_in_progress);
    @(posedge clk);
    #(clk_high_ns + 1.0);
    assert_reset();
    repeat (4) @(posedge smp_clk);
    u_link.send_now('{8'h20, IRQ_ENABLE, 8'h00, 8'h00, 8'h00, 8'h3F});
    u_link.send_now('{8'h40, IRQ_ENABLE});
    repeat (10) @(posedge clk);
    #2 rst_n = 1;
    count_core_release();
    if (frame_in_progress) begin
      // header taken at or before the release edge, so the frame is ignored
      fork
        count_link_release();
        u_link.send_now('{8'h20, IRQ_ENABLE, 8'h00, 8'h00, 8'h00, 8'h15});
      join
      if (u_link.last_frame_end < link_release_time)
        error("bench: frame meant to be in progress ended before the link release");
      u_link.send_now('{8'h20, SYNC_WORD, 8'h00, 8'h00, 8'h00, 8'h5A});
    end else begin
      count_link_release();
      u_link.send_now('{8'h20, SYNC_WORD, 8'h00, 8'h00, 8'h00, 8'h5A}, 1);
    end
    check_after_release(frame_in_progress ? "with both clocks running, frame in progress at release"
                                          : "with both clocks running, frame right after release");
  endtask

  task automatic reset_clk_stopped();
    @(posedge clk);
    #1 clk_enable = 0;
    #100;
    assert_reset();

    // frames while clk is stopped, with rst_n low and then high
    @(posedge smp_clk);
    u_link.send_now('{8'h20, IRQ_ENABLE, 8'h00, 8'h00, 8'h00, 8'h3F});
    u_link.send_now('{8'h40, IRQ_ENABLE});
    u_link.send_now('{8'hE0, 8'h00});
    #200 rst_n = 1;
    @(posedge smp_clk);
    u_link.send_now('{8'h20, DETECT, 8'h00, 8'h00, 8'h01, 8'h23});
    u_link.send_now('{8'h40, DETECT});
    u_link.send_now('{8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88});
    #500;

    // clk runs again; a frame that starts at once is still in progress at release
    @(posedge smp_clk);
    #10;
    clk_enable = 1;
    -> clk_start;
    count_core_release();
    fork
      count_link_release();
      u_link.send_now('{8'h20, IRQ_ENABLE, 8'h00, 8'h00, 8'h00, 8'h15});
    join
    if (u_link.last_frame_end < link_release_time)
      error("bench: frame meant to be in progress ended before the link release");
    u_link.send_now('{8'h20, SYNC_WORD, 8'h00, 8'h00, 8'h00, 8'h5A});
    check_after_release("with clk stopped");
  endtask

  task automatic reset_smp_clk_stopped();
    @(posedge smp_clk);
    #1 smp_clk_enable = 0;
    #50;
    @(posedge clk);
    #(clk_high_ns + 1.0);
    assert_reset();
    repeat (20) @(posedge clk);
    #2 rst_n = 1;
    count_core_release();
    while (u_host.valid_forbidden) #20;
    #2000;

    // the link domain leaves reset on the second edge once smp_clk runs
    link_count_origin = $realtime;
    smp_clk_enable = 1;
    -> smp_clk_start;
    count_link_release();
    u_link.send_now('{8'h20, SYNC_WORD, 8'h00, 8'h00, 8'h00, 8'h5A}, 1);
    check_after_release("with smp_clk stopped");
  endtask

  task automatic reset_tap_in_scan(demod_case traffic);
    logic unused;
    logic [63:0] data_out;
    logic [3:0] captured;
    bit [31:0] sync_value;

    // IR holds BYPASS, and a scan is under way when trst_n falls
    tap_instruction(IR_BYPASS);
    u_tap.align();
    u_tap.step(1, 0, unused);
    u_tap.step(0, 0, unused);
    u_tap.step(0, 0, unused);
    repeat (5) u_tap.step(0, 1, unused);
    u_tap.trst_n = 0;
    u_tap.step(0, 1, unused);
    u_tap.step(1, 0, unused);
    #(20.0 + 5.0) u_tap.trst_n = 1;

    // the first rising edge after release already moves the state machine
    u_tap.tms = 0;
    u_tap.step(0, 0, unused);
    u_tap.step(1, 0, unused);
    u_tap.step(0, 0, unused);
    u_tap.step(0, 0, unused);
    u_tap.shift(32, 64'h0, data_out);
    u_tap.step(1, 0, unused);
    u_tap.step(0, 0, unused);
    if (data_out[31:0] !== IDCODE_VALUE)
      error($sformatf("first scan after trst_n read %08h, expected IDCODE %08h", data_out[31:0], IDCODE_VALUE));
    u_tap.ir_scan(IR_BYPASS, captured);
    if (captured != 4'b0001) error($sformatf("instruction register captured %04b after trst_n", captured));
    check_bypass("after trst_n");

    // functional logic kept its configuration
    sync_value = reset_value(SYNC_WORD);
    foreach (traffic.setup_address[i])
      if (traffic.setup_address[i] == SYNC_WORD) sync_value = traffic.setup_data[i] & 32'hFF;
    reg_check(CONTROL, 1);
    reg_check(SYNC_WORD, sync_value);
    note("trst_n during a TAP scan checked");
  endtask

  // --------------------------------------------------------------------------
  // Link queue overflow
  // --------------------------------------------------------------------------

  // clk stops with rst_n high, so the queue fills from the link alone. The
  // first eight frames are held and every later one is dropped, the register
  // writes last. Up to 255 drops of each kind are counted.
  task automatic queue_overflow_clk_stopped(int sample_frames, int writes, bit [31:0] irq_enable = 32'h04);
    int dropped_frames;
    int link_errors;
    bit [31:0] status_bits;

    dropped_frames = sample_frames - 8 > 255 ? 255 : sample_frames - 8;
    link_errors = writes > 255 ? 255 : writes;
    status_bits = 0;
    status_bits[2] = dropped_frames > 0;
    status_bits[3] = link_errors > 0;
    reg_write(IRQ_ENABLE, irq_enable);
    reg_check(IRQ_ENABLE, irq_enable);
    u_link.wait_sent();
    u_link.paused = 1;
    while (!u_link.idle) #20;

    @(posedge clk);
    #1 clk_enable = 0;
    #100;

    // samples for channel 0, then writes that find the queue full
    for (int frame = 0; frame < sample_frames; frame++)
      u_link.send_now('{8'h00, 8'(frame), 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77});
    for (int frame = 0; frame < writes; frame++)
      u_link.send_now('{8'h20, DETECT, 8'h00, 8'h00, 8'h01, 8'(frame)});
    check_irq(0, "with clk stopped before the drops are seen");
    #500;

    @(posedge smp_clk);
    #10;
    clk_enable = 1;
    -> clk_start;

    // Held drops reach the counters at one a cycle, so the reads wait for
    // 255 of them
    #(300 * period_ns);
    u_link.paused = 0;

    // held frames drain ahead of these reads
    reg_check(LOST_SAMPLES, 4 * dropped_frames);
    reg_check(LINK_ERRORS, link_errors);
    reg_check(IRQ_STATUS, status_bits);
    reg_check(DETECT, reset_value(DETECT));
    check_irq((status_bits & irq_enable) != 0,
              $sformatf("after %0d sample frames and %0d writes were dropped", sample_frames - 8, writes));

    reg_write(LOST_SAMPLES, 0);
    reg_write(LINK_ERRORS, 0);
    reg_write(IRQ_STATUS, status_bits);
    reg_check(LOST_SAMPLES, 0);
    reg_check(LINK_ERRORS, 0);
    reg_check(IRQ_STATUS, 0);
    check_irq(0, "after IRQ_STATUS was cleared");
    reg_write(IRQ_ENABLE, 0);
    wait_reads();
    note($sformatf("queue overflow with clk stopped checked, %0d sample frames and %0d writes dropped",
                   sample_frames - 8, writes));
  endtask

  // Several frames dropped in one stop of clk, each of them counted
  task automatic test_queue_overflow();
    int sample_frames;
    int writes;
    if (!$value$plusargs("frames=%d", sample_frames)) sample_frames = 12;
    if (!$value$plusargs("writes=%d", writes)) writes = 2;
    queue_overflow_clk_stopped(sample_frames, writes);
  endtask

  // 256 drops of each kind while clk is stopped, one more than the link
  // domain counts, and then a few that must be counted afresh
  task automatic test_drop_count_limit();
    queue_overflow_clk_stopped(264, 256, 32'h0C);
    queue_overflow_clk_stopped(9, 1, 32'h0C);
  endtask

  task automatic test_resets();
    demod_case traffic;
    realtime run_ns;

    traffic = load_case(pick_case("back_to_back"));
    set_watchdog(traffic, 2, 10_000_000.0);
    run_ns = traffic.param_real("reset_after_ns", 300_000.0);

    queue_overflow_clk_stopped(9, 1);

    mid_traffic(traffic, run_ns);
    reset_both_running(0);
    mid_traffic(traffic, run_ns);
    reset_clk_stopped();
    mid_traffic(traffic, run_ns);
    reset_smp_clk_stopped();
    mid_traffic(traffic, run_ns);
    reset_both_running(1);

    // the last case runs to the end around a TAP reset
    u_tap.idle(2);
    start_case(traffic);
    #(run_ns);
    reset_tap_in_scan(traffic);
    drain_case();
    check_all_records(traffic);
    check_case_counters(traffic, 0, traffic.counter_value("PACKETS_REFUSED", 0));
  endtask

  // --------------------------------------------------------------------------
  // TAP and memory BIST
  // --------------------------------------------------------------------------

  // From 16 cycles after the start the run holds the links in reset, so
  // frames sent now must be ignored and no readback may follow them.
  task automatic bist_entry();
    #(bist_start + 16 * period_ns - $realtime);
    enter_reset();
    u_host.reset_pending = 0;
    u_link.send('{8'h40, ID});
    u_link.send('{8'h20, SYNC_WORD, 8'h00, 8'h00, 8'h00, 8'h66});
    u_link.send('{8'h40, SYNC_WORD});
  endtask

  task automatic test_bist();
    demod_case traffic;
    logic [63:0] data_out;
    logic [3:0] captured;
    logic [15:0] status;
    realtime done_time;
    realtime traffic_stop;
    realtime deadline;
    bit [31:0] value;
    realtime frame_end;
    realtime arrival;
    int polls;
    int bist_cycles;
    bit traffic_on;
    string names[12];

    traffic = load_case(pick_case("back_to_back"));
    set_watchdog(traffic, 2, 5_000_000.0);
    names = '{"sample buffer 0", "sample buffer 1", "sample buffer 2", "sample buffer 3",
              "sample buffer 4", "sample buffer 5", "sample buffer 6", "sample buffer 7",
              "transform ping", "transform pong", "context memory", "soft-value memory"};

    // IDCODE and BYPASS
    u_tap.idle(1);
    check_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    check_bypass("with 1111");
    // EXTEST, SAMPLE/PRELOAD and CLAMP have tests of their own
    for (int code = 0; code < 15; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) continue;
      if (code == IR_EXTEST || code == IR_SAMPLE || code == IR_CLAMP) continue;
      tap_instruction(4'(code));
      check_bypass($sformatf("with %04b", code));
    end
    tap_instruction(IR_IDCODE);
    check_idcode("with 0001");
    tap_instruction(IR_BYPASS);
    u_tap.reset_by_tms();
    check_idcode("after five tck cycles with tms high");

    // scans that rest in Pause-IR and Pause-DR
    u_tap.ir_scan_paused(IR_BYPASS, 2, captured);
    if (captured != 4'b0001) error($sformatf("paused IR scan captured %04b, expected 0001", captured));
    check_bypass("loaded by a paused IR scan");
    tap_instruction(IR_IDCODE);
    u_tap.dr_scan_paused(32, 64'h0, 13, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      error($sformatf("IDCODE read %08h through Pause-DR, expected %08h", data_out[31:0], IDCODE_VALUE));
    tap_instruction(IR_MBIST_STATUS);
    tap_data(16, 0, data_out);
    if (data_out[15:0] !== 16'h0000)
      error($sformatf("MBIST_STATUS %04h before any run, expected 0000", data_out[15:0]));
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 0, data_out);
    if (data_out[0] !== 1'b0) error("MBIST_CTRL captured running before any run");
    note("IDCODE, BYPASS and the TAP resets checked");

    // traffic, then the run starts under it
    start_case(traffic);
    #(traffic.param_real("bist_after_ns", 300_000.0));
    traffic_on = 1;
    tap_instruction(IR_MBIST_CTRL);
    u_host.reset_pending = 1;
    tap_data(1, 1, data_out);
    bist_start = u_tap.last_update_time;
    if (data_out[0] !== 1'b0) error("MBIST_CTRL captured running before the run");
    traffic_stop = bist_start + 100_000.0;
    bist_entry();

    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    deadline = bist_start + 2.0 * BIST_LIMIT * period_ns;
    done_time = 0;
    while (done_time == 0 && $realtime < deadline) begin
      tap_data(16, 0, data_out);
      status = data_out[15:0];
      if (status[12]) begin
        done_time = u_tap.last_capture_time;
        break;
      end
      polls++;
      if (status[13] !== 1'b1 || status[11:0] !== 12'h000 || status[15:14] !== 2'b00)
        error($sformatf("MBIST_STATUS %04h during the run, expected running alone", status));
      if (traffic_on && $realtime > traffic_stop) begin
        u_link.stop_play();
        traffic_on = 0;
      end
      if (polls == 4) begin
        // every instruction works during a run, and neither a second start
        // nor a TAP reset disturbs it
        tap_instruction(IR_IDCODE);
        check_idcode("during the run");
        tap_instruction(IR_BYPASS);
        check_bypass("during the run");
        tap_instruction(IR_MBIST_CTRL);
        tap_data(1, 1, data_out);
        if (data_out[0] !== 1'b1) error("MBIST_CTRL did not capture running during the run");
        u_tap.pulse_trst();
        u_tap.idle(1);
        check_idcode("after trst_n during the run");
        tap_instruction(IR_MBIST_STATUS);
      end
    end
    u_link.stop_play();
    if (done_time == 0) begin
      error("memory BIST never reported done");
      finish_run();
    end

    bist_cycles = core_cycles(bist_start, done_time);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    note($sformatf("MBIST_STATUS %04h after %0d polls", status, polls));
    for (int i = 0; i < 12; i++)
      note($sformatf("BIST fail bit %0d (%s): %0d", i, names[i], status[i]));
    if (status[13] !== 1'b0 || status[11:0] !== 12'h000 || status[15:14] !== 2'b00)
      error($sformatf("MBIST_STATUS %04h at the end, expected done alone", status));
    if (bist_cycles >= BIST_LIMIT)
      error($sformatf("memory BIST took %0d core clock cycles, limit %0d", bist_cycles, BIST_LIMIT));
    if (polls == 0)
      error("memory BIST reported done at the first poll");

    tap_data(16, 0, data_out);
    if (data_out[15:0] !== 16'h1000)
      error($sformatf("MBIST_STATUS %04h after the run, expected 1000", data_out[15:0]));

    // registers are back at their reset values
    #1000;
    u_host.valid_forbidden = 0;
    check_reset_values();
    reg_read_timed(TIMESTAMP, value, frame_end, arrival);
    if (core_cycles(bist_start, arrival) < int'(value[26:0]) || value[31:27] != 0)
      error($sformatf("TIMESTAMP %08h after BIST, not restarted by the run", value));

    // a run that ended before the samples stopped leaves the sample count off
    if (done_time < traffic_stop && traffic_on) begin
      note("BIST ended while samples still flowed, so the chip is reset before the next case");
      chip_reset(20);
    end

    // configured again, the chip decodes
    pps_enable = 1;
    run_whole_case(traffic);

    bist_in_test_mode();
  endtask

  // In test mode the macros' BIST ports are held off, so a run started
  // through the TAP reaches no macro and every built macro fails.
  task automatic bist_in_test_mode();
    logic [63:0] data_out;
    logic [15:0] expected_status;
    realtime deadline;

    probe_channels();
    pps_enable = 0;
    u_host.enabled = 0;
    rst_n = 0;
    enter_reset();
    #100 test_mode = 1;
    #100 rst_n = 1;
    #1000;

    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 1, data_out);
    tap_instruction(IR_MBIST_STATUS);
    deadline = $realtime + 2.0 * BIST_LIMIT * period_ns;
    do begin
      #20_000;
      tap_data(16, 0, data_out);
    end while (data_out[12] !== 1'b1 && $realtime < deadline);
    expected_status = 16'h1F00 | 16'((1 << channels_built) - 1);
    if (data_out[15:0] !== expected_status)
      error($sformatf("MBIST_STATUS %04h after a run in test mode, expected %04h", data_out[15:0], expected_status));
    else
      note($sformatf("MBIST_STATUS %04h after a run in test mode", data_out[15:0]));

    rst_n = 0;
    #100 test_mode = 0;
    #100;
    u_host.enabled = 1;
    chip_reset(20);
    reg_check(ID, ID_VALUE);
  endtask

  // --------------------------------------------------------------------------
  // BIST runs and rst_n
  // --------------------------------------------------------------------------

  localparam int BIST_RUN_CYCLES = 30748;

  task automatic check_bist_status(logic [15:0] expected, string when);
    logic [63:0] data_out;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(16, 0, data_out);
    if (data_out[15:0] !== expected)
      error($sformatf("MBIST_STATUS %04h %s, expected %04h", data_out[15:0], when, expected));
  endtask

  task automatic bist_start_scan(string when);
    logic [63:0] data_out;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 1, data_out);
    bist_start = u_tap.last_update_time;
    if (data_out[0] !== 1'b0) error($sformatf("MBIST_CTRL captured running %s", when));
  endtask

  task automatic test_bist_reset();
    realtime release_time;

    watchdog_ns = $realtime + 3_000_000.0;

    // Run started with tck then stopped low in Run-Test/Idle, so the TAP
    // cannot see the acknowledge before rst_n stops the run.
    u_tap.pulse_trst();
    u_tap.idle(1);
    bist_start_scan("before the first run");
    bist_entry();
    #(bist_start + 5000 * period_ns - $realtime);
    chip_reset(30);
    release_time = core_release_time;
    reg_write(SYNC_WORD, 32'h12);
    reg_expect(SYNC_WORD, 32'h12);
    #(2000 * period_ns);
    check_bist_status(16'h0000, "2,000 cycles after rst_n stopped a run");
    wait_reads();
    u_host.flush();

    // a run started again at the release would have ended by now
    #(release_time + (BIST_RUN_CYCLES + 1250) * period_ns - $realtime);
    check_bist_status(16'h0000, "32,000 cycles after rst_n stopped a run");
    reg_check(SYNC_WORD, 32'h12);
    u_host.flush();
    note("run stopped by rst_n with tck stopped, and not started again");

    // rst_n falls 35 ns after the Update-DR edge with tck running, when the
    // run has started and the TAP has not yet seen the acknowledge
    bist_start_scan("before the second run");
    fork
      u_tap.idle(40);
      begin
        #(bist_start + 60.0 - $realtime);
        rst_n = 0;
        enter_reset();
        repeat (30) @(posedge clk);
        #2 rst_n = 1;
        wait_releases();
      end
    join
    check_bist_status(16'h0000, "after rst_n stopped a run within the request handshake");
    reg_write(SYNC_WORD, 32'h21);
    reg_check(SYNC_WORD, 32'h21);
    u_host.flush();
    note("run stopped by rst_n within the request handshake, and not started again");

    // a start made while rst_n is low runs once the core leaves reset, with
    // tck stopped after the scan
    @(posedge clk);
    #(clk_high_ns + 1.0) rst_n = 0;
    enter_reset();
    bist_start_scan("with rst_n low");
    repeat (20) @(posedge clk);
    #2 rst_n = 1;
    count_core_release();
    release_time = core_release_time;
    while (u_host.valid_forbidden) #20;
    u_host.valid_forbidden = 1;
    check_bist_status(16'h2000, "just after the release of a start held by rst_n");
    u_link.send('{8'h40, ID});
    #(release_time + (BIST_RUN_CYCLES - 200) * period_ns - $realtime);
    check_bist_status(16'h2000, "200 cycles before the held run should end");
    #(release_time + (BIST_RUN_CYCLES + 200) * period_ns - $realtime);
    check_bist_status(16'h1000, "200 cycles after the held run should have ended");
    u_host.valid_forbidden = 0;
    reg_check(ID, ID_VALUE);
    note("start held by rst_n ran from the release");
  endtask


  // ==========================================================================
  // Boundary scan
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Register and pins
  // --------------------------------------------------------------------------

  // Cell 0 stands next to tdo, so it is the first bit out and the last in
  localparam int BOUNDARY_LENGTH = 26;
  localparam bit [BOUNDARY_LENGTH-1:0] OUTPUT_CELLS = 26'h000_5EFC;
  localparam int  PATTERNS  = 10;
  localparam real MOVING_NS = 25.0;

  typedef logic [BOUNDARY_LENGTH-1:0] cells_t;

  string cell_port [BOUNDARY_LENGTH] = '{
    "rst_n", "scan_en", "host_data[0]", "host_data[1]", "host_data[2]", "host_data[3]", "host_clk",
    "host_valid", "host_ready", "host_data[4]", "host_data[5]", "host_data[6]", "host_data[7]", "clk",
    "irq", "pps", "smp_data[7]", "smp_data[6]", "smp_data[5]", "smp_data[4]", "smp_frame", "smp_clk",
    "smp_data[3]", "smp_data[2]", "smp_data[1]", "smp_data[0]"};

  wire [BOUNDARY_LENGTH-1:0] pins = {
    smp_data[0], smp_data[1], smp_data[2], smp_data[3], smp_clk, smp_frame, smp_data[4], smp_data[5],
    smp_data[6], smp_data[7], pps, irq, clk, host_data[7], host_data[6], host_data[5], host_data[4],
    host_ready, host_valid, host_clk, host_data[3], host_data[2], host_data[1], host_data[0], scan_en,
    rst_n};

  // Time of the last change at each pin
  realtime pin_changed [BOUNDARY_LENGTH];
  cells_t  pins_before = 'x;

  initial begin
    for (int i = 0; i < BOUNDARY_LENGTH; i++) pin_changed[i] = 0;
  end

  always @(pins) begin
    for (int i = 0; i < BOUNDARY_LENGTH; i++)
      if (pins[i] !== pins_before[i]) pin_changed[i] = $realtime;
    pins_before = pins;
  end

  // --------------------------------------------------------------------------
  // host_clk pulse widths
  // --------------------------------------------------------------------------

  // Every high and low phase of host_clk lasts two core clock periods. A
  // phase counts only when its first edge was seen while watching.
  bit      runt_watch = 0;
  realtime host_clk_edge = -1;
  realtime shortest_phase = 0;
  int      host_clk_phases = 0;

  function automatic void watch_host_clock(bit enable);
    runt_watch = enable;
    host_clk_edge = -1;
    host_clk_phases = 0;
    shortest_phase = 0;
  endfunction

  always @(host_clk) begin
    if (runt_watch && host_clk_edge >= 0) begin
      if (host_clk_phases == 0 || $realtime - host_clk_edge < shortest_phase)
        shortest_phase = $realtime - host_clk_edge;
      host_clk_phases++;
      if ($realtime - host_clk_edge < 2.0 * period_ns - 0.01)
        error($sformatf("host_clk phase of %0.3f ns ending in %b, shorter than two core clock periods",
                        $realtime - host_clk_edge, host_clk));
    end
    host_clk_edge = runt_watch ? $realtime : -1;
  end

  // --------------------------------------------------------------------------
  // Board drive
  // --------------------------------------------------------------------------

  // Both clocks stop low, the link idle, and the bench takes every input pin
  task automatic board_take_pins();
    pps_enable = 0;
    u_host.enabled = 0;
    pause_link();
    stop_core_clock();
    @(posedge smp_clk);
    #1 smp_clk_enable = 0;
    #(clk_high_ns + 11.0);
    board_frame = link_frame;
    board_data = link_data;
    board_ready = monitor_ready;
    board_drive = 1;
  endtask

  task automatic board_release_pins();
    board_drive = 0;
    scan_en = 0;
    pps = 0;
    clk = 0;
    smp_clk = 0;
    smp_clk_enable = 1;
    -> smp_clk_start;
    start_core_clock();
    u_link.paused = 0;
  endtask

  task automatic drive_inputs(cells_t value);
    rst_n = value[0];
    scan_en = value[1];
    board_ready = value[8];
    clk = value[13];
    pps = value[15];
    board_data[7] = value[16];
    board_data[6] = value[17];
    board_data[5] = value[18];
    board_data[4] = value[19];
    board_frame = value[20];
    smp_clk = value[21];
    board_data[3] = value[22];
    board_data[2] = value[23];
    board_data[1] = value[24];
    board_data[0] = value[25];
  endtask

  // Counting sequence: cell c carries the five bits of c + 1 and then their
  // complements, so every pin has a code of its own and sees both levels
  function automatic cells_t interconnect_pattern(int index);
    cells_t value;
    bit [4:0] code;
    for (int c = 0; c < BOUNDARY_LENGTH; c++) begin
      code = 5'(c + 1);
      value[c] = index < 5 ? code[index] : !code[index - 5];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Scans and checks
  // --------------------------------------------------------------------------

  cells_t captured;
  cells_t capture_pins;
  cells_t capture_stable;

  // The pins are read MOVING_NS after the capture edge. A pin that changes
  // within half a tck period of that edge has no defined captured value.
  task automatic boundary_scan(cells_t data_in);
    logic [63:0] data_out;
    fork
      begin
        @(u_tap.dr_capture_edge);
        #(MOVING_NS);
        capture_pins = pins;
        for (int i = 0; i < BOUNDARY_LENGTH; i++)
          capture_stable[i] = pin_changed[i] < u_tap.last_capture_time - MOVING_NS;
      end
    join_none
    u_tap.dr_capture();
    u_tap.dr_finish(BOUNDARY_LENGTH, 64'(data_in), data_out);
    captured = data_out[BOUNDARY_LENGTH-1:0];
  endtask

  function automatic void check_outputs(cells_t expected, string when, cells_t mask = OUTPUT_CELLS);
    for (int i = 0; i < BOUNDARY_LENGTH; i++)
      if (mask[i] && pins[i] !== expected[i])
        error($sformatf("%s is %b %s, expected %b", cell_port[i], pins[i], when, expected[i]));
  endfunction

  // Every output that changed since before did so at time at
  function automatic void check_output_edges(cells_t earlier, realtime at, string when);
    for (int i = 0; i < BOUNDARY_LENGTH; i++)
      if (OUTPUT_CELLS[i] && pins[i] !== earlier[i] &&
          (pin_changed[i] < at - 0.001 || pin_changed[i] > at + 0.001))
        error($sformatf("%s changed at %0.3f ns, expected at %0.3f ns %s", cell_port[i], pin_changed[i], at, when));
  endfunction

  function automatic void check_outputs_still(realtime since, string when);
    for (int i = 0; i < BOUNDARY_LENGTH; i++)
      if (OUTPUT_CELLS[i] && pin_changed[i] > since + 0.001)
        error($sformatf("%s moved at %0.3f ns %s", cell_port[i], pin_changed[i], when));
  endfunction

  // SAMPLE/PRELOAD loads value into the update stages, then EXTEST drives it
  task automatic enter_extest(cells_t value, bit core_still);
    logic [63:0] data_out;
    cells_t earlier;
    u_host.enabled = 0;
    tap_instruction(IR_SAMPLE);
    tap_data(BOUNDARY_LENGTH, 64'(value), data_out);
    earlier = pins;
    tap_instruction(IR_EXTEST);
    check_outputs(value, "once EXTEST is loaded");
    if (core_still) check_output_edges(earlier, u_tap.last_update_time, "at the falling edge in Update-IR");
  endtask

  // The specified exit: rst_n low, TAP reset, rst_n high
  task automatic leave_by_reset();
    rst_n = 0;
    enter_reset();
    #100;
    u_tap.pulse_trst();
    if (board_drive) board_release_pins();
    u_host.enabled = 1;
    repeat (20) @(posedge clk);
    #2 rst_n = 1;
    wait_releases();
    check_host_clock();
  endtask

  // --------------------------------------------------------------------------
  // SAMPLE in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_boundary_sample();
    demod_case traffic;
    int captures;
    int compared [BOUNDARY_LENGTH];
    int excluded [BOUNDARY_LENGTH];
    int seen_high [BOUNDARY_LENGTH];
    bit clock_stopped;
    realtime spacing;
    realtime deadline;
    realtime stopped_at;
    string one_level;

    traffic = load_case(pick_case("back_to_back"));
    set_watchdog(traffic, 1, 0);
    u_tap.idle(1);
    if (!$value$plusargs("captures=%d", captures)) captures = 24;
    for (int i = 0; i < BOUNDARY_LENGTH; i++) begin
      compared[i] = 0;
      excluded[i] = 0;
      seen_high[i] = 0;
    end

    // irq rises with the first status record, host_ready follows a pattern
    u_host.ready_pattern = 1;
    reg_write(IRQ_ENABLE, 32'h01);
    tap_instruction(IR_SAMPLE);
    start_case(traffic);
    spacing = traffic.duration_ns() / (captures + 1);
    while (u_link.sample_frames_sent == 0) #100;

    // The captures step 5.3 ns further each time against the even spacing,
    // so that they fall at every phase of the clocks. clk stops for every
    // second one, which leaves the core's outputs still.
    for (int n = 0; n < captures; n++) begin
      if (u_link.play_start + (n + 1) * spacing + n * 5.3 > $realtime)
        #(u_link.play_start + (n + 1) * spacing + n * 5.3 - $realtime);
      if (n % 4 == 2) begin
        pps = 1;
        last_pps_time = $realtime;
        u_host.pps_sent++;
      end

      // one capture with a record held by the host, so host_valid is high
      if (n == captures / 2) begin
        deadline = $realtime + 400_000.0;
        while (u_host.record_bytes.size() == 0 && $realtime < deadline) #20;
        u_host.ready_hold_low = 1;
        deadline = $realtime + 10_000.0;
        while (!(host_ready === 1'b0 && host_valid === 1'b1) && $realtime < deadline) #20;
        if (host_valid !== 1'b1) error("bench: no record was held for a capture");
      end

      clock_stopped = n % 2 == 1;
      if (clock_stopped) begin
        stop_core_clock();
        #(clk_high_ns);
        stopped_at = $realtime;
      end
      boundary_scan(cells_t'($urandom));
      if (clock_stopped) begin
        check_outputs_still(stopped_at, "with clk stopped through a SAMPLE/PRELOAD scan");
        start_core_clock();
      end
      pps = 0;
      u_host.ready_hold_low = 0;

      // the level of a running clock is not defined at the capture edge
      for (int i = 0; i < BOUNDARY_LENGTH; i++) begin
        if (!capture_stable[i] || i == 21 || (i == 13 && !clock_stopped)) begin
          excluded[i]++;
        end else begin
          compared[i]++;
          if (capture_pins[i] === 1'b1) seen_high[i]++;
          if (captured[i] !== capture_pins[i])
            error($sformatf("SAMPLE %0d: cell %0d (%s) captured %b, the pin was %b at the capture edge",
                            n, i, cell_port[i], captured[i], capture_pins[i]));
        end
      end
    end

    // the captures left the traffic alone
    drain_case();
    check_all_records(traffic);
    check_case_counters(traffic, 0, traffic.counter_value("PACKETS_REFUSED", 0));

    one_level = "";
    for (int i = 0; i < BOUNDARY_LENGTH; i++) begin
      note($sformatf("SAMPLE cell %0d %s: compared %0d times (%0d high), left out %0d times",
                     i, cell_port[i], compared[i], seen_high[i], excluded[i]));
      if (compared[i] == 0 && i != 21)
        error($sformatf("SAMPLE never found %s still at a capture edge", cell_port[i]));
      else if (seen_high[i] == 0 || seen_high[i] == compared[i])
        one_level = {one_level, " ", cell_port[i]};
    end
    note($sformatf("SAMPLE left out a pin that moved within %0.1f ns of the capture edge, and smp_clk and a running clk",
                   MOVING_NS));
    if (one_level != "") note($sformatf("SAMPLE saw these pins at one level only:%s", one_level));
    reg_write(IRQ_ENABLE, 0);
    wait_reads();
  endtask

  // --------------------------------------------------------------------------
  // PRELOAD and EXTEST as an interconnect test, CLAMP and test_mode
  // --------------------------------------------------------------------------

  task automatic test_boundary_extest();
    cells_t core_values;
    cells_t pattern;
    cells_t next;
    cells_t earlier;
    logic [63:0] data_out;
    logic [63:0] marker;
    int mismatches;

    watchdog_ns = $realtime + 3_000_000.0;

    // identification, bypass and the instruction register's capture
    u_tap.idle(1);
    check_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    check_bypass("with 1111");
    for (int code = 4; code < 15; code++) begin
      if (code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) continue;
      tap_instruction(4'(code));
      check_bypass($sformatf("with %04b", code));
    end
    tap_instruction(IR_IDCODE);
    check_idcode("with 0001");

    // Capture-IR straight to Update-IR loads the captured 0001
    tap_instruction(IR_BYPASS);
    u_tap.capture_only(1);
    check_idcode("after Capture-IR went straight to Update-IR");
    u_tap.capture_only(0);
    check_idcode("after Capture-DR went straight to Update-DR");

    // a marker leaves the register after exactly its length
    marker = 64'h0000_0000_C5A3_96E1;
    tap_instruction(IR_SAMPLE);
    tap_data(BOUNDARY_LENGTH + 32, marker, data_out);
    if (data_out[BOUNDARY_LENGTH +: 32] !== marker[31:0])
      error($sformatf("marker %08h left the boundary register as %08h after %0d bits",
                      marker[31:0], data_out[BOUNDARY_LENGTH +: 32], BOUNDARY_LENGTH));

    // PRELOAD under SAMPLE leaves the pins with the core
    board_take_pins();
    core_values = pins;
    pattern = interconnect_pattern(0);
    drive_inputs(pattern);
    #10;
    boundary_scan(pattern);
    check_outputs(core_values, "after PRELOAD");
    for (int c = 0; c < BOUNDARY_LENGTH; c++)
      if (!OUTPUT_CELLS[c] && captured[c] !== pattern[c])
        error($sformatf("SAMPLE: cell %0d (%s) captured %b, driven %b", c, cell_port[c], captured[c], pattern[c]));
    earlier = pins;
    tap_instruction(IR_EXTEST);
    check_outputs(pattern, "once EXTEST is loaded");
    check_output_edges(earlier, u_tap.last_update_time, "at the falling edge in Update-IR");

    // each scan captures the inputs of one pattern and updates the next
    mismatches = 0;
    for (int index = 0; index < PATTERNS; index++) begin
      pattern = interconnect_pattern(index);
      next = interconnect_pattern((index + 1) % PATTERNS);
      drive_inputs(pattern);
      #10;
      earlier = pins;
      boundary_scan(next);
      for (int c = 0; c < BOUNDARY_LENGTH; c++)
        if (!OUTPUT_CELLS[c] && captured[c] !== pattern[c]) begin
          mismatches++;
          error($sformatf("EXTEST pattern %0d: cell %0d (%s) captured %b, driven %b",
                          index, c, cell_port[c], captured[c], pattern[c]));
        end
      check_outputs(next, $sformatf("after pattern %0d was updated", (index + 1) % PATTERNS));
      check_output_edges(earlier, u_tap.last_update_time, "at the falling edge in Update-DR");
    end
    note($sformatf("EXTEST: %0d patterns over %0d cells, %0d captures wrong", PATTERNS, BOUNDARY_LENGTH, mismatches));

    // CLAMP drives the update stages with BYPASS as its data register
    pattern = interconnect_pattern(3);
    tap_instruction(IR_SAMPLE);
    boundary_scan(pattern);
    tap_instruction(IR_CLAMP);
    check_outputs(pattern, "once CLAMP is loaded");
    check_bypass("with CLAMP");
    check_outputs(pattern, "after a BYPASS scan under CLAMP");

    // test_mode at 1 gives the outputs back to the core under EXTEST, with
    // the core held in reset so that its outputs stay still
    drive_inputs('0);
    #10;
    test_mode = 1;
    #10;
    tap_instruction(IR_EXTEST);
    boundary_scan(pins);
    core_values = captured;
    check_outputs(core_values, "with test_mode at 1 under EXTEST, against the core's captured values");
    boundary_scan(~core_values);
    check_outputs(core_values, "with test_mode at 1 after an update of their complements");
    test_mode = 0;
    #10;
    check_outputs(~core_values, "under EXTEST once test_mode fell");
    test_mode = 1;
    #10;
    check_outputs(core_values, "under EXTEST once test_mode rose again");

    // and under CLAMP
    tap_instruction(IR_SAMPLE);
    boundary_scan(~core_values);
    tap_instruction(IR_CLAMP);
    check_outputs(core_values, "with test_mode at 1 under CLAMP");
    test_mode = 0;
    #10;
    check_outputs(~core_values, "under CLAMP once test_mode fell");
    test_mode = 1;
    #10;
    check_outputs(core_values, "under CLAMP once test_mode rose again");
    test_mode = 0;
    note("EXTEST, CLAMP and test_mode at 1 checked at the output pins");

    // leave as specified, then the chip works
    leave_by_reset();
    check_reset_values();
    reg_check(ID, ID_VALUE);
  endtask

  // --------------------------------------------------------------------------
  // TAP resets and rst_n in EXTEST
  // --------------------------------------------------------------------------

  task automatic test_boundary_reset();
    demod_case traffic;
    cells_t core_values;
    cells_t driven;
    realtime reset_time;
    cells_t in_reset;

    traffic = load_case(pick_case("back_to_back"));
    set_watchdog(traffic, 1, 2_000_000.0);
    u_tap.idle(1);

    // clk stopped, so the core's outputs are known and still
    u_host.enabled = 0;
    stop_core_clock();
    #(clk_high_ns + 1.0);
    core_values = pins;

    // trst_n gives the outputs back at once
    enter_extest(~core_values, 1);
    #100;
    u_tap.trst_n = 0;
    reset_time = $realtime;
    #1;
    check_outputs(core_values, "once trst_n fell in EXTEST");
    check_output_edges(~core_values, reset_time, "when trst_n fell");
    u_tap.tms = 1;
    #100 u_tap.trst_n = 1;
    #100;
    u_tap.idle(1);
    check_idcode("after trst_n in EXTEST");
    check_outputs(core_values, "after trst_n in EXTEST and an IDCODE scan");

    // five tck cycles with tms high from Pause-DR, then tck stopped
    enter_extest(~core_values, 1);
    u_tap.dr_pause_then_reset(BOUNDARY_LENGTH, 64'(~core_values));
    check_outputs(core_values, "after five tck cycles with tms high from Pause-DR");
    check_output_edges(~core_values, u_tap.reset_fall_time, "at the falling edge in Test-Logic-Reset");
    #2000;
    check_outputs(core_values, "2 us later with tck stopped");
    u_tap.idle(1);
    check_idcode("after five tck cycles with tms high in EXTEST");
    note("outputs back with the core at trst_n and at the falling edge in Test-Logic-Reset");

    // rst_n low in EXTEST: the pins keep the register's values and the
    // core goes into reset behind them
    start_core_clock();
    driven = OUTPUT_CELLS;
    enter_extest(driven, 0);
    @(posedge clk);
    #(clk_high_ns + 1.0);
    rst_n = 0;
    reset_time = $realtime;
    enter_reset();
    repeat (20) @(posedge clk);
    check_outputs(driven, "with rst_n low in EXTEST");
    check_outputs_still(reset_time, "after rst_n fell in EXTEST");
    // the output cells capture the core's reset values, all 0
    boundary_scan(driven);
    in_reset = OUTPUT_CELLS;
    in_reset[0] = 1;
    for (int c = 0; c < BOUNDARY_LENGTH; c++)
      if (in_reset[c] && captured[c] !== 1'b0)
        error($sformatf("EXTEST with rst_n low: cell %0d (%s) captured %b, expected 0", c, cell_port[c], captured[c]));
    check_outputs(driven, "after an EXTEST scan with rst_n low");

    // TAP reset with rst_n still low: the core's reset values appear
    u_tap.pulse_trst();
    check_outputs(26'h0, "after trst_n with rst_n low");
    u_host.enabled = 1;
    repeat (4) @(posedge clk);
    #2 rst_n = 1;
    wait_releases();
    check_host_clock();
    note("rst_n low in EXTEST checked, left by trst_n and then rst_n");

    // functional traffic afterwards
    run_whole_case(traffic);
  endtask

  // --------------------------------------------------------------------------
  // Leaving EXTEST with the host link stalled
  // --------------------------------------------------------------------------

  task automatic test_boundary_exit();
    demod_case traffic;
    cells_t safe;
    realtime entry_time;
    realtime deadline;
    logic [63:0] data_out;
    int taken;

    traffic = load_case(pick_case("back_to_back"));
    set_watchdog(traffic, 2, 2_000_000.0);
    u_tap.idle(1);

    // a record under way when the host stalls
    start_case(traffic);
    deadline = $realtime + traffic.duration_ns();
    while (u_host.record_bytes.size() < 2 && $realtime < deadline) #20;
    u_host.ready_hold_low = 1;
    deadline = $realtime + 10_000.0;
    while (!(host_ready === 1'b0 && host_valid === 1'b1) && $realtime < deadline) #20;
    if (host_ready !== 1'b0 || host_valid !== 1'b1)
      error("bench: no record was offered with host_ready low");
    taken = u_host.record_bytes.size();
    note($sformatf("host link stalled with %0d bytes of a record taken", taken));

    // EXTEST with the pin list's safe values while the core goes on
    safe = '0;
    tap_instruction(IR_SAMPLE);
    tap_data(BOUNDARY_LENGTH, 64'(safe), data_out);
    tap_instruction(IR_EXTEST);
    entry_time = u_tap.last_update_time;
    watch_host_clock(1);
    check_outputs(safe, "once EXTEST is loaded");
    #50_000;
    check_outputs(safe, "50 us into EXTEST");
    check_outputs_still(entry_time, "in EXTEST");

    // leave in the specified order
    u_link.stop_play();
    @(posedge clk);
    #(clk_high_ns + 1.0);
    rst_n = 0;
    enter_reset();
    #100;
    u_tap.reset_by_tms();
    check_outputs(26'h0, "after the TAP reset with rst_n low");
    repeat (10) @(posedge clk);
    u_host.ready_hold_low = 0;
    #2 rst_n = 1;
    wait_releases();
    check_host_clock();

    // every record of the next traffic
    u_link.paused = 0;
    run_whole_case(traffic);
    note($sformatf("host_clk: %0d phases after EXTEST was entered, the shortest %0.3f ns",
                   host_clk_phases, shortest_phase));
    if (host_clk_phases == 0) error("bench: no host_clk phase was measured after EXTEST");
    watch_host_clock(0);
  endtask

  // --------------------------------------------------------------------------
  // Tests in one run
  // --------------------------------------------------------------------------

  // A run may name several tests, separated by commas, with a chip and TAP
  // reset between them
  task automatic between_tests();
    u_link.stop_play();
    u_host.disarm();
    u_host.ready_pattern = 0;
    u_host.ready_hold_low = 0;
    u_host.read_drops_allowed = 0;
    u_host.abort_allowed = 0;
    pps_enable = 0;
    expected_link_errors = 0;
    watch_host_clock(0);
    u_tap.pulse_trst();
    chip_reset(20);
    u_link.paused = 0;
    u_tap.idle(1);
  endtask


  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  function automatic string_queue_t split_tests(string text);
    string_queue_t names;
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == 8'h2C) begin
        if (i > start) names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
    return names;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "decode_sf7_sf8":  test_decode("decode_sf7_sf8");
      "decode_sf9_sf10": test_decode("decode_sf9_sf10");
      "back_to_back":    test_back_to_back();
      "read_burst":      test_read_burst();
      "in_flight":       test_in_flight();
      "registers":       test_registers();
      "stale_skip_count": test_stale_skip_count();
      "stale_far_behind": test_stale_far_behind();
      "framing":         test_framing();
      "resets":          test_resets();
      "backpressure":    test_backpressure();
      "bist":            test_bist();
      "bist_reset":      test_bist_reset();
      "queue_overflow":  test_queue_overflow();
      "drop_count_limit": test_drop_count_limit();
      "boundary_sample": test_boundary_sample();
      "boundary_extest": test_boundary_extest();
      "boundary_reset":  test_boundary_reset();
      "boundary_exit":   test_boundary_exit();
      default:           error($sformatf("unknown test '%s'", name));
    endcase
  endtask

  initial begin : main
    string_queue_t tests;
    real period_argument;
    if ($value$plusargs("period_ns=%f", period_argument)) period_ns = period_argument;
    clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));

    // Both resets fall after time 0, so that every asynchronous reset sees
    // an edge whatever state the flops start in. tck runs while trst_n is
    // low. Outputs are judged only once the reset has acted.
    #1;
    rst_n = 0;
    u_tap.trst_n = 0;
    u_tap.start_clock();
    #20;
    enter_reset();
    u_host.enabled = 1;
    #180;
    u_tap.trst_n = 1;
    u_tap.stop_clock();
    chip_reset(20);
    check_host_clock();

    tests = split_tests(test_name);
    if (tests.size() == 0) error("no test named (+test=NAME[,NAME...])");
    foreach (tests[i]) begin
      if (i > 0) between_tests();
      note($sformatf("test %s", tests[i]));
      run_test(tests[i]);
    end

    finish_run();
  end

endmodule
