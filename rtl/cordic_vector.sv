// Vectoring CORDIC
module cordic_vector
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic signed [41:0]     x,
  input  logic signed [41:0]     y,
  output logic                   done,
  output logic [23:0]            angle
);

  localparam int LAST_STEP = 21;

  typedef enum logic [1:0] {
    IDLE,
    SCALE,
    TURN
  } phase_t;

  phase_t phase;
  logic signed [41:0] scaled_x;
  logic signed [41:0] scaled_y;
  logic signed [25:0] vector_x;
  logic signed [25:0] vector_y;
  logic [23:0] vector_z;
  logic [4:0] step;

  // look up atan(2^-i), 2^24 to a turn, rounded
  function automatic logic [23:0] arctangent(input logic [4:0] index);
    case (index)
      5'd0: arctangent = 24'd2097152;
      5'd1: arctangent = 24'd1238021;
      5'd2: arctangent = 24'd654136;
      5'd3: arctangent = 24'd332050;
      5'd4: arctangent = 24'd166669;
      5'd5: arctangent = 24'd83416;
      5'd6: arctangent = 24'd41718;
      5'd7: arctangent = 24'd20860;
      5'd8: arctangent = 24'd10430;
      5'd9: arctangent = 24'd5215;
      5'd10: arctangent = 24'd2608;
      5'd11: arctangent = 24'd1304;
      5'd12: arctangent = 24'd652;
      5'd13: arctangent = 24'd326;
      5'd14: arctangent = 24'd163;
      5'd15: arctangent = 24'd81;
      5'd16: arctangent = 24'd41;
      5'd17: arctangent = 24'd20;
      5'd18: arctangent = 24'd10;
      5'd19: arctangent = 24'd5;
      5'd20: arctangent = 24'd3;
      5'd21: arctangent = 24'd1;
      default: arctangent = 24'd0;
    endcase
  endfunction

  // check the scaled input for range and zero
  logic x_fits;
  logic y_fits;
  logic input_zero;

  assign x_fits = (&scaled_x[41:22]) | ~(|scaled_x[41:22]);
  assign y_fits = (&scaled_y[41:22]) | ~(|scaled_y[41:22]);
  assign input_zero = ~(|scaled_x) & ~(|scaled_y);

  // shift for one micro-rotation
  logic signed [25:0] shifted_x;
  logic signed [25:0] shifted_y;
  logic [23:0] step_angle;

  assign shifted_x = vector_x >>> step;
  assign shifted_y = vector_y >>> step;
  assign step_angle = arctangent(step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
      angle <= 24'd0;
      step <= 5'd0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= SCALE;
          end
        end

        // shift both inputs down one bit a cycle until they fit 23 bits
        SCALE: begin
          step <= 5'd0;
          if (input_zero) begin
            angle <= 24'd0;
            done <= 1'b1;
            phase <= IDLE;
          end else if (x_fits && y_fits) begin
            phase <= TURN;
          end
        end

        TURN: begin
          step <= step + 5'd1;
          if (step == 5'(LAST_STEP)) begin
            angle <= vector_y[25] ? vector_z - step_angle : vector_z + step_angle;
            done <= 1'b1;
            phase <= IDLE;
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
    if (phase == IDLE && start) begin
      scaled_x <= x;
      scaled_y <= y;
    end else if (phase == SCALE && !(x_fits && y_fits)) begin
      scaled_x <= scaled_x >>> 1;
      scaled_y <= scaled_y >>> 1;
    end

    // take the left half plane through a half turn
    if (phase == SCALE) begin
      if (scaled_x[41]) begin
        vector_x <= -scaled_x[25:0];
        vector_y <= -scaled_y[25:0];
        vector_z <= 24'h800000;
      end else begin
        vector_x <= scaled_x[25:0];
        vector_y <= scaled_y[25:0];
        vector_z <= 24'd0;
      end
    end else if (phase == TURN) begin
      if (vector_y[25]) begin
        vector_x <= vector_x - shifted_y;
        vector_y <= vector_y + shifted_x;
        vector_z <= vector_z - step_angle;
      end else begin
        vector_x <= vector_x + shifted_y;
        vector_y <= vector_y - shifted_x;
        vector_z <= vector_z + step_angle;
      end
    end
  end

endmodule
