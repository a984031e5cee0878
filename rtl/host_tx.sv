// ============================================================================
// host_tx.sv
// Record FIFO and the host-link byte port
// ============================================================================

module host_tx
  import demod_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       rec_wr_en,
  input  logic [7:0] rec_wr_data,
  output logic [6:0] rec_free,
  input  logic       hclk,
  input  logic       hclk_rst_n,
  output logic       host_valid,
  output logic [7:0] host_data,
  input  logic       host_ready
);

  logic [6:0] read_count;
  logic       empty;
  logic [7:0] head_byte;
  logic       load;
  logic       link_up;

  host_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .link_up    (link_up),
    .wr_en      (rec_wr_en),
    .wr_data    (rec_wr_data),
    .free       (rec_free),
    .read_count (read_count),
    .empty      (empty),
    .head_byte  (head_byte)
  );

  // ---------------------------------------------------------------------------
  // Host port registers (hclk)
  // ---------------------------------------------------------------------------
  // link_up falls with hclk_rst_n and rises on the first hclk edge after it.
  // The clk side reads it as a synchronous input. hclk_rst_n asserts only
  // with the clk domain reset in the chip, so the asynchronous fall meets a
  // clk side that is itself in reset.
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  assign load = (!host_valid || host_ready) && !empty;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      host_valid <= 1'b0;
      host_data  <= 8'd0;
      read_count <= 7'd0;
    end else if (load) begin
      host_valid <= 1'b1;
      host_data  <= head_byte;
      read_count <= read_count + 7'd1;
    end else if (host_ready) begin
      host_valid <= 1'b0;
    end
  end

endmodule
