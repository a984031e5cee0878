// ============================================================================
// reset_ctrl.sv
// Domain resets of the core
// ============================================================================

module reset_ctrl (
  input  logic clk,
  input  logic smp_clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic trst_n,
  input  logic test_mode,
  input  logic bist_active,
  output logic chip_rst_n,
  output logic func_rst_n,
  output logic smp_rst_n,
  output logic hclk_rst_n,
  output logic tap_rst_n
);

  logic func_hold_n;
  logic tap_hold_n;

  // Core clock domain
  reset_sync u_chip_sync (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (chip_rst_n)
  );

  // A BIST run holds every functional unit in reset, and the sample-link and
  // host-link domains follow through their own synchronizers. In test mode
  // the pad drives the reset so that scan shift cannot disturb it.
  assign func_hold_n = chip_rst_n & ~bist_active;

  reset_mux u_func_mux (
    .func_rst_n (func_hold_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (func_rst_n)
  );

  // Sample-link domain
  reset_sync u_smp_sync (
    .clk        (smp_clk),
    .arst_n     (func_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (smp_rst_n)
  );

  // Host-link domain
  reset_sync u_hclk_sync (
    .clk        (hclk),
    .arst_n     (func_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (hclk_rst_n)
  );

  // TAP reset in the core clock domain, for the BIST request handshake
  reset_mux u_tap_mux (
    .func_rst_n (trst_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (tap_hold_n)
  );

  reset_sync u_tap_sync (
    .clk        (clk),
    .arst_n     (tap_hold_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (tap_rst_n)
  );

endmodule
