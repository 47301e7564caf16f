// Occasion sequencer
module occasion_control
  import prs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run_enable,
  input  logic       report_idle,
  input  logic       ingest_done,
  input  logic       ingest_dropped,
  input  logic       ingest_failed,
  input  logic       estimate_done,
  input  logic       derive_done,
  input  logic       derotate_done,
  input  logic       transform_done,
  input  logic       search_done,
  input  logic       output_done,
  output logic       start_ingest,
  output logic       start_estimate,
  output logic       start_derive,
  output logic       start_derotate,
  output logic       start_transform,
  output logic       start_search,
  output logic       start_output,
  output logic       ingest_active,
  output logic       estimate_active,
  output logic       derotate_active,
  output logic       transform_active,
  output logic       search_active,
  output logic       output_active,
  output logic       any_active,
  output logic       between_occasions,
  output logic       report_valid,
  output logic [7:0] occasion_number
);

  typedef enum logic [3:0] {
    IDLE,
    INGEST,
    ESTIMATE,
    DERIVE,
    DEROTATE,
    TRANSFORM,
    SEARCH,
    OUTPUT
  } step_t;

  step_t step;

  // step through the occasion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      start_ingest <= 1'b0;
      start_estimate <= 1'b0;
      start_derive <= 1'b0;
      start_derotate <= 1'b0;
      start_transform <= 1'b0;
      start_search <= 1'b0;
      start_output <= 1'b0;
      report_valid <= 1'b0;
      occasion_number <= '0;
    end else begin
      start_ingest <= 1'b0;
      start_estimate <= 1'b0;
      start_derive <= 1'b0;
      start_derotate <= 1'b0;
      start_transform <= 1'b0;
      start_search <= 1'b0;
      start_output <= 1'b0;
      report_valid <= 1'b0;
      case (step)
        IDLE: begin
          if (run_enable && report_idle) begin
            step <= INGEST;
            start_ingest <= 1'b1;
          end
        end
        INGEST: begin
          if (ingest_dropped) begin
            step <= IDLE;
          end else if (ingest_done) begin
            // A failed ingest goes straight to the search, which then builds only the error report.
            if (ingest_failed) begin
              step <= SEARCH;
              start_search <= 1'b1;
            end else begin
              step <= ESTIMATE;
              start_estimate <= 1'b1;
            end
          end
        end
        ESTIMATE: begin
          if (estimate_done) begin
            step <= DERIVE;
            start_derive <= 1'b1;
          end
        end
        DERIVE: begin
          if (derive_done) begin
            step <= DEROTATE;
            start_derotate <= 1'b1;
          end
        end
        DEROTATE: begin
          if (derotate_done) begin
            step <= TRANSFORM;
            start_transform <= 1'b1;
          end
        end
        TRANSFORM: begin
          if (transform_done) begin
            step <= SEARCH;
            start_search <= 1'b1;
          end
        end
        SEARCH: begin
          if (search_done) begin
            step <= OUTPUT;
            start_output <= 1'b1;
            report_valid <= 1'b1;
          end
        end
        OUTPUT: begin
          if (output_done) begin
            step <= IDLE;
            occasion_number <= occasion_number + 8'd1;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // enable the step clocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_active <= 1'b0;
      estimate_active <= 1'b0;
      derotate_active <= 1'b0;
      transform_active <= 1'b0;
      search_active <= 1'b0;
      output_active <= 1'b0;
      any_active <= 1'b0;
      between_occasions <= 1'b0;
    end else begin
      ingest_active <= 1'b0;
      estimate_active <= 1'b0;
      derotate_active <= 1'b0;
      transform_active <= 1'b0;
      search_active <= 1'b0;
      output_active <= 1'b0;
      any_active <= 1'b1;
      between_occasions <= 1'b0;
      case (step)
        IDLE: begin
          ingest_active <= run_enable && report_idle;
          any_active <= run_enable && report_idle;
          between_occasions <= !(run_enable && report_idle);
        end
        INGEST: begin
          ingest_active <= !ingest_done && !ingest_dropped;
          any_active <= !ingest_dropped;
          between_occasions <= ingest_dropped;
          estimate_active <= ingest_done && !ingest_failed;
          search_active <= ingest_done && ingest_failed;
        end
        ESTIMATE: begin
          estimate_active <= 1'b1;
        end
        DERIVE: begin
          estimate_active <= !derive_done;
          derotate_active <= derive_done;
        end
        DEROTATE: begin
          derotate_active <= !derotate_done;
          transform_active <= derotate_done;
        end
        TRANSFORM: begin
          transform_active <= !transform_done;
          search_active <= transform_done;
        end
        SEARCH: begin
          search_active <= !search_done;
          output_active <= search_done;
        end
        OUTPUT: begin
          output_active <= !output_done;
          any_active <= !output_done;
          between_occasions <= output_done;
        end
        default: begin
          any_active <= 1'b0;
        end
      endcase
    end
  end

endmodule
