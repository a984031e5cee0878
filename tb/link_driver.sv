// ============================================================================
// link_driver.sv   Sample-link frame driver and case player
// ============================================================================

`timescale 1ns/1ps

module link_driver
  import demod_case_pkg::*;
(
  input  logic       smp_clk,
  output logic       smp_frame,
  output logic [7:0] smp_data
);

  localparam real HOLD_NS = 2.0;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [7:0] queued_bytes[$];
  int         queued_lengths[$];
  int         frames_queued = 0;
  int         frames_sent = 0;
  realtime    last_frame_end = 0;

  bit         paused = 0;
  bit         idle = 1;
  bit         direct = 0;

  demod_case  play_case;
  bit         playing = 0;
  realtime    play_start = 0;
  int         play_word[8];
  int         sample_frames_sent = 0;
  realtime    last_sample_start = 0;
  realtime    last_sample_frame = 0;
  int         next_channel = -1;

  initial begin
    smp_frame = 0;
    smp_data = 0;
    for (int channel = 0; channel < 8; channel++)
      play_word[channel] = 0;
  end

  // --------------------------------------------------------------------------
  // Frame requests
  // --------------------------------------------------------------------------

  function automatic void send(logic [7:0] frame_bytes[$]);
    foreach (frame_bytes[i]) queued_bytes.push_back(frame_bytes[i]);
    queued_lengths.push_back(frame_bytes.size());
    frames_queued++;
  endfunction

  function automatic void write_frame(logic [7:0] address, logic [31:0] data);
    send('{8'h20, address, data[31:24], data[23:16], data[15:8], data[7:0]});
  endfunction

  function automatic void read_frame(logic [7:0] address);
    send('{8'h40, address});
  endfunction

  task automatic wait_sent();
    int target;
    target = frames_queued;
    while (frames_sent < target) #20;
  endtask

  function automatic void flush();
    frames_queued -= queued_lengths.size();
    queued_bytes.delete();
    queued_lengths.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Case player
  // --------------------------------------------------------------------------

  function automatic void pick_next_channel();
    real best;
    real due;
    next_channel = -1;
    best = 0.0;
    for (int channel = 0; channel < 8; channel++) begin
      if (!play_case.channel_mask[channel] || play_word[channel] >= play_case.words) continue;
      due = play_case.word_time_ns(play_word[channel], channel);
      if (next_channel < 0 || due < best) begin
        next_channel = channel;
        best = due;
      end
    end
  endfunction

  function automatic void start_play(demod_case loaded_case);
    play_case = loaded_case;
    for (int channel = 0; channel < 8; channel++)
      play_word[channel] = 0;
    sample_frames_sent = 0;
    pick_next_channel();
    playing = next_channel >= 0;
    play_start = 0;
  endfunction

  function automatic void stop_play();
    playing = 0;
  endfunction

  function automatic bit sample_due();
    real due;
    if (!playing || next_channel < 0) return 0;
    if (sample_frames_sent == 0) return 1;
    due = play_case.word_time_ns(play_word[next_channel], next_channel);
    return ($realtime - play_start) >= due - 10.0;
  endfunction

  // --------------------------------------------------------------------------
  // Wire driving
  // --------------------------------------------------------------------------

  task automatic drive_byte(logic frame, logic [7:0] data);
    @(posedge smp_clk);
    #(HOLD_NS);
    smp_frame = frame;
    smp_data = data;
  endtask

  // Frames sent by a test while the queue is paused. With at_edge set the
  // caller has just seen a rising edge, and the header is taken at the next.
  task automatic send_now(logic [7:0] frame_bytes[$], bit at_edge = 0);
    direct = 1;
    if (!at_edge) @(posedge smp_clk);
    #(HOLD_NS);
    foreach (frame_bytes[i]) begin
      if (i > 0) begin
        @(posedge smp_clk);
        #(HOLD_NS);
      end
      smp_frame = 1;
      smp_data = frame_bytes[i];
    end
    @(posedge smp_clk);
    #(HOLD_NS);
    smp_frame = 0;
    smp_data = 0;
    last_frame_end = $realtime;
    direct = 0;
  endtask

  // With nothing to send the driver sleeps until the next sample frame is
  // due, or for 200 ns at most, instead of waking on every link clock edge.
  task automatic sleep();
    real wait_ns;
    wait_ns = 200.0;
    if (playing && next_channel >= 0 && sample_frames_sent > 0)
      wait_ns = play_case.word_time_ns(play_word[next_channel], next_channel) - ($realtime - play_start) - 30.0;
    if (wait_ns > 200.0) wait_ns = 200.0;
    if (wait_ns > 20.0) #(wait_ns);
  endtask

  initial begin : driver
    logic [7:0] frame_bytes[$];
    int length;
    bit is_sample;
    bit [63:0] word;

    forever begin
      @(posedge smp_clk);
      if (paused || direct) begin
        idle = 1;
        continue;
      end

      frame_bytes.delete();
      is_sample = 0;
      if (sample_due()) begin
        is_sample = 1;
        word = play_case.stream[next_channel][play_word[next_channel]];
        frame_bytes.push_back({5'b00000, 3'(next_channel)});
        for (int k = 0; k < 4; k++) begin
          frame_bytes.push_back(word[16*k +: 8]);
          frame_bytes.push_back(word[16*k + 8 +: 8]);
        end
      end else if (queued_lengths.size() > 0) begin
        length = queued_lengths.pop_front();
        repeat (length) frame_bytes.push_back(queued_bytes.pop_front());
      end else begin
        idle = 1;
        sleep();
        continue;
      end

      // first byte follows the edge just seen
      idle = 0;
      if (is_sample && sample_frames_sent == 0)
        play_start = $realtime;
      if (is_sample)
        last_sample_start = $realtime;
      #(HOLD_NS);
      smp_frame = 1;
      smp_data = frame_bytes[0];
      for (int i = 1; i < frame_bytes.size(); i++)
        drive_byte(1, frame_bytes[i]);
      drive_byte(0, 8'h00);
      last_frame_end = $realtime;

      if (is_sample) begin
        sample_frames_sent++;
        last_sample_frame = $realtime;
        play_word[next_channel]++;
        pick_next_channel();
        if (next_channel < 0) playing = 0;
      end else begin
        frames_sent++;
      end
    end
  end

endmodule
