// ============================================================================
// scan_shift_tb.sv
// Shifts a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH   = 4096;

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'bx;
  logic       scan_en = 1'bx;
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
  // The definition sets the held test inputs, the shift clock's period, and
  // for each chain its scan-in and scan-out bits and its length.
  int      lengths   [CHAINS];
  int      in_bit    [CHAINS];
  int      out_bit   [CHAINS];
  int      longest;
  realtime half_period;
  bit      clock_ready = 1'b0;

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    length;
    int    lockups;
    int    value;
    int    count;
    int    found;
    real   period;
    string line;
    string key;
    string name;
    string scan_in;
    string scan_out;
    string clock;
    string clock_edge;
    bit    [CHAINS-1:0] inputs_used;
    bit    [CHAINS-1:0] outputs_used;

    foreach (lengths[i]) begin
      lengths[i] = -1;
    end
    period       = 0.0;
    count        = -1;
    found        = 0;
    inputs_used  = '0;
    outputs_used = '0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read the chain definition %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", key) != 1 || key.substr(0, 0) == "#") begin
        continue;
      end
      case (key)
        "shift_clock": begin
          if ($sscanf(line, "shift_clock %s %f", name, period) != 2 || name != "clk" || period <= 0.0) begin
            $fatal(1, "scan_shift: the testbench shifts on clk only: %s", line);
          end
        end
        "hold": begin
          if ($sscanf(line, "hold %s %d", name, value) != 2 || !(value inside {0, 1})) begin
            $fatal(1, "scan_shift: cannot parse the held input: %s", line);
          end
          if (name == "test_mode") begin
            test_mode = value[0];
          end else if (name == "scan_en") begin
            scan_en = value[0];
          end else begin
            $fatal(1, "scan_shift: the testbench cannot hold %s", name);
          end
        end
        "chains": begin
          if ($sscanf(line, "chains %d", count) != 1) begin
            $fatal(1, "scan_shift: cannot parse the chain count: %s", line);
          end
        end
        "chain": begin
          if ($sscanf(line, "chain %d in %s out %s length %d clock %s %s lockups %d",
                      chain, scan_in, scan_out, length, clock, clock_edge, lockups) != 7
              || chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
            $fatal(1, "scan_shift: cannot parse the chain line: %s", line);
          end
          if (clock != "clk" || clock_edge != "rise") begin
            $fatal(1, "scan_shift: chain %0d shifts on the %s edge of %s", chain, clock_edge, clock);
          end
          if ($sscanf(scan_in, "smp_data[%d]", in_bit[chain]) != 1
              || $sscanf(scan_out, "host_data[%d]", out_bit[chain]) != 1
              || in_bit[chain] >= CHAINS || out_bit[chain] >= CHAINS
              || inputs_used[in_bit[chain]] || outputs_used[out_bit[chain]]) begin
            $fatal(1, "scan_shift: chain %0d runs from %s to %s", chain, scan_in, scan_out);
          end
          inputs_used[in_bit[chain]]   = 1'b1;
          outputs_used[out_bit[chain]] = 1'b1;
          lengths[chain] = length;
          found++;
        end
        default: begin
          // The chain's flops and lockup latches, in order
        end
      endcase
    end
    $fclose(file);
    if (period == 0.0 || $isunknown({test_mode, scan_en}) || count != CHAINS) begin
      $fatal(1, "scan_shift: %s lacks the shift clock, a held input or the chain count", path);
    end
    foreach (lengths[i]) begin
      if (lengths[i] < 0) begin
        $fatal(1, "scan_shift: chain %0d is missing from %s (%0d chains found)", i, path, found);
      end
    end
    half_period = period / 2.0;
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Every chain starts unknown, so a chain of length L shows its first known
  // bit after exactly L shifts, and then the pattern that went in.
  logic [CHAINS-1:0] sent     [MAX_LENGTH + PATTERN_BITS];
  logic [CHAINS-1:0] received [MAX_LENGTH + PATTERN_BITS];
  logic [31:0]       lfsr [CHAINS];

  initial begin
    wait (clock_ready);
    forever #(half_period) clk = ~clk;
  end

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
    clock_ready = 1'b1;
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
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[cycle][chain] = host_data[out_bit[chain]];
        lfsr[chain]        = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[cycle][chain] = lfsr[chain][0];
        smp_data[in_bit[chain]] = sent[cycle][chain];
      end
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
