// ============================================================================
// smp_rx_tb.sv
// Unit testbench of the sample-link receiver
// ============================================================================

`timescale 1ns / 1ps

module smp_rx_tb;
  import demod_pkg::*;

  typedef struct {
    logic [1:0]  kind;
    logic [2:0]  channel;
    logic [7:0]  addr;
    logic [63:0] data;
  } entry_t;

  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        smp_frame = 1'b0;
  logic [7:0]  smp_data = 8'd0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_valid;
  logic [1:0]  rx_kind;
  logic [2:0]  rx_channel;
  logic [7:0]  rx_addr;
  logic [63:0] rx_data;
  logic        rx_ready = 1'b0;
  logic        lost_frame;
  logic        link_error;

  real         clk_half = 4.3475;
  real         smp_half = 10.0;
  bit          clk_running = 1'b1;
  bit          random_ready = 1'b0;
  entry_t      expected [$];
  int          lost_expected = 0;
  int          error_expected = 0;
  int          lost_seen = 0;
  int          error_seen = 0;
  int          popped = 0;
  int          errors = 0;

  smp_rx dut (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_frame  (smp_frame),
    .smp_data   (smp_data),
    .clk        (clk),
    .rst_n      (rst_n),
    .rx_valid   (rx_valid),
    .rx_kind    (rx_kind),
    .rx_channel (rx_channel),
    .rx_addr    (rx_addr),
    .rx_data    (rx_data),
    .rx_ready   (rx_ready),
    .lost_frame (lost_frame),
    .link_error (link_error)
  );

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    forever begin
      #(clk_half);
      if (clk_running) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    forever begin
      #(smp_half);
      smp_clk = ~smp_clk;
    end
  end

  initial begin
    #2ms;
    $display("UNIT FAIL: watchdog");
    $fatal(1);
  end

  // ---------------------------------------------------------------------------
  // Link driver
  // ---------------------------------------------------------------------------
  task automatic send(input logic [7:0] bytes [$], input int gap = 1);
    foreach (bytes[i]) begin
      @(negedge smp_clk);
      smp_frame = 1'b1;
      smp_data  = bytes[i];
    end
    repeat (gap) begin
      @(negedge smp_clk);
      smp_frame = 1'b0;
      smp_data  = 8'($urandom());
    end
  endtask

  function automatic entry_t sample_entry(input logic [2:0] channel, input logic [63:0] data);
    entry_t entry;
    entry.kind    = KIND_SAMPLES;
    entry.channel = channel;
    entry.addr    = 8'd0;
    entry.data    = data;
    return entry;
  endfunction

  task automatic send_samples(input logic [2:0] channel, input bit expect_entry = 1'b1);
    logic [7:0]  bytes [$];
    logic [63:0] data;
    data  = {$urandom(), $urandom()};
    bytes = {{3'd0, 2'd0, channel}};
    for (int i = 0; i < 8; i++) begin
      bytes.push_back(data[8*i +: 8]);
    end
    if (expect_entry) begin
      expected.push_back(sample_entry(channel, data));
    end
    send(bytes);
  endtask

  task automatic send_write(input logic [7:0] addr, input logic [31:0] value, input bit expect_entry = 1'b1);
    entry_t entry;
    entry.kind    = KIND_WRITE;
    entry.channel = 3'd0;
    entry.addr    = addr;
    entry.data    = {32'd0, value};
    if (expect_entry) begin
      expected.push_back(entry);
    end
    send({8'h20, addr, value[31:24], value[23:16], value[15:8], value[7:0]});
  endtask

  task automatic send_read(input logic [7:0] addr, input bit expect_entry = 1'b1);
    entry_t entry;
    entry.kind    = KIND_READ;
    entry.channel = 3'd0;
    entry.addr    = addr;
    entry.data    = 64'd0;
    if (expect_entry) begin
      expected.push_back(entry);
    end
    send({8'h40, addr});
  endtask

  task automatic send_random(input int count);
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(2))
        0:       send_samples(3'($urandom_range(CHANNELS - 1)));
        1:       send_write(8'($urandom()), $urandom());
        default: send_read(8'($urandom()));
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reader and checks
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (random_ready) begin
      rx_ready = ($urandom_range(3) != 0);
    end
  end

  always @(posedge clk) begin
    if (rst_n && lost_frame) begin
      lost_seen++;
    end
    if (rst_n && link_error) begin
      error_seen++;
    end
    if (rst_n && rx_valid && rx_ready) begin
      popped++;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected frame kind %0d at %0t", rx_kind, $time);
        errors++;
      end else begin
        check_head(expected.pop_front());
      end
    end
  end

  task automatic check_head(input entry_t entry);
    bit match;
    match = (rx_kind == entry.kind);
    case (entry.kind)
      KIND_SAMPLES: match = match && (rx_channel == entry.channel) && (rx_data == entry.data);
      KIND_WRITE:   match = match && (rx_addr == entry.addr) && (rx_data[31:0] == entry.data[31:0]);
      default:      match = match && (rx_addr == entry.addr);
    endcase
    if (!match) begin
      $display("ERROR: frame kind %0d ch %0d addr %h data %h, expected kind %0d ch %0d addr %h data %h at %0t",
               rx_kind, rx_channel, rx_addr, rx_data, entry.kind, entry.channel, entry.addr, entry.data, $time);
      errors++;
    end
  endtask

  // Reader inputs change on the falling edge, away from the sampling edge
  task automatic set_ready(input logic value);
    random_ready = 1'b0;
    @(negedge clk);
    rx_ready = value;
  endtask

  task automatic drain();
    set_ready(1'b1);
    repeat (40) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d frames not delivered at %0t", expected.size(), $time);
      errors++;
      expected.delete();
    end
    if ((lost_seen != lost_expected) || (error_seen != error_expected)) begin
      $display("ERROR: lost_frame %0d link_error %0d, expected %0d and %0d at %0t",
               lost_seen, error_seen, lost_expected, error_expected, $time);
      errors++;
      lost_seen  = lost_expected;
      error_seen = error_expected;
    end
  endtask

  // Release on an edge, as the reset synchronizers do
  task automatic release_write_side();
    @(posedge smp_clk);
    #0.1;
    smp_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    release_write_side();
    repeat (3) @(posedge smp_clk);

    // Every frame type
    set_ready(1'b1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      send_samples(3'(channel));
    end
    send_write(8'h04, 32'h1234_5678);
    send_read(8'h04);
    send_write(8'h1A, 32'hFEDC_BA98);
    send_read(8'hFF);
    drain();

    // Framing errors
    for (int kind = 3; kind < 8; kind++) begin
      logic [7:0] header;
      header = {3'(kind), 5'd0};
      send({header, 8'h11});
      error_expected++;
      send_read(8'h55);
    end
    send({8'h08, 8'h01});
    send({8'h10, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
    send({8'h58, 8'h01});
    error_expected += 3;
    send({8'h00, 8'h01, 8'h02, 8'h03});
    send({8'h20, 8'h07, 8'h01});
    send({8'h40});
    send({8'h00});
    error_expected += 4;
    send({8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09});
    send({8'h20, 8'h07, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05});
    send({8'h40, 8'h07, 8'h08});
    error_expected += 3;

    // Sample frames on channels not built
    for (int channel = CHANNELS; channel < 8; channel++) begin
      send_samples(3'(channel), 1'b0);
      error_expected++;
      send_samples(3'(CHANNELS - 1));
    end
    send_samples(3'd5);
    drain();

    // Overflow with the reader stopped
    set_ready(1'b0);
    send_random(8);
    send_samples(3'd1, 1'b0);
    send_samples(3'd2, 1'b0);
    send_samples(3'd3, 1'b0);
    send_write(8'h01, 32'h1, 1'b0);
    send_read(8'h01, 1'b0);
    lost_expected  += 3;
    error_expected += 2;
    repeat (20) @(posedge clk);
    if (!rx_valid) begin
      $display("ERROR: full FIFO shows no frame at %0t", $time);
      errors++;
    end
    drain();

    // Overflow while clk is stopped
    // Several events of each kind fall inside the stop, and every one must
    // be counted once the clock runs again.
    @(negedge clk);
    clk_running = 1'b0;
    send_random(8);
    send_samples(3'd4, 1'b0);
    send_read(8'h33, 1'b0);
    send_samples(3'd3, 1'b0);
    send_read(8'h34, 1'b0);
    send_samples(3'd2, 1'b0);
    lost_expected += 3;
    error_expected += 2;
    clk_running = 1'b1;
    drain();

    // Asynchronous ratios under random traffic
    for (int ratio = 0; ratio < 4; ratio++) begin
      case (ratio)
        0: begin clk_half = 4.3475; smp_half = 10.0;  end
        1: begin clk_half = 4.3475; smp_half = 4.71;  end
        2: begin clk_half = 9.13;   smp_half = 10.0;  end
        default: begin clk_half = 3.1; smp_half = 17.3; end
      endcase
      random_ready = 1'b1;
      send_random(40);
      send({8'hE0});
      error_expected++;
      drain();
    end
    clk_half = 4.3475;
    smp_half = 10.0;

    // Write side reset alone, mid-frame, with frames waiting
    // The reset returns both event counts to 0, which must not show as
    // events in the core clock domain.
    set_ready(1'b0);
    send_random(8);
    if ((error_expected % 2) == 0) begin
      send({8'hFF});
      error_expected++;
    end
    expected.delete();
    fork
      send_samples(3'(CHANNELS - 2), 1'b0);
      begin
        repeat (4) @(posedge smp_clk);
        #3;
        smp_rst_n = 1'b0;
        #0.5;
        if (rx_valid) begin
          $display("ERROR: FIFO not empty during write side reset at %0t", $time);
          errors++;
        end
        repeat (2) @(posedge smp_clk);
        release_write_side();
      end
    join
    repeat (10) @(posedge clk);
    if (rx_valid) begin
      $display("ERROR: frame in progress at reset was accepted at %0t", $time);
      errors++;
    end
    drain();

    // Frame starting in the first cycle after the release
    smp_rst_n = 1'b0;
    repeat (3) @(posedge smp_clk);
    @(posedge smp_clk);
    #0.1;
    smp_rst_n = 1'b1;
    send_write(8'h05, 32'h0000_00A7);
    send_samples(3'(CHANNELS - 1));
    drain();

    // Core and link reset together, then a frame at once
    set_ready(1'b0);
    send_random(2);
    expected.delete();
    rst_n     = 1'b0;
    smp_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (2) @(posedge smp_clk);
    #0.1;
    smp_rst_n = 1'b1;
    send_read(8'h18);
    drain();

    if (popped < 100) begin
      $display("ERROR: only %0d frames delivered", popped);
      errors++;
    end
    if (errors == 0) begin
      $display("smp_rx: %0d frames, %0d lost, %0d link errors", popped, lost_expected, error_expected);
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
