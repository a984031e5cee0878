// ============================================================================
// scan_shift_tb.sv
// Shifts a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int     CHAINS       = 8;
  localparam int     PATTERN_BITS = 256;
  localparam int     MAX_LENGTH   = 4096;
  localparam realtime HALF_NS     = 20.0;

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic       smp_clk = 1'b0;
  logic       smp_frame = 1'b0;
  logic [7:0] smp_data = 'x;
  logic       host_ready = 1'b0;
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

  // ---------------------------------------------------------------------------
  // Chain definition
  // ---------------------------------------------------------------------------
  int lengths [CHAINS];
  int longest;

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    length;
    int    found;
    string line;
    string scan_in;
    string scan_out;

    foreach (lengths[i]) begin
      lengths[i] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read the chain definition %s", path);
    end
    found = 0;
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 5) != "chain ") begin
        continue;
      end
      if ($sscanf(line, "chain %d in %s out %s length %d", chain, scan_in, scan_out, length) != 4
          || chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
        $fatal(1, "scan_shift: cannot parse the chain line: %s", line);
      end
      if (scan_in != $sformatf("smp_data[%0d]", chain) || scan_out != $sformatf("host_data[%0d]", chain)) begin
        $fatal(1, "scan_shift: chain %0d runs from %s to %s", chain, scan_in, scan_out);
      end
      lengths[chain] = length;
      found++;
    end
    $fclose(file);
    foreach (lengths[i]) begin
      if (lengths[i] < 0) begin
        $fatal(1, "scan_shift: chain %0d is missing from %s (%0d chains found)", i, path, found);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Every chain starts unknown, so a chain of length L shows its first known
  // bit after exactly L shifts, and then the pattern that went in.
  logic [CHAINS-1:0] sent     [MAX_LENGTH + PATTERN_BITS];
  logic [CHAINS-1:0] received [MAX_LENGTH + PATTERN_BITS];
  logic [31:0]       lfsr [CHAINS];

  always #(HALF_NS) clk = ~clk;

  initial begin
    string path;
    int    cycles;
    int    good;
    int    first_known;
    int    mismatches;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no chain definition given (+chains=FILE)");
    end
    read_chains(path);
    longest = 0;
    foreach (lengths[i]) begin
      longest = (lengths[i] > longest) ? lengths[i] : longest;
    end
    cycles = longest + PATTERN_BITS;

    foreach (lfsr[i]) begin
      lfsr[i] = 32'h1D872B41 ^ (32'h9E3779B9 * (i + 1));
    end

    // Inputs change and outputs are read at the falling edge, half a
    // period away from the shifting edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      received[cycle] = host_data;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]       = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[cycle][chain] = lfsr[chain][0];
      end
      smp_data = sent[cycle];
    end

    // Result by chain
    good = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(received[cycle][chain])) begin
          first_known = cycle;
          break;
        end
      end
      mismatches = 0;
      for (int cycle = lengths[chain]; cycle < lengths[chain] + PATTERN_BITS; cycle++) begin
        if (received[cycle][chain] !== sent[cycle - lengths[chain]][chain]) begin
          mismatches++;
        end
      end
      if (first_known == lengths[chain] && mismatches == 0) begin
        good++;
        $display("chain %0d length %0d pass", chain, lengths[chain]);
      end else begin
        $display("chain %0d length %0d FAIL: first known bit after %0d shifts, %0d of %0d pattern bits wrong",
                 chain, lengths[chain], first_known, mismatches, PATTERN_BITS);
      end
    end

    $display("FIGURE scan_chains_ok %0d", good);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FIGURE scan_chain_%0d_length %0d", chain, lengths[chain]);
    end
    if (good != CHAINS) begin
      $fatal(1, "scan_shift: %0d of %0d chains failed", CHAINS - good, CHAINS);
    end
    $finish;
  end

endmodule
