module srf_normalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [2:0]   in_part,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic         out_last,
  output logic [2:0]   out_part,
  output logic [127:0] out_data
);

  localparam int DIVIDE_STAGES = 13;
  localparam int LATENCY = DIVIDE_STAGES + 4;

  logic [LATENCY-1:0] valid_delay;
  logic [LATENCY-1:0] last_delay;
  logic [2:0]         part_delay [LATENCY];
  logic [191:0]       sum_delay [DIVIDE_STAGES];
  logic               reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    last_delay <= {last_delay[LATENCY-2:0], in_last};
    part_delay[0] <= in_part;
    for (int stage = 1; stage < LATENCY; stage++) begin
      part_delay[stage] <= part_delay[stage-1];
    end
  end

  assign out_valid = valid_delay[LATENCY-1];
  assign out_last = last_delay[LATENCY-1];
  assign out_part = part_delay[LATENCY-1];

  // sums wait for the reciprocals
  always_ff @(posedge clk) begin
    sum_delay[0] <= {in_data[255:160], in_data[127:32]};
    for (int stage = 1; stage < DIVIDE_STAGES; stage++) begin
      sum_delay[stage] <= sum_delay[stage-1];
    end
  end

  for (genvar point = 0; point < 2; point++) begin : g_point
    logic [0:0][24:0] mono_reciprocal;
    logic [2:0][24:0] color_reciprocal;
    logic [95:0]      sums;

    srf_reciprocal #(
      .COPIES (1)
    ) u_mono (
      .clk        (clk),
      .weight     (in_data[128*point+16 +: 16]),
      .reciprocal (mono_reciprocal)
    );

    srf_reciprocal #(
      .COPIES (3)
    ) u_color (
      .clk        (clk),
      .weight     (in_data[128*point +: 16]),
      .reciprocal (color_reciprocal)
    );

    assign sums = sum_delay[DIVIDE_STAGES-1][96*point +: 96];

    // y, r, g and b sums lie at 95:72, 71:48, 47:24 and 23:0
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      srf_scale u_scale (
        .clk        (clk),
        .sum        (sums[95-24*channel -: 24]),
        .reciprocal (channel == 0 ? mono_reciprocal[0] : color_reciprocal[channel == 0 ? 0 : channel - 1]),
        .value      (out_data[64*point+16*channel +: 16])
      );
    end
  end

endmodule
