module srf_row_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       advance,
  output logic [5:0] row,
  output logic [2:0] macro,
  output logic [7:0] base
);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row <= '0;
      macro <= '0;
      base <= '0;
    end else if (advance) begin
      row <= row + 6'd1;
      if (macro == 3'd5) begin
        macro <= '0;
        base <= base + 8'd36;
      end else begin
        macro <= macro + 3'd1;
      end
    end
  end

endmodule
