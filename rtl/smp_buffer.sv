// ============================================================================
// smp_buffer.sv
// Per-channel sample buffer with its write register
// ============================================================================

module smp_buffer
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  output logic [15:0] wr_count,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,

  input  mbist_bus_t  bist_bus,
  output logic        bist_fail
);

  logic        running;
  logic        held;
  logic [63:0] held_word;
  logic        write_now;
  logic        accept;

  logic        ram_men;
  logic        ram_wen;
  logic [8:0]  ram_addr;

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------
  // running keeps wr_ready low while the unit is in reset and for the first
  // cycle after release, so that no word is taken by a register being cleared.
  assign write_now = held & ~rd_en;
  assign wr_ready  = running & (~held | ~rd_en);
  assign accept    = wr_valid & wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (accept) begin
      held <= 1'b1;
    end else if (write_now) begin
      held <= 1'b0;
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= wr_data;
  end

  // Write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_count <= '0;
    end else if (write_now) begin
      wr_count <= wr_count + 16'd4;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------
  // Reads take the port first. A held word goes in on the next cycle
  // without a read.
  assign ram_men  = rd_en | held;
  assign ram_wen  = write_now;
  assign ram_addr = rd_en ? rd_addr : wr_count[10:2];

  sram_512x64 u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .men       (ram_men),
    .wen       (ram_wen),
    .addr      (ram_addr),
    .din       (held_word),
    .dout      (rd_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST collar
  // ---------------------------------------------------------------------------
  mbist_collar #(
    .DATA_BITS (64),
    .ADDR_BITS (9),
    .DEPTH     (512)
  ) u_collar (
    .clk       (clk),
    .bus       (bist_bus),
    .dout      (rd_data),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .fail      (bist_fail)
  );

endmodule
