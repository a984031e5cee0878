// ============================================================================
// demod_case_pkg.sv   Loader for one test case folder
// ============================================================================

`timescale 1ns/1ps

package demod_case_pkg;

  import bench_log_pkg::*;

  typedef struct {
    bit        is_status;
    bit [7:0]  context_byte;
    int        count;
    bit [15:0] quality;
    bit [39:0] nibbles;
    bit [7:0]  flags;
    int        length;
  } record_t;

  class demod_case;

    string     name;
    string     folder;
    bit        loaded;

    real       sample_period_ns;
    bit [7:0]  channel_mask;
    int        words;
    string     param[string];
    int        counter[string];

    bit [7:0]  setup_address[$];
    bit [31:0] setup_data[$];
    bit [63:0] stream[8][$];
    record_t   expected[32][$];

    // --------------------------------------------------------------------------
    // Loading
    // --------------------------------------------------------------------------

    function new(string case_name);
      name = case_name;
      folder = {"tests/cases/", case_name};
      loaded = 0;
    endfunction

    function automatic bit load();
      loaded = 0;
      if (!load_params()) return 0;
      if (!load_setup()) return 0;
      for (int channel = 0; channel < 8; channel++)
        if (channel_mask[channel] && !load_stream(channel)) return 0;
      if (!load_expected()) return 0;
      if (!load_counters()) return 0;
      loaded = 1;
      return 1;
    endfunction

    function automatic int open_file(string file_name);
      int fd;
      fd = $fopen({folder, "/", file_name}, "r");
      if (fd == 0)
        error($sformatf("case %s: cannot open %s/%s", name, folder, file_name));
      return fd;
    endfunction

    static function automatic bit skip_line(string line);
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "#") return 1;
        if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 0;
      end
      return 1;
    endfunction

    function automatic bit load_params();
      int fd;
      string line;
      string key;
      string value;
      fd = open_file("params.txt");
      if (fd == 0) return 0;
      while ($fgets(line, fd) != 0) begin
        if (skip_line(line)) continue;
        if ($sscanf(line, "%s %s", key, value) != 2) begin
          error($sformatf("case %s: params.txt line not parsed: %s", name, line));
          $fclose(fd);
          return 0;
        end
        param[key] = value;
      end
      $fclose(fd);
      foreach (param[key]) note($sformatf("case %s: %s %s", name, key, param[key]));
      if (!param.exists("sample_period_ns") || !param.exists("channels") || !param.exists("words")) begin
        error($sformatf("case %s: params.txt lacks sample_period_ns, channels or words", name));
        return 0;
      end
      sample_period_ns = param["sample_period_ns"].atoreal();
      channel_mask = param["channels"].atohex();
      words = param["words"].atoi();
      if (sample_period_ns <= 0.0 || words <= 0) begin
        error($sformatf("case %s: bad sample_period_ns or words", name));
        return 0;
      end
      return 1;
    endfunction

    function automatic bit load_setup();
      int fd;
      string line;
      bit [7:0] address;
      bit [31:0] data;
      fd = open_file("setup.txt");
      if (fd == 0) return 0;
      while ($fgets(line, fd) != 0) begin
        if (skip_line(line)) continue;
        if ($sscanf(line, "%h %h", address, data) != 2) begin
          error($sformatf("case %s: setup.txt line not parsed: %s", name, line));
          $fclose(fd);
          return 0;
        end
        setup_address.push_back(address);
        setup_data.push_back(data);
      end
      $fclose(fd);
      if (setup_address.size() == 0 || setup_address[$] != 8'h01 || setup_data[$] != 32'h1) begin
        error($sformatf("case %s: setup.txt does not end with CONTROL = 1", name));
        return 0;
      end
      return 1;
    endfunction

    function automatic bit load_stream(int channel);
      int fd;
      string line;
      bit [63:0] word;
      string file_name;
      file_name = $sformatf("stream_%0d.hex", channel);
      fd = open_file(file_name);
      if (fd == 0) return 0;
      while ($fgets(line, fd) != 0) begin
        if (skip_line(line)) continue;
        if (line[0] == "/" || line[0] == "@") continue;
        if ($sscanf(line, "%h", word) != 1) begin
          error($sformatf("case %s: %s line not parsed: %s", name, file_name, line));
          $fclose(fd);
          return 0;
        end
        stream[channel].push_back(word);
      end
      $fclose(fd);
      if (stream[channel].size() != words) begin
        error($sformatf("case %s: %s holds %0d words, params say %0d",
                        name, file_name, stream[channel].size(), words));
        return 0;
      end
      return 1;
    endfunction

    // counters.txt is optional, and its values stand over those derived here
    function automatic bit load_counters();
      int fd;
      string line;
      string key;
      int value;
      fd = $fopen({folder, "/counters.txt"}, "r");
      if (fd == 0) return 1;
      while ($fgets(line, fd) != 0) begin
        if (skip_line(line)) continue;
        if ($sscanf(line, "%s %d", key, value) != 2) begin
          error($sformatf("case %s: counters.txt line not parsed: %s", name, line));
          $fclose(fd);
          return 0;
        end
        counter[key] = value;
      end
      $fclose(fd);
      return 1;
    endfunction

    function automatic int counter_value(string key, int derived);
      if (!counter.exists(key)) return derived;
      if (counter[key] != derived)
        note($sformatf("case %s: counters.txt gives %s %0d, the records give %0d",
                       name, key, counter[key], derived));
      return counter[key];
    endfunction

    static function automatic int hex_digit(byte character);
      if (character >= "0" && character <= "9") return character - "0";
      if (character >= "a" && character <= "f") return character - "a" + 10;
      if (character >= "A" && character <= "F") return character - "A" + 10;
      return -1;
    endfunction

    function automatic bit load_expected();
      int fd;
      string line;
      string kind;
      string digits;
      bit [7:0] context_byte;
      bit [15:0] quality;
      int number;
      bit [7:0] flags;
      int length;
      int fields;
      record_t record;
      fd = open_file("expected.txt");
      if (fd == 0) return 0;
      while ($fgets(line, fd) != 0) begin
        if (skip_line(line)) continue;
        record = '{default: 0};
        if (line[0] == "B") begin
          digits = "";
          fields = $sscanf(line, "%s %h %d %h %s", kind, context_byte, number, quality, digits);
          if (fields != 5 || number < 1 || number > 10 || digits.len() != number) begin
            error($sformatf("case %s: expected.txt line not parsed: %s", name, line));
            $fclose(fd);
            return 0;
          end
          record.count = number;
          record.quality = quality;
          for (int k = 0; k < number; k++) begin
            if (hex_digit(digits[k]) < 0) begin
              error($sformatf("case %s: expected.txt bad nibble: %s", name, line));
              $fclose(fd);
              return 0;
            end
            record.nibbles[4*k +: 4] = 4'(hex_digit(digits[k]));
          end
        end else if (line[0] == "S") begin
          fields = $sscanf(line, "%s %h %h %d", kind, context_byte, flags, length);
          if (fields != 4) begin
            error($sformatf("case %s: expected.txt line not parsed: %s", name, line));
            $fclose(fd);
            return 0;
          end
          record.is_status = 1;
          record.flags = flags;
          record.length = length;
        end else begin
          error($sformatf("case %s: expected.txt line not parsed: %s", name, line));
          $fclose(fd);
          return 0;
        end
        if (context_byte[7:5] != 0) begin
          error($sformatf("case %s: expected.txt bad context: %s", name, line));
          $fclose(fd);
          return 0;
        end
        record.context_byte = context_byte;
        expected[context_byte[4:0]].push_back(record);
      end
      $fclose(fd);
      return 1;
    endfunction

    // --------------------------------------------------------------------------
    // Channel move
    // --------------------------------------------------------------------------

    // Channels are alike, so a one-channel case may be played on any built
    // channel. Its stream, CHANNEL_ENABLE, FREQ_CORR and record contexts move.
    function automatic bit move_channel(int to);
      int from;
      if ($countones(channel_mask) != 1) begin
        error($sformatf("case %s: only a one-channel case can be moved", name));
        return 0;
      end
      from = 0;
      for (int channel = 0; channel < 8; channel++)
        if (channel_mask[channel]) from = channel;
      if (from == to) return 1;

      stream[to] = stream[from];
      stream[from].delete();
      channel_mask = 8'(1 << to);
      foreach (setup_address[i]) begin
        if (setup_address[i] == 8'h02)
          setup_data[i] = 32'(channel_mask);
        else if (setup_address[i] == 8'(8'h08 + from))
          setup_address[i] = 8'(8'h08 + to);
      end
      for (int sf_index = 0; sf_index < 4; sf_index++) begin
        expected[4 * to + sf_index] = expected[4 * from + sf_index];
        expected[4 * from + sf_index].delete();
        foreach (expected[4 * to + sf_index][k])
          expected[4 * to + sf_index][k].context_byte = 8'(4 * to + sf_index);
      end
      note($sformatf("case %s moved from channel %0d to channel %0d", name, from, to));
      return 1;
    endfunction

    // --------------------------------------------------------------------------
    // Queries
    // --------------------------------------------------------------------------

    function automatic real word_time_ns(int word, int channel);
      return word * 4.0 * sample_period_ns + channel * 200.0;
    endfunction

    function automatic real duration_ns();
      return word_time_ns(words, 0);
    endfunction

    function automatic int param_int(string key, int default_value);
      if (param.exists(key)) return param[key].atoi();
      return default_value;
    endfunction

    function automatic real param_real(string key, real default_value);
      if (param.exists(key)) return param[key].atoreal();
      return default_value;
    endfunction

    function automatic int record_total();
      int total = 0;
      for (int context_index = 0; context_index < 32; context_index++)
        total += expected[context_index].size();
      return total;
    endfunction

    function automatic int status_total();
      int total = 0;
      for (int context_index = 0; context_index < 32; context_index++)
        for (int k = 0; k < expected[context_index].size(); k++)
          if (expected[context_index][k].is_status) total++;
      return total;
    endfunction

    // CRC mismatch: header good, CRC present, CRC not good, not aborted
    function automatic int crc_error_total();
      int total = 0;
      bit [7:0] flags;
      for (int context_index = 0; context_index < 32; context_index++)
        for (int k = 0; k < expected[context_index].size(); k++) begin
          flags = expected[context_index][k].flags;
          if (expected[context_index][k].is_status && flags[0] && flags[1] && !flags[2] && !flags[3])
            total++;
        end
      return total;
    endfunction

    function automatic int header_error_total();
      int total = 0;
      bit [7:0] flags;
      for (int context_index = 0; context_index < 32; context_index++)
        for (int k = 0; k < expected[context_index].size(); k++) begin
          flags = expected[context_index][k].flags;
          if (expected[context_index][k].is_status && !flags[0] && !flags[3])
            total++;
        end
      return total;
    endfunction

  endclass

endpackage
