// ============================================================================
// boundary_tb.sv
// EXTEST interconnect run driven by the BSDL description
// ============================================================================

`timescale 1ns/1ps

module boundary_tb;

  localparam realtime TCK_HALF_NS = 25.0;
  localparam int      MAX_CELLS   = 64;

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'bx;
  logic       scan_en = 1'b0;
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

  // tck stops low once tck_running falls
  bit tck_running = 1'b0;

  always #(TCK_HALF_NS) begin
    if (tck_running || tck) tck = ~tck;
  end

  // ---------------------------------------------------------------------------
  // Description
  // ---------------------------------------------------------------------------
  int          ir_length = 0;
  logic [31:0] ir_capture;
  logic [31:0] opcode_extest;
  logic [31:0] opcode_preload;
  logic [31:0] opcode_idcode;
  logic [31:0] opcode_bypass;
  logic [31:0] idcode;
  int          length = 0;
  int          cells_read = 0;
  string       compliance_port = "";
  logic        compliance_value;
  string       cell_type     [MAX_CELLS];
  string       cell_port     [MAX_CELLS];
  string       cell_function [MAX_CELLS];
  bit          cell_output   [MAX_CELLS];
  bit          opcodes_seen  [string];

  // Binary text, most significant bit first, X allowed
  function automatic logic [31:0] pattern_bits(string text);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < text.len(); i++) begin
      case (text.getc(i))
        8'h30:   value = {value[30:0], 1'b0};
        8'h31:   value = {value[30:0], 1'b1};
        default: value = {value[30:0], 1'bx};
      endcase
    end
    return value;
  endfunction

  task automatic read_description(input string path);
    int    file;
    int    number;
    string line;
    string key;
    string name;
    string text;
    string kind;
    string port;
    string function_name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "boundary: cannot read the parameters %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", key) != 1 || key.substr(0, 0) == "#") begin
        continue;
      end
      case (key)
        "instruction_length": begin
          if ($sscanf(line, "instruction_length %d", ir_length) != 1) $fatal(1, "boundary: cannot parse %s", line);
        end
        "instruction_capture": begin
          if ($sscanf(line, "instruction_capture %s", text) != 1) $fatal(1, "boundary: cannot parse %s", line);
          ir_capture = pattern_bits(text);
        end
        "opcode": begin
          if ($sscanf(line, "opcode %s %s", name, text) != 2) $fatal(1, "boundary: cannot parse %s", line);
          opcodes_seen[name] = 1'b1;
          case (name)
            "EXTEST":  opcode_extest = pattern_bits(text);
            "PRELOAD": opcode_preload = pattern_bits(text);
            "IDCODE":  opcode_idcode = pattern_bits(text);
            "BYPASS":  opcode_bypass = pattern_bits(text);
            default:   ;
          endcase
        end
        "idcode": begin
          if ($sscanf(line, "idcode %s", text) != 1 || text.len() != 32) $fatal(1, "boundary: cannot parse %s", line);
          idcode = pattern_bits(text);
        end
        "compliance": begin
          if ($sscanf(line, "compliance %s %s", compliance_port, text) != 2) $fatal(1, "boundary: cannot parse %s", line);
          compliance_value = text == "1";
        end
        "boundary_length": begin
          if ($sscanf(line, "boundary_length %d", length) != 1 || length < 1 || length > MAX_CELLS)
            $fatal(1, "boundary: cannot parse %s", line);
        end
        "cell": begin
          if ($sscanf(line, "cell %d %s %s %s", number, kind, port, function_name) != 4
              || number < 0 || number >= MAX_CELLS) begin
            $fatal(1, "boundary: cannot parse the cell line %s", line);
          end
          cell_type[number] = kind;
          cell_port[number] = port;
          cell_function[number] = function_name;
          case (function_name)
            "input", "clock":              cell_output[number] = 1'b0;
            "output2", "output3", "output": cell_output[number] = 1'b1;
            default: $fatal(1, "boundary: cell %0d has the function %s, which this run cannot test", number, function_name);
          endcase
          cells_read++;
        end
        default: $fatal(1, "boundary: unknown line %s", line);
      endcase
    end
    $fclose(file);
    if (ir_length < 1 || ir_length > 32 || length == 0 || cells_read != length
        || !opcodes_seen.exists("EXTEST") || !opcodes_seen.exists("PRELOAD") || !opcodes_seen.exists("IDCODE")
        || !opcodes_seen.exists("BYPASS") || compliance_port == "") begin
      $fatal(1, "boundary: %s lacks the instruction length, an opcode, the compliance pattern or a cell", path);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pins by port name
  // ---------------------------------------------------------------------------
  function automatic void drive_port(string name, logic value);
    case (name)
      "clk":         clk = value;
      "rst_n":       rst_n = value;
      "test_mode":   test_mode = value;
      "scan_en":     scan_en = value;
      "smp_clk":     smp_clk = value;
      "smp_frame":   smp_frame = value;
      "smp_data[0]": smp_data[0] = value;
      "smp_data[1]": smp_data[1] = value;
      "smp_data[2]": smp_data[2] = value;
      "smp_data[3]": smp_data[3] = value;
      "smp_data[4]": smp_data[4] = value;
      "smp_data[5]": smp_data[5] = value;
      "smp_data[6]": smp_data[6] = value;
      "smp_data[7]": smp_data[7] = value;
      "host_ready":  host_ready = value;
      "pps":         pps = value;
      default:       $fatal(1, "boundary: the description names %s as an input, which the chip does not have", name);
    endcase
  endfunction

  function automatic logic read_port(string name);
    case (name)
      "host_clk":     return host_clk;
      "host_valid":   return host_valid;
      "irq":          return irq;
      "host_data[0]": return host_data[0];
      "host_data[1]": return host_data[1];
      "host_data[2]": return host_data[2];
      "host_data[3]": return host_data[3];
      "host_data[4]": return host_data[4];
      "host_data[5]": return host_data[5];
      "host_data[6]": return host_data[6];
      "host_data[7]": return host_data[7];
      default:        $fatal(1, "boundary: the description names %s as an output, which the chip does not have", name);
    endcase
    return 1'bx;
  endfunction

  // ---------------------------------------------------------------------------
  // TAP moves, each from and back to Run-Test/Idle
  // ---------------------------------------------------------------------------
  // tms and tdi change at the falling edge, tdo is read at the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic ir_scan(input logic [31:0] instruction, output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < ir_length; i++) begin
      tap_step(i == ir_length - 1, instruction[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic dr_scan(input int bits, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  int faults = 0;

  task automatic instruction(input string name, input logic [31:0] code);
    logic [31:0] captured;
    ir_scan(code, captured);
    for (int i = 0; i < ir_length; i++) begin
      if (!$isunknown(ir_capture[i]) && captured[i] !== ir_capture[i]) begin
        $display("boundary instruction register captured %b loading %s, the description gives %b (%0d bits)",
                 captured, name, ir_capture, ir_length);
        faults++;
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  logic [MAX_CELLS-1:0] drive_value;
  logic [MAX_CELLS-1:0] update_value;
  logic [MAX_CELLS-1:0] core_value;
  int                   cell_faults [MAX_CELLS];

  function automatic logic [MAX_CELLS-1:0] interconnect_pattern(int index, int code_bits);
    logic [MAX_CELLS-1:0] value;
    logic [31:0]          code;
    value = '0;
    for (int c = 0; c < length; c++) begin
      code = c + 1;
      value[c] = index < code_bits ? code[index] : !code[index - code_bits];
    end
    return value;
  endfunction

  task automatic drive_inputs(input logic [MAX_CELLS-1:0] value);
    for (int c = 0; c < length; c++) begin
      if (!cell_output[c]) drive_port(cell_port[c], value[c]);
    end
  endtask

  task automatic check_outputs(input logic [MAX_CELLS-1:0] expected, input string when);
    for (int c = 0; c < length; c++) begin
      if (cell_output[c] && read_port(cell_port[c]) !== expected[c]) begin
        $display("boundary cell %0d %s output %b %s, expected %b", c, cell_port[c], read_port(cell_port[c]), when,
                 expected[c]);
        cell_faults[c]++;
      end
    end
  endtask

  initial begin
    string                path;
    int                   code_bits;
    int                   patterns;
    int                   good;
    int                   outputs;
    logic [127:0]         data_out;
    logic [127:0]         marker;
    logic [MAX_CELLS-1:0] pattern;
    logic [MAX_CELLS-1:0] next;
    logic                 dummy;

    if (!$value$plusargs("params=%s", path)) begin
      $fatal(1, "boundary: no parameters given (+params=FILE)");
    end
    read_description(path);
    drive_port(compliance_port, compliance_value);
    foreach (cell_faults[c]) cell_faults[c] = 0;
    $display("boundary description: %0d cells, instruction length %0d, %s at %b", length, ir_length,
             compliance_port, compliance_value);

    // TAP reset by trst_n, then Run-Test/Idle
    tck_running = 1'b1;
    repeat (4) @(posedge tck);
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, dummy);
    tap_step(1'b0, 1'b0, dummy);

    // IDCODE, selected by the reset
    dr_scan(32, '0, data_out);
    for (int i = 0; i < 32; i++) begin
      if (!$isunknown(idcode[i]) && data_out[i] !== idcode[i]) begin
        $display("boundary idcode read %h, the description gives %h FAIL", data_out[31:0], idcode);
        faults++;
        break;
      end
    end
    $display("boundary idcode read %h", data_out[31:0]);
    instruction("IDCODE", opcode_idcode);
    dr_scan(32, '0, data_out);
    if (data_out[31:0] !== idcode && !$isunknown(idcode)) begin
      $display("boundary idcode read %h under the IDCODE opcode, the description gives %h FAIL", data_out[31:0], idcode);
      faults++;
    end

    // BYPASS: one bit that captures 0
    instruction("BYPASS", opcode_bypass);
    dr_scan(17, 128'h0_B5C3, data_out);
    if (data_out[16:0] !== {16'hB5C3, 1'b0}) begin
      $display("boundary bypass shifted out %h, expected %h FAIL", data_out[16:0], {16'hB5C3, 1'b0});
      faults++;
    end

    // Length: a marker leaves after exactly the described length
    instruction("PRELOAD", opcode_preload);
    marker = 128'hC5A3_96E1;
    dr_scan(length + 32, marker, data_out);
    if (data_out[length +: 32] !== marker[31:0]) begin
      $display("boundary length %0d FAIL: a marker %h came out as %h", length, marker[31:0], data_out[length +: 32]);
      faults++;
    end else begin
      $display("boundary length %0d pass", length);
    end

    // Interconnect: PRELOAD the first pattern, then EXTEST scans that each
    // capture one pattern's inputs and update the next one's outputs
    code_bits = $clog2(length + 2);
    patterns = 2 * code_bits;
    tck_running = 1'b1;
    pattern = interconnect_pattern(0, code_bits);
    drive_inputs(pattern);
    dr_scan(length, 128'(pattern), data_out);
    instruction("EXTEST", opcode_extest);
    check_outputs(pattern, "once EXTEST is loaded");
    for (int index = 0; index < patterns; index++) begin
      pattern = interconnect_pattern(index, code_bits);
      next = interconnect_pattern((index + 1) % patterns, code_bits);
      drive_inputs(pattern);
      dr_scan(length, 128'(next), data_out);
      for (int c = 0; c < length; c++) begin
        if (!cell_output[c] && data_out[c] !== pattern[c]) begin
          $display("boundary cell %0d %s captured %b in pattern %0d, driven %b", c, cell_port[c], data_out[c], index,
                   pattern[c]);
          cell_faults[c]++;
        end
      end
      check_outputs(next, $sformatf("after pattern %0d was updated", (index + 1) % patterns));
    end

    // Leaving EXTEST by five tck cycles with tms high from Pause-DR, with
    // tck stopped after them. The core is held in reset so that its outputs
    // stay still, and the output cells capture them.
    drive_inputs('0);
    rst_n = 1'b0;
    dr_scan(length, 128'(next), data_out);
    core_value = data_out[MAX_CELLS-1:0];
    update_value = ~core_value;
    for (int c = 0; c < length; c++) begin
      if (cell_output[c] && $isunknown(core_value[c])) begin
        $display("boundary cell %0d %s captured an unknown core value with rst_n low, so its hand-back cannot be seen",
                 c, cell_port[c]);
        cell_faults[c]++;
      end
    end
    tap_step(1'b1, 1'b0, dummy);
    tap_step(1'b0, 1'b0, dummy);
    tap_step(1'b0, 1'b0, dummy);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, update_value[i], dummy);
    end
    tap_step(1'b0, 1'b0, dummy);
    tap_step(1'b0, 1'b0, dummy);

    // Pause-DR to Exit2-DR and Update-DR, where the falling edge loads the
    // complements, then three more rising edges to Test-Logic-Reset
    tap_step(1'b1, 1'b0, dummy);
    tap_step(1'b1, 1'b0, dummy);
    @(negedge tck);
    #1;
    check_outputs(update_value, "in Update-DR before the TAP reset");
    repeat (3) @(posedge tck);
    tck_running = 1'b0;
    @(negedge tck);
    #(TCK_HALF_NS * 4);
    if (tck !== 1'b0) begin
      $display("boundary: tck did not stop");
      faults++;
    end
    check_outputs(core_value, "with tck stopped after five tck cycles with tms high from Pause-DR");
    #2000;
    check_outputs(core_value, "2 us later");
    outputs = 0;
    for (int c = 0; c < length; c++) begin
      if (cell_output[c]) outputs++;
    end
    $display("boundary tms reset from Pause-DR with tck stopped: %0d outputs checked back on the core", outputs);

    // Result by cell
    good = 0;
    for (int c = 0; c < length; c++) begin
      if (cell_faults[c] == 0) begin
        good++;
        $display("boundary cell %0d %s %s %s pass", c, cell_type[c], cell_port[c], cell_function[c]);
      end else begin
        $display("boundary cell %0d %s %s %s FAIL", c, cell_type[c], cell_port[c], cell_function[c]);
        faults++;
      end
    end
    $display("FIGURE boundary_cells_ok %0d", good);
    $display("FIGURE boundary_patterns %0d", patterns);
    if (faults != 0) begin
      $fatal(1, "boundary: %0d faults", faults);
    end
    $display("boundary: %0d of %0d cells pass over %0d patterns; IDCODE, BYPASS, length and the TAP reset from Pause-DR pass",
             good, length, patterns);
    $finish;
  end

endmodule
