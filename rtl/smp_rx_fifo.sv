// ============================================================================
// smp_rx_fifo.sv
// Eight-frame asynchronous FIFO from smp_clk into clk
// ============================================================================

module smp_rx_fifo
  import demod_pkg::*;
(
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        push,
  input  logic [68:0] push_entry,
  output logic        full,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  output logic        valid,
  output logic [68:0] head_entry,
  output logic        write_side_up
);

  logic [68:0] entries [8];
  logic [3:0]  write_count;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_sync;
  logic [3:0]  read_count;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_sync;
  logic [3:0]  write_next;
  logic [3:0]  read_next;
  logic        pop;

  // ---------------------------------------------------------------------------
  // Write side (smp_clk)
  // ---------------------------------------------------------------------------
  assign write_next = write_count + 4'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_count <= 4'd0;
      write_gray  <= 4'd0;
    end else if (push) begin
      write_count <= write_next;
      write_gray  <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge smp_clk) begin
    if (push) begin
      entries[write_count[2:0]] <= push_entry;
    end
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    synchronizer u_sync (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_sync[bit_index])
    );
  end

  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  // ---------------------------------------------------------------------------
  // Write side state seen from clk
  // ---------------------------------------------------------------------------
  // smp_rst_n clears this flag at once, ahead of the write pointer reaching
  // the read side, so the read side never compares its pointer with a write
  // pointer that has been reset. While the flag is low the FIFO reads empty
  // and the read pointer returns to zero with the write side.
  synchronizer u_write_up_sync (
    .clk   (clk),
    .rst_n (smp_rst_n),
    .d     (1'b1),
    .q     (write_side_up)
  );

  // ---------------------------------------------------------------------------
  // Read side (clk)
  // ---------------------------------------------------------------------------
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    synchronizer u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  assign valid      = write_side_up && (read_gray != write_gray_sync);
  assign pop        = valid && ready;
  assign read_next  = read_count + 4'd1;
  assign head_entry = entries[read_count[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= 4'd0;
      read_gray  <= 4'd0;
    end else if (!write_side_up) begin
      read_count <= 4'd0;
      read_gray  <= 4'd0;
    end else if (pop) begin
      read_count <= read_next;
      read_gray  <= read_next ^ (read_next >> 1);
    end
  end

endmodule
