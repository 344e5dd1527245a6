module srf_reciprocal (
  input  logic        clk,
  input  logic [15:0] weight,
  output logic [24:0] reciprocal
);

  logic [15:0] remainder [13];
  logic [15:0] divisor [13];
  logic [17:0] divisor_triple [13];
  logic [24:0] quotient [13];

  // leading digit of 2^24
  always_ff @(posedge clk) begin
    divisor[0] <= weight;
    divisor_triple[0] <= {2'b00, weight} + {1'b0, weight, 1'b0};
    quotient[0] <= {24'd0, weight == 16'd1};
    remainder[0] <= {15'd0, weight != 16'd1};
  end

  // one radix-4 restoring step a stage
  for (genvar stage = 1; stage < 13; stage++) begin : g_stage
    logic [17:0] shifted;
    logic [18:0] minus_one;
    logic [18:0] minus_two;
    logic [18:0] minus_three;
    logic [1:0]  digit;
    logic [15:0] remainder_next;
    logic [24:0] quotient_next;

    assign shifted = {remainder[stage-1], 2'b00};
    assign minus_one = {1'b0, shifted} - {3'b000, divisor[stage-1]};
    assign minus_two = {1'b0, shifted} - {2'b00, divisor[stage-1], 1'b0};
    assign minus_three = {1'b0, shifted} - {1'b0, divisor_triple[stage-1]};

    always_comb begin
      if (!minus_three[18]) begin
        digit = 2'd3;
        remainder_next = minus_three[15:0];
      end else if (!minus_two[18]) begin
        digit = 2'd2;
        remainder_next = minus_two[15:0];
      end else if (!minus_one[18]) begin
        digit = 2'd1;
        remainder_next = minus_one[15:0];
      end else begin
        digit = 2'd0;
        remainder_next = shifted[15:0];
      end
    end

    assign quotient_next = {quotient[stage-1][22:0], digit};

    always_ff @(posedge clk) begin
      divisor[stage] <= divisor[stage-1];
      divisor_triple[stage] <= divisor_triple[stage-1];
      remainder[stage] <= remainder_next;
      if (stage == 12) begin
        // a zero weight gives a zero reciprocal, so its point normalizes to zero
        quotient[stage] <= divisor[stage-1] == 16'd0 ? 25'd0 : quotient_next;
      end else begin
        quotient[stage] <= quotient_next;
      end
    end
  end

  assign reciprocal = quotient[12];

endmodule
