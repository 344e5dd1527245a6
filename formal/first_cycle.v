module first_cycle (
  input  clk,
  output loading,
  output resetting
);

  reg [1:0] count = 2'd0;

  always @(posedge clk) begin
    if (count != 2'd2) begin
      count <= count + 2'd1;
    end
  end

  assign loading   = count == 2'd0;
  assign resetting = count == 2'd1;

endmodule
