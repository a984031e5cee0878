// ============================================================================
// ctrl.sv
// Registers, window scheduler, timestamp and interrupt
// ============================================================================

module ctrl
  import demod_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  // Writable fields end at bit 19
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      rb_valid,
  output logic [7:0]                rb_addr,
  output logic [31:0]               rb_data,
  output logic                      cfg_run,
  output logic [7:0]                cfg_channel_enable,
  output logic [3:0]                cfg_sf_enable,
  output logic [7:0]                cfg_threshold,
  output logic [3:0]                cfg_preamble_min,
  output logic [7:0]                cfg_sync_word,
  output logic [CHANNELS*20-1:0]    cfg_freq_corr,
  input  logic [31:0]               ctx_ready,
  input  logic                      load_ready,
  output logic                      grant_valid,
  output logic [4:0]                grant_context,
  input  logic                      lost_frame,
  input  logic                      link_error,
  input  logic                      ev_lost,
  input  logic [16:0]               ev_lost_count,
  input  logic                      ev_refused,
  input  logic                      ev_status,
  input  logic                      ev_crc_error,
  input  logic                      ev_header_error,
  input  logic                      ev_dropped,
  input  logic                      res_valid,
  input  logic [3:0]                res_sf,
  input  logic [15:0]               res_cycles,
  input  logic                      engine_busy,
  input  logic [31:0]               active,
  input  logic [15:0]               slots_busy,
  input  logic                      pps,
  output logic [31:0]               timestamp,
  output logic                      irq
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_CONTROL         = 8'h01;
  localparam logic [7:0] ADDR_CHANNEL_ENABLE  = 8'h02;
  localparam logic [7:0] ADDR_SF_ENABLE       = 8'h03;
  localparam logic [7:0] ADDR_DETECT          = 8'h04;
  localparam logic [7:0] ADDR_SYNC_WORD       = 8'h05;
  localparam logic [7:0] ADDR_IRQ_ENABLE      = 8'h06;
  localparam logic [7:0] ADDR_IRQ_STATUS      = 8'h07;
  localparam logic [7:0] ADDR_FREQ_CORR       = 8'h08;
  localparam logic [7:0] ADDR_LOST_SAMPLES    = 8'h10;
  localparam logic [7:0] ADDR_LINK_ERRORS     = 8'h11;
  localparam logic [7:0] ADDR_RECORDS_DROPPED = 8'h12;
  localparam logic [7:0] ADDR_PACKETS_REFUSED = 8'h13;
  localparam logic [7:0] ADDR_PACKETS_DONE    = 8'h14;
  localparam logic [7:0] ADDR_CRC_ERRORS      = 8'h15;
  localparam logic [7:0] ADDR_WINDOW_MAX      = 8'h16;
  localparam logic [7:0] ADDR_ENGINE_BUSY     = 8'h17;
  localparam logic [7:0] ADDR_TIMESTAMP       = 8'h18;
  localparam logic [7:0] ADDR_ACTIVE          = 8'h19;
  localparam logic [7:0] ADDR_SLOTS_BUSY      = 8'h1A;

  localparam logic [31:0] ID_VALUE            = 32'h414C_4E01;

  logic        write;
  logic        read;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_status;
  logic [5:0]  irq_events;
  logic [5:0]  irq_clear;
  logic [5:0]  irq_enable_next;
  logic [5:0]  irq_status_next;
  logic [16:0] lost_step;
  logic [15:0] lost_samples;
  logic [15:0] link_errors;
  logic [15:0] records_dropped;
  logic [15:0] packets_refused;
  logic [15:0] packets_done;
  logic [15:0] crc_errors;
  logic [15:0] window_max;
  logic [31:0] engine_cycles;
  logic        window_update;
  logic [31:0] read_value;

  assign write = reg_valid && reg_write;
  assign read  = reg_valid && !reg_write;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run            <= 1'b0;
      cfg_channel_enable <= 8'hFF;
      cfg_sf_enable      <= 4'hF;
      cfg_threshold      <= 8'h40;
      cfg_preamble_min   <= 4'd4;
      cfg_sync_word      <= 8'h34;
    end else if (write) begin
      case (reg_addr)
        ADDR_CONTROL: begin
          cfg_run <= reg_wdata[0];
        end
        ADDR_CHANNEL_ENABLE: begin
          cfg_channel_enable <= reg_wdata[7:0];
        end
        ADDR_SF_ENABLE: begin
          cfg_sf_enable <= reg_wdata[3:0];
        end
        ADDR_DETECT: begin
          cfg_threshold <= reg_wdata[7:0];
          if (reg_wdata[11:8] == 4'd0) begin
            cfg_preamble_min <= 4'd1;
          end else if (reg_wdata[11:8] > 4'd8) begin
            cfg_preamble_min <= 4'd8;
          end else begin
            cfg_preamble_min <= reg_wdata[11:8];
          end
        end
        ADDR_SYNC_WORD: begin
          cfg_sync_word <= reg_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_freq_corr
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_freq_corr[20*channel +: 20] <= 20'd0;
      end else if (write && (reg_addr == ADDR_FREQ_CORR + 8'(channel))) begin
        cfg_freq_corr[20*channel +: 20] <= reg_wdata[19:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------
  assign irq_events = {ev_header_error, ev_refused, link_error, lost_frame || ev_lost, ev_dropped, ev_status};
  assign irq_clear  = (write && (reg_addr == ADDR_IRQ_STATUS)) ? reg_wdata[5:0] : 6'd0;

  // An event in the cycle of a clearing write leaves its bit set.
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
  assign irq_enable_next = (write && (reg_addr == ADDR_IRQ_ENABLE)) ? reg_wdata[5:0] : irq_enable;

  // irq is registered from the next state, so it follows IRQ_STATUS and
  // IRQ_ENABLE in the same cycle without a gate between flop and pad.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 6'd0;
      irq_status <= 6'd0;
      irq        <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  assign lost_step = (lost_frame ? 17'd4 : 17'd0) + (ev_lost ? ev_lost_count : 17'd0);

  ctrl_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (17)
  ) u_lost_samples (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write && (reg_addr == ADDR_LOST_SAMPLES)),
    .step  (lost_step),
    .value (lost_samples)
  );

  ctrl_counter u_link_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write && (reg_addr == ADDR_LINK_ERRORS)),
    .step  (link_error),
    .value (link_errors)
  );

  ctrl_counter u_records_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write && (reg_addr == ADDR_RECORDS_DROPPED)),
    .step  (ev_dropped),
    .value (records_dropped)
  );

  ctrl_counter u_packets_refused (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write && (reg_addr == ADDR_PACKETS_REFUSED)),
    .step  (ev_refused),
    .value (packets_refused)
  );

  ctrl_counter u_packets_done (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write && (reg_addr == ADDR_PACKETS_DONE)),
    .step  (ev_status),
    .value (packets_done)
  );

  ctrl_counter u_crc_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write && (reg_addr == ADDR_CRC_ERRORS)),
    .step  (ev_crc_error),
    .value (crc_errors)
  );

  ctrl_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (1)
  ) u_engine_busy (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write && (reg_addr == ADDR_ENGINE_BUSY)),
    .step  (engine_busy),
    .value (engine_cycles)
  );

  // Longest SF10 window
  // A result in the clearing cycle is kept, as a counter step is.
  assign window_update = res_valid && (res_sf == 4'd10)
                      && ((res_cycles > window_max) || (write && (reg_addr == ADDR_WINDOW_MAX)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_max <= 16'd0;
    end else if (window_update) begin
      window_max <= res_cycles;
    end else if (write && (reg_addr == ADDR_WINDOW_MAX)) begin
      window_max <= 16'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Timestamp and scheduler
  // ---------------------------------------------------------------------------
  ctrl_timestamp u_timestamp (
    .clk       (clk),
    .rst_n     (rst_n),
    .pps       (pps),
    .timestamp (timestamp)
  );

  ctrl_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctx_ready     (ctx_ready),
    .load_ready    (load_ready),
    .grant_valid   (grant_valid),
    .grant_context (grant_context)
  );

  // ---------------------------------------------------------------------------
  // Readback
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CONTROL:         read_value = {31'd0, cfg_run};
      ADDR_CHANNEL_ENABLE:  read_value = {24'd0, cfg_channel_enable};
      ADDR_SF_ENABLE:       read_value = {28'd0, cfg_sf_enable};
      ADDR_DETECT:          read_value = {20'd0, cfg_preamble_min, cfg_threshold};
      ADDR_SYNC_WORD:       read_value = {24'd0, cfg_sync_word};
      ADDR_IRQ_ENABLE:      read_value = {26'd0, irq_enable};
      ADDR_IRQ_STATUS:      read_value = {26'd0, irq_status};
      ADDR_LOST_SAMPLES:    read_value = {16'd0, lost_samples};
      ADDR_LINK_ERRORS:     read_value = {16'd0, link_errors};
      ADDR_RECORDS_DROPPED: read_value = {16'd0, records_dropped};
      ADDR_PACKETS_REFUSED: read_value = {16'd0, packets_refused};
      ADDR_PACKETS_DONE:    read_value = {16'd0, packets_done};
      ADDR_CRC_ERRORS:      read_value = {16'd0, crc_errors};
      ADDR_WINDOW_MAX:      read_value = {16'd0, window_max};
      ADDR_ENGINE_BUSY:     read_value = engine_cycles;
      ADDR_TIMESTAMP:       read_value = timestamp;
      ADDR_ACTIVE:          read_value = active;
      ADDR_SLOTS_BUSY:      read_value = {16'd0, slots_busy};
      default: begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (reg_addr == ADDR_FREQ_CORR + 8'(channel)) begin
            read_value = {12'd0, cfg_freq_corr[20*channel +: 20]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_addr  <= 8'd0;
      rb_data  <= 32'd0;
    end else begin
      rb_valid <= read;
      if (read) begin
        rb_addr <= reg_addr;
        rb_data <= read_value;
      end
    end
  end

endmodule
