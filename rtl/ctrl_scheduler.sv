// ============================================================================
// ctrl_scheduler.sv
// Round-robin window grant over the 32 contexts
// ============================================================================

module ctrl_scheduler
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] ctx_ready,
  input  logic        load_ready,
  output logic        grant_valid,
  output logic [4:0]  grant_context
);

  logic [31:0] after_last;
  logic [31:0] ready_after;
  logic [4:0]  first_after;
  logic [4:0]  first_any;
  logic [4:0]  choice;
  logic        grant;
  logic        grant_held;

  function automatic logic [4:0] lowest_set(input logic [31:0] request);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (request[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Choice after the last grant
  // ---------------------------------------------------------------------------
  // grant_context keeps the last granted context, and its reset value of 31
  // makes context 0 the first in line.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      after_last[i] = (5'(i) > grant_context);
    end
  end

  assign ready_after = ctx_ready & after_last;
  assign first_after = lowest_set(ready_after);
  assign first_any   = lowest_set(ctx_ready);
  assign choice      = (ready_after != 32'd0) ? first_after : first_any;

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------
  // Two cycles pass between grants, because the window starts a cycle after
  // grant_valid and load_ready falls a cycle after that. An earlier grant
  // would reach an engine that no longer takes a load.
  assign grant = load_ready && !grant_valid && !grant_held && (ctx_ready != 32'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid   <= 1'b0;
      grant_held    <= 1'b0;
      grant_context <= 5'd31;
    end else begin
      grant_valid <= grant;
      grant_held  <= grant_valid;
      if (grant) begin
        grant_context <= choice;
      end
    end
  end

endmodule
