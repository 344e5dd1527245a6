module srf_reciprocal #(
  parameter int COPIES = 1
) (
  input  logic                    clk,
  input  logic [15:0]             weight,
  output logic [COPIES-1:0][24:0] reciprocal
);

  // leading digit of 2^24
  logic [15:0] first_divisor;
  logic [17:0] first_triple;
  logic        first_quotient;
  logic        first_remainder;

  always_ff @(posedge clk) begin
    first_divisor <= weight;
    first_triple <= {2'b00, weight} + {1'b0, weight, 1'b0};
    first_quotient <= weight == 16'd1;
    first_remainder <= weight != 16'd1;
  end

  // one radix-4 restoring step a stage
  // stage s holds 2s + 1 quotient bits, so no register carries a constant
  for (genvar stage = 1; stage < 13; stage++) begin : g_stage
    logic [15:0]         divisor;
    logic [17:0]         divisor_triple;
    logic [15:0]         remainder;
    logic [2*stage-2:0]  quotient;
    logic [17:0]         shifted;
    logic [18:0]         minus_one;
    logic [18:0]         minus_two;
    logic [18:0]         minus_three;
    logic [1:0]          digit;
    logic [15:0]         remainder_next;
    logic [2*stage:0]    quotient_next;

    if (stage == 1) begin : g_from_first
      assign divisor = first_divisor;
      assign divisor_triple = first_triple;
      assign remainder = {15'd0, first_remainder};
      assign quotient = first_quotient;
    end else begin : g_from_previous
      always_ff @(posedge clk) begin
        divisor <= g_stage[stage-1].divisor;
        divisor_triple <= g_stage[stage-1].divisor_triple;
        remainder <= g_stage[stage-1].remainder_next;
        quotient <= g_stage[stage-1].quotient_next;
      end
    end

    assign shifted = {remainder, 2'b00};
    assign minus_one = {1'b0, shifted} - {3'b000, divisor};
    assign minus_two = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    assign minus_three = {1'b0, shifted} - {1'b0, divisor_triple};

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

    assign quotient_next = {quotient, digit};
  end

  // last digit
  // the result is stored once for each multiplier that reads it, so that no copy drives more than
  // one row of partial products. a zero weight gives a zero reciprocal, so its point normalizes to zero.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    always_ff @(posedge clk) begin
      reciprocal[copy] <= g_stage[12].divisor == 16'd0 ? 25'd0 : g_stage[12].quotient_next;
    end
  end

endmodule
