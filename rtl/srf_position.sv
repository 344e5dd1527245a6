module srf_position (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              beat_valid,
  input  logic [63:0]       beat_data,
  input  logic              beat_color,
  input  logic [5:0]        beat_row,
  input  logic [4:0]        beat_column,
  input  logic signed [7:0] beat_align_x,
  input  logic signed [7:0] beat_align_y,
  output logic              beat_ready,
  output logic              lookup_valid,
  output logic [2:0]        lookup_macro,
  output logic [7:0]        lookup_address,
  output logic [74:0]       lookup_sample,
  input  logic              lookup_ready,
  output logic              busy
);

  // held beat
  logic              held_valid;
  logic [63:0]       held_data;
  logic              held_color;
  logic [5:0]        held_row;
  logic [4:0]        held_column;
  logic signed [7:0] held_align_x;
  logic signed [7:0] held_align_y;
  logic [1:0]        pixel_index;

  logic       sample_valid;
  logic [74:0] sample;
  logic [5:0] near_x;
  logic [5:0] near_y;

  logic advance_lookup;
  logic advance_sample;
  logic load_sample;
  logic last_of_beat;

  assign advance_lookup = !lookup_valid || lookup_ready;
  assign advance_sample = !sample_valid || advance_lookup;
  assign load_sample = held_valid && advance_sample;
  assign last_of_beat = held_color || pixel_index == 2'd3;
  assign beat_ready = !held_valid;
  assign busy = held_valid || sample_valid || lookup_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      pixel_index <= '0;
    end else if (beat_valid) begin
      held_valid <= 1'b1;
      pixel_index <= '0;
    end else if (load_sample) begin
      held_valid <= !last_of_beat;
      pixel_index <= pixel_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      held_data <= beat_data;
      held_color <= beat_color;
      held_row <= beat_row;
      held_column <= beat_column;
      held_align_x <= beat_align_x;
      held_align_y <= beat_align_y;
    end
  end

  // footprint and nearest base pixel
  logic [5:0]        x;
  logic signed [7:0] grid_x;
  logic signed [7:0] grid_y;
  logic signed [7:0] pixel_x;
  logic signed [7:0] pixel_y;
  logic signed [8:0] round_x;
  logic signed [8:0] round_y;
  logic [15:0]       value0;
  logic [15:0]       value1;
  logic [15:0]       value2;

  function automatic logic [5:0] clamp_pixel(input logic signed [7:0] value);
    if (value < 0) begin
      return 6'd0;
    end
    if (value > 35) begin
      return 6'd35;
    end
    return value[5:0];
  endfunction

  always_comb begin
    round_x = 9'(held_align_x) + 9'sd32;
    round_y = 9'(held_align_y) + 9'sd32;
    if (held_color) begin
      x = {1'b0, held_column};
      grid_x = $signed({x, 2'b00}) - 8'sd4 + 8'(held_align_x >>> 5);
      grid_y = $signed({held_row, 2'b00}) - 8'sd4 + 8'(held_align_y >>> 5);
      pixel_x = $signed({1'b0, x, 1'b1}) + 8'(held_align_x >>> 6);
      pixel_y = $signed({1'b0, held_row, 1'b1}) + 8'(held_align_y >>> 6);
      value0 = held_data[15:0];
      value1 = 16'(({1'b0, held_data[31:16]} + {1'b0, held_data[47:32]}) >> 1);
      value2 = held_data[63:48];
    end else begin
      x = {held_column[3:0], pixel_index};
      grid_x = $signed({1'b0, x, 1'b0}) - 8'sd5 + 8'(held_align_x >>> 5);
      grid_y = $signed({1'b0, held_row, 1'b0}) - 8'sd5 + 8'(held_align_y >>> 5);
      pixel_x = $signed({2'b00, x}) + 8'(round_x >>> 6);
      pixel_y = $signed({2'b00, held_row}) + 8'(round_y >>> 6);
      value0 = held_data[16 * pixel_index +: 16];
      value1 = '0;
      value2 = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (advance_sample) begin
      sample_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_sample) begin
      sample <= {held_color, grid_x, grid_y, held_align_x[4:0], held_align_y[4:0], value0, value1, value2};
      near_x <= clamp_pixel(pixel_x);
      near_y <= clamp_pixel(pixel_y);
    end
  end

  // kernel store address
  logic [2:0] quotient;

  always_comb begin
    quotient = '0;
    for (int step = 1; step < 6; step++) begin
      if (near_y >= 6'(6 * step)) begin
        quotient = 3'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (advance_lookup) begin
      lookup_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_lookup && sample_valid) begin
      lookup_macro <= 3'(near_y - 6'(6 * quotient));
      lookup_address <= 8'(36 * quotient) + {2'b00, near_x};
      lookup_sample <= sample;
    end
  end

endmodule
