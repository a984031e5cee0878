// ============================================================================
// host_monitor.sv   Host-link receiver and record checker
// ============================================================================

`timescale 1ns/1ps

module host_monitor
  import bench_log_pkg::*;
  import demod_case_pkg::*;
(
  input  logic       host_clk,
  input  logic       host_valid,
  input  logic [7:0] host_data,
  output logic       host_ready
);

  // --------------------------------------------------------------------------
  // Host side controls
  // --------------------------------------------------------------------------

  bit         enabled = 0;
  bit         ready_hold_low = 0;
  bit         ready_pattern = 0;
  bit [15:0]  ready_lfsr = 16'hACE1;
  bit         valid_forbidden = 0;
  bit         reset_pending = 0;
  int         valid_violations = 0;

  // --------------------------------------------------------------------------
  // Received bytes and records
  // --------------------------------------------------------------------------

  logic [7:0] record_bytes[$];
  int         record_length = 0;
  int         bytes_received = 0;
  int         records_received = 0;
  realtime    last_byte_time = 0;
  logic       previous_valid = 0;
  logic [7:0] previous_data = 0;
  bit         previous_taken = 1;

  // --------------------------------------------------------------------------
  // Record checking
  // --------------------------------------------------------------------------

  demod_case  check_case;
  bit         checking = 0;
  bit         drops_allowed = 0;
  int         next_index[32];
  bit [7:0]   next_sequence[32];
  bit [31:0]  last_timestamp[32];
  bit         timestamp_seen[32];
  int         sequence_gaps = 0;
  bit         abort_allowed = 0;
  int         aborted_records = 0;
  bit         context_ended[32];
  int         block_records = 0;
  int         status_records = 0;
  int         record_errors = 0;
  int         pps_sent = 0;

  // --------------------------------------------------------------------------
  // Readbacks
  // --------------------------------------------------------------------------

  bit [7:0]   read_address[int];
  bit [31:0]  read_expect[int];
  bit [31:0]  read_mask[int];
  bit         read_checked[int];
  bit [31:0]  read_data[int];
  realtime    read_time[int];
  bit         read_done[int];
  int         reads_issued = 0;
  int         reads_matched = 0;
  int         reads_dropped = 0;
  bit         read_drops_allowed = 0;

  initial begin
    host_ready = 1;
    for (int context_index = 0; context_index < 32; context_index++) begin
      next_index[context_index] = 0;
      next_sequence[context_index] = 0;
      last_timestamp[context_index] = 0;
      timestamp_seen[context_index] = 0;
      context_ended[context_index] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Control tasks
  // --------------------------------------------------------------------------

  function automatic void arm(demod_case loaded_case, bit allow_drops);
    check_case = loaded_case;
    drops_allowed = allow_drops;
    checking = 1;
    block_records = 0;
    status_records = 0;
    record_errors = 0;
    restart();
  endfunction

  function automatic void disarm();
    checking = 0;
  endfunction

  // The core reset clears every sequence number, so checking starts again
  function automatic void restart();
    for (int context_index = 0; context_index < 32; context_index++) begin
      next_index[context_index] = 0;
      next_sequence[context_index] = 0;
      timestamp_seen[context_index] = 0;
      context_ended[context_index] = 0;
    end
    sequence_gaps = 0;
    aborted_records = 0;
  endfunction

  // A record cut by a reset is discarded, and its readback is never coming
  function automatic void flush();
    if (record_bytes.size() > 0)
      note($sformatf("host link: %0d bytes of a record cut by reset", record_bytes.size()));
    record_bytes.delete();
    record_length = 0;
    for (int ticket = reads_matched; ticket < reads_issued; ticket++) begin
      read_done[ticket] = 1;
      read_data[ticket] = 32'hDEAD_DEAD;
    end
    reads_matched = reads_issued;
  endfunction

  function automatic int expect_read(bit [7:0] address, bit check, bit [31:0] value, bit [31:0] mask);
    int ticket;
    ticket = reads_issued;
    read_address[ticket] = address;
    read_checked[ticket] = check;
    read_expect[ticket] = value;
    read_mask[ticket] = mask;
    read_done[ticket] = 0;
    reads_issued++;
    return ticket;
  endfunction

  // Missing records at the end of a context show no gap, so they are counted here
  function automatic int missing_records();
    int total = 0;
    if (check_case == null) return 0;
    for (int context_index = 0; context_index < 32; context_index++)
      if (next_index[context_index] < check_case.expected[context_index].size())
        total += check_case.expected[context_index].size() - next_index[context_index];
    return total;
  endfunction

  function automatic int received_total();
    int total = 0;
    for (int context_index = 0; context_index < 32; context_index++)
      total += next_index[context_index];
    return total - sequence_gaps;
  endfunction

  function automatic bit all_received();
    if (check_case == null) return 1;
    for (int context_index = 0; context_index < 32; context_index++)
      if (next_index[context_index] < check_case.expected[context_index].size()) return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Record decoding
  // --------------------------------------------------------------------------

  function automatic string describe(record_t record);
    string text;
    if (record.is_status)
      return $sformatf("S %02h %02h %0d", record.context_byte, record.flags, record.length);
    text = "";
    for (int k = 0; k < record.count; k++)
      text = {text, $sformatf("%1h", record.nibbles[4*k +: 4])};
    return $sformatf("B %02h %0d %04h %s", record.context_byte, record.count, record.quality, text);
  endfunction

  function automatic void record_error(string message);
    record_errors++;
    error(message);
  endfunction

  function automatic bit [39:0] nibble_mask(int count);
    return (40'h1 << (4 * count)) - 40'h1;
  endfunction

  function automatic void check_record(record_t record, bit [7:0] sequence_number, bit [31:0] timestamp);
    int context_index;
    int step;
    int index;
    record_t wanted;

    context_index = record.context_byte[4:0];
    if (record.context_byte[7:5] != 0) begin
      record_error($sformatf("record context byte %02h has bits [7:5] set", record.context_byte));
      return;
    end

    if (record.is_status) begin
      status_records++;
      if (record.flags[7]) record_error($sformatf("status record flags %02h has bit 7 set", record.flags));
      if (timestamp[31:27] > pps_sent[4:0] && pps_sent < 32)
        record_error($sformatf("status timestamp %08h counts more PPS pulses than %0d", timestamp, pps_sent));
      if (timestamp_seen[context_index] && timestamp <= last_timestamp[context_index])
        record_error($sformatf("context %0d status timestamp %08h not after %08h",
                               context_index, timestamp, last_timestamp[context_index]));
      timestamp_seen[context_index] = 1;
      last_timestamp[context_index] = timestamp;
    end else begin
      block_records++;
      if (record.count < 1 || record.count > 7 + record.context_byte[1:0])
        record_error($sformatf("block record count %0d out of range for context %0d", record.count, context_index));
    end

    if (!checking || context_ended[context_index]) return;

    // Sequence numbers advance by one per record produced, dropped or not
    step = int'(8'(sequence_number - next_sequence[context_index]));
    if (step != 0) begin
      if (!drops_allowed)
        record_error($sformatf("context %0d sequence %0d, expected %0d", context_index,
                               sequence_number, next_sequence[context_index]));
      sequence_gaps += step;
    end
    index = next_index[context_index] + step;
    next_index[context_index] = index + 1;
    next_sequence[context_index] = sequence_number + 8'd1;

    // A stale window ends the packet early, and the rest of the case no
    // longer applies to this context
    if (abort_allowed && record.is_status && record.flags[3]) begin
      aborted_records++;
      context_ended[context_index] = 1;
      return;
    end

    if (index >= check_case.expected[context_index].size()) begin
      record_error($sformatf("context %0d record %0d not expected: %s", context_index, index, describe(record)));
      return;
    end
    wanted = check_case.expected[context_index][index];
    if (wanted.is_status != record.is_status || wanted.context_byte != record.context_byte ||
        (record.is_status && (wanted.flags != record.flags || wanted.length != record.length)) ||
        (!record.is_status && (wanted.count != record.count || wanted.quality != record.quality ||
                               ((wanted.nibbles ^ record.nibbles) & nibble_mask(record.count)) != 0)))
      record_error($sformatf("context %0d record %0d: got %s, expected %s", context_index, index,
                             describe(record), describe(wanted)));
  endfunction

  function automatic void check_readback(bit [7:0] address, bit [31:0] data);
    int ticket;
    ticket = reads_matched;
    while (read_drops_allowed && ticket < reads_issued && read_address[ticket] != address) begin
      read_done[ticket] = 1;
      read_data[ticket] = 32'hDEAD_DEAD;
      reads_dropped++;
      ticket++;
    end
    if (ticket >= reads_issued) begin
      record_error($sformatf("readback of %02h = %08h with no read outstanding", address, data));
      return;
    end
    if (read_address[ticket] != address)
      record_error($sformatf("readback of %02h, expected address %02h", address, read_address[ticket]));
    else if (read_checked[ticket] && ((data ^ read_expect[ticket]) & read_mask[ticket]) != 0)
      record_error($sformatf("register %02h read %08h, expected %08h (mask %08h)", address, data,
                             read_expect[ticket], read_mask[ticket]));
    read_data[ticket] = data;
    read_time[ticket] = $realtime;
    read_done[ticket] = 1;
    reads_matched = ticket + 1;
  endfunction

  function automatic void decode_record();
    record_t record;
    bit [31:0] data;
    record = '{default: 0};
    case (record_bytes[0])
      8'h01: begin
        record.context_byte = record_bytes[1];
        record.count = record_bytes[3];
        record.quality = {record_bytes[4], record_bytes[5]};
        for (int k = 0; k < record.count; k++)
          record.nibbles[4*k +: 4] = k[0] ? record_bytes[6 + k/2][7:4] : record_bytes[6 + k/2][3:0];
        if (record.count[0] && record_bytes[6 + record.count/2][7:4] != 0)
          record_error($sformatf("block record odd last nibble has %1h above it", record_bytes[6 + record.count/2][7:4]));
        check_record(record, record_bytes[2], 0);
      end
      8'h02: begin
        record.is_status = 1;
        record.context_byte = record_bytes[1];
        record.flags = record_bytes[3];
        record.length = record_bytes[4];
        check_record(record, record_bytes[2], {record_bytes[5], record_bytes[6], record_bytes[7], record_bytes[8]});
      end
      8'h03: begin
        data = {record_bytes[2], record_bytes[3], record_bytes[4], record_bytes[5]};
        check_readback(record_bytes[1], data);
      end
      default: ;
    endcase
    records_received++;
  endfunction

  function automatic void take_byte(logic [7:0] data);
    bytes_received++;
    last_byte_time = $realtime;
    record_bytes.push_back(data);
    if (record_bytes.size() == 1) begin
      case (data)
        8'h01: record_length = 4;
        8'h02: record_length = 9;
        8'h03: record_length = 6;
        default: begin
          record_error($sformatf("record type byte %02h", data));
          record_bytes.delete();
          return;
        end
      endcase
    end
    if (record_bytes.size() == 4 && record_bytes[0] == 8'h01) begin
      if (data < 1 || data > 10) begin
        record_error($sformatf("block record count %0d", data));
        record_bytes.delete();
        return;
      end
      record_length = 6 + (data + 1) / 2;
    end
    if (record_bytes.size() == record_length) begin
      decode_record();
      record_bytes.delete();
    end
  endfunction

  // --------------------------------------------------------------------------
  // Byte transfer
  // --------------------------------------------------------------------------

  function automatic void sample_edge();
    logic taken;
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    host_ready = !ready_hold_low && !(ready_pattern && ready_lfsr[1:0] == 2'b00);
    taken = host_valid && host_ready;

    if (valid_forbidden && host_valid) begin
      valid_violations++;
      if (valid_violations <= 3)
        error("host_valid high while the host link must be in reset");
    end

    if (previous_valid && !previous_taken && !reset_pending && !valid_forbidden) begin
      if (!host_valid)
        error("host_valid fell before its byte was transferred");
      else if (host_data != previous_data)
        error($sformatf("host_data changed from %02h to %02h while waiting", previous_data, host_data));
    end
    previous_valid = host_valid;
    previous_data = host_data;
    previous_taken = taken;

    if (taken) take_byte(host_data);
  endfunction

  // The monitor sleeps while host_valid is low. Outputs change only after a
  // rising edge, so the values seen 1 ns after one edge are those the next
  // edge transfers, and host_ready is set here for that edge.
  initial begin : receive
    forever begin
      if (!host_valid && !handshake_pending())
        @(posedge host_valid);
      else
        @(posedge host_clk);
      #1;
      if (enabled) sample_edge();
    end
  end

  function automatic bit handshake_pending();
    return previous_valid && !previous_taken;
  endfunction

  // Reset is asynchronous, so valid is watched between clock edges too
  always @(posedge host_valid) begin
    if (enabled && valid_forbidden) begin
      valid_violations++;
      if (valid_violations <= 3)
        error("host_valid rose while the host link must be in reset");
    end
  end

  // A reset drops whatever handshake was pending
  function automatic void forget_handshake();
    previous_valid = 0;
    previous_taken = 1;
  endfunction

endmodule
