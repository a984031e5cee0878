// ============================================================================
// mbist.sv
// March C- sequencer for the three macro groups
// ============================================================================

module mbist
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_rst_n,

  input  logic        bist_req,
  output logic        bist_ack,
  output logic        bist_running,
  output logic        bist_done,
  output logic [11:0] bist_fail,
  output logic        bist_active,

  output mbist_bus_t  bist_bus_0,
  output mbist_bus_t  bist_bus_1,
  output mbist_bus_t  bist_bus_2,
  input  logic [11:0] collar_fail
);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    CLEAR,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    FINISH
  } state_t;

  // The core holds its MEN pins low once its reset has acted on bist_active.
  // Eight cycles leave room for a registered reset path in the core.
  localparam logic [3:0] SETTLE_LAST = 4'd7;

  // Enable changes are kept two idle cycles away from any access, one more
  // than the macro needs. The gap after the last access also lets its read
  // data reach the collars before the group is closed.
  localparam logic [3:0] GAP_LAST    = 4'd1;

  localparam logic [1:0] LAST_GROUP   = 2'(BIST_GROUPS - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  state_t     state;
  logic [3:0] wait_count;
  logic       wait_over;
  logic [1:0] group;
  logic       background;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;

  logic       req_synced;
  logic       req_seen;
  logic       req_new;
  logic       req_held;
  logic       req_taken;
  logic       start;
  logic       running;

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------
  synchronizer u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req),
    .q     (req_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_synced;
    end
  end

  assign req_new = req_synced && !req_seen;

  // A request stays taken through a core reset, because the TAP holds it
  // until it sees the acknowledge, which can be long after the reset if tck
  // is stopped. The TAP reset alone clears it. A request made while the core
  // is in reset is not taken, and starts the run at the release.
  synchronizer u_req_hold_sync (
    .clk   (clk),
    .rst_n (tap_rst_n),
    .d     (bist_req),
    .q     (req_held)
  );

  always_ff @(posedge clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      req_taken <= 1'b0;
    end else begin
      req_taken <= req_new || (req_taken && req_held);
    end
  end

  assign bist_ack = req_taken;
  assign start    = req_new && !req_taken && (state == IDLE);

  // ---------------------------------------------------------------------------
  // March operation
  // ---------------------------------------------------------------------------
  // Elements 0 to 5: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 up.
  // The value is the data of a write and the expected data of a read.
  logic       single_op;
  logic       op_write;
  logic       op_value;
  logic [8:0] op_address;
  logic       op_last;

  always_comb begin
    single_op = 1'b0;
    op_write  = second_op;
    op_value  = 1'b0;
    case (element)
      3'd0: begin
        single_op = 1'b1;
        op_write  = 1'b1;
      end
      3'd1, 3'd3: op_value = second_op;
      3'd2, 3'd4: op_value = !second_op;
      default: single_op = 1'b1;
    endcase
  end

  assign op_address = (element == 3'd3 || element == 3'd4) ? ~address : address;
  assign op_last    = (single_op || second_op) && (address == LAST_ADDRESS)
                   && (element == LAST_ELEMENT) && background;

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  assign wait_over = (state == SETTLE) ? (wait_count == SETTLE_LAST) : (wait_count == GAP_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      group      <= '0;
      background <= 1'b0;
      element    <= '0;
      address    <= '0;
      second_op  <= 1'b0;
      running    <= 1'b0;
      bist_done  <= 1'b0;
      bist_fail  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= SETTLE;
            running   <= 1'b1;
            bist_done <= 1'b0;
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_over) begin
            state      <= CLEAR;
            wait_count <= '0;
          end
        end

        CLEAR: begin
          state <= ENABLE;
          group <= '0;
        end

        ENABLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_over) begin
            state      <= MARCH;
            wait_count <= '0;
            background <= 1'b0;
            element    <= '0;
            address    <= '0;
            second_op  <= 1'b0;
          end
        end

        MARCH: begin
          if (single_op || second_op) begin
            second_op <= 1'b0;
            address   <= address + 9'd1;
            if (address == LAST_ADDRESS) begin
              if (element == LAST_ELEMENT) begin
                element    <= '0;
                background <= !background;
              end else begin
                element <= element + 3'd1;
              end
            end
          end else begin
            second_op <= 1'b1;
          end
          if (op_last) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_over) begin
            state      <= DISABLE;
            wait_count <= '0;
          end
        end

        DISABLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_over) begin
            wait_count <= '0;
            if (group == LAST_GROUP) begin
              state <= FINISH;
            end else begin
              state <= ENABLE;
              group <= group + 2'd1;
            end
          end
        end

        FINISH: begin
          state     <= IDLE;
          running   <= 1'b0;
          bist_done <= 1'b1;
          bist_fail <= collar_fail;
        end
      endcase
    end
  end

  assign bist_running = running;
  assign bist_active  = running;

  // ---------------------------------------------------------------------------
  // Read-data alignment
  // ---------------------------------------------------------------------------
  // Read data reaches the collars two cycles after the read is on the bus, so
  // compare and expected pass two stages before their bus registers.
  logic [1:0] read_stage;
  logic [1:0] expected_stage [2];
  logic [1:0] group_stage [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], (state == MARCH) && !op_write};
    end
  end

  always_ff @(posedge clk) begin
    expected_stage[0] <= {background, op_value};
    expected_stage[1] <= expected_stage[0];
    group_stage[0]    <= group;
    group_stage[1]    <= group_stage[0];
  end

  // ---------------------------------------------------------------------------
  // Group buses
  // ---------------------------------------------------------------------------
  mbist_bus_t bus [BIST_GROUPS];

  for (genvar g = 0; g < BIST_GROUPS; g++) begin : gen_bus
    logic       selected;
    logic       checked;
    logic       en;
    logic       men;
    logic       wen;
    logic [8:0] addr;
    logic [1:0] pattern;
    logic       compare;
    logic [1:0] expected;
    logic       clear;

    assign selected = (group == g);
    assign checked  = (group_stage[1] == g);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        en      <= 1'b0;
        men     <= 1'b0;
        compare <= 1'b0;
        clear   <= 1'b0;
      end else begin
        if (selected && state == ENABLE) begin
          en <= 1'b1;
        end else if (selected && state == DISABLE) begin
          en <= 1'b0;
        end
        men     <= selected && (state == MARCH);
        compare <= checked && read_stage[1];
        clear   <= (state == CLEAR);
      end
    end

    // Background and expected registers of the group
    always_ff @(posedge clk) begin
      if (selected) begin
        wen     <= op_write;
        addr    <= op_address;
        pattern <= {background, op_value};
      end
      if (checked) begin
        expected <= expected_stage[1];
      end
    end

    assign bus[g] = '{
      en:       en,
      men:      men,
      wen:      wen,
      addr:     addr,
      pattern:  pattern,
      compare:  compare,
      expected: expected,
      clear:    clear
    };
  end

  assign bist_bus_0 = bus[0];
  assign bist_bus_1 = bus[1];
  assign bist_bus_2 = bus[2];

endmodule
