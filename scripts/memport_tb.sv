// ============================================================================
// memport_tb.sv
// Scan patterns through every macro's functional port
// ============================================================================

`timescale 1ns/1ps

module memport_tb;

  localparam int      CHAINS       = 8;
  localparam int      MAX_LENGTH   = 4096;
  localparam int      MAX_CHANNELS = 8;
  localparam int      MAX_MACROS   = MAX_CHANNELS + 4;
  localparam int      MAX_WORDS    = 512;
  localparam int      STEPS        = 10;
  localparam int      PATTERNS     = 4 * STEPS;
  localparam int      SHOWN_ERRORS = 2;
  localparam realtime SHIFT_HALF   = 20.0;
  localparam realtime CAPTURE_HALF = 4.3475;

  localparam logic [63:0] BACKGROUND = 64'h5555_5555_5555_5555;

  // Macro kinds
  localparam int SAMPLE    = 0;
  localparam int TRANSFORM = 1;
  localparam int CONTEXT   = 2;
  localparam int SOFT      = 3;

  // Port operations
  localparam int IDLE  = 0;
  localparam int WRITE = 1;
  localparam int READ  = 2;

  // Controller states that drive the context and soft-value ports
  localparam logic [3:0] CONTEXT_FETCH0  = 4'd3;
  localparam logic [3:0] CONTEXT_FETCH1  = 4'd4;
  localparam logic [3:0] CONTEXT_STORE0  = 4'd11;
  localparam logic [3:0] CONTEXT_STORE1  = 4'd12;
  localparam logic [3:0] CONTEXT_RELEASE = 4'd13;
  localparam logic [3:0] DECODER_IDLE    = 4'd0;
  localparam logic [3:0] DECODER_GATHER  = 4'd1;

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic       smp_clk = 1'b0;
  logic       smp_frame = 1'b0;
  logic [7:0] smp_data = '0;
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
  int place [string];

  // A chain line names the flop as the netlist escapes it, with the
  // register's entry suffix. Both are dropped to get the RTL bit name.
  function automatic string register_name(input string entry);
    string name;
    name = "";
    for (int i = 0; i < entry.len(); i++) begin
      if (entry[i] == "$") begin
        break;
      end
      if (entry[i] != "\\") begin
        name = {name, string'(entry[i])};
      end
    end
    return name;
  endfunction

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    length;
    int    found;
    int    count [CHAINS];
    string line;
    string kind;
    string edge_name;
    string entry;
    string scan_in;
    string scan_out;

    foreach (lengths[i]) begin
      lengths[i] = -1;
      count[i]   = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "memport: cannot read the chain definition %s", path);
    end
    found = 0;
    chain = -1;
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 5) == "chain ") begin
        if ($sscanf(line, "chain %d in %s out %s length %d", chain, scan_in, scan_out, length) != 4
            || chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
          $fatal(1, "memport: cannot parse the chain line: %s", line);
        end
        if (scan_in != $sformatf("smp_data[%0d]", chain) || scan_out != $sformatf("host_data[%0d]", chain)) begin
          $fatal(1, "memport: chain %0d runs from %s to %s", chain, scan_in, scan_out);
        end
        lengths[chain] = length;
        found++;
        continue;
      end
      if ($sscanf(line, "%s %s %s", kind, edge_name, entry) != 3 || kind.substr(0, 0) == "#") begin
        continue;
      end
      if (kind != "flop" && kind != "lockup") begin
        continue;
      end
      if (chain < 0) begin
        $fatal(1, "memport: flop before the first chain line: %s", line);
      end

      // Lockup latches pass the bit on within the same cycle.
      if (kind == "lockup") begin
        continue;
      end
      place[register_name(entry)] = chain * MAX_LENGTH + count[chain];
      count[chain]++;
    end
    $fclose(file);

    foreach (lengths[i]) begin
      if (lengths[i] < 0) begin
        $fatal(1, "memport: chain %0d is missing from %s (%0d chains found)", i, path, found);
      end
      if (count[i] != lengths[i]) begin
        $fatal(1, "memport: chain %0d lists %0d flops against a length of %0d", i, count[i], lengths[i]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Load and unload images
  // ---------------------------------------------------------------------------
  // Index 0 of a chain is the flop next to its scan input.
  logic load   [CHAINS][MAX_LENGTH];
  logic unload [CHAINS][MAX_LENGTH];

  function automatic int where(input string name);
    if (!place.exists(name)) begin
      $fatal(1, "memport: no scan flop %s in the chain definition", name);
    end
    return place[name];
  endfunction

  function automatic void put(input string name, input logic value);
    int at;
    at = where(name);
    load[at / MAX_LENGTH][at % MAX_LENGTH] = value;
  endfunction

  // A field of a packed register array, whose flops are numbered across the
  // whole array
  function automatic void put_field(input string base, input int offset, input int width,
                                    input logic [63:0] value);
    for (int i = 0; i < width; i++) begin
      put($sformatf("%s[%0d]", base, offset + i), value[i]);
    end
  endfunction

  function automatic void put_bus(input string base, input int width, input logic [63:0] value);
    for (int i = 0; i < width; i++) begin
      put($sformatf("%s[%0d]", base, i), value[i]);
    end
  endfunction

  function automatic logic [63:0] unloaded_bus(input string base, input int width);
    logic [63:0] value;
    int          at;
    value = '0;
    for (int i = 0; i < width; i++) begin
      at       = where($sformatf("%s[%0d]", base, i));
      value[i] = unload[at / MAX_LENGTH][at % MAX_LENGTH];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  int          macros;
  int          channels;
  string       macro_name [MAX_MACROS];
  int          macro_kind [MAX_MACROS];
  int          macro_index [MAX_MACROS];
  int          address_bits [MAX_MACROS];
  int          data_bits [MAX_MACROS];
  string       read_register [MAX_MACROS];

  // Expected contents and output of every macro, unknown where no pattern
  // has set them
  logic [63:0] memory [MAX_MACROS][MAX_WORDS];
  logic [63:0] macro_output [MAX_MACROS];

  logic [63:0] expected [PATTERNS][MAX_MACROS];
  int          pattern_operation [PATTERNS][MAX_MACROS];
  int          pattern_address [PATTERNS][MAX_MACROS];

  int          writes [MAX_MACROS];
  int          reads [MAX_MACROS];
  int          checked [MAX_MACROS];
  int          wrong [MAX_MACROS];

  function automatic void add_macro(input string name, input int kind, input int index,
                                    input int address_width, input int data_width, input string dout);
    macro_name[macros]    = name;
    macro_kind[macros]    = kind;
    macro_index[macros]   = index;
    address_bits[macros]  = address_width;
    data_bits[macros]     = data_width;
    read_register[macros] = dout;
    macros++;
  endfunction

  function automatic void find_macros();
    string buffer;
    macros   = 0;
    channels = 0;
    for (int channel = 0; channel < MAX_CHANNELS; channel++) begin
      buffer = $sformatf("u_core.g_channel[%0d].u_smp_buffer.", channel);
      if (place.exists({buffer, "held"})) begin
        add_macro($sformatf("sample_buffer_%0d", channel), SAMPLE, channel, 9, 64, {buffer, "u_ram.dout"});
        channels++;
      end
    end
    add_macro("transform_ping", TRANSFORM, 0, 9, 64, "u_core.u_fft_engine.u_ram_ping.dout");
    add_macro("transform_pong", TRANSFORM, 1, 9, 64, "u_core.u_fft_engine.u_ram_pong.dout");
    add_macro("context_memory", CONTEXT, 0, 6, 64, "u_core.u_det_track.u_ram.dout");
    add_macro("soft_value_memory", SOFT, 0, 8, 32, "u_core.u_demapper.u_ram.dout");
    if (channels == 0) begin
      $fatal(1, "memport: no sample buffer found in the chain definition");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Model of one port operation
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] width_mask(input int bits);
    return (bits >= 64) ? '1 : ((64'd1 << bits) - 64'd1);
  endfunction

  function automatic void model_write(input int m, input int address, input logic [63:0] data);
    memory[m][address] = data & width_mask(data_bits[m]);
  endfunction

  function automatic void model_read(input int m, input int address);
    macro_output[m] = memory[m][address];
  endfunction

  // ---------------------------------------------------------------------------
  // Flop values for one operation
  // ---------------------------------------------------------------------------
  // Each unit's controls are loaded so that the second capture cycle makes
  // no write that a later read depends on. Where that cycle does reach the
  // macro, the model applies it after the first cycle's result is taken.
  logic        buffer_read_set;
  logic [8:0]  buffer_read_address;

  function automatic void set_sample(input int m, input int operation, input int address,
                                     input logic [63:0] data);
    string buffer;
    int    channel;
    channel = macro_index[m];
    buffer  = $sformatf("u_core.g_channel[%0d].u_smp_buffer.", channel);

    // No new word is accepted, so held clears after a write.
    put({buffer, "running"}, 1'b0);
    put({buffer, "held"}, operation == WRITE);
    put($sformatf("u_core.u_dechirp.buf_rd_en[%0d]", channel), operation == READ);
    put_bus({buffer, "wr_count"}, 16, (operation == WRITE) ? 64'(address << 2) : 64'(~address << 2));
    put_bus({buffer, "held_word"}, 64, data);

    // The read address is common to all channels.
    if (operation == READ) begin
      if (buffer_read_set && (buffer_read_address != 9'(address))) begin
        $fatal(1, "memport: sample buffers read two addresses in one pattern");
      end
      buffer_read_set     = 1'b1;
      buffer_read_address = 9'(address);
    end

    if (operation == WRITE) begin
      model_write(m, address, data);
    end else if (operation == READ) begin
      model_read(m, address);
    end
  endfunction

  function automatic void set_transform(input int m, input int operation, input int address,
                                        input logic [63:0] data);
    string engine;
    int    port;
    engine = "u_core.u_fft_engine.";
    port   = macro_index[m];
    put($sformatf("%sram_men[%0d]", engine, port), operation != IDLE);
    put($sformatf("%sram_wen[%0d]", engine, port), operation == WRITE);
    put_field({engine, "ram_addr"}, 9 * port, 9, 64'(address));
    put_field({engine, "ram_din"}, 64 * port, 64, data);

    if (operation == WRITE) begin
      model_write(m, address, data);
    end else if (operation == READ) begin
      model_read(m, address);
    end
  endfunction

  // STORE0 writes the track word at an even address and always goes on to
  // STORE1, which writes the packet word at the odd neighbour. FETCH0 goes
  // on to FETCH1 in the same way.
  function automatic void set_context(input int m, input int operation, input int address,
                                      input logic [63:0] data, output int second_operation,
                                      output int second_address, output logic [63:0] second_data);
    string unit;
    logic  odd;
    unit = "u_core.u_det_track.";
    odd  = address[0];
    second_operation = IDLE;
    second_address   = address | 1;
    second_data      = data & width_mask(53);

    put_bus({unit, "job_context"}, 5, 64'(address >> 1));
    put_bus({unit, "track"}, 58, data);
    put_bus({unit, "packet"}, 53, data);
    case (operation)
      WRITE: begin
        put_bus({unit, "state"}, 4, odd ? CONTEXT_STORE1 : CONTEXT_STORE0);
        model_write(m, address, data & width_mask(odd ? 53 : 58));
        second_operation = odd ? IDLE : WRITE;
      end
      READ: begin
        put_bus({unit, "state"}, 4, odd ? CONTEXT_FETCH1 : CONTEXT_FETCH0);
        model_read(m, address);
        second_operation = odd ? IDLE : READ;
      end
      default: begin
        put_bus({unit, "state"}, 4, CONTEXT_RELEASE);
      end
    endcase
  endfunction

  // write_low always hands over to write_high, which writes the upper half
  // word at the odd neighbour, so both halves carry the same data. A
  // decoder read in GATHER goes on to read the next symbol, whose address
  // follows from the loaded symbol and bit index.
  function automatic void set_soft(input int m, input int operation, input int address,
                                   input logic [63:0] data, output int second_operation,
                                   output int second_address, output logic [63:0] second_data);
    string unit;
    string decoder;
    unit    = "u_core.u_demapper.";
    decoder = "u_core.u_decoder.";
    second_operation = IDLE;
    second_address   = address;
    second_data      = data & width_mask(30);

    put({unit, "write_low"}, operation == WRITE);
    put({unit, "write_high"}, 1'b0);
    put_bus({unit, "word_addr"}, 8, 64'(address));
    put_bus({unit, "llr_word"}, 60, {4'd0, data[29:0], data[29:0]});

    // Bit index 0 in SF7 wraps to 6, which selects the upper half, and bit
    // index 5 steps to 4, which selects the lower half. A header block has
    // eight symbols, so only symbol 7 ends the gather.
    put_bus({decoder, "state"}, 4, (operation == READ) ? DECODER_GATHER : DECODER_IDLE);
    put_bus({decoder, "job_slot"}, 4, 64'(address >> 4));
    put_bus({decoder, "symbol"}, 3, 64'(address >> 1));
    put_bus({decoder, "bit_index"}, 4, address[0] ? 64'd5 : 64'd0);
    put_bus({decoder, "job_context"}, 5, 64'd0);
    put({decoder, "job_header"}, 1'b1);

    case (operation)
      WRITE: begin
        model_write(m, address, data & width_mask(30));
        second_operation = WRITE;
        second_address   = address | 1;
      end
      READ: begin
        model_read(m, address);
        second_operation = (address[3:1] == 3'd7) ? IDLE : READ;
        second_address   = {address[7:4], 3'(address[3:1] + 3'd1), ~address[0]};
      end
      default: begin
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Pattern set
  // ---------------------------------------------------------------------------
  // Each pass writes D at address 0 and its complement at every 2^k, then
  // reads them back, highest address first. The second pass swaps D and its
  // complement. A macro with fewer address bits idles in the spare steps,
  // writes at the start of its phase and reads at the end.
  function automatic void step_operation(input int m, input int pattern, output int operation,
                                         output int address, output logic [63:0] data);
    int          pass;
    int          phase;
    int          step;
    int          index;
    logic [63:0] word;

    pass  = pattern / (2 * STEPS);
    phase = (pattern / STEPS) % 2;
    step  = pattern % STEPS;
    word  = pass ? ~BACKGROUND : BACKGROUND;

    index = (phase == 0) ? step : (STEPS - 1 - step);
    if (index > address_bits[m]) begin
      operation = IDLE;
      address   = 0;
      data      = ~word;
      return;
    end
    address   = (index == 0) ? 0 : (1 << (index - 1));
    operation = (phase == 0) ? WRITE : READ;
    data      = (index == 0) ? word : ~word;

    // The data pins of a read carry the complement of what is expected, so
    // that a write enable stuck high shows.
    if (operation == READ) begin
      data = ~data;
    end
  endfunction

  function automatic void build_pattern(input int pattern);
    int          operation;
    int          address;
    logic [63:0] data;
    int          second_operation;
    int          second_address;
    logic [63:0] second_data;

    foreach (load[chain, index]) begin
      load[chain][index] = 1'b0;
    end

    // Units whose next state could reach a port
    put("u_core.u_dechirp.read_busy", 1'b0);
    put("u_core.u_fft_engine.run_valid", 1'b0);
    put("u_core.u_fft_engine.next_loading", 1'b0);
    put_bus("u_core.u_fft_engine.tag_valid", 6, 64'd0);
    put("u_core.u_det_track.soft_wr_req", 1'b0);
    put("u_core.u_det_track.dec_req", 1'b0);
    put("u_core.u_demapper.llr_last", 1'b0);
    put("u_core.u_demapper.diff_valid", 1'b0);

    buffer_read_set     = 1'b0;
    buffer_read_address = '0;
    for (int m = 0; m < macros; m++) begin
      step_operation(m, pattern, operation, address, data);
      pattern_operation[pattern][m] = operation;
      pattern_address[pattern][m]   = address;
      second_operation = IDLE;
      case (macro_kind[m])
        SAMPLE:     set_sample(m, operation, address, data);
        TRANSFORM:  set_transform(m, operation, address, data);
        CONTEXT:    set_context(m, operation, address, data, second_operation, second_address, second_data);
        SOFT:       set_soft(m, operation, address, data, second_operation, second_address, second_data);
        default:    $fatal(1, "memport: unknown macro kind %0d", macro_kind[m]);
      endcase

      // The read register takes the first cycle's output.
      expected[pattern][m] = macro_output[m];
      if (second_operation == WRITE) begin
        model_write(m, second_address, second_data);
      end else if (second_operation == READ) begin
        model_read(m, second_address);
      end
      writes[m] += (operation == WRITE);
      reads[m]  += (operation == READ);
    end
    put_bus("u_core.u_dechirp.buf_rd_addr", 9, 64'(buffer_read_address));
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and capture
  // ---------------------------------------------------------------------------
  int cycles;
  bit strobe_in_capture;

  // Inputs change and outputs are read while the clock is low. After the
  // last shift, position p holds the bit sent in shift longest - 1 - p, so a
  // shorter chain drops its first bits.
  // The tester strobes scan-out in shift cycles only and masks every output
  // in the capture cycles, which the capture-mode constraints rely on.
  function automatic logic strobe(input int chain);
    assert (scan_en === 1'b1)
      else $error("memport: scan-out strobed outside a shift cycle");
    return host_data[chain];
  endfunction

  task automatic shift_all();
    int position;
    for (int shift = 0; shift < longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = lengths[chain] - 1 - shift;
        if (position >= 0) begin
          unload[chain][position] = strobe(chain);
        end
        position = longest - 1 - shift;
        smp_data[chain] = (position < lengths[chain]) ? load[chain][position] : 1'b0;
      end
      #(SHIFT_HALF) clk = 1'b1;
      #(SHIFT_HALF) clk = 1'b0;
      cycles++;
    end
  endtask

  task automatic capture();
    #(SHIFT_HALF) scan_en = 1'b0;
    repeat (2) begin
      #(CAPTURE_HALF) clk = 1'b1;
      #(CAPTURE_HALF) clk = 1'b0;
      cycles++;
      if (strobe_in_capture) begin
        void'(strobe(0));
      end
    end
    #(CAPTURE_HALF) scan_en = 1'b1;
    #(SHIFT_HALF);
  endtask

  function automatic void check_pattern(input int pattern);
    logic [63:0] got;
    logic [63:0] want;
    logic [63:0] mask;
    string       operation;
    for (int m = 0; m < macros; m++) begin
      mask = width_mask(data_bits[m]);
      want = expected[pattern][m] & mask;
      if ($isunknown(want)) begin
        continue;
      end
      got = unloaded_bus(read_register[m], data_bits[m]) & mask;
      checked[m]++;
      if (got !== want) begin
        wrong[m]++;
        if (wrong[m] <= SHOWN_ERRORS) begin
          operation = (pattern_operation[pattern][m] == READ)  ? "read" :
                      (pattern_operation[pattern][m] == WRITE) ? "write" : "idle";
          $display("macro %s pattern %0d %s 0x%03h: read register %h, expected %h", macro_name[m],
                   pattern, operation, pattern_address[pattern][m], got, want);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    string path;
    string name;
    int    passed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "memport: no chain definition given (+chains=FILE)");
    end
    read_chains(path);
    strobe_in_capture = $test$plusargs("strobe_in_capture");
    longest = 0;
    foreach (lengths[i]) begin
      longest = (lengths[i] > longest) ? lengths[i] : longest;
    end
    find_macros();

    foreach (memory[m, word]) begin
      memory[m][word] = 'x;
    end
    foreach (macro_output[m]) begin
      macro_output[m] = 'x;
      writes[m]       = 0;
      reads[m]        = 0;
      checked[m]      = 0;
      wrong[m]        = 0;
    end

    // The pattern in the chains is checked one shift later.
    cycles = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      build_pattern(pattern);
      shift_all();
      if (pattern > 0) begin
        check_pattern(pattern - 1);
      end
      capture();
    end
    foreach (load[chain, index]) begin
      load[chain][index] = 1'b0;
    end
    shift_all();
    check_pattern(PATTERNS - 1);

    // Result by macro
    passed = 0;
    for (int m = 0; m < macros; m++) begin
      name = macro_name[m];
      while (name.len() < 18) begin
        name = {name, " "};
      end
      if (wrong[m] == 0 && checked[m] > 0) begin
        passed++;
        $display("macro %s write %0d read %0d checked %0d wrong %0d PASS", name, writes[m], reads[m],
                 checked[m], wrong[m]);
      end else begin
        $display("macro %s write %0d read %0d checked %0d wrong %0d FAIL", name, writes[m], reads[m],
                 checked[m], wrong[m]);
      end
    end

    $display("FIGURE memory_port_macros_passed %0d", passed);
    $display("FIGURE memory_port_macros %0d", macros);
    $display("FIGURE memory_port_patterns %0d", PATTERNS);
    $display("FIGURE memory_port_clock_cycles %0d", cycles);
    if (passed != macros) begin
      $fatal(1, "memport: %0d of %0d macros failed the memory-port patterns", macros - passed, macros);
    end
    $display("scan memory ports: %0d of %0d macros pass in %0d patterns", passed, macros, PATTERNS);
    $finish;
  end

endmodule
