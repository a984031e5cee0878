// ============================================================================
// demapper.sv
// Soft values from the bit maxima into the 256x32
// ============================================================================

module demapper
  import demod_pkg::*;
(
  input  logic         clk,
  // Assertions sample rst_n to stay quiet in reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic [3:0]   res_sf,
  input  logic [16:0]  res_peak_mag,
  input  logic [169:0] res_max0,
  input  logic [169:0] res_max1,

  input  logic         soft_wr_req,
  input  logic [7:0]   soft_wr_addr,
  output logic         soft_wr_done,

  input  logic         soft_rd_en,
  input  logic [7:0]   soft_rd_addr,
  output logic [31:0]  soft_rd_data,

  input  mbist_bus_t   bist_bus,
  output logic         bist_fail
);

  localparam int BITS = 10;

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------
  logic       running;
  logic [3:0] bit_index;
  logic [7:0] word_addr;
  logic [3:0] shift;
  logic [3:0] sf;
  logic [4:0] peak_msb;

  always_comb begin
    peak_msb = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (res_peak_mag[i]) begin
        peak_msb = 5'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      bit_index <= 4'd0;
      word_addr <= 8'd0;
      shift     <= 4'd0;
      sf        <= 4'd0;
    end else if (soft_wr_req) begin
      running   <= 1'b1;
      bit_index <= 4'd0;
      word_addr <= soft_wr_addr;
      shift     <= (peak_msb > 5'd4) ? 4'(peak_msb - 5'd4) : 4'd0;
      sf        <= res_sf;
    end else if (running) begin
      bit_index <= bit_index + 4'd1;
      if (bit_index == 4'(BITS - 1)) begin
        running <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bit pipeline: select, difference, scale and clamp
  // ---------------------------------------------------------------------------
  logic               select_valid;
  logic [3:0]         select_bit;
  logic               select_used;
  logic [16:0]        select_max0;
  logic [16:0]        select_max1;

  logic               diff_valid;
  logic [3:0]         diff_bit;
  logic signed [17:0] difference;

  logic signed [17:0] scaled;
  logic [5:0]         llr;
  logic [59:0]        llr_word;
  logic               llr_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      diff_valid   <= 1'b0;
      llr_last     <= 1'b0;
    end else begin
      select_valid <= running;
      diff_valid   <= select_valid;
      llr_last     <= diff_valid && (diff_bit == 4'(BITS - 1));
    end
  end

  logic [16:0] bit_max0;
  logic [16:0] bit_max1;

  always_comb begin
    bit_max0 = 17'd0;
    bit_max1 = 17'd0;
    for (int b = 0; b < BITS; b++) begin
      if (bit_index == 4'(b)) begin
        bit_max0 = res_max0[17*b +: 17];
        bit_max1 = res_max1[17*b +: 17];
      end
    end
  end

  logic select_clk;
  logic diff_clk;
  logic llr_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_bit  <= bit_index;
    select_used <= ({1'b0, bit_index} < {1'b0, sf});
    select_max0 <= bit_max0;
    select_max1 <= bit_max1;
  end

  clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    diff_bit   <= select_bit;
    difference <= select_used ? (signed'({1'b0, select_max0}) - signed'({1'b0, select_max1})) : 18'sd0;
  end

  assign scaled = difference >>> shift;

  always_comb begin
    if (scaled > 18'sd31) begin
      llr = 6'd31;
    end else if (scaled < -18'sd31) begin
      llr = 6'b100001;
    end else begin
      llr = scaled[5:0];
    end
  end

  clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (diff_valid),
    .test_enable (scan_en),
    .gated_clk   (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    for (int b = 0; b < BITS; b++) begin
      if (diff_bit == 4'(b)) begin
        llr_word[6*b +: 6] <= llr;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Two word writes, then done
  // ---------------------------------------------------------------------------
  logic write_low;
  logic write_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_low    <= 1'b0;
      write_high   <= 1'b0;
      soft_wr_done <= 1'b0;
    end else begin
      write_low    <= llr_last;
      write_high   <= write_low;
      soft_wr_done <= write_high;
    end
  end

  // ---------------------------------------------------------------------------
  // Soft-value memory, writes before reads
  // ---------------------------------------------------------------------------
  logic        ram_men;
  logic        ram_wen;
  logic [7:0]  ram_addr;
  logic [31:0] ram_din;
  logic        ram_writing;

  assign ram_writing = write_low | write_high;
  assign ram_men     = ram_writing | soft_rd_en;
  assign ram_wen     = ram_writing;
  assign ram_addr    = write_low  ? word_addr :
                       write_high ? {word_addr[7:1], 1'b1} : soft_rd_addr;
  assign ram_din     = write_low ? {2'b00, llr_word[29:0]} : {2'b00, llr_word[59:30]};

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;

  sram_256x32 u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .men       (ram_men),
    .wen       (ram_wen),
    .addr      (ram_addr),
    .din       (ram_din),
    .dout      (soft_rd_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  mbist_collar #(
    .DATA_BITS (32),
    .ADDR_BITS (8),
    .DEPTH     (256)
  ) u_collar (
    .clk       (clk),
    .bus       (bist_bus),
    .dout      (soft_rd_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .fail      (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A decoder read in a write cycle is lost, so the two must never meet.
  assert property (@(posedge clk) disable iff (!rst_n) !(ram_writing && soft_rd_en))
    else $error("soft-value read during a write");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(soft_wr_req && (running || select_valid || diff_valid || ram_writing)))
    else $error("soft-value request while busy");

endmodule
