module srf_parser (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic              abandon,
  input  logic              head_valid,
  input  logic [63:0]       head_data,
  input  logic              head_header,
  input  logic              head_last,
  output logic              head_pop,
  output logic              pixel_valid,
  output logic [63:0]       pixel_data,
  output logic [3:0]        pixel_beat,
  input  logic              pixel_ready,
  output logic signed [7:0] base_align_x,
  output logic signed [7:0] base_align_y,
  output logic              beat_valid,
  output logic [63:0]       beat_data,
  output logic              beat_color,
  output logic [5:0]        beat_row,
  output logic [4:0]        beat_column,
  output logic signed [7:0] beat_align_x,
  output logic signed [7:0] beat_align_y,
  input  logic              beat_ready,
  input  logic              pipeline_idle,
  output logic              patch_clear,
  output logic              at_boundary,
  output logic              patch_active,
  output logic              patch_done,
  output logic              order_error
);

  logic       in_segment;
  logic       discard;
  logic       base_frame;
  logic       color_frame;
  logic       ends_patch;
  logic       closing;
  logic       hold;
  logic [5:0] row;
  logic [4:0] column;
  logic [5:0] base_rows;

  // header fields
  logic [3:0] head_frame;
  logic [5:0] head_row;
  logic       head_patch_last;

  assign head_frame = head_data[6:3];
  assign head_row = head_data[12:7];
  assign head_patch_last = head_data[29];

  // segment start and order rules
  logic take_header;
  logic drop_stray;
  logic accepted;
  logic header_ends_patch;

  assign take_header = !in_segment && head_valid && head_header && run && !hold && !closing;
  assign drop_stray = !in_segment && head_valid && !head_header;
  assign accepted = head_frame == 4'd0 ? head_row == base_rows : base_rows == 6'd36;
  assign header_ends_patch = accepted && head_frame != 4'd0 && head_patch_last;

  // data beats
  logic in_frame;
  logic row_end;
  logic data_ready;
  logic take_data;

  assign in_frame = color_frame ? row < 6'd18 : row < 6'd36;
  assign row_end = column == (color_frame ? 5'd17 : 5'd8);
  assign data_ready = discard || !in_frame || (base_frame ? pixel_ready : beat_ready);
  assign take_data = in_segment && head_valid && data_ready;

  assign head_pop = take_header || drop_stray || take_data;
  assign pixel_valid = take_data && !discard && base_frame && in_frame;
  assign beat_valid = take_data && !discard && !base_frame && in_frame;
  assign pixel_data = head_data;
  assign pixel_beat = column[3:0];
  assign beat_data = head_data;
  assign beat_color = color_frame;
  assign beat_row = row;
  assign beat_column = column;

  // patch end
  logic finish;

  assign finish = closing && pipeline_idle;
  assign patch_clear = finish || abandon;
  assign at_boundary = !in_segment && !closing && pipeline_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
      discard <= 1'b0;
      base_frame <= 1'b0;
      color_frame <= 1'b0;
      ends_patch <= 1'b0;
      row <= '0;
      column <= '0;
    end else if (take_header) begin
      in_segment <= !head_last;
      discard <= !accepted;
      base_frame <= head_frame == 4'd0;
      color_frame <= head_frame[3];
      ends_patch <= header_ends_patch;
      row <= head_row;
      column <= '0;
    end else if (take_data) begin
      if (head_last) begin
        in_segment <= 1'b0;
      end
      if (row_end) begin
        column <= '0;
        if (row != 6'd63) begin
          row <= row + 6'd1;
        end
      end else begin
        column <= column + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header && head_frame != 4'd0) begin
      beat_align_x <= head_data[20:13];
      beat_align_y <= head_data[28:21];
    end
  end

  // patch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_rows <= '0;
      patch_active <= 1'b0;
      closing <= 1'b0;
      hold <= 1'b0;
      patch_done <= 1'b0;
      order_error <= 1'b0;
    end else begin
      patch_done <= finish;
      order_error <= take_header && !accepted;
      if (patch_clear) begin
        base_rows <= '0;
        patch_active <= 1'b0;
        closing <= 1'b0;
      end else begin
        if (pixel_valid && row_end) begin
          base_rows <= row + 6'd1;
        end
        if (take_header && accepted && head_frame == 4'd0) begin
          patch_active <= 1'b1;
        end
        if ((take_header && head_last && header_ends_patch) || (take_data && head_last && ends_patch)) begin
          closing <= 1'b1;
        end
      end
      if (finish) begin
        hold <= 1'b1;
      end else if (!run) begin
        hold <= 1'b0;
      end
    end
  end

  // alignment of the base frame comes from the first segment of the patch
  always_ff @(posedge clk) begin
    if (take_header && accepted && head_frame == 4'd0 && !patch_active) begin
      base_align_x <= head_data[20:13];
      base_align_y <= head_data[28:21];
    end
  end

endmodule
