module srf_part #(
  parameter int LANES = srf_pkg::LANES
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [63:0]  in_data,
  input  logic         in_header,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [2:0]   status_phase,
  output logic         status_sample,
  output logic         status_error,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    ACCUMULATE = 3'd1,
    WAITING    = 3'd2,
    READOUT    = 3'd3,
    CLEARING   = 3'd4,
    BIST       = 3'd5
  } phase_t;

  phase_t             phase;
  logic               run;
  logic               abandon;
  logic               at_boundary;
  logic               patch_active;
  logic               patch_done;
  logic               order_error;
  logic               finishing;
  logic               bist_pending;
  logic               clear_kick;
  logic               start_readout;
  logic               start_clear;
  logic               start_march;
  logic               bist_take;

  logic               smp_valid;
  logic               smp_ready;
  logic               smp_color;
  logic signed [7:0]  smp_bx;
  logic signed [7:0]  smp_by;
  logic [4:0]         smp_fx;
  logic [4:0]         smp_fy;
  logic [7:0]         smp_k11;
  logic signed [7:0]  smp_k12;
  logic [7:0]         smp_k22;
  logic [15:0]        smp_v0;
  logic [15:0]        smp_v1;
  logic [15:0]        smp_v2;

  logic               accum_idle;
  logic               readout_done;
  logic               clear_done;
  logic               march_done;
  logic               march_fail;

  logic               bist_mode;
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic               bist_wbit;
  logic               bist_check;
  logic               bist_expect;
  logic               bist_clear;
  logic               front_fail;
  logic               accum_fail;

  srf_front u_front (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_data      (in_data),
    .in_header    (in_header),
    .in_last      (in_last),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .run          (run),
    .abandon      (abandon),
    .at_boundary  (at_boundary),
    .patch_active (patch_active),
    .patch_done   (patch_done),
    .order_error  (order_error),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_color    (smp_color),
    .smp_bx       (smp_bx),
    .smp_by       (smp_by),
    .smp_fx       (smp_fx),
    .smp_fy       (smp_fy),
    .smp_k11      (smp_k11),
    .smp_k12      (smp_k12),
    .smp_k22      (smp_k22),
    .smp_v0       (smp_v0),
    .smp_v1       (smp_v1),
    .smp_v2       (smp_v2),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (front_fail)
  );

  srf_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_color     (smp_color),
    .smp_bx        (smp_bx),
    .smp_by        (smp_by),
    .smp_fx        (smp_fx),
    .smp_fy        (smp_fy),
    .smp_k11       (smp_k11),
    .smp_k12       (smp_k12),
    .smp_k22       (smp_k22),
    .smp_v0        (smp_v0),
    .smp_v1        (smp_v1),
    .smp_v2        (smp_v2),
    .idle          (accum_idle),
    .start_readout (start_readout),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .readout_done  (readout_done),
    .start_clear   (start_clear),
    .clear_done    (clear_done),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (accum_fail)
  );

  srf_mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .start       (start_march),
    .done        (march_done),
    .fail        (march_fail),
    .bist_mode   (bist_mode),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (front_fail | accum_fail)
  );

  // phase control
  assign bist_take = bist_pending && (phase == IDLE || (phase == ACCUMULATE && !finishing)) &&
                     at_boundary && accum_idle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase         <= CLEARING;
      run           <= 1'b0;
      finishing     <= 1'b0;
      bist_pending  <= 1'b0;
      clear_kick    <= 1'b1;
      abandon       <= 1'b0;
      start_readout <= 1'b0;
      start_clear   <= 1'b0;
      start_march   <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
    end else begin
      clear_kick    <= 1'b0;
      abandon       <= 1'b0;
      start_readout <= 1'b0;
      start_clear   <= clear_kick;
      start_march   <= 1'b0;

      if (bist_start) begin
        bist_pending <= 1'b1;
        bist_done    <= 1'b0;
        bist_fail    <= 1'b0;
      end

      case (phase)
        IDLE, ACCUMULATE: begin
          if (patch_done) begin
            phase     <= ACCUMULATE;
            run       <= 1'b0;
            finishing <= 1'b1;
          end else if (finishing) begin
            if (accum_idle && !start_readout) begin
              phase         <= WAITING;
              finishing     <= 1'b0;
              start_readout <= 1'b1;
            end
          end else if (bist_take) begin
            phase        <= BIST;
            run          <= 1'b0;
            bist_pending <= bist_start;
            abandon      <= 1'b1;
            start_march  <= 1'b1;
          end else begin
            run <= !bist_pending && !bist_start;
            if (patch_active) begin
              phase <= ACCUMULATE;
            end
          end
        end

        WAITING: begin
          if (out_valid && out_ready) begin
            phase <= READOUT;
          end
        end

        READOUT: begin
          if (readout_done) begin
            phase <= IDLE;
            run   <= !bist_pending && !bist_start;
          end
        end

        CLEARING: begin
          if (clear_done) begin
            phase <= IDLE;
            run   <= !bist_pending && !bist_start;
          end
        end

        default: begin
          if (march_done) begin
            phase       <= CLEARING;
            start_clear <= 1'b1;
            bist_done   <= 1'b1;
            bist_fail   <= march_fail;
          end
        end
      endcase
    end
  end

  assign status_phase = phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_sample <= 1'b0;
      status_error  <= 1'b0;
    end else begin
      status_sample <= smp_valid & smp_ready;
      status_error  <= order_error;
    end
  end

  assign scan_out = '0;

endmodule
