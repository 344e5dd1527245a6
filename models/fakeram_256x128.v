module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  reg         fault;

  // fault injection
  reg [8*128-1:0] pattern;
  reg [8*256-1:0] path;
  integer         pattern_length;
  integer         path_length;
  integer         start;
  integer         i;
  reg             match;

  // An instance reads with bit 0 inverted when the text of +srf_sram_fault
  // is part of its hierarchical path.
  initial begin
    fault = 1'b0;
    if ($value$plusargs("srf_sram_fault=%s", pattern)) begin
      $sformat(path, "%m");
      pattern_length = 0;
      while (pattern_length < 128 && pattern[8*pattern_length +: 8] != 8'd0)
        pattern_length = pattern_length + 1;
      path_length = 0;
      while (path_length < 256 && path[8*path_length +: 8] != 8'd0)
        path_length = path_length + 1;
      for (start = 0; start + pattern_length <= path_length; start = start + 1) begin
        match = pattern_length > 0;
        for (i = 0; i < pattern_length; i = i + 1)
          if (path[8*(start+i) +: 8] != pattern[8*i +: 8])
            match = 1'b0;
        if (match)
          fault = 1'b1;
      end
      if (fault)
        $display("%m: bit 0 of every read inverted");
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        rd_out <= mem[addr_in];
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] ^ {{127{1'b0}}, fault};
      end
    end
  end

endmodule
