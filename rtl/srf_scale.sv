module srf_scale (
  input  logic        clk,
  input  logic [23:0] sum,
  input  logic [24:0] reciprocal,
  output logic [15:0] value
);

  typedef logic [24:0][48:0] rows_t;

  rows_t       products;
  rows_t       level_three;
  rows_t       level_seven;
  logic [48:0] partial [8];
  logic [48:0] sum_row;
  logic [48:0] carry_row;
  logic [48:0] total;
  logic [48:19] product;

  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t result;
    int    triples;
    triples = count / 3;
    result = '0;
    for (int triple = 0; triple < 8; triple++) begin
      if (triple < triples) begin
        result[2*triple] = rows[3*triple] ^ rows[3*triple+1] ^ rows[3*triple+2];
        result[2*triple+1] = ((rows[3*triple] & rows[3*triple+1])
                            | (rows[3*triple] & rows[3*triple+2])
                            | (rows[3*triple+1] & rows[3*triple+2])) << 1;
      end
    end
    for (int rest = 0; rest < 2; rest++) begin
      if (rest < count - 3 * triples) begin
        result[2*triples+rest] = rows[3*triples+rest];
      end
    end
    return result;
  endfunction

  // partial products, 25 to 8 rows
  always_comb begin
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      products[bit_index] = reciprocal[bit_index] ? 49'(sum) << bit_index : 49'd0;
    end
    level_three = compress(compress(compress(products, 25), 17), 12);
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      partial[row] <= level_three[row];
    end
  end

  // 8 to 2 rows
  always_comb begin
    level_seven = '0;
    for (int row = 0; row < 8; row++) begin
      level_seven[row] = partial[row];
    end
    level_seven = compress(compress(compress(compress(level_seven, 8), 6), 4), 3);
  end

  always_ff @(posedge clk) begin
    sum_row <= level_seven[0];
    carry_row <= level_seven[1];
  end

  // carry propagation
  assign total = sum_row + carry_row;

  always_ff @(posedge clk) begin
    product <= total[48:19];
  end

  // saturation
  always_ff @(posedge clk) begin
    value <= |product[48:35] ? 16'hFFFF : product[34:19];
  end

endmodule
