// ============================================================================
// ctrl_counter.sv
// Saturating event counter, cleared by a register write
// ============================================================================

module ctrl_counter
  import demod_pkg::*;
#(
  parameter int WIDTH      = 16,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      value
);

  logic [WIDTH:0] sum;

  // A step in the clearing cycle counts from zero, so no event is lost. The
  // clear selects after the adder to keep the register address off the
  // carry chain.
  assign sum = {1'b0, value} + (WIDTH + 1)'(step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= WIDTH'(step);
    end else if (sum[WIDTH]) begin
      value <= '1;
    end else begin
      value <= sum[WIDTH-1:0];
    end
  end

endmodule
