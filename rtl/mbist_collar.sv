// ============================================================================
// mbist_collar.sv
// BIST port drive and read-data compare for one macro
// ============================================================================

module mbist_collar
  import demod_pkg::*;
#(
  parameter int DATA_BITS = 64,
  parameter int ADDR_BITS = 9,
  parameter int DEPTH     = 512
) (
  input  logic                 clk,
  input  mbist_bus_t           bus,
  input  logic [DATA_BITS-1:0] dout,

  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_din,
  output logic                 fail
);

  logic                 in_range;
  logic [1:0]           range_pipe;
  logic [DATA_BITS-1:0] expected_word;

  function automatic logic [DATA_BITS-1:0] background(input logic [1:0] pattern);
    logic [DATA_BITS-1:0] word;
    word = pattern[1] ? {(DATA_BITS / 2){2'b01}} : '0;
    return pattern[0] ? ~word : word;
  endfunction

  // Port drive
  // The group sequencer runs to the largest depth, so a smaller macro sits
  // out the addresses above its own.
  assign in_range  = ({23'd0, bus.addr} < DEPTH);
  assign bist_en   = bus.en;
  assign bist_men  = bus.men & in_range;
  assign bist_wen  = bus.wen;
  assign bist_addr = bus.addr[ADDR_BITS-1:0];
  assign bist_din  = background(bus.pattern);

  // Read-data compare
  // Read data reaches dout two cycles after the read, and the sequencer
  // delays compare and expected to match.
  assign expected_word = background(bus.expected);

  always_ff @(posedge clk) begin
    range_pipe <= {range_pipe[0], in_range};
  end

  always_ff @(posedge clk) begin
    if (bus.clear) begin
      fail <= 1'b0;
    end else if (bus.compare && range_pipe[1] && (dout != expected_word)) begin
      fail <= 1'b1;
    end
  end

endmodule
