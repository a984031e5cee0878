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

  localparam int SUM_WIDTH = ((STEP_WIDTH > WIDTH) ? STEP_WIDTH : WIDTH) + 1;

  logic [SUM_WIDTH-1:0] step_wide;
  logic [SUM_WIDTH-1:0] sum;
  logic                 step_over;
  logic                 sum_over;

  // A step in the clearing cycle counts from zero, so no event is lost. The
  // clear selects after the adder to keep the register address off the
  // carry chain. A step beyond the counter's range saturates it, in the
  // clearing cycle too.
  assign step_wide = SUM_WIDTH'(step);
  assign sum       = SUM_WIDTH'(value) + step_wide;
  assign step_over = (step_wide[SUM_WIDTH-1:WIDTH] != '0);
  assign sum_over  = (sum[SUM_WIDTH-1:WIDTH] != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= step_over ? '1 : step_wide[WIDTH-1:0];
    end else if (sum_over) begin
      value <= '1;
    end else begin
      value <= sum[WIDTH-1:0];
    end
  end

endmodule
