module srf_kernel_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              pixel_valid,
  input  logic [63:0]       pixel_data,
  input  logic [3:0]        pixel_beat,
  output logic              pixel_ready,
  input  logic signed [7:0] base_align_x,
  input  logic signed [7:0] base_align_y,
  input  logic              lookup_valid,
  input  logic [2:0]        lookup_macro,
  input  logic [7:0]        lookup_address,
  input  logic [74:0]       lookup_sample,
  output logic              lookup_ready,
  output logic              record_claim,
  input  logic              record_space,
  output logic              record_push,
  output logic [98:0]       record,
  output logic              busy,
  input  logic              bist_mode,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_wbit,
  input  logic              bist_check,
  input  logic              bist_expect,
  input  logic              bist_clear,
  output logic              bist_fail
);

  // macro accesses are set up one cycle ahead, alternating slot A and slot B
  logic prepare_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_b <= 1'b0;
    end else begin
      prepare_b <= !prepare_b;
    end
  end

  // row progress
  logic [5:0] store_row;
  logic [2:0] store_macro;
  logic [7:0] store_base;
  logic [5:0] pass_row;
  logic [2:0] pass_macro;
  logic [7:0] pass_base;
  logic [5:0] kernel_row;
  logic [2:0] kernel_macro;
  logic [7:0] kernel_base;
  logic [5:0] replay_row;
  logic [2:0] replay_macro;
  logic [7:0] replay_base;

  logic store_advance;
  logic pass_advance;
  logic kernel_advance;
  logic replay_advance;

  srf_row_counter u_store_row (
    .clk,
    .rst_n,
    .clear,
    .advance(store_advance),
    .row(store_row),
    .macro(store_macro),
    .base(store_base)
  );

  srf_row_counter u_pass_row (
    .clk,
    .rst_n,
    .clear,
    .advance(pass_advance),
    .row(pass_row),
    .macro(pass_macro),
    .base(pass_base)
  );

  srf_row_counter u_kernel_row (
    .clk,
    .rst_n,
    .clear,
    .advance(kernel_advance),
    .row(kernel_row),
    .macro(kernel_macro),
    .base(kernel_base)
  );

  srf_row_counter u_replay_row (
    .clk,
    .rst_n,
    .clear,
    .advance(replay_advance),
    .row(replay_row),
    .macro(replay_macro),
    .base(replay_base)
  );

  // incoming base pixels, written one per slot A
  logic        held_valid;
  logic [63:0] held_data;
  logic [3:0]  held_beat;
  logic [1:0]  held_index;
  logic [5:0]  pixel_column;
  logic        pixel_write;

  assign pixel_ready = !held_valid;
  assign pixel_column = {held_beat, held_index};
  assign pixel_write = !prepare_b && held_valid && {1'b0, store_row} <= {1'b0, pass_row} + 7'd3;
  assign store_advance = pixel_write && pixel_column == 6'd35;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held_valid <= 1'b0;
    end else if (pixel_valid) begin
      held_valid <= 1'b1;
    end else if (pixel_write && held_index == 2'd3) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      held_data <= pixel_data;
      held_beat <= pixel_beat;
      held_index <= '0;
    end else if (pixel_write) begin
      held_index <= held_index + 2'd1;
    end
  end

  // tensor pass
  logic       pass_active;
  logic [5:0] pass_step;
  logic       rows_ready;
  logic       replay_close;
  logic       pass_start;
  logic       window_read;
  logic [5:0] window_column;

  assign rows_ready = store_row == 6'd36 || {1'b0, store_row} >= {1'b0, pass_row} + 7'd3;
  assign replay_close = {1'b0, replay_row} + 7'd2 >= {1'b0, pass_row};
  assign pass_start = !pass_active && pass_row != 6'd36 && rows_ready && replay_close;
  assign window_read = !prepare_b && pass_active;
  assign pass_advance = window_read && pass_step == 6'd37;
  assign window_column = pass_step > 6'd35 ? 6'd35 : pass_step;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pass_active <= 1'b0;
      pass_step <= '0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      pass_step <= '0;
    end else if (window_read) begin
      pass_active <= pass_step != 6'd37;
      pass_step <= pass_step + 6'd1;
    end
  end

  // window macros and their row bases for the pass row
  logic [5:0] window_enable;
  logic [7:0] window_base [6];
  logic [2:0] window_source [5];
  logic [5:0] enable_next;
  logic [7:0] base_next [6];
  logic [2:0] source_next [5];

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      logic [2:0] offset;
      logic [3:0] residue;
      offset = 3'(m) >= pass_macro ? 3'(m) - pass_macro : 3'(m) + 3'd6 - pass_macro;
      residue = {1'b0, pass_macro} + {1'b0, offset};
      case (offset)
        3'd0: begin
          enable_next[m] = 1'b1;
          base_next[m] = pass_base;
        end
        3'd1: begin
          enable_next[m] = pass_row <= 6'd34;
          base_next[m] = residue >= 4'd6 ? pass_base + 8'd36 : pass_base;
        end
        3'd2: begin
          enable_next[m] = pass_row <= 6'd33;
          base_next[m] = residue >= 4'd6 ? pass_base + 8'd36 : pass_base;
        end
        3'd4: begin
          enable_next[m] = pass_row >= 6'd2;
          base_next[m] = pass_macro < 3'd2 ? pass_base - 8'd36 : pass_base;
        end
        3'd5: begin
          enable_next[m] = pass_row >= 6'd1;
          base_next[m] = pass_macro < 3'd1 ? pass_base - 8'd36 : pass_base;
        end
        default: begin
          enable_next[m] = 1'b0;
          base_next[m] = pass_base;
        end
      endcase
    end
    for (int j = 0; j < 5; j++) begin
      logic [3:0] sum;
      sum = {1'b0, pass_macro} + 4'(j + 4);
      if ({1'b0, pass_row} + 7'(j) < 7'd2) begin
        source_next[j] = 3'd0;
      end else if ({1'b0, pass_row} + 7'(j) > 7'd37) begin
        source_next[j] = 3'd5;
      end else if (sum >= 4'd12) begin
        source_next[j] = 3'(sum - 4'd12);
      end else if (sum >= 4'd6) begin
        source_next[j] = 3'(sum - 4'd6);
      end else begin
        source_next[j] = 3'(sum);
      end
    end
  end

  always_ff @(posedge clk) begin
    window_enable <= enable_next;
    window_base <= base_next;
    window_source <= source_next;
  end

  // kernel writes in slot B
  logic              kernel_valid;
  logic [15:0]       kernel_pixel;
  logic [7:0]        kernel_k11;
  logic signed [7:0] kernel_k12;
  logic [7:0]        kernel_k22;
  logic [5:0]        kernel_column;
  logic              kernel_write;
  logic              tensor_busy;

  assign kernel_write = kernel_valid;
  assign kernel_advance = kernel_write && kernel_column == 6'd35;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      kernel_column <= '0;
    end else if (kernel_write) begin
      kernel_column <= kernel_column == 6'd35 ? 6'd0 : kernel_column + 6'd1;
    end
  end

  // replay of base samples in slot B, and kernel lookups once the base frame is done
  logic [5:0] replay_column;
  logic       replay_read;
  logic       base_done;
  logic       lookup_read;

  assign replay_read = prepare_b && replay_row < kernel_row && record_space;
  assign replay_advance = replay_read && replay_column == 6'd35;
  assign base_done = replay_row == 6'd36;
  assign lookup_ready = base_done && record_space;
  assign lookup_read = lookup_valid && lookup_ready;
  assign record_claim = replay_read || lookup_read;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      replay_column <= '0;
    end else if (replay_read) begin
      replay_column <= replay_column == 6'd35 ? 6'd0 : replay_column + 6'd1;
    end
  end

  logic signed [7:0] replay_grid_x;
  logic signed [7:0] replay_grid_y;
  logic [74:0]       replay_sample;

  assign replay_grid_x = $signed({1'b0, replay_column, 1'b0}) - 8'sd5 + 8'(base_align_x >>> 5);
  assign replay_grid_y = $signed({1'b0, replay_row, 1'b0}) - 8'sd5 + 8'(base_align_y >>> 5);
  assign replay_sample = {1'b0, replay_grid_x, replay_grid_y, base_align_x[4:0], base_align_y[4:0], 48'd0};

  // macro access registers
  logic [5:0]  access_enable;
  logic [5:0]  access_write;
  logic [7:0]  access_address [6];
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_enable <= '0;
      access_write <= '0;
    end else begin
      for (int m = 0; m < 6; m++) begin
        access_enable[m] <= (window_read && window_enable[m])
                         || (pixel_write && store_macro == 3'(m))
                         || (kernel_write && kernel_macro == 3'(m))
                         || (replay_read && replay_macro == 3'(m))
                         || (lookup_read && lookup_macro == 3'(m));
        access_write[m] <= (pixel_write && store_macro == 3'(m))
                        || (kernel_write && kernel_macro == 3'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      if (window_read && window_enable[m]) begin
        access_address[m] <= window_base[m] + {2'b00, window_column};
      end else if (pixel_write && store_macro == 3'(m)) begin
        access_address[m] <= store_base + {2'b00, pixel_column};
      end else if (kernel_write && kernel_macro == 3'(m)) begin
        access_address[m] <= kernel_base + {2'b00, kernel_column};
      end else if (replay_read && replay_macro == 3'(m)) begin
        access_address[m] <= replay_base + {2'b00, replay_column};
      end else if (lookup_read && lookup_macro == 3'(m)) begin
        access_address[m] <= lookup_address;
      end
    end
    if (pixel_write) begin
      write_data <= {48'd0, held_data[16 * held_index +: 16]};
    end else if (kernel_write) begin
      write_data <= {8'd0, kernel_k22, {8{kernel_k12[7]}}, kernel_k12, 8'd0, kernel_k11, kernel_pixel};
    end
  end

  // kernel macros
  // verilator lint_off UNUSEDSIGNAL
  // the upper bytes of the kernel fields are always zero or sign copies
  logic [63:0] read_word [6];
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]  macro_fail;

  for (genvar m = 0; m < 6; m++) begin : g_macro
    srf_sram_256x64 u_sram (
      .clk,
      .rst_n,
      .ce(access_enable[m]),
      .we(access_write[m]),
      .addr(access_address[m]),
      .wdata(write_data),
      .rdata(read_word[m]),
      .bist_mode,
      .bist_ce,
      .bist_we,
      .bist_addr,
      .bist_wbit,
      .bist_check,
      .bist_expect,
      .bist_clear,
      .bist_fail(macro_fail[m])
    );
  end

  assign bist_fail = |macro_fail;

  // window read data to the tensor unit
  logic       window_first;
  logic       window_emit;
  logic       window_q1;
  logic       window_q2;
  logic       first_q1;
  logic       first_q2;
  logic       emit_q1;
  logic       emit_q2;
  logic [2:0] source_q1 [5];
  logic [2:0] source_q2 [5];

  assign window_first = pass_step == 6'd0;
  assign window_emit = pass_step >= 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q1 <= 1'b0;
      window_q2 <= 1'b0;
    end else begin
      window_q1 <= window_read;
      window_q2 <= window_q1;
    end
  end

  always_ff @(posedge clk) begin
    first_q1 <= window_first;
    emit_q1 <= window_emit;
    source_q1 <= window_source;
    first_q2 <= first_q1;
    emit_q2 <= emit_q1;
    source_q2 <= source_q1;
  end

  logic [4:0][7:0] column_pixels;
  logic [15:0]     column_center;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      column_pixels[j] = read_word[source_q2[j]][15:8];
    end
    column_center = read_word[source_q2[2]][15:0];
  end

  srf_tensor u_tensor (
    .clk,
    .rst_n,
    .column_valid(window_q2),
    .column_first(first_q2),
    .column_emit(emit_q2),
    .column_pixels,
    .column_center,
    .kernel_valid,
    .kernel_pixel,
    .kernel_k11,
    .kernel_k12,
    .kernel_k22,
    .busy(tensor_busy)
  );

  // sample records
  logic        record_q1;
  logic        base_q1;
  logic        base_q2;
  logic [2:0]  macro_q1;
  logic [2:0]  macro_q2;
  logic [74:0] sample_q1;
  logic [74:0] sample_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_q1 <= 1'b0;
      record_push <= 1'b0;
    end else begin
      record_q1 <= record_claim;
      record_push <= record_q1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_claim) begin
      base_q1 <= replay_read;
      macro_q1 <= replay_read ? replay_macro : lookup_macro;
      sample_q1 <= replay_read ? replay_sample : lookup_sample;
    end
    if (record_q1) begin
      base_q2 <= base_q1;
      macro_q2 <= macro_q1;
      sample_q2 <= sample_q1;
    end
  end

  assign record = {sample_q2[74:48], read_word[macro_q2][23:16], read_word[macro_q2][39:32], read_word[macro_q2][55:48],
                   base_q2 ? read_word[macro_q2][15:0] : sample_q2[47:32], sample_q2[31:0]};

  // slot plan checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!kernel_write || prepare_b);
      assert (!(pixel_write && window_read && window_enable[store_macro]));
      assert (!(kernel_write && replay_read && kernel_macro == replay_macro));
    end
  end

  assign busy = held_valid || pass_active || pass_start || window_q1 || window_q2 || tensor_busy
             || replay_row < kernel_row || record_q1 || record_push;

endmodule
