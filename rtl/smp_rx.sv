// ============================================================================
// smp_rx.sv
// Sample-link receiver with its frame FIFO into clk
// ============================================================================

module smp_rx
  import demod_pkg::*;
(
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_frame,
  input  logic [7:0]  smp_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        rx_valid,
  output logic [1:0]  rx_kind,
  output logic [2:0]  rx_channel,
  output logic [7:0]  rx_addr,
  output logic [63:0] rx_data,
  input  logic        rx_ready,
  output logic        lost_frame,
  output logic        link_error
);

  logic        fifo_full;
  logic        push;
  logic [1:0]  frame_kind;
  logic [2:0]  frame_channel;
  logic [63:0] frame_data;
  logic        frame_lost;
  logic        frame_error;
  logic        write_side_up;

  // ---------------------------------------------------------------------------
  // Link capture and parsing
  // ---------------------------------------------------------------------------
  smp_rx_parser u_parser (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_frame     (smp_frame),
    .smp_data      (smp_data),
    .fifo_full     (fifo_full),
    .push          (push),
    .frame_kind    (frame_kind),
    .frame_channel (frame_channel),
    .frame_data    (frame_data),
    .frame_lost    (frame_lost),
    .frame_error   (frame_error)
  );

  // ---------------------------------------------------------------------------
  // Frame FIFO
  // ---------------------------------------------------------------------------
  // Register frames keep their address in data[39:32], which their payload
  // never uses, so an entry is 69 bits wide.
  smp_rx_fifo u_fifo (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .push          (push),
    .push_entry    ({frame_kind, frame_channel, frame_data}),
    .full          (fifo_full),
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (rx_ready),
    .valid         (rx_valid),
    .head_entry    ({rx_kind, rx_channel, rx_data}),
    .write_side_up (write_side_up)
  );

  assign rx_addr = rx_data[39:32];

  // ---------------------------------------------------------------------------
  // Event pulses into clk
  // ---------------------------------------------------------------------------
  smp_rx_event u_lost_event (
    .smp_clk   (smp_clk),
    .smp_rst_n (smp_rst_n),
    .event_in  (frame_lost),
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_side_up),
    .event_out (lost_frame)
  );

  smp_rx_event u_error_event (
    .smp_clk   (smp_clk),
    .smp_rst_n (smp_rst_n),
    .event_in  (frame_error),
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_side_up),
    .event_out (link_error)
  );

endmodule
