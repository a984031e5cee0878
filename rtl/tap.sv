// ============================================================================
// tap.sv
// IEEE 1149.1 test access port with BIST registers
// ============================================================================

module tap
  import demod_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        test_mode,

  output logic        boundary_capture,
  output logic        boundary_shift,
  output logic        boundary_update,
  output logic        boundary_drive,
  input  logic        boundary_tdo,

  output logic        bist_req,
  input  logic        bist_ack,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [11:0] bist_fail
);

  // ---------------------------------------------------------------------------
  // Instructions
  // ---------------------------------------------------------------------------
  localparam logic [3:0]  IR_EXTEST         = 4'b0000;
  localparam logic [3:0]  IR_IDCODE         = 4'b0001;
  localparam logic [3:0]  IR_SAMPLE_PRELOAD = 4'b0010;
  localparam logic [3:0]  IR_CLAMP          = 4'b0011;
  localparam logic [3:0]  IR_MBIST_CTRL     = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS   = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE        = 4'b0001;
  localparam logic [31:0] IDCODE            = 32'h3A1D_0001;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------
  logic [3:0] ir;
  logic [3:0] ir_shift;

  // The instruction changes on the falling edge, so that the edge which
  // follows entry to Test-Logic-Reset restores IDCODE even if tck stops there.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary-scan control
  // ---------------------------------------------------------------------------
  // The output select is a register of its own, decoded from the shifted
  // instruction, so that it changes only at Update-IR and Test-Logic-Reset and
  // cannot glitch the host clock multiplexer. test_mode gives the pins back to
  // the core for scan test.
  logic boundary_select;
  logic boundary_dr;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      boundary_select <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      boundary_select <= 1'b0;
    end else if (state == UPDATE_IR) begin
      boundary_select <= (ir_shift == IR_EXTEST) || (ir_shift == IR_CLAMP);
    end
  end

  assign boundary_drive = boundary_select && !test_mode;

  // CLAMP drives the pins but shifts through the bypass bit
  assign boundary_dr      = (ir == IR_EXTEST) || (ir == IR_SAMPLE_PRELOAD);
  assign boundary_capture = boundary_dr && (state == CAPTURE_DR);
  assign boundary_shift   = boundary_dr && (state == SHIFT_DR);
  assign boundary_update  = boundary_dr && (state == UPDATE_DR);

  // ---------------------------------------------------------------------------
  // BIST status from the core clock
  // ---------------------------------------------------------------------------
  logic ack_synced;
  logic running_synced;
  logic done_synced;

  synchronizer u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_ack),
    .q     (ack_synced)
  );

  synchronizer u_running_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_running),
    .q     (running_synced)
  );

  synchronizer u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_synced)
  );

  // The fail bits are taken straight from the core clock domain. They are
  // loaded a cycle before bist_done rises and hold while it is high, and
  // done_synced trails bist_done, so they are stable whenever selected.
  logic [15:0] status;

  assign status = {2'b00, running_synced, done_synced, done_synced ? bist_fail : 12'h000};

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  // One shift register serves every data register but the boundary-scan
  // register, which stands at the chip top. Shift-in enters at the last bit
  // of the selected length and every register shifts out of bit 0.
  logic [31:0] dr_shift;
  logic [31:0] capture_word;

  always_comb begin
    case (ir)
      IR_IDCODE:       capture_word = IDCODE;
      IR_MBIST_CTRL:   capture_word = {31'd0, running_synced};
      IR_MBIST_STATUS: capture_word = {16'd0, status};
      default:         capture_word = '0;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= capture_word;
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift       <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default:         dr_shift[0]    <= tdi;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // BIST request
  // ---------------------------------------------------------------------------
  // Four-phase handshake. The request drops once the acknowledge is seen, and
  // a start while the acknowledge is still high is ignored because a run is
  // then under way. A TAP reset through TMS lets a request in progress finish.
  logic start;

  assign start = (state == UPDATE_DR) && (ir == IR_MBIST_CTRL) && dr_shift[0];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (ack_synced) begin
      bist_req <= 1'b0;
    end else if (start) begin
      bist_req <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= boundary_dr ? boundary_tdo : dr_shift[0];
      end
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
