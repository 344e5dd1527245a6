module srf_lane #(
  parameter int LANES = srf_pkg::LANES,
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 term_valid,
  input  logic [1:0]           term_step,
  input  logic                 term_color,
  input  logic [16:0]          term_r0,
  input  logic [16:0]          term_r1,
  input  logic [7:0]           term_k22,
  input  logic                 term_column_ok,
  input  logic [3:0]           term_column,
  input  logic [3:0]           term_row_ok,
  input  logic [3:0][3:0]      term_row,
  input  logic [3:0][2:0]      term_row_n,
  input  logic [2:0][15:0]     value,

  output logic [16/LANES-1:0]  req_valid,
  output logic [7:0]           req_addr,
  output logic [18:0]          add_y,
  output logic [18:0]          add_r,
  output logic [18:0]          add_g,
  output logic [18:0]          add_b,
  output logic [7:0]           add_wm,
  output logic [7:0]           add_wc
);

  localparam int STEPS = 16 / LANES;

  logic [1:0]      row;
  logic [2:0]      n;
  logic            point_ok;
  logic [16:0]     cross_term;
  logic [16:0]     square_term;
  logic            negate;

  logic            form_valid;
  logic [1:0]      form_step;
  logic            form_color;
  logic [7:0]      form_addr;
  logic [10:0]     form_q;

  logic [7:0]      weight;
  logic            weight_valid;
  logic [1:0]      weight_step;
  logic            weight_color;
  logic [7:0]      weight_addr;
  logic [7:0]      weight_q;
  logic [2:0][15:0] weight_value;

  logic            product_valid;
  logic            product_color;
  logic [7:0]      product_weight;
  logic [2:0][15:0] product_low;
  logic [2:0][19:0] product_high;
  logic [2:0][18:0] channel;

  logic            add_valid;
  logic            lane_clock;

  // row of this step, with n = -1, 1 or 2 one-hot (none for n = 0)
  assign row      = 2'(INDEX / 4 + (LANES / 4) * term_step);
  assign n        = term_row_n[row];
  assign point_ok = term_valid & term_column_ok & term_row_ok[row];

  // q = r0 + n r1 + n^2 r2 with r2 = 1024 k22, from bit 6 up, since the
  // lower bits of q come from r0 alone and never carry
  assign cross_term  = ({17{n[0]}} & ~term_r1) | ({17{n[1]}} & term_r1) | ({17{n[2]}} & {term_r1[15:0], 1'b0});
  assign square_term = ({17{n[0] | n[1]}} & {5'd0, term_k22, 4'd0}) | ({17{n[2]}} & {3'd0, term_k22, 6'd0});
  assign negate      = n[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_valid    <= 1'b0;
      weight_valid  <= 1'b0;
      product_valid <= 1'b0;
      add_valid     <= 1'b0;
    end else begin
      form_valid    <= point_ok;
      weight_valid  <= form_valid;
      product_valid <= weight_valid;
      add_valid     <= product_valid;
    end
  end

  srf_clock_gate u_gate (
    .clk         (clk),
    .enable      (term_valid | form_valid | weight_valid | product_valid | add_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (lane_clock)
  );

  // stage 1: quadratic form, bits 22:12
  always_ff @(posedge lane_clock) begin
    form_step  <= term_step;
    form_color <= term_color;
    form_addr  <= {term_row[row], term_column};
    form_q     <= 11'((term_r0 + cross_term + square_term + 17'(negate)) >> 6);
  end

  // stage 2: exp table, index 0 below zero and 63 above 63
  always_comb begin
    if (form_q[10]) begin
      weight = 8'd255;
    end else if (form_q[9:6] != 4'd0) begin
      weight = 8'd0;
    end else begin
      case (form_q[5:0])
        6'd0:  weight = 8'd255;
        6'd1:  weight = 8'd225;
        6'd2:  weight = 8'd199;
        6'd3:  weight = 8'd175;
        6'd4:  weight = 8'd155;
        6'd5:  weight = 8'd136;
        6'd6:  weight = 8'd120;
        6'd7:  weight = 8'd106;
        6'd8:  weight = 8'd94;
        6'd9:  weight = 8'd83;
        6'd10: weight = 8'd73;
        6'd11: weight = 8'd64;
        6'd12: weight = 8'd57;
        6'd13: weight = 8'd50;
        6'd14: weight = 8'd44;
        6'd15: weight = 8'd39;
        6'd16: weight = 8'd35;
        6'd17: weight = 8'd30;
        6'd18: weight = 8'd27;
        6'd19: weight = 8'd24;
        6'd20: weight = 8'd21;
        6'd21: weight = 8'd18;
        6'd22: weight = 8'd16;
        6'd23: weight = 8'd14;
        6'd24: weight = 8'd13;
        6'd25: weight = 8'd11;
        6'd26: weight = 8'd10;
        6'd27: weight = 8'd9;
        6'd28: weight = 8'd8;
        6'd29: weight = 8'd7;
        6'd30: weight = 8'd6;
        6'd31: weight = 8'd5;
        6'd32: weight = 8'd5;
        6'd33: weight = 8'd4;
        6'd34: weight = 8'd4;
        6'd35: weight = 8'd3;
        6'd36: weight = 8'd3;
        6'd37: weight = 8'd2;
        6'd38: weight = 8'd2;
        6'd39: weight = 8'd2;
        6'd40: weight = 8'd2;
        6'd41: weight = 8'd2;
        6'd42: weight = 8'd1;
        6'd43: weight = 8'd1;
        6'd44: weight = 8'd1;
        6'd45: weight = 8'd1;
        6'd46: weight = 8'd1;
        6'd47: weight = 8'd1;
        6'd48: weight = 8'd1;
        6'd49: weight = 8'd1;
        default: weight = 8'd0;
      endcase
    end
  end

  always_ff @(posedge lane_clock) begin
    weight_step  <= form_step;
    weight_color <= form_color;
    weight_addr  <= form_addr;
    weight_q     <= weight;
    weight_value <= value;
  end

  // read request to the bank of this step
  for (genvar s = 0; s < STEPS; s++) begin : g_request
    assign req_valid[s] = weight_valid && weight_step == 2'(s);
  end

  assign req_addr = weight_addr;

  // stage 3: weighted values, split on the weight nibbles
  always_ff @(posedge lane_clock) begin
    product_color  <= weight_color;
    product_weight <= weight_q;
    for (int c = 0; c < 3; c++) begin
      product_low[c]  <= 16'((20'(weight_q[3:0]) * 20'(weight_value[c])) >> 4);
      product_high[c] <= 20'(weight_q[7:4]) * 20'(weight_value[c]);
    end
  end

  // stage 4: (w v) >> 5, where bits 3:0 of the low product never carry
  for (genvar c = 0; c < 3; c++) begin : g_channel
    assign channel[c] = 19'((product_high[c] + 20'(product_low[c])) >> 1);
  end

  // idle contributions stay zero, so readout and clearing add nothing
  always_ff @(posedge lane_clock) begin
    if (!rst_n) begin
      add_y  <= '0;
      add_r  <= '0;
      add_g  <= '0;
      add_b  <= '0;
      add_wm <= '0;
      add_wc <= '0;
    end else begin
      add_y  <= (product_valid & ~product_color) ? channel[0] : '0;
      add_r  <= (product_valid & product_color) ? channel[0] : '0;
      add_g  <= (product_valid & product_color) ? channel[1] : '0;
      add_b  <= (product_valid & product_color) ? channel[2] : '0;
      add_wm <= (product_valid & ~product_color) ? product_weight : '0;
      add_wc <= (product_valid & product_color) ? product_weight : '0;
    end
  end

endmodule
