module srf_relay #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             main_free;
  logic             reset_n;

  // each relay takes its own copy of the reset, so that no reset net spans the link
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign in_ready = ~spare_valid;
  assign main_free = ~out_valid | out_ready;

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= spare_valid | in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
