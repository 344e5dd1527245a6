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
  logic [48:0] final_rows [2];
  logic [48:0] total;
  logic [48:19] product;

  // with reach set, the rows are masks of the bits that can be 1, and a sum bit is 1 where any input can be
  function automatic rows_t compress(input rows_t rows, input int count, input bit reach = 1'b0);
    rows_t result;
    int    triples;
    triples = count / 3;
    result = '0;
    for (int triple = 0; triple < 8; triple++) begin
      if (triple < triples) begin
        result[2*triple] = reach ? rows[3*triple] | rows[3*triple+1] | rows[3*triple+2]
                                 : rows[3*triple] ^ rows[3*triple+1] ^ rows[3*triple+2];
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

  function automatic rows_t product_reach();
    rows_t rows;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      rows[bit_index] = 49'hFF_FFFF << bit_index;
    end
    return rows;
  endfunction

  function automatic rows_t first_rows(input rows_t rows);
    rows_t result;
    result = '0;
    for (int row = 0; row < 8; row++) begin
      result[row] = rows[row];
    end
    return result;
  endfunction

  // bits that are 0 for every operand get no register
  localparam rows_t STAGE_ONE_REACH = compress(compress(compress(product_reach(), 25, 1'b1), 17, 1'b1), 12, 1'b1);
  localparam rows_t STAGE_TWO_REACH = compress(compress(compress(compress(first_rows(STAGE_ONE_REACH), 8, 1'b1), 6, 1'b1), 4, 1'b1), 3, 1'b1);

  // partial products, 25 to 8 rows
  always_comb begin
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      products[bit_index] = reciprocal[bit_index] ? 49'(sum) << bit_index : 49'd0;
    end
    level_three = compress(compress(compress(products, 25), 17), 12);
  end

  for (genvar row = 0; row < 8; row++) begin : g_partial
    for (genvar bit_index = 0; bit_index < 49; bit_index++) begin : g_bit
      if (STAGE_ONE_REACH[row][bit_index]) begin : g_stored
        logic stored;

        always_ff @(posedge clk) begin
          stored <= level_three[row][bit_index];
        end

        assign partial[row][bit_index] = stored;
      end else begin : g_zero
        assign partial[row][bit_index] = 1'b0;
      end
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

  for (genvar row = 0; row < 2; row++) begin : g_final
    for (genvar bit_index = 0; bit_index < 49; bit_index++) begin : g_bit
      if (STAGE_TWO_REACH[row][bit_index]) begin : g_stored
        logic stored;

        always_ff @(posedge clk) begin
          stored <= level_seven[row][bit_index];
        end

        assign final_rows[row][bit_index] = stored;
      end else begin : g_zero
        assign final_rows[row][bit_index] = 1'b0;
      end
    end
  end

  // carry propagation
  assign total = final_rows[0] + final_rows[1];

  always_ff @(posedge clk) begin
    product <= total[48:19];
  end

  // saturation
  always_ff @(posedge clk) begin
    value <= |product[48:35] ? 16'hFFFF : product[34:19];
  end

endmodule
