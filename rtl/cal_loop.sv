// Calibration loops
module cal_loop
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [4:0]             gain,
  input  logic                   meas_valid,
  output logic                   meas_ready,
  input  logic [1:0]             meas_pair,
  input  logic [23:0]            meas_phase,
  input  logic [23:0]            meas_slope,
  input  logic [10:0]            meas_center,
  input  logic                   derive_start,
  output logic                   derive_done,
  output logic [2:0][23:0]       state_phase,
  output logic [2:0][23:0]       state_slope,
  output logic [2:0][10:0]       state_center,
  output logic [3:0][23:0]       hop_phase,
  output logic [3:0][23:0]       hop_slope
);

  localparam int LAST_BIT = 11;

  typedef enum logic [2:0] {
    IDLE,
    REFERENCE,
    MOVE,
    ERROR,
    APPLY,
    DERIVE,
    SUM
  } phase_t;

  phase_t phase;
  logic derive_pending;
  logic [1:0] pair;

  // clamp pair numbers to the three loops so that no read lands past the arrays
  logic [1:0] meas_index;
  logic [1:0] pair_index;

  assign meas_index = (meas_pair == 2'd3) ? 2'd2 : meas_pair;
  assign pair_index = (pair == 2'd3) ? 2'd2 : pair;
  logic [23:0] target_phase;
  logic [23:0] target_slope;
  logic [10:0] target_center;
  logic [23:0] work_phase;
  logic [23:0] work_slope;
  logic signed [23:0] phase_step;
  logic signed [23:0] slope_step;

  // multiply serially, one bit of the 12-bit signed multiplier a cycle
  logic [23:0] multiplicand;
  logic [11:0] multiplier;
  logic [23:0] product;
  logic [3:0] bit_index;
  logic [23:0] partial;

  assign partial = multiplier[0] ? multiplicand : 24'd0;

  // form the loop errors
  logic signed [23:0] phase_error;
  logic signed [23:0] slope_error;

  assign phase_error = target_phase - work_phase;
  assign slope_error = target_slope - work_slope;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      meas_ready <= 1'b0;
      derive_done <= 1'b0;
      derive_pending <= 1'b0;
      pair <= 2'd0;
      state_phase <= '0;
      state_slope <= '0;
      state_center <= '0;
      hop_phase <= '0;
      hop_slope <= '0;
    end else begin
      derive_done <= 1'b0;
      if (derive_start) begin
        derive_pending <= 1'b1;
      end

      case (phase)
        IDLE: begin
          meas_ready <= 1'b1;
          if (meas_valid && meas_ready) begin
            meas_ready <= 1'b0;
            pair <= meas_pair;
            phase <= (meas_center != state_center[meas_index]) ? REFERENCE : ERROR;
          end else if (derive_pending || derive_start) begin
            meas_ready <= 1'b0;
            derive_pending <= 1'b0;
            pair <= 2'd0;
            phase <= DERIVE;
          end
        end

        // multiply the slope by the centre shift
        REFERENCE: begin
          if (bit_index == 4'(LAST_BIT)) begin
            phase <= MOVE;
          end
        end

        MOVE: begin
          phase <= ERROR;
        end

        ERROR: begin
          phase <= APPLY;
        end

        APPLY: begin
          state_phase[pair_index] <= work_phase + phase_step;
          state_slope[pair_index] <= work_slope + slope_step;
          state_center[pair_index] <= target_center;
          phase <= IDLE;
        end

        // multiply the slope by the centre, for the phase at grid index 0
        DERIVE: begin
          if (bit_index == 4'(LAST_BIT)) begin
            phase <= SUM;
          end
        end

        SUM: begin
          hop_phase[pair + 2'd1] <= hop_phase[pair] + state_phase[pair_index] - product;
          hop_slope[pair + 2'd1] <= hop_slope[pair] + state_slope[pair_index];
          pair <= pair + 2'd1;
          if (pair == 2'd2) begin
            derive_done <= 1'b1;
            phase <= IDLE;
          end else begin
            phase <= DERIVE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // run the datapath
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        target_phase <= meas_phase;
        target_slope <= meas_slope;
        target_center <= meas_center;
        work_phase <= state_phase[meas_index];
        work_slope <= state_slope[meas_index];
        multiplicand <= state_slope[meas_index];
        multiplier <= {1'b0, meas_center} - {1'b0, state_center[meas_index]};
        product <= 24'd0;
        bit_index <= 4'd0;
      end

      REFERENCE, DERIVE: begin
        product <= (bit_index == 4'(LAST_BIT)) ? product - partial : product + partial;
        multiplicand <= multiplicand << 1;
        multiplier <= multiplier >> 1;
        bit_index <= bit_index + 4'd1;
      end

      MOVE: begin
        work_phase <= work_phase + product;
      end

      ERROR: begin
        phase_step <= phase_error >>> gain;
        slope_step <= slope_error >>> gain;
      end

      SUM: begin
        multiplicand <= pair[0] ? state_slope[2] : state_slope[1];
        multiplier <= {1'b0, pair[0] ? state_center[2] : state_center[1]};
        product <= 24'd0;
        bit_index <= 4'd0;
      end

      default: begin
      end
    endcase

    // load the first derive operands
    if (phase == IDLE && !(meas_valid && meas_ready)) begin
      multiplicand <= state_slope[0];
      multiplier <= {1'b0, state_center[0]};
    end
  end

endmodule
