// ============================================================================
// sram_512x64.sv
// Single-port 512x64 macro with registered read data
// ============================================================================

module sram_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] macro_dout;
  logic        macro_men;
  logic        macro_bist_men;
  logic        macro_bist_en;

  // Shift holds both enables low so that no scan pattern writes the array
  // between a functional write and its read-back.
  assign macro_men      = men & ~scan_en;
  assign macro_bist_men = bist_men & ~scan_en;
  assign macro_bist_en  = bist_en & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read register at the pins
  // The macro holds its output between reads, so the register loads every
  // cycle and has no logic in front of it.
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
