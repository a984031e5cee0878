// ============================================================================
// ctrl_tb.sv
// Unit testbench of the register block and scheduler
// ============================================================================

`timescale 1ns / 1ps

module ctrl_tb;
  import demod_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   reg_valid = 1'b0;
  logic                   reg_write = 1'b0;
  logic [7:0]             reg_addr = 8'd0;
  logic [31:0]            reg_wdata = 32'd0;
  logic                   rb_valid;
  logic [7:0]             rb_addr;
  logic [31:0]            rb_data;
  logic                   cfg_run;
  logic [7:0]             cfg_channel_enable;
  logic [3:0]             cfg_sf_enable;
  logic [7:0]             cfg_threshold;
  logic [3:0]             cfg_preamble_min;
  logic [7:0]             cfg_sync_word;
  logic [CHANNELS*20-1:0] cfg_freq_corr;
  logic [31:0]            ctx_ready = 32'd0;
  logic                   load_ready = 1'b0;
  logic                   grant_valid;
  logic [4:0]             grant_context;
  logic                   lost_frame = 1'b0;
  logic                   link_error = 1'b0;
  logic                   ev_lost = 1'b0;
  logic [16:0]            ev_lost_count = 17'd0;
  logic                   ev_refused = 1'b0;
  logic                   ev_status = 1'b0;
  logic                   ev_crc_error = 1'b0;
  logic                   ev_header_error = 1'b0;
  logic                   ev_dropped = 1'b0;
  logic                   res_valid = 1'b0;
  logic [3:0]             res_sf = 4'd0;
  logic [15:0]            res_cycles = 16'd0;
  logic                   engine_busy = 1'b0;
  logic [31:0]            active = 32'd0;
  logic [15:0]            slots_busy = 16'd0;
  logic                   pps = 1'b0;
  logic [31:0]            timestamp;
  logic                   irq;

  int                     errors = 0;

  ctrl dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .rb_valid           (rb_valid),
    .rb_addr            (rb_addr),
    .rb_data            (rb_data),
    .cfg_run            (cfg_run),
    .cfg_channel_enable (cfg_channel_enable),
    .cfg_sf_enable      (cfg_sf_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_preamble_min   (cfg_preamble_min),
    .cfg_sync_word      (cfg_sync_word),
    .cfg_freq_corr      (cfg_freq_corr),
    .ctx_ready          (ctx_ready),
    .load_ready         (load_ready),
    .grant_valid        (grant_valid),
    .grant_context      (grant_context),
    .lost_frame         (lost_frame),
    .link_error         (link_error),
    .ev_lost            (ev_lost),
    .ev_lost_count      (ev_lost_count),
    .ev_refused         (ev_refused),
    .ev_status          (ev_status),
    .ev_crc_error       (ev_crc_error),
    .ev_header_error    (ev_header_error),
    .ev_dropped         (ev_dropped),
    .res_valid          (res_valid),
    .res_sf             (res_sf),
    .res_cycles         (res_cycles),
    .engine_busy        (engine_busy),
    .active             (active),
    .slots_busy         (slots_busy),
    .pps                (pps),
    .timestamp          (timestamp),
    .irq                (irq)
  );

  // ---------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------
  always #4.3475 clk = ~clk;

  initial begin
    #5ms;
    $display("UNIT FAIL: watchdog");
    $fatal(1);
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge, away from the sampling edge.
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_wdata = $urandom();
    reg_addr  = 8'($urandom());
    reg_write = 1'($urandom());
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    reg_access(1'b1, addr, data);
    if (rb_valid) begin
      $display("ERROR: readback after a write to %h", addr);
      errors++;
    end
  endtask

  // The readback is checked in the cycle after the read
  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what);
    reg_access(1'b0, addr, 32'd0);
    if (!rb_valid || (rb_addr != addr) || (rb_data != value)) begin
      $display("ERROR: %s: read %h gave valid %b addr %h data %h, expected %h at %0t",
               what, addr, rb_valid, rb_addr, rb_data, value, $time);
      errors++;
    end
    @(negedge clk);
    if (rb_valid) begin
      $display("ERROR: readback of %h longer than one cycle", addr);
      errors++;
    end
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR: %s at %0t", what, $time);
      errors++;
    end
  endtask

  // One event pulse on the chosen input
  task automatic pulse(input int source, input int count = 1);
    repeat (count) begin
      @(negedge clk);
      case (source)
        0: ev_status       = 1'b1;
        1: ev_dropped      = 1'b1;
        2: lost_frame      = 1'b1;
        3: link_error      = 1'b1;
        4: ev_refused      = 1'b1;
        5: ev_header_error = 1'b1;
        6: ev_crc_error    = 1'b1;
        7: engine_busy     = 1'b1;
        default: ev_lost   = 1'b1;
      endcase
      @(negedge clk);
      {ev_status, ev_dropped, lost_frame, link_error, ev_refused, ev_header_error, ev_crc_error, engine_busy, ev_lost} = '0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scheduler model
  // ---------------------------------------------------------------------------
  // ctx_ready behaves as det_track's does: a granted context drops from the
  // cycle after its grant and returns some cycles later.
  bit       scheduler_test = 1'b0;
  bit       grant_before   = 1'b0;
  int       grants = 0;
  int       last_grant = 31;
  int       release_wait [32];
  int       grant_count [32];

  function automatic int next_in_turn(input logic [31:0] ready, input int last);
    for (int step = 1; step <= 32; step++) begin
      if (ready[(last + step) % 32]) begin
        return (last + step) % 32;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (scheduler_test) begin
      automatic logic [31:0] ready_now = ctx_ready;
      automatic bit          load_now  = load_ready;
      automatic bit          grant_now = grant_valid;
      automatic bit          held_now  = grant_before;
      automatic int          expected  = next_in_turn(ready_now, last_grant);
      grant_before = grant_now;
      @(negedge clk);
      if (load_now && !grant_now && !held_now && (ready_now != 32'd0)) begin
        check(grant_valid && (int'(grant_context) == expected), "round-robin grant");
        last_grant = expected;
        grants++;
        grant_count[expected]++;
        ctx_ready[expected] = 1'b0;
        release_wait[expected] = 2 + $urandom_range(40);
      end else begin
        check(!grant_valid, "grant without request, load_ready or a free cycle");
      end
      for (int i = 0; i < 32; i++) begin
        if (release_wait[i] > 0) begin
          release_wait[i]--;
          if (release_wait[i] == 0) begin
            ctx_ready[i] = 1'b1;
          end
        end
      end
      load_ready = ($urandom_range(7) != 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    int          stamp_before;

    // Released just after an edge, as the reset synchronizer does, so the
    // first read below is in the first cycle out of reset
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // Reset values
    expect_read(8'h00, 32'h414C_4E01, "ID");
    expect_read(8'h01, 32'h0000_0000, "CONTROL reset");
    expect_read(8'h02, 32'h0000_00FF, "CHANNEL_ENABLE reset");
    expect_read(8'h03, 32'h0000_000F, "SF_ENABLE reset");
    expect_read(8'h04, 32'h0000_0440, "DETECT reset");
    expect_read(8'h05, 32'h0000_0034, "SYNC_WORD reset");
    expect_read(8'h06, 32'h0000_0000, "IRQ_ENABLE reset");
    expect_read(8'h07, 32'h0000_0000, "IRQ_STATUS reset");
    for (int address = 'h08; address <= 'h17; address++) begin
      expect_read(8'(address), 32'd0, "zero reset");
    end
    expect_read(8'h19, 32'd0, "ACTIVE reset");
    expect_read(8'h1A, 32'd0, "SLOTS_BUSY reset");
    check(cfg_run == 1'b0 && cfg_channel_enable == 8'hFF && cfg_sf_enable == 4'hF, "configuration reset");
    check(cfg_threshold == 8'h40 && cfg_preamble_min == 4'd4 && cfg_sync_word == 8'h34, "detect reset");
    check(cfg_freq_corr == '0 && irq == 1'b0 && grant_valid == 1'b0, "outputs reset");

    // Read and write registers
    reg_write_word(8'h01, 32'hFFFF_FFFF);
    expect_read(8'h01, 32'h0000_0001, "CONTROL");
    check(cfg_run == 1'b1, "cfg_run");
    reg_write_word(8'h01, 32'hFFFF_FFFE);
    expect_read(8'h01, 32'h0000_0000, "CONTROL cleared");
    reg_write_word(8'h02, 32'hFFFF_FF5A);
    expect_read(8'h02, 32'h0000_005A, "CHANNEL_ENABLE");
    check(cfg_channel_enable == 8'h5A, "cfg_channel_enable");
    reg_write_word(8'h03, 32'hFFFF_FFF6);
    expect_read(8'h03, 32'h0000_0006, "SF_ENABLE");
    check(cfg_sf_enable == 4'h6, "cfg_sf_enable");
    reg_write_word(8'h04, 32'hFFFF_F7C3);
    expect_read(8'h04, 32'h0000_07C3, "DETECT");
    check(cfg_threshold == 8'hC3 && cfg_preamble_min == 4'h7, "cfg detect fields");
    reg_write_word(8'h05, 32'hFFFF_FF9E);
    expect_read(8'h05, 32'h0000_009E, "SYNC_WORD");
    check(cfg_sync_word == 8'h9E, "cfg_sync_word");
    reg_write_word(8'h06, 32'hFFFF_FFD5);
    expect_read(8'h06, 32'h0000_0015, "IRQ_ENABLE");
    reg_write_word(8'h06, 32'h0000_0000);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      value = $urandom();
      reg_write_word(8'h08 + 8'(channel), value);
      expect_read(8'h08 + 8'(channel), {12'd0, value[19:0]}, "FREQ_CORR");
      check(cfg_freq_corr[20*channel +: 20] == value[19:0], "cfg_freq_corr");
    end

    // Read-only and unused addresses
    for (int address = 'h18; address <= 'hFF; address++) begin
      reg_write_word(8'(address), 32'hFFFF_FFFF);
    end
    reg_write_word(8'h00, 32'h0);
    expect_read(8'h00, 32'h414C_4E01, "ID after write");
    expect_read(8'h1B, 32'd0, "unused address");
    expect_read(8'h80, 32'd0, "unused address");
    expect_read(8'hFF, 32'd0, "unused address");
    expect_read(8'h02, 32'h0000_005A, "CHANNEL_ENABLE kept");
    expect_read(8'h04, 32'h0000_07C3, "DETECT kept");
    @(negedge clk);
    active     = 32'hA5C3_0F96;
    slots_busy = 16'h8421;
    expect_read(8'h19, 32'hA5C3_0F96, "ACTIVE");
    expect_read(8'h1A, 32'h0000_8421, "SLOTS_BUSY");

    // Counters count, clear on any write, and keep a step in the clearing cycle
    for (int counter = 0; counter < 6; counter++) begin
      automatic int          source [6] = '{2, 3, 1, 4, 0, 6};
      automatic int          step   [6] = '{4, 1, 1, 1, 1, 1};
      automatic logic [7:0]  address = 8'h10 + 8'(counter);
      pulse(source[counter], 5 + counter);
      expect_read(address, 32'((5 + counter) * step[counter]), "counter");
      reg_write_word(address, 32'h1234_5678);
      expect_read(address, 32'd0, "counter cleared");
      pulse(source[counter], 2);
      @(negedge clk);
      reg_valid = 1'b1;
      reg_write = 1'b1;
      reg_addr  = address;
      case (source[counter])
        0: ev_status    = 1'b1;
        1: ev_dropped   = 1'b1;
        2: lost_frame   = 1'b1;
        3: link_error   = 1'b1;
        4: ev_refused   = 1'b1;
        default: ev_crc_error = 1'b1;
      endcase
      @(negedge clk);
      reg_valid = 1'b0;
      {ev_status, ev_dropped, lost_frame, link_error, ev_refused, ev_crc_error} = '0;
      expect_read(address, 32'(step[counter]), "step in the clearing cycle");
    end

    // LOST_SAMPLES from both sources at once, and saturation
    reg_write_word(8'h10, 32'd0);
    @(negedge clk);
    lost_frame    = 1'b1;
    ev_lost       = 1'b1;
    ev_lost_count = 17'd1000;
    @(negedge clk);
    lost_frame = 1'b0;
    ev_lost    = 1'b0;
    expect_read(8'h10, 32'd1004, "LOST_SAMPLES both sources");
    @(negedge clk);
    ev_lost       = 1'b1;
    ev_lost_count = 17'hFFF;
    repeat (16) @(negedge clk);
    ev_lost = 1'b0;
    expect_read(8'h10, 32'h0000_FFFF, "LOST_SAMPLES saturated");
    reg_write_word(8'h10, 32'd0);
    @(negedge clk);
    link_error = 1'b1;
    repeat (65540) @(negedge clk);
    link_error = 1'b0;
    expect_read(8'h11, 32'h0000_FFFF, "LINK_ERRORS saturated");
    reg_write_word(8'h11, 32'd0);
    expect_read(8'h11, 32'd0, "LINK_ERRORS cleared after saturation");

    // ENGINE_BUSY
    expect_read(8'h17, 32'd0, "ENGINE_BUSY idle");
    @(negedge clk);
    engine_busy = 1'b1;
    repeat (300) @(negedge clk);
    engine_busy = 1'b0;
    expect_read(8'h17, 32'd300, "ENGINE_BUSY");
    reg_write_word(8'h17, 32'd0);
    expect_read(8'h17, 32'd0, "ENGINE_BUSY cleared");

    // WINDOW_MAX takes SF10 results only
    for (int i = 0; i < 4; i++) begin
      automatic logic [3:0]  sf     [4] = '{4'd10, 4'd9, 4'd10, 4'd10};
      automatic logic [15:0] cycles [4] = '{16'd5000, 16'd5700, 16'd4000, 16'd5210};
      @(negedge clk);
      res_valid  = 1'b1;
      res_sf     = sf[i];
      res_cycles = cycles[i];
      @(negedge clk);
      res_valid = 1'b0;
      res_sf    = 4'd10;
    end
    expect_read(8'h16, 32'd5210, "WINDOW_MAX");
    @(negedge clk);
    res_valid  = 1'b1;
    res_cycles = 16'd1200;
    reg_valid  = 1'b1;
    reg_write  = 1'b1;
    reg_addr   = 8'h16;
    @(negedge clk);
    res_valid = 1'b0;
    reg_valid = 1'b0;
    expect_read(8'h16, 32'd1200, "WINDOW_MAX result in the clearing cycle");
    reg_write_word(8'h16, 32'd0);
    expect_read(8'h16, 32'd0, "WINDOW_MAX cleared");

    // Interrupt status, enable, clear and the set-clear race
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      automatic int source [6] = '{0, 1, 2, 3, 4, 5};
      reg_write_word(8'h07, 32'h3F);
      reg_write_word(8'h06, 32'd0);
      pulse(source[bit_index]);
      expect_read(8'h07, 32'(1 << bit_index), "IRQ_STATUS set");
      check(!irq, "irq masked");
      reg_write_word(8'h06, 32'(1 << bit_index));
      check(irq, "irq enabled");
      reg_write_word(8'h06, 32'(~(1 << bit_index)));
      check(!irq, "irq other bits enabled");
      reg_write_word(8'h06, 32'h3F);
      reg_write_word(8'h07, 32'(~(1 << bit_index)));
      check(irq, "irq after clearing other bits");
      reg_write_word(8'h07, 32'(1 << bit_index));
      check(!irq, "irq after clear");
      expect_read(8'h07, 32'd0, "IRQ_STATUS cleared");
    end
    pulse(8);
    expect_read(8'h07, 32'h04, "IRQ_STATUS[2] from ev_lost");
    @(negedge clk);
    reg_valid  = 1'b1;
    reg_write  = 1'b1;
    reg_addr   = 8'h07;
    reg_wdata  = 32'h3F;
    ev_refused = 1'b1;
    @(negedge clk);
    reg_valid  = 1'b0;
    ev_refused = 1'b0;
    expect_read(8'h07, 32'h10, "event wins over a clear in the same cycle");
    check(irq, "irq after the race");
    reg_write_word(8'h07, 32'h10);
    reg_write_word(8'h06, 32'd0);
    check(!irq, "irq idle");

    // PPS and TIMESTAMP
    @(negedge clk);
    pps = 1'b1;
    check(timestamp[31:27] == 5'd0, "PPS count before the first edge");
    for (int cycle = 1; cycle <= 4; cycle++) begin
      @(negedge clk);
      if (cycle < 3) begin
        check(timestamp[31:27] == 5'd0, "PPS edge too early");
      end else begin
        check((timestamp[31:27] == 5'd1) && (timestamp[26:0] == 27'(cycle - 3)), "count restart three cycles after the edge");
      end
    end
    repeat (20) @(negedge clk);
    stamp_before = timestamp;
    expect_read(8'h18, 32'(stamp_before + 1), "TIMESTAMP read");
    pps = 1'b0;
    for (int edge_count = 2; edge_count <= 33; edge_count++) begin
      repeat (5) @(negedge clk);
      pps = 1'b1;
      repeat (5) @(negedge clk);
      pps = 1'b0;
      check(timestamp[31:27] == 5'(edge_count), "PPS count wraps");
    end
    check(timestamp[26:0] == 27'd2, "cycles since the last edge");

    // PPS high through a reset is not an edge
    @(negedge clk);
    pps   = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    check(timestamp == 32'd6, "PPS held high through reset");
    expect_read(8'h02, 32'h0000_00FF, "CHANNEL_ENABLE after reset");

    // Round robin, one grant in three cycles
    @(negedge clk);
    check(grant_valid == 1'b0, "no grant while idle");
    ctx_ready  = 32'hFFFF_FFFF;
    load_ready = 1'b1;
    scheduler_test = 1'b1;
    repeat (3000) @(negedge clk);
    scheduler_test = 1'b0;
    for (int i = 0; i < 32; i++) begin
      check(grant_count[i] > 0, "every context granted");
    end
    check(grants > 500, "grant rate");

    if (errors == 0) begin
      $display("ctrl: %0d grants", grants);
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
