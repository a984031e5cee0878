// ============================================================================
// smp_buffer_tb.sv
// Unit testbench for the sample buffer and its collar
// ============================================================================

`timescale 1ns / 1ps

module smp_buffer_tb;
  import demod_pkg::*;

  localparam int WRITE_WORDS     = 17000;
  localparam int WRITE_LATENCY   = 3;
  localparam int WATCHDOG_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        wr_valid = 1'b0;
  logic [63:0] wr_data = '0;
  logic        wr_ready;
  logic [15:0] wr_count;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [63:0] rd_data;
  mbist_bus_t  bist_bus = '0;
  logic        bist_fail;

  always #4.3475 clk = ~clk;

  smp_buffer dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready),
    .wr_count  (wr_count),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------
  logic [63:0] memory [512];
  bit          written [512];
  logic [63:0] pending_word;
  int          pending = 0;
  int          pending_edge;
  int          edge_count = 0;
  int          errors = 0;
  int          words_accepted = 0;
  int          words_written = 0;
  int          words_since_reset = 0;
  int          reads_checked = 0;
  int          worst_latency = 0;
  logic [15:0] count_expected = '0;

  // The macro reads on the edge that samples rd_en, and the word is on
  // rd_data from the next edge until another read replaces it.
  bit          read_valid = 1'b0;
  bit          read_known;
  logic [63:0] read_word;
  bit          hold_valid = 1'b0;
  bit          hold_known;
  logic [63:0] hold_word;

  // wr_ready stays low for the first cycle after reset ends
  bit          ready_armed = 1'b0;

  // Functional traffic stops while the collar drives the macro
  bit          bist_active = 1'b0;

  initial begin
    for (int w = 0; w < 512; w++) begin
      written[w] = 1'b0;
    end
  end

  always @(posedge clk) begin
    ready_armed <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Checks on every edge
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    edge_count++;

    if (!rst_n) begin
      if (wr_ready) begin
        errors++;
        $display("ERROR edge %0d: wr_ready high in reset", edge_count);
      end
      if (wr_count != '0) begin
        errors++;
        $display("ERROR edge %0d: wr_count %0d in reset", edge_count, wr_count);
      end
      pending           = 0;
      count_expected    = '0;
      words_since_reset = 0;
    end else begin
      // Handshake rule
      if (pending > 1) begin
        errors++;
        $display("ERROR edge %0d: %0d words held", edge_count, pending);
      end
      if (wr_ready != (ready_armed && (pending == 0 || !rd_en))) begin
        errors++;
        $display("ERROR edge %0d: wr_ready %0b with %0d held and rd_en %0b", edge_count, wr_ready, pending, rd_en);
      end

      // Macro write of the held word
      if (pending == 1 && !rd_en) begin
        memory[count_expected[10:2]]  = pending_word;
        written[count_expected[10:2]] = 1'b1;
        count_expected                = count_expected + 16'd4;
        pending                       = 0;
        words_written++;
        words_since_reset++;
        if (edge_count - pending_edge > WRITE_LATENCY) begin
          errors++;
          $display("ERROR edge %0d: word written %0d edges after it was taken", edge_count, edge_count - pending_edge);
        end
        if (edge_count - pending_edge > worst_latency) begin
          worst_latency = edge_count - pending_edge;
        end
      end

      // New word into the write register
      if (wr_valid && wr_ready) begin
        pending_word = wr_data;
        pending      = pending + 1;
        pending_edge = edge_count;
        words_accepted++;
      end
    end

    // Read pipeline
    if (read_valid) begin
      hold_valid = 1'b1;
      hold_known = read_known;
      hold_word  = read_word;
    end
    read_valid = rd_en;
    read_word  = memory[rd_addr];
    read_known = written[rd_addr];
  end

  // Outputs after the edge
  always @(negedge clk) begin
    if ($isunknown({wr_ready, wr_count})) begin
      errors++;
      $display("ERROR edge %0d: wr_ready or wr_count unknown", edge_count);
    end
    if (rst_n && wr_count != count_expected) begin
      errors++;
      $display("ERROR edge %0d: wr_count %0d, expected %0d", edge_count, wr_count, count_expected);
    end
    if (hold_valid && hold_known && !bist_active) begin
      reads_checked++;
      if (rd_data !== hold_word) begin
        errors++;
        $display("ERROR edge %0d: rd_data %h, expected %h", edge_count, rd_data, hold_word);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Link writes
  // ---------------------------------------------------------------------------
  int write_chance = 60;

  always @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      #1;
      wr_valid = 1'b0;
    end else begin
      #1;
    end
    if (!wr_valid && words_accepted < WRITE_WORDS && $urandom_range(99) < write_chance) begin
      wr_valid = 1'b1;
      wr_data  = {$urandom, $urandom};
    end
  end

  // ---------------------------------------------------------------------------
  // Window reads
  // ---------------------------------------------------------------------------
  // Mode 0 is the dechirp pattern (two reads, two free cycles), mode 1 reads
  // at random as often as two in four cycles allow, mode 2 reads nothing.
  // The sequence drives rd_en and rd_addr itself while directed is set.
  int       read_mode = 0;
  int       read_phase = 0;
  bit [2:0] read_history = '0;
  bit       directed = 1'b0;

  always @(posedge clk) begin
    #2;
    if (!directed) begin
      if (!rst_n || bist_active) begin
        rd_en = 1'b0;
      end else begin
        case (read_mode)
          0: rd_en = (read_phase < 2);
          1: rd_en = ($countones(read_history) < 2) && ($urandom_range(99) < 70);
          default: rd_en = 1'b0;
        endcase
        read_phase   = (read_phase + 1) % 4;
        rd_addr      = ($urandom_range(3) == 0) ? 9'($urandom) : 9'(count_expected[10:2] - 9'($urandom_range(1, 8)));
      end
    end
    read_history = {read_history[1:0], rd_en};
  end

  // Offer one word and wait for the edge that takes it
  task automatic offer_word(logic [63:0] word);
    int taken;
    taken    = words_accepted;
    wr_valid = 1'b1;
    wr_data  = word;
    while (words_accepted == taken) begin
      @(posedge clk);
      #3;
    end
    wr_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST port
  // ---------------------------------------------------------------------------
  task automatic bist_cycle(bit men, bit wen, int address, logic [1:0] pattern,
                            bit compare, logic [1:0] expected, bit clear);
    @(posedge clk);
    #1;
    bist_bus.en       = 1'b1;
    bist_bus.men      = men;
    bist_bus.wen      = wen;
    bist_bus.addr     = 9'(address);
    bist_bus.pattern  = pattern;
    bist_bus.compare  = compare;
    bist_bus.expected = expected;
    bist_bus.clear    = clear;
  endtask

  // Write, read back and compare one word: a corrupted expectation must fail.
  task automatic bist_check(int address, logic [1:0] pattern, logic [1:0] expected, bit fail_expected);
    bist_cycle(1'b1, 1'b1, address, pattern, 1'b0, 2'b00, 1'b0);
    bist_cycle(1'b0, 1'b0, address, pattern, 1'b0, 2'b00, 1'b0);
    bist_cycle(1'b1, 1'b0, address, pattern, 1'b0, 2'b00, 1'b0);
    bist_cycle(1'b0, 1'b0, address, pattern, 1'b0, 2'b00, 1'b0);
    bist_cycle(1'b0, 1'b0, address, pattern, 1'b1, expected, 1'b0);
    bist_cycle(1'b0, 1'b0, address, pattern, 1'b0, 2'b00, 1'b0);
    if (bist_fail !== fail_expected) begin
      errors++;
      $display("ERROR: bist_fail %b after pattern %b read against %b", bist_fail, pattern, expected);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [63:0] kept [512];
  logic [8:0]  start_address;
  logic [63:0] late_word;
  int          changed_words = 0;

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Reset in mid-traffic, with a word offered in the first cycle after
    read_mode = 1;
    wait (words_accepted >= 500);
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #3;
    wr_valid = 1'b1;
    wr_data  = {$urandom, $urandom};
    rst_n    = 1'b1;

    // Traffic in each read mode, through a wrap of wr_count
    read_mode = 0;
    wait (words_accepted >= 4000);
    read_mode = 1;
    wait (words_accepted >= 8000);
    write_chance = 100;
    read_mode = 0;
    wait (words_accepted >= 10000);
    read_mode = 2;
    wait (words_accepted >= 11000);
    read_mode = 1;
    wait (words_accepted >= 14000);
    write_chance = 60;
    read_mode = 0;
    wait (words_accepted >= WRITE_WORDS);
    repeat (10) @(posedge clk);

    if (words_since_reset <= 65536 / 4) begin
      errors++;
      $display("ERROR: %0d words written since reset, wr_count did not wrap", words_since_reset);
    end

    // Reset with a word held
    // Every address is written, one more word is taken while a read holds
    // the port, and rst_n falls with that word still in the write register.
    // The reset must drop the word without a macro write, so a read of any
    // address after release returns what was written before the reset.
    directed = 1'b1;
    @(posedge clk);
    #3;
    rd_en         = 1'b0;
    start_address = wr_count[10:2];
    for (int k = 0; k < 512; k++) begin
      kept[9'(start_address + k)] = {$urandom, $urandom};
      offer_word(kept[9'(start_address + k)]);
    end
    @(posedge clk);
    #3;

    rd_en   = 1'b1;
    rd_addr = 9'(start_address + 9'd100);
    do begin
      late_word = {$urandom, $urandom};
    end while (late_word == kept[0]);
    offer_word(late_word);
    @(posedge clk);
    #3;
    if (wr_ready !== 1'b0) begin
      errors++;
      $display("ERROR edge %0d: no word held in the write register before reset", edge_count);
    end

    rst_n = 1'b0;
    rd_en = 1'b0;
    repeat (3) @(posedge clk);
    #3;

    // Read back from the first cycle after release, with no word offered
    rst_n = 1'b1;
    for (int a = 0; a < 514; a++) begin
      rd_en   = (a < 512);
      rd_addr = 9'(a);
      if (a >= 2 && rd_data !== kept[a-2]) begin
        errors++;
        changed_words++;
        $display("ERROR edge %0d: address %0d reads %h after a reset with a word held, %h before",
                 edge_count, a - 2, rd_data, kept[a-2]);
      end
      @(posedge clk);
      #3;
    end
    $display("reset with a word held: 512 addresses read back, %0d changed", changed_words);
    rd_en    = 1'b0;
    directed = 1'b0;

    // Collar compare, with functional traffic stopped
    bist_active = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b0;
    bist_cycle(1'b0, 1'b0, 0, 2'b00, 1'b0, 2'b00, 1'b1);
    bist_cycle(1'b0, 1'b0, 0, 2'b00, 1'b0, 2'b00, 1'b0);
    bist_check(5, 2'b10, 2'b10, 1'b0);
    bist_check(6, 2'b01, 2'b01, 1'b0);
    bist_check(7, 2'b11, 2'b10, 1'b1);
    bist_cycle(1'b0, 1'b0, 0, 2'b00, 1'b0, 2'b00, 1'b1);
    bist_cycle(1'b0, 1'b0, 0, 2'b00, 1'b0, 2'b00, 1'b0);
    if (bist_fail !== 1'b0) begin
      errors++;
      $display("ERROR: bist_fail not cleared");
    end
    bist_check(300, 2'b00, 2'b01, 1'b1);
    @(posedge clk);
    #1;
    bist_bus = '0;

    $display("words %0d, reads checked %0d, longest write wait %0d edges", words_written, reads_checked, worst_latency);
    if (errors == 0 && reads_checked > 10000) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("UNIT FAIL: watchdog");
    $fatal(1);
  end

endmodule
