// ============================================================================
// host_tx_tb.sv
// Unit testbench of the record FIFO and host link
// ============================================================================

`timescale 1ns / 1ps

module host_tx_tb;
  import demod_pkg::*;

  logic       clk = 1'b0;
  logic       rst_n;
  logic       rec_wr_en = 1'b0;
  logic [7:0] rec_wr_data = 8'd0;
  logic [6:0] rec_free;
  logic       hclk;
  logic       hclk_rst_n;
  logic       host_valid;
  logic [7:0] host_data;
  logic       host_ready = 1'b0;

  logic [1:0] divider = 2'd0;
  logic [7:0] expected [$];
  int         ready_percent = 50;
  int         records_sent = 0;
  int         records_dropped = 0;
  int         bytes_seen = 0;
  int         errors = 0;
  bit         held_valid = 1'b0;
  logic [7:0] held_data;

  host_tx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .rec_wr_en   (rec_wr_en),
    .rec_wr_data (rec_wr_data),
    .rec_free    (rec_free),
    .hclk        (hclk),
    .hclk_rst_n  (hclk_rst_n),
    .host_valid  (host_valid),
    .host_data   (host_data),
    .host_ready  (host_ready)
  );

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------
  // hclk comes from a divider register on clk, as in the chip.
  always #4.3475 clk = ~clk;

  always @(posedge clk) begin
    divider <= divider + 2'd1;
  end

  assign hclk = divider[1];

  initial begin
    #3ms;
    $display("UNIT FAIL: watchdog");
    $fatal(1);
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR: %s at %0t", what, $time);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Host side
  // ---------------------------------------------------------------------------
  always @(negedge hclk) begin
    host_ready = ($urandom_range(99) < ready_percent);
  end

  always @(posedge hclk) begin
    if (hclk_rst_n) begin
      if (held_valid) begin
        check(host_valid && (host_data == held_data), "host_valid or host_data changed before the transfer");
      end
      held_valid = host_valid && !host_ready;
      held_data  = host_data;
      if (host_valid && host_ready) begin
        bytes_seen++;
        if (expected.size() == 0) begin
          check(1'b0, "byte with nothing written");
        end else begin
          check(host_data == expected.pop_front(), "byte order or value");
        end
      end
    end else begin
      held_valid = 1'b0;
      check(!host_valid, "host_valid in reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Record writer
  // ---------------------------------------------------------------------------
  // Like the decoder, a record is offered whole when rec_free covers it and
  // dropped otherwise, and its bytes follow one a cycle.
  task automatic offer_record(input int length, input bit must_drop = 1'b0, input bit must_fit = 1'b0);
    @(negedge clk);
    if (rec_free < 7'(length)) begin
      records_dropped++;
      check(!must_fit, "record dropped with room");
      return;
    end
    check(!must_drop, "record accepted while the link is down or the FIFO full");
    records_sent++;
    for (int i = 0; i < length; i++) begin
      rec_wr_en   = 1'b1;
      rec_wr_data = 8'($urandom());
      expected.push_back(rec_wr_data);
      @(negedge clk);
    end
    rec_wr_en = 1'b0;
  endtask

  task automatic traffic(input int records, input int max_gap = 40);
    for (int i = 0; i < records; i++) begin
      offer_record($urandom_range(3, 12));
      repeat ($urandom_range(max_gap)) @(negedge clk);
    end
  endtask

  task automatic wait_empty();
    ready_percent = 100;
    repeat (600) @(negedge clk);
    check(expected.size() == 0, "bytes left in the FIFO");
    check(rec_free == 7'd64, "rec_free after draining");
    expected.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    rst_n      = 1'b0;
    hclk_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // The core domain leaves reset first, so a record offered at once finds
    // the link down and is dropped.
    offer_record(6, 1'b1);
    check(rec_free == 7'd0, "rec_free while the link is in reset");
    @(posedge hclk);
    @(posedge hclk);
    #0.1;
    hclk_rst_n = 1'b1;
    ready_percent = 100;
    @(posedge hclk);
    repeat (2) @(negedge clk);
    check(rec_free == 7'd64, "rec_free after the link reset");
    offer_record(6, 1'b0, 1'b1);
    wait_empty();

    // Random host_ready
    ready_percent = 30;
    traffic(80, 160);
    ready_percent = 70;
    traffic(80, 60);
    ready_percent = 95;
    traffic(40, 4);
    wait_empty();

    // Full FIFO, with writes past full ignored
    ready_percent = 0;
    repeat (8) @(negedge clk);
    for (int i = 0; i < 70; i++) begin
      @(negedge clk);
      rec_wr_en   = 1'b1;
      rec_wr_data = 8'(i);
      @(posedge clk);
      if (rec_free != 7'd0) begin
        expected.push_back(8'(i));
      end
    end
    @(negedge clk);
    rec_wr_en = 1'b0;
    repeat (12) @(negedge clk);
    check(rec_free == 7'd0, "rec_free at full");
    check(expected.size() == 65, "bytes held at full");
    offer_record(3, 1'b1);
    wait_empty();

    // Core and link reset together in mid-record
    ready_percent = 50;
    traffic(6);
    fork
      offer_record(12);
      begin
        repeat (5) @(negedge clk);
        #1;
        rst_n      = 1'b0;
        hclk_rst_n = 1'b0;
        #0.1;
        check(!host_valid, "host_valid at reset");
      end
    join
    expected.delete();
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    check(rec_free == 7'd0, "rec_free after core reset");
    repeat (2) @(posedge hclk);
    #0.1;
    hclk_rst_n = 1'b1;
    @(posedge hclk);
    repeat (2) @(negedge clk);
    check(rec_free == 7'd64, "FIFO empty after reset");
    check(!host_valid, "nothing to send after reset");
    offer_record(9, 1'b0, 1'b1);
    traffic(10);
    wait_empty();

    // Link reset alone in mid-record
    ready_percent = 20;
    traffic(5);
    @(negedge clk);
    hclk_rst_n = 1'b0;
    expected.delete();
    repeat (2) @(negedge clk);
    check(rec_free == 7'd0, "rec_free during link reset");
    offer_record(4, 1'b1);
    repeat (8) @(posedge clk);
    @(posedge hclk);
    #0.1;
    hclk_rst_n = 1'b1;
    @(posedge hclk);
    repeat (2) @(negedge clk);
    check(rec_free == 7'd64, "FIFO emptied by link reset");
    ready_percent = 60;
    traffic(20);
    wait_empty();

    check(bytes_seen > 1000, "bytes transferred");
    if (errors == 0) begin
      $display("host_tx: %0d records, %0d bytes, %0d dropped", records_sent, bytes_seen, records_dropped);
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
