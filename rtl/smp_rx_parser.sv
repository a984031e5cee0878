// ============================================================================
// smp_rx_parser.sv
// Sample-link capture, frame checks and assembly
// ============================================================================

module smp_rx_parser
  import demod_pkg::*;
(
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_frame,
  input  logic [7:0]  smp_data,
  input  logic        fifo_full,
  output logic        push,
  output logic [1:0]  frame_kind,
  output logic [2:0]  frame_channel,
  output logic [63:0] frame_data,
  output logic        frame_lost,
  output logic        frame_error
);

  typedef enum logic [1:0] {
    WAIT_GAP,
    HEADER,
    BODY,
    TAIL
  } parse_state_t;

  parse_state_t state;
  logic         frame_q;
  logic [7:0]   data_q;
  logic [2:0]   byte_count;
  logic [2:0]   last_count;
  logic [2:0]   byte_lane;
  logic [2:0]   header_type;
  logic         header_bad;
  logic         frame_end;

  // ---------------------------------------------------------------------------
  // Pad capture
  // ---------------------------------------------------------------------------
  // These flops take no reset, so the parser can see the line level at the
  // edge on which smp_rst_n is released and tell a frame that starts after
  // the release from one already in progress.
  always_ff @(posedge smp_clk) begin
    frame_q <= smp_frame;
    data_q  <= smp_data;
  end

  // ---------------------------------------------------------------------------
  // Header checks
  // ---------------------------------------------------------------------------
  assign header_type = data_q[7:5];
  assign header_bad  = (header_type > 3'd2)
                     || (data_q[4:3] != 2'b00)
                     || ((header_type == 3'd0) && (int'(data_q[2:0]) >= CHANNELS));

  // Payload bytes after the header, less one
  always_comb begin
    case (frame_kind)
      KIND_SAMPLES: last_count = 3'd7;
      KIND_WRITE:   last_count = 3'd4;
      default:      last_count = 3'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------
  // WAIT_GAP holds until the line is low, both after reset and after an
  // error, so the rest of a frame is ignored.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      state      <= WAIT_GAP;
      byte_count <= 3'd0;
    end else begin
      case (state)
        WAIT_GAP: begin
          if (!frame_q) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          byte_count <= 3'd0;
          if (frame_q) begin
            state <= header_bad ? WAIT_GAP : BODY;
          end
        end
        BODY: begin
          byte_count <= byte_count + 3'd1;
          if (!frame_q) begin
            state <= HEADER;
          end else if (byte_count == last_count) begin
            state <= TAIL;
          end
        end
        default: begin
          state <= frame_q ? WAIT_GAP : HEADER;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Frame assembly
  // ---------------------------------------------------------------------------
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      frame_kind    <= KIND_SAMPLES;
      frame_channel <= 3'd0;
    end else if ((state == HEADER) && frame_q) begin
      frame_kind    <= header_type[1:0];
      frame_channel <= data_q[2:0];
    end
  end

  // Samples fill lanes 0 to 7 in link order. A register frame puts its
  // address in lane 4 and its data, most significant byte first, in lanes
  // 3 down to 0.
  assign byte_lane = (frame_kind == KIND_SAMPLES) ? byte_count : 3'd4 - byte_count;

  always_ff @(posedge smp_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if ((state == BODY) && frame_q && (byte_lane == 3'(lane))) begin
        frame_data[8*lane +: 8] <= data_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion and errors
  // ---------------------------------------------------------------------------
  assign frame_end   = (state == TAIL) && !frame_q;
  assign push        = frame_end && !fifo_full;
  assign frame_lost  = frame_end && fifo_full && (frame_kind == KIND_SAMPLES);
  assign frame_error = ((state == HEADER) && frame_q && header_bad)
                    || ((state == BODY) && !frame_q)
                    || ((state == TAIL) && frame_q)
                    || (frame_end && fifo_full && (frame_kind != KIND_SAMPLES));

endmodule
