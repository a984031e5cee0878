// ============================================================================
// demod_core.sv
// Demodulator core: units, clocks, resets and test access
// ============================================================================

module demod_core
  import demod_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       smp_clk,
  input  logic       smp_frame,
  input  logic [7:0] smp_data,
  output logic       host_clk,
  output logic       host_valid,
  input  logic       host_ready,
  output logic [7:0] host_data,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,
  output logic       tdo_en,
  output logic       boundary_capture,
  output logic       boundary_shift,
  output logic       boundary_update,
  output logic       boundary_drive,
  input  logic       boundary_tdo,
  input  logic       pps,
  output logic       irq
);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic       smp_clk_core;
  logic       hclk;
  logic       hclk_core;
  logic [1:0] hclk_count;
  logic       chip_rst_n;
  logic       func_rst_n;
  logic       smp_rst_n;
  logic       hclk_rst_n;
  logic       tap_rst_n;
  logic       bist_active;

  // Test clock select
  clock_mux u_smp_clk_mux (
    .func_clk  (smp_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (smp_clk_core)
  );

  // Host clock divider
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      hclk_count <= 2'd0;
    end else begin
      hclk_count <= hclk_count + 2'd1;
    end
  end

  clock_buf u_hclk_buf (
    .clk_in  (hclk_count[1]),
    .clk_out (hclk)
  );

  clock_mux u_hclk_mux (
    .func_clk  (hclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (hclk_core)
  );

  assign host_clk = hclk;

  reset_ctrl u_reset_ctrl (
    .clk         (clk),
    .smp_clk     (smp_clk_core),
    .hclk        (hclk_core),
    .rst_n       (rst_n),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .chip_rst_n  (chip_rst_n),
    .func_rst_n  (func_rst_n),
    .smp_rst_n   (smp_rst_n),
    .hclk_rst_n  (hclk_rst_n),
    .tap_rst_n   (tap_rst_n)
  );

  // ===========================================================================
  // Sample link
  // ===========================================================================
  logic        rx_valid;
  logic [1:0]  rx_kind;
  logic [2:0]  rx_channel;
  logic [7:0]  rx_addr;
  logic [63:0] rx_data;
  logic        rx_ready;
  logic        lost_frame;
  logic        link_error;

  smp_rx u_smp_rx (
    .smp_clk    (smp_clk_core),
    .smp_rst_n  (smp_rst_n),
    .smp_frame  (smp_frame),
    .smp_data   (smp_data),
    .clk        (clk),
    .rst_n      (func_rst_n),
    .rx_valid   (rx_valid),
    .rx_kind    (rx_kind),
    .rx_channel (rx_channel),
    .rx_addr    (rx_addr),
    .rx_data    (rx_data),
    .rx_ready   (rx_ready),
    .lost_frame (lost_frame),
    .link_error (link_error)
  );

  // Frame dispatch
  logic                      reg_valid;
  logic                      reg_write;
  logic [CHANNELS-1:0]       wr_ready;
  logic                      samples_valid;

  assign samples_valid = rx_valid && (rx_kind == KIND_SAMPLES);
  assign reg_valid     = rx_valid && (rx_kind != KIND_SAMPLES);
  assign reg_write     = (rx_kind == KIND_WRITE);
  assign rx_ready      = (rx_kind == KIND_SAMPLES) ? wr_ready[rx_channel] : 1'b1;

  // ===========================================================================
  // Sample buffers
  // ===========================================================================
  mbist_bus_t                bist_bus_0;
  mbist_bus_t                bist_bus_1;
  mbist_bus_t                bist_bus_2;
  logic [11:0]               collar_fail;
  logic [CHANNELS*16-1:0]    wr_count;
  logic [CHANNELS-1:0]       buf_rd_en;
  logic [8:0]                buf_rd_addr;
  logic [CHANNELS*64-1:0]    buf_rd_data;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    smp_buffer u_smp_buffer (
      .clk       (clk),
      .rst_n     (func_rst_n),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .wr_valid  (samples_valid && (rx_channel == channel)),
      .wr_data   (rx_data),
      .wr_ready  (wr_ready[channel]),
      .wr_count  (wr_count[16*channel +: 16]),
      .rd_en     (buf_rd_en[channel]),
      .rd_addr   (buf_rd_addr),
      .rd_data   (buf_rd_data[64*channel +: 64]),
      .bist_bus  ((channel < 4) ? bist_bus_0 : bist_bus_1),
      .bist_fail (collar_fail[channel])
    );
  end

  if (CHANNELS < 8) begin : g_unused_collars
    assign collar_fail[7:CHANNELS] = '0;
  end

  // ===========================================================================
  // Dechirp and transform
  // ===========================================================================
  logic          win_start;
  logic [4:0]    win_context;
  logic [2:0]    win_channel;
  logic [3:0]    win_sf;
  logic [15:0]   win_first;
  logic [19:0]   win_freq;
  logic          load_ready;
  logic          load_valid;
  logic [8:0]    load_addr;
  logic [63:0]   load_data;
  logic          load_last;
  logic          res_valid;
  logic [4:0]    res_context;
  logic [3:0]    res_sf;
  logic [9:0]    res_peak_bin;
  logic [16:0]   res_peak_mag;
  logic [26:0]   res_mag_sum;
  logic [169:0]  res_max0;
  logic [169:0]  res_max1;
  logic [15:0]   res_cycles;
  logic          engine_busy;

  dechirp u_dechirp (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .scan_en     (scan_en),
    .win_start   (win_start),
    .win_channel (win_channel),
    .win_sf      (win_sf),
    .win_first   (win_first),
    .win_freq    (win_freq),
    .buf_rd_en   (buf_rd_en),
    .buf_rd_addr (buf_rd_addr),
    .buf_rd_data (buf_rd_data),
    .load_valid  (load_valid),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .load_last   (load_last)
  );

  fft_engine u_fft_engine (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .win_start    (win_start),
    .win_context  (win_context),
    .win_sf       (win_sf),
    .load_ready   (load_ready),
    .load_valid   (load_valid),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .load_last    (load_last),
    .res_valid    (res_valid),
    .res_context  (res_context),
    .res_sf       (res_sf),
    .res_peak_bin (res_peak_bin),
    .res_peak_mag (res_peak_mag),
    .res_mag_sum  (res_mag_sum),
    .res_max0     (res_max0),
    .res_max1     (res_max1),
    .res_cycles   (res_cycles),
    .busy         (engine_busy),
    .bist_bus     (bist_bus_2),
    .bist_fail    (collar_fail[9:8])
  );

  // ===========================================================================
  // Detection, demapping and decoding
  // ===========================================================================
  logic                      cfg_run;
  logic [7:0]                cfg_channel_enable;
  logic [3:0]                cfg_sf_enable;
  logic [7:0]                cfg_threshold;
  logic [3:0]                cfg_preamble_min;
  logic [7:0]                cfg_sync_word;
  logic [CHANNELS*20-1:0]    cfg_freq_corr;
  logic [31:0]               timestamp;
  logic [31:0]               ctx_ready;
  logic                      grant_valid;
  logic [4:0]                grant_context;
  logic                      ev_lost;
  logic [16:0]               ev_lost_count;
  logic                      ev_refused;
  logic                      ev_status;
  logic                      ev_crc_error;
  logic                      ev_header_error;
  logic                      ev_dropped;
  logic [31:0]               active;
  logic [15:0]               slots_busy;
  logic                      rb_valid;
  logic [7:0]                rb_addr;
  logic [31:0]               rb_data;
  logic                      rec_wr_en;
  logic [7:0]                rec_wr_data;
  logic [6:0]                rec_free;

  logic                      soft_wr_req;
  logic [7:0]                soft_wr_addr;
  logic                      soft_wr_done;
  logic                      soft_rd_en;
  logic [7:0]                soft_rd_addr;
  logic [31:0]               soft_rd_data;
  logic                      dec_req;
  logic                      dec_header;
  logic                      dec_abort;
  logic [4:0]                dec_context;
  logic [3:0]                dec_slot;
  logic [7:0]                dec_sequence;
  logic [31:0]               dec_timestamp;
  logic                      dec_header_good;
  logic [2:0]                dec_cr;
  logic                      dec_crc_on;
  logic [7:0]                dec_length;
  logic [9:0]                dec_nibble_pos;
  logic [15:0]               dec_crc;
  logic                      dec_crc_bad;
  logic [3:0]                dec_split_nibble;
  logic                      dec_done;
  logic                      dec_end;
  logic [7:0]                dec_next_sequence;
  logic                      dec_next_header_good;
  logic [2:0]                dec_next_cr;
  logic                      dec_next_crc_on;
  logic [7:0]                dec_next_length;
  logic [9:0]                dec_next_nibble_pos;
  logic [15:0]               dec_next_crc;
  logic                      dec_next_crc_bad;
  logic [3:0]                dec_next_split_nibble;

  det_track u_det_track (
    .clk                   (clk),
    .rst_n                 (func_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .cfg_run               (cfg_run),
    .cfg_channel_enable    (cfg_channel_enable),
    .cfg_sf_enable         (cfg_sf_enable),
    .cfg_threshold         (cfg_threshold),
    .cfg_preamble_min      (cfg_preamble_min),
    .cfg_sync_word         (cfg_sync_word),
    .cfg_freq_corr         (cfg_freq_corr),
    .timestamp             (timestamp),
    .wr_count              (wr_count),
    .ctx_ready             (ctx_ready),
    .grant_valid           (grant_valid),
    .grant_context         (grant_context),
    .win_start             (win_start),
    .win_context           (win_context),
    .win_channel           (win_channel),
    .win_sf                (win_sf),
    .win_first             (win_first),
    .win_freq              (win_freq),
    .res_valid             (res_valid),
    .res_context           (res_context),
    .res_sf                (res_sf),
    .res_peak_bin          (res_peak_bin),
    .res_peak_mag          (res_peak_mag),
    .res_mag_sum           (res_mag_sum),
    .res_max0              (res_max0),
    .res_max1              (res_max1),
    .ev_lost               (ev_lost),
    .ev_lost_count         (ev_lost_count),
    .ev_refused            (ev_refused),
    .active                (active),
    .slots_busy            (slots_busy),
    .soft_wr_req           (soft_wr_req),
    .soft_wr_addr          (soft_wr_addr),
    .soft_wr_done          (soft_wr_done),
    .dec_req               (dec_req),
    .dec_header            (dec_header),
    .dec_abort             (dec_abort),
    .dec_context           (dec_context),
    .dec_slot              (dec_slot),
    .dec_sequence          (dec_sequence),
    .dec_timestamp         (dec_timestamp),
    .dec_header_good       (dec_header_good),
    .dec_cr                (dec_cr),
    .dec_crc_on            (dec_crc_on),
    .dec_length            (dec_length),
    .dec_nibble_pos        (dec_nibble_pos),
    .dec_crc               (dec_crc),
    .dec_crc_bad           (dec_crc_bad),
    .dec_split_nibble      (dec_split_nibble),
    .dec_done              (dec_done),
    .dec_end               (dec_end),
    .dec_next_sequence     (dec_next_sequence),
    .dec_next_header_good  (dec_next_header_good),
    .dec_next_cr           (dec_next_cr),
    .dec_next_crc_on       (dec_next_crc_on),
    .dec_next_length       (dec_next_length),
    .dec_next_nibble_pos   (dec_next_nibble_pos),
    .dec_next_crc          (dec_next_crc),
    .dec_next_crc_bad      (dec_next_crc_bad),
    .dec_next_split_nibble (dec_next_split_nibble),
    .bist_bus              (bist_bus_2),
    .bist_fail             (collar_fail[10])
  );

  demapper u_demapper (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .res_sf       (res_sf),
    .res_peak_mag (res_peak_mag),
    .res_max0     (res_max0),
    .res_max1     (res_max1),
    .soft_wr_req  (soft_wr_req),
    .soft_wr_addr (soft_wr_addr),
    .soft_wr_done (soft_wr_done),
    .soft_rd_en   (soft_rd_en),
    .soft_rd_addr (soft_rd_addr),
    .soft_rd_data (soft_rd_data),
    .bist_bus     (bist_bus_2),
    .bist_fail    (collar_fail[11])
  );

  decoder u_decoder (
    .clk                   (clk),
    .rst_n                 (func_rst_n),
    .scan_en               (scan_en),
    .rb_data               (rb_data),
    .rb_addr               (rb_addr),
    .rb_valid              (rb_valid),
    .rec_wr_en             (rec_wr_en),
    .rec_wr_data           (rec_wr_data),
    .rec_free              (rec_free),
    .ev_status             (ev_status),
    .ev_crc_error          (ev_crc_error),
    .ev_header_error       (ev_header_error),
    .ev_dropped            (ev_dropped),
    .dec_req               (dec_req),
    .dec_header            (dec_header),
    .dec_abort             (dec_abort),
    .dec_context           (dec_context),
    .dec_slot              (dec_slot),
    .dec_sequence          (dec_sequence),
    .dec_timestamp         (dec_timestamp),
    .dec_header_good       (dec_header_good),
    .dec_cr                (dec_cr),
    .dec_crc_on            (dec_crc_on),
    .dec_length            (dec_length),
    .dec_nibble_pos        (dec_nibble_pos),
    .dec_crc               (dec_crc),
    .dec_crc_bad           (dec_crc_bad),
    .dec_split_nibble      (dec_split_nibble),
    .dec_done              (dec_done),
    .dec_end               (dec_end),
    .dec_next_sequence     (dec_next_sequence),
    .dec_next_header_good  (dec_next_header_good),
    .dec_next_cr           (dec_next_cr),
    .dec_next_crc_on       (dec_next_crc_on),
    .dec_next_length       (dec_next_length),
    .dec_next_nibble_pos   (dec_next_nibble_pos),
    .dec_next_crc          (dec_next_crc),
    .dec_next_crc_bad      (dec_next_crc_bad),
    .dec_next_split_nibble (dec_next_split_nibble),
    .soft_rd_en            (soft_rd_en),
    .soft_rd_addr          (soft_rd_addr),
    .soft_rd_data          (soft_rd_data)
  );

  // ===========================================================================
  // Host link
  // ===========================================================================
  logic [7:0] host_data_func;
  logic [7:0] scan_out;

  host_tx u_host_tx (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .scan_en     (scan_en),
    .rec_wr_en   (rec_wr_en),
    .rec_wr_data (rec_wr_data),
    .rec_free    (rec_free),
    .hclk        (hclk_core),
    .hclk_rst_n  (hclk_rst_n),
    .host_valid  (host_valid),
    .host_data   (host_data_func),
    .host_ready  (host_ready)
  );

  // Scan-out shares the host data pins
  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_tail
    scan_tail u_scan_tail (
      .scan_out (scan_out[chain])
    );
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_host_data
    scan_out_mux u_scan_out_mux (
      .func_data (host_data_func[bit_index]),
      .scan_data (scan_out[bit_index]),
      .test_mode (test_mode),
      .pin       (host_data[bit_index])
    );
  end

  // ===========================================================================
  // Registers and scheduling
  // ===========================================================================
  ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (func_rst_n),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (rx_addr),
    .reg_wdata          (rx_data[31:0]),
    .rb_valid           (rb_valid),
    .rb_addr            (rb_addr),
    .rb_data            (rb_data),
    .cfg_run            (cfg_run),
    .cfg_channel_enable (cfg_channel_enable),
    .cfg_sf_enable      (cfg_sf_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_preamble_min   (cfg_preamble_min),
    .cfg_sync_word      (cfg_sync_word),
    .cfg_freq_corr      (cfg_freq_corr),
    .ctx_ready          (ctx_ready),
    .load_ready         (load_ready),
    .grant_valid        (grant_valid),
    .grant_context      (grant_context),
    .lost_frame         (lost_frame),
    .link_error         (link_error),
    .ev_lost            (ev_lost),
    .ev_lost_count      (ev_lost_count),
    .ev_refused         (ev_refused),
    .ev_status          (ev_status),
    .ev_crc_error       (ev_crc_error),
    .ev_header_error    (ev_header_error),
    .ev_dropped         (ev_dropped),
    .res_valid          (res_valid),
    .res_sf             (res_sf),
    .res_cycles         (res_cycles),
    .engine_busy        (engine_busy),
    .active             (active),
    .slots_busy         (slots_busy),
    .pps                (pps),
    .timestamp          (timestamp),
    .irq                (irq)
  );

  // ===========================================================================
  // Test access
  // ===========================================================================
  logic        bist_req;
  logic        bist_ack;
  logic        bist_running;
  logic        bist_done;
  logic [11:0] bist_fail;

  tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .test_mode        (test_mode),
    .boundary_capture (boundary_capture),
    .boundary_shift   (boundary_shift),
    .boundary_update  (boundary_update),
    .boundary_drive   (boundary_drive),
    .boundary_tdo     (boundary_tdo),
    .bist_req         (bist_req),
    .bist_ack         (bist_ack),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  mbist u_mbist (
    .clk          (clk),
    .rst_n        (chip_rst_n),
    .tap_rst_n    (tap_rst_n),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_active  (bist_active),
    .bist_bus_0   (bist_bus_0),
    .bist_bus_1   (bist_bus_1),
    .bist_bus_2   (bist_bus_2),
    .collar_fail  (collar_fail)
  );

endmodule
