package srf_model;

  localparam int PARTITIONS = 6;
  localparam int WINDOW = 36;
  localparam int GRID = 64;
  localparam int PATCH_BEATS = 2048;
  localparam int MONO_ROW_BEATS = 9;
  localparam int COLOR_ROW_BEATS = 18;
  localparam int COLOR_ROWS = 18;

  localparam int SEGMENT_DISCARDED = 0;
  localparam int SEGMENT_TAKEN = 1;
  localparam int SEGMENT_ENDS_PATCH = 2;

  localparam byte unsigned WEIGHT_TABLE [64] = '{
    255, 225, 199, 175, 155, 136, 120, 106,  94,  83,  73,  64,  57,  50,  44,  39,
     35,  30,  27,  24,  21,  18,  16,  14,  13,  11,  10,   9,   8,   7,   6,   5,
      5,   4,   4,   3,   3,   2,   2,   2,   2,   2,   1,   1,   1,   1,   1,   1,
      1,   1,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0
  };

  typedef struct {
    int part;
    int frame;
    int row;
    int align_x;
    int align_y;
    bit last;
  } header_t;

  typedef struct {
    int k11;
    int k12;
    int k22;
  } kernel_t;

  function automatic header_t decode_header(logic [63:0] beat);
    header_t header;
    header.part = int'(beat[2:0]);
    header.frame = int'(beat[6:3]);
    header.row = int'(beat[12:7]);
    header.align_x = int'($signed(beat[20:13]));
    header.align_y = int'($signed(beat[28:21]));
    header.last = beat[29];
    return header;
  endfunction

  function automatic logic [63:0] encode_header(int part, int frame, int row, int align_x, int align_y, bit last);
    logic [63:0] beat;
    beat = '0;
    beat[2:0] = part[2:0];
    beat[6:3] = frame[3:0];
    beat[12:7] = row[5:0];
    beat[20:13] = align_x[7:0];
    beat[28:21] = align_y[7:0];
    beat[29] = last;
    return beat;
  endfunction

  function automatic int clamp_pixel(int coordinate);
    if (coordinate < 0)
      return 0;
    if (coordinate > WINDOW - 1)
      return WINDOW - 1;
    return coordinate;
  endfunction

  function automatic int floor_log2(int value);
    int result;
    result = -1;
    while (value > 0) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  function automatic kernel_t kernel_from_tensor(int sxx, int syy, int sxy);
    kernel_t kernel;
    int total;
    int shift;
    int nxx;
    int nyy;
    int nxy;
    total = sxx + syy;
    if (total < 64) begin
      nxx = 0;
      nyy = 0;
      nxy = 0;
    end else begin
      shift = floor_log2(total) - 7;
      if (shift < 0)
        shift = 0;
      nxx = sxx >> shift;
      nyy = syy >> shift;
      nxy = sxy >>> shift;
    end
    kernel.k11 = 32 + (nxx >> 1);
    kernel.k22 = 32 + (nyy >> 1);
    kernel.k12 = nxy >>> 1;
    return kernel;
  endfunction

  function automatic int weight_of(kernel_t kernel, int dx, int dy);
    int q;
    int index;
    q = kernel.k11 * dx * dx + 2 * kernel.k12 * dx * dy + kernel.k22 * dy * dy;
    if (q < 0)
      index = 0;
    else if ((q >> 12) > 63)
      index = 63;
    else
      index = q >> 12;
    return int'(WEIGHT_TABLE[index]);
  endfunction

  function automatic logic [15:0] normalize(logic [23:0] sum, logic [15:0] weight);
    longint unsigned reciprocal;
    longint unsigned scaled;
    if (weight == 0)
      return 16'd0;
    reciprocal = (64'd1 << 24) / 64'(weight);
    scaled = (64'(sum) * reciprocal) >> 19;
    if (scaled > 65535)
      return 16'hffff;
    return scaled[15:0];
  endfunction

  class srf_patch;
    int part;
    logic [127:0] beat [PATCH_BEATS];
  endclass

  class srf_partition_model;
    int part;
    bit started;
    int base_rows;
    int base_align_x;
    int base_align_y;
    logic [15:0] base_pixel [WINDOW][WINDOW];
    kernel_t kernel [WINDOW][WINDOW];
    logic [23:0] y_sum [GRID][GRID];
    logic [23:0] r_sum [GRID][GRID];
    logic [23:0] g_sum [GRID][GRID];
    logic [23:0] b_sum [GRID][GRID];
    logic [15:0] mono_weight [GRID][GRID];
    logic [15:0] color_weight [GRID][GRID];
    longint samples;
    longint wraps;

    function new(int part);
      this.part = part;
      samples = 0;
      wraps = 0;
      abandon();
    endfunction

    function void abandon();
      started = 0;
      base_rows = 0;
      for (int gy = 0; gy < GRID; gy++)
        for (int gx = 0; gx < GRID; gx++) begin
          y_sum[gy][gx] = '0;
          r_sum[gy][gx] = '0;
          g_sum[gy][gx] = '0;
          b_sum[gy][gx] = '0;
          mono_weight[gy][gx] = '0;
          color_weight[gy][gx] = '0;
        end
    endfunction

    function int pixel_value(int x, int y);
      return int'(base_pixel[clamp_pixel(y)][clamp_pixel(x)][15:8]);
    endfunction

    function kernel_t kernel_at(int x, int y);
      int sxx;
      int syy;
      int sxy;
      int gx;
      int gy;
      sxx = 0;
      syy = 0;
      sxy = 0;
      for (int j = -1; j <= 1; j++)
        for (int i = -1; i <= 1; i++) begin
          gx = pixel_value(x + i + 1, y + j) - pixel_value(x + i - 1, y + j);
          gy = pixel_value(x + i, y + j + 1) - pixel_value(x + i, y + j - 1);
          sxx += gx * gx;
          syy += gy * gy;
          sxy += gx * gy;
        end
      return kernel_from_tensor(sxx, syy, sxy);
    endfunction

    function logic [23:0] add_sum(logic [23:0] field, int contribution);
      logic [24:0] total;
      total = 25'(field) + 25'(contribution);
      if (total[24])
        wraps++;
      return total[23:0];
    endfunction

    function logic [15:0] add_weight(logic [15:0] field, int weight);
      logic [16:0] total;
      total = 17'(field) + 17'(weight);
      if (total[16])
        wraps++;
      return total[15:0];
    endfunction

    // one sample, footprint of 4 x 4 grid points
    function void add_sample(int u, int v, kernel_t kernel, bit mono, int value0, int value1, int value2);
      int bx;
      int by;
      int fx;
      int fy;
      int gx;
      int gy;
      int dx;
      int dy;
      int weight;
      samples++;
      bx = (u >>> 5) - 1;
      by = (v >>> 5) - 1;
      fx = u & 31;
      fy = v & 31;
      for (int k = 0; k < 4; k++) begin
        gy = by + k;
        dy = 32 * (k - 1) - fy;
        for (int j = 0; j < 4; j++) begin
          gx = bx + j;
          dx = 32 * (j - 1) - fx;
          if (gx < 0 || gx >= GRID || gy < 0 || gy >= GRID)
            continue;
          weight = weight_of(kernel, dx, dy);
          if (mono) begin
            y_sum[gy][gx] = add_sum(y_sum[gy][gx], (weight * value0) >> 5);
            mono_weight[gy][gx] = add_weight(mono_weight[gy][gx], weight);
          end else begin
            r_sum[gy][gx] = add_sum(r_sum[gy][gx], (weight * value0) >> 5);
            g_sum[gy][gx] = add_sum(g_sum[gy][gx], (weight * value1) >> 5);
            b_sum[gy][gx] = add_sum(b_sum[gy][gx], (weight * value2) >> 5);
            color_weight[gy][gx] = add_weight(color_weight[gy][gx], weight);
          end
        end
      end
    endfunction

    function void finish_base_frame();
      for (int y = 0; y < WINDOW; y++)
        for (int x = 0; x < WINDOW; x++)
          kernel[y][x] = kernel_at(x, y);
      for (int y = 0; y < WINDOW; y++)
        for (int x = 0; x < WINDOW; x++)
          add_sample(64 * (x - 2) + base_align_x, 64 * (y - 2) + base_align_y, kernel[y][x], 1,
                     int'(base_pixel[y][x]), 0, 0);
    endfunction

    function void add_mono(int x, int y, int value, int align_x, int align_y);
      int nx;
      int ny;
      nx = clamp_pixel(x + ((align_x + 32) >>> 6));
      ny = clamp_pixel(y + ((align_y + 32) >>> 6));
      add_sample(64 * (x - 2) + align_x, 64 * (y - 2) + align_y, kernel[ny][nx], 1, value, 0, 0);
    endfunction

    function void add_color(int x, int y, logic [63:0] quad, int align_x, int align_y);
      int nx;
      int ny;
      int green;
      nx = clamp_pixel(2 * x + 1 + (align_x >>> 6));
      ny = clamp_pixel(2 * y + 1 + (align_y >>> 6));
      green = (int'(quad[31:16]) + int'(quad[47:32])) >> 1;
      add_sample(128 * x - 96 + align_x, 128 * y - 96 + align_y, kernel[ny][nx], 0,
                 int'(quad[15:0]), green, int'(quad[63:48]));
    endfunction

    function int take_segment(logic [63:0] header_beat, logic [63:0] data [$]);
      header_t header;
      int row;
      int column;
      header = decode_header(header_beat);

      // base frame
      if (header.frame == 0) begin
        if (header.row != base_rows)
          return SEGMENT_DISCARDED;
        if (!started) begin
          started = 1;
          base_align_x = header.align_x;
          base_align_y = header.align_y;
        end
        foreach (data[n]) begin
          row = header.row + n / MONO_ROW_BEATS;
          column = n % MONO_ROW_BEATS;
          if (row >= WINDOW)
            continue;
          for (int i = 0; i < 4; i++)
            base_pixel[row][4 * column + i] = data[n][16 * i +: 16];
          if (column == MONO_ROW_BEATS - 1 && base_rows < WINDOW) begin
            base_rows++;
            if (base_rows == WINDOW)
              finish_base_frame();
          end
        end
        return SEGMENT_TAKEN;
      end

      // other frames
      if (base_rows < WINDOW)
        return SEGMENT_DISCARDED;
      foreach (data[n]) begin
        if (header.frame < 8) begin
          row = header.row + n / MONO_ROW_BEATS;
          column = n % MONO_ROW_BEATS;
          if (row >= WINDOW)
            continue;
          for (int i = 0; i < 4; i++)
            add_mono(4 * column + i, row, int'(data[n][16 * i +: 16]), header.align_x, header.align_y);
        end else begin
          row = header.row + n / COLOR_ROW_BEATS;
          column = n % COLOR_ROW_BEATS;
          if (row >= COLOR_ROWS)
            continue;
          add_color(column, row, data[n], header.align_x, header.align_y);
        end
      end
      return header.last ? SEGMENT_ENDS_PATCH : SEGMENT_TAKEN;
    endfunction

    function logic [63:0] output_point(int gx, int gy);
      return {normalize(b_sum[gy][gx], color_weight[gy][gx]),
              normalize(g_sum[gy][gx], color_weight[gy][gx]),
              normalize(r_sum[gy][gx], color_weight[gy][gx]),
              normalize(y_sum[gy][gx], mono_weight[gy][gx])};
    endfunction

    // normalizes the patch and clears the banks behind it
    function srf_patch read_out();
      srf_patch patch;
      int gx;
      int gy;
      patch = new();
      patch.part = part;
      for (int n = 0; n < PATCH_BEATS; n++) begin
        gy = n / 32;
        gx = 2 * (n % 32);
        patch.beat[n] = {output_point(gx + 1, gy), output_point(gx, gy)};
      end
      abandon();
      return patch;
    endfunction
  endclass

  // arrays of queues are sized to a power of two, because verilator 5.046 loses the entries of a
  // queue in an array of six
  localparam int QUEUE_SLOTS = 8;

  class srf_engine_model;
    srf_partition_model partition [PARTITIONS];
    srf_patch finished [QUEUE_SLOTS][$];
    bit in_segment;
    bit discarding;
    logic [63:0] header_beat;
    logic [63:0] data [$];
    bit [31:0] errors;

    function new();
      for (int p = 0; p < PARTITIONS; p++)
        partition[p] = new(p);
      errors = '0;
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < PARTITIONS; p++) begin
        partition[p].abandon();
        partition[p].samples = 0;
        finished[p].delete();
      end
      in_segment = 0;
      discarding = 0;
      data.delete();
    endfunction

    function longint samples();
      longint total;
      total = 0;
      for (int p = 0; p < PARTITIONS; p++)
        total += partition[p].samples;
      return total;
    endfunction

    function longint wraps();
      longint total;
      total = 0;
      for (int p = 0; p < PARTITIONS; p++)
        total += partition[p].wraps;
      return total;
    endfunction

    // one beat accepted on s_axis
    function void take_beat(logic [63:0] beat, bit header_mark, bit last);
      int part;
      int result;
      if (!in_segment) begin
        in_segment = 1;
        data.delete();
        header_beat = beat;
        discarding = 1;
        if (!header_mark)
          errors[9] = 1;
        else if (beat[2:0] > 3'd5)
          errors[8] = 1;
        else
          discarding = 0;
      end else if (!discarding) begin
        data.push_back(beat);
      end

      if (last) begin
        in_segment = 0;
        if (!discarding) begin
          part = int'(header_beat[2:0]);
          result = partition[part].take_segment(header_beat, data);
          if (result == SEGMENT_DISCARDED)
            errors[part] = 1;
          if (result == SEGMENT_ENDS_PATCH)
            finished[part].push_back(partition[part].read_out());
        end
      end
    endfunction
  endclass

endpackage
