module srf_tensor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              column_valid,
  input  logic              column_first,
  input  logic              column_emit,
  input  logic [4:0][7:0]   column_pixels,
  input  logic [15:0]       column_center,
  output logic              kernel_valid,
  output logic [15:0]       kernel_pixel,
  output logic [7:0]        kernel_k11,
  output logic signed [7:0] kernel_k12,
  output logic [7:0]        kernel_k22,
  output logic              busy
);

  // column window, rows c-2 to c+2
  logic [4:0][7:0] column0;
  logic [4:0][7:0] column1;
  logic [2:0][7:0] column2;
  logic [15:0]     center0;
  logic [15:0]     center1;
  logic [15:0]     center2;

  // the first column of a row also stands in for the two clamped columns left of it
  always_ff @(posedge clk) begin
    if (column_valid) begin
      column0 <= column_pixels;
      center0 <= column_center;
      if (column_first) begin
        column1 <= column_pixels;
        column2 <= column_pixels[3:1];
        center1 <= column_center;
        center2 <= column_center;
      end else begin
        column1 <= column0;
        column2 <= column1[3:1];
        center1 <= center0;
        center2 <= center1;
      end
    end
  end

  // gradients of the middle column
  logic signed [8:0] gradient_x [3];
  logic signed [8:0] gradient_y [3];
  logic [15:0]       pixel_g;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      gradient_x[k] <= $signed({1'b0, column0[k + 1]}) - $signed({1'b0, column2[k]});
      gradient_y[k] <= $signed({1'b0, column1[k + 2]}) - $signed({1'b0, column1[k]});
    end
    pixel_g <= center2;
  end

  // products in two stages, split at bit 4 of the second factor
  logic signed [8:0] factor_a [9];
  logic signed [8:0] factor_b [9];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      factor_a[k] = gradient_x[k];
      factor_b[k] = gradient_x[k];
      factor_a[k + 3] = gradient_y[k];
      factor_b[k + 3] = gradient_y[k];
      factor_a[k + 6] = gradient_x[k];
      factor_b[k + 6] = gradient_y[k];
    end
  end

  logic signed [12:0] partial_low [9];
  logic signed [13:0] partial_high [9];
  logic signed [17:0] product [9];
  logic [15:0]        pixel_m1;
  logic [15:0]        pixel_m2;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      partial_low[k] <= factor_a[k] * $signed({1'b0, factor_b[k][3:0]});
      partial_high[k] <= factor_a[k] * $signed(factor_b[k][8:4]);
    end
    pixel_m1 <= pixel_g;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      product[k] <= 18'(partial_high[k]) * 18'sd16 + 18'(partial_low[k]);
    end
    pixel_m2 <= pixel_m1;
  end

  // column sums and the last three of them
  logic [17:0]        history_xx [3];
  logic [17:0]        history_yy [3];
  logic signed [18:0] history_xy [3];
  logic [15:0]        pixel_c;

  logic valid_column;
  logic valid_g;
  logic valid_m1;
  logic valid_m2;
  logic emit_column;
  logic emit_g;
  logic emit_m1;
  logic emit_m2;

  always_ff @(posedge clk) begin
    if (valid_m2) begin
      history_xx[0] <= 18'(product[0]) + 18'(product[1]) + 18'(product[2]);
      history_yy[0] <= 18'(product[3]) + 18'(product[4]) + 18'(product[5]);
      history_xy[0] <= 19'(product[6]) + 19'(product[7]) + 19'(product[8]);
      for (int k = 1; k < 3; k++) begin
        history_xx[k] <= history_xx[k - 1];
        history_yy[k] <= history_yy[k - 1];
        history_xy[k] <= history_xy[k - 1];
      end
    end
    pixel_c <= pixel_m2;
  end

  // tensor sums
  logic [19:0]        sum_xx;
  logic [19:0]        sum_yy;
  logic signed [20:0] sum_xy;
  logic [15:0]        pixel_s;

  always_ff @(posedge clk) begin
    sum_xx <= 20'(history_xx[0]) + 20'(history_xx[1]) + 20'(history_xx[2]);
    sum_yy <= 20'(history_yy[0]) + 20'(history_yy[1]) + 20'(history_yy[2]);
    sum_xy <= 21'(history_xy[0]) + 21'(history_xy[1]) + 21'(history_xy[2]);
    pixel_s <= pixel_c;
  end

  // trace
  logic [20:0]        trace;
  logic [19:0]        sum_xx_t;
  logic [19:0]        sum_yy_t;
  logic signed [20:0] sum_xy_t;
  logic [15:0]        pixel_t;

  always_ff @(posedge clk) begin
    trace <= {1'b0, sum_xx} + {1'b0, sum_yy};
    sum_xx_t <= sum_xx;
    sum_yy_t <= sum_yy;
    sum_xy_t <= sum_xy;
    pixel_t <= pixel_s;
  end

  // shift for eight significant bits, plus the halving of the coefficients
  logic [4:0]         shift;
  logic               flat;
  logic [4:0]         shift_next;
  logic [19:0]        sum_xx_l;
  logic [19:0]        sum_yy_l;
  logic signed [20:0] sum_xy_l;
  logic [15:0]        pixel_l;

  always_comb begin
    shift_next = 5'd1;
    for (int bit_index = 8; bit_index < 21; bit_index++) begin
      if (trace[bit_index]) begin
        shift_next = 5'(bit_index - 6);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift <= shift_next;
    flat <= trace < 21'd64;
    sum_xx_l <= sum_xx_t;
    sum_yy_l <= sum_yy_t;
    sum_xy_l <= sum_xy_t;
    pixel_l <= pixel_t;
  end

  // coefficients
  logic [6:0]        half_xx;
  logic [6:0]        half_yy;
  logic signed [7:0] half_xy;

  assign half_xx = 7'(sum_xx_l >> shift);
  assign half_yy = 7'(sum_yy_l >> shift);
  assign half_xy = 8'(sum_xy_l >>> shift);

  always_ff @(posedge clk) begin
    kernel_k11 <= flat ? 8'd32 : 8'd32 + {1'b0, half_xx};
    kernel_k22 <= flat ? 8'd32 : 8'd32 + {1'b0, half_yy};
    kernel_k12 <= flat ? 8'sd0 : half_xy;
    kernel_pixel <= pixel_l;
  end

  // stage tags
  logic valid_c;
  logic valid_s;
  logic valid_t;
  logic valid_l;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_column <= 1'b0;
      valid_g <= 1'b0;
      valid_m1 <= 1'b0;
      valid_m2 <= 1'b0;
      emit_column <= 1'b0;
      emit_g <= 1'b0;
      emit_m1 <= 1'b0;
      emit_m2 <= 1'b0;
      valid_c <= 1'b0;
      valid_s <= 1'b0;
      valid_t <= 1'b0;
      valid_l <= 1'b0;
      kernel_valid <= 1'b0;
    end else begin
      valid_column <= column_valid;
      emit_column <= column_emit;
      valid_g <= valid_column;
      emit_g <= emit_column;
      valid_m1 <= valid_g;
      emit_m1 <= emit_g;
      valid_m2 <= valid_m1;
      emit_m2 <= emit_m1;
      valid_c <= valid_m2 && emit_m2;
      valid_s <= valid_c;
      valid_t <= valid_s;
      valid_l <= valid_t;
      kernel_valid <= valid_l;
    end
  end

  assign busy = valid_column || valid_g || valid_m1 || valid_m2 || valid_c || valid_s || valid_t || valid_l || kernel_valid;

endmodule
