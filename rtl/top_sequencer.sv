// Frame sequencer

module top_sequencer
  import gemlik_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,

  // frame handshake
  input  logic             frame_start,
  output logic             frame_ready,
  output logic             frame_busy,
  output logic [2:0]       frame_code,

  // frame configuration
  input  logic [34:0]      point_addr,
  input  logic [23:0]      point_count,
  input  logic [34:0]      scratch0_addr,
  input  logic [34:0]      scratch1_addr,

  // partition clocks and resets
  output logic             partition_clk_en,
  output logic             partition_rst_n,

  // pass control
  output logic             pass_start,
  output logic [1:0]       pass_kind,
  output logic             pass_last,
  output logic [3:0][23:0] cfg_lane_points,
  output logic [19:0]      cfg_quads,
  output logic [5:0]       cfg_fanin,
  output logic [23:0]      cfg_stride,
  output logic [39:0]      cfg_src_addr,
  output logic [39:0]      cfg_dst_addr,
  input  logic             pass_done,
  input  logic [1:0]       pass_status,
  input  logic             voxel_idle,
  input  logic [3:0]       lane_idle,
  input  logic             stream_empty
);

  // cycle counts
  localparam logic [4:0] WAKE_LAST = 5'd7;
  localparam logic [4:0] RESET_LAST = 5'd7;

  // quads divider, n_0 is at most 2^22
  localparam int DIVIDEND_BITS = 23;
  localparam int REMAINDER_BITS = $clog2(RUN_DEPTH);
  localparam logic [4:0] DIVIDE_LAST = 5'(DIVIDEND_BITS - 1);
  localparam logic [REMAINDER_BITS:0] DEPTH_DIVISOR = (REMAINDER_BITS + 1)'(RUN_DEPTH);

  // strides and fan-in powers
  localparam logic [23:0] DEPTH_STRIDE = 24'(RUN_DEPTH);
  localparam int POWER_BITS = 26;

  // status codes
  localparam logic [2:0] CODE_NONE = 3'd0;
  localparam logic [2:0] CODE_SLVERR = 3'd2;
  localparam logic [2:0] CODE_DECERR = 3'd3;
  localparam logic [2:0] CODE_CORE_RESET = 3'd4;

  typedef enum logic [3:0] {
    STATE_WAKE,
    STATE_IDLE,
    STATE_DIVIDE,
    STATE_ROUND,
    STATE_PASSES,
    STATE_POWER,
    STATE_COMPARE,
    STATE_PASS_START,
    STATE_PASS_WAIT,
    STATE_PASS_SETTLE,
    STATE_DRAIN,
    STATE_RESET
  } state_t;

  state_t state;
  logic [4:0] count;

  // plan
  logic [DIVIDEND_BITS-1:0] quotient;
  logic [REMAINDER_BITS-1:0] remainder;
  logic [REMAINDER_BITS:0] trial;
  logic trial_fits;
  logic [2:0] passes;
  logic [2:0] passes_needed;
  logic [3:0] fanin_quarter;
  logic [POWER_BITS-1:0] power;
  logic [POWER_BITS-1:0] power_product;
  logic [POWER_BITS-1:0] runs;
  logic fanin_found;
  logic [23:0] stride_product;

  // passes
  logic [2:0] pass_index;
  logic pass_failed;
  logic partitions_idle;

  assign frame_ready = (state == STATE_IDLE);

  // Split the points over the lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      cfg_lane_points[lane] = {2'd0, point_count[23:2]} + ((point_count[1:0] > 2'(lane)) ? 24'd1 : 24'd0);
    end
  end

  // Divide n_0 by the run depth, one quotient bit a cycle
  assign trial = {remainder, quotient[DIVIDEND_BITS-1]};
  assign trial_fits = (trial >= DEPTH_DIVISOR);

  // Find the least P with 32^P >= 4 Q
  always_comb begin
    if (cfg_quads <= 20'd8) begin
      passes_needed = 3'd1;
    end else if (cfg_quads <= 20'd256) begin
      passes_needed = 3'd2;
    end else if (cfg_quads <= 20'd8192) begin
      passes_needed = 3'd3;
    end else if (cfg_quads <= 20'd262144) begin
      passes_needed = 3'd4;
    end else begin
      passes_needed = 3'd5;
    end
  end

  // Raise the fan-in candidate to the power P
  assign cfg_fanin = {fanin_quarter, 2'b00};
  assign power_product = power * {20'd0, cfg_fanin};
  assign runs = {4'd0, cfg_quads, 2'b00};
  assign fanin_found = (power >= runs);

  // Advance the stride by one fan-in
  assign stride_product = cfg_stride * {18'd0, cfg_fanin};

  // Judge the finished pass
  assign pass_failed = (pass_status != RESP_OKAY);
  assign partitions_idle = voxel_idle & (&lane_idle);

  // Step the frame
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= STATE_WAKE;
      count <= 5'd0;
      frame_busy <= 1'b0;
      frame_code <= CODE_CORE_RESET;
      partition_clk_en <= 1'b1;
      partition_rst_n <= 1'b0;
      pass_start <= 1'b0;
      pass_kind <= PASS_FORM;
      pass_last <= 1'b0;
      pass_index <= 3'd0;
    end else begin
      pass_start <= 1'b0;

      case (state)
        // Keep the partitions clocked after the core reset
        STATE_WAKE: begin
          partition_rst_n <= 1'b1;
          count <= count + 5'd1;
          if (count == WAKE_LAST) begin
            partition_clk_en <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (frame_start) begin
            frame_busy <= 1'b1;
            frame_code <= CODE_NONE;
            partition_clk_en <= 1'b1;
            count <= 5'd0;
            state <= STATE_DIVIDE;
          end
        end

        STATE_DIVIDE: begin
          count <= count + 5'd1;
          if (count == DIVIDE_LAST) begin
            state <= STATE_ROUND;
          end
        end

        STATE_ROUND: begin
          state <= STATE_PASSES;
        end

        STATE_PASSES: begin
          count <= 5'd0;
          state <= STATE_POWER;
        end

        STATE_POWER: begin
          count <= count + 5'd1;
          if (count == 5'(passes - 3'd1)) begin
            state <= STATE_COMPARE;
          end
        end

        STATE_COMPARE: begin
          count <= 5'd0;
          if (fanin_found) begin
            pass_index <= 3'd0;
            state <= STATE_PASS_START;
          end else begin
            state <= STATE_POWER;
          end
        end

        // Start all five partitions on the pass
        STATE_PASS_START: begin
          if (pass_index == 3'd0) begin
            pass_kind <= PASS_FORM;
          end else if (pass_index == 3'd1) begin
            pass_kind <= PASS_QUAD;
          end else begin
            pass_kind <= PASS_MERGE;
          end
          pass_last <= (pass_index == passes);
          pass_start <= 1'b1;
          state <= STATE_PASS_WAIT;
        end

        STATE_PASS_WAIT: begin
          if (pass_done) begin
            if (pass_failed) begin
              frame_code <= (pass_status == RESP_DECERR) ? CODE_DECERR : CODE_SLVERR;
              state <= STATE_DRAIN;
            end else if (pass_last) begin
              state <= STATE_DRAIN;
            end else begin
              pass_index <= pass_index + 3'd1;
              state <= STATE_PASS_SETTLE;
            end
          end
        end

        STATE_PASS_SETTLE: begin
          if (partitions_idle) begin
            state <= STATE_PASS_START;
          end
        end

        // Let the last voxel leave before the partition reset. After a failed
        // pass wait for the stream alone, because the lane FIFOs keep entries
        // that nothing pops and the voxel partition never reports idle.
        STATE_DRAIN: begin
          if ((voxel_idle | (frame_code != CODE_NONE)) & stream_empty) begin
            partition_rst_n <= 1'b0;
            count <= 5'd0;
            state <= STATE_RESET;
          end
        end

        // Report the frame only once the partitions are reset and stopped
        STATE_RESET: begin
          count <= count + 5'd1;
          if (count == RESET_LAST) begin
            partition_rst_n <= 1'b1;
            partition_clk_en <= 1'b0;
            frame_busy <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Compute the frame plan
  always_ff @(posedge clk_core) begin
    case (state)
      STATE_IDLE: begin
        quotient <= cfg_lane_points[0][DIVIDEND_BITS-1:0];
        remainder <= '0;
      end

      STATE_DIVIDE: begin
        quotient <= {quotient[DIVIDEND_BITS-2:0], trial_fits};
        remainder <= trial_fits ? REMAINDER_BITS'(trial - DEPTH_DIVISOR) : trial[REMAINDER_BITS-1:0];
      end

      // Round the quotient up to whole quads
      STATE_ROUND: begin
        cfg_quads <= quotient[19:0] + {19'd0, (remainder != '0)};
      end

      STATE_PASSES: begin
        passes <= passes_needed;
        fanin_quarter <= 4'd1;
        power <= POWER_BITS'(1);
      end

      STATE_POWER: begin
        power <= power_product;
      end

      // Try the next multiple of four
      STATE_COMPARE: begin
        cfg_stride <= DEPTH_STRIDE;
        if (!fanin_found) begin
          fanin_quarter <= fanin_quarter + 4'd1;
          power <= POWER_BITS'(1);
        end
      end

      // Point the pass at its buffers
      STATE_PASS_START: begin
        if (pass_index == 3'd0) begin
          cfg_src_addr <= {point_addr, 5'd0};
        end else if (pass_index[0]) begin
          cfg_src_addr <= {scratch0_addr, 5'd0};
        end else begin
          cfg_src_addr <= {scratch1_addr, 5'd0};
        end
        cfg_dst_addr <= pass_index[0] ? {scratch1_addr, 5'd0} : {scratch0_addr, 5'd0};
      end

      // Take S_p as the input stride of the next pass
      STATE_PASS_WAIT: begin
        if (pass_done & (pass_index != 3'd0)) begin
          cfg_stride <= stride_product;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
