// ============================================================================
// alnwick_demod.sv
// Chip top: pads and boundary scan around the demodulator core
// ============================================================================

module alnwick_demod (
  input  wire       clk,
  // The boundary-scan register samples the reset pin as data.
  /* verilator lint_off SYNCASYNCNET */
  input  wire       rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       smp_clk,
  input  wire       smp_frame,
  input  wire [7:0] smp_data,
  output wire       host_clk,
  output wire       host_valid,
  input  wire       host_ready,
  output wire [7:0] host_data,
  input  wire       tck,
  input  wire       tms,
  input  wire       tdi,
  output wire       tdo,
  input  wire       trst_n,
  input  wire       pps,
  output wire       irq
);

  // ---------------------------------------------------------------------------
  // Core side of the pads
  // ---------------------------------------------------------------------------
  wire       core_clk;
  wire       core_rst_n;
  wire       core_test_mode;
  wire       core_scan_en;
  wire       core_smp_clk;
  wire       core_smp_frame;
  wire       core_host_ready;
  wire       core_tck;
  wire       core_tms;
  wire       core_tdi;
  wire       core_trst_n;
  wire       core_pps;
  wire [7:0] core_smp_data;
  wire       core_host_clk;
  wire       core_host_valid;
  wire       core_tdo;
  wire       core_irq;
  wire       core_tdo_en;
  wire [7:0] core_host_data;

  // ---------------------------------------------------------------------------
  // Core outputs and boundary-scan control
  // ---------------------------------------------------------------------------
  wire        system_host_clk;
  wire        system_host_valid;
  wire        system_irq;
  wire [7:0]  system_host_data;
  wire        boundary_capture;
  wire        boundary_shift;
  wire        boundary_update;
  wire        boundary_drive;
  wire        boundary_tdo;
  wire [26:0] boundary_chain;

  // ---------------------------------------------------------------------------
  // West edge: sample link
  // ---------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadIn u_pad_smp_clk (
    .pad (smp_clk),
    .p2c (core_smp_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_frame (
    .pad (smp_frame),
    .p2c (core_smp_frame)
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_data_0 (
    .pad (smp_data[0]),
    .p2c (core_smp_data[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_data_1 (
    .pad (smp_data[1]),
    .p2c (core_smp_data[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_data_2 (
    .pad (smp_data[2]),
    .p2c (core_smp_data[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_data_3 (
    .pad (smp_data[3]),
    .p2c (core_smp_data[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_data_4 (
    .pad (smp_data[4]),
    .p2c (core_smp_data[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_data_5 (
    .pad (smp_data[5]),
    .p2c (core_smp_data[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_data_6 (
    .pad (smp_data[6]),
    .p2c (core_smp_data[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_smp_data_7 (
    .pad (smp_data[7]),
    .p2c (core_smp_data[7])
  );

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

  // ---------------------------------------------------------------------------
  // East edge: host link
  // ---------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadOut16mA u_pad_host_clk (
    .pad (host_clk),
    .c2p (core_host_clk)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_host_valid (
    .pad (host_valid),
    .c2p (core_host_valid)
  );

  (* keep *) sg13g2_IOPadIn u_pad_host_ready (
    .pad (host_ready),
    .p2c (core_host_ready)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_host_data_0 (
    .pad (host_data[0]),
    .c2p (core_host_data[0])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_host_data_1 (
    .pad (host_data[1]),
    .c2p (core_host_data[1])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_host_data_2 (
    .pad (host_data[2]),
    .c2p (core_host_data[2])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_host_data_3 (
    .pad (host_data[3]),
    .c2p (core_host_data[3])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_host_data_4 (
    .pad (host_data[4]),
    .c2p (core_host_data[4])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_host_data_5 (
    .pad (host_data[5]),
    .c2p (core_host_data[5])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_host_data_6 (
    .pad (host_data[6]),
    .c2p (core_host_data[6])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_host_data_7 (
    .pad (host_data[7]),
    .c2p (core_host_data[7])
  );

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

  // ---------------------------------------------------------------------------
  // South edge: TAP, reset and test
  // ---------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadIn u_pad_tck (
    .pad (tck),
    .p2c (core_tck)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tms (
    .pad (tms),
    .p2c (core_tms)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tdi (
    .pad (tdi),
    .p2c (core_tdi)
  );

  (* keep *) sg13g2_IOPadTriOut16mA u_pad_tdo (
    .pad    (tdo),
    .c2p    (core_tdo),
    .c2p_en (core_tdo_en)
  );

  (* keep *) sg13g2_IOPadIn u_pad_trst_n (
    .pad (trst_n),
    .p2c (core_trst_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  // ---------------------------------------------------------------------------
  // North edge: core clock, PPS and interrupt
  // ---------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_pps (
    .pad (pps),
    .p2c (core_pps)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (core_irq)
  );

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

  // ---------------------------------------------------------------------------
  // Boundary-scan register
  // ---------------------------------------------------------------------------
  // Cells run in pad order around the die, from tdi to tdo. Input cells only
  // observe, so the core always sees its pins.
  assign boundary_chain[26] = core_tdi;
  assign boundary_tdo       = boundary_chain[0];

  // West edge, cells 25 to 16
  boundary_input_cell u_bsc_smp_data_0 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_smp_data[0]),
    .scan_in  (boundary_chain[26]),
    .scan_out (boundary_chain[25])
  );

  boundary_input_cell u_bsc_smp_data_1 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_smp_data[1]),
    .scan_in  (boundary_chain[25]),
    .scan_out (boundary_chain[24])
  );

  boundary_input_cell u_bsc_smp_data_2 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_smp_data[2]),
    .scan_in  (boundary_chain[24]),
    .scan_out (boundary_chain[23])
  );

  boundary_input_cell u_bsc_smp_data_3 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_smp_data[3]),
    .scan_in  (boundary_chain[23]),
    .scan_out (boundary_chain[22])
  );

  boundary_input_cell u_bsc_smp_clk (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_smp_clk),
    .scan_in  (boundary_chain[22]),
    .scan_out (boundary_chain[21])
  );

  boundary_input_cell u_bsc_smp_frame (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_smp_frame),
    .scan_in  (boundary_chain[21]),
    .scan_out (boundary_chain[20])
  );

  boundary_input_cell u_bsc_smp_data_4 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_smp_data[4]),
    .scan_in  (boundary_chain[20]),
    .scan_out (boundary_chain[19])
  );

  boundary_input_cell u_bsc_smp_data_5 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_smp_data[5]),
    .scan_in  (boundary_chain[19]),
    .scan_out (boundary_chain[18])
  );

  boundary_input_cell u_bsc_smp_data_6 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_smp_data[6]),
    .scan_in  (boundary_chain[18]),
    .scan_out (boundary_chain[17])
  );

  boundary_input_cell u_bsc_smp_data_7 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_smp_data[7]),
    .scan_in  (boundary_chain[17]),
    .scan_out (boundary_chain[16])
  );

  // North edge, cells 15 to 13
  boundary_input_cell u_bsc_pps (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_pps),
    .scan_in  (boundary_chain[16]),
    .scan_out (boundary_chain[15])
  );

  boundary_output_cell u_bsc_irq (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .drive    (boundary_drive),
    .core     (system_irq),
    .scan_in  (boundary_chain[15]),
    .scan_out (boundary_chain[14]),
    .pin      (core_irq)
  );

  boundary_input_cell u_bsc_clk (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_clk),
    .scan_in  (boundary_chain[14]),
    .scan_out (boundary_chain[13])
  );

  // East edge, cells 12 to 2
  boundary_output_cell u_bsc_host_data_7 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .drive    (boundary_drive),
    .core     (system_host_data[7]),
    .scan_in  (boundary_chain[13]),
    .scan_out (boundary_chain[12]),
    .pin      (core_host_data[7])
  );

  boundary_output_cell u_bsc_host_data_6 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .drive    (boundary_drive),
    .core     (system_host_data[6]),
    .scan_in  (boundary_chain[12]),
    .scan_out (boundary_chain[11]),
    .pin      (core_host_data[6])
  );

  boundary_output_cell u_bsc_host_data_5 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .drive    (boundary_drive),
    .core     (system_host_data[5]),
    .scan_in  (boundary_chain[11]),
    .scan_out (boundary_chain[10]),
    .pin      (core_host_data[5])
  );

  boundary_output_cell u_bsc_host_data_4 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .drive    (boundary_drive),
    .core     (system_host_data[4]),
    .scan_in  (boundary_chain[10]),
    .scan_out (boundary_chain[9]),
    .pin      (core_host_data[4])
  );

  boundary_input_cell u_bsc_host_ready (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_host_ready),
    .scan_in  (boundary_chain[9]),
    .scan_out (boundary_chain[8])
  );

  boundary_output_cell u_bsc_host_valid (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .drive    (boundary_drive),
    .core     (system_host_valid),
    .scan_in  (boundary_chain[8]),
    .scan_out (boundary_chain[7]),
    .pin      (core_host_valid)
  );

  boundary_clock_cell u_bsc_host_clk (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .drive    (boundary_drive),
    .core     (system_host_clk),
    .scan_in  (boundary_chain[7]),
    .scan_out (boundary_chain[6]),
    .pin      (core_host_clk)
  );

  boundary_output_cell u_bsc_host_data_3 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .drive    (boundary_drive),
    .core     (system_host_data[3]),
    .scan_in  (boundary_chain[6]),
    .scan_out (boundary_chain[5]),
    .pin      (core_host_data[3])
  );

  boundary_output_cell u_bsc_host_data_2 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .drive    (boundary_drive),
    .core     (system_host_data[2]),
    .scan_in  (boundary_chain[5]),
    .scan_out (boundary_chain[4]),
    .pin      (core_host_data[2])
  );

  boundary_output_cell u_bsc_host_data_1 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .drive    (boundary_drive),
    .core     (system_host_data[1]),
    .scan_in  (boundary_chain[4]),
    .scan_out (boundary_chain[3]),
    .pin      (core_host_data[1])
  );

  boundary_output_cell u_bsc_host_data_0 (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .update   (boundary_update),
    .drive    (boundary_drive),
    .core     (system_host_data[0]),
    .scan_in  (boundary_chain[3]),
    .scan_out (boundary_chain[2]),
    .pin      (core_host_data[0])
  );

  // South edge, cells 1 to 0
  boundary_input_cell u_bsc_scan_en (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_scan_en),
    .scan_in  (boundary_chain[2]),
    .scan_out (boundary_chain[1])
  );

  boundary_input_cell u_bsc_rst_n (
    .tck      (core_tck),
    .capture  (boundary_capture),
    .shift    (boundary_shift),
    .pin      (core_rst_n),
    .scan_in  (boundary_chain[1]),
    .scan_out (boundary_chain[0])
  );

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------
  demod_core u_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (core_test_mode),
    .scan_en          (core_scan_en),
    .smp_clk          (core_smp_clk),
    .smp_frame        (core_smp_frame),
    .smp_data         (core_smp_data),
    .host_ready       (core_host_ready),
    .tck              (core_tck),
    .tms              (core_tms),
    .tdi              (core_tdi),
    .trst_n           (core_trst_n),
    .pps              (core_pps),
    .host_clk         (system_host_clk),
    .host_valid       (system_host_valid),
    .host_data        (system_host_data),
    .tdo              (core_tdo),
    .tdo_en           (core_tdo_en),
    .boundary_capture (boundary_capture),
    .boundary_shift   (boundary_shift),
    .boundary_update  (boundary_update),
    .boundary_drive   (boundary_drive),
    .boundary_tdo     (boundary_tdo),
    .irq              (system_irq)
  );

endmodule
